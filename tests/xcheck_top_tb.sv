// Top control outputs after reset, in four states

`timescale 1ns / 1ps

module xcheck_top_tb;

  localparam int PORTS = 4;
  localparam int LANES = 4 * PORTS;
  localparam int RESET_CORE_CYCLES = 8;
  localparam int RESET_FABRIC_CYCLES = 4;
  localparam int CHECK_FABRIC_CYCLES = 700;
  localparam int LANE_START_FABRIC_CYCLE = 40;
  localparam int REPORT_LIMIT = 20;
  localparam logic [13:0] AM_SPACING = 14'd4;
  localparam int MARKER_WORDS = 33 * AM_SPACING;

  localparam logic [39:0] LANE_PATTERN [4] = '{
    40'h97_3E_21_68_C1,
    40'h8E_62_8E_71_9D,
    40'hB4_A6_E8_4B_59,
    40'h6A_B2_7B_95_4D
  };

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [2:0] SIZE_BYTE = 3'b000;
  localparam logic [2:0] SIZE_WORD = 3'b010;

  // Design under test
  logic         clk_core = 1'b0;
  logic         rst_core_n;
  logic         clk_fabric = 1'b0;
  logic         rst_fabric_n;
  logic [639:0] rx_data;
  logic [15:0]  rx_valid;
  logic [639:0] tx_data;
  logic [15:0]  tx_valid;
  logic [15:0]  tx_ready;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [2:0]   hburst;
  logic [3:0]   hprot;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         irq;
  logic         scan_en;
  logic [35:0]  scan_in;
  logic [35:0]  scan_out;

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

  // Clocks
  always #0.48485 clk_core = ~clk_core;
  always #2.0 clk_fabric = ~clk_fabric;

  // Close the bus: the slave is alone on it
  assign hready = hreadyout;

  // Checks
  int core_unknown = 0;
  int fabric_unknown = 0;
  int reported = 0;
  int core_cycle = 0;
  int fabric_cycle = 0;
  bit checking = 1'b0;
  int aligned_cycle = -1;
  int error_responses = 0;
  int irq_cycles = 0;

  always @(negedge clk_core) begin
    if (checking) begin
      core_cycle++;
      if ($isunknown(tx_valid)) begin
        core_unknown++;
        for (int i = 0; i < LANES; i++) begin
          if ($isunknown(tx_valid[i]) && reported < REPORT_LIMIT) begin
            $display("xcheck: core cycle %0d: tx_valid[%0d] is %b", core_cycle, i, tx_valid[i]);
            reported++;
          end
        end
      end
    end
  end

  always @(negedge clk_fabric) begin
    if (checking) begin
      fabric_cycle++;
      if ($isunknown({hreadyout, hresp, irq})) begin
        fabric_unknown++;
        if (reported < REPORT_LIMIT) begin
          $display("xcheck: fabric cycle %0d: hreadyout %b, hresp %b, irq %b", fabric_cycle, hreadyout, hresp, irq);
          reported++;
        end
      end
      if (irq === 1'b1) irq_cycles++;
      if (fabric_cycle % 100 == 0) begin
        $display("xcheck: fabric cycle %0d, %0d core and %0d fabric cycles with an unknown control output",
                 fabric_cycle, core_unknown, fabric_unknown);
      end
    end
  end

  // Lane stimulus: random words, the lane's marker every MARKER_WORDS valid words
  int lane_words [LANES];
  bit lanes_on = 1'b0;

  always @(posedge clk_core) begin
    #0.1;
    for (int lane = 0; lane < LANES; lane++) begin
      rx_valid[lane] = lanes_on && ($urandom_range(7) != 0);
      if (!rx_valid[lane]) begin
        rx_data[40*lane +: 40] = 'x;
      end else begin
        if (lane_words[lane] % MARKER_WORDS == 0) begin
          rx_data[40*lane +: 40] = LANE_PATTERN[lane % 4];
        end else begin
          rx_data[40*lane +: 40] = {$urandom, $urandom} & 40'hFF_FFFF_FFFF;
        end
        lane_words[lane]++;
      end
    end
    for (int port = 0; port < PORTS; port++) begin
      tx_ready[4*port +: 4] = $urandom_range(15) == 0 ? 4'b0000 : 4'b1111;
    end
  end

  // Bus idle: no transfer, address and data unknown
  task automatic bus_idle();
    hsel = 1'b0;
    htrans = TRANS_IDLE;
    haddr = 'x;
    hwrite = 1'bx;
    hsize = 'x;
    hburst = 'x;
    hprot = 'x;
    hwdata = 'x;
  endtask

  // One transfer, driven and sampled at falling edges of the fabric clock
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                          input logic [2:0] size, output logic [31:0] read_data);
    logic ready;
    logic response;
    hsel = 1'b1;
    htrans = TRANS_NONSEQ;
    haddr = address;
    hwrite = write;
    hsize = size;
    hburst = 3'b000;
    hprot = 4'b0011;
    do begin
      ready = hready;
      @(negedge clk_fabric);
    end while (ready !== 1'b1);
    bus_idle();
    if (write) hwdata = data;
    do begin
      ready = hready;
      response = hresp;
      read_data = hrdata;
      @(negedge clk_fabric);
    end while (ready !== 1'b1);
    if (response === 1'b1) error_responses++;
    hwdata = 'x;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    transfer(1'b1, address, data, SIZE_WORD, ignored);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    transfer(1'b0, address, 'x, SIZE_WORD, data);
  endtask

  task automatic idle_cycles(int count);
    repeat (count) @(negedge clk_fabric);
  endtask

  initial begin
    logic [31:0] value;

    // Hold both resets with every input driven
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    rx_valid = '0;
    rx_data = 'x;
    tx_ready = '0;
    scan_en = 1'b0;
    scan_in = 'x;
    bus_idle();
    repeat (RESET_FABRIC_CYCLES) @(posedge clk_fabric);
    #0.1 rst_core_n = 1'b1;
    repeat (RESET_CORE_CYCLES) @(posedge clk_core);
    @(posedge clk_fabric);
    #0.1 rst_fabric_n = 1'b1;
    checking = 1'b1;
    $display("xcheck: resets released at %0t", $time);

    // Configure the ports for short marker spacing, then start the lanes
    @(negedge clk_fabric);
    write_register(12'h00C, {18'd0, AM_SPACING});
    write_register(12'h034, 32'h0000_0FF0);
    read_register(12'h000, value);
    $display("xcheck: ID reads %h", value);
    idle_cycles(LANE_START_FABRIC_CYCLE - fabric_cycle);
    lanes_on = 1'b1;
    $display("xcheck: lanes start at fabric cycle %0d", fabric_cycle);

    // Register traffic while the ports lock and decode
    write_register(12'h004, 32'hA5A5_5A5A);
    read_register(12'h004, value);
    read_register(12'h024, value);
    write_register(12'h008, 32'h0000_0002);
    idle_cycles(20);
    write_register(12'h008, 32'h0000_0000);
    read_register(12'h400, value);
    write_register(12'h040, 32'h0000_0001);
    read_register(12'h024, value);
    write_register(12'h010, 32'h0000_0000);
    idle_cycles(10);
    write_register(12'h010, 32'h0000_0001);
    transfer(1'b0, 12'h000, 'x, SIZE_BYTE, value);
    while (fabric_cycle < CHECK_FABRIC_CYCLES - 100) begin
      idle_cycles(40);
      read_register(12'h020, value);
      if (aligned_cycle < 0 && {value[28], value[20], value[12], value[4]} === 4'b1111) begin
        aligned_cycle = fabric_cycle;
        $display("xcheck: every port aligned, PORT_STATUS %h at fabric cycle %0d", value, fabric_cycle);
      end
      read_register(12'h030, value);
      write_register(12'h030, value);
      read_register(12'h408, value);
    end
    idle_cycles(CHECK_FABRIC_CYCLES - fabric_cycle);

    // Summary
    $display("xcheck: %0d core and %0d fabric cycles checked, %0d error responses, irq high in %0d",
             core_cycle, fabric_cycle, error_responses, irq_cycles);
    if (core_unknown != 0 || fabric_unknown != 0) begin
      $error("xcheck: %0d core and %0d fabric cycles had an unknown control output", core_unknown, fabric_unknown);
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
