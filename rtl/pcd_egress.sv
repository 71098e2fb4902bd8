// East-edge egress: two group hold registers and the output registers with the status word.
module pcd_egress (
  input  logic             clk,               // egress region clock
  input  logic             reset,
  input  logic [7:0][63:0] bank_words,        // read capture of each bank
  input  logic             hold_load,
  input  logic             hold_select,
  input  logic             beat_active,
  input  logic [10:0]      beat,
  input  logic [22:0]      status,
  output logic             out_valid,
  output logic             out_sof,
  output logic [31:0]      out_data,
  output logic [22:0]      out_status,
  output logic             count_frame,
  output logic             count_uncorrectable,
  output logic [12:0]      count_corrected
);

  // HOLD REGISTERS
  logic [1:0][7:0][63:0] hold;

  for (genvar select = 0; select < 2; select++) begin : g_hold
    always_ff @(posedge clk) begin
      if (hold_load && hold_select == 1'(select)) begin
        hold[select] <= bank_words;
      end
    end
  end

  // BEAT SELECT
  // Beat n of group g is half n mod 2 of bank (g / 4 + n / 2) mod 8
  logic [2:0]       bank;
  logic [7:0][63:0] group;
  logic [63:0]      word;
  logic [31:0]      beat_data;
  logic             first;

  assign bank = beat[8:6] + beat[3:1];
  assign group = hold[beat[4]];
  assign word = group[bank];
  assign beat_data = beat[0] ? word[63:32] : word[31:0];
  assign first = beat_active && beat == 11'd0;

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_sof <= 1'b0;
      out_status <= '0;
      count_frame <= 1'b0;
    end else begin
      out_valid <= beat_active;
      out_sof <= first;
      if (first) begin
        out_status <= status;
      end
      count_frame <= first;
    end
  end

  // The reset clears out_data together with out_valid, so the data is zero from
  // the first edge of a reset even though the beat counter still shows a beat
  always_ff @(posedge clk) begin
    out_data <= (beat_active && !reset) ? beat_data : 32'd0;
  end

  always_ff @(posedge clk) begin
    if (first) begin
      count_uncorrectable <= status[22];
      count_corrected <= status[12:0];
    end
  end

endmodule
