`timescale 1ns/1ps

module pcd_slice_tb;

  // CONSTANTS
  localparam int BEATS = 2048;
  localparam int MAX_FRAMES = 24;
  localparam longint LATENCY = 4100;
  localparam longint RELAX_EDGES = 16;      // clk edges in which egress may still show the frame cut by rst_n
  localparam longint RELOAD_EDGES = 64;     // start of frame accepted this many cycles after rst_n rises
  localparam int HISTORY = 64;
  localparam longint COUNT_MARGIN = 16;     // clk edges between a counter event and its register
  localparam int APB_TIMEOUT = 4000;     // pclk cycles
  localparam int POLL_LIMIT = 400;
  localparam real PCLK_PHASE_NS = 1.373;
  localparam real RESET_NS = 64.0;
  localparam int IDLE_CYCLES = 20000;
  localparam int SETTLE_CYCLES = 100;     // after ENABLE is taken, before the idle window opens

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_SNAPSHOT = 12'h00C;
  localparam logic [11:0] ADDR_FRAMES = 12'h010;
  localparam logic [11:0] ADDR_UNCORRECTABLE = 12'h014;
  localparam logic [11:0] ADDR_CORRECTED_BITS = 12'h018;
  localparam logic [11:0] ADDR_FRAMING_ERRORS = 12'h01C;

  localparam logic [31:0] ID_VALUE = 32'h5043_4401;
  localparam logic [31:0] CONFIG_RESET = 32'h0002_0800;
  localparam logic [31:0] CONFIG_FIELDS = 32'h0007_0F01;
  localparam logic [31:0] CONFIG_LIMIT3_RETRY2 = 32'h0002_0301;
  localparam logic [31:0] STATUS_CONFIG_PENDING = 32'h1;
  localparam logic [31:0] STATUS_SNAPSHOT_PENDING = 32'h2;
  localparam logic [31:0] STATUS_COMPUTE_RESET = 32'h4;

  localparam logic [32:0] EMPTY_BEAT = 33'h1_0000_0000;
  localparam logic [31:0] EMPTY_WORD = 32'hFFFF_FFFF;

  typedef enum int {NO_WAIT, MUST_WAIT, ANY_WAIT} wait_rule_t;
  typedef enum int {CHECK_OFF, CHECK_RELAXED, CHECK_STRICT} egress_rule_t;

  typedef struct {
    int frame;
    longint start;
    bit optional;                        // taken only if the slice emits it
    int label;                           // sweep step of the frame, -1 outside a sweep
  } emission_t;

  // DUT PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        in_valid = 1'b0;
  logic        in_sof = 1'b0;
  logic [31:0] in_data = '0;
  logic        out_valid;
  logic        out_sof;
  logic [31:0] out_data;
  logic [22:0] out_status;
  logic        pclk = 1'b0;
  logic        presetn = 1'b1;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [2:0]  apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [8:0]  scan_in = '0;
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

  // RUN STATE
  string  test_name = "";
  int     seed = 1;
  bit     failed = 1'b0;
  bit     verbose = 1'b0;
  longint edge_count = 0;                // number of the last clk rising edge
  real    clk_period_ns = 0.941;
  real    clk_high_ns = 0.470;
  real    clk_low_ns = 0.471;
  real    watchdog_ns = 0.0;

  function automatic void fail(string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL cycle %0d: %s", edge_count, message);
      $finish;
    end
  endfunction

  // CLOCKS
  initial begin
    longint period_ps;
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 0.941;
    end
    period_ps = longint'(clk_period_ns * 1000.0 + 0.5);
    clk_high_ns = real'(period_ps / 2) / 1000.0;
    clk_low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  // pclk keeps an odd phase to clk, so that its edges wander across the clk cycle
  initial begin
    pclk = 1'b0;
    #(PCLK_PHASE_NS);
    forever begin
      pclk = 1'b1;
      #2.0;
      pclk = 1'b0;
      #2.0;
    end
  end

  initial begin
    #(1.0);
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
  end

  // VECTOR SET
  logic [32:0] in_mem [0:MAX_FRAMES*BEATS-1];
  logic [32:0] out_mem [0:MAX_FRAMES*BEATS-1];
  logic [31:0] status_mem [0:MAX_FRAMES-1];
  logic [31:0] config_mem [0:MAX_FRAMES-1];
  int          frame_total = 0;

  task automatic clear_sets();
    for (int i = 0; i < MAX_FRAMES * BEATS; i++) begin
      in_mem[i] = EMPTY_BEAT;
      out_mem[i] = EMPTY_BEAT;
    end
    for (int i = 0; i < MAX_FRAMES; i++) begin
      status_mem[i] = EMPTY_WORD;
      config_mem[i] = EMPTY_WORD;
    end
    frame_total = 0;
  endtask

  // A set is appended after the frames already loaded
  task automatic load_set(string name);
    string base;
    int first;
    base = {"tests/cases/", name};
    first = frame_total;
    $readmemh({base, "_in.hex"}, in_mem, first * BEATS);
    $readmemh({base, "_out.hex"}, out_mem, first * BEATS);
    $readmemh({base, "_status.hex"}, status_mem, first);
    $readmemh({base, "_config.hex"}, config_mem, first);
    while (frame_total < MAX_FRAMES && config_mem[frame_total] != EMPTY_WORD) begin
      frame_total++;
    end
    if (frame_total == first) begin
      fail({"no frames in ", base, "_config.hex"});
    end
    for (int f = first; f < frame_total; f++) begin
      if (status_mem[f] == EMPTY_WORD || status_mem[f][31:23] != 0) begin
        fail($sformatf("%s_status.hex has no valid word for frame %0d", base, f - first));
      end
      if (config_mem[f][31:7] != 0) begin
        fail($sformatf("%s_config.hex has a bad word for frame %0d", base, f - first));
      end
      for (int b = 0; b < BEATS; b++) begin
        if (in_mem[f*BEATS+b][32] || out_mem[f*BEATS+b][32]) begin
          fail($sformatf("%s vectors end inside frame %0d", base, f - first));
          break;
        end
      end
    end
    $display("vector set %s: %0d frames from frame %0d", name, frame_total - first, first);
  endtask

  // CONFIG register word of a frame, with ENABLE clear
  function automatic logic [31:0] frame_config(int f);
    logic [3:0] iterations;
    iterations = config_mem[f][3:0];
    if (iterations == 0) begin
      iterations = 4'd1;
    end
    return {13'b0, config_mem[f][6:4], 4'b0, iterations, 8'b0};
  endfunction

  // First frame that needs a configuration other than the reset one
  function automatic int special_frame();
    for (int f = 0; f < frame_total; f++) begin
      if (frame_config(f) != (CONFIG_RESET & ~32'h1)) begin
        return f;
      end
    end
    return -1;
  endfunction

  function automatic void frames_with_config(logic [31:0] value, ref int list[$]);
    list.delete();
    for (int f = 0; f < frame_total; f++) begin
      if (frame_config(f) == (value & ~32'h1)) begin
        list.push_back(f);
      end
    end
  endfunction

  // INGRESS DRIVER
  int drive_frame = -1;                  // vector frame of the beat on the bus, -1 for filler
  int drive_beat = 0;

  // Each call drives one beat at a falling edge, to be sampled at the next rising edge
  task automatic put_beat(bit valid, bit sof, logic [31:0] data, int frame, int beat);
    in_valid = valid;
    in_sof = sof;
    in_data = data;
    drive_frame = frame;
    drive_beat = beat;
    @(negedge clk);
  endtask

  task automatic bus_idle();
    in_valid = 1'b0;
    in_sof = 1'b0;
    in_data = 32'h0;
    drive_frame = -1;
    drive_beat = 0;
  endtask

  task automatic send_frame(int f, int first = 0, int count = BEATS);
    for (int b = first; b < first + count; b++) begin
      put_beat(1'b1, b == 0, in_mem[f*BEATS+b][31:0], f, b);
    end
  endtask

  // in_sof and in_data toggle while in_valid is low, and must be ignored
  task automatic send_gap(int cycles, bit noisy = 1'b1);
    for (int i = 0; i < cycles; i++) begin
      put_beat(1'b0, noisy ? 1'($urandom) : 1'b0, noisy ? $urandom : 32'h0, -1, 0);
    end
  endtask

  task automatic send_stray(int cycles);
    for (int i = 0; i < cycles; i++) begin
      put_beat(1'b1, 1'b0, $urandom, -1, 0);
    end
  endtask

  // SLICE MODEL
  logic [31:0] config_apb = CONFIG_RESET;      // APB CONFIG register
  logic [31:0] config_shadow = CONFIG_RESET;   // clk-domain shadow
  bit          shadow_known = 1'b1;
  bit          shadow_either = 1'b0;        // while unknown, the shadow is config_shadow or config_other
  logic [31:0] config_other = CONFIG_RESET;

  bit          clk_in_reset = 1'b0;
  longint      rise_edge = -1000000;           // first clk edge with rst_n high after a reset
  int          clk_reset_falls = 0;
  real         rst_rise_time = -1.0;

  bit          frame_open = 1'b0;
  int          frame_tag = -1;
  int          frame_beats = 0;
  bit          frame_in_order = 1'b0;
  longint      frame_sof_edge = 0;
  int          accepted_count = 0;
  int          outstanding = 0;                // accepted frames not yet fully emitted
  longint      last_start = -1000000;
  emission_t   emissions[$];
  bit          frame_optional = 1'b0;
  int          frame_label = -1;
  int          sweep_label = -1;
  int          sweep_taken[int];               // by sweep step: 1 if its frame left the slice

  int unsigned snapshot_low [0:3] = '{0, 0, 0, 0};
  int unsigned snapshot_high [0:3] = '{0, 0, 0, 0};
  int unsigned count_frames = 0;
  int unsigned count_uncorrectable = 0;
  int unsigned count_corrected = 0;
  int unsigned count_framing = 0;
  int unsigned history [0:HISTORY-1][0:3];

  function automatic int slot(longint edge_number);
    return int'(edge_number % HISTORY);
  endfunction

  egress_rule_t egress_rule = CHECK_OFF;
  longint      relax_end = -1;
  logic [22:0] status_expected = 23'h0;
  logic [22:0] status_before = 23'h0;
  int          emitted_frames = 0;

  longint      first_sof_seen = -1;
  longint      first_out_seen = -1;
  longint      last_out_seen = -1;
  longint      interval_min = 0;
  longint      interval_max = 0;

  logic        seen_valid;
  logic        seen_sof;
  logic [31:0] seen_data;
  logic [22:0] seen_status;

  // Outputs change only at rising edges, so the falling edge gives the value the receiver samples next
  always @(negedge clk) begin
    seen_valid = out_valid;
    seen_sof = out_sof;
    seen_data = out_data;
    seen_status = out_status;
  end

  function automatic void model_reset();
    frame_open = 1'b0;
    count_frames = 0;
    count_uncorrectable = 0;
    count_corrected = 0;
    count_framing = 0;
    snapshot_low = '{0, 0, 0, 0};
    snapshot_high = '{0, 0, 0, 0};
    config_shadow = CONFIG_RESET;
    shadow_known = 1'b1;
    shadow_either = 1'b0;
  endfunction

  function automatic void count_break();
    count_framing++;
    frame_open = 1'b0;
  endfunction

  function automatic void ingress_step();
    longint after_rise;
    bit tentative;
    logic [31:0] taken_config;
    after_rise = edge_count - rise_edge + 1;
    if (in_valid && in_sof) begin
      if (frame_open) begin
        count_break();
      end
      if (after_rise <= 2) begin
        return;
      end
      if (after_rise < RELOAD_EDGES && (config_apb[0] || config_shadow[0])) begin
        fail("stimulus: start of frame while the configuration reloads after rst_n");
        return;
      end
      if (!shadow_known && !shadow_either) begin
        fail("stimulus: start of frame during a configuration update");
        return;
      end

      // With two possible shadows only the other one may enable, so the frame is optional
      tentative = !shadow_known;
      taken_config = tentative ? config_other : config_shadow;
      if (tentative && config_shadow[0]) begin
        fail("stimulus: start of frame with both possible shadows enabled");
        return;
      end
      if (!taken_config[0]) begin
        return;
      end
      if (drive_frame < 0 || drive_beat != 0) begin
        fail("stimulus: accepted start of frame carries no vector frame");
        return;
      end
      if (frame_config(drive_frame) != (taken_config & ~32'h1)) begin
        fail($sformatf("stimulus: frame %0d needs CONFIG %h, the slice holds %h",
                       drive_frame, frame_config(drive_frame) | 1, taken_config));
        return;
      end
      frame_optional = tentative;
      frame_label = sweep_label;
      frame_open = 1'b1;
      frame_tag = drive_frame;
      frame_beats = 1;
      frame_in_order = 1'b1;
      frame_sof_edge = edge_count;
      accepted_count++;
      if (first_sof_seen < 0) begin
        first_sof_seen = edge_count;
      end
    end else if (frame_open) begin
      if (!in_valid) begin
        count_break();
      end else begin
        frame_in_order &= (drive_frame == frame_tag) && (drive_beat == frame_beats);
        frame_beats++;
        if (frame_beats == BEATS) begin
          frame_open = 1'b0;
          if (!frame_in_order) begin
            fail($sformatf("stimulus: frame %0d was not sent in order", frame_tag));
          end
          if (frame_sof_edge + LATENCY < last_start + longint'(BEATS)) begin
            fail("stimulus: frames closer than one frame time");
          end
          last_start = frame_sof_edge + LATENCY;
          emissions.push_back('{frame_tag, frame_sof_edge + LATENCY, frame_optional, frame_label});
        end
      end
    end
  endfunction

  function automatic string show_frame(int f, int beat);
    return $sformatf("frame %0d beat %0d", f, beat);
  endfunction

  function automatic void egress_step();
    logic        want_valid;
    logic        want_sof;
    logic [31:0] want_data;
    string       where;
    int          beat;

    while (emissions.size() > 0 && edge_count >= emissions[0].start + longint'(BEATS)) begin
      void'(emissions.pop_front());
    end

    // An optional frame is due if its first beat is valid, and otherwise was never accepted
    if (emissions.size() > 0 && emissions[0].optional && edge_count == emissions[0].start) begin
      if (emissions[0].label >= 0) begin
        sweep_taken[emissions[0].label] = int'(seen_valid === 1'b1);
      end
      if (seen_valid === 1'b1) begin
        emissions[0].optional = 1'b0;
      end else begin
        void'(emissions.pop_front());
      end
    end
    want_valid = 1'b0;
    want_sof = 1'b0;
    want_data = 32'h0;
    where = "no frame";
    if (emissions.size() > 0 && edge_count >= emissions[0].start) begin
      beat = int'(edge_count - emissions[0].start);
      want_valid = 1'b1;
      want_sof = (beat == 0);
      want_data = out_mem[emissions[0].frame*BEATS+beat][31:0];
      where = show_frame(emissions[0].frame, beat);
      if (want_sof) begin
        status_before = status_expected;
        status_expected = status_mem[emissions[0].frame][22:0];
        if (egress_rule == CHECK_STRICT) begin
          count_frames++;
          count_uncorrectable += status_expected[22];
          count_corrected += 32'(status_expected[12:0]);
          emitted_frames++;
        end
      end
    end

    if (egress_rule == CHECK_STRICT) begin
      if (seen_valid !== want_valid) begin
        fail($sformatf("out_valid %b, expected %b (%s)", seen_valid, want_valid, where));
      end else if (seen_sof !== want_sof) begin
        fail($sformatf("out_sof %b, expected %b (%s)", seen_sof, want_sof, where));
      end else if (seen_data !== want_data) begin
        fail($sformatf("out_data %h, expected %h (%s)", seen_data, want_data, where));
      end else if (seen_status !== status_expected) begin
        fail($sformatf("out_status %h, expected %h (%s)", seen_status, status_expected, where));
      end
      if (seen_sof === 1'b1) begin
        if (last_out_seen >= 0) begin
          if (interval_min == 0 || edge_count - last_out_seen < interval_min) begin
            interval_min = edge_count - last_out_seen;
          end
          if (edge_count - last_out_seen > interval_max) begin
            interval_max = edge_count - last_out_seen;
          end
        end
        if (first_out_seen < 0) begin
          first_out_seen = edge_count;
        end
        last_out_seen = edge_count;
      end
    end else if (egress_rule == CHECK_RELAXED) begin
      // The cut frame may go on for a few cycles or stop at once, field by field
      if (!(seen_valid === want_valid || seen_valid === 1'b0)
          || !(seen_sof === want_sof || seen_sof === 1'b0)
          || !(seen_data === want_data || seen_data === 32'h0)
          || !(seen_status === status_expected || seen_status === status_before || seen_status === 23'h0)) begin
        fail($sformatf("egress during rst_n: valid %b sof %b data %h status %h (%s)",
                       seen_valid, seen_sof, seen_data, seen_status, where));
      end
    end
  endfunction

  // In test mode the pin is the reset, so the receiver sees every egress output
  // cleared at the edge after the fall
  bit direct_cut = 1'b0;

  always @(posedge clk) begin
    edge_count = edge_count + 1;
    if (!rst_n) begin
      if (!clk_in_reset) begin
        clk_in_reset = 1'b1;
        clk_reset_falls++;
        if (test_mode && egress_rule == CHECK_STRICT) begin
          direct_cut = 1'b1;
        end else begin
          relax_end = edge_count + RELAX_EDGES;
          if (egress_rule == CHECK_STRICT) begin
            egress_rule = CHECK_RELAXED;
          end
          model_reset();
        end
      end
    end else if (clk_in_reset) begin
      clk_in_reset = 1'b0;
      rise_edge = edge_count;
    end

    // The configuration is sent again after rst_n and has surely arrived by now
    if (rst_n && edge_count - rise_edge + 1 == RELOAD_EDGES) begin
      config_shadow = config_apb;
      shadow_known = 1'b1;
      shadow_either = 1'b0;
    end

    if (edge_count == relax_end) begin
      emissions.delete();
      status_expected = 23'h0;
      status_before = 23'h0;
      egress_rule = CHECK_STRICT;
    end

    if (rst_n) begin
      ingress_step();
    end
    egress_step();

    // The last beat before the cut is still checked above
    if (direct_cut) begin
      direct_cut = 1'b0;
      emissions.delete();
      status_expected = 23'h0;
      status_before = 23'h0;
      model_reset();
    end

    outstanding = emissions.size() + int'(frame_open);
    history[slot(edge_count)] = '{count_frames, count_uncorrectable, count_corrected, count_framing};
  end

  // APB MONITOR
  logic [31:0] seen_prdata;
  logic        seen_pready;
  bit          apb_monitor_on = 1'b0;
  int          preset_low_edges = 0;
  int          preset_high_edges = 0;
  int          apb_reset_falls = 0;

  always @(negedge pclk) begin
    seen_prdata = apb_prdata;
    seen_pready = apb_pready;
  end

  always @(posedge pclk) begin
    if (!presetn) begin
      if (preset_high_edges > 0) begin
        preset_low_edges = 0;
        apb_reset_falls++;
      end
      preset_low_edges++;
      preset_high_edges = 0;
      config_apb = CONFIG_RESET;
    end else begin
      preset_high_edges++;
    end
    if (apb_monitor_on) begin
      if (seen_prdata !== 32'h0 && !(apb_psel && apb_penable && !apb_pwrite && seen_pready)) begin
        fail($sformatf("apb_prdata %h outside the last cycle of a read", seen_prdata));
      end
      // In test mode the reset ends with the pin, so apb_pready may rise at the first edge after it
      if (preset_low_edges >= 4 && (!presetn || preset_high_edges <= (test_mode ? 1 : 2)) && seen_pready !== 1'b0) begin
        fail("apb_pready high before presetn is released through its synchronizer");
      end
    end
  end

  // APB TRANSFERS
  int apb_last_waits = 0;
  bit apb_busy = 1'b0;

  // The setup phase is driven at once and held over one rising edge; returns at a falling edge
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] wdata, logic [3:0] strobes,
                            output logic [31:0] rdata, output logic error, output int waits);
    while (apb_busy) begin
      @(negedge pclk);
    end
    apb_busy = 1'b1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : $urandom;
    apb_pstrb = write ? strobes : 4'h0;
    apb_pprot = 3'($urandom);
    @(posedge pclk);
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1) begin
      waits++;
      if (waits > APB_TIMEOUT) begin
        fail($sformatf("APB access to %h never completes", address));
        break;
      end
      @(negedge pclk);
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'($urandom);
    apb_pwdata = $urandom;
    apb_pstrb = 4'($urandom);
    apb_last_waits = waits;
    apb_busy = 1'b0;
    if (verbose) begin
      $display("%0t apb %s %h data %h strobes %h: prdata %h pslverr %b waits %0d", $realtime,
               write ? "write" : "read", address, wdata, strobes, rdata, error, waits);
    end
  endtask

  function automatic void check_wait(wait_rule_t rule, int waits, string what);
    if (rule == NO_WAIT && waits != 0) begin
      fail($sformatf("%s took %0d wait states, expected none", what, waits));
    end
    if (rule == MUST_WAIT && waits == 0) begin
      fail($sformatf("%s completed without waiting", what));
    end
  endfunction

  function automatic string register_name(logic [11:0] address);
    case (address & 12'hFFC)
      ADDR_ID: return "ID";
      ADDR_CONFIG: return "CONFIG";
      ADDR_STATUS: return "STATUS";
      ADDR_SNAPSHOT: return "SNAPSHOT";
      ADDR_FRAMES: return "FRAMES";
      ADDR_UNCORRECTABLE: return "UNCORRECTABLE";
      ADDR_CORRECTED_BITS: return "CORRECTED_BITS";
      ADDR_FRAMING_ERRORS: return "FRAMING_ERRORS";
      default: return $sformatf("address %h", address);
    endcase
  endfunction

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, output logic error,
                          input wait_rule_t rule = NO_WAIT);
    int waits;
    apb_access(1'b0, address, 32'h0, 4'h0, data, error, waits);
    check_wait(rule, waits, {"read of ", register_name(address)});
  endtask

  task automatic read_expect(logic [11:0] address, logic [31:0] expected, logic expected_error = 1'b0,
                             wait_rule_t rule = NO_WAIT);
    logic [31:0] data;
    logic error;
    apb_read(address, data, error, rule);
    if (error !== expected_error) begin
      fail($sformatf("read of %s: apb_pslverr %b, expected %b", register_name(address), error, expected_error));
    end else if (data !== expected) begin
      fail($sformatf("read of %s: apb_prdata %h, expected %h", register_name(address), data, expected));
    end
  endtask

  function automatic logic [31:0] merge_config(logic [31:0] old, logic [31:0] data, logic [3:0] strobes);
    logic [31:0] lanes;
    logic [31:0] value;
    lanes = {{8{strobes[3]}}, {8{strobes[2]}}, {8{strobes[1]}}, {8{strobes[0]}}};
    value = ((old & ~lanes) | (data & lanes)) & CONFIG_FIELDS;
    if (strobes[1] && value[11:8] == 4'd0) begin
      value[11:8] = 4'd1;
    end
    return value;
  endfunction

  task automatic write_expect(logic [11:0] address, logic [31:0] data, logic [3:0] strobes = 4'hF,
                              logic expected_error = 1'b0, wait_rule_t rule = NO_WAIT);
    logic [31:0] ignored;
    logic error;
    int waits;
    apb_access(1'b1, address, data, strobes, ignored, error, waits);
    check_wait(rule, waits, {"write of ", register_name(address)});
    if (error !== expected_error) begin
      fail($sformatf("write of %s: apb_pslverr %b, expected %b", register_name(address), error, expected_error));
    end
    if (!error && (address & 12'hFFC) == ADDR_CONFIG) begin
      config_apb = merge_config(config_apb, data, strobes);
      if (config_apb != config_shadow) begin
        shadow_known = 1'b0;
      end
    end
  endtask

  task automatic poll_status(logic [31:0] mask, string what);
    logic [31:0] data;
    logic error;
    int polls;
    polls = 0;
    forever begin
      apb_read(ADDR_STATUS, data, error, ANY_WAIT);
      if (error !== 1'b0 || data[31:3] !== 0) begin
        fail($sformatf("read of STATUS: apb_pslverr %b apb_prdata %h", error, data));
        break;
      end
      if ((data & mask) == 0) begin
        break;
      end
      polls++;
      if (polls > POLL_LIMIT) begin
        fail($sformatf("%s: STATUS stays %h", what, data));
        break;
      end
    end
  endtask

  task automatic wait_config_taken();
    poll_status(STATUS_CONFIG_PENDING | STATUS_COMPUTE_RESET, "CONFIG_PENDING never clears");
    config_shadow = config_apb;
    shadow_known = 1'b1;
    shadow_either = 1'b0;
  endtask

  task automatic program_config(logic [31:0] value);
    write_expect(ADDR_CONFIG, value);
    wait_config_taken();
  endtask

  task automatic ensure_config(int f);
    logic [31:0] wanted;
    wanted = frame_config(f) | 32'h1;
    if (!(shadow_known && config_shadow == wanted)) begin
      program_config(wanted);
    end
  endtask

  // Wait until the clk domain is out of reset and has its configuration again
  task automatic wait_clk_ready();
    wait (rst_n && !clk_in_reset && edge_count >= rise_edge + RELOAD_EDGES + 4);
    @(negedge pclk);
    poll_status(32'h7, "slice never leaves reset");
    config_shadow = config_apb;
    shadow_known = 1'b1;
    shadow_either = 1'b0;
  endtask

  // COUNTERS
  // The copy happens somewhere between the write and the end of the wait, so counts are bounded
  // by the model before and after; exact when nothing counted in between
  task automatic take_snapshot(bit quiet, wait_rule_t rule = NO_WAIT);
    int unsigned earlier [0:3];
    int falls;
    falls = clk_reset_falls;
    for (int i = 0; i < 4; i++) begin
      earlier[i] = history[slot(edge_count - COUNT_MARGIN)][i];
    end
    write_expect(ADDR_SNAPSHOT, 32'h1, 4'hF, 1'b0, rule);
    poll_status(STATUS_SNAPSHOT_PENDING, "SNAPSHOT_PENDING never clears");
    repeat (COUNT_MARGIN) @(posedge clk);
    @(negedge pclk);
    for (int i = 0; i < 4; i++) begin
      if (clk_reset_falls != falls) begin
        snapshot_low[i] = 0;
        snapshot_high[i] = 0;
      end else begin
        snapshot_low[i] = earlier[i];
        snapshot_high[i] = history[slot(edge_count)][i];
        if (quiet && snapshot_low[i] != snapshot_high[i]) begin
          fail("stimulus: a counter moved while the snapshot was taken");
        end
      end
    end
  endtask

  function automatic logic [11:0] counter_address(int i);
    return ADDR_FRAMES + 12'(4 * i);
  endfunction

  task automatic check_counter(int i, logic [31:0] data, logic error);
    if (error !== 1'b0) begin
      fail($sformatf("read of %s: apb_pslverr", register_name(counter_address(i))));
    end else if (data < snapshot_low[i] || data > snapshot_high[i]) begin
      if (snapshot_low[i] == snapshot_high[i]) begin
        fail($sformatf("read of %s: %0d, expected %0d", register_name(counter_address(i)), data, snapshot_low[i]));
      end else begin
        fail($sformatf("read of %s: %0d, expected %0d to %0d", register_name(counter_address(i)), data,
                       snapshot_low[i], snapshot_high[i]));
      end
    end
  endtask

  task automatic check_counters();
    logic [31:0] data;
    logic error;
    for (int i = 0; i < 4; i++) begin
      apb_read(counter_address(i), data, error);
      check_counter(i, data, error);
    end
  endtask

  task automatic snapshot_and_check();
    take_snapshot(1'b1);
    check_counters();
    $display("counters: FRAMES %0d UNCORRECTABLE %0d CORRECTED_BITS %0d FRAMING_ERRORS %0d",
             snapshot_low[0], snapshot_low[1], snapshot_low[2], snapshot_low[3]);
  endtask

  // Wait for a quiet spot: the last frame out, nothing in ingress
  task automatic wait_drain();
    wait (outstanding == 0 && !frame_open);
    repeat (COUNT_MARGIN) @(negedge clk);
  endtask

  task automatic wait_edge(longint target);
    wait (edge_count >= target);
  endtask

  // FRAME LISTS
  int config_ready = -1;

  // Frames go back to back; a CONFIG change is made while the frame before is still arriving
  task automatic run_frames(int list[$], bit drain = 1'b1);
    int base;
    base = accepted_count;
    config_ready = -1;
    fork
      begin
        for (int i = 0; i < list.size(); i++) begin
          if (config_ready < i) begin
            bus_idle();
            wait (config_ready >= i);
            @(negedge clk);
          end
          send_frame(list[i]);
        end
        bus_idle();
      end
      begin
        for (int i = 0; i < list.size(); i++) begin
          if (i > 0) begin
            wait (accepted_count >= base + i);
          end
          @(negedge pclk);
          ensure_config(list[i]);
          config_ready = i;
        end
      end
    join
    if (accepted_count != base + list.size()) begin
      fail($sformatf("stimulus: %0d of %0d frames accepted", accepted_count - base, list.size()));
    end
    if (drain) begin
      wait_drain();
    end
  endtask

  task automatic all_frames(ref int list[$]);
    list.delete();
    for (int f = 0; f < frame_total; f++) begin
      list.push_back(f);
    end
  endtask

  // RESET PULSES
  task automatic pulse_rst_n(real width = RESET_NS);
    rst_n = 1'b0;
    #(width);
    rst_rise_time = $realtime;
    rst_n = 1'b1;
  endtask

  task automatic pulse_presetn(real width = RESET_NS);
    presetn = 1'b0;
    #(width);
    presetn = 1'b1;
  endtask

  task automatic check_reset_values();
    read_expect(ADDR_ID, ID_VALUE);
    read_expect(ADDR_CONFIG, CONFIG_RESET);
    read_expect(ADDR_STATUS, 32'h0);
    read_expect(ADDR_SNAPSHOT, 32'h0);
    for (int i = 0; i < 4; i++) begin
      read_expect(counter_address(i), 32'h0);
    end
  endtask

  // RUNS
  task automatic run_workload();
    int list[$];
    all_frames(list);
    run_frames(list);
    if (emitted_frames != frame_total) begin
      fail($sformatf("%0d of %0d frames left the slice", emitted_frames, frame_total));
    end
    snapshot_and_check();
    if (snapshot_low[0] != frame_total || snapshot_low[3] != 0) begin
      fail("counters do not match the workload");
    end
    if (first_out_seen - first_sof_seen != LATENCY || interval_min != longint'(BEATS) || interval_max != longint'(BEATS)) begin
      fail($sformatf("latency %0d, frame interval %0d to %0d", first_out_seen - first_sof_seen,
                     interval_min, interval_max));
    end
  endtask

  // The idle window runs from the enabled, settled slice to the start of the frame
  task automatic run_idle();
    int list[$];
    all_frames(list);
    @(negedge pclk);
    ensure_config(list[0]);
    @(negedge clk);
    send_gap(SETTLE_CYCLES);
    $display("FIGURE idle_window_start_ns %0d", longint'($ceil($realtime)));
    send_gap(IDLE_CYCLES - SETTLE_CYCLES);
    bus_idle();
    snapshot_and_check();
    @(negedge clk);
    $display("FIGURE idle_window_end_ns %0d", longint'($floor($realtime)));
    run_frames(list);
    snapshot_and_check();
  endtask

  task automatic run_list();
    int list[$];
    all_frames(list);
    run_frames(list);
    snapshot_and_check();
  endtask

  task automatic run_framing();
    int list[$];
    all_frames(list);
    if (frame_total < 6) begin
      fail("framing needs six frames");
      return;
    end
    // the framing set must decode with one configuration
    for (int f = 1; f < 6; f++) begin
      if (frame_config(f) != frame_config(0)) begin
        fail("stimulus: framing frames differ in configuration");
      end
    end
    @(negedge pclk);
    ensure_config(0);
    @(negedge clk);

    // stray beats before any frame
    send_stray(40);
    send_gap(10);

    // frame 0 loses in_valid for one cycle; its remaining beats are stray
    send_frame(0, 0, 700);
    send_gap(1);
    send_frame(0, 701, BEATS - 701);
    send_gap(30);

    // frame 1 is cut by the start of frame 2
    send_frame(1, 0, 1200);
    send_frame(2);

    // frame 3 whole, frame 4 cut after 100 beats by frame 5 while frame 3 is decoded
    send_frame(3);
    send_frame(4, 0, 100);
    send_frame(5);
    send_stray(300);
    send_gap(50);

    // a start of frame on the last beat of a frame cuts it
    send_frame(2, 0, BEATS - 1);
    send_frame(3);

    // in_valid low on the last beat
    send_frame(4, 0, BEATS - 1);
    send_gap(1);
    send_frame(5);
    bus_idle();
    wait_drain();
    snapshot_and_check();
    if (snapshot_low[0] != 5 || snapshot_low[3] != 5) begin
      fail($sformatf("FRAMES %0d and FRAMING_ERRORS %0d, expected 5 and 5", snapshot_low[0], snapshot_low[3]));
    end
  endtask

  task automatic run_config();
    int list[$];
    logic [31:0] target;
    logic [31:0] decoy;
    int disable_at;
    if (frame_total < 4 || frame_config(frame_total - 1) != (CONFIG_LIMIT3_RETRY2 & ~32'h1)) begin
      fail("config set must end with frames for limit 3 retry 2");
      return;
    end
    for (int f = 0; f < frame_total - 2; f++) begin
      list.push_back(f);
    end
    target = frame_config(0);
    decoy = (target[11:8] == 4'd1) ? 32'h0000_0F00 : 32'h0000_0100;

    // two writes on the disabled slice, then ENABLE alone
    @(negedge pclk);
    write_expect(ADDR_CONFIG, decoy);
    write_expect(ADDR_CONFIG, target, 4'hF, 1'b0, ANY_WAIT);
    read_expect(ADDR_CONFIG, target);
    wait_config_taken();
    read_expect(ADDR_CONFIG, target);
    write_expect(ADDR_CONFIG, 32'h1, 4'h1);
    wait_config_taken();

    // line rate; ENABLE falls during the last frame of the list, then two more frames are ignored
    disable_at = accepted_count + list.size();
    fork
      run_frames(list, 1'b0);
      begin
        wait (accepted_count == disable_at);
        repeat (300) @(posedge clk);
        @(negedge pclk);
        write_expect(ADDR_CONFIG, 32'h0, 4'h1);
        wait_config_taken();
      end
    join
    send_frame(0);
    send_frame(1);
    bus_idle();
    if (accepted_count != disable_at) begin
      fail("stimulus: frames accepted with ENABLE clear");
    end
    wait_drain();
    snapshot_and_check();

    // ENABLE again with limit 3, retry 2
    list.delete();
    list.push_back(frame_total - 2);
    list.push_back(frame_total - 1);
    run_frames(list);
    snapshot_and_check();
  endtask

  task automatic run_apb();
    logic [31:0] data;
    logic error;
    int list[$];
    all_frames(list);

    // reset values, address bits 1:0 ignored
    @(negedge pclk);
    check_reset_values();
    read_expect(ADDR_ID | 12'h3, ID_VALUE);
    read_expect(ADDR_CONFIG | 12'h1, CONFIG_RESET);

    // unmapped addresses and read-only registers
    read_expect(12'h020, 32'h0, 1'b1);
    read_expect(12'h024, 32'h0, 1'b1);
    read_expect(12'h800, 32'h0, 1'b1);
    read_expect(12'hFFC, 32'h0, 1'b1);
    write_expect(12'h020, 32'hFFFF_FFFF, 4'hF, 1'b1);
    write_expect(12'hFFC, 32'hFFFF_FFFF, 4'hF, 1'b1);
    write_expect(ADDR_ID, 32'h0, 4'hF, 1'b1);
    write_expect(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, 1'b1);
    for (int i = 0; i < 4; i++) begin
      write_expect(counter_address(i), 32'hFFFF_FFFF, 4'hF, 1'b1);
    end
    check_reset_values();

    // field masks, byte strobes, ITER_LIMIT 0
    write_expect(ADDR_CONFIG, 32'hFFFF_FFFE);
    read_expect(ADDR_STATUS, STATUS_CONFIG_PENDING);
    read_expect(ADDR_CONFIG, 32'h0007_0F00);
    wait_config_taken();
    write_expect(ADDR_CONFIG, 32'h0);
    read_expect(ADDR_CONFIG, 32'h0000_0100);
    wait_config_taken();
    write_expect(ADDR_CONFIG, 32'hFFFF_FCFE, 4'h2);
    read_expect(ADDR_CONFIG, 32'h0000_0C00);
    wait_config_taken();
    write_expect(ADDR_CONFIG, 32'hFFFD_FFFE, 4'h4);
    read_expect(ADDR_CONFIG, 32'h0005_0C00);
    wait_config_taken();
    write_expect(ADDR_CONFIG, 32'hFFFF_FFFF, 4'h8);
    read_expect(ADDR_CONFIG, 32'h0005_0C00);
    wait_config_taken();
    write_expect(ADDR_CONFIG, 32'hFFFF_FFFF, 4'h0);
    read_expect(ADDR_CONFIG, 32'h0005_0C00);
    wait_config_taken();
    write_expect(ADDR_CONFIG, 32'h0000_00FE, 4'h3);
    read_expect(ADDR_CONFIG, 32'h0005_0100);
    wait_config_taken();

    // a CONFIG write while CONFIG_PENDING waits; a CONFIG read does not
    write_expect(ADDR_CONFIG, 32'h0000_0F01);
    write_expect(ADDR_CONFIG, frame_config(0) | 32'h1, 4'hF, 1'b0, MUST_WAIT);
    read_expect(ADDR_CONFIG, frame_config(0) | 32'h1);
    wait_config_taken();
    read_expect(ADDR_STATUS, 32'h0);
    read_expect(ADDR_SNAPSHOT, 32'h0);

    // frames, with the first one out before the others
    fork
      run_frames(list);
      begin
        wait (emitted_frames == 1);
        repeat (40) @(posedge clk);
        @(negedge pclk);
        snapshot_and_check();
        if (snapshot_low[0] != 1) begin
          fail("FRAMES after the first frame");
        end
      end
    join

    // snapshot registers hold still until the next snapshot
    check_counters();

    // a counter read while SNAPSHOT_PENDING waits and returns the new value
    write_expect(ADDR_SNAPSHOT, 32'h1);
    apb_read(ADDR_FRAMES, data, error, MUST_WAIT);
    for (int i = 0; i < 4; i++) begin
      snapshot_low[i] = history[slot(edge_count)][i];
      snapshot_high[i] = snapshot_low[i];
    end
    check_counter(0, data, error);
    check_counters();

    // a SNAPSHOT write while SNAPSHOT_PENDING waits
    write_expect(ADDR_SNAPSHOT, 32'h1);
    write_expect(ADDR_SNAPSHOT, 32'h1, 4'hF, 1'b0, MUST_WAIT);
    read_expect(ADDR_STATUS, STATUS_SNAPSHOT_PENDING);
    poll_status(STATUS_SNAPSHOT_PENDING, "SNAPSHOT_PENDING never clears");
    check_counters();
    read_expect(ADDR_SNAPSHOT, 32'h0);
    read_expect(ADDR_ID, ID_VALUE);
    if (snapshot_low[0] != frame_total) begin
      fail("FRAMES after all frames");
    end
  endtask

  // Three frames; the third is cut by rst_n and a new one starts in the first cycle after it
  task automatic send_cut_by_rst_n(int frame);
    send_frame(frame);
    send_frame(frame);
    for (int b = 0; b < BEATS; b++) begin
      in_valid = 1'b1;
      in_sof = (b == 0);
      in_data = in_mem[frame*BEATS+b][31:0];
      drive_frame = frame;
      drive_beat = b;
      @(negedge clk or posedge rst_n);
      if (rst_n && $realtime == rst_rise_time) begin
        break;
      end
    end
    send_frame(frame);
    send_frame(frame);
    bus_idle();
  endtask

  // Test mode with scan_en low: rst_n is the reset, with no synchronizer in the way
  task automatic reset_clk_test_mode(int frame, logic [31:0] programmed);
    longint start;
    int falls;
    @(negedge clk);
    test_mode = 1'b1;
    @(negedge pclk);
    ensure_config(frame);
    @(negedge clk);
    start = edge_count + 1;

    // The first frame is 1,000 beats out, the second decoding, the third arriving
    fork
      send_cut_by_rst_n(frame);

      begin
        wait_edge(start + LATENCY + 1000);
        @(negedge clk);
        falls = clk_reset_falls;
        fork
          pulse_rst_n();
          begin
            repeat (4) @(negedge pclk);
            read_expect(ADDR_STATUS, STATUS_COMPUTE_RESET);
            read_expect(ADDR_UNCORRECTABLE, 32'h0, 1'b1);
            if (rst_n) begin
              fail("stimulus: reset window over before the checks ended");
            end
          end
        join
        if (clk_reset_falls != falls + 1) begin
          fail("stimulus: rst_n in test mode was not seen");
        end
        wait_clk_ready();
        for (int i = 0; i < 4; i++) begin
          read_expect(counter_address(i), 32'h0);
        end
        read_expect(ADDR_CONFIG, programmed);
      end
    join
    wait_drain();
    snapshot_and_check();
    if (snapshot_low[0] != 1) begin
      fail("FRAMES after rst_n in test mode: a frame in flight left or the last one was lost");
    end
    @(negedge clk);
    test_mode = 1'b0;
  endtask

  task automatic run_reset_clk();
    logic [31:0] data;
    logic error;
    logic [31:0] programmed;
    longint start;
    int frame;
    frame = special_frame();
    if (frame < 0) begin
      fail("no frame for a configuration other than the reset one");
      return;
    end
    programmed = frame_config(frame) | 32'h1;
    $display("frame %0d with CONFIG %h", frame, programmed);
    @(negedge pclk);
    program_config(programmed);
    @(negedge clk);
    start = edge_count + 1;

    fork
      send_cut_by_rst_n(frame);

      begin
        // counters with the first frame out
        wait_edge(start + LATENCY + 60);
        @(negedge pclk);
        snapshot_and_check();
        if (snapshot_low[0] != 1) begin
          fail("FRAMES before rst_n");
        end

        // rst_n falls while a snapshot is requested and a counter read waits for it
        wait_edge(start + LATENCY + 700);
        @(negedge pclk);
        fork
          begin
            wait (apb_psel && apb_penable);
            @(negedge clk);
            pulse_rst_n();
          end
          begin
            apb_access(1'b1, ADDR_SNAPSHOT, 32'h1, 4'hF, data, error, apb_last_waits);
            read_expect(ADDR_FRAMES, 32'h0, 1'b1, ANY_WAIT);
            read_expect(ADDR_STATUS, STATUS_COMPUTE_RESET);
            read_expect(ADDR_CORRECTED_BITS, 32'h0, 1'b1);
            write_expect(ADDR_SNAPSHOT, 32'h1, 4'hF, 1'b1);
            read_expect(ADDR_CONFIG, programmed);
            if (rst_n) begin
              fail("stimulus: reset window over before the checks ended");
            end
            // an access in the first pclk cycle after rst_n rises
            @(posedge rst_n);
            read_expect(ADDR_CONFIG, programmed);
          end
        join
        wait_clk_ready();
        for (int i = 0; i < 4; i++) begin
          read_expect(counter_address(i), 32'h0);
        end
        snapshot_and_check();
        read_expect(ADDR_CONFIG, programmed);
      end
    join
    wait_drain();
    snapshot_and_check();
    if (snapshot_low[0] != 1) begin
      fail("FRAMES after rst_n: the frame in the first cycle was taken or a later one lost");
    end

    reset_clk_test_mode(frame, programmed);
  endtask

  task automatic run_reset_apb();
    int list[$];
    int other[$];
    logic [31:0] data;
    logic error;
    logic [31:0] programmed;
    int frame;
    frame = special_frame();
    if (frame < 0) begin
      fail("no frame for a configuration other than the reset one");
      return;
    end
    programmed = frame_config(frame) | 32'h1;
    $display("frame %0d with CONFIG %h", frame, programmed);
    repeat (6) list.push_back(frame);
    @(negedge pclk);
    program_config(programmed);

    fork
      run_frames(list, 1'b0);
      begin
        // presetn right after a CONFIG write; an access made during the reset waits
        wait (accepted_count == 1);
        repeat (500) @(posedge clk);
        @(negedge pclk);
        write_expect(ADDR_CONFIG, programmed);
        fork
          pulse_presetn();
          begin
            repeat (5) @(negedge pclk);
            apb_read(ADDR_ID, data, error, MUST_WAIT);
            if (error !== 1'b0 || data !== ID_VALUE) begin
              fail($sformatf("read of ID across presetn: %h, apb_pslverr %b", data, error));
            end
            if (presetn !== 1'b1) begin
              fail("read of ID completed during presetn");
            end
          end
        join
        read_expect(ADDR_CONFIG, CONFIG_RESET);
        read_expect(ADDR_STATUS, 32'h0);

        // presetn right after a SNAPSHOT write; an access in the first cycle after it waits
        wait (emitted_frames == 2);
        repeat (50) @(posedge clk);
        @(negedge pclk);
        write_expect(ADDR_SNAPSHOT, 32'h1);
        pulse_presetn();
        read_expect(ADDR_CONFIG, CONFIG_RESET, 1'b0, MUST_WAIT);
        read_expect(ADDR_STATUS, 32'h0);
        read_expect(ADDR_ID, ID_VALUE);
        take_snapshot(1'b1);
        check_counters();
        if (snapshot_low[0] != 2) begin
          fail("FRAMES after presetn");
        end
      end
    join
    wait_drain();
    snapshot_and_check();

    // the shadow takes a new CONFIG again
    for (int f = 0; f < frame_total; f++) begin
      if (frame_config(f) != (programmed & ~32'h1)) begin
        other.push_back(f);
      end
    end
    if (other.size() == 0) begin
      fail("reset set has no frame for another configuration");
      return;
    end
    list.delete();
    list.push_back(other[0]);
    run_frames(list);
    snapshot_and_check();
    if (snapshot_low[0] != 7) begin
      fail("FRAMES after the last frame");
    end

    reset_apb_test_mode(frame, programmed);
  endtask

  // Test mode with scan_en low: presetn is the reset, so a waiting access ends at the first edge after it
  task automatic reset_apb_test_mode(int frame, logic [31:0] programmed);
    int list[$];
    logic [31:0] data;
    logic error;
    int edges;
    int base;
    @(negedge pclk);
    test_mode = 1'b1;
    ensure_config(frame);
    repeat (2) list.push_back(frame);
    base = accepted_count;

    fork
      run_frames(list, 1'b0);
      begin
        wait (accepted_count == base + 1);
        repeat (500) @(posedge clk);
        @(negedge pclk);
        fork
          pulse_presetn();
          begin
            repeat (5) @(negedge pclk);
            apb_read(ADDR_ID, data, error, MUST_WAIT);
            if (error !== 1'b0 || data !== ID_VALUE) begin
              fail($sformatf("read of ID across presetn in test mode: %h, apb_pslverr %b", data, error));
            end
            if (presetn !== 1'b1) begin
              fail("read of ID completed during presetn in test mode");
            end
          end
          begin
            @(posedge presetn);
            edges = 0;
            do begin
              @(posedge pclk);
              edges++;
              @(negedge pclk);
            end while (apb_pready !== 1'b1 && edges < 8);
            if (edges != 1) begin
              fail($sformatf("apb_pready rises %0d pclk edges after presetn in test mode, expected 1", edges));
            end
          end
        join
        read_expect(ADDR_CONFIG, CONFIG_RESET);
        read_expect(ADDR_STATUS, 32'h0);
      end
    join
    wait_drain();
    snapshot_and_check();
    if (snapshot_low[0] != 9) begin
      fail("FRAMES after presetn in test mode");
    end
    @(negedge pclk);
    test_mode = 1'b0;
  endtask

  // random traffic and APB accesses for reset_both
  bit random_stop = 1'b0;
  bit traffic_stop = 1'b0;

  task automatic random_traffic(ref int pool[$]);
    int choice;
    int f;
    int cut;
    @(negedge clk);
    while (!traffic_stop) begin
      choice = $urandom_range(99);
      f = pool[$urandom_range(pool.size() - 1)];
      if (choice < 55) begin
        send_frame(f);
      end else if (choice < 65) begin
        cut = $urandom_range(BEATS - 1, 1);
        send_frame(f, 0, cut);
        send_gap(1);
      end else if (choice < 75) begin
        cut = $urandom_range(BEATS - 1, 1);
        send_frame(f, 0, cut);
      end else if (choice < 85) begin
        send_stray($urandom_range(200, 1));
      end else begin
        send_gap($urandom_range(400, 1));
      end
    end
    bus_idle();
  endtask

  task automatic random_apb();
    logic [31:0] data;
    logic error;
    logic [11:0] address;
    int choice;
    int falls_clk;
    int falls_apb;
    int waits;
    @(negedge pclk);
    while (!random_stop) begin
      choice = $urandom_range(99);
      falls_clk = clk_reset_falls;
      falls_apb = apb_reset_falls;
      if (choice < 10) begin
        take_snapshot(1'b0, ANY_WAIT);
      end else if (choice < 20) begin
        write_expect(ADDR_CONFIG, config_apb, 4'($urandom), 1'b0, ANY_WAIT);
      end else if (choice < 30) begin
        address = 12'($urandom_range(7) * 4);
        if (address == ADDR_CONFIG || address == ADDR_SNAPSHOT) begin
          address = ADDR_ID;
        end
        apb_access(1'b1, address, $urandom, 4'($urandom), data, error, waits);
        if (error !== 1'b1 && falls_clk == clk_reset_falls && falls_apb == apb_reset_falls) begin
          fail($sformatf("write of %s: no apb_pslverr", register_name(address)));
        end
      end else if (choice < 35) begin
        address = 12'($urandom_range(12'hFFF, 12'h020));
        apb_access(choice[0], address, $urandom, 4'($urandom), data, error, waits);
        if ((error !== 1'b1 || data !== 32'h0) && falls_clk == clk_reset_falls && falls_apb == apb_reset_falls) begin
          fail($sformatf("access to %h: apb_pslverr %b apb_prdata %h", address, error, data));
        end
      end else begin
        address = 12'($urandom_range(7) * 4) | 12'($urandom_range(3));
        apb_access(1'b0, address, 32'h0, 4'h0, data, error, waits);
        if (falls_clk == clk_reset_falls && falls_apb == apb_reset_falls) begin
          case (address & 12'hFFC)
            ADDR_ID: if (error !== 1'b0 || data !== ID_VALUE) fail("read of ID");
            ADDR_CONFIG: if (error !== 1'b0 || data !== config_apb) fail("read of CONFIG");
            ADDR_STATUS: if (error !== 1'b0 || data[31:2] !== 0) fail($sformatf("read of STATUS: %h", data));
            ADDR_SNAPSHOT: if (error !== 1'b0 || data !== 32'h0) fail("read of SNAPSHOT");
            default: check_counter(int'(address - ADDR_FRAMES) / 4, data, error);
          endcase
        end
      end
      repeat ($urandom_range(4)) @(negedge pclk);
    end
  endtask

  task automatic reset_both_pass(int pass, ref int pool[$]);
    int list[$];
    int span;
    real gap_ns;
    real offset_ns;
    longint start;
    logic [31:0] data;
    logic error;
    @(negedge pclk);
    program_config(frame_config(pool[0]) | 32'h1);
    random_stop = 1'b0;
    traffic_stop = 1'b0;
    span = $urandom_range(9000, 3000);
    start = edge_count;
    fork
      random_traffic(pool);
      begin
        random_apb();
        gap_ns = real'($urandom_range(3999)) / 1000.0;
        #(gap_ns);
        if (pass == 0) begin
          $display("pass %0d: both resets after %0d cycles", pass, span);
          fork
            pulse_rst_n();
            pulse_presetn();
            begin
              // a read made during both resets completes after them
              #(8.0);
              apb_read(ADDR_ID, data, error, MUST_WAIT);
              if (error !== 1'b0 || data !== ID_VALUE) begin
                fail($sformatf("read of ID across the resets: %h, apb_pslverr %b", data, error));
              end
            end
          join
        end else begin
          offset_ns = real'($urandom_range(96000)) / 1000.0 - 48.0;
          $display("pass %0d: resets after %0d cycles, presetn %0.3f ns after rst_n", pass, span, offset_ns);
          fork
            begin
              if (offset_ns < 0.0) begin
                #(-offset_ns);
              end
              pulse_rst_n();
            end
            begin
              if (offset_ns > 0.0) begin
                #(offset_ns);
              end
              pulse_presetn();
            end
          join
        end
        repeat (200) @(posedge clk);
        traffic_stop = 1'b1;
      end
      begin
        wait_edge(start + longint'(span));
        random_stop = 1'b1;
      end
    join

    wait_clk_ready();
    check_reset_values();
    list.push_back(pool[$urandom_range(pool.size() - 1)]);
    run_frames(list);
    snapshot_and_check();
    if (snapshot_low[0] != 1 || snapshot_low[3] != 0) begin
      fail("counters after the resets");
    end
  endtask

  task automatic run_reset_both();
    int pool[$];
    int counts[int];
    int best;
    // random traffic uses the configuration most frames share
    best = 0;
    for (int f = 0; f < frame_total; f++) begin
      counts[f] = 0;
      for (int g = 0; g < frame_total; g++) begin
        counts[f] += (frame_config(g) == frame_config(f));
      end
      if (counts[f] > counts[best]) begin
        best = f;
      end
    end
    frames_with_config(frame_config(best), pool);
    reset_both_pass(0, pool);
    reset_both_pass(1, pool);
  endtask

  // RESET SWEEP
  // Step k of a sweep acts in clk cycle k after the first clk edge that follows the setup
  // edge of the write, and step -1 between the two edges. Resets fall a quarter nanosecond
  // after a clk falling edge, away from every clk edge.
  localparam real SWEEP_PHASE_NS = 0.25;
  localparam real SWEEP_ROOM_NS = 0.1;     // least time from the setup edge to the next clk edge
  localparam logic [31:0] CONFIG_OTHER = 32'h0007_0F00;    // disabled, limit 15, retry 7
  localparam int RESET_CLK = 1;
  localparam int RESET_APB = 2;
  localparam int RESET_BOTH = 3;

  function automatic string reset_name(int which);
    case (which)
      RESET_CLK: return "rst_n";
      RESET_APB: return "presetn";
      default: return "both resets";
    endcase
  endfunction

  // Time from t to the next clk rising edge, from the clock generator's edge times
  function automatic real clk_rise_after(real t);
    longint period_ps;
    longint first_ps;
    longint now_ps;
    longint next_ps;
    period_ps = longint'(clk_period_ns * 1000.0 + 0.5);
    first_ps = period_ps - period_ps / 2;
    now_ps = longint'(t * 1000.0 + 0.5);
    next_ps = (now_ps < first_ps) ? first_ps : first_ps + ((now_ps - first_ps) / period_ps + 1) * period_ps;
    return real'(next_ps - now_ps) / 1000.0;
  endfunction

  // Returns at a pclk falling edge whose next rising edge is clear of a clk rising edge
  task automatic sweep_start();
    @(negedge pclk);
    if (clk_rise_after($realtime + 2.0) < SWEEP_ROOM_NS) begin
      @(negedge pclk);
    end
  endtask

  // Called at the setup edge; returns inside the clk cycle of the step
  task automatic sweep_wait(int step);
    if (step < 0) begin
      #(clk_rise_after($realtime) / 2.0);
    end else begin
      @(posedge clk);
      repeat (step) @(posedge clk);
      @(negedge clk);
      #(SWEEP_PHASE_NS);
    end
  endtask

  // Write at the next pclk edge, and assert the resets in the clk cycle of the step
  task automatic write_under_reset(logic [11:0] address, logic [31:0] data, int which, int offset);
    sweep_start();
    fork
      write_expect(address, data);
      begin
        @(posedge pclk);
        sweep_wait(offset);
        fork
          if (which != RESET_APB) pulse_rst_n();
          if (which != RESET_CLK) pulse_presetn();
        join
      end
    join
  endtask

  // clk cycles from the setup edge of a write to the end of the first STATUS read that shows it done
  task automatic measure_transfer(logic [11:0] address, logic [31:0] data, logic [31:0] mask, output int cycles);
    longint start;
    logic [31:0] status;
    logic error;
    @(negedge pclk);
    fork
      write_expect(address, data);
      begin
        @(posedge pclk);
        start = edge_count;
      end
    join
    do begin
      apb_read(ADDR_STATUS, status, error, ANY_WAIT);
    end while ((status & mask) != 0 && edge_count < start + 1000);
    if ((status & mask) != 0) begin
      fail($sformatf("write of %s: the transfer never completes", register_name(address)));
    end
    cycles = int'(edge_count - start);
  endtask

  // A start of frame and one beat, then a gap: counted in FRAMING_ERRORS if accepted.
  // At once, the start of frame is sampled at the next clk edge.
  task automatic send_probe(int frame, bit at_once = 1'b0);
    if (!at_once) begin
      @(negedge clk);
    end
    send_frame(frame, 0, 2);
    send_gap(1, 1'b0);
    bus_idle();
  endtask

  task automatic sweep_config_step(int which, int offset, int frame, logic [31:0] enabled);
    logic [31:0] data;
    logic error;
    int waits;
    @(negedge pclk);
    if (which == RESET_APB) begin
      // presetn, enabling update in flight
      program_config(CONFIG_OTHER);
      write_under_reset(ADDR_CONFIG, enabled, which, offset);
      read_expect(ADDR_CONFIG, CONFIG_RESET, 1'b0, MUST_WAIT);
      config_apb = CONFIG_RESET;
      config_other = enabled;
      shadow_either = 1'b1;
      shadow_known = 1'b0;
      read_expect(ADDR_STATUS, 32'h0);
      sweep_label = 1001 + offset;
      send_probe_frame(frame);
      sweep_label = -1;
      return;
    end

    // rst_n and both, disabling update in flight
    ensure_config(frame);
    write_under_reset(ADDR_CONFIG, CONFIG_OTHER, which, offset);
    if (which == RESET_CLK) begin
      // a CONFIG write in the first pclk cycle after the rise takes no wait state, and the reload
      // carries it; a start of frame in the first clk cycle is ignored
      fork
        write_expect(ADDR_CONFIG, enabled);
        send_probe(frame, 1'b1);
      join
      wait_clk_ready();
      read_expect(ADDR_CONFIG, enabled);
      send_probe(frame);
    end else begin
      config_apb = CONFIG_RESET;
      fork
        apb_access(1'b0, ADDR_ID, 32'h0, 4'h0, data, error, waits);
        send_probe(frame, 1'b1);
      join
      if (waits == 0 || error !== 1'b0 || data !== ID_VALUE) begin
        fail($sformatf("read of ID in the first pclk cycle after both resets: %h, apb_pslverr %b, %0d waits",
                       data, error, waits));
      end
      wait_clk_ready();
      check_reset_values();
      send_probe(frame);
    end
    repeat (COUNT_MARGIN) @(negedge clk);
    snapshot_and_check();
  endtask

  // A whole frame whose start of frame the slice may take or ignore
  task automatic send_probe_frame(int frame);
    @(negedge clk);
    send_frame(frame);
    bus_idle();
  endtask

  task automatic sweep_snapshot_step(int which, int offset, int frame);
    int unsigned earlier [0:3];
    int unsigned later [0:3];
    logic [31:0] data [0:3];
    logic error;
    bit old_copy;
    bit new_copy;
    @(negedge pclk);
    ensure_config(frame);

    // counts that differ from the last snapshot
    repeat (1 + (offset + 3) % 3) send_probe(frame);
    repeat (COUNT_MARGIN) @(negedge clk);
    @(negedge pclk);
    for (int i = 0; i < 4; i++) begin
      earlier[i] = snapshot_low[i];
      later[i] = history[slot(edge_count)][i];
    end

    write_under_reset(ADDR_SNAPSHOT, 32'h1, which, offset);
    case (which)
      RESET_CLK: begin
        // a counter read in the first pclk cycle after the rise still sees the reset
        fork
          read_expect(ADDR_FRAMES, 32'h0, 1'b1);
          send_probe(frame, 1'b1);
        join
        wait_clk_ready();
        read_expect(ADDR_STATUS, 32'h0);
        check_counters();
      end
      RESET_APB: begin
        // the snapshot in flight is taken or dropped, for all four counters alike
        read_expect(ADDR_STATUS, 32'h0, 1'b0, MUST_WAIT);
        config_apb = CONFIG_RESET;
        old_copy = 1'b1;
        new_copy = 1'b1;
        for (int i = 0; i < 4; i++) begin
          apb_read(counter_address(i), data[i], error);
          if (error !== 1'b0) begin
            fail($sformatf("read of %s after presetn: apb_pslverr", register_name(counter_address(i))));
          end
          old_copy &= data[i] == earlier[i];
          new_copy &= data[i] == later[i];
        end
        if (!old_copy && !new_copy) begin
          fail($sformatf("counters after presetn during a snapshot: %0d %0d %0d %0d, neither the last snapshot nor the counts",
                         data[0], data[1], data[2], data[3]));
        end
        sweep_taken[2001 + offset] = int'(new_copy);
      end
      default: begin
        config_apb = CONFIG_RESET;
        fork
          read_expect(ADDR_ID, ID_VALUE, 1'b0, MUST_WAIT);
          send_probe(frame, 1'b1);
        join
        wait_clk_ready();
        check_reset_values();
      end
    endcase
    snapshot_and_check();
  endtask

  // A start of frame on each clk cycle of a configuration update that enables the slice
  task automatic sweep_start_step(int offset, int frame, logic [31:0] enabled);
    @(negedge pclk);
    program_config(CONFIG_OTHER);
    config_other = enabled;
    shadow_either = 1'b1;
    shadow_known = 1'b0;
    sweep_label = offset + 1;
    sweep_start();
    fork
      write_expect(ADDR_CONFIG, enabled);
      begin
        // the start of frame is sampled at the clk edge that ends the cycle of the step
        @(posedge pclk);
        if (offset < 0) begin
          #(clk_rise_after($realtime) / 2.0);
        end else begin
          @(posedge clk);
          repeat (offset) @(posedge clk);
          @(negedge clk);
        end
        send_frame(frame);
        bus_idle();
      end
    join
    sweep_label = -1;
    wait_config_taken();
  endtask

  // Outcomes of one sweep, indexed from step -1: dropped at the first step and taken at the last
  function automatic void check_sweep(string what, int base, int last);
    string line;
    line = "";
    for (int k = 0; k <= last; k++) begin
      if (!sweep_taken.exists(base + k)) begin
        fail($sformatf("%s: no outcome at step %0d", what, k - 1));
        return;
      end
      line = {line, sweep_taken[base + k] ? "1" : "0"};
    end
    $display("%s, taken at steps -1 to %0d: %s", what, last - 1, line);
    if (sweep_taken[base] != 0 || sweep_taken[base + last] != 1) begin
      fail($sformatf("%s: expected the first step dropped and the last taken", what));
    end

    // a request taken at one step is taken at every later step
    for (int k = 1; k <= last; k++) begin
      if (sweep_taken[base + k - 1] == 1 && sweep_taken[base + k] == 0) begin
        fail($sformatf("%s: step %0d dropped after step %0d took it", what, k - 1, k - 2));
      end
    end
  endfunction

  // Counter events in every cycle while snapshots are taken
  task automatic storm_snapshots(int frame, int cycles);
    int unsigned start;
    bit storm_over;
    ensure_config(frame);
    snapshot_and_check();
    start = snapshot_low[3];
    storm_over = 1'b0;
    fork
      begin
        @(negedge clk);
        repeat (cycles) put_beat(1'b1, 1'b1, in_mem[frame*BEATS][31:0], frame, 0);
        storm_over = 1'b1;
        send_gap(1, 1'b0);
        bus_idle();
      end
      begin
        repeat (100) @(negedge clk);
        repeat (4) begin
          @(negedge pclk);
          take_snapshot(1'b0);
          check_counters();
        end
        if (storm_over) begin
          fail("stimulus: the breaks ended before the last snapshot");
        end
      end
    join
    repeat (COUNT_MARGIN) @(negedge clk);
    snapshot_and_check();
    if (snapshot_low[3] != start + cycles) begin
      fail($sformatf("FRAMING_ERRORS %0d after %0d breaks from %0d", snapshot_low[3], cycles, start));
    end
  endtask

  task automatic run_reset_sweep();
    int frame;
    int list[$];
    int config_cycles;
    int snapshot_cycles;
    logic [31:0] enabled;
    frame = special_frame();
    if (frame < 0) begin
      fail("no frame for a configuration other than the reset one");
      return;
    end
    enabled = frame_config(frame) | 32'h1;
    if (enabled == CONFIG_OTHER || CONFIG_OTHER == CONFIG_RESET) begin
      fail("stimulus: the sweep configurations are not distinct");
      return;
    end

    // length of each transfer, from its setup edge to a STATUS read that shows it done
    @(negedge pclk);
    program_config(CONFIG_OTHER);
    measure_transfer(ADDR_CONFIG, enabled, STATUS_CONFIG_PENDING, config_cycles);
    wait_config_taken();
    measure_transfer(ADDR_SNAPSHOT, 32'h1, STATUS_SNAPSHOT_PENDING, snapshot_cycles);
    snapshot_and_check();
    $display("configuration update %0d clk cycles, snapshot %0d clk cycles", config_cycles, snapshot_cycles);

    // each reset in each cycle of a configuration update
    for (int which = RESET_CLK; which <= RESET_BOTH; which++) begin
      for (int k = -1; k <= config_cycles; k++) begin
        sweep_config_step(which, k, frame, enabled);
      end
      if (which == RESET_CLK) begin
        // the reloaded configuration decodes a frame with its limits
        list.push_back(frame);
        run_frames(list);
        snapshot_and_check();
      end
      wait_drain();
      $display("%s swept over the configuration update", reset_name(which));
    end
    check_sweep("presetn during the configuration update", 1000, config_cycles + 1);

    // each reset in each cycle of a snapshot
    for (int which = RESET_CLK; which <= RESET_BOTH; which++) begin
      for (int k = -1; k <= snapshot_cycles; k++) begin
        sweep_snapshot_step(which, k, frame);
      end
      $display("%s swept over the snapshot", reset_name(which));
    end
    check_sweep("presetn during the snapshot", 2000, snapshot_cycles + 1);

    // a start of frame in each cycle of a configuration update
    for (int k = -1; k <= config_cycles; k++) begin
      sweep_start_step(k, frame, enabled);
    end
    wait_drain();
    check_sweep("start of frame during the configuration update", 0, config_cycles + 1);

    storm_snapshots(frame, 600);
    wait_drain();
    snapshot_and_check();
  endtask

  // MAIN
  initial begin
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 9'h0;
    bus_idle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'h0;
    apb_pwdata = 32'h0;
    apb_pstrb = 4'h0;
    apb_pprot = 3'h0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    clear_sets();
    case (test_name)
      "workload", "idle", "stall", "limits", "table", "framing", "config", "apb": load_set(test_name);
      "reset_clk", "reset_apb", "reset_both", "reset_sweep": begin
        // the limits set is appended in case the reset set holds only default-configuration frames
        load_set("reset");
        load_set("limits");
      end
      default: fail({"unknown test ", test_name});
    endcase
    watchdog_ns = 2000.0 + 1.5 * clk_period_ns * real'((frame_total + 4) * BEATS + LATENCY + 25000);
    if (test_name == "reset_both") begin
      watchdog_ns = 2.0 * watchdog_ns;
    end
    if (test_name == "reset_sweep") begin
      watchdog_ns = 4.0 * watchdog_ns;
    end

    // The resets fall after time zero, so that the asynchronous clear of the reset
    // synchronizers sees an edge also when the simulation starts from random state
    #(0.1);
    if (test_name == "reset_sweep") begin
      // Each reset alone at the specification's minimum, each domain from its random start.
      // rst_n comes first, because the assertions of the crossings hold only once the clk
      // domain has been reset. The shadow is unknown until CONFIG is written.
      rst_n = 1'b0;
      #(RESET_NS);
      rst_rise_time = $realtime;
      rst_n = 1'b1;
      #(20.0);
      presetn = 1'b0;
      #(RESET_NS);
      presetn = 1'b1;
    end else if (test_name == "reset_both") begin
      // both resets together at the specification's minimum
      rst_n = 1'b0;
      presetn = 1'b0;
      #(RESET_NS);
      rst_rise_time = $realtime;
      rst_n = 1'b1;
      presetn = 1'b1;
    end else begin
      rst_n = 1'b0;
      presetn = 1'b0;
      #(100.0);
      @(negedge clk);
      rst_n = 1'b1;
      rst_rise_time = $realtime;
      @(negedge pclk);
      presetn = 1'b1;
    end
    apb_monitor_on = 1'b1;
    wait_clk_ready();
    if (test_name == "reset_sweep") begin
      shadow_known = 1'b0;
    end
    @(negedge clk);

    case (test_name)
      "workload": run_workload();
      "idle": run_idle();
      "stall", "limits", "table": run_list();
      "framing": run_framing();
      "config": run_config();
      "apb": run_apb();
      "reset_clk": run_reset_clk();
      "reset_apb": run_reset_apb();
      "reset_both": run_reset_both();
      "reset_sweep": run_reset_sweep();
      default: ;
    endcase

    // outputs stay quiet after the last frame
    bus_idle();
    wait_drain();
    repeat (200) @(negedge clk);
    if (emitted_frames == 0) begin
      fail("no frame left the slice");
    end
    if (test_name == "workload") begin
      $display("FIGURE latency_cycles %0d", first_out_seen - first_sof_seen);
      $display("FIGURE frame_interval_cycles %0d", interval_max);
    end
    $display("%0d frames checked, %0d clk cycles", emitted_frames, edge_count);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
