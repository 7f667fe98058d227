// Status and event crossings

module top_status_cdc (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic [15:0] lane_locked,
  input  logic [3:0]  aligned,
  input  logic [3:0]  port_rst_n,
  input  logic        clear_busy,
  input  logic [3:0]  codeword_valid,
  input  logic [3:0]  codeword_uncorrectable,
  input  logic [3:0]  frame_dropped,

  input  logic        clk_fabric,
  input  logic        rst_fabric_n,
  input  logic        fabric_settled,
  input  logic        core_running_fabric,
  output logic [15:0] status_lane_locked,
  output logic [3:0]  status_aligned,
  output logic [3:0]  status_port_reset,
  output logic        status_clear_busy,
  output logic [3:0]  event_uncorrectable,
  output logic [3:0]  event_frame_dropped
);

  logic [19:0] port_status;
  logic [7:0]  event_toggle;
  logic [7:0]  event_pulse;
  logic [7:0]  event_pending;
  logic [3:0]  event_holdoff [8];

  logic [19:0] port_status_sync;
  logic [3:0]  port_running_sync;
  logic [7:0]  toggle_sync;
  logic [7:0]  toggle_delayed;
  logic [7:0]  toggle_seen;
  logic [7:0]  toggle_edge;

  // Register lock and alignment before the crossing
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      port_status <= '0;
    end else begin
      port_status <= {aligned, lane_locked};
    end
  end

  // Collect events that wait for a toggle
  assign event_pulse = {frame_dropped, codeword_valid & codeword_uncorrectable};

  // Two toggle edges closer than a fabric cycle can cancel in the synchronizer, so each
  // toggle is held for 15 core cycles and events in that time leave as one edge after it.
  for (genvar i = 0; i < 8; i++) begin : g_event_hold
    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        event_toggle[i] <= 1'b0;
        event_pending[i] <= 1'b0;
        event_holdoff[i] <= '0;
      end else if (event_holdoff[i] == 4'd0 && (event_pending[i] || event_pulse[i])) begin
        event_toggle[i] <= ~event_toggle[i];
        event_pending[i] <= 1'b0;
        event_holdoff[i] <= 4'd15;
      end else begin
        event_pending[i] <= event_pending[i] | event_pulse[i];
        if (event_holdoff[i] != 4'd0) begin
          event_holdoff[i] <= event_holdoff[i] - 4'd1;
        end
      end
    end
  end

  // Synchronize the port status
  for (genvar i = 0; i < 20; i++) begin : g_status
    sync_2ff u_sync (
      .clk      (clk_fabric),
      .rst_n    (rst_fabric_n),
      .async_in (port_status[i]),
      .sync_out (port_status_sync[i])
    );
  end

  assign status_lane_locked = port_status_sync[15:0];
  assign status_aligned = port_status_sync[19:16];

  // Synchronize the port reset registers
  for (genvar port = 0; port < 4; port++) begin : g_port_reset
    sync_2ff u_sync (
      .clk      (clk_fabric),
      .rst_n    (rst_fabric_n),
      .async_in (port_rst_n[port]),
      .sync_out (port_running_sync[port])
    );
  end

  // Report 0 until the synchronizers hold real values, as the reset value says
  assign status_port_reset = ~port_running_sync & {4{fabric_settled}};

  // Synchronize the clear state
  sync_2ff u_clear_sync (
    .clk      (clk_fabric),
    .rst_n    (rst_fabric_n),
    .async_in (clear_busy),
    .sync_out (status_clear_busy)
  );

  // Synchronize the event toggles
  for (genvar i = 0; i < 8; i++) begin : g_event
    sync_2ff u_sync (
      .clk      (clk_fabric),
      .rst_n    (rst_fabric_n),
      .async_in (event_toggle[i]),
      .sync_out (toggle_sync[i])
    );
  end

  // Delay the toggles one stage behind the core reset state
  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      toggle_delayed <= '0;
      toggle_seen <= '0;
    end else begin
      toggle_delayed <= toggle_sync;
      toggle_seen <= toggle_delayed;
    end
  end

  // Drop the edges that a reset of either domain makes
  assign toggle_edge = (toggle_delayed ^ toggle_seen) & {8{fabric_settled & core_running_fabric}};

  assign event_uncorrectable = toggle_edge[3:0];
  assign event_frame_dropped = toggle_edge[7:4];

endmodule
