// Statistics event slots of one port

module top_stats_events (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  input  logic        event_valid,
  input  logic        event_uncorrectable,
  input  logic [2:0]  event_error_count,
  input  logic [11:0] event_lane_errors,
  input  logic        event_frame_dropped,
  input  logic        event_skew_error,

  output logic        codeword_offer_valid,
  output logic [3:0]  codeword_offer_offset,
  output logic [4:0]  codeword_offer_amount,
  input  logic        codeword_offer_take,

  output logic        lane_offer_valid,
  output logic [3:0]  lane_offer_offset,
  output logic [3:0]  lane_offer_amount,
  input  logic        lane_offer_take
);

  // Counter offsets within the port
  localparam int OFFSET_CORRECTED = 0;
  localparam int OFFSET_UNCORRECTABLE = 1;
  localparam int OFFSET_HISTOGRAM = 2;
  localparam int OFFSET_FRAME_DROPPED = 10;
  localparam int OFFSET_SKEW_ERROR = 11;

  logic [1:0]  verdict_slot [10];
  logic [9:0]  verdict_arrival;
  logic [9:0]  verdict_taken;
  logic [4:0]  dropped_slot;
  logic [4:0]  skew_slot;
  logic        dropped_taken;
  logic        skew_taken;
  logic        codeword_refill;
  logic        codeword_found;
  logic [3:0]  codeword_choice;
  logic [4:0]  codeword_amount;

  logic [3:0]  lane_slot [4];
  logic [1:0]  lane_offer_lane;
  logic [3:0]  lane_taken;
  logic        lane_refill;
  logic        lane_found;
  logic [1:0]  lane_choice;

  // Sort the codeword verdict into counters
  always_comb begin
    verdict_arrival = '0;
    verdict_arrival[OFFSET_CORRECTED] = event_valid & (event_error_count != 3'd0);
    verdict_arrival[OFFSET_UNCORRECTABLE] = event_valid & event_uncorrectable;
    for (int bin = 0; bin < 8; bin++) begin
      verdict_arrival[OFFSET_HISTOGRAM + bin] = event_valid & ~event_uncorrectable & (event_error_count == 3'(bin));
    end
  end

  // Pick the next codeword counter to offer
  // Dropped frames come last, because only they can arrive in consecutive cycles and would starve the rest.
  always_comb begin
    codeword_found = 1'b0;
    codeword_choice = 4'(OFFSET_FRAME_DROPPED);
    codeword_amount = dropped_slot;
    if (dropped_slot != 5'd0) begin
      codeword_found = 1'b1;
    end
    if (skew_slot != 5'd0) begin
      codeword_found = 1'b1;
      codeword_choice = 4'(OFFSET_SKEW_ERROR);
      codeword_amount = skew_slot;
    end
    for (int offset = 9; offset >= 0; offset--) begin
      if (verdict_slot[offset] != 2'd0) begin
        codeword_found = 1'b1;
        codeword_choice = 4'(offset);
        codeword_amount = {3'b000, verdict_slot[offset]};
      end
    end
  end

  // Refill only an empty offer, so that the slots never wait on the arbiter in the same cycle
  assign codeword_refill = ~codeword_offer_valid;

  always_comb begin
    for (int offset = 0; offset < 10; offset++) begin
      verdict_taken[offset] = codeword_refill & codeword_found & (codeword_choice == 4'(offset));
    end
  end

  assign dropped_taken = codeword_refill & codeword_found & (codeword_choice == 4'(OFFSET_FRAME_DROPPED));
  assign skew_taken = codeword_refill & codeword_found & (codeword_choice == 4'(OFFSET_SKEW_ERROR));

  // Count events not yet offered
  // A slot that is offered in the same cycle keeps the new arrival, so nothing is lost. The dropped-frame slot waits at most about 20 cycles behind the other offers, so five bits hold a drop in every cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int offset = 0; offset < 10; offset++) begin
        verdict_slot[offset] <= '0;
      end
      dropped_slot <= '0;
      skew_slot <= '0;
    end else if (flush) begin
      for (int offset = 0; offset < 10; offset++) begin
        verdict_slot[offset] <= '0;
      end
      dropped_slot <= '0;
      skew_slot <= '0;
    end else begin
      for (int offset = 0; offset < 10; offset++) begin
        verdict_slot[offset] <= (verdict_taken[offset] ? 2'd0 : verdict_slot[offset]) + {1'b0, verdict_arrival[offset]};
      end
      dropped_slot <= (dropped_taken ? 5'd0 : dropped_slot) + {4'd0, event_frame_dropped};
      skew_slot <= (skew_taken ? 5'd0 : skew_slot) + {4'd0, event_skew_error};
    end
  end

  // Hold the codeword offer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      codeword_offer_valid <= 1'b0;
    end else if (flush) begin
      codeword_offer_valid <= 1'b0;
    end else if (codeword_refill) begin
      codeword_offer_valid <= codeword_found;
    end else if (codeword_offer_take) begin
      codeword_offer_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (codeword_refill) begin
      codeword_offer_offset <= codeword_choice;
      codeword_offer_amount <= codeword_amount;
    end
  end

  // Pick the next lane counter to offer
  always_comb begin
    lane_found = 1'b0;
    lane_choice = 2'd0;
    for (int lane = 3; lane >= 0; lane--) begin
      if (lane_slot[lane] != 4'd0) begin
        lane_found = 1'b1;
        lane_choice = 2'(lane);
      end
    end
  end

  assign lane_refill = ~lane_offer_valid;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_taken[lane] = lane_refill & lane_found & (lane_choice == 2'(lane));
    end
  end

  // Add up corrected symbols per lane
  // Two verdicts of seven symbols fit in four bits, and a slot waits far less than the 48 cycles between verdicts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_slot[lane] <= '0;
      end
    end else if (flush) begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_slot[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_slot[lane] <= (lane_taken[lane] ? 4'd0 : lane_slot[lane]) + (event_valid ? {1'b0, event_lane_errors[3*lane +: 3]} : 4'd0);
      end
    end
  end

  // Hold the lane offer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_offer_valid <= 1'b0;
    end else if (flush) begin
      lane_offer_valid <= 1'b0;
    end else if (lane_refill) begin
      lane_offer_valid <= lane_found;
    end else if (lane_offer_take) begin
      lane_offer_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_refill) begin
      lane_offer_lane <= lane_choice;
      lane_offer_amount <= lane_slot[lane_choice];
    end
  end

  assign lane_offer_offset = {2'b00, lane_offer_lane};

endmodule
