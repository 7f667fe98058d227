// Port control outputs after reset, in four states

`timescale 1ns / 1ps

module xcheck_port_tb;

  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 1200;
  localparam int REPORT_LIMIT = 20;
  localparam logic [13:0] AM_SPACING = 14'd4;
  localparam int MARKER_WORDS = 33 * AM_SPACING;

  localparam logic [39:0] LANE_PATTERN [4] = '{
    40'h97_3E_21_68_C1,
    40'h8E_62_8E_71_9D,
    40'hB4_A6_E8_4B_59,
    40'h6A_B2_7B_95_4D
  };

  // Design under test
  logic         clk_core = 1'b0;
  logic         rst_core_n;
  logic [159:0] rx_data;
  logic [3:0]   rx_valid;
  logic [159:0] tx_data;
  logic [3:0]   tx_valid;
  logic [3:0]   tx_ready;
  logic [13:0]  cfg_am_spacing;
  logic         cfg_rm_enable;
  logic [3:0]   sts_lane_locked;
  logic         sts_aligned;
  logic         stat_valid;
  logic         stat_uncorrectable;
  logic [2:0]   stat_error_count;
  logic [11:0]  stat_lane_errors;
  logic         stat_frame_dropped;
  logic         stat_skew_error;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  pcs_port dut (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .rx_data            (rx_data),
    .rx_valid           (rx_valid),
    .tx_data            (tx_data),
    .tx_valid           (tx_valid),
    .tx_ready           (tx_ready),
    .cfg_am_spacing     (cfg_am_spacing),
    .cfg_rm_enable      (cfg_rm_enable),
    .sts_lane_locked    (sts_lane_locked),
    .sts_aligned        (sts_aligned),
    .stat_valid         (stat_valid),
    .stat_uncorrectable (stat_uncorrectable),
    .stat_error_count   (stat_error_count),
    .stat_lane_errors   (stat_lane_errors),
    .stat_frame_dropped (stat_frame_dropped),
    .stat_skew_error    (stat_skew_error),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // Core clock
  always #0.48485 clk_core = ~clk_core;

  // Control outputs, one name a bit
  localparam int CONTROL_BITS = 4 + 4 + 1 + 1 + 1 + 3 + 12 + 1 + 1;

  function automatic string control_name(int index);
    string names [CONTROL_BITS];
    int n = 0;
    for (int i = 0; i < 4; i++) names[n++] = $sformatf("tx_valid[%0d]", i);
    for (int i = 0; i < 4; i++) names[n++] = $sformatf("sts_lane_locked[%0d]", i);
    names[n++] = "sts_aligned";
    names[n++] = "stat_valid";
    names[n++] = "stat_uncorrectable";
    for (int i = 0; i < 3; i++) names[n++] = $sformatf("stat_error_count[%0d]", i);
    for (int i = 0; i < 12; i++) names[n++] = $sformatf("stat_lane_errors[%0d]", i);
    names[n++] = "stat_frame_dropped";
    names[n++] = "stat_skew_error";
    return names[index];
  endfunction

  wire [CONTROL_BITS-1:0] control = {
    stat_skew_error, stat_frame_dropped, stat_lane_errors, stat_error_count,
    stat_uncorrectable, stat_valid, sts_aligned, sts_lane_locked, tx_valid
  };

  // Lane stimulus: random words, the lane's marker every MARKER_WORDS valid words
  int lane_words [4];

  task automatic drive_lanes();
    for (int lane = 0; lane < 4; lane++) begin
      rx_valid[lane] = ($urandom_range(7) != 0);
      if (!rx_valid[lane]) begin
        rx_data[40*lane +: 40] = 'x;
      end else begin
        if (lane_words[lane] % MARKER_WORDS == 0) begin
          rx_data[40*lane +: 40] = LANE_PATTERN[lane];
        end else begin
          rx_data[40*lane +: 40] = {$urandom, $urandom} & 40'hFF_FFFF_FFFF;
        end
        lane_words[lane]++;
      end
    end
    tx_ready = $urandom_range(15) == 0 ? 4'b0000 : 4'b1111;
  endtask

  // Checks
  int unknown_cycles = 0;
  int reported = 0;
  int verdicts = 0;
  int locked_cycle = -1;
  int aligned_cycle = -1;
  int tx_words = 0;

  task automatic check_controls(int cycle);
    if ($isunknown(control)) begin
      unknown_cycles++;
      for (int i = 0; i < CONTROL_BITS; i++) begin
        if ($isunknown(control[i]) && reported < REPORT_LIMIT) begin
          $display("xcheck: cycle %0d: %s is %b", cycle, control_name(i), control[i]);
          reported++;
        end
      end
    end
    if (stat_valid === 1'b1) verdicts++;
    if (tx_valid === 4'b1111) tx_words++;
    if (locked_cycle < 0 && sts_lane_locked === 4'b1111) locked_cycle = cycle;
    if (aligned_cycle < 0 && sts_aligned === 1'b1) aligned_cycle = cycle;
  endtask

  initial begin
    // Hold reset with every input driven
    rst_core_n = 1'b0;
    rx_valid = '0;
    rx_data = 'x;
    tx_ready = '0;
    cfg_am_spacing = AM_SPACING;
    cfg_rm_enable = 1'b1;
    scan_en = 1'b0;
    scan_in = 'x;
    repeat (RESET_CYCLES) @(posedge clk_core);
    #0.1 rst_core_n = 1'b1;
    $display("xcheck: reset released after %0d cycles", RESET_CYCLES);

    // Drive after each edge and check at the falling one
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge clk_core);
      check_controls(cycle);
      @(posedge clk_core);
      #0.1 drive_lanes();
      if (cycle % 200 == 0) begin
        $display("xcheck: cycle %0d, %0d cycles with an unknown control output", cycle, unknown_cycles);
      end
    end

    // Summary
    $display("xcheck: lanes locked at cycle %0d, aligned at cycle %0d", locked_cycle, aligned_cycle);
    $display("xcheck: %0d verdicts, %0d cycles with all transmit lanes valid", verdicts, tx_words);
    if (unknown_cycles != 0) begin
      $error("xcheck: %0d of %0d cycles had an unknown control output", unknown_cycles, CHECK_CYCLES);
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
