`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_HALF_NS = 0.4705;
  localparam real PCLK_HALF_NS = 2.0;
  localparam real PCLK_PHASE_NS = 1.373;
  localparam real RESET_NS = 64.0;
  localparam int SETTLE_CYCLES = 10;
  localparam int CHECK_CYCLES = 200;
  localparam int OUTPUT_BITS = 1 + 1 + 32 + 23 + 32 + 1 + 1;

  // IDLE INPUTS
  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_sof = 1'b0;
  logic [31:0] in_data = '0;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [2:0]  apb_pprot = '0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [8:0]  scan_in = '0;

  logic        out_valid;
  logic        out_sof;
  logic [31:0] out_data;
  logic [22:0] out_status;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [8:0]  scan_out;

  pcd_slice dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_sof      (in_sof),
    .in_data     (in_data),
    .out_valid   (out_valid),
    .out_sof     (out_sof),
    .out_data    (out_data),
    .out_status  (out_status),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCKS
  always #(CLK_HALF_NS) clk = ~clk;

  initial begin
    #(PCLK_PHASE_NS);
    forever #(PCLK_HALF_NS) pclk = ~pclk;
  end

  // RESET AND WINDOW
  // Outputs are sampled on the falling clk edge, away from the rising edge that moves them.
  logic [OUTPUT_BITS-1:0] outputs;
  logic [OUTPUT_BITS-1:0] ever_unknown = '0;
  int                     unknown_cycles = 0;

  assign outputs = {out_valid, out_sof, out_data, out_status, apb_prdata, apb_pready, apb_pslverr};

  function automatic bit is_known(logic value);
    return value === 1'b0 || value === 1'b1;
  endfunction

  task automatic report_bit(int index);
    string port;
    int    bit_index;
    if (index >= 89) begin
      port = index == 90 ? "out_valid" : "out_sof";
      bit_index = 0;
    end else if (index >= 57) begin
      port = "out_data";
      bit_index = index - 57;
    end else if (index >= 34) begin
      port = "out_status";
      bit_index = index - 34;
    end else if (index >= 2) begin
      port = "apb_prdata";
      bit_index = index - 2;
    end else begin
      port = index == 1 ? "apb_pready" : "apb_pslverr";
      bit_index = 0;
    end
    $display("RESET_X unknown %s[%0d]", port, bit_index);
  endtask

  // The start must show unknown outputs, or the models hide the all-X state
  initial begin
    int count;
    count = 0;
    @(negedge clk);
    for (int index = 0; index < OUTPUT_BITS; index++) begin
      count += !is_known(outputs[index]);
    end
    $display("RESET_X start_unknown_bits %0d", count);
  end

  initial begin
    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;

    repeat (SETTLE_CYCLES) @(posedge clk);
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      if ($isunknown(outputs)) begin
        unknown_cycles++;
        for (int index = 0; index < OUTPUT_BITS; index++) begin
          if (!is_known(outputs[index])) begin
            ever_unknown[index] = 1'b1;
          end
        end
      end
    end

    for (int index = 0; index < OUTPUT_BITS; index++) begin
      if (ever_unknown[index]) begin
        report_bit(index);
      end
    end
    $display("RESET_X cycles %0d unknown_cycles %0d unknown_bits %0d",
             CHECK_CYCLES, unknown_cycles, $countones(ever_unknown));
    $finish;
  end

endmodule
