// Four-port retimer top level

module pcs_top (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_fabric,
  input  logic         rst_fabric_n,

  input  logic [639:0] rx_data,
  input  logic [15:0]  rx_valid,
  output logic [639:0] tx_data,
  output logic [15:0]  tx_valid,
  input  logic [15:0]  tx_ready,

  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  output logic         irq,

  input  logic         scan_en,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  logic         rst_core_sync_n;

  logic [3:0]   port_reset;
  logic [13:0]  am_spacing;
  logic         rm_enable;
  logic         config_written;
  logic         clear_written;
  logic         fabric_settled;
  logic         core_running_fabric;
  logic [15:0]  status_lane_locked;
  logic [3:0]   status_aligned;
  logic [3:0]   status_port_reset;
  logic         status_clear_busy;
  logic [3:0]   event_uncorrectable;
  logic [3:0]   event_frame_dropped;
  logic         read_request;
  logic [6:0]   read_counter;
  logic         read_ack;
  logic [63:0]  read_data;

  logic         core_running;
  logic [13:0]  cfg_am_spacing;
  logic         cfg_rm_enable;
  logic         stat_clear;
  logic         clear_busy;
  logic [3:0]   port_reset_sync;
  logic [3:0]   port_rst_n;

  logic [15:0]  sts_lane_locked;
  logic [3:0]   sts_aligned;
  logic [3:0]   stat_valid;
  logic [3:0]   stat_uncorrectable;
  logic [11:0]  stat_error_count;
  logic [47:0]  stat_lane_errors;
  logic [3:0]   stat_frame_dropped;
  logic [3:0]   stat_skew_error;

  // Core reset synchronizer
  rst_sync u_core_reset (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .rst_sync_n  (rst_core_sync_n)
  );

  // Register slave
  top_ahb u_ahb (
    .clk                 (clk_fabric),
    .rst_n               (rst_fabric_n),
    .hsel                (hsel),
    .haddr               (haddr),
    .htrans              (htrans),
    .hwrite              (hwrite),
    .hsize               (hsize),
    .hwdata              (hwdata),
    .hready              (hready),
    .hreadyout           (hreadyout),
    .hresp               (hresp),
    .hrdata              (hrdata),
    .irq                 (irq),
    .port_reset          (port_reset),
    .am_spacing          (am_spacing),
    .rm_enable           (rm_enable),
    .config_written      (config_written),
    .clear_written       (clear_written),
    .fabric_settled      (fabric_settled),
    .core_running        (core_running_fabric),
    .status_lane_locked  (status_lane_locked),
    .status_aligned      (status_aligned),
    .status_port_reset   (status_port_reset),
    .status_clear_busy   (status_clear_busy),
    .event_uncorrectable (event_uncorrectable),
    .event_frame_dropped (event_frame_dropped),
    .read_request        (read_request),
    .read_counter        (read_counter),
    .read_ack            (read_ack),
    .read_data           (read_data)
  );

  // Configuration and reset-state crossings
  top_cfg_cdc u_cfg_cdc (
    .clk_fabric          (clk_fabric),
    .rst_fabric_n        (rst_fabric_n),
    .am_spacing          (am_spacing),
    .rm_enable           (rm_enable),
    .config_written      (config_written),
    .clear_written       (clear_written),
    .fabric_settled      (fabric_settled),
    .core_running_fabric (core_running_fabric),
    .clk_core            (clk_core),
    .rst_core_n          (rst_core_sync_n),
    .core_running        (core_running),
    .cfg_am_spacing      (cfg_am_spacing),
    .cfg_rm_enable       (cfg_rm_enable),
    .stat_clear          (stat_clear)
  );

  // Status and interrupt event crossings
  top_status_cdc u_status_cdc (
    .clk_core               (clk_core),
    .rst_core_n             (rst_core_sync_n),
    .lane_locked            (sts_lane_locked),
    .aligned                (sts_aligned),
    .port_rst_n             (port_rst_n),
    .clear_busy             (clear_busy),
    .codeword_valid         (stat_valid),
    .codeword_uncorrectable (stat_uncorrectable),
    .frame_dropped          (stat_frame_dropped),
    .clk_fabric             (clk_fabric),
    .rst_fabric_n           (rst_fabric_n),
    .fabric_settled         (fabric_settled),
    .core_running_fabric    (core_running_fabric),
    .status_lane_locked     (status_lane_locked),
    .status_aligned         (status_aligned),
    .status_port_reset      (status_port_reset),
    .status_clear_busy      (status_clear_busy),
    .event_uncorrectable    (event_uncorrectable),
    .event_frame_dropped    (event_frame_dropped)
  );

  // Statistics engine
  top_stats u_stats (
    .clk                (clk_core),
    .rst_n              (rst_core_sync_n),
    .core_running       (core_running),
    .stat_clear         (stat_clear),
    .stat_valid         (stat_valid),
    .stat_uncorrectable (stat_uncorrectable),
    .stat_error_count   (stat_error_count),
    .stat_lane_errors   (stat_lane_errors),
    .stat_frame_dropped (stat_frame_dropped),
    .stat_skew_error    (stat_skew_error),
    .read_request       (read_request),
    .read_counter       (read_counter),
    .read_ack           (read_ack),
    .read_data          (read_data),
    .clear_busy         (clear_busy)
  );

  // Synchronize the port reset bits
  for (genvar port = 0; port < 4; port++) begin : g_port_reset
    sync_2ff u_sync (
      .clk      (clk_core),
      .rst_n    (rst_core_sync_n),
      .async_in (port_reset[port]),
      .sync_out (port_reset_sync[port])
    );
  end

  // Port reset registers
  // Ports stay in reset until the core domain runs, because the port reset bits take two
  // cycles to pass their synchronizers after a core reset.
  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      port_rst_n <= '0;
    end else begin
      port_rst_n <= ~port_reset_sync & {4{core_running}};
    end
  end

  // Port 0
  pcs_port u_port0 (
    .clk_core           (clk_core),
    .rst_core_n         (port_rst_n[0]),
    .rx_data            (rx_data[159:0]),
    .rx_valid           (rx_valid[3:0]),
    .tx_data            (tx_data[159:0]),
    .tx_valid           (tx_valid[3:0]),
    .tx_ready           (tx_ready[3:0]),
    .cfg_am_spacing     (cfg_am_spacing),
    .cfg_rm_enable      (cfg_rm_enable),
    .sts_lane_locked    (sts_lane_locked[3:0]),
    .sts_aligned        (sts_aligned[0]),
    .stat_valid         (stat_valid[0]),
    .stat_uncorrectable (stat_uncorrectable[0]),
    .stat_error_count   (stat_error_count[2:0]),
    .stat_lane_errors   (stat_lane_errors[11:0]),
    .stat_frame_dropped (stat_frame_dropped[0]),
    .stat_skew_error    (stat_skew_error[0]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7:0]),
    .scan_out           (scan_out[7:0])
  );

  // Port 1
  pcs_port u_port1 (
    .clk_core           (clk_core),
    .rst_core_n         (port_rst_n[1]),
    .rx_data            (rx_data[319:160]),
    .rx_valid           (rx_valid[7:4]),
    .tx_data            (tx_data[319:160]),
    .tx_valid           (tx_valid[7:4]),
    .tx_ready           (tx_ready[7:4]),
    .cfg_am_spacing     (cfg_am_spacing),
    .cfg_rm_enable      (cfg_rm_enable),
    .sts_lane_locked    (sts_lane_locked[7:4]),
    .sts_aligned        (sts_aligned[1]),
    .stat_valid         (stat_valid[1]),
    .stat_uncorrectable (stat_uncorrectable[1]),
    .stat_error_count   (stat_error_count[5:3]),
    .stat_lane_errors   (stat_lane_errors[23:12]),
    .stat_frame_dropped (stat_frame_dropped[1]),
    .stat_skew_error    (stat_skew_error[1]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[15:8]),
    .scan_out           (scan_out[15:8])
  );

  // Port 2
  pcs_port u_port2 (
    .clk_core           (clk_core),
    .rst_core_n         (port_rst_n[2]),
    .rx_data            (rx_data[479:320]),
    .rx_valid           (rx_valid[11:8]),
    .tx_data            (tx_data[479:320]),
    .tx_valid           (tx_valid[11:8]),
    .tx_ready           (tx_ready[11:8]),
    .cfg_am_spacing     (cfg_am_spacing),
    .cfg_rm_enable      (cfg_rm_enable),
    .sts_lane_locked    (sts_lane_locked[11:8]),
    .sts_aligned        (sts_aligned[2]),
    .stat_valid         (stat_valid[2]),
    .stat_uncorrectable (stat_uncorrectable[2]),
    .stat_error_count   (stat_error_count[8:6]),
    .stat_lane_errors   (stat_lane_errors[35:24]),
    .stat_frame_dropped (stat_frame_dropped[2]),
    .stat_skew_error    (stat_skew_error[2]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[23:16]),
    .scan_out           (scan_out[23:16])
  );

  // Port 3
  pcs_port u_port3 (
    .clk_core           (clk_core),
    .rst_core_n         (port_rst_n[3]),
    .rx_data            (rx_data[639:480]),
    .rx_valid           (rx_valid[15:12]),
    .tx_data            (tx_data[639:480]),
    .tx_valid           (tx_valid[15:12]),
    .tx_ready           (tx_ready[15:12]),
    .cfg_am_spacing     (cfg_am_spacing),
    .cfg_rm_enable      (cfg_rm_enable),
    .sts_lane_locked    (sts_lane_locked[15:12]),
    .sts_aligned        (sts_aligned[3]),
    .stat_valid         (stat_valid[3]),
    .stat_uncorrectable (stat_uncorrectable[3]),
    .stat_error_count   (stat_error_count[11:9]),
    .stat_lane_errors   (stat_lane_errors[47:36]),
    .stat_frame_dropped (stat_frame_dropped[3]),
    .stat_skew_error    (stat_skew_error[3]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[31:24]),
    .scan_out           (scan_out[31:24])
  );

  // Top chains are stitched after placement
  assign scan_out[35:32] = '0;

endmodule
