// Engine port: rotates the bundles of the eight banks into segment order and back.
module pcd_engine_port #(
  parameter int WAYS = 1                        // codewords written back per group
) (
  input  logic                      clk,              // engine region clock
  input  logic                      reset,
  input  logic                      read_valid,
  input  logic [1:0]                read_tag,
  input  logic                      read_half,
  input  logic [1:0]                read_index,
  input  logic [2:0]                read_rotation,    // set index t mod 8
  input  logic [7:0][7:0]           read_bundles,     // from each bank
  output logic                      seg_valid,
  output logic [1:0]                seg_tag,
  output logic                      seg_half,
  output logic [1:0]                seg_index,
  output logic [63:0]               seg_data,
  input  logic                      write_valid,
  input  logic [2:0]                write_rotation,
  input  logic [WAYS-1:0][63:0]     out_data,
  output logic [7:0][WAYS-1:0][7:0] write_bundles     // to each bank, one bundle per codeword
);

  // BANKS TO SEGMENT
  // Segment byte q comes from bank (q + t) mod 8
  always_ff @(posedge clk) begin
    if (reset) begin
      seg_valid <= 1'b0;
    end else begin
      seg_valid <= read_valid;
    end
  end

  logic [7:0][7:0] segment_bytes;

  for (genvar byte_index = 0; byte_index < 8; byte_index++) begin : g_byte
    logic [2:0] bank;

    assign bank = 3'(byte_index) + read_rotation;
    assign segment_bytes[byte_index] = read_bundles[bank];
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      seg_tag <= read_tag;
      seg_index <= read_index;
      seg_data <= segment_bytes;
    end
  end

  if (WAYS == 2) begin : g_half
    always_ff @(posedge clk) begin
      if (read_valid) begin
        seg_half <= read_half;
      end
    end
  end else begin : g_no_half
    assign seg_half = 1'b0;
  end

  // SEGMENT TO BANKS
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic [2:0] byte_index;

    assign byte_index = 3'(bank) - write_rotation;

    for (genvar way = 0; way < WAYS; way++) begin : g_way
      logic [7:0][7:0] out_bytes;

      assign out_bytes = out_data[way];

      always_ff @(posedge clk) begin
        if (write_valid) begin
          write_bundles[bank][way] <= out_bytes[byte_index];
        end
      end
    end
  end

endmodule
