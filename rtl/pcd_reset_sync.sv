// Reset synchronizer: asserts at the pin, releases after two clock edges.
module pcd_reset_sync (
  input  logic clk,
  input  logic reset_n_pin,
  input  logic test_mode,
  output logic reset            // active high, synchronous to clk
);

  logic stage1_n;
  logic stage2_n;

  // These two flops keep an asynchronous clear and stay out of the scan
  // chains, since no scan flop of the kit has one.
  always_ff @(posedge clk or negedge reset_n_pin) begin
    if (!reset_n_pin) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  // Test mode hands the reset to the pin so that capture can control it
  assign reset = test_mode ? !reset_n_pin : !stage2_n;

endmodule
