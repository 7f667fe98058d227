// Rate-matching FIFO write side

module rm_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rx_aligned,
  input  logic         learning,
  input  logic [131:0] db_data,
  input  logic [1:0]   db_valid,
  input  logic         room,
  input  logic         drop_start,
  output logic         commit,
  output logic         wr_en,
  output logic [4:0]   wr_addr,
  output logic [137:0] wr_data,
  output logic         frame_dropped
);

  import pcs_pkg::*;

  // Block flags: [0] idle, [1] start, [2] terminate or error
  localparam logic [2:0] FLAGS_ERROR = 3'b100;
  localparam logic [2:0] FLAGS_IDLE = 3'b001;

  typedef struct packed {
    logic [2:0]  flags;
    logic [65:0] data;
  } tagged_block_t;

  // Input stage
  logic          in_valid [2];
  tagged_block_t in_block [2];

  // Packing state
  logic          hold_valid;
  tagged_block_t hold_block;
  logic          discarding;
  logic          error_pending;
  logic          in_frame;
  logic          aligned_before;
  logic          seeking;
  logic [1:0]    drops_pending;

  // Placement
  logic [1:0]    capacity;
  logic [1:0]    used;
  logic          place_error;
  logic          pad_idle;
  logic          place [2];
  logic [1:0]    position [2];
  logic          next_discarding;
  logic          next_error_pending;
  logic          next_in_frame;
  logic          next_seeking;
  logic [1:0]    drop_events;
  logic          write;
  tagged_block_t slot [3];
  tagged_block_t error_block;
  tagged_block_t idle_block;

  // Classify a block
  function automatic logic [2:0] block_flags(input logic [65:0] block);
    logic control;
    logic [7:0] block_type;
    logic idle;
    logic start;
    logic terminate;
    logic error;
    control = block[1:0] == SYNC_CTRL;
    block_type = block[9:2];
    idle = control && block_type == TYPE_IDLE && block[65:10] == '0;
    start = control && block_type == TYPE_START;
    terminate = control && block_type inside {8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF};
    error = block == BLOCK_ERROR;
    return {terminate || error, start, idle};
  endfunction

  // Register and classify the incoming pair
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid[0] <= 1'b0;
      in_valid[1] <= 1'b0;
    end else begin
      in_valid[0] <= db_valid[0];
      in_valid[1] <= db_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (db_valid[k]) begin
        in_block[k] <= {block_flags(db_data[66*k +: 66]), db_data[66*k +: 66]};
      end
    end
  end

  // Apply the hunt, drop and overflow rules block by block
  // While learning, from each rise of rx_aligned until the stream is steady,
  // nothing is stored. From then on, blocks that belong inside a frame are
  // discarded until a block that can stand between packets or open one, so
  // the stream that alignment starts never joins the old one inside a frame.
  assign capacity = room ? 2'd3 : 2'd1;

  always_comb begin
    used = {1'b0, hold_valid};
    next_discarding = discarding;
    next_error_pending = error_pending;
    next_in_frame = in_frame;
    next_seeking = seeking;
    drop_events = '0;
    place_error = 1'b0;

    if (error_pending && used < capacity) begin
      place_error = 1'b1;
      used = used + 2'd1;
      next_error_pending = 1'b0;
    end

    for (int k = 0; k < 2; k++) begin
      place[k] = 1'b0;
      position[k] = used;
      if (in_valid[k] && learning) begin
        // Store nothing while the rules learn the stream's swing
      end else if (in_valid[k] && next_seeking && (in_block[k].data[1:0] == SYNC_DATA || in_block[k].flags[2])) begin
        // Discard the rest of a frame that began before alignment
      end else if (in_valid[k]) begin
        next_seeking = 1'b0;
        if (next_discarding) begin
          next_discarding = !in_block[k].flags[2];
          next_in_frame = !in_block[k].flags[2];
        end else if (in_block[k].flags[1] && drop_start) begin
          next_discarding = 1'b1;
          next_in_frame = 1'b1;
          drop_events = drop_events + 2'd1;
        end else if (used < capacity && !next_error_pending) begin
          place[k] = 1'b1;
          used = used + 2'd1;
          if (in_block[k].flags[1]) begin
            next_in_frame = 1'b1;
          end else if (in_block[k].flags[2]) begin
            next_in_frame = 1'b0;
          end
        end else if (next_in_frame || in_block[k].flags[1]) begin
          next_discarding = !in_block[k].flags[2];
          next_in_frame = !in_block[k].flags[2];
          next_error_pending = 1'b1;
          drop_events = drop_events + 2'd1;
        end
      end
    end

    // Pair a lone block with an idle while a dropped frame passes, so that it
    // does not wait in the hold register for the end of that frame
    pad_idle = used == 2'd1 && room && next_discarding && !next_error_pending;
    if (pad_idle) begin
      used = 2'd2;
    end
  end

  // Order the placed blocks: held, error, incoming, padding
  assign error_block = {FLAGS_ERROR, BLOCK_ERROR};
  assign idle_block = {FLAGS_IDLE, BLOCK_IDLE};
  assign write = used >= 2'd2;

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      if (hold_valid && s == 0) begin
        slot[s] = hold_block;
      end else if (pad_idle && s == 1) begin
        slot[s] = idle_block;
      end else if (place_error && s == int'(hold_valid)) begin
        slot[s] = error_block;
      end else if (place[0] && s == int'(position[0])) begin
        slot[s] = in_block[0];
      end else begin
        slot[s] = in_block[1];
      end
    end
  end

  // Write a full entry and hold the odd block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      discarding <= 1'b0;
      error_pending <= 1'b0;
      in_frame <= 1'b0;
      aligned_before <= 1'b0;
      seeking <= 1'b0;
      wr_en <= 1'b0;
      wr_addr <= '0;
    end else begin
      hold_valid <= used[0];
      error_pending <= next_error_pending;
      aligned_before <= rx_aligned;
      if ((rx_aligned && !aligned_before) || learning) begin
        discarding <= 1'b0;
        in_frame <= 1'b0;
        seeking <= 1'b1;
      end else begin
        discarding <= next_discarding;
        in_frame <= next_in_frame;
        seeking <= next_seeking;
      end
      wr_en <= write;
      if (wr_en) begin
        wr_addr <= wr_addr + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (used == 2'd1) begin
      hold_block <= slot[0];
    end else if (used == 2'd3) begin
      hold_block <= slot[2];
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      wr_data <= {slot[1].flags, slot[0].flags, slot[1].data, slot[0].data};
    end
  end

  assign commit = write;

  // Spread two drops in one cycle over two pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drops_pending <= '0;
      frame_dropped <= 1'b0;
    end else begin
      frame_dropped <= drops_pending != '0 || drop_events != '0;
      if (drops_pending + drop_events != '0) begin
        drops_pending <= drops_pending + drop_events - 2'd1;
      end
    end
  end

endmodule
