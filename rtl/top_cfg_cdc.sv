// Configuration and reset-state crossings

module top_cfg_cdc (
  input  logic        clk_fabric,
  input  logic        rst_fabric_n,
  input  logic [13:0] am_spacing,
  input  logic        rm_enable,
  input  logic        config_written,
  input  logic        clear_written,
  output logic        fabric_settled,
  output logic        core_running_fabric,

  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        core_running,
  output logic [13:0] cfg_am_spacing,
  output logic        cfg_rm_enable,
  output logic        stat_clear
);

  // Space sends by four fabric cycles, far longer than the core takes to capture one
  localparam logic [1:0] SEND_GAP = 2'd3;

  logic [3:0]  settle_stages;
  logic        core_running_previous;
  logic        core_started;
  logic        config_pending;
  logic        clear_pending;
  logic [1:0]  send_wait;
  logic        send;
  logic        send_pulse;
  logic [13:0] held_am_spacing;
  logic        held_rm_enable;
  logic        held_clear;

  logic        fabric_running;
  logic [3:0]  start_count;
  logic        send_sync;
  logic        send_delayed;
  logic        send_seen;
  logic        capture;

  // Core reset state into the fabric domain
  sync_2ff u_core_running_sync (
    .clk      (clk_fabric),
    .rst_n    (rst_fabric_n),
    .async_in (core_running),
    .sync_out (core_running_fabric)
  );

  // Trust the fabric synchronizers four cycles after reset
  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      settle_stages <= '0;
    end else begin
      settle_stages <= {settle_stages[2:0], 1'b1};
    end
  end

  assign fabric_settled = settle_stages[3];

  // Detect the end of a core reset
  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      core_running_previous <= 1'b0;
    end else begin
      core_running_previous <= core_running_fabric;
    end
  end

  assign core_started = core_running_fabric & ~core_running_previous;

  // Collect what must be sent
  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      config_pending <= 1'b1;
      clear_pending <= 1'b0;
    end else begin
      config_pending <= (config_pending & ~send) | config_written | core_started;
      clear_pending <= (clear_pending & ~send) | clear_written;
    end
  end

  assign send = (config_pending | clear_pending) & (send_wait == 2'd0);

  // Space the sends
  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      send_wait <= SEND_GAP;
    end else if (send) begin
      send_wait <= SEND_GAP;
    end else if (send_wait != 2'd0) begin
      send_wait <= send_wait - 2'd1;
    end
  end

  // Raise the send pulse for one cycle with every send
  // The core takes only its rising edge, and a fabric reset can only end a pulse, so no reset
  // makes a send however short it is.
  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      send_pulse <= 1'b0;
    end else begin
      send_pulse <= send;
    end
  end

  // Load the held data
  // These registers have no reset, so that a fabric reset never changes them while the core captures.
  always_ff @(posedge clk_fabric) begin
    if (send) begin
      held_am_spacing <= am_spacing;
      held_rm_enable <= rm_enable;
      held_clear <= clear_pending;
    end
  end

  // Fabric reset state into the core domain
  sync_2ff u_fabric_running_sync (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .async_in (rst_fabric_n),
    .sync_out (fabric_running)
  );

  // Hold off the crossings for nine cycles after a core reset
  // The low time of core_running then spans more than two fabric cycles, so the fabric sees every core reset.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      start_count <= '0;
      core_running <= 1'b0;
    end else begin
      if (start_count != 4'd8) begin
        start_count <= start_count + 4'd1;
      end
      if (start_count == 4'd8) begin
        core_running <= 1'b1;
      end
    end
  end

  // Synchronize the send pulse
  sync_2ff u_send_sync (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .async_in (send_pulse),
    .sync_out (send_sync)
  );

  // Delay the pulse one stage behind the fabric reset state
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      send_delayed <= 1'b0;
      send_seen <= 1'b0;
    end else begin
      send_delayed <= send_sync;
      send_seen <= send_delayed;
    end
  end

  // Take a rising edge only while both domains run
  assign capture = send_delayed & ~send_seen & core_running & fabric_running;

  // Capture the configuration
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      cfg_am_spacing <= pcs_pkg::AM_SPACING_RESET;
      cfg_rm_enable <= 1'b1;
    end else if (capture) begin
      cfg_am_spacing <= held_am_spacing;
      cfg_rm_enable <= held_rm_enable;
    end
  end

  // Pass on a counter clear
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      stat_clear <= 1'b0;
    end else begin
      stat_clear <= capture & held_clear;
    end
  end

endmodule
