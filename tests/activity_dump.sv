`timescale 1ns/1ps

module activity_dump;

  string  file_name = "activity.saif";
  longint from_ns = 2000;

  // Recording starts late, so the reset and the first configuration stay out of the window
  initial begin
    void'($value$plusargs("activity_file=%s", file_name));
    void'($value$plusargs("activity_from_ns=%d", from_ns));
    #(from_ns * 1ns);
    $dumpfile(file_name);
    $dumpvars(0, pcd_slice_tb.dut);
  end

endmodule
