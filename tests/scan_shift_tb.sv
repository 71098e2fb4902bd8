`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam real HALF_NS = 5.0;           // shift at 100 MHz on both clocks
  localparam int TAIL_CYCLES = 64;
  localparam int MAX_CYCLES = 16384;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;
  logic        out_valid;
  logic        out_sof;
  logic [31:0] out_data;
  logic [22:0] out_status;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // Reset pins stay inactive, since in test mode they reach the flops directly
  pcd_slice dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .in_valid    (1'b0),
    .in_sof      (1'b0),
    .in_data     (32'h0),
    .out_valid   (out_valid),
    .out_sof     (out_sof),
    .out_data    (out_data),
    .out_status  (out_status),
    .pclk        (pclk),
    .presetn     (1'b1),
    .apb_paddr   (12'h0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_pwdata  (32'h0),
    .apb_pstrb   (4'h0),
    .apb_pprot   (3'h0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(HALF_NS) clk = ~clk;
  always #(HALF_NS) pclk = ~pclk;

  // CHAIN DESCRIPTION
  // +lengthN is the chain's flop count and +invertN is 1 when the chain inverts overall
  int length [CHAINS];
  bit invert [CHAINS];
  int longest = 0;

  // SHIFT
  // Each chain gets its own LFSR stream. The chains start all X, so a chain's output stays
  // unknown until exactly its length in edges, and then must repeat the stream.
  logic [15:0] lfsr [CHAINS];
  logic [CHAINS-1:0] sent [1:MAX_CYCLES];
  int   first_known [CHAINS];
  int   mismatches [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value_length;
      int value_invert;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value_length) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), value_invert)) begin
        $display("SCAN_SHIFT error: chain %0d has no +length or +invert", chain);
        $finish;
      end
      length[chain] = value_length;
      invert[chain] = value_invert;
      longest = length[chain] > longest ? length[chain] : longest;
      lfsr[chain] = 16'hACE1 ^ (16'h1111 * (chain + 1));
      first_known[chain] = -1;
      mismatches[chain] = 0;
    end
    if (longest + TAIL_CYCLES > MAX_CYCLES) begin
      $display("SCAN_SHIFT error: chains longer than %0d flops", MAX_CYCLES - TAIL_CYCLES);
      $finish;
    end

    for (int cycle = 1; cycle <= longest + TAIL_CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
        scan_in[chain] = lfsr[chain][0];
        sent[cycle][chain] = lfsr[chain][0];
      end
      @(posedge clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (scan_out[chain] === 1'b0 || scan_out[chain] === 1'b1) begin
          if (first_known[chain] < 0) begin
            first_known[chain] = cycle;
          end
          if (cycle >= length[chain] &&
              scan_out[chain] !== (sent[cycle - length[chain] + 1][chain] ^ invert[chain])) begin
            mismatches[chain]++;
          end
        end else if (cycle >= length[chain]) begin
          mismatches[chain]++;
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN_SHIFT chain %0d length %0d arrival %0d mismatches %0d", chain, length[chain],
               first_known[chain], mismatches[chain]);
    end
    $finish;
  end

endmodule
