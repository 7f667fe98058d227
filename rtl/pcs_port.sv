// Port partition

module pcs_port #(
  parameter int KES_PE = 22
) (
  input  logic         clk_core,
  input  logic         rst_core_n,

  input  logic [159:0] rx_data,
  input  logic [3:0]   rx_valid,

  output logic [159:0] tx_data,
  output logic [3:0]   tx_valid,
  input  logic [3:0]   tx_ready,

  input  logic [13:0]  cfg_am_spacing,
  input  logic         cfg_rm_enable,

  output logic [3:0]   sts_lane_locked,
  output logic         sts_aligned,

  output logic         stat_valid,
  output logic         stat_uncorrectable,
  output logic [2:0]   stat_error_count,
  output logic [11:0]  stat_lane_errors,
  output logic         stat_frame_dropped,
  output logic         stat_skew_error,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic         rst_n;
  logic [13:0]  am_spacing;
  logic         rm_enable;

  logic [159:0] al_word;
  logic [3:0]   al_valid;
  logic [3:0]   al_marker;
  logic [3:0]   al_locked;

  logic [109:0] dw_data;
  logic         dw_valid;
  logic         dw_first;
  logic         dw_marker;

  logic [109:0] cw_data;
  logic         cw_valid;
  logic         cw_first;
  logic         cw_last;
  logic         cw_marker;
  logic         cw_bad;

  logic [131:0] db_data;
  logic [1:0]   db_valid;

  logic [131:0] rm_data;
  logic         rm_valid;
  logic         rm_ready;
  logic         tx_marker;
  logic         tx_marker_due;
  logic         tx_held;
  logic         tx_taken;
  logic         tx_loaded;

  // Register the reset locally
  always_ff @(posedge clk_core) begin
    rst_n <= rst_core_n;
  end

  // Register the configuration, which feeds arithmetic in several units
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      am_spacing <= pcs_pkg::AM_SPACING_RESET;
      rm_enable <= 1'b1;
    end else begin
      am_spacing <= cfg_am_spacing;
      rm_enable <= cfg_rm_enable;
    end
  end

  // Lane alignment
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    rx_lane_align #(
      .LANE (lane)
    ) u_align (
      .clk            (clk_core),
      .rst_n          (rst_n),
      .cfg_am_spacing (am_spacing),
      .rx_word        (rx_data[40*lane +: 40]),
      .rx_valid       (rx_valid[lane]),
      .al_word        (al_word[40*lane +: 40]),
      .al_valid       (al_valid[lane]),
      .al_marker      (al_marker[lane]),
      .al_locked      (al_locked[lane])
    );
  end

  assign sts_lane_locked = al_locked;

  // Deskew and de-interleave
  rx_deskew u_deskew (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cfg_am_spacing (am_spacing),
    .al_word        (al_word),
    .al_valid       (al_valid),
    .al_marker      (al_marker),
    .al_locked      (al_locked),
    .dw_data        (dw_data),
    .dw_valid       (dw_valid),
    .dw_first       (dw_first),
    .dw_marker      (dw_marker),
    .sts_aligned    (sts_aligned),
    .skew_error     (stat_skew_error)
  );

  // Decoder
  dec_fec #(
    .KES_PE (KES_PE)
  ) u_decoder (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .dw_data            (dw_data),
    .dw_valid           (dw_valid),
    .dw_first           (dw_first),
    .dw_marker          (dw_marker),
    .cw_data            (cw_data),
    .cw_valid           (cw_valid),
    .cw_first           (cw_first),
    .cw_last            (cw_last),
    .cw_marker          (cw_marker),
    .cw_bad             (cw_bad),
    .stat_valid         (stat_valid),
    .stat_uncorrectable (stat_uncorrectable),
    .stat_error_count   (stat_error_count),
    .stat_lane_errors   (stat_lane_errors)
  );

  // Unpack to 66-bit blocks, error blocks for bad codewords
  rx_unpack u_unpack (
    .clk      (clk_core),
    .rst_n    (rst_n),
    .cw_data  (cw_data),
    .cw_valid (cw_valid),
    .cw_first (cw_first),
    .cw_last  (cw_last),
    .cw_marker(cw_marker),
    .cw_bad   (cw_bad),
    .db_data  (db_data),
    .db_valid (db_valid)
  );

  // Rate matching
  rm_matcher u_rate_match (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cfg_rm_enable  (rm_enable),
    .cfg_am_spacing (am_spacing),
    .rx_aligned     (sts_aligned),
    .rx_marker      (cw_valid && cw_first && cw_marker),
    .tx_marker      (tx_marker),
    .tx_held        (tx_held),
    .tx_taken       (tx_taken),
    .tx_loaded      (tx_loaded),
    .db_data        (db_data),
    .db_valid       (db_valid),
    .rm_data        (rm_data),
    .rm_valid       (rm_valid),
    .rm_ready       (rm_ready),
    .frame_dropped  (stat_frame_dropped)
  );

  // Transmit
  tx_path u_transmit (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cfg_am_spacing (am_spacing),
    .rm_data        (rm_data),
    .rm_valid       (rm_valid),
    .rm_ready       (rm_ready),
    .tx_marker      (tx_marker),
    .tx_marker_due  (tx_marker_due),
    .tx_held        (tx_held),
    .tx_taken       (tx_taken),
    .tx_loaded      (tx_loaded),
    .tx_data        (tx_data),
    .tx_valid       (tx_valid),
    .tx_ready       (tx_ready)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
