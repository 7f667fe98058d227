// Statistics counter bank

module top_stats_bank #(
  parameter int AMOUNT_BITS = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear_busy,
  input  logic [5:0]  clear_address,

  input  logic [3:0]  offer_valid,
  input  logic [15:0] offer_offset,
  input  logic [4*AMOUNT_BITS-1:0] offer_amount,
  output logic [3:0]  offer_take,

  input  logic        host_read,
  input  logic [5:0]  host_address,
  output logic        host_valid,
  output logic [63:0] host_data
);

  logic [1:0]  last_port;
  logic [1:0]  granted_port;
  logic        granted;

  logic        issue_update;
  logic        issue_host;
  logic [5:0]  issue_address;
  logic [AMOUNT_BITS-1:0] issue_amount;

  logic        stage1_update;
  logic        stage1_host;
  logic [5:0]  stage1_address;
  logic [AMOUNT_BITS-1:0] stage1_amount;

  logic        stage2_update;
  logic        stage2_host;
  logic [5:0]  stage2_address;
  logic [AMOUNT_BITS-1:0] stage2_amount;
  logic        bypass_stage4;
  logic        bypass_written1;
  logic        bypass_written2;
  logic        match_stage4;
  logic        match_written1;
  logic        match_written2;
  logic        bypass_low_valid;
  logic [31:0] bypass_low;
  logic [31:0] bypass_low_next;
  logic [63:0] read_word;
  logic [31:0] low_base;
  logic [31:0] high_base;
  logic [31:0] low_sum;
  logic        low_carry;
  logic [8:0]  low_byte_sum;

  logic        stage3_update;
  logic [5:0]  stage3_address;
  logic [31:0] stage3_low;
  logic        stage3_carry;
  logic [31:0] stage3_high;
  logic [31:0] high_sum;
  logic        high_carry;

  logic        stage4_update;
  logic        stage4_write;
  logic [5:0]  stage4_address;
  logic [63:0] stage4_value;

  logic        written1_update;
  logic [5:0]  written1_address;
  logic [63:0] written1_value;
  logic [31:0] written2_high;

  // Grant round-robin from the port after the last one served
  // A host read takes the read port for its cycle, and a clear stops all grants.
  always_comb begin
    granted = 1'b0;
    granted_port = last_port;
    for (int step = 4; step >= 1; step--) begin
      if (offer_valid[2'(last_port + 2'(step))]) begin
        granted = 1'b1;
        granted_port = 2'(last_port + 2'(step));
      end
    end
    granted = granted & ~host_read & ~clear_busy;
  end

  always_comb begin
    offer_take = '0;
    offer_take[granted_port] = granted;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_port <= '0;
    end else if (granted) begin
      last_port <= granted_port;
    end
  end

  // Issue the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_update <= 1'b0;
      issue_host <= 1'b0;
    end else begin
      issue_update <= granted;
      issue_host <= host_read;
    end
  end

  always_ff @(posedge clk) begin
    if (host_read) begin
      issue_address <= host_address;
    end else begin
      issue_address <= {granted_port, offer_offset[4*granted_port +: 4]};
    end
    issue_amount <= offer_amount[AMOUNT_BITS*granted_port +: AMOUNT_BITS];
  end

  ram_2p_64x64 u_ram (
    .clk     (clk),
    .rst_n   (rst_n),
    .wr_en   (stage4_write),
    .wr_addr (stage4_address),
    .wr_data (stage4_value),
    .rd_en   (issue_update | issue_host),
    .rd_addr (issue_address),
    .rd_data (read_word)
  );

  // Stage 1, read in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_update <= 1'b0;
      stage1_host <= 1'b0;
    end else begin
      stage1_update <= issue_update & ~clear_busy;
      stage1_host <= issue_host;
    end
  end

  always_ff @(posedge clk) begin
    stage1_address <= issue_address;
    stage1_amount <= issue_amount;
  end

  // Find older updates that the read cannot see
  // The macro returns a word as it was two cycles before the read data arrives, so older updates issued two to four cycles earlier are still in the pipeline or just written. A port offers at most every second cycle, so the same counter is never issued in consecutive cycles.
  assign match_stage4 = stage3_update & (stage3_address == stage1_address);
  assign match_written1 = stage4_update & (stage4_address == stage1_address);
  assign match_written2 = written1_update & (written1_address == stage1_address);

  // Select the low half from the pipeline a cycle early
  // All three sources are registers already, so stage 2 is left with one select in front of its adder.
  always_comb begin
    if (match_stage4) begin
      bypass_low_next = stage3_low;
    end else if (match_written1) begin
      bypass_low_next = stage4_value[31:0];
    end else begin
      bypass_low_next = written1_value[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_update <= 1'b0;
      stage2_host <= 1'b0;
      bypass_stage4 <= 1'b0;
      bypass_written1 <= 1'b0;
      bypass_written2 <= 1'b0;
      bypass_low_valid <= 1'b0;
    end else begin
      stage2_update <= stage1_update & ~clear_busy;
      stage2_host <= stage1_host;
      bypass_stage4 <= match_stage4;
      bypass_written1 <= match_written1;
      bypass_written2 <= match_written2;
      bypass_low_valid <= match_stage4 | match_written1 | match_written2;
    end
  end

  always_ff @(posedge clk) begin
    stage2_address <= stage1_address;
    stage2_amount <= stage1_amount;
    bypass_low <= bypass_low_next;
  end

  // Stage 2, take the newest value of the counter
  assign low_base = bypass_low_valid ? bypass_low : read_word[31:0];

  always_comb begin
    if (bypass_stage4) begin
      high_base = stage4_value[63:32];
    end else if (bypass_written1) begin
      high_base = written1_value[63:32];
    end else if (bypass_written2) begin
      high_base = written2_high;
    end else begin
      high_base = read_word[63:32];
    end
  end

  // Add the low half
  // Only the lowest byte takes a full add. Each upper byte is incremented beside it and selected by its own carry, which keeps the path far shorter than a 32-bit ripple.
  assign low_byte_sum = {1'b0, low_base[7:0]} + 9'(stage2_amount);

  always_comb begin
    low_sum[7:0] = low_byte_sum[7:0];
    low_carry = low_byte_sum[8];
    for (int b = 1; b < 4; b++) begin
      low_sum[8*b +: 8] = low_carry ? low_base[8*b +: 8] + 8'd1 : low_base[8*b +: 8];
      low_carry = low_carry & (&low_base[8*b +: 8]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_update <= 1'b0;
    end else begin
      stage3_update <= stage2_update & ~clear_busy;
    end
  end

  always_ff @(posedge clk) begin
    stage3_address <= stage2_address;
    stage3_low <= low_sum;
    stage3_carry <= low_carry;
    stage3_high <= high_base;
  end

  // Stage 3, add the carry to the high half by bytes
  always_comb begin
    high_carry = stage3_carry;
    for (int b = 0; b < 4; b++) begin
      high_sum[8*b +: 8] = high_carry ? stage3_high[8*b +: 8] + 8'd1 : stage3_high[8*b +: 8];
      high_carry = high_carry & (&stage3_high[8*b +: 8]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage4_update <= 1'b0;
      stage4_write <= 1'b0;
    end else begin
      stage4_update <= stage3_update & ~clear_busy;
      stage4_write <= stage3_update | clear_busy;
    end
  end

  // Zero the counters during a clear
  always_ff @(posedge clk) begin
    if (clear_busy) begin
      stage4_address <= clear_address;
      stage4_value <= '0;
    end else begin
      stage4_address <= stage3_address;
      stage4_value <= {high_sum, stage3_low};
    end
  end

  // Keep the last two writes for the bypass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written1_update <= 1'b0;
    end else begin
      written1_update <= stage4_update & ~clear_busy;
    end
  end

  always_ff @(posedge clk) begin
    written1_address <= stage4_address;
    written1_value <= stage4_value;
    written2_high <= written1_value[63:32];
  end

  // Return host reads
  assign host_valid = stage2_host;
  assign host_data = read_word;

endmodule
