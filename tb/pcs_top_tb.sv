// Top-level testbench

`timescale 1ns/1ps

module pcs_top_tb;

  // Register map
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_SCRATCH     = 12'h004;
  localparam logic [11:0] ADDR_PORT_RESET  = 12'h008;
  localparam logic [11:0] ADDR_AM_SPACING  = 12'h00C;
  localparam logic [11:0] ADDR_RM_CTRL     = 12'h010;
  localparam logic [11:0] ADDR_PORT_STATUS = 12'h020;
  localparam logic [11:0] ADDR_CORE_STATUS = 12'h024;
  localparam logic [11:0] ADDR_INT_STATUS  = 12'h030;
  localparam logic [11:0] ADDR_INT_ENABLE  = 12'h034;
  localparam logic [11:0] ADDR_STAT_CTRL   = 12'h040;
  localparam logic [11:0] ADDR_COUNTER     = 12'h400;

  localparam logic [31:0] ID_VALUE = 32'h4D50_4353;

  // Counter numbers within a port
  localparam int CNT_CORRECTED     = 0;
  localparam int CNT_UNCORRECTABLE = 1;
  localparam int CNT_HISTOGRAM     = 2;
  localparam int CNT_DROPPED       = 10;
  localparam int CNT_SKEW          = 11;
  localparam int CNT_LANE          = 64;

  // Block formats
  localparam logic [65:0] BLOCK_IDLE  = {56'h0, 8'h1E, 2'b01};
  localparam logic [65:0] BLOCK_ERROR = {{8{7'h1E}}, 8'h1E, 2'b01};
  localparam logic [65:0] BLOCK_LOCAL_FAULT = {28'h0, 4'h0, 8'h01, 8'h00, 8'h00, 8'h4B, 2'b01};

  localparam logic [39:0] MARKER_PATTERN [4] = '{
    40'h97_3E_21_68_C1,
    40'h8E_62_8E_71_9D,
    40'hB4_A6_E8_4B_59,
    40'h6A_B2_7B_95_4D
  };

  localparam logic [7:0] TERMINATE_TYPES [8] = '{
    8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF
  };

  // Receive word rates, valid words per 16 cycles
  localparam int RATE_OFF   = 0;
  localparam int RATE_LINE  = 10;
  localparam int RATE_FAST  = 11;
  localparam int RATE_BURST = 13;
  localparam int RATE_FULL  = 16;

  // Decoder timing burst, sized to stay inside the deskew buffer at 48 cycles a codeword
  localparam int BURST_CODEWORDS = 16;

  // Error plan codes
  localparam int PLAN_UNCORRECTABLE = 8;
  localparam int PLAN_MARKER_LANE   = 100;
  localparam int PLAN_LANE_SEVEN    = 200;

  // Output checking modes: exact, underrun error blocks allowed, or blocks lost as well
  localparam int CHECK_STRICT   = 0;
  localparam int CHECK_UNDERRUN = 1;
  localparam int CHECK_LENIENT  = 2;

  // Port-reset grace in core cycles
  localparam int GRACE_CORE_RESET = 10;
  localparam int GRACE_PORT_RESET = 80;

  // Clocks and resets
  real core_period_ns = 0.9697;
  real fabric_period_ns = 4.0;

  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fabric_n = 1'b0;

  // Lanes
  logic [639:0] rx_data = '0;
  logic [15:0]  rx_valid = '0;
  logic [639:0] tx_data;
  logic [15:0]  tx_valid;
  logic [15:0]  tx_ready = '0;

  // AHB-Lite
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'b010;
  logic [2:0]   hburst = 3'b000;
  logic [3:0]   hprot = 4'b0011;
  logic [31:0]  hwdata = '0;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         irq;

  // Scan held off
  logic         scan_en = 1'b0;
  logic [35:0]  scan_in = '0;
  logic [35:0]  scan_out;

  assign hready = hreadyout;

  pcs_top dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .clk_fabric   (clk_fabric),
    .rst_fabric_n (rst_fabric_n),
    .rx_data      (rx_data),
    .rx_valid     (rx_valid),
    .tx_data      (tx_data),
    .tx_valid     (tx_valid),
    .tx_ready     (tx_ready),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hburst       (hburst),
    .hprot        (hprot),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .irq          (irq),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Run state

  string   test_name = "";
  string   next_runs [$];
  int      seed = 1;
  int      errors = 0;
  longint  core_cycle = 0;
  longint  fabric_cycle = 0;

  function automatic string response_name(input bit error);
    return error ? "ERROR" : "OKAY";
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %0.1f ns: %s", $realtime, message);
    end
  endtask

  // Generate each port's numbers from its own stream
  longint unsigned rng_state [5];

  function automatic int unsigned rand32(input int stream);
    longint unsigned x;
    x = rng_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    rng_state[stream] = x;
    return x[47:16];
  endfunction

  function automatic int rand_range(input int stream, input int low, input int high);
    return low + int'(rand32(stream) % (high - low + 1));
  endfunction

  task automatic seed_streams();
    for (int s = 0; s < 5; s++) begin
      rng_state[s] = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) << 8) ^ longint'(s * 7919 + 1);
      void'(rand32(s));
    end
  endtask

  // Clocks

  initial begin
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin
      $display("core clock period %0.4f ns", core_period_ns);
    end
    forever begin
      #(core_period_ns / 2.0) clk_core = ~clk_core;
    end
  end

  // Start the fabric clock off the core grid
  initial begin
    #1.37;
    forever begin
      #(fabric_period_ns / 2.0) clk_fabric = ~clk_fabric;
    end
  end

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge clk_fabric) begin
    fabric_cycle <= fabric_cycle + 1;
  end

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_fabric(input int cycles);
    repeat (cycles) @(posedge clk_fabric);
  endtask

  // GF(2^10) and RS(528,514)

  int gf_exp [2046];
  int gf_log [1024];
  int rs_generator [15];

  function automatic int gf_mul(input int a, input int b);
    if (a == 0 || b == 0) begin
      return 0;
    end
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  task automatic gf_setup();
    int value;
    value = 1;
    for (int i = 0; i < 1023; i++) begin
      gf_exp[i] = value;
      gf_exp[i + 1023] = value;
      gf_log[value] = i;
      value = value << 1;
      if (value >= 1024) begin
        value = (value ^ 32'h409) & 1023;
      end
    end
    gf_log[0] = 0;

    // Multiply out (x - a^i), i = 0 to 13, lowest degree first
    for (int j = 0; j < 15; j++) begin
      rs_generator[j] = 0;
    end
    rs_generator[0] = 1;
    for (int i = 0; i < 14; i++) begin
      for (int j = i + 1; j > 0; j--) begin
        rs_generator[j] = rs_generator[j - 1] ^ gf_mul(rs_generator[j], gf_exp[i]);
      end
      rs_generator[0] = gf_mul(rs_generator[0], gf_exp[i]);
    end
  endtask

  // Fill symbols 514 to 527 from symbols 0 to 513
  task automatic rs_encode(ref int symbols [528]);
    int remainder [14];
    int feedback;
    for (int j = 0; j < 14; j++) begin
      remainder[j] = 0;
    end
    for (int k = 0; k < 514; k++) begin
      feedback = symbols[k] ^ remainder[13];
      for (int j = 13; j > 0; j--) begin
        remainder[j] = remainder[j - 1] ^ gf_mul(feedback, rs_generator[j]);
      end
      remainder[0] = gf_mul(feedback, rs_generator[0]);
    end
    for (int i = 0; i < 14; i++) begin
      symbols[514 + i] = remainder[13 - i];
    end
  endtask

  function automatic bit rs_clean(ref int symbols [528]);
    int syndrome;
    for (int i = 0; i < 14; i++) begin
      syndrome = 0;
      for (int k = 0; k < 528; k++) begin
        syndrome = gf_mul(syndrome, gf_exp[i]) ^ symbols[k];
      end
      if (syndrome != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Transcoding

  function automatic logic [7:0] type_from_nibble(input logic [3:0] nibble);
    logic [7:0] types [16];
    types = '{8'h00, 8'h1E, 8'h2D, 8'h33, 8'h4B, 8'h55, 8'h66, 8'h78,
              8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF};
    return types[nibble];
  endfunction

  // Message bits of the codeword being built and of the one being checked
  bit build_bits [5140];
  bit check_bits [5140];

  task automatic put_build_bits(input int at, input logic [63:0] value, input int width);
    for (int i = 0; i < width; i++) begin
      build_bits[at + i] = value[i];
    end
  endtask

  function automatic logic [63:0] get_check_bits(input int at, input int width);
    logic [63:0] value;
    value = '0;
    for (int i = 0; i < width; i++) begin
      value[i] = check_bits[at + i];
    end
    return value;
  endfunction

  // Transcode four blocks into the 257 bits at message bit 'at'
  task automatic transcode(input int at, input logic [65:0] blocks [4]);
    int position;
    bit first_control;
    bit all_data;
    all_data = 1'b1;
    for (int i = 0; i < 4; i++) begin
      if (blocks[i][1:0] != 2'b10) begin
        all_data = 1'b0;
      end
    end
    build_bits[at] = all_data;
    if (all_data) begin
      for (int i = 0; i < 4; i++) begin
        put_build_bits(at + 1 + 64 * i, blocks[i][65:2], 64);
      end
      return;
    end
    position = at + 5;
    first_control = 1'b1;
    for (int i = 0; i < 4; i++) begin
      build_bits[at + 1 + i] = (blocks[i][1:0] == 2'b10);
      if (blocks[i][1:0] == 2'b10) begin
        put_build_bits(position, blocks[i][65:2], 64);
        position += 64;
      end else if (first_control) begin
        put_build_bits(position, {60'b0, blocks[i][9:6]}, 4);
        put_build_bits(position + 4, {8'b0, blocks[i][65:10]}, 56);
        position += 60;
        first_control = 1'b0;
      end else begin
        put_build_bits(position, blocks[i][65:2], 64);
        position += 64;
      end
    end
  endtask

  // Decode the 257 bits at message bit 'at'; return 1 when they are valid
  function automatic bit untranscode(input int at, output logic [65:0] blocks [4]);
    int position;
    bit first_control;
    logic [3:0] nibble;
    logic [63:0] payload;
    if (check_bits[at]) begin
      for (int i = 0; i < 4; i++) begin
        blocks[i] = {get_check_bits(at + 1 + 64 * i, 64), 2'b10};
      end
      return 1'b1;
    end
    if (get_check_bits(at + 1, 4) == 64'hF) begin
      return 1'b0;
    end
    position = at + 5;
    first_control = 1'b1;
    for (int i = 0; i < 4; i++) begin
      if (check_bits[at + 1 + i]) begin
        blocks[i] = {get_check_bits(position, 64), 2'b10};
        position += 64;
      end else if (first_control) begin
        nibble = 4'(get_check_bits(position, 4));
        if (nibble == 4'h0) begin
          return 1'b0;
        end
        payload = get_check_bits(position + 4, 56);
        blocks[i] = {payload[55:0], type_from_nibble(nibble), 2'b01};
        position += 60;
        first_control = 1'b0;
      end else begin
        blocks[i] = {get_check_bits(position, 64), 2'b01};
        position += 64;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit is_terminate(input logic [65:0] block);
    if (block[1:0] != 2'b01) begin
      return 1'b0;
    end
    foreach (TERMINATE_TYPES[i]) begin
      if (block[9:2] == TERMINATE_TYPES[i]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit is_start(input logic [65:0] block);
    return block[1:0] == 2'b01 && block[9:2] == 8'h78;
  endfunction

  // Traffic generator, one a port

  typedef struct packed {
    logic [39:0] word;
    int          codeword;
    bit          marker_word;
  } lane_entry_t;

  typedef struct packed {
    logic [65:0] block;
    int          codeword;
    int          frame;
    bit          first;
  } expected_t;

  lane_entry_t lane_queue [16][$];
  expected_t   expected_queue [4][$];

  bit      traffic_on [4];
  bit      pause_request [4];
  bit      stop_request [4];
  bit      paused [4];
  int      rx_rate [4];
  int      rx_phase [4];
  int      gen_spacing [4];
  int      gen_since_marker [4];
  int      gen_codeword [4];
  longint  gen_tag [4];
  int      gen_data_left [4];
  bit      gen_in_packet [4];
  int      gen_frame [4];
  int      block_frame [4];
  int      gen_gap [4];
  int      gen_tail_idles [4];
  int      gen_tail_target [4];
  int      gen_gap_max [4];
  int      gen_length_min [4];
  int      gen_length_max [4];
  int      frame_budget [4];
  int      frame_release [4];
  int      error_mode [4];
  int      error_plan [4][$];
  int      lane_delay [16];
  int      lane_shift [16];
  int      lane_source [16];
  int      marker_damage [16];
  int      lock_markers [16];
  logic [39:0] lane_previous [16];
  int      burst_target [4];
  int      burst_words [4];

  // Sent tallies: histogram bins 0 to 7, bin 8 uncorrectable
  bit      tally_on [4];
  int      sent_histogram [4][9];
  int      sent_lane_errors [4][4];
  int      sent_codewords [4];

  longint  input_time [4][int];
  longint  output_time [4][int];
  bit      uncorrectable_sent [4][int];

  function automatic logic [65:0] make_tagged(input int port, input logic [1:0] sync,
                                              input logic [7:0] block_type);
    logic [65:0] block;
    gen_tag[port]++;
    if (sync == 2'b10) begin
      block = {8'hD0 | 8'(port), gen_tag[port][55:0], 2'b10};
    end else begin
      block = {8'(port), gen_tag[port][47:0], block_type, 2'b01};

      // Skip the one tag that spells a local fault ordered set, which the checker takes as fill
      if (block == BLOCK_LOCAL_FAULT) begin
        gen_tag[port]++;
        block = {8'(port), gen_tag[port][47:0], block_type, 2'b01};
      end
    end
    return block;
  endfunction

  // Next 66-bit block of the port's stream; block_frame numbers its frame, -1 between packets
  function automatic logic [65:0] next_block(input int port, input bit codeword_start);
    block_frame[port] = gen_in_packet[port] ? gen_frame[port] : -1;
    if (gen_in_packet[port]) begin
      if (gen_data_left[port] > 0) begin
        gen_data_left[port]--;
        return make_tagged(port, 2'b10, 8'h00);
      end
      gen_in_packet[port] = 1'b0;
      gen_gap[port] = rand_range(port, 1, gen_gap_max[port]);
      gen_tail_idles[port] = 0;
      return make_tagged(port, 2'b01, TERMINATE_TYPES[rand_range(port, 0, 7)]);
    end
    if (pause_request[port]) begin
      gen_tail_idles[port]++;
      return BLOCK_IDLE;
    end
    if (frame_budget[port] == 0) begin
      return BLOCK_IDLE;
    end

    // Start at once at a codeword boundary so that each codeword leads with a numbered block
    if (codeword_start || gen_gap[port] == 0) begin
      gen_in_packet[port] = 1'b1;
      gen_frame[port]++;
      if (frame_budget[port] > 0) begin
        frame_budget[port]--;
      end
      block_frame[port] = gen_frame[port];
      gen_data_left[port] = rand_range(port, gen_length_min[port], gen_length_max[port]);
      return make_tagged(port, 2'b01, 8'h78);
    end
    gen_gap[port]--;
    if (rand_range(port, 0, 15) == 0) begin
      return make_tagged(port, 2'b01, 8'h4B);
    end
    return BLOCK_IDLE;
  endfunction

  // Symbol k of the marker group
  function automatic logic [9:0] marker_symbol(input int k);
    if (k / 4 < 4) begin
      return MARKER_PATTERN[k % 4][10 * (k / 4) +: 10];
    end
    return 10'h2AA ^ 10'(k % 4);
  endfunction

  task automatic inject_errors(input int port, input int count, input bit marker,
                               ref int symbols [528], ref int lane_errors [4]);
    int position;
    int low;
    bit taken [528];
    low = marker ? 132 : 0;
    for (int k = 0; k < 528; k++) begin
      taken[k] = 1'b0;
    end
    for (int e = 0; e < count; e++) begin
      do begin
        position = rand_range(port, low, 527);
      end while (taken[position]);
      taken[position] = 1'b1;
      symbols[position] = symbols[position] ^ rand_range(port, 1, 1023);
      lane_errors[position % 4]++;
    end
  endtask

  // Seven symbol errors, all on one lane
  task automatic inject_lane_errors(input int port, input int lane, input bit marker,
                                    ref int symbols [528], ref int lane_errors [4]);
    int position;
    bit taken [132];
    for (int j = 0; j < 132; j++) begin
      taken[j] = 1'b0;
    end
    for (int e = 0; e < 7; e++) begin
      do begin
        position = rand_range(port, marker ? 33 : 0, 131);
      end while (taken[position]);
      taken[position] = 1'b1;
      symbols[4 * position + lane] = symbols[4 * position + lane] ^ rand_range(port, 1, 1023);
    end
    lane_errors[lane] += 7;
  endtask

  task automatic build_codeword(input int port);
    logic [65:0]   blocks [80];
    int            frames [80];
    logic [65:0]   group [4];
    int            symbols [528];
    int            lane_errors [4];
    int            plan;
    int            count;
    int            base;
    int            transcoded;
    int            codeword;
    bit            marker;
    lane_entry_t   entry;
    expected_t     expected;

    codeword = gen_codeword[port];
    marker = (gen_since_marker[port] == 0);
    gen_since_marker[port]++;
    if (gen_since_marker[port] >= gen_spacing[port]) begin
      gen_since_marker[port] = 0;
    end

    // Release counted frames at the start of a codeword without markers
    if (frame_release[port] > 0 && !marker && !gen_in_packet[port]) begin
      frame_budget[port] = frame_release[port];
      frame_release[port] = 0;
    end

    for (int i = 0; i < 5140; i++) begin
      build_bits[i] = 1'b0;
    end

    // Lay the marker group over symbols 0 to 127
    if (marker) begin
      for (int k = 0; k < 128; k++) begin
        put_build_bits(10 * k, 64'(marker_symbol(k)), 10);
      end
    end

    // Transcode the blocks
    base = marker ? 1285 : 0;
    transcoded = marker ? 15 : 20;
    for (int b = 0; b < transcoded; b++) begin
      for (int i = 0; i < 4; i++) begin
        blocks[4 * b + i] = next_block(port, b == 0 && i == 0);
        frames[4 * b + i] = block_frame[port];
      end
      for (int i = 0; i < 4; i++) begin
        group[i] = blocks[4 * b + i];
      end
      transcode(base + 257 * b, group);
    end

    // Encode
    for (int k = 0; k < 514; k++) begin
      symbols[k] = 0;
      for (int i = 0; i < 10; i++) begin
        symbols[k] |= int'(build_bits[10 * k + i]) << i;
      end
    end
    rs_encode(symbols);

    // Corrupt as planned
    for (int n = 0; n < 4; n++) begin
      lane_errors[n] = 0;
    end
    plan = -1;
    if (error_plan[port].size() > 0) begin
      plan = error_plan[port].pop_front();
    end
    if (plan < 0) begin
      count = 0;
      if (error_mode[port] == 1 && rand_range(port, 0, 1) == 1) begin
        count = rand_range(port, 1, 7);
      end
      inject_errors(port, count, marker, symbols, lane_errors);
    end else if (plan == PLAN_UNCORRECTABLE) begin
      count = 8;
      inject_errors(port, 11, marker, symbols, lane_errors);
    end else if (plan >= PLAN_LANE_SEVEN) begin
      count = 7;
      inject_lane_errors(port, plan - PLAN_LANE_SEVEN, marker, symbols, lane_errors);
    end else if (plan >= PLAN_MARKER_LANE) begin
      count = 1;
      symbols[plan - PLAN_MARKER_LANE] = symbols[plan - PLAN_MARKER_LANE] ^ 32'h155;
      lane_errors[plan - PLAN_MARKER_LANE]++;
    end else begin
      count = plan;
      inject_errors(port, count, marker, symbols, lane_errors);
    end

    // Tally what the statistics engine must see
    if (tally_on[port]) begin
      sent_codewords[port]++;
      sent_histogram[port][count]++;
      if (count < 8) begin
        for (int n = 0; n < 4; n++) begin
          sent_lane_errors[port][n] += lane_errors[n];
        end
      end
    end
    uncorrectable_sent[port][codeword] = (count == 8);

    // Queue the blocks that must leave
    for (int b = 0; b < 4 * transcoded; b++) begin
      expected.codeword = codeword;
      expected.first = (b == 0);
      expected.frame = (count == 8) ? -1 : frames[b];
      if (count == 8) begin
        expected.block = BLOCK_ERROR;
        expected_queue[port].push_back(expected);
      end else if (blocks[b] != BLOCK_IDLE) begin
        expected.block = blocks[b];
        expected_queue[port].push_back(expected);
      end
    end

    // Distribute symbol 16w + 4j + n to word w of lane n
    for (int n = 0; n < 4; n++) begin
      for (int w = 0; w < 33; w++) begin
        for (int j = 0; j < 4; j++) begin
          entry.word[10 * j +: 10] = 10'(symbols[16 * w + 4 * j + n]);
        end
        entry.codeword = (w == 0) ? codeword : -1;
        entry.marker_word = marker && (w == 0);
        lane_queue[4 * port + n].push_back(entry);
      end
    end
    gen_codeword[port]++;
  endtask

  // Drive the receive lanes between core edges
  always @(negedge clk_core) begin
    for (int p = 0; p < 4; p++) begin
      bit take;
      lane_entry_t entry;
      logic [39:0] word;
      logic [79:0] shifted;
      int source;

      // Keep a codeword ahead; stop only before a marker codeword, where every lane's bits
      // since its first marker fill whole 64-bit deskew entries at a spacing of 8
      while (traffic_on[p] && !paused[p] && lane_queue[4 * p].size() < 40) begin
        if (stop_request[p] && !gen_in_packet[p] && gen_tail_idles[p] >= gen_tail_target[p] &&
            gen_since_marker[p] == 0) begin
          paused[p] = 1'b1;
        end else begin
          build_codeword(p);
        end
      end

      // Start a burst at the target codeword
      if (burst_target[p] >= 0 && lane_queue[4 * p].size() > 0 &&
          lane_queue[4 * p][0].codeword == burst_target[p]) begin
        burst_target[p] = -1;
        burst_words[p] = BURST_CODEWORDS * 33;
        rx_rate[p] = RATE_BURST;
      end

      // Pace the words
      take = 1'b0;
      if (traffic_on[p]) begin
        rx_phase[p] += rx_rate[p];
        if (rx_phase[p] >= 16) begin
          rx_phase[p] -= 16;
          take = 1'b1;
        end
      end
      if (take && burst_words[p] > 0) begin
        burst_words[p]--;
        if (burst_words[p] == 0) begin
          rx_rate[p] = RATE_LINE;
        end
      end

      for (int n = 0; n < 4; n++) begin
        source = lane_source[4 * p + n];
        rx_valid[4 * p + n] = 1'b0;
        if (take && (lane_delay[source] > 0 || lane_queue[source].size() > 0)) begin
          if (lane_delay[source] > 0) begin
            lane_delay[source]--;
            word = '0;
          end else begin
            entry = lane_queue[source].pop_front();
            word = entry.word;
            if (entry.marker_word && marker_damage[source] > 0) begin
              marker_damage[source]--;
              word = word ^ 40'h00_0F_F0_0F_00;
            end else if (entry.marker_word && source == 4 * p + n) begin
              lock_markers[4 * p + n]++;
            end
            if (entry.codeword >= 0 && n == 0) begin
              input_time[p][entry.codeword] = core_cycle + 1;
            end
          end
          shifted = {word, lane_previous[source]} >> (40 - lane_shift[source]);
          rx_data[160 * p + 40 * n +: 40] = (lane_shift[source] == 0) ? word : shifted[39:0];
          lane_previous[source] = word;
          rx_valid[4 * p + n] = 1'b1;
        end
      end
    end
  end

  // Transmit-side pacing

  int  tx_rate [4];
  int  tx_phase [4];
  bit  tx_lane_hold [16];

  // SerDes buffer of each transmit lane, drained at tx_rate
  // tx_ready falls when the buffer holds serdes_depth words and rises again once it has drained to
  // serdes_raise. A depth of 0 paces tx_ready evenly at tx_rate.
  int  serdes_depth [4];
  int  serdes_raise [4];
  int  serdes_level [16];
  bit  serdes_open [16];
  int  serdes_taken [16];

  always @(posedge clk_core) begin
    for (int i = 0; i < 16; i++) begin
      if (tx_valid[i] && tx_ready[i]) begin
        serdes_taken[i]++;
      end
    end
  end

  always @(negedge clk_core) begin
    for (int p = 0; p < 4; p++) begin
      bit give;
      give = 1'b0;
      tx_phase[p] += tx_rate[p];
      if (tx_phase[p] >= 16) begin
        tx_phase[p] -= 16;
        give = 1'b1;
      end
      for (int n = 0; n < 4; n++) begin
        if (serdes_depth[p] > 0) begin
          // Fill and drain the buffer, then apply its hysteresis
          serdes_level[4 * p + n] += serdes_taken[4 * p + n];
          if (give && serdes_level[4 * p + n] > 0) begin
            serdes_level[4 * p + n]--;
          end
          if (serdes_level[4 * p + n] >= serdes_depth[p]) begin
            serdes_open[4 * p + n] = 1'b0;
          end else if (serdes_level[4 * p + n] <= serdes_raise[p]) begin
            serdes_open[4 * p + n] = 1'b1;
          end
          tx_ready[4 * p + n] = serdes_open[4 * p + n] && !tx_lane_hold[4 * p + n];
        end else begin
          tx_ready[4 * p + n] = give && !tx_lane_hold[4 * p + n];
        end
        serdes_taken[4 * p + n] = 0;
      end
    end
  end

  // Output checker, one a port

  typedef struct packed {
    logic [39:0] word;
    longint      stamp;
  } out_entry_t;

  out_entry_t out_queue [16][$];

  bit      port_held [4];
  int      held_cycles [4];
  int      held_grace [4];
  int      check_mode [4];
  bit      synced [4];
  bit      out_in_packet [4];
  bit      out_first_codeword [4];
  int      out_since_marker [4];
  int      out_codewords [4];
  int      out_markers [4];
  int      spacing_check [4];
  int      last_spacing [4];
  int      extra_errors [4];
  int      skipped_blocks [4];
  int      lost_frames [4];
  int      last_lost_frame [4];
  int      garbage_blocks [4];
  int      mismatches [4];
  int      blocks_matched [4];
  int      lane_words [16];
  bit      latency_on [4];
  int      latency_worst [4];
  int      latency_count [4];
  longint  marker_starts [4][$];
  longint  marker_spans [4][$];
  bit      tx_stalled_prev [16];

  // Link state of each transmit stream for the local fault rule
  localparam int LINK_RESET = 0;
  localparam int LINK_DOWN  = 1;
  localparam int LINK_UP    = 2;
  localparam longint NEVER  = 64'h7FFF_FFFF_FFFF_FFFF;

  int      link_state [4];
  bit      link_rising [4];
  int      link_boundary [4];
  longint  first_aligned [4];
  bit      fall_pending [4];
  longint  fall_cycle [4];
  int      fall_boundary [4];
  bit      loss_seen [4];
  int      out_blocks [4];
  int      fault_blocks [4];
  int      faults_before_loss [4];
  int      link_losses [4];
  bit      hunt_after [4];
  int      hunted_blocks [4];

  task automatic reset_checker(input int port);
    for (int n = 0; n < 4; n++) begin
      out_queue[4 * port + n].delete();
      lane_words[4 * port + n] = 0;
    end
    synced[port] = 1'b0;
    out_in_packet[port] = 1'b0;
    out_first_codeword[port] = 1'b1;
    out_since_marker[port] = 0;
    out_blocks[port] = 0;
  endtask

  // Link down after a port reset
  task automatic reset_link(input int port);
    link_state[port] = LINK_RESET;
    link_rising[port] = 1'b0;
    link_boundary[port] = 0;
    first_aligned[port] = NEVER;
    fall_pending[port] = 1'b0;
    loss_seen[port] = 1'b1;
    hunt_after[port] = 1'b0;
    for (int n = 0; n < 4; n++) begin
      lock_markers[4 * port + n] = 0;
    end
  endtask

  // Take the link down from the moment the stimulus starts to break alignment. The port's own
  // fall is not visible, so the link stays down until PORT_STATUS has shown the loss.
  task automatic expect_alignment_loss(input logic [3:0] mask);
    for (int p = 0; p < 4; p++) begin
      if (mask[p]) begin
        link_losses[p]++;
        faults_before_loss[p] = fault_blocks[p];
        loss_seen[p] = 1'b0;
        if (!fall_pending[p]) begin
          fall_pending[p] = 1'b1;
          fall_cycle[p] = core_cycle;
        end
        fall_boundary[p] = 32'h7FFF_FFFF;
        if (link_state[p] == LINK_DOWN) begin
          link_boundary[p] = 32'h7FFF_FFFF;
          link_rising[p] = 1'b0;
        end
      end
    end
  endtask

  // Set the codeword that can bring the link up again once PORT_STATUS shows the port not
  // aligned. Only codewords whose first lane word enters after the real fall can be decoded
  // after realignment, and the poll comes later than the fall, so the boundary errs late. The
  // 16-cycle margin covers the lane word on its way to the aligner.
  task automatic note_alignment_loss(input int port);
    int codeword;
    int boundary;
    loss_seen[port] = 1'b1;
    boundary = 0;
    if (input_time[port].last(codeword)) begin
      boundary = codeword + 1;
      do begin
        if (input_time[port][codeword] < core_cycle - 16) begin
          break;
        end
        boundary = codeword;
      end while (input_time[port].prev(codeword));
    end
    if (fall_pending[port]) begin
      fall_boundary[port] = boundary;
    end else if (link_state[port] == LINK_DOWN) begin
      link_boundary[port] = boundary;
    end
  endtask

  // Poll PORT_STATUS until every port in the mask has read not aligned after the stimulus broke it
  task automatic wait_alignment_lost(input logic [3:0] mask, input int limit_cycles, input string what);
    logic [31:0] status;
    bit done;
    longint start;
    start = fabric_cycle;
    do begin
      reg_read(ADDR_PORT_STATUS, status);
      done = 1'b1;
      for (int p = 0; p < 4; p++) begin
        if (mask[p] && !loss_seen[p]) begin
          if (status[8 * p + 4] == 1'b0) begin
            note_alignment_loss(p);
          end else begin
            done = 1'b0;
          end
        end
      end
      if (!done) begin
        wait_fabric(4);
      end
    end while (!done && fabric_cycle - start < longint'(limit_cycles));
    for (int p = 0; p < 4; p++) begin
      if (mask[p] && !loss_seen[p]) begin
        fail($sformatf("%s: port %0d never read not aligned in %0d fabric cycles", what, p, limit_cycles));
      end
    end
  endtask

  // Every loss of alignment the stimulus caused must be followed by local fault ordered sets
  task automatic expect_local_faults(input logic [3:0] mask, input string what);
    for (int p = 0; p < 4; p++) begin
      if (mask[p] && fault_blocks[p] <= faults_before_loss[p]) begin
        fail($sformatf("%s: port %0d sent no local fault ordered set after losing alignment", what, p));
      end
    end
  endtask

  // Data, terminate and error blocks
  function automatic bit is_fragment(input logic [65:0] block);
    return block[1:0] == 2'b10 || is_terminate(block) || block == BLOCK_ERROR;
  endfunction

  // Position of a block in the expected queue, or -1
  function automatic int find_expected(input int port, input logic [65:0] block);
    for (int i = 0; i < expected_queue[port].size(); i++) begin
      if (expected_queue[port][i].block == block) begin
        return i;
      end
    end
    return -1;
  endfunction

  // Pass over a block that never left and count each frame that lost blocks once
  task automatic skip_expected(input int port);
    expected_t lost;
    lost = expected_queue[port].pop_front();
    skipped_blocks[port]++;
    if (lost.frame >= 0 && lost.frame != last_lost_frame[port]) begin
      lost_frames[port]++;
      last_lost_frame[port] = lost.frame;
    end
  endtask

  task automatic check_received(input int port, input logic [65:0] block, input longint stamp);
    expected_t front;
    bit unique_block;
    int position;

    // Track packets as they leave
    if (block == BLOCK_IDLE) begin
      if (out_in_packet[port]) begin
        fail($sformatf("port %0d: idle block inside a packet", port));
      end
      return;
    end
    if (is_start(block)) begin
      out_in_packet[port] = 1'b1;
    end else if (is_terminate(block) || block == BLOCK_ERROR) begin
      out_in_packet[port] = 1'b0;
    end
    unique_block = (block != BLOCK_ERROR);

    // Find the first block after a restart
    if (!synced[port]) begin
      if (!unique_block) begin
        return;
      end
      position = find_expected(port, block);
      if (position < 0) begin
        if (check_mode[port] == CHECK_LENIENT) begin
          garbage_blocks[port]++;
        end else begin
          fail($sformatf("port %0d: block %h was never sent", port, block));
        end
        return;
      end
      repeat (position) void'(expected_queue[port].pop_front());
      synced[port] = 1'b1;
    end

    // Pass over the rest of a frame that an underrun cut, since the hunt discards it
    if (hunt_after[port]) begin
      hunt_after[port] = 1'b0;
      while (expected_queue[port].size() > 0 && is_fragment(expected_queue[port][0].block)) begin
        void'(expected_queue[port].pop_front());
        hunted_blocks[port]++;
      end
    end

    if (expected_queue[port].size() == 0) begin
      fail($sformatf("port %0d: block %h left ahead of its input", port, block));
      return;
    end

    // Allow what the mode allows: underrun error blocks, then lost and unknown blocks
    front = expected_queue[port][0];
    if (front.block != block && check_mode[port] != CHECK_STRICT && !unique_block) begin
      extra_errors[port]++;
      hunt_after[port] = (check_mode[port] == CHECK_UNDERRUN);
      return;
    end
    if (front.block != block) begin
      if (check_mode[port] != CHECK_LENIENT) begin
        mismatches[port]++;
        fail($sformatf("port %0d: block %h left where %h of codeword %0d was due",
                       port, block, front.block, front.codeword));
        synced[port] = 1'b0;
        return;
      end
      position = find_expected(port, block);
      if (position < 0) begin
        garbage_blocks[port]++;
        return;
      end
      repeat (position) skip_expected(port);
      front = expected_queue[port][0];
    end
    void'(expected_queue[port].pop_front());
    blocks_matched[port]++;
    if (link_state[port] == LINK_DOWN && front.codeword >= link_boundary[port]) begin
      link_rising[port] = 1'b1;
    end

    // Measure from symbol 0 in to the first bit of the codeword's first block out
    if (front.first) begin
      output_time[port][front.codeword] = stamp;
      if (latency_on[port] && input_time[port].exists(front.codeword)) begin
        latency_count[port]++;
        if (int'(stamp - input_time[port][front.codeword]) > latency_worst[port]) begin
          latency_worst[port] = int'(stamp - input_time[port][front.codeword]);
        end
      end
    end
  endtask

  // Check fill blocks against the link state and received blocks against the expected stream. A
  // pair starts at an even block position, and the pair that brings the link up can end in a
  // local fault ordered set.
  task automatic check_block(input int port, input logic [65:0] block, input longint stamp);
    bit pair_end;

    // Take a loss of alignment from the first group sent after it
    if (fall_pending[port] && stamp >= fall_cycle[port]) begin
      fall_pending[port] = 1'b0;
      link_state[port] = LINK_DOWN;
      link_boundary[port] = fall_boundary[port];
      link_rising[port] = 1'b0;
    end
    pair_end = out_blocks[port][0];
    out_blocks[port]++;

    if (block == BLOCK_LOCAL_FAULT) begin
      fault_blocks[port]++;
      if (out_in_packet[port]) begin
        fail($sformatf("port %0d: local fault ordered set inside a packet", port));
      end
      if (link_state[port] == LINK_UP) begin
        fail($sformatf("port %0d: local fault ordered set with the link up", port));
      end
    end else if (link_state[port] == LINK_RESET && block == BLOCK_IDLE && stamp < first_aligned[port]) begin
      fail($sformatf("port %0d: idle block before the port aligned, where a local fault ordered set was due", port));
    end else begin
      if (link_state[port] == LINK_RESET) begin
        if (!link_rising[port] && is_fragment(block)) begin
          fail($sformatf("port %0d: block %h from inside a frame leaves first after reset", port, block));
        end
        link_rising[port] = 1'b1;
      end
      check_received(port, block, stamp);
    end

    // Bring the link up after the pair that carried a received block
    if (pair_end && link_rising[port]) begin
      link_state[port] = LINK_UP;
      link_rising[port] = 1'b0;
    end
  endtask

  task automatic check_codeword(input int port);
    int          symbols [528];
    longint      stamps [4][33];
    logic [65:0] blocks [4];
    out_entry_t  entry;
    bit          marker;
    int          base;
    int          transcoded;
    int          symbol;

    for (int n = 0; n < 4; n++) begin
      for (int w = 0; w < 33; w++) begin
        entry = out_queue[4 * port + n].pop_front();
        stamps[n][w] = entry.stamp;
        for (int j = 0; j < 4; j++) begin
          symbols[16 * w + 4 * j + n] = int'(entry.word[10 * j +: 10]);
        end
      end
    end
    out_codewords[port]++;

    if (!rs_clean(symbols)) begin
      fail($sformatf("port %0d: transmitted codeword %0d fails its parity", port, out_codewords[port]));
    end

    // Recognise the marker group
    marker = 1'b1;
    for (int k = 0; k < 128; k++) begin
      if (symbols[k] != int'(marker_symbol(k))) begin
        marker = 1'b0;
      end
    end
    if (marker && symbols[128][4:0] != 5'b0) begin
      fail($sformatf("port %0d: marker codeword with bits of symbol 128 set", port));
    end

    // Check the marker spacing
    if (out_first_codeword[port] && !marker) begin
      fail($sformatf("port %0d: first codeword after reset carries no marker", port));
    end
    if (marker) begin
      out_markers[port]++;
      if (!out_first_codeword[port]) begin
        last_spacing[port] = out_since_marker[port];
        if (spacing_check[port] > 0 && out_since_marker[port] != spacing_check[port]) begin
          fail($sformatf("port %0d: transmit markers %0d codewords apart, %0d expected",
                         port, out_since_marker[port], spacing_check[port]));
        end
      end
      out_since_marker[port] = 1;
      marker_starts[port].push_back(stamps[0][0]);
      marker_spans[port].push_back(stamps[0][8] - stamps[0][0]);
    end else begin
      out_since_marker[port]++;
      if (spacing_check[port] > 0 && out_since_marker[port] > spacing_check[port] && !out_first_codeword[port]) begin
        fail($sformatf("port %0d: transmit marker missing after %0d codewords",
                       port, out_since_marker[port] - 1));
        out_since_marker[port] = 1;
      end
    end
    out_first_codeword[port] = 1'b0;

    // Unpack the message
    for (int k = 0; k < 514; k++) begin
      for (int i = 0; i < 10; i++) begin
        check_bits[10 * k + i] = symbols[k][i];
      end
    end
    base = marker ? 1285 : 0;
    transcoded = marker ? 15 : 20;
    for (int b = 0; b < transcoded; b++) begin
      if (!untranscode(base + 257 * b, blocks)) begin
        fail($sformatf("port %0d: transmitted 257-bit block %0d does not decode", port, b));
        continue;
      end
      symbol = (base + 257 * b) / 10;
      for (int i = 0; i < 4; i++) begin
        check_block(port, blocks[i], stamps[symbol % 4][symbol / 16]);
      end
    end
  endtask

  always @(posedge clk_core) begin
    for (int p = 0; p < 4; p++) begin
      out_entry_t entry;
      int most;
      int least;

      // Each lane locks at its second marker, so the port cannot align before all four have entered
      if (port_held[p]) begin
        reset_link(p);
      end else if (first_aligned[p] == NEVER && lock_markers[4 * p] >= 2 && lock_markers[4 * p + 1] >= 2 &&
                   lock_markers[4 * p + 2] >= 2 && lock_markers[4 * p + 3] >= 2) begin
        first_aligned[p] = core_cycle;
      end

      // Hold the checker while the port is in reset
      if (port_held[p]) begin
        held_cycles[p]++;
        if (held_cycles[p] > held_grace[p] && tx_valid[4 * p +: 4] != 4'b0) begin
          fail($sformatf("port %0d: tx_valid %b while the port is in reset", p, tx_valid[4 * p +: 4]));
        end
        for (int n = 0; n < 4; n++) begin
          if (held_cycles[p] > held_grace[p] && tx_data[160 * p + 40 * n +: 40] !== 40'd0) begin
            fail($sformatf("port %0d lane %0d: tx_data %h while the port is in reset", p, n, tx_data[160 * p + 40 * n +: 40]));
          end
        end
        reset_checker(p);
      end else begin
        held_cycles[p] = 0;
        for (int n = 0; n < 4; n++) begin
          if (tx_valid[4 * p + n] && tx_ready[4 * p + n]) begin
            entry.word = tx_data[160 * p + 40 * n +: 40];
            entry.stamp = core_cycle + 1;
            out_queue[4 * p + n].push_back(entry);
            lane_words[4 * p + n]++;
          end
        end

        // Lanes run in step
        most = lane_words[4 * p];
        least = lane_words[4 * p];
        for (int n = 1; n < 4; n++) begin
          if (lane_words[4 * p + n] > most) most = lane_words[4 * p + n];
          if (lane_words[4 * p + n] < least) least = lane_words[4 * p + n];
        end
        if (most - least > 16) begin
          fail($sformatf("port %0d: transmit lanes %0d words apart", p, most - least));
          reset_checker(p);
        end

        while (out_queue[4 * p].size() >= 33 && out_queue[4 * p + 1].size() >= 33 &&
               out_queue[4 * p + 2].size() >= 33 && out_queue[4 * p + 3].size() >= 33) begin
          check_codeword(p);
        end
      end

      // A lane word stays valid until it transfers
      for (int n = 0; n < 4; n++) begin
        if (rst_core_n && !port_held[p] && tx_stalled_prev[4 * p + n] && !tx_valid[4 * p + n]) begin
          fail($sformatf("port %0d lane %0d: tx_valid fell without a transfer", p, n));
        end
        tx_stalled_prev[4 * p + n] = tx_valid[4 * p + n] && !tx_ready[4 * p + n];
      end
    end
  end

  // Unknown outputs after reset

  bit  core_checks_on = 1'b0;
  bit  fabric_checks_on = 1'b0;

  always @(posedge clk_core) begin
    if (core_checks_on) begin
      if ($isunknown(tx_valid)) begin
        fail("tx_valid unknown");
      end
      for (int i = 0; i < 16; i++) begin
        if (tx_valid[i] === 1'b1 && $isunknown(tx_data[40 * i +: 40])) begin
          fail($sformatf("tx_data of lane %0d unknown while valid", i));
        end
      end
      if ($isunknown(scan_out)) begin
        fail("scan_out unknown");
      end
    end
  end

  // AHB-Lite master

  typedef struct packed {
    bit          write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
    logic [1:0]  trans;
    bit          select;
    int          idle_before;
    logic [31:0] rdata;
    bit          error;
    int          waits;
    bit          done;
    longint      ended_ps;
  } transfer_t;

  transfer_t transfers [$];
  bit        bus_abandoned = 1'b0;
  bit        bus_hung = 1'b0;

  function automatic transfer_t make_transfer(input bit write, input logic [11:0] addr,
                                              input logic [31:0] wdata);
    transfer_t t;
    t = '0;
    t.write = write;
    t.addr = addr;
    t.size = 3'b010;
    t.wdata = wdata;
    t.trans = 2'b10;
    t.select = 1'b1;
    return t;
  endfunction

  task automatic drive_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    haddr = 12'(rand32(4));
    hsize = 3'b010;
    hburst = 3'(rand32(4));
    hprot = 4'(rand32(4));
  endtask

  // Run the queued transfers with overlapped address and data phases; call just after a negedge
  task automatic run_transfers();
    int next;
    int address_phase;
    int data_phase;
    int gap;
    next = 0;
    address_phase = -1;
    data_phase = -1;
    gap = (transfers.size() > 0) ? transfers[0].idle_before : 0;
    bus_abandoned = 1'b0;
    forever begin
      if (address_phase < 0 && next < transfers.size()) begin
        if (gap > 0) begin
          gap--;
        end else begin
          address_phase = next;
          next++;
        end
      end
      if (address_phase >= 0) begin
        hsel = transfers[address_phase].select;
        haddr = transfers[address_phase].addr;
        htrans = transfers[address_phase].trans;
        hwrite = transfers[address_phase].write;
        hsize = transfers[address_phase].size;
        hburst = 3'(rand32(4));
        hprot = 4'(rand32(4));
      end else begin
        drive_idle();
      end
      if (data_phase >= 0 && transfers[data_phase].write) begin
        hwdata = transfers[data_phase].wdata;
      end else begin
        hwdata = rand32(4);
      end

      @(posedge clk_fabric);
      if (!rst_fabric_n) begin
        bus_abandoned = 1'b1;
        break;
      end
      if (hready) begin
        if (data_phase >= 0) begin
          transfers[data_phase].rdata = hrdata;
          transfers[data_phase].error = hresp;
          transfers[data_phase].done = 1'b1;
          transfers[data_phase].ended_ps = longint'($realtime * 1000.0);
          if (!transfers[data_phase].write && !hresp && $isunknown(hrdata)) begin
            fail($sformatf("hrdata unknown reading %h", transfers[data_phase].addr));
          end
        end
        data_phase = -1;
        if (address_phase >= 0) begin
          if (transfers[address_phase].select && transfers[address_phase].trans[1]) begin
            data_phase = address_phase;
          end else begin
            transfers[address_phase].done = 1'b1;
          end
          address_phase = -1;
          if (next < transfers.size()) begin
            gap = transfers[next].idle_before;
          end
        end
      end else if (data_phase >= 0) begin
        transfers[data_phase].waits++;
        if (transfers[data_phase].waits > 60) begin
          fail($sformatf("transfer at %h waits over 60 cycles", transfers[data_phase].addr));
          bus_hung = 1'b1;
          break;
        end
      end
      if (address_phase < 0 && data_phase < 0 && next >= transfers.size()) begin
        break;
      end
      @(negedge clk_fabric);
    end
    @(negedge clk_fabric);
    drive_idle();
  endtask

  // Serve the queued transfers from one process
  int  bus_requests = 0;
  int  bus_served = 0;
  bit  bus_now = 1'b0;

  initial begin
    forever begin
      wait (bus_requests != bus_served);
      if (!bus_now) begin
        @(negedge clk_fabric);
      end
      run_transfers();
      bus_served++;
    end
  end

  // Run the queue; with 'now' set the address goes out in the current cycle
  task automatic run_queue(input bit now);
    bus_now = now;
    bus_requests++;
    wait (bus_served == bus_requests);

    // End the run on a hung bus, since every later transfer would stall behind it
    if (bus_hung) begin
      fail("bus hangs with hreadyout low");
      finish_run();
    end
  endtask

  task automatic bus_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output int waits);
    transfers.delete();
    transfers.push_back(make_transfer(write, addr, wdata));
    run_queue(1'b0);
    rdata = transfers[0].rdata;
    error = transfers[0].error;
    waits = transfers[0].waits;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit error;
    int waits;
    bus_access(1'b1, addr, wdata, rdata, error, waits);
    if (error) begin
      fail($sformatf("write to %h answered ERROR", addr));
    end
    if (waits != 0 && !(addr >= ADDR_COUNTER && addr[2] == 1'b0)) begin
      fail($sformatf("write to %h took %0d wait states", addr, waits));
    end
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] rdata);
    bit error;
    int waits;
    bus_access(1'b0, addr, 32'h0, rdata, error, waits);
    if (error) begin
      fail($sformatf("read of %h answered ERROR", addr));
    end
    if (waits != 0 && !(addr >= ADDR_COUNTER && addr[2] == 1'b0)) begin
      fail($sformatf("read of %h took %0d wait states", addr, waits));
    end
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] rdata;
    reg_read(addr, rdata);
    if (rdata !== value) begin
      fail($sformatf("%s: %h reads %h, %h expected", what, addr, rdata, value));
    end
  endtask

  task automatic expect_error(input bit write, input logic [11:0] addr, input logic [2:0] size,
                              input string what);
    transfers.delete();
    transfers.push_back(make_transfer(write, addr, 32'hFFFF_FFFF));
    transfers[0].size = size;
    run_queue(1'b0);
    if (!transfers[0].error) begin
      fail($sformatf("%s: access to %h answered OKAY", what, addr));
    end else if (transfers[0].waits != 1) begin
      fail($sformatf("%s: ERROR to %h after %0d wait states", what, addr, transfers[0].waits - 1));
    end
  endtask

  task automatic read_counter(input int number, output longint unsigned value);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(ADDR_COUNTER + 12'(8 * number), low);
    reg_read(ADDR_COUNTER + 12'(8 * number + 4), high);
    value = {high, low};
  endtask

  task automatic counter_expect(input int number, input longint unsigned value, input string what);
    longint unsigned actual;
    read_counter(number, actual);
    if (actual != value) begin
      fail($sformatf("%s: counter %0d reads %0d, %0d expected", what, number, actual, value));
    end
  endtask

  // Write 1 to STAT_CTRL and read a counter behind it, at once or behind a CORE_STATUS read after
  // 'gap' idle cycles. The read must outlast a whole clear and return 0, with no traffic running.
  int  clear_read_waits_max = 0;

  task automatic read_across_clear(input int number, input int gap, input string what);
    int  read_index;
    real span_ns;
    logic [63:0] value;

    transfers.delete();
    transfers.push_back(make_transfer(1'b1, ADDR_STAT_CTRL, 32'h1));
    if (gap >= 0) begin
      transfers.push_back(make_transfer(1'b0, ADDR_CORE_STATUS, 32'h0));
      transfers[1].idle_before = gap;
    end
    read_index = transfers.size();
    transfers.push_back(make_transfer(1'b0, ADDR_COUNTER + 12'(8 * number), 32'h0));
    transfers.push_back(make_transfer(1'b0, ADDR_COUNTER + 12'(8 * number + 4), 32'h0));
    run_queue(1'b0);

    value = {transfers[read_index + 1].rdata, transfers[read_index].rdata};
    span_ns = real'(transfers[read_index].ended_ps - transfers[0].ended_ps) / 1000.0;
    $display("%s: counter %0d read: %s, %0d after %0d wait states, %0.1f ns after STAT_CTRL",
             what, number, response_name(transfers[read_index].error), value,
             transfers[read_index].waits, span_ns);
    if (transfers[read_index].waits > clear_read_waits_max) begin
      clear_read_waits_max = transfers[read_index].waits;
    end

    if (transfers[0].error || transfers[0].waits != 0) begin
      fail($sformatf("%s: STAT_CTRL write answered %s after %0d wait states", what,
                     response_name(transfers[0].error), transfers[0].waits));
    end
    if (gap >= 0 && (transfers[1].error || transfers[1].rdata[1] !== 1'b1)) begin
      fail($sformatf("%s: CORE_STATUS %h %0d cycles after STAT_CTRL, no clear in progress", what,
                     transfers[1].rdata, gap));
    end
    if (transfers[read_index].error) begin
      fail($sformatf("%s: counter %0d read during a clear answered ERROR", what, number));
    end else if (value !== 64'h0) begin
      fail($sformatf("%s: counter %0d reads %h around a clear, 0 expected", what, number, value));
    end
    if (span_ns < 64.0 * core_period_ns) begin
      fail($sformatf("%s: counter %0d read ended %0.1f ns after STAT_CTRL, before a whole clear could end",
                     what, number, span_ns));
    end
  endtask

  // Poll CORE_STATUS with a counter read behind each poll. The read behind the first poll that
  // finds the core running must wait out the clear after the core reset and return 0, and the
  // reads behind earlier polls must end with ERROR.
  task automatic read_at_core_start(input int number, input realtime released, input string what);
    int  first;
    real since_ns;

    transfers.delete();
    for (int i = 0; i < 10; i++) begin
      transfers.push_back(make_transfer(1'b0, ADDR_CORE_STATUS, 32'h0));
      transfers.push_back(make_transfer(1'b0, ADDR_COUNTER + 12'(8 * number), 32'h0));
    end
    run_queue(1'b0);

    first = -1;
    for (int i = 0; i < 20 && first < 0; i += 2) begin
      if (transfers[i].error) begin
        fail($sformatf("%s: CORE_STATUS read answered ERROR", what));
      end
      if (transfers[i].rdata[0] == 1'b0) begin
        first = i + 1;
      end else if (!transfers[i + 1].error) begin
        fail($sformatf("%s: counter read answered OKAY with %h while CORE_STATUS read %h", what,
                       transfers[i + 1].rdata, transfers[i].rdata));
      end
    end
    if (first < 0) begin
      fail($sformatf("%s: CORE_STATUS[0] still 1 after 10 polls", what));
      return;
    end

    since_ns = real'(transfers[first].ended_ps) / 1000.0 - released;
    $display("%s: counter %0d read behind poll %0d, the first to see the core running: %s, %h after %0d wait states, %0.1f ns after the core reset",
             what, number, first / 2, response_name(transfers[first].error), transfers[first].rdata,
             transfers[first].waits, since_ns);
    if (transfers[first].waits > clear_read_waits_max) begin
      clear_read_waits_max = transfers[first].waits;
    end
    if (transfers[first].error) begin
      fail($sformatf("%s: first counter read after CORE_STATUS[0] fell answered ERROR", what));
    end else if (transfers[first].rdata !== 32'h0) begin
      fail($sformatf("%s: first counter read after CORE_STATUS[0] fell returned %h, 0 expected", what,
                     transfers[first].rdata));
    end
    if (since_ns < 64.0 * core_period_ns) begin
      fail($sformatf("%s: first counter read ended %0.1f ns after the core reset, before the clear could end",
                     what, since_ns));
    end
    for (int i = first + 2; i < 20; i += 2) begin
      if (transfers[i].error || transfers[i].rdata !== 32'h0) begin
        fail($sformatf("%s: counter read %0d after the core started: %s, %h", what, i / 2,
                       response_name(transfers[i].error), transfers[i].rdata));
      end
    end
    counter_expect(number, 64'h0, $sformatf("%s, both words", what));
  endtask

  // Bus protocol monitor

  bit  data_phase_active = 1'b0;
  int  reset_edges = 0;

  always @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      reset_edges++;
      if (reset_edges >= 2 && hreadyout !== 1'b1) begin
        fail("hreadyout not 1 in reset");
      end
      data_phase_active = 1'b0;
    end else begin
      reset_edges = 0;
      if (fabric_checks_on && $isunknown({hreadyout, hresp, irq})) begin
        fail("hreadyout, hresp or irq unknown");
      end
      if (!data_phase_active && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
        fail("response without a transfer");
      end
      if (hready) begin
        data_phase_active = hsel && htrans[1];
      end
    end
  end

  // Check the two-cycle ERROR response
  property error_second_cycle;
    @(posedge clk_fabric) disable iff (!rst_fabric_n)
      (hresp && !hreadyout) |=> (hresp && hreadyout);
  endproperty

  property error_first_cycle;
    @(posedge clk_fabric) disable iff (!rst_fabric_n)
      (hresp && hreadyout) |-> $past(hresp && !hreadyout);
  endproperty

  assert property (error_second_cycle)
    else fail("ERROR response without its second cycle");

  assert property (error_first_cycle)
    else fail("ERROR response without its first cycle");

  // Interrupt observer

  bit  irq_seen = 1'b0;

  always @(posedge clk_fabric) begin
    if (irq === 1'b1) begin
      irq_seen = 1'b1;
    end
  end

  // Resets dropped under a transfer

  event core_reset_in_flight;
  event fabric_reset_in_flight;

  // Drop the core reset inside the address phase
  always @(core_reset_in_flight) begin
    #0.5;
    rst_core_n = 1'b0;
    for (int p = 0; p < 4; p++) begin
      port_held[p] = 1'b1;
      held_cycles[p] = 0;
      held_grace[p] = GRACE_CORE_RESET;
    end
  end

  // Drop the fabric reset in the first data-phase cycle
  always @(fabric_reset_in_flight) begin
    @(posedge clk_fabric);
    @(negedge clk_fabric);
    rst_fabric_n = 1'b0;
  end

  // Common steps

  task automatic port_defaults(input int port);
    traffic_on[port] = 1'b0;
    pause_request[port] = 1'b0;
    stop_request[port] = 1'b0;
    paused[port] = 1'b0;
    rx_rate[port] = RATE_LINE;
    rx_phase[port] = port * 3;
    tx_rate[port] = RATE_LINE;
    tx_phase[port] = port * 5 + 1;
    gen_spacing[port] = 8;
    gen_since_marker[port] = 0;
    gen_codeword[port] = 0;
    gen_tag[port] = 0;
    gen_data_left[port] = 0;
    gen_in_packet[port] = 1'b0;
    gen_frame[port] = 0;
    block_frame[port] = -1;
    gen_gap[port] = 0;
    gen_tail_idles[port] = 0;
    gen_tail_target[port] = 40;
    gen_gap_max[port] = 6;
    serdes_depth[port] = 0;
    serdes_raise[port] = 0;
    gen_length_min[port] = 1;
    gen_length_max[port] = 40;
    frame_budget[port] = -1;
    frame_release[port] = 0;
    error_mode[port] = 0;
    error_plan[port].delete();
    tally_on[port] = 1'b0;
    sent_codewords[port] = 0;
    for (int b = 0; b < 9; b++) begin
      sent_histogram[port][b] = 0;
    end
    port_held[port] = 1'b1;
    held_cycles[port] = 0;
    held_grace[port] = 1000000;
    check_mode[port] = CHECK_STRICT;
    spacing_check[port] = 0;
    last_spacing[port] = 0;
    extra_errors[port] = 0;
    skipped_blocks[port] = 0;
    lost_frames[port] = 0;
    last_lost_frame[port] = -1;
    garbage_blocks[port] = 0;
    mismatches[port] = 0;
    blocks_matched[port] = 0;
    out_codewords[port] = 0;
    out_markers[port] = 0;
    latency_on[port] = 1'b0;
    burst_target[port] = -1;
    burst_words[port] = 0;
    marker_starts[port].delete();
    marker_spans[port].delete();
    latency_worst[port] = 0;
    latency_count[port] = 0;
    expected_queue[port].delete();
    input_time[port].delete();
    fault_blocks[port] = 0;
    link_losses[port] = 0;
    hunted_blocks[port] = 0;
    reset_link(port);
    for (int n = 0; n < 4; n++) begin
      sent_lane_errors[port][n] = 0;
      lane_queue[4 * port + n].delete();
      lane_delay[4 * port + n] = 0;
      lane_shift[4 * port + n] = 0;
      lane_source[4 * port + n] = 4 * port + n;
      marker_damage[4 * port + n] = 0;
      lane_previous[4 * port + n] = '0;
      tx_lane_hold[4 * port + n] = 1'b0;
      tx_stalled_prev[4 * port + n] = 1'b0;
      serdes_level[4 * port + n] = 0;
      serdes_open[4 * port + n] = 1'b1;
      serdes_taken[4 * port + n] = 0;
    end
    reset_checker(port);
  endtask

  task automatic hold_ports(input logic [3:0] mask);
    for (int p = 0; p < 4; p++) begin
      if (mask[p]) begin
        port_held[p] = 1'b1;
        held_cycles[p] = 0;
        held_grace[p] = GRACE_PORT_RESET;
      end
    end
  endtask

  // Restart every port with PORT_RESET. A spacing that changes under a running port leaves its
  // marker bookkeeping undefined, since the configuration is static while a port runs.
  task automatic restart_ports();
    hold_ports(4'hF);
    reg_write(ADDR_PORT_RESET, 32'hF);
    wait_fabric(16);
    for (int p = 0; p < 4; p++) begin
      port_held[p] = 1'b0;
      synced[p] = 1'b0;
    end
    reg_write(ADDR_PORT_RESET, 32'h0);
  endtask

  // Reset both domains, program the fabric, then release the core
  task automatic bring_up(input int spacing, input bit rate_match);
    for (int p = 0; p < 4; p++) begin
      port_defaults(p);
      gen_spacing[p] = spacing;
      held_grace[p] = GRACE_CORE_RESET;
    end
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    wait_fabric(6);
    @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
    fabric_checks_on = 1'b1;
    reg_write(ADDR_AM_SPACING, 32'(spacing));
    reg_write(ADDR_RM_CTRL, {31'b0, rate_match});
    wait_fabric(2);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    for (int p = 0; p < 4; p++) begin
      port_held[p] = 1'b0;
    end
    wait_core(8);
    core_checks_on = 1'b1;
    wait_core_ready(200);
    wait_fabric(16);
    for (int p = 0; p < 4; p++) begin
      spacing_check[p] = spacing;
    end
    $display("brought up: AM_SPACING %0d, RM_CTRL %0d", spacing, rate_match);
  endtask

  task automatic wait_core_ready(input int limit);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(ADDR_CORE_STATUS, status);
      polls++;
    end while (status[1:0] != 2'b00 && polls < limit);
    if (status[1:0] != 2'b00) begin
      fail($sformatf("CORE_STATUS stays %h", status));
    end
  endtask

  task automatic start_traffic(input int port);
    traffic_on[port] = 1'b1;
  endtask

  // Poll PORT_STATUS until the ports in the mask are aligned
  task automatic wait_aligned(input logic [3:0] mask, input int limit_cycles);
    logic [31:0] status;
    bit done;
    longint start;
    start = fabric_cycle;
    do begin
      reg_read(ADDR_PORT_STATUS, status);
      done = 1'b1;
      for (int p = 0; p < 4; p++) begin
        if (mask[p] && status[8 * p + 4] != 1'b1) begin
          done = 1'b0;
        end
      end
      if (!done) begin
        wait_fabric(8);
      end
    end while (!done && fabric_cycle - start < longint'(limit_cycles));
    if (!done) begin
      fail($sformatf("ports %b not aligned after %0d fabric cycles, PORT_STATUS %h", mask, limit_cycles, status));
    end else begin
      $display("ports %b aligned at %0.1f ns, PORT_STATUS %h", mask, $realtime, status);
    end
  endtask

  // Finish the packet in flight and stop the lanes before the next marker codeword
  task automatic pause_traffic(input logic [3:0] mask);
    bit done;
    for (int p = 0; p < 4; p++) begin
      if (mask[p]) begin
        pause_request[p] = 1'b1;
        stop_request[p] = 1'b1;
      end
    end
    do begin
      @(posedge clk_core);
      done = 1'b1;
      for (int p = 0; p < 4; p++) begin
        if (mask[p] && traffic_on[p]) begin
          for (int n = 0; n < 4; n++) begin
            if (!paused[p] || lane_queue[4 * p + n].size() > 0 || lane_delay[4 * p + n] > 0) begin
              done = 1'b0;
            end
          end
        end
      end
    end while (!done);
  endtask

  task automatic resume_traffic(input logic [3:0] mask);
    for (int p = 0; p < 4; p++) begin
      if (mask[p]) begin
        pause_request[p] = 1'b0;
        stop_request[p] = 1'b0;
        paused[p] = 1'b0;
        gen_tail_idles[p] = 0;
      end
    end
  endtask

  // Every block sent must have left
  task automatic expect_drained(input logic [3:0] mask, input string what);
    for (int p = 0; p < 4; p++) begin
      if (mask[p] && expected_queue[p].size() != 0) begin
        fail($sformatf("%s: port %0d kept %0d blocks, first %h of codeword %0d", what, p,
                       expected_queue[p].size(), expected_queue[p][0].block,
                       expected_queue[p][0].codeword));
      end
    end
  endtask

  // Drain the rate-matching FIFO back to its start level with a fast transmit side; at equal
  // rates a FIFO left at the deletion level stays there and keeps dropping frames
  task automatic settle_fifo(input logic [3:0] mask, input int cycles);
    int saved [4];
    for (int p = 0; p < 4; p++) begin
      saved[p] = tx_rate[p];
      if (mask[p]) begin
        tx_rate[p] = RATE_FULL;
      end
    end
    wait_core(cycles);
    for (int p = 0; p < 4; p++) begin
      tx_rate[p] = saved[p];
    end
  endtask

  // End the packets after the given idle tail and require every block out within 1200 cycles
  // of the tail's entry. The lanes carry idle codewords on at line rate, as a link does: the
  // last lane words of a codeword leave the deskew buffer only when later words fill their entry.
  task automatic drain_all(input bit rate_match, input int tail_idles, input string what);
    int  tail_end [4];
    bit  done;
    int  waited;

    if (!rate_match) begin
      reg_write(ADDR_RM_CTRL, 32'h0);
    end
    for (int p = 0; p < 4; p++) begin
      gen_tail_target[p] = tail_idles;
      pause_request[p] = 1'b1;
    end

    // Wait until each idle tail is built
    do begin
      @(posedge clk_core);
      done = 1'b1;
      for (int p = 0; p < 4; p++) begin
        if (traffic_on[p] && (gen_in_packet[p] || gen_tail_idles[p] < gen_tail_target[p])) begin
          done = 1'b0;
        end
      end
    end while (!done);
    for (int p = 0; p < 4; p++) begin
      tail_end[p] = gen_codeword[p];
    end

    // Wait until the codeword after each tail enters
    do begin
      @(posedge clk_core);
      done = 1'b1;
      for (int p = 0; p < 4; p++) begin
        if (traffic_on[p] && !paused[p] && !input_time[p].exists(tail_end[p])) begin
          done = 1'b0;
        end
      end
    end while (!done);
    $display("%s: idle tails entered at %0.1f ns, draining", what, $realtime);

    // Give the last blocks their time to leave
    waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
      done = 1'b1;
      for (int p = 0; p < 4; p++) begin
        if (expected_queue[p].size() != 0) begin
          done = 1'b0;
        end
      end
    end while (!done && waited < 1200);
    $display("%s: drained after %0d cycles", what, waited);
    expect_drained(4'hF, what);
  endtask

  task automatic clear_counters();
    reg_write(ADDR_STAT_CTRL, 32'h1);
    wait_core_ready(100);
  endtask

  task automatic report_ports();
    for (int p = 0; p < 4; p++) begin
      $display("port %0d: %0d codewords in, %0d out, %0d markers out, %0d blocks matched, %0d queued, %0d unknown",
               p, gen_codeword[p], out_codewords[p], out_markers[p], blocks_matched[p],
               expected_queue[p].size(), garbage_blocks[p]);
      $display("port %0d: %0d local fault blocks, %0d alignment losses, %0d blocks hunted after underruns",
               p, fault_blocks[p], link_losses[p], hunted_blocks[p]);
    end
  endtask

  // Runs

  // Register reset values, field widths, unused addresses and narrow accesses
  task automatic run_regs();
    logic [31:0] value;
    logic [31:0] patterns [4];
    logic [11:0] unused [10];
    logic [2:0]  narrow [3];
    bit          seen_busy;
    realtime     restart_written;
    real         busy_ns;

    for (int p = 0; p < 4; p++) begin
      port_defaults(p);
      held_grace[p] = GRACE_CORE_RESET;
    end
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    wait_fabric(6);

    // Reset values with the core still in reset
    @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
    fabric_checks_on = 1'b1;
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_SCRATCH, 32'h0, "SCRATCH reset");
    reg_expect(ADDR_PORT_RESET, 32'h0, "PORT_RESET reset");
    reg_expect(ADDR_AM_SPACING, 32'd4096, "AM_SPACING reset");
    reg_expect(ADDR_RM_CTRL, 32'h1, "RM_CTRL reset");
    reg_expect(ADDR_INT_STATUS, 32'h0, "INT_STATUS reset");
    reg_expect(ADDR_INT_ENABLE, 32'h0, "INT_ENABLE reset");
    reg_read(ADDR_CORE_STATUS, value);
    if (value !== 32'h1) begin
      fail($sformatf("CORE_STATUS %h while the core is in reset, the engine idle", value));
    end
    if (irq !== 1'b0) begin
      fail("irq set after reset");
    end

    // Refuse core-side accesses while the core is in reset
    $display("core-side accesses in core reset");
    expect_error(1'b0, ADDR_COUNTER, 3'b010, "counter read in core reset");
    expect_error(1'b1, ADDR_STAT_CTRL, 3'b010, "STAT_CTRL write in core reset");
    reg_read(ADDR_COUNTER + 12'h4, value);

    // Reset the fabric alone; a counter read in its first cycle waits out the settling, then fails
    @(negedge clk_fabric);
    rst_fabric_n = 1'b0;
    wait_fabric(2);
    transfers.delete();
    transfers.push_back(make_transfer(1'b0, ADDR_COUNTER, 32'h0));
    @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
    run_queue(1'b1);
    $display("counter read after a fabric reset in core reset: %s after %0d wait states",
             response_name(transfers[0].error), transfers[0].waits);
    if (!transfers[0].error || transfers[0].waits < 2) begin
      fail($sformatf("counter read after a fabric reset in core reset: %s after %0d wait states",
                     response_name(transfers[0].error), transfers[0].waits));
    end

    // Release the core
    @(negedge clk_core);
    rst_core_n = 1'b1;
    for (int p = 0; p < 4; p++) begin
      port_held[p] = 1'b0;
    end
    wait_core(8);
    core_checks_on = 1'b1;
    wait_core_ready(200);
    wait_fabric(8);
    reg_expect(ADDR_PORT_STATUS, 32'h0, "PORT_STATUS without traffic");

    // Scratch patterns
    $display("scratch and field widths");
    patterns = '{32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'hFFFF_FFFF, 32'h0123_4567};
    foreach (patterns[i]) begin
      reg_write(ADDR_SCRATCH, patterns[i]);
      reg_expect(ADDR_SCRATCH, patterns[i], "SCRATCH");
    end

    // Field widths and reserved bits
    hold_ports(4'hF);
    reg_write(ADDR_PORT_RESET, 32'hFFFF_FFFF);
    reg_expect(ADDR_PORT_RESET, 32'h0000_000F, "PORT_RESET width");
    wait_fabric(20);
    reg_expect(ADDR_PORT_STATUS, 32'h2020_2020, "PORT_STATUS with every port held");
    for (int p = 0; p < 4; p++) begin
      port_held[p] = 1'b0;
    end
    reg_write(ADDR_PORT_RESET, 32'h0);
    reg_expect(ADDR_PORT_RESET, 32'h0, "PORT_RESET cleared");
    wait_fabric(20);
    reg_expect(ADDR_PORT_STATUS, 32'h0, "PORT_STATUS after PORT_RESET");
    reg_write(ADDR_AM_SPACING, 32'hFFFF_FFFF);
    reg_expect(ADDR_AM_SPACING, 32'h0000_3FFF, "AM_SPACING width");
    reg_write(ADDR_AM_SPACING, 32'd4096);
    reg_write(ADDR_RM_CTRL, 32'hFFFF_FFFE);
    reg_expect(ADDR_RM_CTRL, 32'h0, "RM_CTRL cleared");
    reg_write(ADDR_RM_CTRL, 32'hFFFF_FFFF);
    reg_expect(ADDR_RM_CTRL, 32'h1, "RM_CTRL width");
    reg_write(ADDR_INT_ENABLE, 32'hFFFF_FFFF);
    reg_expect(ADDR_INT_ENABLE, 32'h0000_0FF0, "INT_ENABLE width");
    if (irq !== 1'b0) begin
      fail("irq set with INT_STATUS clear");
    end
    reg_write(ADDR_INT_ENABLE, 32'h0);
    reg_write(ADDR_INT_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_INT_STATUS, 32'h0, "INT_STATUS after a W1C write");

    // Read-only registers ignore writes
    reg_write(ADDR_ID, 32'h0);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_write(ADDR_PORT_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_PORT_STATUS, 32'h0, "PORT_STATUS after a write");
    reg_write(ADDR_CORE_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_CORE_STATUS, 32'h0, "CORE_STATUS after a write");

    // Other addresses read zero and ignore writes
    $display("unused addresses");
    reg_write(ADDR_SCRATCH, 32'h600D_F00D);
    unused = '{12'h014, 12'h01C, 12'h028, 12'h02C, 12'h038, 12'h044, 12'h100, 12'h3FC, 12'h800, 12'hFFC};
    foreach (unused[i]) begin
      reg_write(unused[i], 32'hFFFF_FFFF);
      reg_expect(unused[i], 32'h0, "unused address");
    end
    reg_expect(ADDR_SCRATCH, 32'h600D_F00D, "SCRATCH after unused writes");

    // Narrow and wide transfers get ERROR and change nothing
    $display("narrow accesses");
    narrow = '{3'b000, 3'b001, 3'b011};
    foreach (narrow[i]) begin
      expect_error(1'b1, ADDR_SCRATCH, narrow[i], "narrow SCRATCH write");
      expect_error(1'b0, ADDR_SCRATCH, narrow[i], "narrow SCRATCH read");
      expect_error(1'b1, ADDR_AM_SPACING, narrow[i], "narrow AM_SPACING write");
      expect_error(1'b0, ADDR_COUNTER + 12'h8, narrow[i], "narrow counter read");
      expect_error(1'b0, 12'h100, narrow[i], "narrow unused read");
    end
    reg_expect(ADDR_SCRATCH, 32'h600D_F00D, "SCRATCH after narrow writes");
    reg_expect(ADDR_AM_SPACING, 32'd4096, "AM_SPACING after a narrow write");

    // Every counter reads zero after the core reset
    $display("counters after reset");
    for (int c = 0; c < 128; c++) begin
      counter_expect(c, 64'h0, "counter after reset");
    end

    // Overlapped transfers, SEQ, IDLE and unselected transfers
    $display("overlapped transfers");
    transfers.delete();
    transfers.push_back(make_transfer(1'b1, ADDR_SCRATCH, 32'h1111_2222));
    transfers.push_back(make_transfer(1'b0, ADDR_SCRATCH, 32'h0));
    transfers[1].trans = 2'b11;
    transfers.push_back(make_transfer(1'b1, ADDR_INT_ENABLE, 32'h0000_0120));
    transfers.push_back(make_transfer(1'b0, ADDR_INT_ENABLE, 32'h0));
    transfers[3].trans = 2'b11;
    transfers.push_back(make_transfer(1'b0, ADDR_COUNTER + 12'h28, 32'h0));
    transfers.push_back(make_transfer(1'b0, ADDR_ID, 32'h0));
    transfers.push_back(make_transfer(1'b1, ADDR_SCRATCH, 32'hDEAD_BEEF));
    transfers[6].size = 3'b000;
    transfers.push_back(make_transfer(1'b0, ADDR_SCRATCH, 32'h0));
    transfers.push_back(make_transfer(1'b1, ADDR_SCRATCH, 32'hBAD0_0001));
    transfers[8].select = 1'b0;
    transfers.push_back(make_transfer(1'b1, ADDR_SCRATCH, 32'hBAD0_0002));
    transfers[9].trans = 2'b00;
    transfers.push_back(make_transfer(1'b0, ADDR_SCRATCH, 32'h0));
    transfers[10].idle_before = 2;
    transfers.push_back(make_transfer(1'b0, ADDR_COUNTER + 12'h2C, 32'h0));
    transfers[11].trans = 2'b11;
    run_queue(1'b0);
    if (transfers[1].rdata !== 32'h1111_2222 || transfers[3].rdata !== 32'h0000_0120 ||
        transfers[4].rdata !== 32'h0 || transfers[5].rdata !== ID_VALUE ||
        transfers[7].rdata !== 32'h1111_2222 || transfers[10].rdata !== 32'h1111_2222 ||
        transfers[11].rdata !== 32'h0) begin
      fail($sformatf("overlapped reads %h %h %h %h %h %h %h", transfers[1].rdata, transfers[3].rdata,
                     transfers[4].rdata, transfers[5].rdata, transfers[7].rdata, transfers[10].rdata,
                     transfers[11].rdata));
    end
    if (!transfers[6].error) begin
      fail("narrow write among overlapped transfers answered OKAY");
    end
    for (int i = 0; i < transfers.size(); i++) begin
      if (i != 6 && transfers[i].error) begin
        fail($sformatf("overlapped transfer %0d answered ERROR", i));
      end
    end
    reg_write(ADDR_INT_ENABLE, 32'h0);

    // Counter clear reports busy and ends
    $display("counter clear");
    reg_write(ADDR_STAT_CTRL, 32'h1);
    seen_busy = 1'b0;
    for (int i = 0; i < 12 && !seen_busy; i++) begin
      reg_read(ADDR_CORE_STATUS, value);
      seen_busy = value[1];
    end
    if (!seen_busy) begin
      fail("CORE_STATUS[1] never set during a clear");
    end
    wait_core_ready(100);
    reg_write(ADDR_STAT_CTRL, 32'h0);
    reg_expect(ADDR_CORE_STATUS, 32'h0, "CORE_STATUS after writing 0 to STAT_CTRL");

    // A write during a clear starts it again, so busy lasts a whole clear after the second write
    $display("counter clear restarted");
    reg_write(ADDR_STAT_CTRL, 32'h1);
    wait_fabric(8);
    reg_write(ADDR_STAT_CTRL, 32'h1);
    restart_written = $realtime;
    do begin
      reg_read(ADDR_CORE_STATUS, value);
    end while (value[1] && $realtime - restart_written < 400.0);
    busy_ns = $realtime - restart_written;
    $display("CORE_STATUS[1] fell %0.1f ns after the second write", busy_ns);
    if (busy_ns < 64.0 * core_period_ns) begin
      fail($sformatf("clear ended %0.1f ns after a write during the clear, shorter than a whole clear",
                     busy_ns));
    end
  endtask

  // Wait for irq to rise and return the time of the fabric edge that saw it
  task automatic wait_irq(input int limit, output realtime seen);
    int cycles;
    cycles = 0;
    do begin
      @(posedge clk_fabric);
      cycles++;
    end while (irq !== 1'b1 && cycles < limit);
    seen = $realtime;
    if (irq !== 1'b1) begin
      fail("irq never rose");
    end
  endtask

  // Burst from the next marker faster than the decoder, first and last codeword uncorrectable
  task automatic time_decoder(input int port, output real cycles_per_codeword);
    int marker;
    realtime first;
    realtime last;
    marker = gen_codeword[port] + (gen_spacing[port] - gen_since_marker[port]) % gen_spacing[port];
    for (int c = gen_codeword[port]; c < marker + BURST_CODEWORDS; c++) begin
      error_plan[port].push_back((c == marker || c == marker + BURST_CODEWORDS - 1) ? PLAN_UNCORRECTABLE : -1);
    end
    burst_target[port] = marker;
    wait_irq(6000, first);
    reg_write(ADDR_INT_STATUS, 32'hFFF);
    wait (irq === 1'b0);
    wait_irq(6000, last);
    reg_write(ADDR_INT_STATUS, 32'hFFF);
    wait (irq === 1'b0);
    cycles_per_codeword = (last - first) / core_period_ns / real'(BURST_CODEWORDS - 1);
    $display("port %0d: verdicts of codewords %0d and %0d %0.1f ns apart, %0.2f cycles a codeword",
             port, marker, marker + BURST_CODEWORDS - 1, last - first, cycles_per_codeword);
  endtask

  // Latency at equal rates without rate matching, then decoder pace in bursts
  task automatic run_workload();
    longint unsigned value;
    int latency_figure;
    real pace;
    real worst_pace;

    bring_up(8, 1'b0);
    for (int p = 0; p < 4; p++) begin
      error_mode[p] = 1;
      start_traffic(p);
    end
    wait_aligned(4'hF, 4000);

    // Latency with RM_CTRL 0, so that no idle is inserted
    wait_core(400);
    for (int p = 0; p < 4; p++) begin
      latency_on[p] = 1'b1;
    end
    wait_core(1600);
    for (int p = 0; p < 4; p++) begin
      latency_on[p] = 1'b0;
    end
    latency_figure = 0;
    for (int p = 0; p < 4; p++) begin
      $display("port %0d: worst latency %0d cycles over %0d codewords", p, latency_worst[p], latency_count[p]);
      if (latency_count[p] < 20) begin
        fail($sformatf("port %0d: only %0d codewords measured for latency", p, latency_count[p]));
      end
      if (latency_worst[p] > latency_figure) begin
        latency_figure = latency_worst[p];
      end
    end

    // Time the verdicts one port at a time; the decoder then works off its backlog faster than
    // the transmit side drains, so frames drop for a while
    $display("decoder pace in bursts");
    reg_write(ADDR_RM_CTRL, 32'h1);
    for (int p = 0; p < 4; p++) begin
      check_mode[p] = CHECK_LENIENT;
    end
    worst_pace = 0.0;
    for (int p = 0; p < 4; p++) begin
      reg_write(ADDR_INT_ENABLE, 32'h10 << p);
      time_decoder(p, pace);
      if (pace > worst_pace) begin
        worst_pace = pace;
      end
    end
    reg_write(ADDR_INT_ENABLE, 32'h0);
    settle_fifo(4'hF, 3000);
    wait_core(300);
    for (int p = 0; p < 4; p++) begin
      check_mode[p] = CHECK_STRICT;
      synced[p] = 1'b0;
    end
    wait_core(800);

    $display("FIGURE latency_cycles %0d", latency_figure);
    $display("FIGURE cycles_per_codeword %0d", $rtoi(worst_pace + 0.5));
    if (latency_figure > 160) begin
      fail($sformatf("latency %0d cycles over 160", latency_figure));
    end
    if (worst_pace > 48.5 || worst_pace < 20.0) begin
      fail($sformatf("%0.2f cycles a codeword, 48 at most", worst_pace));
    end

    // Stop right after the last packet; its codeword must leave without more input
    drain_all(1'b0, 40, "workload");
    for (int p = 0; p < 4; p++) begin
      counter_expect(16 * p + CNT_UNCORRECTABLE, 2, "workload uncorrectable");
      counter_expect(16 * p + CNT_SKEW, 0, "workload skew errors");
      read_counter(16 * p + CNT_CORRECTED, value);
      if (value == 0) begin
        fail($sformatf("port %0d corrected no codeword", p));
      end
      read_counter(16 * p + CNT_DROPPED, value);
      $display("port %0d: %0d frames dropped in its burst", p, value);
    end
    report_ports();
  endtask

  // Counters against the codewords sent
  task automatic run_stats();
    int plans [16];
    int since;
    longint unsigned value;
    longint unsigned previous;
    int corrected;

    bring_up(8, 1'b1);
    for (int p = 0; p < 4; p++) begin
      start_traffic(p);
    end
    wait_aligned(4'hF, 4000);

    // Start from clear counters with nothing in flight
    pause_traffic(4'hF);
    wait_core(800);
    clear_counters();
    for (int p = 0; p < 4; p++) begin
      counter_expect(16 * p + CNT_HISTOGRAM, 0, "cleared histogram");
    end

    // Plan every codeword until the pause, one AM symbol error on the first marker codeword only,
    // since three damaged markers in a row cost the lane its lock
    plans = '{1, 2, 3, 4, 5, 6, 7, 0, PLAN_UNCORRECTABLE, 1, 7, 0, 3, PLAN_UNCORRECTABLE, 2, 5};
    for (int p = 0; p < 4; p++) begin
      since = gen_since_marker[p];
      for (int i = 0; i < 20; i++) begin
        if ((since + i) % gen_spacing[p] == 0 && i < gen_spacing[p]) begin
          error_plan[p].push_back(PLAN_MARKER_LANE + p);
        end else begin
          error_plan[p].push_back(plans[(i + 3 * p) % 16]);
        end
      end

      // Carry the lane counter past its low byte
      for (int i = 0; i < 40; i++) begin
        error_plan[p].push_back(PLAN_LANE_SEVEN + p);
      end
      tally_on[p] = 1'b1;
    end
    resume_traffic(4'hF);

    // Counts never go back while codewords arrive
    previous = 0;
    for (int i = 0; i < 12; i++) begin
      read_counter(CNT_HISTOGRAM + 1, value);
      if (value < previous) begin
        fail($sformatf("histogram counter fell from %0d to %0d", previous, value));
      end
      previous = value;
      wait_core(150);
    end
    wait (error_plan[0].size() == 0 && error_plan[1].size() == 0 &&
          error_plan[2].size() == 0 && error_plan[3].size() == 0);
    drain_all(1'b0, 300, "stats");

    // Stop the lanes so that the counts hold still, and let the last verdicts arrive
    pause_traffic(4'hF);
    wait_core(400);
    for (int p = 0; p < 4; p++) begin
      tally_on[p] = 1'b0;
    end

    // Compare each counter
    $display("counters against %0d, %0d, %0d, %0d codewords", sent_codewords[0], sent_codewords[1],
             sent_codewords[2], sent_codewords[3]);
    for (int p = 0; p < 4; p++) begin
      corrected = 0;
      for (int b = 1; b < 8; b++) begin
        corrected += sent_histogram[p][b];
      end
      counter_expect(16 * p + CNT_CORRECTED, longint'(corrected), "corrected");
      counter_expect(16 * p + CNT_UNCORRECTABLE, longint'(sent_histogram[p][8]), "uncorrectable");
      for (int b = 0; b < 8; b++) begin
        counter_expect(16 * p + CNT_HISTOGRAM + b, longint'(sent_histogram[p][b]), $sformatf("histogram bin %0d", b));
      end
      counter_expect(16 * p + CNT_DROPPED, 0, "frames dropped");
      counter_expect(16 * p + CNT_SKEW, 0, "skew errors");
      for (int c = 12; c < 16; c++) begin
        counter_expect(16 * p + c, 0, "unused counter");
      end
      for (int n = 0; n < 4; n++) begin
        counter_expect(CNT_LANE + 16 * p + n, longint'(sent_lane_errors[p][n]), $sformatf("lane %0d errors", n));
        counter_expect(CNT_LANE + 16 * p + n + 4, 0, "unused lane counter");
      end
    end

    // Clear every counter; a read right behind the command waits for the whole clear and reads 0
    $display("counter clear");
    read_across_clear(CNT_LANE, -1, "stats");
    wait_core_ready(100);
    for (int p = 0; p < 4; p++) begin
      counter_expect(16 * p + CNT_CORRECTED, 0, "corrected after clear");
      counter_expect(16 * p + CNT_UNCORRECTABLE, 0, "uncorrectable after clear");
      counter_expect(16 * p + CNT_HISTOGRAM, 0, "histogram after clear");
      counter_expect(CNT_LANE + 16 * p + p, 0, "lane errors after clear");
    end
    report_ports();
  endtask

  // Queue an uncorrectable codeword as the next one built and wait until it enters
  task automatic send_uncorrectable(input int port, output realtime entered);
    int codeword;
    codeword = gen_codeword[port];
    error_plan[port].push_back(PLAN_UNCORRECTABLE);
    while (!input_time[port].exists(codeword)) begin
      @(posedge clk_core);
    end
    entered = $realtime;
  endtask

  // Two frame drops on one port inside one hold-off, with the flag cleared between their toggles.
  // The start blocks meet a full FIFO about 8 cycles apart, so the second toggle waits out the
  // 15-cycle hold-off. The clear lands three fabric cycles after the flag rises, no later than
  // the second toggle can set it again, so the flag must end set.
  task automatic held_drop_trial(input int port);
    longint unsigned drops_before;
    longint unsigned drops_after;
    logic [31:0] flag;
    logic [31:0] value;
    int waited;
    int length_max;
    int gap_max;

    flag = 32'h1 << (8 + port);
    length_max = gen_length_max[port];
    gap_max = gen_gap_max[port];
    $display("two frame drops inside the hold-off on port %0d", port);
    frame_budget[port] = 0;
    wait_core(300);
    check_mode[port] = CHECK_LENIENT;
    tx_rate[port] = RATE_OFF;
    wait_core(300);
    read_counter(16 * port + CNT_DROPPED, drops_before);
    reg_write(ADDR_INT_STATUS, 32'hFF0);
    reg_write(ADDR_INT_ENABLE, flag);

    // Send two frames of 14 blocks one idle apart into the full FIFO
    gen_length_min[port] = 12;
    gen_length_max[port] = 12;
    gen_gap_max[port] = 1;
    frame_release[port] = 2;

    // Clear the flag as soon as irq shows it
    waited = 0;
    do begin
      @(negedge clk_fabric);
      waited++;
    end while (irq !== 1'b1 && waited < 400);
    if (irq !== 1'b1) begin
      fail($sformatf("port %0d: no frame drop flagged with the FIFO full", port));
    end
    transfers.delete();
    transfers.push_back(make_transfer(1'b1, ADDR_INT_STATUS, flag));
    run_queue(1'b1);
    wait_fabric(24);
    reg_read(ADDR_INT_STATUS, value);
    read_counter(16 * port + CNT_DROPPED, drops_after);
    $display("port %0d: %0d frame drops, INT_STATUS %h after the clear", port, drops_after - drops_before, value);
    if (drops_after - drops_before != 2) begin
      fail($sformatf("port %0d: %0d frame drops counted, expected 2", port, drops_after - drops_before));
    end else if ((value & flag) == 0) begin
      fail($sformatf("port %0d: second frame drop inside the hold-off not flagged after the clear", port));
    end

    // Drain the idles before frames start again
    reg_write(ADDR_INT_ENABLE, 32'h0);
    gen_length_min[port] = 1;
    gen_length_max[port] = length_max;
    gen_gap_max[port] = gap_max;
    tx_rate[port] = RATE_LINE;
    settle_fifo(4'(1 << port), 1000);
    frame_budget[port] = -1;
    wait_core(300);
    check_mode[port] = CHECK_STRICT;
    reg_write(ADDR_INT_STATUS, flag);
  endtask

  // INT_STATUS, INT_ENABLE and irq, and events against W1C writes
  task automatic run_interrupts();
    logic [31:0] value;
    realtime entered;
    realtime delay;
    realtime target;
    longint unsigned dropped;
    int kept;
    int cleared;

    bring_up(8, 1'b1);
    for (int p = 0; p < 4; p++) begin
      start_traffic(p);
    end
    wait_aligned(4'hF, 4000);
    reg_expect(ADDR_INT_STATUS, 32'h0, "INT_STATUS with clean traffic");

    // Flag without the enable
    $display("uncorrectable codeword on port 2");
    irq_seen = 1'b0;
    send_uncorrectable(2, entered);
    wait_core(400);
    reg_expect(ADDR_INT_STATUS, 32'h0000_0040, "INT_STATUS after an uncorrectable codeword");
    if (irq_seen) begin
      fail("irq rose with INT_ENABLE clear");
    end

    // Enables steer irq
    reg_write(ADDR_INT_ENABLE, 32'h0000_0040);
    wait_fabric(2);
    if (irq !== 1'b1) fail("irq low with the flag enabled");
    reg_write(ADDR_INT_ENABLE, 32'h0000_0FB0);
    wait_fabric(2);
    if (irq !== 1'b0) fail("irq high with the flag disabled");
    reg_write(ADDR_INT_ENABLE, 32'h0000_0040);
    wait_fabric(2);
    if (irq !== 1'b1) fail("irq low with the flag enabled again");

    // W1C clears only the bits written
    reg_write(ADDR_INT_STATUS, 32'hFFFF_FFBF);
    reg_expect(ADDR_INT_STATUS, 32'h0000_0040, "INT_STATUS after clearing other bits");
    reg_write(ADDR_INT_STATUS, 32'h0000_0040);
    reg_expect(ADDR_INT_STATUS, 32'h0, "INT_STATUS after W1C");
    wait_fabric(1);
    if (irq !== 1'b0) fail("irq high after W1C");

    // Frame drop on port 1 from a stalled transmit side
    $display("transmit stall on port 1");
    check_mode[1] = CHECK_LENIENT;
    reg_write(ADDR_INT_ENABLE, 32'h0000_0200);
    tx_rate[1] = RATE_OFF;
    wait_core(600);
    tx_rate[1] = RATE_LINE;
    wait_core(400);
    reg_expect(ADDR_INT_STATUS, 32'h0000_0200, "INT_STATUS after a stall on port 1");
    if (irq !== 1'b1) fail("irq low with frame drop flag enabled");
    read_counter(16 + CNT_DROPPED, dropped);
    $display("port 1: %0d frames dropped, %0d blocks missing", dropped, skipped_blocks[1]);
    if (dropped == 0) begin
      fail("no frame drop counted on port 1");
    end
    reg_write(ADDR_INT_STATUS, 32'h0000_0200);
    settle_fifo(4'b0010, 1500);
    wait_core(300);
    check_mode[1] = CHECK_STRICT;
    reg_expect(ADDR_INT_STATUS, 32'h0, "INT_STATUS after clearing the drop");

    // Time the event from codeword entry to irq
    $display("event against W1C");
    reg_write(ADDR_INT_ENABLE, 32'h0000_0010);
    irq_seen = 1'b0;
    send_uncorrectable(0, entered);
    while (irq !== 1'b1) begin
      @(posedge clk_fabric);
    end
    delay = $realtime - entered;
    $display("irq %0.1f ns after the codeword entered", delay);
    reg_write(ADDR_INT_STATUS, 32'h0000_0010);
    wait_fabric(4);

    // Sweep the W1C write across the event; the event must never vanish
    kept = 0;
    cleared = 0;
    for (int offset = -7; offset <= 3; offset++) begin
      wait_core(200);
      irq_seen = 1'b0;
      send_uncorrectable(0, entered);
      target = entered + delay + offset * fabric_period_ns - 2.5 * fabric_period_ns;
      do begin
        @(negedge clk_fabric);
      end while ($realtime < target);
      transfers.delete();
      transfers.push_back(make_transfer(1'b1, ADDR_INT_STATUS, 32'h0000_0010));
      run_queue(1'b1);
      wait_fabric(12);
      reg_read(ADDR_INT_STATUS, value);
      if (!irq_seen && value[4] == 1'b0) begin
        fail($sformatf("uncorrectable event lost against a W1C write at offset %0d", offset));
      end
      if (value[4]) kept++; else cleared++;
      reg_write(ADDR_INT_STATUS, 32'h0000_0010);
    end
    $display("W1C sweep: flag kept %0d times, cleared after the event %0d times", kept, cleared);
    if (kept == 0 || cleared == 0) begin
      fail("W1C sweep did not straddle the event");
    end

    reg_write(ADDR_INT_ENABLE, 32'h0);
    wait_fabric(2);
    if (irq !== 1'b0) fail("irq high with every enable clear");

    // Second drops inside the hold-off, port by port
    for (int p = 0; p < 4; p++) begin
      held_drop_trial(p);
    end
    reg_expect(ADDR_INT_STATUS, 32'h0, "INT_STATUS after the held drops");
    drain_all(1'b0, 300, "interrupts");

    // Every frame that lost blocks in the stall counts once
    read_counter(16 + CNT_DROPPED, dropped);
    if (dropped != longint'(lost_frames[1])) begin
      fail($sformatf("port 1 counted %0d frame drops, %0d frames lost blocks", dropped, lost_frames[1]));
    end
    report_ports();
  endtask

  // Core reset alone in mid-traffic with a counter read in flight
  task automatic run_core_reset();
    logic [31:0] value;
    realtime entered;

    bring_up(8, 1'b1);
    for (int p = 0; p < 4; p++) begin
      start_traffic(p);
    end
    wait_aligned(4'hF, 4000);
    send_uncorrectable(3, entered);
    send_uncorrectable(3, entered);
    wait_core(500);
    counter_expect(16 * 3 + CNT_UNCORRECTABLE, 2, "port 3 uncorrectable before the reset");
    reg_write(ADDR_SCRATCH, 32'h5EED_1234);
    reg_write(ADDR_INT_ENABLE, 32'h0000_0080);
    wait_fabric(2);
    if (irq !== 1'b1) fail("irq low before the core reset");

    // Drop the core reset during the read's address phase
    $display("core reset with a counter read in flight");
    transfers.delete();
    transfers.push_back(make_transfer(1'b0, ADDR_COUNTER + 12'(8 * CNT_HISTOGRAM), 32'h0));
    @(negedge clk_fabric);
    -> core_reset_in_flight;
    run_queue(1'b1);
    if (!transfers[0].error) begin
      fail($sformatf("counter read in flight at the core reset answered OKAY with %h", transfers[0].rdata));
    end

    // Fabric side works on while the core is in reset
    wait_fabric(4);
    reg_read(ADDR_CORE_STATUS, value);
    if (value !== 32'h1) begin
      fail($sformatf("CORE_STATUS %h during the core reset, the engine idle", value));
    end
    expect_error(1'b0, ADDR_COUNTER + 12'h28, 3'b010, "counter read in core reset");
    expect_error(1'b1, ADDR_STAT_CTRL, 3'b010, "STAT_CTRL write in core reset");
    reg_read(ADDR_COUNTER + 12'h2C, value);
    reg_expect(ADDR_SCRATCH, 32'h5EED_1234, "SCRATCH in core reset");
    reg_expect(ADDR_AM_SPACING, 32'd8, "AM_SPACING in core reset");
    reg_expect(ADDR_PORT_STATUS, 32'h2020_2020, "PORT_STATUS in core reset");
    reg_expect(ADDR_INT_STATUS, 32'h0000_0080, "INT_STATUS in core reset");
    if (irq !== 1'b1) fail("irq low during the core reset");

    // A spacing written now must reach the ports after the reset
    reg_write(ADDR_AM_SPACING, 32'd10);
    reg_expect(ADDR_AM_SPACING, 32'd10, "AM_SPACING written in core reset");
    for (int p = 0; p < 4; p++) begin
      gen_spacing[p] = 10;
      spacing_check[p] = 10;
    end
    wait_fabric(20);

    // Release and access a counter in the first fabric cycle
    $display("access in the first cycle after the core reset");
    transfers.delete();
    transfers.push_back(make_transfer(1'b0, ADDR_COUNTER + 12'(8 * (16 * 3 + CNT_UNCORRECTABLE)), 32'h0));
    transfers.push_back(make_transfer(1'b0, ADDR_SCRATCH, 32'h0));
    @(negedge clk_fabric);
    rst_core_n = 1'b1;
    for (int p = 0; p < 4; p++) begin
      port_held[p] = 1'b0;
    end
    run_queue(1'b1);
    $display("first counter read after the core reset: %s, %h after %0d wait states",
             response_name(transfers[0].error), transfers[0].rdata, transfers[0].waits);
    if (transfers[1].error || transfers[1].rdata !== 32'h5EED_1234) begin
      fail($sformatf("SCRATCH after the core reset reads %h", transfers[1].rdata));
    end

    // Counters start clear and ports relock with the programmed spacing
    wait_core_ready(200);
    counter_expect(16 * 3 + CNT_UNCORRECTABLE, 0, "port 3 uncorrectable after the core reset");
    wait_aligned(4'hF, 4000);
    reg_expect(ADDR_INT_STATUS, 32'h0000_0080, "INT_STATUS after the core reset");
    wait_core(1200);
    drain_all(1'b0, 300, "core reset");
    for (int p = 0; p < 4; p++) begin
      if (out_markers[p] < 3) begin
        fail($sformatf("port %0d sent %0d markers after the core reset", p, out_markers[p]));
      end
    end
    report_ports();

    // Short pulses against the fabric clock
    $display("short core resets");
    short_core_resets();
  endtask

  // Fabric reset alone in mid-traffic with a counter read in flight
  task automatic run_fabric_reset();
    realtime entered;

    bring_up(8, 1'b1);
    for (int p = 0; p < 4; p++) begin
      start_traffic(p);
    end
    wait_aligned(4'hF, 4000);
    for (int i = 0; i < 3; i++) begin
      send_uncorrectable(1, entered);
    end
    wait_core(500);
    counter_expect(16 + CNT_UNCORRECTABLE, 3, "port 1 uncorrectable");
    reg_write(ADDR_SCRATCH, 32'hCAFE_0001);
    reg_write(ADDR_INT_ENABLE, 32'h0000_0020);
    wait_fabric(2);
    if (irq !== 1'b1) fail("irq low before the fabric reset");

    // Drop the fabric reset while the read waits
    $display("fabric reset with a counter read in flight");
    transfers.delete();
    transfers.push_back(make_transfer(1'b0, ADDR_COUNTER + 12'(8 * CNT_HISTOGRAM), 32'h0));
    @(negedge clk_fabric);
    -> fabric_reset_in_flight;
    run_queue(1'b1);
    if (!bus_abandoned) begin
      $display("counter read ended before the fabric reset: %h", transfers[0].rdata);
    end
    wait_fabric(2);
    if (irq !== 1'b0) fail("irq high during the fabric reset");
    wait_fabric(8);

    // Release and read another counter in the first cycle
    $display("access in the first cycle after the fabric reset");
    transfers.delete();
    transfers.push_back(make_transfer(1'b0, ADDR_COUNTER + 12'(8 * (16 + CNT_UNCORRECTABLE)), 32'h0));
    transfers.push_back(make_transfer(1'b0, ADDR_COUNTER + 12'(8 * (16 + CNT_UNCORRECTABLE) + 4), 32'h0));
    @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
    for (int p = 0; p < 4; p++) begin
      check_mode[p] = CHECK_LENIENT;
      spacing_check[p] = 0;
    end
    run_queue(1'b1);
    if (transfers[0].error || transfers[0].rdata !== 32'd3 || transfers[1].rdata !== 32'd0) begin
      fail($sformatf("port 1 uncorrectable after the fabric reset reads %h %h (%s after %0d wait states)",
                     transfers[1].rdata, transfers[0].rdata, response_name(transfers[0].error),
                     transfers[0].waits));
    end
    reg_write(ADDR_AM_SPACING, 32'd8);
    restart_ports();
    reg_expect(ADDR_SCRATCH, 32'h0, "SCRATCH after the fabric reset");
    reg_expect(ADDR_INT_ENABLE, 32'h0, "INT_ENABLE after the fabric reset");
    reg_expect(ADDR_INT_STATUS, 32'h0, "INT_STATUS after the fabric reset");
    reg_expect(ADDR_RM_CTRL, 32'h1, "RM_CTRL after the fabric reset");
    if (irq !== 1'b0) fail("irq high after the fabric reset");

    // Ports run on; check strictly again once realigned
    wait_core(2500);
    wait_aligned(4'hF, 4000);
    wait_core(600);
    for (int p = 0; p < 4; p++) begin
      check_mode[p] = CHECK_STRICT;
      spacing_check[p] = 8;
    end
    wait_core(1500);
    drain_all(1'b0, 300, "fabric reset");
    report_ports();
  endtask

  // Writes and reads back in the first cycles after each fabric reset
  task automatic run_fabric_release();
    logic [31:0] pattern;

    bring_up(8, 1'b1);
    for (int p = 0; p < 4; p++) begin
      start_traffic(p);
    end
    wait_aligned(4'hF, 4000);
    for (int p = 0; p < 4; p++) begin
      check_mode[p] = CHECK_LENIENT;
      spacing_check[p] = 0;
    end

    for (int i = 0; i < 8; i++) begin
      pattern = 32'hF00D_0000 | 32'(i * 257);
      @(negedge clk_fabric);
      rst_fabric_n = 1'b0;
      wait_fabric(1 + i % 3);

      transfers.delete();
      transfers.push_back(make_transfer(1'b1, ADDR_AM_SPACING, 32'd8));
      transfers.push_back(make_transfer(1'b0, ADDR_AM_SPACING, 32'h0));
      transfers[1].trans = 2'b11;
      transfers.push_back(make_transfer(1'b1, ADDR_SCRATCH, pattern));
      transfers.push_back(make_transfer(1'b0, ADDR_SCRATCH, 32'h0));
      transfers.push_back(make_transfer(1'b0, ADDR_INT_ENABLE, 32'h0));
      @(negedge clk_fabric);
      rst_fabric_n = 1'b1;
      run_queue(1'b1);
      for (int t = 0; t < 5; t++) begin
        if (transfers[t].error) fail($sformatf("release %0d: transfer %0d answered ERROR", i, t));
      end
      if (transfers[1].rdata !== 32'd8 || transfers[3].rdata !== pattern || transfers[4].rdata !== 32'h0) begin
        fail($sformatf("release %0d: read back %h %h %h", i, transfers[1].rdata, transfers[3].rdata,
                       transfers[4].rdata));
      end
      wait_fabric(30 + 7 * i);
    end

    // The spacing written at release must be the one the ports keep
    $display("ports after the releases");
    restart_ports();
    wait_core(2500);
    wait_aligned(4'hF, 4000);
    wait_core(600);
    for (int p = 0; p < 4; p++) begin
      check_mode[p] = CHECK_STRICT;
      spacing_check[p] = 8;
    end
    wait_core(2000);
    for (int p = 0; p < 4; p++) begin
      if (last_spacing[p] != 8) begin
        fail($sformatf("port %0d: transmit marker spacing %0d after the releases", p, last_spacing[p]));
      end
    end
    drain_all(1'b0, 300, "fabric release");
    report_ports();
  endtask

  // PORT_RESET in mid-traffic, then a new spacing taken on leaving reset
  task automatic run_port_reset();
    logic [31:0] status;

    bring_up(8, 1'b1);
    for (int p = 0; p < 4; p++) begin
      error_mode[p] = 1;
      start_traffic(p);
    end
    wait_aligned(4'hF, 4000);
    wait_core(600);

    // Hold port 2 alone
    $display("port 2 held in reset");
    hold_ports(4'b0100);
    reg_write(ADDR_PORT_RESET, 32'h4);
    wait_fabric(40);
    reg_read(ADDR_PORT_STATUS, status);
    if (status[23:16] !== 8'h20 || status[4] !== 1'b1 || status[12] !== 1'b1 || status[28] !== 1'b1) begin
      fail($sformatf("PORT_STATUS %h with port 2 held", status));
    end
    wait_core(600);
    port_held[2] = 1'b0;
    reg_write(ADDR_PORT_RESET, 32'h0);
    wait_aligned(4'hF, 4000);
    wait_core(800);

    // Change the spacing while every port is held
    $display("new spacing during port reset");
    hold_ports(4'hF);
    reg_write(ADDR_PORT_RESET, 32'hF);
    wait_fabric(30);
    reg_write(ADDR_AM_SPACING, 32'd12);
    for (int p = 0; p < 4; p++) begin
      gen_spacing[p] = 12;
      spacing_check[p] = 12;
    end

    // Release 12 fabric cycles after the write, when the value must have reached the ports
    wait_fabric(11);
    for (int p = 0; p < 4; p++) begin
      port_held[p] = 1'b0;
    end
    reg_write(ADDR_PORT_RESET, 32'h0);
    wait_aligned(4'hF, 6000);
    wait_core(1500);
    drain_all(1'b0, 300, "port reset");
    for (int p = 0; p < 4; p++) begin
      counter_expect(16 * p + CNT_SKEW, 0, "skew errors");
    end
    report_ports();
  endtask

  // Frames of 28 blocks with tx_ready held at 1 on every port, none of which may be cut. Once the
  // port takes its transmit side as fast, the levels stay at 14 and 17, and a start block then
  // leaves with at least 28 blocks behind it in the FIFO, so the whole frame is already in.
  // Lowered levels let a frame start inside a received marker gap and run dry. At a spacing of 4
  // the transmit markers gain 15 cycles a marker period on the received ones, so 6000 cycles take
  // them over every phase twice.
  task automatic fast_transmit_trial();
    int length_min [4];
    int length_max [4];
    int gap_max [4];
    int frames_before [4];
    int mismatches_before [4];

    // Empty the ports at line rate, since longer frames in flight can run dry at full speed
    $display("frames of 28 blocks with tx_ready held at 1");
    drain_all(1'b1, 40, "fast transmit side");

    // Send idles at full speed until lane 0 is 16 words ahead of the line, about 330 cycles
    for (int p = 0; p < 4; p++) begin
      length_min[p] = gen_length_min[p];
      length_max[p] = gen_length_max[p];
      gap_max[p] = gen_gap_max[p];
      gen_length_min[p] = 26;
      gen_length_max[p] = 26;
      gen_gap_max[p] = 1;
      frames_before[p] = gen_frame[p];
      mismatches_before[p] = mismatches[p];
      check_mode[p] = CHECK_STRICT;
      tx_rate[p] = RATE_FULL;
    end
    wait_core(400);
    resume_traffic(4'hF);
    wait_core(6000);

    // Restore the line rate and the run's frames
    for (int p = 0; p < 4; p++) begin
      tx_rate[p] = RATE_LINE;
      gen_length_min[p] = length_min[p];
      gen_length_max[p] = length_max[p];
      gen_gap_max[p] = gap_max[p];
      $display("port %0d: %0d frames of 28 blocks at full speed, %0d blocks out of place", p,
               gen_frame[p] - frames_before[p], mismatches[p] - mismatches_before[p]);
    end
  endtask

  // AM_SPACING and RM_CTRL cross to the ports, and a spacing below 4
  task automatic run_config();
    int codewords_before;
    int underruns_with_insertion [4];

    bring_up(8, 1'b1);
    for (int p = 0; p < 4; p++) begin
      start_traffic(p);
    end
    wait_aligned(4'hF, 4000);
    wait_core(800);

    // New spacing on both sides of the link
    $display("AM_SPACING 8 to 5");
    expect_alignment_loss(4'hF);
    for (int p = 0; p < 4; p++) begin
      check_mode[p] = CHECK_LENIENT;
      spacing_check[p] = 0;
      gen_spacing[p] = 5;
    end
    codewords_before = out_codewords[0];
    reg_write(ADDR_AM_SPACING, 32'd5);
    fork
      wait_core(1200);
      wait_alignment_lost(4'hF, 320, "AM_SPACING 5");
    join
    for (int p = 0; p < 4; p++) begin
      if (last_spacing[p] != 5) begin
        fail($sformatf("port %0d: transmit marker spacing %0d after AM_SPACING 5", p, last_spacing[p]));
      end
      spacing_check[p] = 5;
    end
    $display("spacing 5 seen within %0d transmit codewords", out_codewords[0] - codewords_before);
    expect_local_faults(4'hF, "AM_SPACING 5");
    restart_ports();
    wait_aligned(4'hF, 4000);

    // A spacing below 4 acts as 4
    $display("AM_SPACING 5 to 2");
    expect_alignment_loss(4'hF);
    for (int p = 0; p < 4; p++) begin
      spacing_check[p] = 0;
      gen_spacing[p] = 4;
    end
    reg_write(ADDR_AM_SPACING, 32'd2);
    fork
      wait_core(1000);
      wait_alignment_lost(4'hF, 280, "AM_SPACING 2");
    join
    for (int p = 0; p < 4; p++) begin
      if (last_spacing[p] != 4) begin
        fail($sformatf("port %0d: transmit marker spacing %0d after AM_SPACING 2", p, last_spacing[p]));
      end
      spacing_check[p] = 4;
    end
    expect_local_faults(4'hF, "AM_SPACING 2");
    restart_ports();
    wait_aligned(4'hF, 4000);
    settle_fifo(4'hF, 1500);
    wait_core(300);
    for (int p = 0; p < 4; p++) begin
      check_mode[p] = CHECK_STRICT;
    end
    wait_core(800);

    // Fast transmit side with long packets: underruns are rare with RM_CTRL 1 and frequent with 0
    $display("RM_CTRL 1 to 0 with a fast transmit side");
    for (int p = 0; p < 4; p++) begin
      check_mode[p] = CHECK_UNDERRUN;
      extra_errors[p] = 0;
      tx_rate[p] = RATE_FULL;
      gen_length_max[p] = 100;
    end
    wait_core(1500);
    for (int p = 0; p < 4; p++) begin
      $display("port %0d: %0d underrun error blocks with RM_CTRL 1", p, extra_errors[p]);
      underruns_with_insertion[p] = extra_errors[p];
      extra_errors[p] = 0;
    end
    reg_write(ADDR_RM_CTRL, 32'h0);
    wait_core(3000);
    for (int p = 0; p < 4; p++) begin
      gen_length_max[p] = 40;
      $display("port %0d: %0d underrun error blocks with RM_CTRL 0", p, extra_errors[p]);
      if (extra_errors[p] <= underruns_with_insertion[p]) begin
        fail($sformatf("port %0d: RM_CTRL 0 brought no more underruns than RM_CTRL 1", p));
      end
    end
    reg_write(ADDR_RM_CTRL, 32'h1);
    wait_core(1200);
    for (int p = 0; p < 4; p++) begin
      tx_rate[p] = RATE_LINE;
    end
    wait_core(300);
    for (int p = 0; p < 4; p++) begin
      check_mode[p] = CHECK_STRICT;
    end
    fast_transmit_trial();
    drain_all(1'b0, 300, "config");
    report_ports();
  endtask

  // Damage four single markers on lane 0 of a port and then two in a row, with a clean marker
  // after each. A marker period at line rate is 422 or 423 cycles, and the single misses fall two
  // periods apart, so they meet the aligner at four different cycle phases.
  localparam int MISS_RUNS [5] = '{1, 1, 1, 1, 2};
  localparam int MISS_TOTAL = 6;

  bit misses_done [4];

  task automatic miss_markers(input int port);
    int clean;
    foreach (MISS_RUNS[r]) begin
      marker_damage[4 * port] = MISS_RUNS[r];
      wait (marker_damage[4 * port] == 0);
      clean = lock_markers[4 * port];
      wait (lock_markers[4 * port] > clean);
    end
    misses_done[port] = 1'b1;
  endtask

  // A lane keeps its lock through one or two missed markers, so PORT_STATUS must show every port
  // locked and aligned throughout
  task automatic expect_lock_kept();
    logic [31:0] status;
    bit lost [4];
    bit done;

    $display("single and double damaged markers on lane 0 of every port");
    for (int p = 0; p < 4; p++) begin
      misses_done[p] = 1'b0;
      lost[p] = 1'b0;
    end
    fork
      miss_markers(0);
      miss_markers(1);
      miss_markers(2);
      miss_markers(3);
    join_none

    do begin
      wait_fabric(40);
      reg_read(ADDR_PORT_STATUS, status);
      done = 1'b1;
      for (int p = 0; p < 4; p++) begin
        if (!lost[p] && (status[8 * p] !== 1'b1 || status[8 * p + 4] !== 1'b1)) begin
          lost[p] = 1'b1;
          fail($sformatf("port %0d status %h with one or two damaged markers in a row on lane 0",
                         p, status[8 * p +: 8]));
        end
        if (!misses_done[p]) begin
          done = 1'b0;
        end
      end
    end while (!done);
    $display("%0d damaged markers on lane 0 of every port, PORT_STATUS %h", MISS_TOTAL, status);
  endtask

  // Lane skew, bit offsets, lane order, buffer overflow and loss of lock
  task automatic run_skew();
    logic [31:0] status;
    longint unsigned skew_errors;

    bring_up(8, 1'b1);
    lane_delay[0] = 12;
    lane_delay[1] = 0;
    lane_delay[2] = 100;
    lane_delay[3] = 55;
    lane_shift[0] = 9;
    lane_shift[3] = 30;
    lane_shift[4] = 0;
    lane_shift[5] = 1;
    lane_shift[6] = 21;
    lane_shift[7] = 39;
    lane_delay[4] = 3;
    lane_delay[6] = 7;
    lane_delay[11] = 112;
    lane_source[13] = 14;
    lane_source[14] = 13;
    for (int p = 2; p < 4; p++) begin
      check_mode[p] = CHECK_LENIENT;
    end
    for (int p = 0; p < 4; p++) begin
      start_traffic(p);
    end
    wait_aligned(4'b0011, 4000);
    wait_core(2000);

    // Overflow on port 2 and lanes out of order on port 3
    reg_read(ADDR_PORT_STATUS, status);
    $display("PORT_STATUS %h with port 2 overskewed and port 3 swapped", status);
    if (status[23:16] !== 8'h0F) begin
      fail($sformatf("port 2 status %h with 112 words of skew", status[23:16]));
    end
    if (status[31:24] !== 8'h09) begin
      fail($sformatf("port 3 status %h with lanes 1 and 2 swapped", status[31:24]));
    end
    read_counter(16 * 2 + CNT_SKEW, skew_errors);
    $display("port 2: %0d skew errors", skew_errors);
    if (skew_errors == 0) begin
      fail("port 2 counted no skew error");
    end
    counter_expect(16 * 0 + CNT_SKEW, 0, "port 0 skew errors");

    // Lanes 0 and 3 of port 3 write and are never read, so their buffers overflow
    read_counter(16 * 3 + CNT_SKEW, skew_errors);
    $display("port 3: %0d skew errors", skew_errors);
    if (skew_errors == 0) begin
      fail("port 3 counted no skew error with two lanes never read");
    end

    // Mend both ports
    $display("skew and lane order mended");
    for (int n = 8; n < 11; n++) begin
      lane_delay[n] = 112;
    end
    lane_source[13] = 13;
    lane_source[14] = 14;
    wait_aligned(4'hF, 8000);
    wait_core(600);
    for (int p = 2; p < 4; p++) begin
      check_mode[p] = CHECK_STRICT;
    end
    wait_core(800);
    expect_lock_kept();

    // Three damaged markers in a row cost port 0 its lock on lane 2
    $display("three damaged markers on port 0 lane 2");
    check_mode[0] = CHECK_LENIENT;
    expect_alignment_loss(4'h1);
    marker_damage[2] = 3;
    wait (marker_damage[2] == 0);
    wait_core(100);
    reg_read(ADDR_PORT_STATUS, status);
    if (status[2] !== 1'b0 || status[4] !== 1'b0) begin
      fail($sformatf("port 0 status %h after three damaged markers", status[7:0]));
    end else begin
      note_alignment_loss(0);
    end
    wait_aligned(4'h1, 6000);
    wait_core(600);
    check_mode[0] = CHECK_STRICT;
    wait_core(1000);
    expect_local_faults(4'h1, "damaged markers");
    drain_all(1'b0, 300, "skew");

    // Skew and bit offsets corrupt nothing, and the damaged markers count as corrected
    counter_expect(16 + CNT_CORRECTED, MISS_TOTAL, "port 1 corrected with bit offsets and damaged markers");
    for (int p = 0; p < 2; p++) begin
      counter_expect(16 * p + CNT_UNCORRECTABLE, 0, "uncorrectable with skewed lanes");
      counter_expect(16 * p + CNT_DROPPED, 0, "frames dropped with skewed lanes");
    end
    report_ports();
  endtask

  // Deletion, drop, insertion and a held transmit lane
  task automatic run_rate_match();
    longint unsigned dropped;

    bring_up(8, 1'b1);
    for (int p = 0; p < 4; p += 3) begin
      gen_gap_max[p] = 24;
      gen_length_max[p] = 10;
    end
    for (int p = 0; p < 4; p++) begin
      start_traffic(p);
    end
    wait_aligned(4'hF, 4000);
    wait_core(300);

    // A fast input sits at the deletion level, where a start block can still meet the drop level
    $display("ports 0 and 3 fast input, port 1 stalled, port 2 fast output with a lane held");
    for (int p = 0; p < 4; p += 3) begin
      check_mode[p] = CHECK_LENIENT;
      rx_rate[p] = RATE_FAST;
    end
    check_mode[1] = CHECK_LENIENT;
    tx_rate[1] = RATE_OFF;
    check_mode[2] = CHECK_UNDERRUN;
    tx_rate[2] = RATE_FULL;
    for (int i = 0; i < 12; i++) begin
      if (i == 3) begin
        tx_rate[1] = RATE_LINE;
      end
      tx_lane_hold[10] = 1'b1;
      wait_core(4 + i);
      tx_lane_hold[10] = 1'b0;
      wait_core(200);
    end
    tx_rate[2] = RATE_LINE;

    // Keep the fast inputs on, so that the excess outgrows what the FIFO can absorb
    wait_core(2500);
    rx_rate[0] = RATE_LINE;
    rx_rate[3] = RATE_LINE;
    settle_fifo(4'b1011, 1500);
    wait_core(300);
    drain_all(1'b1, 300, "rate match");

    // Deletion must carry most of the excess on ports 0 and 3
    for (int p = 0; p < 4; p += 3) begin
      read_counter(16 * p + CNT_DROPPED, dropped);
      $display("port %0d: %0d frames dropped, %0d of %0d blocks missing", p, dropped, skipped_blocks[p],
               blocks_matched[p] + skipped_blocks[p]);
      if (skipped_blocks[p] * 20 > blocks_matched[p]) begin
        fail($sformatf("port %0d lost over 5%% of its blocks at the deletion level", p));
      end
      if (dropped != longint'(lost_frames[p])) begin
        fail($sformatf("port %0d counted %0d frame drops, %0d frames lost blocks", p, dropped, lost_frames[p]));
      end
    end

    read_counter(16 + CNT_DROPPED, dropped);
    $display("port 1: %0d frames dropped, %0d blocks missing, %0d error blocks added", dropped,
             skipped_blocks[1], extra_errors[1]);
    if (dropped == 0 || skipped_blocks[1] == 0) begin
      fail("port 1 dropped nothing under a stall");
    end
    if (dropped != longint'(lost_frames[1])) begin
      fail($sformatf("port 1 counted %0d frame drops, %0d frames lost blocks", dropped, lost_frames[1]));
    end
    counter_expect(32 + CNT_DROPPED, 0, "port 2 frames dropped");
    report_ports();
  endtask

  // Read a numeric plusarg, or take the default
  function automatic int plusarg_or(input string name, input int value);
    int given;
    if ($value$plusargs({name, "=%d"}, given)) begin
      return given;
    end
    return value;
  endfunction

  // Lane words of a port's stream past its last marker word, 0 when the marker word is next
  function automatic int marker_offset(input int port);
    return (33 * gen_codeword[port] - lane_queue[4 * port].size()) % (33 * gen_spacing[port]);
  endfunction

  // Cycles from the last received marker codeword on rx_data to a transmit marker group on tx_data
  function automatic int marker_phase(input int port, input longint sent);
    int codeword;
    if (!input_time[port].last(codeword)) begin
      return -1;
    end
    codeword -= codeword % gen_spacing[port];
    while (codeword >= 0 && input_time[port].exists(codeword) && input_time[port][codeword] > sent) begin
      codeword -= gen_spacing[port];
    end
    if (codeword < 0 || !input_time[port].exists(codeword)) begin
      return -1;
    end
    return int'(sent - input_time[port][codeword]);
  endfunction

  // Lane word of each partner's marker period at the port's first transmit word after a release
  int  release_offset [4];
  bit  release_watch [4];

  always @(posedge clk_core) begin
    for (int p = 0; p < 4; p++) begin
      if (release_watch[p] && !port_held[p] && tx_valid[4 * p +: 4] != 4'b0) begin
        release_offset[p] = marker_offset(p);
        release_watch[p] = 1'b0;
      end
    end
  end

  // Hold every port through PORT_RESET and release them with one write, so that port p's partner has
  // sent offsets[p] lane words of its marker period when the port's first transmit word leaves.
  // Zero words on a held port's lanes hold its stream back: first to set the ports apart, then, at
  // the fabric edge before the write, to take out the fabric clock's phase against the lane words.
  // RELEASE_WORDS is the lane words from that edge to the first transmit word.
  localparam int RELEASE_WORDS = 11;

  task automatic release_at_offsets(input int offsets [4]);
    int period;
    int shift;
    int target;
    period = 33 * gen_spacing[0];
    hold_ports(4'hF);
    reg_write(ADDR_PORT_RESET, 32'hF);
    wait_fabric(16);

    // Set ports 1 to 3 apart from port 0
    @(posedge clk_core);
    for (int p = 1; p < 4; p++) begin
      shift = ((marker_offset(p) - marker_offset(0) - offsets[p] + offsets[0]) % period + 2 * period) % period;
      for (int n = 0; n < 4; n++) begin
        lane_delay[4 * p + n] = shift;
      end
    end
    while (lane_delay[4] + lane_delay[8] + lane_delay[12] != 0) begin
      @(posedge clk_core);
    end

    // Wait until port 0 is a word ahead of its aim, then hold every stream back to it at a fabric edge
    target = ((offsets[0] - RELEASE_WORDS + 1) % period + period) % period;
    while (marker_offset(0) != target) begin
      @(posedge clk_core);
    end
    @(negedge clk_fabric);
    for (int p = 0; p < 4; p++) begin
      shift = ((marker_offset(p) + RELEASE_WORDS - offsets[p]) % period + period) % period;
      if (shift > period / 2) begin
        shift = 0;
      end
      for (int n = 0; n < 4; n++) begin
        lane_delay[4 * p + n] = shift;
      end
      port_held[p] = 1'b0;
      synced[p] = 1'b0;
      release_watch[p] = 1'b1;
      release_offset[p] = -1;
    end
    reg_write(ADDR_PORT_RESET, 32'h0);
  endtask

  // Release the ports at count offsets spread over the marker period, four at a time, and require
  // every frame whole for the given cycles after alignment. The fabric clock's phase can put a port
  // a lane word off its aim, so an offset missed is aimed at again in a later round, up to half as
  // many rounds again. The offsets that lose a frame and those never reached are listed.
  task automatic offset_trials(input string name, input int count, input int cycles);
    int    period;
    int    rounds;
    int    round;
    int    offsets [4];
    int    mismatches_before [4];
    int    losses;
    bit    reached [int];
    int    waiting [$];
    string lost_offsets;
    string missed;
    period = 33 * gen_spacing[0];
    rounds = (count + 3) / 4;
    losses = 0;
    lost_offsets = "";
    for (int i = 0; i < count; i++) begin
      reached[period * i / count] = 1'b0;
    end
    round = 0;
    while (round < rounds + rounds / 2) begin

      // Aim at the first offsets not yet reached
      waiting.delete();
      foreach (reached[offset]) begin
        if (!reached[offset]) begin
          waiting.push_back(offset);
        end
      end
      if (waiting.size() == 0) begin
        break;
      end
      for (int p = 0; p < 4; p++) begin
        offsets[p] = waiting[(p * waiting.size()) / 4];
      end
      round++;

      release_at_offsets(offsets);
      wait_aligned(4'hF, 4000);
      for (int p = 0; p < 4; p++) begin
        mismatches_before[p] = mismatches[p];
      end
      wait_core(cycles);
      for (int p = 0; p < 4; p++) begin
        if (reached.exists(release_offset[p])) begin
          reached[release_offset[p]] = 1'b1;
        end
        if (mismatches[p] != mismatches_before[p]) begin
          losses++;
          lost_offsets = {lost_offsets, $sformatf(" %0d (port %0d)", release_offset[p], p)};
          fail($sformatf("%s: port %0d released at lane word %0d lost frames, %0d blocks out of place",
                         name, p, release_offset[p], mismatches[p] - mismatches_before[p]));
        end
      end
      $display("%s: round %0d, released at lane words %0d, %0d, %0d and %0d of %0d, %0d releases lost frames so far",
               name, round, release_offset[0], release_offset[1], release_offset[2], release_offset[3], period, losses);
    end
    missed = "";
    foreach (reached[offset]) begin
      if (!reached[offset]) begin
        missed = {missed, $sformatf(" %0d", offset)};
      end
    end
    $display("%s: %0d releases in %0d rounds, %0d of them lost frames:%s", name, 4 * round, round, losses, lost_offsets);
    if (missed != "") begin
      $display("%s: offsets never reached:%s", name, missed);
    end
    $display("FIGURE %s_lost_offsets %0d", name, losses);
  endtask

  // Back-to-back frames of 1,200 data blocks with one or two idle blocks between them at equal rates
  // and AM_SPACING 4, with every port released through PORT_RESET at each of the 132 lane-word offsets
  // of a marker period. The FIFO must never run dry inside a frame.
  task automatic run_rm_offsets();
    allow_time(300000);
    bring_up(4, 1'b1);
    for (int p = 0; p < 4; p++) begin
      gen_length_min[p] = 1200;
      gen_length_max[p] = 1200;
      gen_gap_max[p] = 2;
      start_traffic(p);
    end
    wait_aligned(4'hF, 4000);
    offset_trials("rm_offsets", 132, 4000);
    drain_all(1'b1, 300, "rm offsets");
    report_ports();
  endtask

  // The same frames with tx_ready from a SerDes buffer of 16 words a lane, drained at exactly the
  // line rate and raised again at 4 words, at 64 offsets of the marker period
  task automatic run_serdes_offsets();
    allow_time(200000);
    bring_up(4, 1'b1);
    for (int p = 0; p < 4; p++) begin
      serdes_depth[p] = 16;
      serdes_raise[p] = 4;
      gen_length_min[p] = 1200;
      gen_length_max[p] = 1200;
      gen_gap_max[p] = 2;
      start_traffic(p);
    end
    wait_aligned(4'hF, 4000);
    offset_trials("serdes_offsets", 64, 4000);
    drain_all(1'b1, 300, "SerDes buffer offsets");
    report_ports();
  endtask

  // Latency of frames of 1 to 24 data blocks at equal rates and AM_SPACING 4, with tx_ready from a
  // SerDes buffer of 16 words raised again at a given level, over trials in which every port is
  // released at an offset of its partner's stream. The offsets are spread evenly over the marker
  // period, or drawn at random from lane words low to high. The fabric clock's phase can put a port
  // a lane word off its aim, so a sweep aims again at the offsets it missed, in up to half as many
  // rounds again. Each measurement starts settle cycles after the ports align, or after their
  // release when from_release is set, and lasts measure cycles. The worst latency and its marker
  // phase are reported, and the run fails above the limit.
  task automatic serdes_latency_trials(input string name, input int raise, input int trials, input bit sweep,
                                       input int low, input int high, input int limit, input bit from_release,
                                       input int settle, input int measure);
    longint released;
    int     period;
    int     rounds;
    int     round;
    int     offsets [4];
    int     phase;
    int     worst;
    int     worst_phase;
    int     worst_offset;
    bit     reached [int];
    int     waiting [$];
    string  missed;
    period = 33 * gen_spacing[0];
    rounds = (trials + 3) / 4;
    worst = 0;
    worst_phase = -1;
    worst_offset = -1;
    for (int p = 0; p < 4; p++) begin
      serdes_depth[p] = 16;
      serdes_raise[p] = raise;
    end
    if (sweep) begin
      for (int i = 0; i < trials; i++) begin
        reached[period * i / trials] = 1'b0;
      end
    end

    round = 0;
    while (round < rounds + (sweep ? rounds / 2 : 0)) begin

      // Aim at the sweep's offsets, then at those still missed
      if (round < rounds) begin
        for (int p = 0; p < 4; p++) begin
          offsets[p] = sweep ? period * (round + rounds * p) / trials : rand_range(4, low, high);
        end
      end else begin
        waiting.delete();
        foreach (reached[offset]) begin
          if (!reached[offset]) begin
            waiting.push_back(offset);
          end
        end
        if (waiting.size() == 0) begin
          break;
        end
        for (int p = 0; p < 4; p++) begin
          offsets[p] = waiting[(p * waiting.size()) / 4];
        end
        $display("%s: round %0d aims again at %0d offsets missed so far", name, round, waiting.size());
      end
      round++;

      release_at_offsets(offsets);
      released = core_cycle;
      wait_aligned(4'hF, 4000);

      // Settle from the release or from alignment
      if (from_release) begin
        if (core_cycle - released > longint'(settle)) begin
          $display("%s: ports aligned %0d cycles after the release, so the measurement starts late", name,
                   core_cycle - released);
        end
        while (core_cycle - released < longint'(settle)) begin
          @(posedge clk_core);
        end
      end else begin
        wait_core(settle);
      end

      for (int p = 0; p < 4; p++) begin
        latency_worst[p] = 0;
        latency_count[p] = 0;
        latency_on[p] = 1'b1;
      end
      wait_core(measure);
      for (int p = 0; p < 4; p++) begin
        latency_on[p] = 1'b0;
        phase = (marker_starts[p].size() > 0) ? marker_phase(p, marker_starts[p][$]) : -1;
        $display("%s: port %0d released at lane word %0d, transmit markers %0d cycles after received markers, worst latency %0d cycles over %0d codewords",
                 name, p, release_offset[p], phase, latency_worst[p], latency_count[p]);
        if (latency_count[p] < 20) begin
          fail($sformatf("%s: port %0d measured only %0d codewords", name, p, latency_count[p]));
        end
        if (latency_worst[p] > worst) begin
          worst = latency_worst[p];
          worst_phase = phase;
          worst_offset = release_offset[p];
        end
        if (reached.exists(release_offset[p])) begin
          reached[release_offset[p]] = 1'b1;
        end
      end
    end

    // Results
    missed = "";
    foreach (reached[offset]) begin
      if (!reached[offset]) begin
        missed = {missed, $sformatf(" %0d", offset)};
      end
    end
    if (missed != "") begin
      $display("%s: offsets never reached:%s", name, missed);
    end
    $display("%s: worst latency %0d cycles over %0d trials, transmit markers %0d cycles after received markers, released at lane word %0d",
             name, worst, 4 * round, worst_phase, worst_offset);
    $display("FIGURE %s_cycles %0d", name, worst);
    $display("FIGURE %s_phase_cycles %0d", name, worst_phase);
    if (worst > limit) begin
      fail($sformatf("%s: latency %0d cycles over %0d, transmit markers %0d cycles after received markers",
                     name, worst, limit, worst_phase));
    end
    for (int p = 0; p < 4; p++) begin
      serdes_depth[p] = 0;
    end
  endtask

  // SerDes buffers raised again at 10 words, 12 sets of four trials at random offsets. The offsets
  // are drawn from lane words 80 to 112, which put the transmit marker group 110 to 160 cycles after
  // a received marker codeword, where the codeword before that marker codeword waits out the group.
  // The limit is the figure stated for this buffer before the rate matcher's rework.
  task automatic run_serdes_latency();
    allow_time(150000);
    bring_up(4, 1'b1);
    for (int p = 0; p < 4; p++) begin
      gen_length_max[p] = 24;
      start_traffic(p);
    end
    wait_aligned(4'hF, 4000);
    serdes_latency_trials("serdes_latency_16_10", 10, plusarg_or("trials", 48), plusarg_or("sweep", 0) != 0,
                          plusarg_or("offset_low", 80), plusarg_or("offset_high", 112), 162, 1'b0, 400,
                          plusarg_or("latency_cycles", 2000));
    drain_all(1'b1, 300, "SerDes latency");
    report_ports();
  endtask

  // SerDes buffers raised again at 4 words, all 132 offsets of the marker period with a core clock
  // of 970 ps, against the limit of 160 cycles. Each measurement starts 1,200 cycles after the
  // release and lasts 3,200 cycles.
  task automatic run_serdes_latency_sweep();
    real period_saved;
    allow_time(300000);
    period_saved = core_period_ns;
    core_period_ns = 0.970;
    bring_up(4, 1'b1);
    for (int p = 0; p < 4; p++) begin
      gen_length_max[p] = 24;
      start_traffic(p);
    end
    wait_aligned(4'hF, 4000);
    serdes_latency_trials("serdes_latency_16_4", 4, 132, 1'b1, 0, 131, 160, 1'b1, 1200,
                          plusarg_or("latency_cycles", 3200));
    drain_all(1'b1, 300, "SerDes latency sweep");
    report_ports();
    core_period_ns = period_saved;
  endtask

  // SerDes buffers raised again at 10 words, all 132 offsets of the marker period with a core clock
  // of 970 ps, against the 162 cycles stated for this buffer before the rate matcher's rework. Each
  // measurement starts 1,400 cycles after the release and lasts 2,000 cycles, and every frame must
  // leave whole.
  task automatic run_serdes_latency_16_10_sweep();
    real period_saved;
    allow_time(300000);
    period_saved = core_period_ns;
    core_period_ns = 0.970;
    bring_up(4, 1'b1);
    for (int p = 0; p < 4; p++) begin
      gen_length_max[p] = 24;
      start_traffic(p);
    end
    wait_aligned(4'hF, 4000);
    serdes_latency_trials("serdes_latency_16_10_sweep", 10, 132, 1'b1, 0, 131, 162, 1'b1, 1400,
                          plusarg_or("latency_cycles", 2000));
    drain_all(1'b1, 300, "SerDes latency sweep 16/10");
    report_ports();
    core_period_ns = period_saved;
  endtask

  // Counters that the clear reaches late in each bank, port 3 bin 0 and port 3 lane 3
  localparam int LATE_COUNTER = 16 * 3 + CNT_HISTOGRAM;
  localparam int LATE_LANE_COUNTER = CNT_LANE + 16 * 3 + 3;

  // Lead port 3's traffic with an error-free codeword and one with seven errors on lane 3, and
  // tally its codewords from there. Random errors alone can miss lane 3 for a whole fill.
  task automatic plan_late_counts();
    error_plan[3].push_back(0);
    error_plan[3].push_back(PLAN_LANE_SEVEN + 3);
    sent_codewords[3] = 0;
    for (int b = 0; b < 9; b++) begin
      sent_histogram[3][b] = 0;
    end
    for (int n = 0; n < 4; n++) begin
      sent_lane_errors[3][n] = 0;
    end
    tally_on[3] = 1'b1;
  endtask

  task automatic expect_late_count(input int number, input int sent, input bit exact, input string what);
    longint unsigned value;
    read_counter(number, value);
    $display("%s: counter %0d at %0d, %0d sent", what, number, value, sent);
    if (exact && value != longint'(sent)) begin
      fail($sformatf("%s: counter %0d reads %0d, %0d sent since the clear", what, number, value, sent));
    end else if (!exact && value < longint'(sent)) begin
      fail($sformatf("%s: counter %0d reads %0d, %0d sent since the plan", what, number, value, sent));
    end
  endtask

  // Compare the late counters with the tally, so that the clear checks behind start from counts.
  // Traffic that starts after a clear has ended counts exactly. The first traffic also counts
  // codewords decoded before the plan.
  task automatic expect_counts(input string what, input bit exact);
    tally_on[3] = 1'b0;
    expect_late_count(LATE_COUNTER, sent_histogram[3][0], exact, what);
    expect_late_count(LATE_LANE_COUNTER, sent_lane_errors[3][3], exact, what);
  endtask

  // Run traffic for a while, then stop it and let the last verdicts reach the counters
  task automatic fill_counters(input int cycles, input string what);
    plan_late_counts();
    resume_traffic(4'hF);
    wait_core(cycles);
    pause_traffic(4'hF);
    wait_core(400);
    expect_counts(what, 1'b1);
  endtask

  // Read counters as the core starts after power-up and after a core reset, right behind a
  // STAT_CTRL write and inside a clear
  task automatic run_counter_clear();
    realtime released;
    logic [31:0] rdata;
    bit error;
    int baseline;

    for (int p = 0; p < 4; p++) begin
      port_defaults(p);
      error_mode[p] = 1;
      held_grace[p] = GRACE_CORE_RESET;
    end
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    wait_fabric(6);
    @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
    fabric_checks_on = 1'b1;
    reg_write(ADDR_AM_SPACING, 32'd8);
    reg_write(ADDR_RM_CTRL, 32'h1);
    wait_fabric(2);

    // First core start after power-up, with every counter at its power-up value
    $display("counter reads as the core starts after power-up");
    @(negedge clk_core);
    rst_core_n = 1'b1;
    released = $realtime;
    for (int p = 0; p < 4; p++) begin
      port_held[p] = 1'b0;
    end
    read_at_core_start(CNT_LANE + 63, released, "power-up");
    core_checks_on = 1'b1;
    counter_expect(63, 64'h0, "power-up, counter 63");
    counter_expect(LATE_COUNTER, 64'h0, "power-up, late counter");
    wait_core_ready(200);
    for (int p = 0; p < 4; p++) begin
      spacing_check[p] = 8;
    end

    // Time a read that no clear holds up
    bus_access(1'b0, ADDR_COUNTER + 12'(8 * LATE_COUNTER), 32'h0, rdata, error, baseline);
    $display("counter read without a clear: %s after %0d wait states", response_name(error), baseline);

    // Count codewords with errors, then stop the lanes
    $display("traffic to fill the counters");
    for (int p = 0; p < 4; p++) begin
      start_traffic(p);
    end
    wait_aligned(4'hF, 4000);
    plan_late_counts();
    wait_core(600);
    pause_traffic(4'hF);
    wait_core(400);
    expect_counts("first traffic", 1'b0);

    $display("counter read right behind STAT_CTRL");
    read_across_clear(LATE_COUNTER, -1, "behind STAT_CTRL");
    wait_core_ready(100);
    counter_expect(LATE_LANE_COUNTER, 64'h0, "lane counter after the clear");

    // Reads from early to late in a clear
    for (int gap = 1; gap <= 13; gap += 4) begin
      fill_counters(600, $sformatf("traffic before a clear read %0d cycles in", gap));
      $display("counter read %0d cycles into a clear", gap);
      read_across_clear((gap % 8 == 1) ? LATE_COUNTER : LATE_LANE_COUNTER, gap,
                        $sformatf("%0d cycles into a clear", gap));
      wait_core_ready(100);
    end

    // Core reset with counts in the counters
    fill_counters(600, "traffic before the core reset");
    $display("counter reads as the core starts after a core reset");
    for (int p = 0; p < 4; p++) begin
      port_held[p] = 1'b1;
      held_cycles[p] = 0;
      held_grace[p] = GRACE_CORE_RESET;
    end
    rst_core_n = 1'b0;
    wait_core(20);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    released = $realtime;
    for (int p = 0; p < 4; p++) begin
      port_held[p] = 1'b0;
    end
    read_at_core_start(LATE_COUNTER, released, "core reset");
    counter_expect(LATE_LANE_COUNTER, 64'h0, "lane counter after the core reset");

    $display("FIGURE counter_read_waits %0d", baseline);
    $display("FIGURE clear_read_waits %0d", clear_read_waits_max);
    report_ports();
  endtask

  // Core clock edges, to place a reset pulse against the fabric clock
  realtime last_core_edge = 0.0;
  real     core_edge_period = 0.97;

  always @(posedge clk_core) begin
    core_edge_period = $realtime - last_core_edge;
    last_core_edge = $realtime;
  end

  // Time from an instant to the next core clock edge
  function automatic real core_edge_after(input realtime at);
    real since;
    since = at - last_core_edge;
    return core_edge_period * $ceil(since / core_edge_period) - since;
  endfunction

  realtime pulse_started = 0.0;
  real     pulse_core_phase = 0.0;

  // Pull rst_core_n low for whole core periods and hold the checkers until the ports are in reset
  task automatic pulse_core_reset(input int cycles);
    pulse_started = $realtime;
    pulse_core_phase = (pulse_started - last_core_edge) / core_edge_period;
    rst_core_n = 1'b0;
    for (int p = 0; p < 4; p++) begin
      port_held[p] = 1'b1;
      held_cycles[p] = 0;
      held_grace[p] = GRACE_CORE_RESET;
    end
    #(cycles * core_edge_period);
    rst_core_n = 1'b1;
    #((8 - cycles) * core_edge_period);
    for (int p = 0; p < 4; p++) begin
      port_held[p] = 1'b0;
    end
  endtask

  int  status_high_min = 1000;
  int  trials_done = 0;

  // Apply one short core reset under a counter read, or under a CORE_STATUS read in every cycle.
  // The phase picks the lead of the next core edge over the fabric edge that takes the first
  // address (four steps of a quarter core period) and the core cycle of the pulse (four steps),
  // so that the reset moves through the fabric cycle in 16 steps of about 0.24 ns.
  task automatic short_reset_trial(input int cycles, input bit polled, input int phase);
    string       label;
    string       outcome;
    real         target;
    real         lead;
    int          tries;
    int          markers [4];
    int          status_high;
    int          waited;
    bit          done;

    label = $sformatf("%0d-cycle reset at phase %0d", cycles, phase);
    if (polled) begin
      label = {label, " under CORE_STATUS polls"};
    end else begin
      label = {label, " under a counter read"};
    end

    // Wait for a fabric edge with the wanted lead to the next core edge
    target = real'(phase % 4) * core_edge_period / 4.0 + core_edge_period / 16.0;
    tries = 0;
    do begin
      @(negedge clk_fabric);
      lead = core_edge_after($realtime + fabric_period_ns / 2.0 + (polled ? fabric_period_ns : 0.0));
      tries++;
    end while ((lead < target - core_edge_period / 16.0 || lead >= target + core_edge_period / 16.0) &&
               tries < 20);

    transfers.delete();
    if (polled) begin
      for (int i = 0; i < 16; i++) begin
        transfers.push_back(make_transfer(1'b0, ADDR_CORE_STATUS, 32'h0));
      end
    end else begin
      transfers.push_back(make_transfer(1'b0, ADDR_COUNTER + 12'(8 * CNT_HISTOGRAM), 32'h0));
    end

    // Drop rst_core_n in the read's first data-phase cycle, or in the second poll
    fork
      run_queue(1'b1);
      begin
        @(posedge clk_fabric);
        if (polled) begin
          @(posedge clk_fabric);
        end
        lead = core_edge_after($realtime);
        #(lead + (real'(phase / 4) + 0.5) * core_edge_period);
        pulse_core_reset(cycles);
        for (int p = 0; p < 4; p++) begin
          markers[p] = out_markers[p];
        end
      end
    join

    // The fabric must see the reset in every case
    status_high = 0;
    for (int i = 0; i < transfers.size(); i++) begin
      if (polled && !transfers[i].error && transfers[i].rdata[0]) begin
        status_high++;
      end
    end
    if (polled) begin
      outcome = $sformatf("CORE_STATUS[0] read 1 in %0d polls", status_high);
    end else begin
      outcome = $sformatf("read %s after %0d wait states", response_name(transfers[0].error), transfers[0].waits);
    end
    $display("%s: pulse at core phase %0.2f, %s", label, pulse_core_phase, outcome);
    if (polled) begin
      for (int i = 0; i < transfers.size(); i++) begin
        if (transfers[i].error) begin
          fail($sformatf("%s: CORE_STATUS poll %0d answered ERROR", label, i));
        end
      end
      if (status_high == 0) begin
        fail($sformatf("%s: CORE_STATUS[0] never read 1", label));
      end
      if (status_high < status_high_min) begin
        status_high_min = status_high;
      end
    end else if (!transfers[0].error) begin
      fail($sformatf("%s: counter read answered OKAY with %h", label, transfers[0].rdata));
    end

    // Registers, a counter read and the transmit markers after the clear. The checker holds every
    // marker interval from the first codeword after the reset to AM_SPACING, so a configuration
    // that misses the ports shows up as the reset spacing on the lanes.
    wait_core_ready(200);
    reg_expect(ADDR_INT_STATUS, 32'h0, $sformatf("%s: INT_STATUS without traffic", label));
    reg_expect(ADDR_AM_SPACING, 32'd5, $sformatf("%s: AM_SPACING", label));
    reg_expect(ADDR_RM_CTRL, 32'h0, $sformatf("%s: RM_CTRL", label));
    counter_expect(CNT_HISTOGRAM, 64'h0, $sformatf("%s: counter read", label));
    waited = 0;
    do begin
      wait_core(10);
      waited += 10;
      done = 1'b1;
      for (int p = 0; p < 4; p++) begin
        if (out_markers[p] < markers[p] + 2) begin
          done = 1'b0;
        end
      end
    end while (!done && waited < 1500);
    for (int p = 0; p < 4; p++) begin
      if (out_markers[p] < markers[p] + 2) begin
        fail($sformatf("%s: port %0d sent %0d markers in %0d cycles", label, p, out_markers[p] - markers[p], waited));
      end else if (last_spacing[p] != 5) begin
        fail($sformatf("%s: port %0d sends markers %0d codewords apart", label, p, last_spacing[p]));
      end
    end
    trials_done++;
  endtask

  // Pulse the core reset at 16 phases against the fabric clock and check the configuration after
  // each. AM_SPACING 5 and RM_CTRL 0 both differ from the reset values.
  task automatic short_core_resets();
    int underruns_without [4];

    bring_up(5, 1'b0);
    for (int p = 0; p < 4; p++) begin
      tx_rate[p] = RATE_FULL;
    end
    wait_core(600);
    for (int p = 0; p < 4; p++) begin
      if (out_markers[p] < 2 || last_spacing[p] != 5) begin
        fail($sformatf("port %0d: %0d markers, %0d codewords apart, after bring-up", p, out_markers[p], last_spacing[p]));
      end
    end

    for (int kind = 0; kind < 4; kind++) begin
      for (int phase = 0; phase < 16; phase++) begin
        short_reset_trial((kind % 2 == 0) ? 3 : 1, kind >= 2, phase);
      end
    end

    // Long packets on a fast transmit side after the last pulse: the ports must still run without
    // rate matching, so RM_CTRL 0 brings more underruns than RM_CTRL 1 written afterwards
    $display("RM_CTRL 0 after the short resets, then 1, with a fast transmit side");
    for (int p = 0; p < 4; p++) begin
      gen_length_max[p] = 100;
      start_traffic(p);
    end
    wait_aligned(4'hF, 4000);
    for (int p = 0; p < 4; p++) begin
      check_mode[p] = CHECK_UNDERRUN;
    end
    wait_core(300);
    for (int p = 0; p < 4; p++) begin
      extra_errors[p] = 0;
    end
    wait_core(1500);
    for (int p = 0; p < 4; p++) begin
      underruns_without[p] = extra_errors[p];
    end
    reg_write(ADDR_RM_CTRL, 32'h1);
    wait_core(1000);
    for (int p = 0; p < 4; p++) begin
      extra_errors[p] = 0;
    end
    wait_core(1500);
    for (int p = 0; p < 4; p++) begin
      $display("port %0d: %0d underrun error blocks with RM_CTRL 0, %0d with RM_CTRL 1", p,
               underruns_without[p], extra_errors[p]);
      if (underruns_without[p] <= extra_errors[p]) begin
        fail($sformatf("port %0d: RM_CTRL 0 after the short resets brought no more underruns than RM_CTRL 1", p));
      end
    end

    $display("FIGURE short_reset_trials %0d", trials_done);
    $display("FIGURE status_high_polls %0d", status_high_min);
    report_ports();
  endtask

  // Lane words ahead of the next marker word on lane 0 of a port, or -1
  function automatic int marker_words_ahead(input int port);
    for (int i = 0; i < lane_queue[4 * port].size(); i++) begin
      if (lane_queue[4 * port][i].marker_word) begin
        return i;
      end
    end
    return -1;
  endfunction

  int  relock_worst = 0;

  // Release a core reset of the given length so that a marker reaches the target port the given
  // number of cycles after the release, while the ports wait for their configuration, and time
  // each port's return to alignment on PORT_STATUS
  task automatic relock_trial(input int cycles, input int target, input int lead, input int limit);
    string       label;
    longint      released;
    longint      since;
    int          ahead;
    int          waited;
    int          aligned_after [4];
    logic [31:0] status;
    logic [3:0]  stuck;
    bit          done;

    label = $sformatf("%0d-cycle core reset, marker on port %0d %0d cycles after the release", cycles, target, lead);

    // Wait until the marker word is due at the wanted time
    waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
      ahead = marker_words_ahead(target);
    end while (!(ahead >= 0 && (ahead + 1) * 16 / RATE_LINE <= cycles + lead &&
                 (ahead + 1) * 16 / RATE_LINE > cycles + lead - 3) && waited < 2000);
    if (waited >= 2000) begin
      fail($sformatf("%s: no marker word found on its way", label));
      return;
    end

    // Pulse the reset with the partners' words running on
    @(negedge clk_core);
    rst_core_n = 1'b0;
    for (int p = 0; p < 4; p++) begin
      port_held[p] = 1'b1;
      held_cycles[p] = 0;
      held_grace[p] = GRACE_CORE_RESET;
    end
    repeat (cycles) @(negedge clk_core);
    rst_core_n = 1'b1;
    released = core_cycle;

    // Hold the checkers until the ports have surely entered reset, since they enter it up to four
    // cycles after rst_core_n falls and leave it 12 cycles after it rises
    wait_core(10);
    for (int p = 0; p < 4; p++) begin
      port_held[p] = 1'b0;
      aligned_after[p] = -1;
    end

    // Poll once PORT_STATUS can no longer show the state from before the reset
    wait_core(14);
    do begin
      reg_read(ADDR_PORT_STATUS, status);
      since = core_cycle - released;
      done = 1'b1;
      for (int p = 0; p < 4; p++) begin
        if (aligned_after[p] < 0 && status[8 * p + 4] === 1'b1) begin
          aligned_after[p] = int'(since);
        end
        if (aligned_after[p] < 0) begin
          done = 1'b0;
        end
      end
    end while (!done && since < longint'(limit));

    stuck = '0;
    for (int p = 0; p < 4; p++) begin
      if (aligned_after[p] < 0) begin
        stuck[p] = 1'b1;
        fail($sformatf("%s: port %0d not aligned %0d cycles after the release, %0d allowed", label, p, since, limit));
      end else if (aligned_after[p] > relock_worst) begin
        relock_worst = aligned_after[p];
      end
    end
    $display("%s: aligned after %0d, %0d, %0d and %0d cycles", label, aligned_after[0], aligned_after[1],
             aligned_after[2], aligned_after[3]);

    // Restart a stuck port with PORT_RESET so that the next trial starts aligned
    if (stuck != '0) begin
      $display("%s: restarting ports %b", label, stuck);
      hold_ports(stuck);
      reg_write(ADDR_PORT_RESET, 32'(stuck));
      wait_fabric(16);
      for (int p = 0; p < 4; p++) begin
        if (stuck[p]) begin
          port_held[p] = 1'b0;
          synced[p] = 1'b0;
        end
      end
      reg_write(ADDR_PORT_RESET, 32'h0);
      wait_aligned(4'hF, 4000);
    end
    wait_core(300);
  endtask

  // Core resets of 2 to 20 cycles with traffic running at AM_SPACING 5. After the release the
  // ports run at the reset spacing of 4096 until the configuration is sent again, so a marker
  // that arrives in that window must not hold a lane for a 4096-codeword period.
  task automatic run_core_relock();
    int lengths [7] = '{2, 3, 5, 8, 12, 16, 20};
    int leads [3] = '{16, 30, 44};
    int resend;
    int period;
    int limit;

    // Bound the relock from the specification's figures. The configuration reaches the ports
    // 12 core and 15 fabric cycles after the release at the latest. A lane then needs a marker
    // period to its first match and one more to its locking compare, and one spare period covers
    // a match taken on the way. PORT_STATUS lags by 3 fabric cycles and 1 core cycle, and a poll
    // takes 3 fabric cycles.
    resend = 12 + int'($ceil(15.0 * fabric_period_ns / core_period_ns));
    period = 5 * 33 * 16 / RATE_LINE;
    limit = resend + 3 * period + int'($ceil(6.0 * fabric_period_ns / core_period_ns)) + 1;
    $display("relock bound %0d core cycles: %0d to the resend, marker period %0d", limit, resend, period);

    bring_up(5, 1'b1);
    for (int p = 0; p < 4; p++) begin
      start_traffic(p);
    end
    wait_aligned(4'hF, 4000);
    wait_core(600);

    for (int t = 0; t < 7; t++) begin
      relock_trial(lengths[t], t % 4, leads[t % 3], limit);
    end

    drain_all(1'b0, 300, "core relock");
    $display("FIGURE relock_worst_cycles %0d", relock_worst);
    report_ports();
  endtask

  // Pull rst_fabric_n low just after a fabric edge, so that the next edge alone samples it low,
  // and raise it the given time after that edge
  task automatic pulse_fabric_reset(input int release_ps);
    @(posedge clk_fabric);
    #0.1;
    rst_fabric_n = 1'b0;
    @(posedge clk_fabric);
    #(real'(release_ps) / 1000.0);
    rst_fabric_n = 1'b1;
  endtask

  // Clear the counters, count for 2,500 cycles and apply a one-edge fabric reset. With 'resend'
  // set, an RM_CTRL write ahead of STAT_CTRL flips the parity of the sends since the last fabric
  // reset, so that one of each pair of trials leaves the send toggle at 1.
  task automatic glitch_trial(input int release_ps, input bit resend);
    string           label;
    longint unsigned count_before [4];
    longint unsigned count_after [4];

    label = $sformatf("fabric reset released %0d ps after the edge, without an RM_CTRL write", release_ps);
    if (resend) begin
      label = $sformatf("fabric reset released %0d ps after the edge, with an RM_CTRL write", release_ps);
      reg_write(ADDR_RM_CTRL, 32'h1);
      wait_fabric(16);
    end
    reg_write(ADDR_STAT_CTRL, 32'h1);
    wait_core_ready(100);
    wait_core(2500);
    for (int p = 0; p < 4; p++) begin
      read_counter(16 * p + CNT_HISTOGRAM, count_before[p]);
      if (count_before[p] < 40) begin
        fail($sformatf("%s: counter %0d reads %0d before the reset", label, 16 * p + CNT_HISTOGRAM, count_before[p]));
      end
    end

    // Keep AM_SPACING, written in the first cycle, and read the counters behind it
    pulse_fabric_reset(release_ps);
    transfers.delete();
    transfers.push_back(make_transfer(1'b1, ADDR_AM_SPACING, 32'd8));
    for (int p = 0; p < 4; p++) begin
      transfers.push_back(make_transfer(1'b0, ADDR_COUNTER + 12'(8 * (16 * p + CNT_HISTOGRAM)), 32'h0));
      transfers.push_back(make_transfer(1'b0, ADDR_COUNTER + 12'(8 * (16 * p + CNT_HISTOGRAM) + 4), 32'h0));
    end
    run_queue(1'b1);
    for (int t = 0; t < transfers.size(); t++) begin
      if (transfers[t].error) begin
        fail($sformatf("%s: transfer %0d answered ERROR", label, t));
      end
    end
    for (int p = 0; p < 4; p++) begin
      count_after[p] = {transfers[2 + 2 * p].rdata, transfers[1 + 2 * p].rdata};
      if (count_after[p] < count_before[p]) begin
        fail($sformatf("%s: counter %0d reads %0d, %0d before the reset", label, 16 * p + CNT_HISTOGRAM,
                       count_after[p], count_before[p]));
      end
    end
    $display("%s: counters 2, 18, 34 and 50 read %0d, %0d, %0d and %0d, then %0d, %0d, %0d and %0d", label,
             count_before[0], count_before[1], count_before[2], count_before[3], count_after[0], count_after[1], count_after[2], count_after[3]);
    reg_expect(ADDR_AM_SPACING, 32'd8, $sformatf("%s: AM_SPACING", label));
    reg_expect(ADDR_CORE_STATUS, 32'h0, $sformatf("%s: CORE_STATUS", label));
    wait_fabric(16);
  endtask

  // One-edge fabric resets released 100 ps to 2 ns after the edge with counts in the counters.
  // A fabric reset alone leaves the core working, so no counter may be cleared, and the ports
  // keep their configuration and alignment.
  task automatic run_fabric_glitch();
    int releases [5] = '{100, 500, 1000, 1500, 2000};

    bring_up(8, 1'b1);
    for (int p = 0; p < 4; p++) begin
      start_traffic(p);
    end
    wait_aligned(4'hF, 4000);

    for (int i = 0; i < 5; i++) begin
      glitch_trial(releases[i], 1'b0);
      glitch_trial(releases[i], 1'b1);
    end

    reg_expect(ADDR_PORT_STATUS, 32'h1F1F_1F1F, "PORT_STATUS after the fabric resets");
    drain_all(1'b0, 300, "fabric glitch");
    report_ports();
  endtask

  // Run selection

  longint  watchdog_ns = 50000;
  realtime watchdog_end;

  task automatic finish_run();
    if (errors == 0 && next_runs.size() > 0) begin
      $display("run %s passed", test_name);
      return;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      foreach (next_runs[i]) begin
        $display("run %s not started", next_runs[i]);
      end
      $error("%0d checks failed in run %s", errors, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Wait out the deadline, which each further run moves on
  // The loop stops within a picosecond of it, since a shorter delay rounds to
  // zero and would spin in one time step.
  initial begin
    watchdog_end = watchdog_ns * 1ns;
    while (watchdog_end - $realtime >= 0.001) begin
      #(watchdog_end - $realtime);
    end
    fail($sformatf("watchdog expired after %0d ns", watchdog_ns));
    finish_run();
  end

  // Allow a long run more time than the default
  task automatic allow_time(input longint ns);
    watchdog_ns = ns;
    watchdog_end = $realtime + ns * 1ns;
  endtask

  // Bring the bench back to its state at time 0 for a further run
  // Both resets fall at once, as at time 0. The clocks run on, so the run
  // starts at another phase of the fabric clock against the core clock.
  task automatic restart_bench(input string name);
    @(negedge clk_fabric);
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    core_checks_on = 1'b0;
    fabric_checks_on = 1'b0;

    // Run state and watchdog
    test_name = name;
    errors = 0;
    core_cycle = 0;
    fabric_cycle = 0;
    seed_streams();
    watchdog_ns = 50000;
    watchdog_end = $realtime + watchdog_ns * 1ns;

    // Traffic, checkers and bus
    for (int p = 0; p < 4; p++) begin
      port_defaults(p);
      output_time[p].delete();
      uncorrectable_sent[p].delete();
      fall_cycle[p] = 0;
      fall_boundary[p] = 0;
      faults_before_loss[p] = 0;
      misses_done[p] = 1'b0;
    end
    transfers.delete();
    bus_abandoned = 1'b0;
    bus_hung = 1'b0;
    drive_idle();
    hwdata = '0;

    // Figures and observers
    irq_seen = 1'b0;
    clear_read_waits_max = 0;
    status_high_min = 1000;
    trials_done = 0;
    relock_worst = 0;
    pulse_started = 0.0;
    pulse_core_phase = 0.0;
    $display("run %s, seed %0d", test_name, seed);
  endtask

  task automatic run_selected();
    case (test_name)
      "regs":             run_regs();
      "workload":         run_workload();
      "stats":            run_stats();
      "interrupts":       run_interrupts();
      "core_reset":       run_core_reset();
      "fabric_reset":     run_fabric_reset();
      "fabric_release":   run_fabric_release();
      "port_reset":       run_port_reset();
      "config":           run_config();
      "skew":             run_skew();
      "rate_match":       run_rate_match();
      "counter_clear":    run_counter_clear();
      "core_relock":      run_core_relock();
      "fabric_glitch":    run_fabric_glitch();
      "rm_offsets":       run_rm_offsets();
      "serdes_offsets":   run_serdes_offsets();
      "serdes_latency":   run_serdes_latency();
      "serdes_latency_sweep": run_serdes_latency_sweep();
      "serdes_latency_16_10_sweep": run_serdes_latency_16_10_sweep();
      default:            fail($sformatf("unknown run '%s'", test_name));
    endcase
  endtask

  // Run the test, then each one that +then lists
  // A further run starts only once the one before it has passed, so the first
  // failure ends the simulation with BENCH FAIL.
  initial begin
    string later;
    int    start;
    gf_setup();
    for (int p = 0; p < 4; p++) begin
      port_defaults(p);
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("then=%s", later)) begin
      start = 0;
      for (int i = 0; i <= later.len(); i++) begin
        if (i == later.len() || later[i] == ",") begin
          if (i > start) begin
            next_runs.push_back(later.substr(start, i - 1));
          end
          start = i + 1;
        end
      end
      $display("runs to follow: %s", later);
    end
    seed_streams();
    drive_idle();
    $display("run %s, seed %0d", test_name, seed);

    run_selected();
    finish_run();
    while (next_runs.size() > 0) begin
      restart_bench(next_runs.pop_front());
      run_selected();
      finish_run();
    end
  end

endmodule
