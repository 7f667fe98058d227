// Rate-matching FIFO head and idle deletion

module rm_compactor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         delete_enable,
  input  logic         entry_available,
  output logic         rd_en,
  output logic [4:0]   rd_addr,
  input  logic [137:0] rd_data,
  input  logic [1:0]   pop_count,
  output logic [131:0] head_data,
  output logic [3:0]   head_flags,
  output logic [3:0]   head_count
);

  localparam int QUEUE_BLOCKS = 8;

  // Frame flags: [0] start, [1] terminate or error
  typedef struct packed {
    logic [1:0]  frame;
    logic [65:0] data;
  } head_block_t;

  // Head queue
  head_block_t   queue [QUEUE_BLOCKS];
  logic [3:0]    count;
  logic          tail_idle;

  // Read pipeline
  logic          issued;
  logic          landing;
  head_block_t   arriving [2];
  logic [1:0]    arriving_idle;

  // Deletion and refill
  logic [3:0]    kept;
  logic [3:0]    supply;
  logic [3:0]    spare;
  // Keep the deletion decisions as nets, so that a late change to the
  // deletion rule can be patched in at one gate each
  (* keep *) logic delete_tail;
  (* keep *) logic delete_first;
  logic [3:0]    base;
  logic [3:0]    next_count;
  logic [3:0]    read_limit;
  head_block_t   shifted [QUEUE_BLOCKS];
  logic          queue_load;
  logic          queue_clk;

  // Entry from the RAM, flags idle, start and end for each block
  assign arriving[0] = {rd_data[134:133], rd_data[65:0]};
  assign arriving[1] = {rd_data[137:136], rd_data[131:66]};
  assign arriving_idle = {rd_data[135], rd_data[132]};

  // Count blocks left after the pop and those already promised
  assign kept = count - {2'b00, pop_count};
  assign supply = kept + {2'b00, landing, 1'b0} + {2'b00, issued, 1'b0};
  assign spare = supply >= 4'd4 ? supply - 4'd4 : 4'd0;

  // Delete idle blocks whose successor is in view
  // The tail waits for the next entry so that its successor is known, and a
  // deletion is taken only while at least four blocks stay queued or on their
  // way, because the RAM needs two cycles to refill the head.
  assign delete_tail = landing && delete_enable && tail_idle && kept != '0 && spare != '0;
  assign delete_first = landing && delete_enable && arriving_idle[0] && spare > {3'b000, delete_tail};

  // Append the arriving entry behind the surviving blocks
  assign base = kept - {3'b000, delete_tail};
  assign next_count = base + (landing ? (delete_first ? 4'd1 : 4'd2) : 4'd0);

  always_comb begin
    for (int i = 0; i < QUEUE_BLOCKS; i++) begin
      case (pop_count)
        2'd1: shifted[i] = queue[(i + 1) % QUEUE_BLOCKS];
        2'd2: shifted[i] = queue[(i + 2) % QUEUE_BLOCKS];
        default: shifted[i] = queue[i];
      endcase
      if (landing && !delete_first && i == int'(base)) begin
        shifted[i] = arriving[0];
      end else if (landing && i == int'(base) + int'(!delete_first)) begin
        shifted[i] = arriving[1];
      end
    end
  end

  // Read ahead while the queue and the reads in flight leave room
  // While deletion is enabled the queue is kept one entry deeper. At full
  // transfer rate the RAM only just keeps up, so without the extra entry a
  // deletion leaves too few blocks queued to allow another one.
  assign read_limit = delete_enable ? 4'd6 : 4'd5;
  assign rd_en = entry_available && next_count + {2'b00, issued, 1'b0} <= read_limit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= 1'b0;
      landing <= 1'b0;
      rd_addr <= '0;
      count <= '0;
      tail_idle <= 1'b0;
    end else begin
      issued <= rd_en;
      landing <= issued;
      count <= next_count;
      if (rd_en) begin
        rd_addr <= rd_addr + 5'd1;
      end
      if (landing) begin
        tail_idle <= arriving_idle[1];
      end
    end
  end

  // Clock the queue only when it moves
  assign queue_load = landing || pop_count != 2'd0;

  clk_gate u_queue_gate (
    .clk     (clk),
    .enable  (queue_load),
    .test_en (scan_en),
    .gclk    (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    for (int i = 0; i < QUEUE_BLOCKS; i++) begin
      queue[i] <= shifted[i];
    end
  end

  // Head pair
  assign head_data = {queue[1].data, queue[0].data};
  assign head_flags = {queue[1].frame, queue[0].frame};
  assign head_count = count;

endmodule
