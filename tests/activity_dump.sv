`timescale 1ns/1ps

module activity_dump;

  string  file_name = "activity.saif";
  longint from_ns = 2000;
  longint to_ns = 0;

  // Recording starts late, so the reset and the first configuration stay out of the window
  initial begin
    void'($value$plusargs("activity_file=%s", file_name));
    void'($value$plusargs("activity_from_ns=%d", from_ns));
    #(from_ns * 1ns);
    $dumpfile(file_name);
    $dumpvars(0, pcd_slice_tb.dut);
  end

  // $dumpoff is ignored in the Verilated bench, so a window with an end stops the run there
  initial begin
    if ($value$plusargs("activity_to_ns=%d", to_ns)) begin
      #(to_ns * 1ns);
      $display("ACTIVITY window closed at %0d ns", to_ns);
      $finish;
    end
  end

endmodule
