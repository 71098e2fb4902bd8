// Status counters and their snapshot registers in the clk domain.
module pcd_counters (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        apb_reset_seen,
  input  logic        snapshot_request,          // pclk toggle
  output logic        snapshot_acknowledge,
  input  logic        count_frame,
  input  logic        count_uncorrectable,
  input  logic [12:0] count_corrected,
  input  logic        count_framing_error,
  output logic [31:0] snapshot_frames,
  output logic [31:0] snapshot_uncorrectable,
  output logic [31:0] snapshot_corrected_bits,
  output logic [31:0] snapshot_framing_errors
);

  // REQUEST SYNCHRONIZER
  logic request_seen;

  pcd_sync u_request_sync (
    .clk      (clk),
    .async_in (snapshot_request),
    .sync_out (request_seen)
  );

  // REQUEST QUALIFICATION
  // Same three-cycle rule as the configuration update, so that presetn never
  // turns into a copy nobody asked for.
  logic       request_open;
  logic [1:0] open_cycles;
  logic       copy;

  assign request_open = request_seen != snapshot_acknowledge && !apb_reset_seen;
  assign copy = request_open && open_cycles == 2'd2;

  always_ff @(posedge clk) begin
    if (reset || !request_open || copy) begin
      open_cycles <= 2'd0;
    end else begin
      open_cycles <= open_cycles + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || apb_reset_seen) begin
      snapshot_acknowledge <= 1'b0;
    end else if (copy) begin
      snapshot_acknowledge <= !snapshot_acknowledge;
    end
  end

  // CLOCK GATES
  logic frame_clk;
  logic uncorrectable_clk;
  logic framing_error_clk;
  logic snapshot_clk;

  pcd_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (reset || count_frame),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  pcd_clock_gate u_uncorrectable_gate (
    .clk         (clk),
    .enable      (reset || (count_frame && count_uncorrectable)),
    .test_enable (scan_en),
    .gated_clk   (uncorrectable_clk)
  );

  pcd_clock_gate u_framing_error_gate (
    .clk         (clk),
    .enable      (reset || count_framing_error),
    .test_enable (scan_en),
    .gated_clk   (framing_error_clk)
  );

  pcd_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (copy),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  // COUNTERS
  // Each gate opens exactly for its update or the reset, so the registers
  // behind it need no enable of their own.
  logic [31:0] frames;
  logic [31:0] uncorrectable;
  logic [31:0] corrected_bits;
  logic [31:0] framing_errors;

  always_ff @(posedge frame_clk) begin
    if (reset) begin
      frames <= 32'd0;
      corrected_bits <= 32'd0;
    end else begin
      frames <= frames + 32'd1;
      corrected_bits <= corrected_bits + {19'd0, count_corrected};
    end
  end

  always_ff @(posedge uncorrectable_clk) begin
    if (reset) begin
      uncorrectable <= 32'd0;
    end else begin
      uncorrectable <= uncorrectable + 32'd1;
    end
  end

  always_ff @(posedge framing_error_clk) begin
    if (reset) begin
      framing_errors <= 32'd0;
    end else begin
      framing_errors <= framing_errors + 32'd1;
    end
  end

  // SNAPSHOT
  // An event in the copy cycle lands in the counter after the copy, so it
  // belongs to the next snapshot. The snapshot registers have no reset: APB
  // reads them across the crossing, so they change only in a copy cycle, and
  // APB answers counter reads with zero from rst_n until the first snapshot
  // after it.
  always_ff @(posedge snapshot_clk) begin
    snapshot_frames <= frames;
    snapshot_uncorrectable <= uncorrectable;
    snapshot_corrected_bits <= corrected_bits;
    snapshot_framing_errors <= framing_errors;
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (reset)
    copy |-> !apb_reset_seen && !$past(apb_reset_seen, 1) && !$past(apb_reset_seen, 2));

  // Outside shift the snapshot registers hold still but in a copy cycle, also
  // under reset.
  assert property (@(posedge clk) !copy && !scan_en |=> $stable(snapshot_frames) && $stable(snapshot_uncorrectable)
    && $stable(snapshot_corrected_bits) && $stable(snapshot_framing_errors));

  assert property (@(posedge clk) disable iff (reset)
    $changed(snapshot_acknowledge) && !$past(reset) && !$past(apb_reset_seen) |-> snapshot_acknowledge == $past(request_seen));

endmodule
