// Codeword buffer and correction

module dec_buffer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [109:0] dw_data,
  input  logic         dw_valid,
  input  logic         dw_first,
  input  logic         dw_marker,
  input  logic         word_last,

  input  logic         pass_start,
  input  logic         pass_table,

  input  logic         fix_valid,
  input  logic         fix_table,
  input  logic [2:0]   fix_slot,
  input  logic [5:0]   fix_word,
  input  logic [3:0]   fix_symbol,
  input  logic [9:0]   fix_value,

  input  logic         verdict_early,
  input  logic         verdict_valid,
  input  logic         verdict_bad,
  input  logic [2:0]   verdict_count,
  input  logic [11:0]  verdict_lanes,

  output logic [109:0] cw_data,
  output logic         cw_valid,
  output logic         cw_first,
  output logic         cw_last,
  output logic         cw_marker,
  output logic         cw_bad,

  output logic         stat_valid,
  output logic         stat_uncorrectable,
  output logic [2:0]   stat_error_count,
  output logic [11:0]  stat_lane_errors
);

  localparam int SLOTS = 7;

  logic [7:0]   write_addr;
  logic [7:0]   open_base;

  logic [7:0]   desc_base [2];
  logic [1:0]   desc_marker;
  logic         desc_write;
  logic         desc_read;
  logic         desc_write_ptr;
  logic         desc_read_ptr;

  logic         reading;
  logic [5:0]   read_word;
  logic [7:0]   read_addr;
  logic         read_bad;
  logic         read_marker;
  logic         read_table;
  logic         next_table;

  logic         issue_valid;
  logic [7:0]   issue_addr;
  logic [5:0]   issue_word;

  logic [1:0]   bank_rd_en;
  logic [1:0]   bank_wr_en;
  logic [127:0] bank_rd_data [2];

  logic [SLOTS-1:0] table_valid [2];
  logic [5:0]   table_word [2][SLOTS];
  logic [3:0]   table_symbol [2][SLOTS];
  logic [9:0]   table_value [2][SLOTS];

  logic         stage1_valid;
  logic         stage1_first;
  logic         stage1_last;
  logic         stage1_bank;
  logic         stage1_marker;
  logic         stage1_table;
  logic [5:0]   stage1_word;
  logic [SLOTS-1:0] stage1_hit;

  logic         stage2_valid;
  logic         stage2_first;
  logic         stage2_last;
  logic         stage2_bank;
  logic         stage2_bad;
  logic         stage2_marker;
  logic         stage2_table;
  logic [SLOTS-1:0] stage2_hit;

  logic [109:0] read_data;
  logic [109:0] error_mask;

  // Write every word at the circular write address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_addr <= '0;
      open_base <= '0;
    end else if (dw_valid) begin
      write_addr <= write_addr + 8'd1;
      if (dw_first) begin
        open_base <= write_addr;
      end
    end
  end

  assign bank_wr_en[0] = dw_valid && !write_addr[7];
  assign bank_wr_en[1] = dw_valid && write_addr[7];

  // Four macros: two wide for 110 bits, two deep for 256 words
  for (genvar b = 0; b < 2; b++) begin : g_bank
    ram_2p_128x64 u_low (
      .clk     (clk),
      .rst_n   (rst_n),
      .wr_en   (bank_wr_en[b]),
      .wr_addr (write_addr[6:0]),
      .wr_data (dw_data[63:0]),
      .rd_en   (bank_rd_en[b]),
      .rd_addr (issue_addr[6:0]),
      .rd_data (bank_rd_data[b][63:0])
    );

    ram_2p_128x64 u_high (
      .clk     (clk),
      .rst_n   (rst_n),
      .wr_en   (bank_wr_en[b]),
      .wr_addr (write_addr[6:0]),
      .wr_data ({18'h0, dw_data[109:64]}),
      .rd_en   (bank_rd_en[b]),
      .rd_addr (issue_addr[6:0]),
      .rd_data (bank_rd_data[b][127:64])
    );
  end

  // Queue the base and marker flag of each complete codeword until its readout
  assign desc_write = word_last;
  assign desc_read = verdict_early;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_write_ptr <= 1'b0;
      desc_read_ptr <= 1'b0;
      desc_marker <= '0;
    end else begin
      if (desc_write) begin
        desc_write_ptr <= !desc_write_ptr;
        desc_marker[desc_write_ptr] <= dw_marker;
      end
      if (desc_read) begin
        desc_read_ptr <= !desc_read_ptr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (desc_write) begin
      desc_base[desc_write_ptr] <= open_base;
    end
  end

  // Read words 0 to 46 from two cycles before the verdict
  // Word 0 reaches the correction stage with the verdict, which then decides whether the
  // codeword is corrected or passed as received.
  assign issue_valid = verdict_early || reading;
  assign issue_addr = verdict_early ? desc_base[desc_read_ptr] : read_addr;
  assign issue_word = verdict_early ? 6'd0 : read_word;
  assign bank_rd_en[0] = issue_valid && !issue_addr[7];
  assign bank_rd_en[1] = issue_valid && issue_addr[7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_word <= '0;
      read_addr <= '0;
      read_marker <= 1'b0;
      read_table <= 1'b0;
      next_table <= 1'b0;
    end else if (issue_valid) begin
      read_word <= issue_word + 6'd1;
      read_addr <= issue_addr + 8'd1;
      reading <= (issue_word != 6'd46);
      if (verdict_early) begin
        read_marker <= desc_marker[desc_read_ptr];
        read_table <= next_table;
        next_table <= !next_table;
      end
    end
  end

  // Collect error values, two tables used in turn
  // A pass clears its table at its start. The table stays in use until the readout of its codeword ends.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_valid[0] <= '0;
      table_valid[1] <= '0;
    end else begin
      if (pass_start) begin
        table_valid[pass_table] <= '0;
      end
      if (fix_valid) begin
        table_valid[fix_table][fix_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fix_valid) begin
      table_word[fix_table][fix_slot] <= fix_word;
      table_symbol[fix_table][fix_slot] <= fix_symbol;
      table_value[fix_table][fix_slot] <= fix_value;
    end
  end

  // Match table entries to the word one cycle ahead of its data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_first <= 1'b0;
      stage1_last <= 1'b0;
    end else begin
      stage1_valid <= issue_valid;
      stage1_first <= issue_valid && (issue_word == 6'd0);
      stage1_last <= issue_valid && (issue_word == 6'd46);
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      stage1_bank <= issue_addr[7];
      stage1_word <= issue_word;
      stage1_marker <= verdict_early ? desc_marker[desc_read_ptr] : read_marker;
      stage1_table <= verdict_early ? next_table : read_table;
    end
  end

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      stage1_hit[j] = table_valid[stage1_table][j] && (table_word[stage1_table][j] == stage1_word);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_first <= 1'b0;
      stage2_last <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_first <= stage1_first;
      stage2_last <= stage1_last;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      stage2_bank <= stage1_bank;
      stage2_marker <= stage1_marker;
      stage2_table <= stage1_table;
      stage2_hit <= stage1_hit;
    end
  end

  // Hold the verdict for the words after word 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_bad <= 1'b0;
    end else if (verdict_valid) begin
      read_bad <= verdict_bad;
    end
  end

  assign stage2_bad = verdict_valid ? verdict_bad : read_bad;

  // Build the error mask of the word and correct it
  assign read_data = stage2_bank ? bank_rd_data[1][109:0] : bank_rd_data[0][109:0];

  always_comb begin
    error_mask = '0;
    for (int i = 0; i < 11; i++) begin
      for (int j = 0; j < SLOTS; j++) begin
        if (stage2_hit[j] && (table_symbol[stage2_table][j] == 4'(i))) begin
          error_mask[10*i +: 10] = error_mask[10*i +: 10] | table_value[stage2_table][j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cw_valid <= 1'b0;
      cw_first <= 1'b0;
      cw_last <= 1'b0;
      cw_marker <= 1'b0;
      cw_bad <= 1'b0;
    end else begin
      cw_valid <= stage2_valid;
      cw_first <= stage2_first;
      cw_last <= stage2_last;
      cw_marker <= stage2_valid && stage2_marker;
      cw_bad <= stage2_valid && stage2_bad;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      cw_data <= stage2_bad ? read_data : (read_data ^ error_mask);
    end
  end

  // Report the verdict one cycle before word 0 leaves
  assign stat_valid = verdict_valid;
  assign stat_uncorrectable = verdict_valid && verdict_bad;
  assign stat_error_count = verdict_valid ? verdict_count : 3'd0;
  assign stat_lane_errors = verdict_valid ? verdict_lanes : 12'd0;

endmodule
