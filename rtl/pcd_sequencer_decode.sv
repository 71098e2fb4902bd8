// Pass order, write-back queue, budget and stop rules of the frame being decoded.
module pcd_sequencer_decode #(
  parameter int ENGINES = 8
) (
  input  logic                    clk,                // sequencer region clock
  input  logic                    reset,
  input  logic                    frame_begin,
  input  logic                    tick,               // decoder slot inside the decode window
  input  logic [3:0]              iter_limit,
  input  logic [2:0]              retry_limit,
  input  logic                    result_valid,
  input  logic [ENGINES-1:0][3:0] result_changed,     // [engine]
  input  logic [ENGINES-1:0]      result_fail,
  input  logic [ENGINES-1:0]      result_clean,
  input  logic [ENGINES-1:0][1:0] result_flips,
  output logic                    column,             // direction of the pass
  output logic                    pass_clear,
  output logic                    fail_valid,
  output logic [4:0]              fail_set,
  output logic [7:0]              fail_bits,          // bit e for codeword 8t + e
  input  logic [2:0]              failed_rows,
  input  logic [2:0]              failed_columns,
  output logic                    flip_start,
  output logic                    flip_advance,
  input  logic                    flip_last,
  output logic                    issue_read,
  output logic                    issue_write,
  output logic                    issue_flip_read,
  output logic                    issue_flip_write,
  output logic [4:0]              issue_set,
  output logic [1:0]              issue_group,
  output logic [1:0]              issue_tag,          // engine hold tag of the set
  output logic                    issue_half,         // second read of the group, four engines only
  output logic                    pass_parity,        // toggles with every pass
  output logic                    running,
  output logic                    engine_enable,
  output logic [22:0]             status
);

  // With four engines each group is read twice, codewords 8t + e and then
  // 8t + e + 4. An engine then holds both codewords of three sets, because
  // with two the reads of a pass wait for the solver and overrun D.
  localparam int HALVES = 8 / ENGINES;
  localparam int READS = 128 * HALVES;
  localparam int READ_BITS = (ENGINES == 8) ? 8 : 9;
  localparam int SETS_HELD = (ENGINES == 8) ? 4 : 3;
  localparam int DRAIN = 24;
  localparam int BUDGET = 1740;
  localparam int WORST_PASS = READS + 128 + DRAIN;

  typedef enum logic [1:0] {
    MODE_IDLE,
    MODE_PASS,
    MODE_FLIP
  } mode_t;

  typedef enum logic [2:0] {
    NEXT_PASS,
    NEXT_FLIP,
    NEXT_CONVERGED,
    NEXT_LIMIT,
    NEXT_BUDGET,
    NEXT_STALL
  } next_t;

  mode_t mode;
  logic  pass_tick;
  logic  flip_tick;

  assign running = mode != MODE_IDLE;
  assign pass_tick = tick && mode == MODE_PASS;
  assign flip_tick = tick && mode == MODE_FLIP;

  // RESULT INTAKE
  logic [3:0] changed_any;
  logic       set_result;        // result of the last codeword of a set
  logic [3:0] set_changed;
  logic [7:0] fail_lanes;
  logic [2:0] changed_count;
  logic [4:0] flips_sum;
  logic       result_clean_all;
  logic [4:0] result_flips_sum;

  always_comb begin
    changed_any = '0;
    flips_sum = '0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      changed_any = changed_any | result_changed[engine];
      flips_sum = flips_sum + 5'(result_flips[engine]);
    end
    changed_count = '0;
    for (int k = 0; k < 4; k++) begin
      changed_count = changed_count + 3'(set_changed[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fail_valid <= 1'b0;
    end else begin
      fail_valid <= result_valid;
    end
  end

  // PASS STATE
  logic [READ_BITS-1:0] read_index;   // reads issued: set t, half with four engines, group k
  logic [5:0]      result_count;      // sets whose result has arrived
  logic [5:0]      write_set;         // oldest set not yet fully written back
  logic [3:0][3:0] pending;           // [tag] groups still to write
  logic [8:0]      pass_left;         // slots left of R + W + D
  logic [7:0]      written;
  logic            pass_clean;
  logic [9:0]      pass_flips;
  logic            results_done;
  logic            settling;
  logic            settled;

  always_ff @(posedge clk) begin
    if (result_valid) begin
      fail_bits <= fail_lanes;
      fail_set <= result_count[4:0];
      result_clean_all <= &result_clean;
      result_flips_sum <= flips_sum;
    end
  end

  // SLOT CHOICE
  logic [1:0] write_tag;
  logic       write_due;
  logic [1:0] write_group;
  logic [4:0] read_set;
  logic       read_half;
  logic [1:0] read_group;
  logic       set_start;
  logic       tag_free;
  logic       read_due;
  logic       pass_done;
  logic       pass_end;
  logic       advance_write;

  // A set whose last write went out in the cycle before is passed over at
  // once, so that the next set's writes follow without a gap.
  logic [5:0] write_next;

  assign advance_write = result_count > write_set && pending[write_set[1:0]] == 4'd0;
  assign write_next = advance_write ? write_set + 6'd1 : write_set;
  assign write_tag = write_next[1:0];
  assign write_due = result_count > write_next && pending[write_tag] != 4'd0;

  always_comb begin
    write_group = 2'd3;
    for (int k = 2; k >= 0; k--) begin
      if (pending[write_tag][k]) begin
        write_group = 2'(k);
      end
    end
  end

  // A set reuses the hold buffers of set t - 4 (t - 3 with four engines)
  // only after that set is written back. A result arriving now without changes frees its buffer at once,
  // which saves a slot at every set when the engine latency is long.
  logic arriving_free;

  assign arriving_free = set_result && set_changed == 4'd0 && write_next == result_count
                         && 7'(result_count) + 7'(SETS_HELD) == 7'(read_set);
  assign tag_free = !set_start || 7'(write_next) + 7'(SETS_HELD) > 7'(read_set) || arriving_free;
  assign read_due = !read_index[READ_BITS-1] && tag_free;

  assign results_done = result_count == 6'd32;
  assign pass_done = settled && write_set == 6'd32 && read_index[READ_BITS-1];
  assign pass_end = pass_tick && pass_done && pass_left <= 9'd1;

  assign issue_write = pass_tick && write_due;
  assign issue_read = pass_tick && !write_due && read_due;
  assign issue_set = write_due ? write_next[4:0] : read_set;
  assign issue_group = write_due ? write_group : read_group;
  assign issue_half = !write_due && read_half;

  // FLIP SEQUENCE
  logic [1:0] flip_phase;            // read, idle, write
  logic       flip_end;

  assign issue_flip_read = flip_tick && flip_phase == 2'd0;
  assign issue_flip_write = flip_tick && flip_phase == 2'd2;
  assign flip_advance = issue_flip_write;
  assign flip_end = issue_flip_write && flip_last;

  // FRAME STATE
  logic [10:0] remaining;
  logic [3:0]  passes;
  logic [12:0] corrected;
  logic [2:0]  retries;
  logic        had_row;
  logic        had_column;
  logic        after_breaker;
  logic        row_quiet;

  // NEXT STEP
  // Computed every cycle from registered state and used at the last slot of
  // a pass, which the pass reaches only after its last result has settled.
  next_t       plan;
  logic [10:0] plan_remaining;
  logic [4:0]  plan_crossings;

  logic        other_had;
  logic [2:0]  other_failed;
  logic        converged;
  logic        limit;
  logic        quiet;
  logic        crossing_ok;
  logic [4:0]  crossings;
  logic [10:0] after_pass;
  logic [10:0] breaker_need;
  logic        eligible;
  next_t       step;

  assign other_had = column ? had_row : had_column;
  assign other_failed = column ? failed_rows : failed_columns;
  assign converged = pass_clean && ((other_had && other_failed == 3'd0) || after_breaker);
  assign limit = 5'(passes) + 5'd1 >= {iter_limit, 1'b0};
  assign quiet = column && row_quiet && pass_flips == 10'd0;
  assign crossing_ok = failed_rows != 3'd0 && failed_rows <= 3'd4 && failed_columns != 3'd0 && failed_columns <= 3'd4;
  assign crossings = 5'(failed_rows) * 5'(failed_columns);
  assign after_pass = remaining - 11'(READS + DRAIN) - 11'(written);
  assign breaker_need = 11'(crossings) * 11'd3 + 11'(WORST_PASS);
  assign eligible = crossing_ok && retries < retry_limit && after_pass >= breaker_need;

  always_comb begin
    if (converged) begin
      step = NEXT_CONVERGED;
    end else if (limit) begin
      step = NEXT_LIMIT;
    end else if (quiet) begin
      step = eligible ? NEXT_FLIP : NEXT_STALL;
    end else if (after_pass < 11'(WORST_PASS)) begin
      step = NEXT_BUDGET;
    end else begin
      step = NEXT_PASS;
    end
  end

  always_ff @(posedge clk) begin
    plan <= step;
    plan_crossings <= crossings;
    plan_remaining <= (step == NEXT_FLIP) ? after_pass - 11'(crossings) * 11'd3 : after_pass;
  end

  // STATE UPDATE
  logic       setup;
  logic       setup_column;
  logic       stop;
  logic [1:0] stop_code;
  logic [3:0] passes_next;
  logic [12:0] corrected_pass;

  assign passes_next = passes + 4'd1;
  assign corrected_pass = corrected + 13'(pass_flips);

  always_comb begin
    setup = frame_begin || flip_end || (pass_end && plan == NEXT_PASS);
    setup_column = !frame_begin && !flip_end && !column;
    stop = pass_end && plan != NEXT_PASS && plan != NEXT_FLIP;
    case (plan)
      NEXT_LIMIT: stop_code = 2'd1;
      NEXT_BUDGET: stop_code = 2'd2;
      NEXT_STALL: stop_code = 2'd3;
      default: stop_code = 2'd0;
    endcase
  end

  assign flip_start = pass_end && plan == NEXT_FLIP;

  always_ff @(posedge clk) begin
    if (reset) begin
      mode <= MODE_IDLE;
    end else if (setup) begin
      mode <= MODE_PASS;
    end else if (flip_start) begin
      mode <= MODE_FLIP;
    end else if (stop) begin
      mode <= MODE_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_clear <= 1'b0;
    end else begin
      pass_clear <= setup;
    end
  end

  // READ ORDER AND HALVES
  if (ENGINES == 4) begin : g_halves
    logic       result_second;
    logic [3:0] first_changed;

    assign read_set = read_index[7:3];
    assign read_half = read_index[2];
    assign read_group = read_index[1:0];
    assign set_start = read_index[2:0] == 3'd0;

    assign issue_tag = 2'(issue_set % 5'd3);

    // A set is complete with the result of its second codeword
    always_ff @(posedge clk) begin
      if (setup) begin
        result_second <= 1'b0;
      end else if (result_valid) begin
        result_second <= !result_second;
      end
    end

    always_ff @(posedge clk) begin
      if (result_valid && !result_second) begin
        first_changed <= changed_any;
      end
    end

    assign set_result = result_valid && result_second;
    assign set_changed = changed_any | (result_second ? first_changed : 4'd0);
    assign fail_lanes = result_second ? {result_fail, 4'd0} : {4'd0, result_fail};
  end else begin : g_single
    assign read_set = read_index[6:2];
    assign read_half = 1'b0;
    assign read_group = read_index[1:0];
    assign set_start = read_group == 2'd0;
    assign issue_tag = issue_set[1:0];
    assign set_result = result_valid;
    assign set_changed = changed_any;
    assign fail_lanes = result_fail;
  end

  // Pass bookkeeping
  always_ff @(posedge clk) begin
    if (setup) begin
      column <= setup_column;
      read_index <= '0;
      result_count <= '0;
      write_set <= '0;
      pending <= '0;
      pass_left <= 9'(READS + DRAIN);
      written <= '0;
      pass_clean <= 1'b1;
      pass_flips <= '0;
      settling <= 1'b0;
      settled <= 1'b0;
    end else if (running) begin
      for (int tag = 0; tag < 4; tag++) begin
        if (set_result && result_count[1:0] == 2'(tag)) begin
          pending[tag] <= set_changed;
        end else if (issue_write && write_tag == 2'(tag)) begin
          pending[tag][write_group] <= 1'b0;
        end
      end
      if (set_result) begin
        result_count <= result_count + 6'd1;
        written <= written + 8'(changed_count);
      end
      write_set <= write_next;
      if (issue_read) begin
        read_index <= read_index + READ_BITS'(1);
      end
      pass_left <= pass_left - 9'(pass_tick && pass_left != 9'd0) + 9'(set_result ? changed_count : 3'd0);
      if (fail_valid) begin
        pass_clean <= pass_clean && result_clean_all;
        pass_flips <= pass_flips + 10'(result_flips_sum);
      end
      settling <= results_done;
      settled <= settling;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_parity <= 1'b0;
    end else if (setup) begin
      pass_parity <= !pass_parity;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      flip_phase <= '0;
    end else if (flip_start) begin
      flip_phase <= '0;
    end else if (flip_tick) begin
      flip_phase <= (flip_phase == 2'd2) ? 2'd0 : flip_phase + 2'd1;
    end
  end

  // Frame bookkeeping
  always_ff @(posedge clk) begin
    if (frame_begin) begin
      remaining <= 11'(BUDGET);
      passes <= '0;
      corrected <= '0;
      retries <= '0;
      had_row <= 1'b0;
      had_column <= 1'b0;
      after_breaker <= 1'b0;
      row_quiet <= 1'b0;
    end else if (pass_end) begin
      passes <= passes_next;
      corrected <= corrected_pass + ((plan == NEXT_FLIP) ? 13'(plan_crossings) : 13'd0);
      remaining <= plan_remaining;
      if (column) begin
        had_column <= 1'b1;
      end else begin
        had_row <= 1'b1;
        row_quiet <= pass_flips == 10'd0;
      end
      after_breaker <= plan == NEXT_FLIP;
      if (plan == NEXT_FLIP) begin
        retries <= retries + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      status <= '0;
    end else if (stop) begin
      status <= {stop_code != 2'd0, stop_code, retries, passes_next, corrected_pass};
    end
  end

  // ENGINE GATE
  // The last write-back leaves the engine two edges after its slot choice.
  logic [1:0] running_tail;

  always_ff @(posedge clk) begin
    if (reset) begin
      running_tail <= '0;
    end else begin
      running_tail <= {running_tail[0], running};
    end
  end

  assign engine_enable = running || running_tail != 2'd0;

  // CHECKS
  // Every result and write-back of a pass is in before its R + W + D slots end.
  always_ff @(posedge clk) begin
    if (!reset && pass_tick && pass_left <= 9'd1) begin
      assert (pass_done)
        else $error("pass overruns R + W + D: results %0d, write set %0d, reads %0d", result_count, write_set, read_index);
    end
  end

endmodule
