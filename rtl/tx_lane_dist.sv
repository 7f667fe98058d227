// Transmit lane distribution

module tx_lane_dist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         run,
  input  logic [109:0] code_word,
  input  logic         code_valid,
  output logic [159:0] tx_data,
  output logic [3:0]   tx_valid,
  input  logic [3:0]   tx_ready,
  output logic         room
);

  import pcs_pkg::*;

  // Three words a lane is the least that keeps a 5/8 line busy across the
  // gaps in group output.
  localparam int DEPTH = 3;

  logic              held_clk;
  logic [3:0]        held_count;
  logic [149:0]      held;
  logic [259:0]      merged;
  logic              take;
  logic              emit;
  logic [39:0]       lane_word [LANES];
  logic [1:0]        count [LANES];
  logic [1:0]        count_next [LANES];
  logic [LANES-1:0]  lane_room;

  assign take = run && code_valid;
  assign emit = take && held_count >= 4'd5;

  // Append the new symbols after the held ones
  // Symbols above held_count are kept at zero, so an OR merges them.
  assign merged = {150'd0, code_word} << (10 * held_count) | {110'd0, held};

  // Keep the symbols beyond a 16-symbol group
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_count <= '0;
    end else if (take) begin
      held_count <= emit ? held_count - 4'd5 : held_count + 4'd11;
    end
  end

  clk_gate u_held_gate (
    .clk     (clk),
    .enable  (take || !rst_n),
    .test_en (scan_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (!rst_n) begin
      held <= '0;
    end else if (emit) begin
      held <= {50'd0, merged[259:160]};
    end else begin
      held <= merged[149:0];
    end
  end

  // Deal group symbol 4j+n to lane n, position j
  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      for (int j = 0; j < 4; j++) begin
        lane_word[n][10*j +: 10] = merged[10*(4*j+n) +: 10];
      end
    end
  end

  // Queue lane words in a ring, head entry on the port
  // Entries never move, so tx_ready reaches only the pointers, the count and
  // tx_valid, and no entry's enable or data.
  for (genvar n = 0; n < LANES; n++) begin : g_lane
    logic       pop;
    logic [1:0] read_index;
    logic [1:0] write_index;

    assign pop = tx_valid[n] && tx_ready[n];
    assign count_next[n] = count[n] + {1'b0, emit} - {1'b0, pop};
    assign lane_room[n] = count_next[n] < 2'(DEPTH);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[n] <= '0;
        tx_valid[n] <= 1'b0;
        read_index <= '0;
        write_index <= '0;
      end else begin
        count[n] <= count_next[n];
        tx_valid[n] <= count_next[n] != 2'd0;
        if (pop) begin
          read_index <= (read_index == 2'(DEPTH - 1)) ? 2'd0 : read_index + 2'd1;
        end
        if (emit) begin
          write_index <= (write_index == 2'(DEPTH - 1)) ? 2'd0 : write_index + 2'd1;
        end
      end
    end

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic        entry_clk;
      logic [39:0] entry;

      // Write a new word into the entry at the write index
      clk_gate u_entry_gate (
        .clk     (clk),
        .enable  ((emit && write_index == 2'(i)) || !rst_n),
        .test_en (scan_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (!rst_n) begin
          entry <= '0;
        end else begin
          entry <= lane_word[n];
        end
      end
    end

    // Put the head entry on the port
    always_comb begin
      case (read_index)
        2'd1: tx_data[40*n +: 40] = g_entry[1].entry;
        2'd2: tx_data[40*n +: 40] = g_entry[2].entry;
        default: tx_data[40*n +: 40] = g_entry[0].entry;
      endcase
    end
  end

  // Allow a group next cycle only if every lane has a free entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 1'b1;
    end else begin
      room <= &lane_room;
    end
  end

endmodule
