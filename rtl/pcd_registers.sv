// APB register block with the configuration and counter crossings.
module pcd_registers (
  input  logic        pclk,
  input  logic        preset,
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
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
  output logic        cfg_loaded,
  output logic        cfg_enable,
  output logic [3:0]  cfg_iter_limit,
  output logic [2:0]  cfg_retry_limit,
  input  logic        count_frame,
  input  logic        count_uncorrectable,
  input  logic [12:0] count_corrected,
  input  logic        count_framing_error
);

  // RESET STATES ACROSS
  logic apb_reset_seen;       // clk domain
  logic compute_reset_seen;   // pclk domain

  pcd_sync u_apb_reset_sync (
    .clk      (clk),
    .async_in (preset),
    .sync_out (apb_reset_seen)
  );

  pcd_sync u_compute_reset_sync (
    .clk      (pclk),
    .async_in (reset),
    .sync_out (compute_reset_seen)
  );

  // APB SIDE
  logic        config_request;
  logic        config_acknowledge;
  logic        holding_enable;
  logic [3:0]  holding_iter_limit;
  logic [2:0]  holding_retry_limit;
  logic        snapshot_request;
  logic        snapshot_acknowledge;
  logic [31:0] snapshot_frames;
  logic [31:0] snapshot_uncorrectable;
  logic [31:0] snapshot_corrected_bits;
  logic [31:0] snapshot_framing_errors;

  pcd_apb_slave u_apb_slave (
    .pclk                    (pclk),
    .preset                  (preset),
    .compute_reset_seen      (compute_reset_seen),
    .apb_paddr               (apb_paddr),
    .apb_psel                (apb_psel),
    .apb_penable             (apb_penable),
    .apb_pwrite              (apb_pwrite),
    .apb_pwdata              (apb_pwdata),
    .apb_pstrb               (apb_pstrb),
    .apb_pprot               (apb_pprot),
    .apb_prdata              (apb_prdata),
    .apb_pready              (apb_pready),
    .apb_pslverr             (apb_pslverr),
    .config_request          (config_request),
    .config_acknowledge      (config_acknowledge),
    .holding_enable          (holding_enable),
    .holding_iter_limit      (holding_iter_limit),
    .holding_retry_limit     (holding_retry_limit),
    .snapshot_request        (snapshot_request),
    .snapshot_acknowledge    (snapshot_acknowledge),
    .snapshot_frames         (snapshot_frames),
    .snapshot_uncorrectable  (snapshot_uncorrectable),
    .snapshot_corrected_bits (snapshot_corrected_bits),
    .snapshot_framing_errors (snapshot_framing_errors)
  );

  // CONFIGURATION SHADOW
  pcd_config_crossing u_config_crossing (
    .clk                 (clk),
    .reset               (reset),
    .apb_reset_seen      (apb_reset_seen),
    .config_request      (config_request),
    .holding_enable      (holding_enable),
    .holding_iter_limit  (holding_iter_limit),
    .holding_retry_limit (holding_retry_limit),
    .config_acknowledge  (config_acknowledge),
    .cfg_loaded          (cfg_loaded),
    .cfg_enable          (cfg_enable),
    .cfg_iter_limit      (cfg_iter_limit),
    .cfg_retry_limit     (cfg_retry_limit)
  );

  // COUNTERS AND SNAPSHOT
  pcd_counters u_counters (
    .clk                     (clk),
    .reset                   (reset),
    .scan_en                 (scan_en),
    .apb_reset_seen          (apb_reset_seen),
    .snapshot_request        (snapshot_request),
    .snapshot_acknowledge    (snapshot_acknowledge),
    .count_frame             (count_frame),
    .count_uncorrectable     (count_uncorrectable),
    .count_corrected         (count_corrected),
    .count_framing_error     (count_framing_error),
    .snapshot_frames         (snapshot_frames),
    .snapshot_uncorrectable  (snapshot_uncorrectable),
    .snapshot_corrected_bits (snapshot_corrected_bits),
    .snapshot_framing_errors (snapshot_framing_errors)
  );

endmodule
