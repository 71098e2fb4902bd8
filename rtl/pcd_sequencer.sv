// Sequencer: bank wheel, frame timelines, slot commands and gate enables.
module pcd_sequencer #(
  parameter int ENGINES = 8
) (
  input  logic                    clk,
  input  logic                    data_clk,               // sequencer region clock
  input  logic                    reset,
  // completed frames from ingress
  input  logic                    frame_complete,
  input  logic                    frame_slot,
  input  logic [3:0]              frame_iter_limit,
  input  logic [2:0]              frame_retry_limit,
  input  logic                    group_valid,
  output logic                    ingress_slot,           // bank ports take the ingress group at this edge
  // engines
  input  logic                    result_valid,
  input  logic [ENGINES-1:0][3:0] result_changed,
  input  logic [ENGINES-1:0]      result_fail,
  input  logic [ENGINES-1:0]      result_clean,
  input  logic [ENGINES-1:0][1:0] result_flips,
  output logic                    out_request,
  output logic [1:0]              out_tag,
  output logic [1:0]              out_index,
  // engine ports
  output logic                    read_valid,
  output logic [1:0]              read_tag,
  output logic                    read_half,
  output logic [1:0]              read_index,
  output logic [2:0]              read_rotation,
  output logic                    write_valid,
  output logic [2:0]              write_rotation,
  // bank ports
  output logic                    command_read,
  output logic                    command_write,
  output logic                    command_flip_read,
  output logic                    command_flip_write,
  output logic [2:0]              command_flip_bank,
  output logic [5:0]              command_flip_bit,
  output logic [7:0]              command_address,
  output logic                    command_column,
  output logic                    command_half,
  // stall breaker
  output logic                    breaker_frame_clear,
  output logic                    breaker_pass_clear,
  output logic                    breaker_column,
  output logic                    breaker_fail_valid,
  output logic [4:0]              breaker_fail_set,
  output logic [7:0]              breaker_fail_bits,
  input  logic [2:0]              failed_rows,
  input  logic [2:0]              failed_columns,
  output logic                    breaker_flip_start,
  output logic                    breaker_flip_advance,
  input  logic [2:0]              flip_bank,
  input  logic [6:0]              flip_address,
  input  logic [5:0]              flip_bit,
  input  logic                    flip_last,
  // egress
  output logic                    hold_load,
  output logic                    hold_select,
  output logic                    beat_active,
  output logic [10:0]             beat,
  output logic [22:0]             status,
  // region gates
  output logic                    sequencer_enable,
  output logic                    egress_enable,
  output logic                    engine_enable,
  output logic [7:0]              bank_enable
);

  // Decision for the macro edge m is taken in the cycle before edge m - 4:
  // S1 at m - 4 drives the engine read-out, S2 the engine ports, S3 the bank
  // ports, which drive the macro from their registers at m - 1. S4 to S6
  // follow the access to the read capture at m + 1 and the engine ports at
  // m + 2.
  localparam int DECODE_FIRST = 2061;   // first decision, slot at T + 2066
  localparam int DECODE_LAST = 4074;    // last decision, slot at T + 4079
  localparam int OUTPUT_WAIT = 22;      // hand-off at T + 4075 to first beat chosen at T + 4098

  // BANK WHEEL
  // The wheel holds the phase of the macro edge that the current decision is for.
  logic [3:0] wheel;
  logic       decoder_phase;
  logic       egress_phase;

  always_ff @(posedge clk) begin
    if (reset) begin
      wheel <= '0;
    end else begin
      wheel <= wheel + 4'd1;
    end
  end

  assign decoder_phase = wheel != 4'd0 && wheel != 4'd8;
  assign egress_phase = wheel == 4'd8;

  // Ingress writes at phase 0, chosen at the edge before the bank ports load
  logic ingress_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      ingress_slot <= 1'b0;
      ingress_write <= 1'b0;
    end else begin
      ingress_slot <= wheel == 4'd2;
      ingress_write <= ingress_slot && group_valid;
    end
  end

  // DECODE TIMELINE
  // Counts edges from the start of frame T of the frame being decoded.
  logic        decode_active;
  logic [11:0] decode_time;
  logic        decode_slot;
  logic [3:0]  decode_iter_limit;
  logic [2:0]  decode_retry_limit;
  logic        frame_begin;
  logic        tick;
  logic        hand_off;

  always_ff @(posedge clk) begin
    if (reset) begin
      decode_active <= 1'b0;
    end else if (frame_complete) begin
      decode_active <= 1'b1;
    end else if (hand_off) begin
      decode_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_complete) begin
      decode_time <= 12'd2049;
      decode_slot <= frame_slot;
      decode_iter_limit <= frame_iter_limit;
      decode_retry_limit <= frame_retry_limit;
    end else if (decode_active) begin
      decode_time <= decode_time + 12'd1;
    end
  end

  assign frame_begin = decode_active && decode_time == 12'(DECODE_FIRST - 1);
  assign tick = decode_active && decoder_phase && decode_time >= 12'(DECODE_FIRST);
  assign hand_off = decode_active && decode_time == 12'(DECODE_LAST);

  // EGRESS TIMELINE
  logic       read_active;
  logic [6:0] read_group;
  logic       read_slot;
  logic       egress_tick;
  logic       output_wait;
  logic [4:0] output_delay;
  logic       output_start;
  logic       output_tail;

  assign egress_tick = read_active && egress_phase;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_active <= 1'b0;
    end else if (hand_off) begin
      read_active <= 1'b1;
    end else if (egress_tick && read_group == 7'd127) begin
      read_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (hand_off) begin
      read_group <= '0;
      read_slot <= decode_slot;
    end else if (egress_tick) begin
      read_group <= read_group + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      output_wait <= 1'b0;
    end else if (hand_off) begin
      output_wait <= 1'b1;
    end else if (output_start) begin
      output_wait <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (hand_off) begin
      output_delay <= '0;
    end else if (output_wait) begin
      output_delay <= output_delay + 5'd1;
    end
  end

  assign output_start = output_wait && output_delay == 5'(OUTPUT_WAIT);

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_active <= 1'b0;
      output_tail <= 1'b0;
    end else begin
      if (output_start) begin
        beat_active <= 1'b1;
      end else if (beat == 11'd2047) begin
        beat_active <= 1'b0;
      end
      output_tail <= beat_active;
    end
  end

  always_ff @(posedge clk) begin
    if (output_start) begin
      beat <= '0;
    end else if (beat_active) begin
      beat <= beat + 11'd1;
    end
  end

  // DECODER
  logic       issue_read;
  logic       issue_write;
  logic       issue_flip_read;
  logic       issue_flip_write;
  logic [4:0] issue_set;
  logic [1:0] issue_group;
  logic [1:0] issue_tag;
  logic       issue_half;
  logic       pass_column;
  logic       pass_parity;
  logic       running;

  pcd_sequencer_decode #(
    .ENGINES (ENGINES)
  ) u_decode (
    .clk              (data_clk),
    .reset            (reset),
    .frame_begin      (frame_begin),
    .tick             (tick),
    .iter_limit       (decode_iter_limit),
    .retry_limit      (decode_retry_limit),
    .result_valid     (result_valid),
    .result_changed   (result_changed),
    .result_fail      (result_fail),
    .result_clean     (result_clean),
    .result_flips     (result_flips),
    .column           (pass_column),
    .pass_clear       (breaker_pass_clear),
    .fail_valid       (breaker_fail_valid),
    .fail_set         (breaker_fail_set),
    .fail_bits        (breaker_fail_bits),
    .failed_rows      (failed_rows),
    .failed_columns   (failed_columns),
    .flip_start       (breaker_flip_start),
    .flip_advance     (breaker_flip_advance),
    .flip_last        (flip_last),
    .issue_read       (issue_read),
    .issue_write      (issue_write),
    .issue_flip_read  (issue_flip_read),
    .issue_flip_write (issue_flip_write),
    .issue_set        (issue_set),
    .issue_group      (issue_group),
    .issue_tag        (issue_tag),
    .issue_half       (issue_half),
    .pass_parity      (pass_parity),
    .running          (running),
    .engine_enable    (engine_enable),
    .status           (status)
  );

  assign breaker_frame_clear = frame_begin;
  assign breaker_column = pass_column;

  // SLOT COMMANDS
  typedef struct packed {
    logic       read;        // decoder read of a group
    logic       write;       // decoder write-back of a group
    logic       flip_read;
    logic       flip_write;
    logic       egress;      // egress read of a group
    logic       parity;      // pass of a decoder access
    logic [7:0] banks;       // banks accessed
    logic [7:0] address;
    logic       column;
    logic [2:0] flip_bank;
    logic [5:0] flip_bit;
    logic [4:0] set;
    logic [1:0] group;
    logic       hold;        // egress hold register
  } command_t;

  // After the bank ports only the access and its read return travel on
  typedef struct packed {
    logic       read;
    logic       egress;
    logic       parity;
    logic [7:0] banks;
    logic [2:0] rotation;
    logic [1:0] group;
    logic       hold;
  } access_t;

  command_t choice;
  command_t stage1;
  command_t stage2;
  command_t stage3;
  access_t  stage4;
  access_t  stage5;
  access_t  stage6;
  access_t  access;
  logic     decoder_access;
  logic     flip_access;

  assign decoder_access = issue_read || issue_write;
  assign flip_access = issue_flip_read || issue_flip_write;

  always_comb begin
    choice = '0;
    choice.read = issue_read;
    choice.write = issue_write;
    choice.flip_read = issue_flip_read;
    choice.flip_write = issue_flip_write;
    choice.egress = egress_tick;
    choice.parity = pass_parity;
    choice.column = pass_column && decoder_access;
    choice.flip_bank = flip_bank;
    choice.flip_bit = flip_bit;
    choice.set = issue_set;
    choice.group = issue_group;
    choice.hold = read_group[0];
    if (egress_tick) begin
      choice.address = {read_slot, read_group};
    end else if (flip_access) begin
      choice.address = {decode_slot, flip_address};
    end else begin
      choice.address = {decode_slot, issue_set, issue_group};
    end
    if (egress_tick || decoder_access) begin
      choice.banks = 8'hFF;
    end else if (flip_access) begin
      choice.banks = 8'(1) << flip_bank;
    end
  end

  always_ff @(posedge data_clk) begin
    if (reset) begin
      stage1 <= '0;
      stage2 <= '0;
      stage3 <= '0;
      stage4 <= '0;
      stage5 <= '0;
      stage6 <= '0;
    end else begin
      stage1 <= choice;
      stage2 <= stage1;
      stage3 <= stage2;
      stage4 <= access;
      stage5 <= stage4;
      stage6 <= stage5;
    end
  end

  assign access.read = stage3.read;
  assign access.egress = stage3.egress;
  assign access.parity = stage3.parity;
  assign access.banks = stage3.banks;
  assign access.rotation = stage3.set[2:0];
  assign access.group = stage3.group;
  assign access.hold = stage3.hold;

  // Engine read-out of a write-back
  assign out_request = stage1.write;
  assign out_index = stage1.group;

  assign write_valid = stage2.write;
  assign write_rotation = stage2.set[2:0];

  assign command_read = stage3.read || stage3.egress;
  assign command_write = stage3.write;
  assign command_flip_read = stage3.flip_read;
  assign command_flip_write = stage3.flip_write;
  assign command_flip_bank = stage3.flip_bank;
  assign command_flip_bit = stage3.flip_bit;
  assign command_address = stage3.address;
  assign command_column = stage3.column;

  assign read_valid = stage6.read;
  assign read_index = stage6.group;
  assign read_rotation = stage6.rotation;

  assign hold_load = stage6.egress;
  assign hold_select = stage6.hold;

  // HOLD TAG AND HALF
  // With eight engines the hold tag is t mod 4, taken from the set index.
  if (ENGINES == 4) begin : g_halves
    logic [5:0][2:0] tag_stages;   // {tag, half} of stages 1 to 6

    always_ff @(posedge data_clk) begin
      tag_stages <= {tag_stages[4:0], issue_tag, issue_half};
    end

    assign out_tag = tag_stages[0][2:1];
    assign command_half = tag_stages[2][0];
    assign read_tag = tag_stages[5][2:1];
    assign read_half = tag_stages[5][0];
  end else begin : g_single
    assign out_tag = stage1.set[1:0];
    assign command_half = 1'b0;
    assign read_tag = stage6.rotation[1:0];
    assign read_half = 1'b0;
  end

  // REGION GATES
  logic pipeline_busy;

  assign pipeline_busy = stage1.banks != 8'd0 || stage2.banks != 8'd0 || stage3.banks != 8'd0
                         || stage4.banks != 8'd0 || stage5.banks != 8'd0 || stage6.banks != 8'd0;
  assign sequencer_enable = decode_active || read_active || running || pipeline_busy;
  assign egress_enable = read_active || beat_active || output_tail || stage6.egress;

  // A bank is clocked at the edge that loads its port, the macro edge and the capture edge
  assign bank_enable = stage3.banks | stage4.banks | stage5.banks
                       | {8{ingress_slot && group_valid}} | {8{ingress_write}};

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!running || decode_active)
        else $error("decoding runs past the decode window");
    end
  end

  // A read of a pass reaches its macro edge after every write of the pass before
  always_ff @(posedge data_clk) begin
    if (!reset && stage4.read) begin
      assert (!((stage1.write && stage1.parity != stage4.parity)
                || (stage2.write && stage2.parity != stage4.parity)
                || (stage3.write && stage3.parity != stage4.parity)))
        else $error("read of a pass overtakes a write of the pass before");
    end
  end

endmodule
