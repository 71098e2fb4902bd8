// West-edge ingress: port registers, framing checks and packing of beats into bank groups.
module pcd_ingress (
  input  logic             clk,
  input  logic             data_clk,          // ingress region clock
  input  logic             reset,
  input  logic             in_valid,
  input  logic             in_sof,
  input  logic [31:0]      in_data,
  input  logic             cfg_loaded,
  input  logic             cfg_enable,
  input  logic [3:0]       cfg_iter_limit,
  input  logic [2:0]       cfg_retry_limit,
  output logic             clock_enable,
  input  logic             group_take,        // bank ports take the held group at this edge
  output logic             group_valid,
  output logic [7:0]       group_address,
  output logic [7:0][63:0] group_data,        // one word for each bank
  output logic             frame_complete,
  output logic             frame_slot,
  output logic [3:0]       frame_iter_limit,
  output logic [2:0]       frame_retry_limit,
  output logic             framing_error
);

  // PORT REGISTERS
  logic        in_valid_q;
  logic        in_sof_q;
  logic [31:0] in_data_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid_q <= 1'b0;
      in_sof_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
      in_sof_q <= in_sof;
    end
  end

  always_ff @(posedge data_clk) begin
    in_data_q <= in_data;
  end

  // The shadow is sampled with the start of frame, so that an update on the
  // same edge is seen by the next frame only.
  logic       cfg_loaded_q;
  logic       cfg_enable_q;
  logic [3:0] cfg_iter_limit_q;
  logic [2:0] cfg_retry_limit_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_loaded_q <= 1'b0;
      cfg_enable_q <= 1'b0;
    end else begin
      cfg_loaded_q <= cfg_loaded;
      cfg_enable_q <= cfg_enable;
    end
  end

  always_ff @(posedge clk) begin
    cfg_iter_limit_q <= cfg_iter_limit;
    cfg_retry_limit_q <= cfg_retry_limit;
  end

  // FRAMING
  logic        in_frame;
  logic [10:0] next_beat;
  logic        slot;
  logic        last_complete_slot;
  logic        start;
  logic        broken;
  logic        beat_in_frame;
  logic        beat_taken;
  logic [10:0] beat;
  logic        last_beat;
  logic        group_done;

  assign start = in_valid_q && in_sof_q && cfg_enable_q && cfg_loaded_q;
  assign broken = in_frame && (!in_valid_q || in_sof_q);
  assign beat_in_frame = in_frame && in_valid_q && !in_sof_q;
  assign beat_taken = start || beat_in_frame;
  assign beat = start ? 11'd0 : next_beat;
  assign last_beat = beat_in_frame && next_beat == 11'd2047;
  assign group_done = beat_taken && beat[3:0] == 4'd15;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_frame <= 1'b0;
      last_complete_slot <= 1'b1;
      frame_complete <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      in_frame <= start || (beat_in_frame && !last_beat);
      if (last_beat) begin
        last_complete_slot <= slot;
      end
      frame_complete <= last_beat;
      framing_error <= broken;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_taken) begin
      next_beat <= beat + 11'd1;
    end
  end

  // Active set of the frame
  always_ff @(posedge clk) begin
    if (start) begin
      slot <= !last_complete_slot;
      frame_iter_limit <= cfg_iter_limit_q;
      frame_retry_limit <= cfg_retry_limit_q;
    end
  end

  assign frame_slot = slot;

  // Beat 0 of a frame is captured before the frame is known, so the region
  // clock runs whenever a start of frame can be accepted.
  assign clock_enable = (cfg_enable && cfg_loaded) || in_frame || start;

  // GROUP ASSEMBLY
  logic [14:0][31:0] lanes;

  for (genvar lane = 0; lane < 15; lane++) begin : g_lane
    always_ff @(posedge data_clk) begin
      if (beat_taken && beat[3:0] == 4'(lane)) begin
        lanes[lane] <= in_data_q;
      end
    end
  end

  // Tile m of group g sits in bank (i + m) mod 8 with i = g / 4
  logic [15:0][31:0] group_beats;
  logic [2:0]        tile_row;

  assign group_beats = {in_data_q, lanes};
  assign tile_row = beat[8:6];

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic [2:0] tile;

    assign tile = 3'(bank) - tile_row;

    always_ff @(posedge data_clk) begin
      if (group_done) begin
        group_data[bank] <= {group_beats[{tile, 1'b1}], group_beats[{tile, 1'b0}]};
      end
    end
  end

  // HELD GROUP
  always_ff @(posedge clk) begin
    if (group_done) begin
      group_address <= {slot, beat[10:4]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      group_valid <= 1'b0;
    end else if (group_done) begin
      group_valid <= 1'b1;
    end else if (group_take) begin
      group_valid <= 1'b0;
    end
  end

endmodule
