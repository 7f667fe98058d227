// Lane deskew and de-interleave

module rx_deskew (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [13:0]  cfg_am_spacing,
  input  logic [159:0] al_word,
  input  logic [3:0]   al_valid,
  input  logic [3:0]   al_marker,
  input  logic [3:0]   al_locked,
  output logic [109:0] dw_data,
  output logic         dw_valid,
  output logic         dw_first,
  output logic         dw_marker,
  output logic         sts_aligned,
  output logic         skew_error
);

  logic [3:0]   started;
  logic [3:0]   overflow;
  logic [3:0]   has_two;
  logic [3:0]   has_three;
  logic [119:0] head;
  logic [3:0]   pop;
  logic [3:0]   pop_three;

  logic         lock_lost;
  logic         reading;
  logic         flush;

  // Restart on overflow or on a started lane losing lock
  assign lock_lost = |(started & ~al_locked);
  assign flush     = (|overflow) || lock_lost;

  // Start reading as soon as every lane has its marker word
  assign reading = &started;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skew_error  <= 1'b0;
      sts_aligned <= 1'b0;
    end else begin
      skew_error  <= |overflow;
      sts_aligned <= !flush && (&started);
    end
  end

  // Lane buffers
  for (genvar n = 0; n < 4; n++) begin : g_lane
    rx_lane_buffer u_buffer (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .flush     (flush),
      .reading   (reading),
      .al_word   (al_word[40*n +: 40]),
      .al_valid  (al_valid[n]),
      .al_marker (al_marker[n]),
      .al_locked (al_locked[n]),
      .pop       (pop[n]),
      .pop_three (pop_three[n]),
      .started   (started[n]),
      .overflow  (overflow[n]),
      .has_two   (has_two[n]),
      .has_three (has_three[n]),
      .head      (head[30*n +: 30])
    );
  end

  // De-interleaver
  rx_deinterleave u_deinterleave (
    .clk            (clk),
    .rst_n          (rst_n),
    .flush          (flush),
    .aligned        (sts_aligned),
    .cfg_am_spacing (cfg_am_spacing),
    .lane_head      (head),
    .lane_has_two   (has_two),
    .lane_has_three (has_three),
    .lane_pop       (pop),
    .lane_pop_three (pop_three),
    .dw_data        (dw_data),
    .dw_valid       (dw_valid),
    .dw_first       (dw_first),
    .dw_marker      (dw_marker)
  );

endmodule
