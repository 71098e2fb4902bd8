// Product-code decoder slice: eight or four engines over eight banks, with APB registers.
module pcd_slice (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_sof,
  input  logic [31:0] in_data,
  output logic        out_valid,
  output logic        out_sof,
  output logic [31:0] out_data,
  output logic [22:0] out_status,
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  localparam int ENGINES = 4;
  localparam int BANKS = 8;

  // Four engines read each group twice and write back two codewords each
  localparam int WAYS = 8 / ENGINES;
  localparam int TAGS = (ENGINES == 8) ? 4 : 3;

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // RESETS
  logic reset;
  logic preset;

  pcd_reset_sync u_clk_reset_sync (
    .clk         (clk),
    .reset_n_pin (rst_n),
    .test_mode   (test_mode),
    .reset       (reset)
  );

  pcd_reset_sync u_pclk_reset_sync (
    .clk         (pclk),
    .reset_n_pin (presetn),
    .test_mode   (test_mode),
    .reset       (preset)
  );

  // REGION GATES
  logic                ingress_enable;
  logic                egress_enable;
  logic                sequencer_enable;
  logic                engine_enable;
  logic [BANKS-1:0]    bank_enable;
  logic                ingress_clk;
  logic                egress_clk;
  logic                sequencer_clk;
  logic [ENGINES-1:0]  engine_clk;
  logic [BANKS-1:0]    bank_clk;

  pcd_clock_gate u_ingress_gate (
    .clk         (clk),
    .enable      (ingress_enable || reset),
    .test_enable (scan_en),
    .gated_clk   (ingress_clk)
  );

  pcd_clock_gate u_egress_gate (
    .clk         (clk),
    .enable      (egress_enable || reset),
    .test_enable (scan_en),
    .gated_clk   (egress_clk)
  );

  pcd_clock_gate u_sequencer_gate (
    .clk         (clk),
    .enable      (sequencer_enable || reset),
    .test_enable (scan_en),
    .gated_clk   (sequencer_clk)
  );

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine_gate
    pcd_clock_gate u_engine_gate (
      .clk         (clk),
      .enable      (engine_enable || reset),
      .test_enable (scan_en),
      .gated_clk   (engine_clk[engine])
    );
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_gate
    pcd_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (bank_enable[bank] || reset),
      .test_enable (scan_en),
      .gated_clk   (bank_clk[bank])
    );
  end

  // REGISTERS
  logic        cfg_loaded;
  logic        cfg_enable;
  logic [3:0]  cfg_iter_limit;
  logic [2:0]  cfg_retry_limit;
  logic        count_frame;
  logic        count_uncorrectable;
  logic [12:0] count_corrected;
  logic        count_framing_error;

  pcd_registers u_registers (
    .pclk                (pclk),
    .preset              (preset),
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .apb_paddr           (apb_paddr),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_pwdata          (apb_pwdata),
    .apb_pstrb           (apb_pstrb),
    .apb_pprot           (apb_pprot),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .cfg_loaded          (cfg_loaded),
    .cfg_enable          (cfg_enable),
    .cfg_iter_limit      (cfg_iter_limit),
    .cfg_retry_limit     (cfg_retry_limit),
    .count_frame         (count_frame),
    .count_uncorrectable (count_uncorrectable),
    .count_corrected     (count_corrected),
    .count_framing_error (count_framing_error)
  );

  // INGRESS
  logic                       group_take;
  logic                       group_valid;
  logic [7:0]                 group_address;
  logic [BANKS-1:0][63:0]     group_data;
  logic                       frame_complete;
  logic                       frame_slot;
  logic [3:0]                 frame_iter_limit;
  logic [2:0]                 frame_retry_limit;

  pcd_ingress u_ingress (
    .clk               (clk),
    .data_clk          (ingress_clk),
    .reset             (reset),
    .in_valid          (in_valid),
    .in_sof            (in_sof),
    .in_data           (in_data),
    .cfg_loaded        (cfg_loaded),
    .cfg_enable        (cfg_enable),
    .cfg_iter_limit    (cfg_iter_limit),
    .cfg_retry_limit   (cfg_retry_limit),
    .clock_enable      (ingress_enable),
    .group_take        (group_take),
    .group_valid       (group_valid),
    .group_address     (group_address),
    .group_data        (group_data),
    .frame_complete    (frame_complete),
    .frame_slot        (frame_slot),
    .frame_iter_limit  (frame_iter_limit),
    .frame_retry_limit (frame_retry_limit),
    .framing_error     (count_framing_error)
  );

  // SEQUENCER AND STALL BREAKER
  logic                          result_valid;
  logic [ENGINES-1:0][3:0]       result_changed;
  logic [ENGINES-1:0]            result_fail;
  logic [ENGINES-1:0]            result_clean;
  logic [ENGINES-1:0][1:0]       result_flips;
  logic [ENGINES-1:0]            engine_result_valid;
  logic                          out_request;
  logic [1:0]                    out_tag;
  logic [1:0]                    out_index;
  logic                          read_valid;
  logic [1:0]                    read_tag;
  logic                          read_half;
  logic [1:0]                    read_index;
  logic [2:0]                    read_rotation;
  logic                          write_valid;
  logic [2:0]                    write_rotation;
  logic                          command_read;
  logic                          command_write;
  logic                          command_flip_read;
  logic                          command_flip_write;
  logic [2:0]                    command_flip_bank;
  logic [5:0]                    command_flip_bit;
  logic [7:0]                    command_address;
  logic                          command_column;
  logic                          command_half;
  logic                          breaker_frame_clear;
  logic                          breaker_pass_clear;
  logic                          breaker_column;
  logic                          breaker_fail_valid;
  logic [4:0]                    breaker_fail_set;
  logic [7:0]                    breaker_fail_bits;
  logic [2:0]                    failed_rows;
  logic [2:0]                    failed_columns;
  logic                          breaker_flip_start;
  logic                          breaker_flip_advance;
  logic [2:0]                    flip_bank;
  logic [6:0]                    flip_address;
  logic [5:0]                    flip_bit;
  logic                          flip_last;
  logic                          hold_load;
  logic                          hold_select;
  logic                          beat_active;
  logic [10:0]                   beat;
  logic [22:0]                   status;

  // The engines run in lock-step, so engine 0 stands for all in valid and tag
  assign result_valid = engine_result_valid[0];

  pcd_sequencer #(
    .ENGINES (ENGINES)
  ) u_sequencer (
    .clk                  (clk),
    .data_clk             (sequencer_clk),
    .reset                (reset),
    .frame_complete       (frame_complete),
    .frame_slot           (frame_slot),
    .frame_iter_limit     (frame_iter_limit),
    .frame_retry_limit    (frame_retry_limit),
    .group_valid          (group_valid),
    .ingress_slot         (group_take),
    .result_valid         (result_valid),
    .result_changed       (result_changed),
    .result_fail          (result_fail),
    .result_clean         (result_clean),
    .result_flips         (result_flips),
    .out_request          (out_request),
    .out_tag              (out_tag),
    .out_index            (out_index),
    .read_valid           (read_valid),
    .read_tag             (read_tag),
    .read_half            (read_half),
    .read_index           (read_index),
    .read_rotation        (read_rotation),
    .write_valid          (write_valid),
    .write_rotation       (write_rotation),
    .command_read         (command_read),
    .command_write        (command_write),
    .command_flip_read    (command_flip_read),
    .command_flip_write   (command_flip_write),
    .command_flip_bank    (command_flip_bank),
    .command_flip_bit     (command_flip_bit),
    .command_address      (command_address),
    .command_column       (command_column),
    .command_half         (command_half),
    .breaker_frame_clear  (breaker_frame_clear),
    .breaker_pass_clear   (breaker_pass_clear),
    .breaker_column       (breaker_column),
    .breaker_fail_valid   (breaker_fail_valid),
    .breaker_fail_set     (breaker_fail_set),
    .breaker_fail_bits    (breaker_fail_bits),
    .failed_rows          (failed_rows),
    .failed_columns       (failed_columns),
    .breaker_flip_start   (breaker_flip_start),
    .breaker_flip_advance (breaker_flip_advance),
    .flip_bank            (flip_bank),
    .flip_address         (flip_address),
    .flip_bit             (flip_bit),
    .flip_last            (flip_last),
    .hold_load            (hold_load),
    .hold_select          (hold_select),
    .beat_active          (beat_active),
    .beat                 (beat),
    .status               (status),
    .sequencer_enable     (sequencer_enable),
    .egress_enable        (egress_enable),
    .engine_enable        (engine_enable),
    .bank_enable          (bank_enable)
  );

  pcd_stall_breaker u_stall_breaker (
    .clk            (sequencer_clk),
    .reset          (reset),
    .frame_clear    (breaker_frame_clear),
    .pass_clear     (breaker_pass_clear),
    .column         (breaker_column),
    .fail_valid     (breaker_fail_valid),
    .fail_set       (breaker_fail_set),
    .fail_bits      (breaker_fail_bits),
    .flip_start     (breaker_flip_start),
    .flip_advance   (breaker_flip_advance),
    .failed_rows    (failed_rows),
    .failed_columns (failed_columns),
    .flip_bank      (flip_bank),
    .flip_address   (flip_address),
    .flip_bit       (flip_bit),
    .flip_last      (flip_last)
  );

  // BANKS
  logic [BANKS-1:0][ENGINES-1:0][7:0]           bank_read_bundles;    // [bank][engine]
  logic [BANKS-1:0][7:0][7:0]                   bank_write_bundles;   // [bank][codeword of the set]
  logic [BANKS-1:0][63:0]                       bank_words;
  logic [ENGINES-1:0][BANKS-1:0][7:0]           port_read_bundles;    // [engine][bank]
  logic [ENGINES-1:0][BANKS-1:0][WAYS-1:0][7:0] port_write_bundles;   // [engine][bank][way]

  // Engine e writes back codewords e and e + 4 of the set with four engines
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    for (genvar engine = 0; engine < ENGINES; engine++) begin : g_cross
      assign port_read_bundles[engine][bank] = bank_read_bundles[bank][engine];

      for (genvar way = 0; way < WAYS; way++) begin : g_way
        assign bank_write_bundles[bank][engine + ENGINES * way] = port_write_bundles[engine][bank][way];
      end
    end

    pcd_bank #(
      .BANK    (bank),
      .ENGINES (ENGINES)
    ) u_bank (
      .clk                (bank_clk[bank]),
      .reset              (reset),
      .command_read       (command_read),
      .command_write      (command_write),
      .command_flip_read  (command_flip_read),
      .command_flip_write (command_flip_write),
      .command_flip_bank  (command_flip_bank),
      .command_flip_bit   (command_flip_bit),
      .command_address    (command_address),
      .command_column     (command_column),
      .command_half       (command_half),
      .ingress_slot       (group_take),
      .ingress_valid      (group_valid),
      .ingress_address    (group_address),
      .ingress_data       (group_data[bank]),
      .write_bundles      (bank_write_bundles[bank]),
      .read_bundles       (bank_read_bundles[bank]),
      .read_word          (bank_words[bank])
    );
  end

  // ENGINES
  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    logic                  seg_valid;
    logic [1:0]            seg_tag;
    logic                  seg_half;
    logic [1:0]            seg_index;
    logic [63:0]           seg_data;
    logic [WAYS-1:0][63:0] engine_out_data;

    pcd_engine_port #(
      .WAYS (WAYS)
    ) u_engine_port (
      .clk            (engine_clk[engine]),
      .reset          (reset),
      .read_valid     (read_valid),
      .read_tag       (read_tag),
      .read_half      (read_half),
      .read_index     (read_index),
      .read_rotation  (read_rotation),
      .read_bundles   (port_read_bundles[engine]),
      .seg_valid      (seg_valid),
      .seg_tag        (seg_tag),
      .seg_half       (seg_half),
      .seg_index      (seg_index),
      .seg_data       (seg_data),
      .write_valid    (write_valid),
      .write_rotation (write_rotation),
      .out_data       (engine_out_data),
      .write_bundles  (port_write_bundles[engine])
    );

    pcd_engine #(
      .WAYS (WAYS),
      .TAGS (TAGS)
    ) u_engine (
      .clk            (engine_clk[engine]),
      .reset          (reset),
      .seg_valid      (seg_valid),
      .seg_tag        (seg_tag),
      .seg_half       (seg_half),
      .seg_index      (seg_index),
      .seg_data       (seg_data),
      .result_valid   (engine_result_valid[engine]),
      .result_tag     (),
      .result_changed (result_changed[engine]),
      .result_fail    (result_fail[engine]),
      .result_clean   (result_clean[engine]),
      .result_flips   (result_flips[engine]),
      .out_request    (out_request),
      .out_tag        (out_tag),
      .out_index      (out_index),
      .out_data       (engine_out_data)
    );
  end

  // EGRESS
  pcd_egress u_egress (
    .clk                 (egress_clk),
    .reset               (reset),
    .bank_words          (bank_words),
    .hold_load           (hold_load),
    .hold_select         (hold_select),
    .beat_active         (beat_active),
    .beat                (beat),
    .status              (status),
    .out_valid           (out_valid),
    .out_sof             (out_sof),
    .out_data            (out_data),
    .out_status          (out_status),
    .count_frame         (count_frame),
    .count_uncorrectable (count_uncorrectable),
    .count_corrected     (count_corrected)
  );

endmodule
