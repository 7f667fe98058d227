// AHB-Lite slave and register file

module top_ahb (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,

  output logic [3:0]  port_reset,
  output logic [13:0] am_spacing,
  output logic        rm_enable,
  output logic        config_written,
  output logic        clear_written,

  input  logic        fabric_settled,
  input  logic        core_running,
  input  logic [15:0] status_lane_locked,
  input  logic [3:0]  status_aligned,
  input  logic [3:0]  status_port_reset,
  input  logic        status_clear_busy,
  input  logic [3:0]  event_uncorrectable,
  input  logic [3:0]  event_frame_dropped,

  output logic        read_request,
  output logic [6:0]  read_counter,
  input  logic        read_ack,
  input  logic [63:0] read_data
);

  // Register offsets
  localparam logic [11:0] OFFSET_ID = 12'h000;
  localparam logic [11:0] OFFSET_SCRATCH = 12'h004;
  localparam logic [11:0] OFFSET_PORT_RESET = 12'h008;
  localparam logic [11:0] OFFSET_AM_SPACING = 12'h00C;
  localparam logic [11:0] OFFSET_RM_CTRL = 12'h010;
  localparam logic [11:0] OFFSET_PORT_STATUS = 12'h020;
  localparam logic [11:0] OFFSET_CORE_STATUS = 12'h024;
  localparam logic [11:0] OFFSET_INT_STATUS = 12'h030;
  localparam logic [11:0] OFFSET_INT_ENABLE = 12'h034;
  localparam logic [11:0] OFFSET_STAT_CTRL = 12'h040;

  localparam logic [31:0] ID_VALUE = 32'h4D50_4353;

  // Interrupt bit positions
  // Bits [3:0] stay free for a per-port alignment-lost flag and its enable.
  localparam int INT_LOWEST = 4;
  localparam int INT_UNCORRECTABLE = 4;
  localparam int INT_FRAME_DROPPED = 8;

  // Fabric cycles that CORE_STATUS[1] reads 1 after a clear command
  // This covers the send spacing, the crossing and the return of the busy flag, so a poll right after the write never sees an idle engine that has not started.
  localparam logic [3:0] CLEAR_HOLD = 4'd12;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_ACCESS,
    PHASE_SETTLE,
    PHASE_FETCH,
    PHASE_ERROR,
    PHASE_ERROR_END
  } phase_t;

  phase_t      phase;
  phase_t      next_phase;
  logic        transfer;
  logic        counter_low_read;
  logic        clear_access;
  logic        core_access;

  logic [9:0]  data_address;
  logic        data_write;
  logic        data_counter;
  logic        write_strobe;

  logic        read_ack_sync;
  logic [31:0] fetched_low;
  logic [31:0] snapshot_high;

  logic [31:0] scratch;
  logic [3:0]  clear_hold;
  logic        clear_waiting;
  logic [11:INT_LOWEST] int_status;
  logic [11:INT_LOWEST] int_enable;
  logic [11:INT_LOWEST] int_events;
  logic [11:INT_LOWEST] int_clear;
  logic [31:0] read_value;

  // Decode the address phase
  assign transfer = hsel & hready & htrans[1];
  assign counter_low_read = ~hwrite & (haddr[11:10] == 2'b01) & ~haddr[2];
  assign clear_access = hwrite & (haddr[11:2] == OFFSET_STAT_CTRL[11:2]);
  assign core_access = counter_low_read | clear_access;

  // Choose the data phase
  always_comb begin
    if (hsize != 3'b010) begin
      next_phase = PHASE_ERROR;
    end else if (core_access & ~fabric_settled) begin
      next_phase = PHASE_SETTLE;
    end else if (core_access & ~core_running) begin
      next_phase = PHASE_ERROR;
    end else if (counter_low_read) begin
      next_phase = PHASE_FETCH;
    end else begin
      next_phase = PHASE_ACCESS;
    end
  end

  // Synchronize the counter acknowledge
  sync_2ff u_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (read_ack),
    .sync_out (read_ack_sync)
  );

  // Run the data phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      data_address <= '0;
      data_write <= 1'b0;
      data_counter <= 1'b0;
      read_request <= 1'b0;
      read_counter <= '0;
      fetched_low <= '0;
      snapshot_high <= '0;
    end else begin
      case (phase)
        PHASE_SETTLE: begin
          if (fabric_settled & ~core_running) begin
            phase <= PHASE_ERROR;
          end else if (fabric_settled & data_counter) begin
            phase <= PHASE_FETCH;
          end else if (fabric_settled) begin
            phase <= PHASE_ACCESS;
          end
        end
        PHASE_FETCH: begin
          if (read_request & read_ack_sync) begin
            read_request <= 1'b0;
            fetched_low <= read_data[31:0];
            snapshot_high <= read_data[63:32];
            phase <= PHASE_ACCESS;
          end else if (~core_running) begin
            read_request <= 1'b0;
            phase <= PHASE_ERROR;
          end else if (~read_ack_sync & ~clear_waiting) begin
            read_request <= 1'b1;
          end
        end
        PHASE_ERROR: begin
          phase <= PHASE_ERROR_END;
        end
        default: begin
          phase <= transfer ? next_phase : PHASE_IDLE;
          if (transfer) begin
            data_address <= haddr[11:2];
            data_write <= hwrite;
            data_counter <= counter_low_read;
          end
          if (transfer & counter_low_read) begin
            read_counter <= haddr[9:3];
          end
        end
      endcase
    end
  end

  // Drive the response
  assign hreadyout = (phase == PHASE_IDLE) | (phase == PHASE_ACCESS) | (phase == PHASE_ERROR_END);
  assign hresp = (phase == PHASE_ERROR) | (phase == PHASE_ERROR_END);

  // Write in the last cycle of the data phase
  assign write_strobe = (phase == PHASE_ACCESS) & data_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch <= '0;
      port_reset <= '0;
      am_spacing <= pcs_pkg::AM_SPACING_RESET;
      rm_enable <= 1'b1;
      int_enable <= '0;
    end else if (write_strobe) begin
      if (data_address == OFFSET_SCRATCH[11:2]) begin
        scratch <= hwdata;
      end
      if (data_address == OFFSET_PORT_RESET[11:2]) begin
        port_reset <= hwdata[3:0];
      end
      if (data_address == OFFSET_AM_SPACING[11:2]) begin
        am_spacing <= hwdata[13:0];
      end
      if (data_address == OFFSET_RM_CTRL[11:2]) begin
        rm_enable <= hwdata[0];
      end
      if (data_address == OFFSET_INT_ENABLE[11:2]) begin
        int_enable <= hwdata[11:INT_LOWEST];
      end
    end
  end

  assign config_written = write_strobe & ((data_address == OFFSET_AM_SPACING[11:2]) | (data_address == OFFSET_RM_CTRL[11:2]));
  assign clear_written = write_strobe & (data_address == OFFSET_STAT_CTRL[11:2]) & hwdata[0];

  // Hold a counter read until a clear command has been taken and has ended
  // The core holds a read during any clear as well, but a read issued right
  // after the command could otherwise reach it before the command does.
  assign clear_waiting = status_clear_busy | (clear_hold != 4'd0);

  // Stretch the clear state over the crossing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_hold <= '0;
    end else if (clear_written) begin
      clear_hold <= CLEAR_HOLD;
    end else if (clear_hold != 4'd0) begin
      clear_hold <= clear_hold - 4'd1;
    end
  end

  // Set and clear interrupt flags
  // A new event wins over a write of one to the same flag.
  assign int_events[INT_UNCORRECTABLE +: 4] = event_uncorrectable;
  assign int_events[INT_FRAME_DROPPED +: 4] = event_frame_dropped;
  assign int_clear = (write_strobe & (data_address == OFFSET_INT_STATUS[11:2])) ? hwdata[11:INT_LOWEST] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      int_status <= '0;
    end else begin
      int_status <= (int_status & ~int_clear) | int_events;
    end
  end

  // Register the interrupt
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(int_status & int_enable);
    end
  end

  // Select the read data
  always_comb begin
    read_value = '0;
    if (data_address[9:8] == 2'b01) begin
      read_value = data_address[0] ? snapshot_high : fetched_low;
    end else begin
      case (data_address)
        OFFSET_ID[11:2]: read_value = ID_VALUE;
        OFFSET_SCRATCH[11:2]: read_value = scratch;
        OFFSET_PORT_RESET[11:2]: read_value[3:0] = port_reset;
        OFFSET_AM_SPACING[11:2]: read_value[13:0] = am_spacing;
        OFFSET_RM_CTRL[11:2]: read_value[0] = rm_enable;
        OFFSET_PORT_STATUS[11:2]: begin
          for (int port = 0; port < 4; port++) begin
            read_value[8*port +: 4] = status_lane_locked[4*port +: 4];
            read_value[8*port + 4] = status_aligned[port];
            read_value[8*port + 5] = status_port_reset[port];
          end
        end
        OFFSET_CORE_STATUS[11:2]: begin
          read_value[0] = ~core_running;
          read_value[1] = clear_waiting;
        end
        OFFSET_INT_STATUS[11:2]: read_value[11:INT_LOWEST] = int_status;
        OFFSET_INT_ENABLE[11:2]: read_value[11:INT_LOWEST] = int_enable;
        default: read_value = '0;
      endcase
    end
  end

  assign hrdata = read_value;

endmodule
