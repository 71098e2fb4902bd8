// Configuration shadow in the clk domain, loaded through the update handshake.
module pcd_config_crossing (
  input  logic       clk,
  input  logic       reset,
  input  logic       apb_reset_seen,
  input  logic       config_request,        // pclk toggle
  input  logic       holding_enable,        // pclk, still while a request is open
  input  logic [3:0] holding_iter_limit,
  input  logic [2:0] holding_retry_limit,
  output logic       config_acknowledge,
  output logic       cfg_loaded,
  output logic       cfg_enable,
  output logic [3:0] cfg_iter_limit,
  output logic [2:0] cfg_retry_limit
);

  localparam logic [3:0] ITER_LIMIT_RESET = 4'd8;
  localparam logic [2:0] RETRY_LIMIT_RESET = 3'd2;

  // REQUEST SYNCHRONIZER
  logic request_seen;

  pcd_sync u_request_sync (
    .clk      (clk),
    .async_in (config_request),
    .sync_out (request_seen)
  );

  // REQUEST QUALIFICATION
  // presetn returns the request toggle to 0, and that edge can pass its
  // synchronizer one cycle before the APB reset state passes its own. A
  // request is therefore taken only after three cycles without the APB reset.
  logic       request_open;
  logic [1:0] open_cycles;
  logic       load;

  assign request_open = request_seen != config_acknowledge && !apb_reset_seen;
  assign load = request_open && open_cycles == 2'd2;

  always_ff @(posedge clk) begin
    if (reset || !request_open || load) begin
      open_cycles <= 2'd0;
    end else begin
      open_cycles <= open_cycles + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || apb_reset_seen) begin
      config_acknowledge <= 1'b0;
    end else if (load) begin
      config_acknowledge <= !config_acknowledge;
    end
  end

  // SHADOW
  logic loaded;

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_enable <= 1'b0;
      cfg_iter_limit <= ITER_LIMIT_RESET;
      cfg_retry_limit <= RETRY_LIMIT_RESET;
    end else if (load) begin
      cfg_enable <= holding_enable;
      cfg_iter_limit <= holding_iter_limit;
      cfg_retry_limit <= holding_retry_limit;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      loaded <= 1'b0;
    end else if (load) begin
      loaded <= 1'b1;
    end
  end

  // While the APB domain is in reset no reload can come, so the shadow is used as it stands
  assign cfg_loaded = loaded || apb_reset_seen;

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (reset)
    load |-> !apb_reset_seen && !$past(apb_reset_seen, 1) && !$past(apb_reset_seen, 2));

  // Every acknowledge toggle matches the request level it answers, so one
  // request level is never acknowledged twice.
  assert property (@(posedge clk) disable iff (reset)
    $changed(config_acknowledge) && !$past(reset) && !$past(apb_reset_seen) |-> config_acknowledge == $past(request_seen));

endmodule
