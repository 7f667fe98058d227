// Lane deskew buffer

module rx_lane_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,
  input  logic        reading,
  input  logic [39:0] al_word,
  input  logic        al_valid,
  input  logic        al_marker,
  input  logic        al_locked,
  input  logic        pop,
  input  logic        pop_three,
  output logic        started,
  output logic        overflow,
  output logic        has_two,
  output logic        has_three,
  output logic [29:0] head
);

  // Symbol queue depth
  // This is the least depth that keeps up a word every cycle under the room check below.
  localparam int DEPTH = 17;

  logic        start_now;
  logic        take;
  logic [2:0]  pack_phase;
  logic        entry_done;
  logic [95:0] packed_bits;
  logic [2:0]  fill_bytes;
  logic [95:0] word_placed;
  logic        pack_clk;
  logic [55:0] acc;
  logic [63:0] wr_data;
  logic        wr_en;
  logic [6:0]  wr_ptr;
  logic        full;

  logic        room;
  logic        issue;
  logic        direct;
  logic        advance;
  logic [6:0]  rd_ptr;
  logic [2:0]  rd_phase;
  logic [2:0]  issue_symbols;
  logic [4:0]  committed;
  logic [4:0]  committed_left;
  logic [1:0]  read_busy;
  logic [4:1]  read_phase_1;
  logic [4:1]  read_phase_2;
  logic [63:0] rd_data;
  logic        arriving;
  logic [63:0] entry_data;
  logic [4:1]  entry_phase;

  logic [7:0]  leftover;
  logic [71:0] joined;
  logic [9:0]  incoming [7];
  logic [2:0]  incoming_count;

  logic [9:0]  queue [DEPTH];
  logic [9:0]  queue_next [DEPTH];
  logic [4:0]  queue_count;
  logic [1:0]  pop_count;
  logic [4:0]  kept;
  logic [9:0]  placed [5][DEPTH];

  // Accept words from the lane's marker on
  assign start_now = al_valid && al_marker && al_locked && !started;
  assign take      = al_valid && (started || start_now) && !flush;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (flush) begin
      started <= 1'b0;
    end else if (start_now) begin
      started <= 1'b1;
    end
  end

  // Pack lane words into 64-bit entries
  // Eight words fill five entries, so a word lands 40 x phase mod 64 bits up. The accumulator is zero above
  // that level, except at phase 0, where it can still hold a word from before a flush.
  assign fill_bytes  = 3'(5 * pack_phase);
  assign word_placed = {56'd0, al_word} << {fill_bytes, 3'd0};
  assign packed_bits = word_placed | ((pack_phase == 3'd0) ? 96'd0 : {40'd0, acc});

  assign entry_done = (pack_phase == 3'd1) || (pack_phase == 3'd3) || (pack_phase == 3'd4)
                   || (pack_phase == 3'd6) || (pack_phase == 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_phase <= '0;
      wr_en      <= 1'b0;
    end else if (flush) begin
      pack_phase <= '0;
      wr_en      <= 1'b0;
    end else begin
      wr_en <= take && entry_done;
      if (take) begin
        pack_phase <= pack_phase + 3'd1;
      end
    end
  end

  // Gate the packing registers on accepted words
  clk_gate u_pack_gate (
    .clk     (clk),
    .enable  (take),
    .test_en (scan_en),
    .gclk    (pack_clk)
  );

  // Load the entry register on every accepted word. Only the load that completes an entry is written.
  always_ff @(posedge pack_clk) begin
    wr_data <= packed_bits[63:0];
    acc     <= entry_done ? {24'd0, packed_bits[95:64]} : packed_bits[55:0];
  end

  // Write pointer and overflow
  // A full buffer can still take the write while its oldest entry is read, because that read returns the old word.
  assign full     = (wr_ptr[5:0] == rd_ptr[5:0]) && (wr_ptr[6] != rd_ptr[6]);
  assign overflow = wr_en && full && !issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= '0;
    end else if (flush) begin
      wr_ptr <= '0;
    end else if (wr_en) begin
      wr_ptr <= wr_ptr + 7'd1;
    end
  end

  ram_2p_64x64 u_ram (
    .clk     (clk),
    .rst_n   (rst_n),
    .wr_en   (wr_en && !overflow),
    .wr_addr (wr_ptr[5:0]),
    .wr_data (wr_data),
    .rd_en   (issue),
    .rd_addr (rd_ptr[5:0]),
    .rd_data (rd_data)
  );

  // Symbols per entry, by entry index mod 5
  function automatic logic [2:0] entry_symbols(input logic [2:0] phase);
    return ((phase == 3'd2) || (phase == 3'd4)) ? 3'd7 : 3'd6;
  endfunction

  // Read entries while the queue has room for them
  // The room check counts reads in flight and leaves out this cycle's pop, so the read enable comes from
  // registers through a few gates, as every macro input must.
  assign pop_count      = pop ? (pop_three ? 2'd3 : 2'd2) : 2'd0;
  assign committed_left = committed - {3'd0, pop_count};
  assign issue_symbols  = entry_symbols(rd_phase);
  assign room           = ({1'b0, committed} + {3'd0, issue_symbols} <= 6'(DEPTH));
  assign issue          = reading && room && (wr_ptr != rd_ptr);

  // Take the entry straight from the write register when the reader has caught up
  // This skips the two-cycle read at zero skew. It waits for reads in flight, which hold older entries.
  assign direct  = reading && room && wr_en && (wr_ptr == rd_ptr) && (read_busy == 2'b00);
  assign advance = issue || direct;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_ptr    <= '0;
      rd_phase  <= '0;
      committed <= '0;
      read_busy <= '0;
    end else if (flush) begin
      rd_ptr    <= '0;
      rd_phase  <= '0;
      committed <= '0;
      read_busy <= '0;
    end else begin
      read_busy <= {read_busy[0], issue};
      if (advance) begin
        rd_ptr    <= rd_ptr + 7'd1;
        rd_phase  <= (rd_phase == 3'd4) ? 3'd0 : rd_phase + 3'd1;
        committed <= committed_left + {2'd0, issue_symbols};
      end else begin
        committed <= committed_left;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 1; k < 5; k++) begin
      read_phase_1[k] <= (rd_phase == 3'(k));
    end
    read_phase_2 <= read_phase_1;
  end

  // Select the arriving entry
  assign arriving   = read_busy[1] || direct;
  assign entry_data = direct ? wr_data : rd_data;

  always_comb begin
    for (int k = 1; k < 5; k++) begin
      entry_phase[k] = direct ? (rd_phase == 3'(k)) : read_phase_2[k];
    end
  end

  // Cut the entry into whole symbols
  // Entries 0 to 4 of every five take 0, 4, 8, 2 and 6 bits left over from the entry before.
  always_comb begin
    case (1'b1)
      entry_phase[1]: joined = {4'd0, entry_data, leftover[7:4]};
      entry_phase[2]: joined = {entry_data, leftover};
      entry_phase[3]: joined = {6'd0, entry_data, leftover[7:6]};
      entry_phase[4]: joined = {2'd0, entry_data, leftover[7:2]};
      default:        joined = {8'd0, entry_data};
    endcase
  end

  assign incoming_count = (entry_phase[2] || entry_phase[4]) ? 3'd7 : 3'd6;

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      incoming[k] = joined[10*k +: 10];
    end
  end

  always_ff @(posedge clk) begin
    if (arriving) begin
      leftover <= entry_data[63:56];
    end
  end

  // Shift out popped symbols and append the new ones
  assign kept = queue_count - {3'd0, pop_count};

  // Move the new symbols up to the kept count, one bit of the count per step
  // Whenever new symbols arrive the room check holds the kept count at 11 or less, so its top bit is left out.
  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      placed[0][j] = (j < 7) ? incoming[j] : '0;
    end
    for (int b = 0; b < 4; b++) begin
      for (int j = 0; j < DEPTH; j++) begin
        placed[b+1][j] = placed[b][j];
        if (kept[b]) begin
          placed[b+1][j] = (j >= (1 << b)) ? placed[b][j - (1 << b)] : '0;
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      if (5'(j) < kept) begin
        queue_next[j] = queue[j];
        if (pop_count == 2'd2 && j + 2 < DEPTH) begin
          queue_next[j] = queue[j+2];
        end
        if (pop_count == 2'd3 && j + 3 < DEPTH) begin
          queue_next[j] = queue[j+3];
        end
      end else begin
        queue_next[j] = placed[4][j];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < DEPTH; j++) begin
      queue[j] <= queue_next[j];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else if (flush) begin
      queue_count <= '0;
    end else if (arriving) begin
      queue_count <= kept + {2'd0, incoming_count};
    end else begin
      queue_count <= kept;
    end
  end

  assign has_two   = (queue_count >= 5'd2);
  assign has_three = (queue_count >= 5'd3);
  assign head      = {queue[2], queue[1], queue[0]};

endmodule
