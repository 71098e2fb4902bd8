// APB4 slave holding the register map and the pclk side of both crossings.
module pcd_apb_slave (
  input  logic        pclk,
  input  logic        preset,
  input  logic        compute_reset_seen,      // clk-domain reset, synchronized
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
  output logic        config_request,
  input  logic        config_acknowledge,      // clk domain
  output logic        holding_enable,
  output logic [3:0]  holding_iter_limit,
  output logic [2:0]  holding_retry_limit,
  output logic        snapshot_request,
  input  logic        snapshot_acknowledge,    // clk domain
  input  logic [31:0] snapshot_frames,         // clk domain, still outside a copy
  input  logic [31:0] snapshot_uncorrectable,
  input  logic [31:0] snapshot_corrected_bits,
  input  logic [31:0] snapshot_framing_errors
);

  localparam logic [31:0] ID_VALUE = 32'h5043_4401;
  localparam logic [3:0]  ITER_LIMIT_RESET = 4'd8;
  localparam logic [2:0]  RETRY_LIMIT_RESET = 3'd2;

  // ACKNOWLEDGE SYNCHRONIZERS
  logic config_acknowledge_seen;
  logic snapshot_acknowledge_seen;

  pcd_sync #(
    .WIDTH (2)
  ) u_acknowledge_sync (
    .clk      (pclk),
    .async_in ({config_acknowledge, snapshot_acknowledge}),
    .sync_out ({config_acknowledge_seen, snapshot_acknowledge_seen})
  );

  // Requests are dropped while the clk domain is seen in reset, so neither
  // pending flag may follow a stale acknowledge in that time. An outstanding
  // reload counts as pending, so STATUS never shows a gap before it starts.
  logic resend;
  logic config_in_flight;
  logic config_pending;
  logic snapshot_pending;

  assign config_in_flight = config_request != config_acknowledge_seen;
  assign config_pending = (config_in_flight || resend) && !compute_reset_seen;
  assign snapshot_pending = (snapshot_request != snapshot_acknowledge_seen) && !compute_reset_seen;

  // ADDRESS DECODE
  logic [2:0] word;
  logic       in_range;
  logic       select_config;
  logic       select_snapshot;
  logic       select_counter;
  logic       select_read_only;

  assign word = apb_paddr[4:2];
  assign in_range = apb_paddr[11:5] == 7'd0;
  assign select_config = word == 3'd1;
  assign select_snapshot = word == 3'd3;
  assign select_counter = word[2];
  assign select_read_only = word == 3'd0 || word == 3'd2 || select_counter;

  // ACCESS OUTCOME
  logic access;
  logic error;
  logic stall;
  logic respond;
  logic config_write;
  logic snapshot_start;

  assign access = apb_psel && !apb_pready && !preset;
  assign error = !in_range
              || (apb_pwrite && select_read_only)
              || ((select_snapshot || select_counter) && compute_reset_seen);
  assign stall = (select_config && apb_pwrite && config_pending)
              || (select_snapshot && apb_pwrite && snapshot_pending)
              || (select_counter && !apb_pwrite && snapshot_pending);
  assign respond = access && (error || !stall);
  assign config_write = respond && !error && select_config && apb_pwrite;
  assign snapshot_start = respond && !error && select_snapshot && apb_pwrite && apb_pstrb[0] && apb_pwdata[0];

  // CONFIG REGISTER
  logic       config_enable;
  logic [3:0] config_iter_limit;
  logic [2:0] config_retry_limit;
  logic       written_enable;
  logic [3:0] written_iter_limit;
  logic [2:0] written_retry_limit;

  assign written_enable = apb_pstrb[0] ? apb_pwdata[0] : config_enable;
  assign written_iter_limit = !apb_pstrb[1] ? config_iter_limit
                            : apb_pwdata[11:8] == 4'd0 ? 4'd1
                            : apb_pwdata[11:8];
  assign written_retry_limit = apb_pstrb[2] ? apb_pwdata[18:16] : config_retry_limit;

  always_ff @(posedge pclk) begin
    if (preset) begin
      config_enable <= 1'b0;
      config_iter_limit <= ITER_LIMIT_RESET;
      config_retry_limit <= RETRY_LIMIT_RESET;
    end else if (config_write) begin
      config_enable <= written_enable;
      config_iter_limit <= written_iter_limit;
      config_retry_limit <= written_retry_limit;
    end
  end

  // CONFIGURATION UPDATE
  logic send_config;

  assign send_config = !preset && !compute_reset_seen && (config_write || (resend && !config_in_flight));

  // The resend flag is set by the clk reset alone and survives presetn, so
  // a clk reset that overlaps an APB reset still ends with a reload.
  always_ff @(posedge pclk) begin
    if (compute_reset_seen) begin
      resend <= 1'b1;
    end else if (send_config) begin
      resend <= 1'b0;
    end
  end

  // Holding register, no reset: it must keep the last update through presetn
  always_ff @(posedge pclk) begin
    if (send_config) begin
      holding_enable <= config_write ? written_enable : config_enable;
      holding_iter_limit <= config_write ? written_iter_limit : config_iter_limit;
      holding_retry_limit <= config_write ? written_retry_limit : config_retry_limit;
    end
  end

  always_ff @(posedge pclk) begin
    if (preset || compute_reset_seen) begin
      config_request <= 1'b0;
    end else if (send_config) begin
      config_request <= !config_request;
    end
  end

  // SNAPSHOT REQUEST
  always_ff @(posedge pclk) begin
    if (preset || compute_reset_seen) begin
      snapshot_request <= 1'b0;
    end else if (snapshot_start) begin
      snapshot_request <= !snapshot_request;
    end
  end

  // COUNTER READS
  // The snapshot registers keep their values through rst_n, so counter reads
  // answer zero from the clk reset until a snapshot after it has been taken.
  // A snapshot counts as taken once the acknowledge returns a request that is
  // one: the first request after either reset toggles to one, and a reset only
  // ever drives the request and the acknowledge to zero, so no reset fakes it.
  logic snapshot_taken;
  logic snapshot_valid;

  assign snapshot_valid = snapshot_taken || (snapshot_request && snapshot_acknowledge_seen);

  // Cleared by the clk reset alone: after presetn the snapshots stay readable
  always_ff @(posedge pclk) begin
    if (compute_reset_seen) begin
      snapshot_taken <= 1'b0;
    end else if (snapshot_valid) begin
      snapshot_taken <= 1'b1;
    end
  end

  // READ DATA
  logic [31:0] read_data;

  always_comb begin
    read_data = 32'd0;
    case (word)
      3'd0: read_data = ID_VALUE;
      3'd1: begin
        read_data[0] = config_enable;
        read_data[11:8] = config_iter_limit;
        read_data[18:16] = config_retry_limit;
      end
      3'd2: read_data[2:0] = {compute_reset_seen, snapshot_pending, config_pending};
      3'd4: read_data = snapshot_valid ? snapshot_frames : 32'd0;
      3'd5: read_data = snapshot_valid ? snapshot_uncorrectable : 32'd0;
      3'd6: read_data = snapshot_valid ? snapshot_corrected_bits : 32'd0;
      3'd7: read_data = snapshot_valid ? snapshot_framing_errors : 32'd0;
      default: read_data = 32'd0;
    endcase
  end

  // APB RESPONSE
  always_ff @(posedge pclk) begin
    if (preset) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= respond;
      apb_pslverr <= respond && error;
    end
  end

  always_ff @(posedge pclk) begin
    if (preset || apb_pready) begin
      apb_prdata <= 32'd0;
    end else if (respond && !error && !apb_pwrite) begin
      apb_prdata <= read_data;
    end
  end

endmodule
