// Transmit path

module tx_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [13:0]  cfg_am_spacing,
  input  logic [131:0] rm_data,
  input  logic         rm_valid,
  output logic         rm_ready,
  output logic         tx_marker,
  output logic         tx_marker_due,
  output logic         tx_held,
  output logic         tx_taken,
  output logic         tx_loaded,
  output logic [159:0] tx_data,
  output logic [3:0]   tx_valid,
  input  logic [3:0]   tx_ready
);

  logic         room;
  logic         run;
  logic         first_due;
  logic         pair_due;
  logic [256:0] xblock;
  logic [109:0] msg_word;
  logic [5:0]   slot;
  logic         started;
  logic [109:0] code_word;
  logic         code_valid;

  // Advance every stage together
  // The whole path stalls while a lane queue is full or a due pair is missing.
  assign run = room && (rm_valid || !pair_due);
  assign rm_ready = room && pair_due;
  assign tx_held = !room;

  // Note each word that lane 0 sends and each code word dealt to the lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_taken <= 1'b0;
      tx_loaded <= 1'b0;
    end else begin
      tx_taken <= tx_valid[0] && tx_ready[0];
      tx_loaded <= run && code_valid;
    end
  end

  // Transcode four blocks
  tx_transcode u_transcode (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .pair_data   (rm_data),
    .load_first  (run && first_due),
    .xblock      (xblock)
  );

  // Frame and pack message words
  tx_framer u_framer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .run            (run),
    .cfg_am_spacing (cfg_am_spacing),
    .xblock         (xblock),
    .first_due      (first_due),
    .pair_due       (pair_due),
    .msg_word       (msg_word),
    .slot           (slot),
    .marker_next    (tx_marker),
    .marker_due     (tx_marker_due),
    .started        (started)
  );

  // Add the parity
  tx_rs_encode u_encoder (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .run        (run),
    .slot       (slot),
    .started    (started),
    .msg_word   (msg_word),
    .code_word  (code_word),
    .code_valid (code_valid)
  );

  // Deal symbols to the lanes
  tx_lane_dist u_lanes (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .run        (run),
    .code_word  (code_word),
    .code_valid (code_valid),
    .tx_data    (tx_data),
    .tx_valid   (tx_valid),
    .tx_ready   (tx_ready),
    .room       (room)
  );

endmodule
