// Statistics engine

module top_stats (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_running,
  input  logic        stat_clear,

  input  logic [3:0]  stat_valid,
  input  logic [3:0]  stat_uncorrectable,
  input  logic [11:0] stat_error_count,
  input  logic [47:0] stat_lane_errors,
  input  logic [3:0]  stat_frame_dropped,
  input  logic [3:0]  stat_skew_error,

  input  logic        read_request,
  input  logic [6:0]  read_counter,
  output logic        read_ack,
  output logic [63:0] read_data,
  output logic        clear_busy
);

  typedef enum logic [1:0] {
    HOST_IDLE,
    HOST_ISSUE,
    HOST_WAIT,
    HOST_ACK
  } host_state_t;

  logic [3:0]  event_valid;
  logic [3:0]  event_uncorrectable;
  logic [11:0] event_error_count;
  logic [47:0] event_lane_errors;
  logic [3:0]  event_frame_dropped;
  logic [3:0]  event_skew_error;

  logic        clear_started;
  logic [5:0]  clear_address;

  logic [3:0]  codeword_offer_valid;
  logic [15:0] codeword_offer_offset;
  logic [19:0] codeword_offer_amount;
  logic [3:0]  codeword_offer_take;
  logic [3:0]  lane_offer_valid;
  logic [15:0] lane_offer_offset;
  logic [15:0] lane_offer_amount;
  logic [3:0]  lane_offer_take;

  host_state_t host_state;
  logic        request_sync;
  logic        host_dropped;
  logic [6:0]  host_counter;
  logic [1:0]  host_read;
  logic [1:0]  host_valid;
  logic [63:0] host_data [2];

  // Register the port events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= '0;
      event_uncorrectable <= '0;
      event_error_count <= '0;
      event_lane_errors <= '0;
      event_frame_dropped <= '0;
      event_skew_error <= '0;
    end else begin
      event_valid <= stat_valid;
      event_uncorrectable <= stat_uncorrectable;
      event_error_count <= stat_error_count;
      event_lane_errors <= stat_lane_errors;
      event_frame_dropped <= stat_frame_dropped;
      event_skew_error <= stat_skew_error;
    end
  end

  // Clear every counter after reset and on command
  // A command during a clear starts it again from counter 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_started <= 1'b0;
      clear_busy <= 1'b0;
      clear_address <= '0;
    end else begin
      clear_started <= 1'b1;
      if (stat_clear | ~clear_started) begin
        clear_busy <= 1'b1;
        clear_address <= '0;
      end else if (clear_busy) begin
        clear_address <= clear_address + 6'd1;
        if (clear_address == 6'd63) begin
          clear_busy <= 1'b0;
        end
      end
    end
  end

  // Queue each port's updates
  for (genvar port = 0; port < 4; port++) begin : g_port
    top_stats_events u_events (
      .clk                   (clk),
      .rst_n                 (rst_n),
      .flush                 (clear_busy),
      .event_valid           (event_valid[port]),
      .event_uncorrectable   (event_uncorrectable[port]),
      .event_error_count     (event_error_count[3*port +: 3]),
      .event_lane_errors     (event_lane_errors[12*port +: 12]),
      .event_frame_dropped   (event_frame_dropped[port]),
      .event_skew_error      (event_skew_error[port]),
      .codeword_offer_valid  (codeword_offer_valid[port]),
      .codeword_offer_offset (codeword_offer_offset[4*port +: 4]),
      .codeword_offer_amount (codeword_offer_amount[5*port +: 5]),
      .codeword_offer_take   (codeword_offer_take[port]),
      .lane_offer_valid      (lane_offer_valid[port]),
      .lane_offer_offset     (lane_offer_offset[4*port +: 4]),
      .lane_offer_amount     (lane_offer_amount[4*port +: 4]),
      .lane_offer_take       (lane_offer_take[port])
    );
  end

  // Counters 0 to 63
  top_stats_bank u_codeword_bank (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear_busy    (clear_busy),
    .clear_address (clear_address),
    .offer_valid   (codeword_offer_valid),
    .offer_offset  (codeword_offer_offset),
    .offer_amount  (codeword_offer_amount),
    .offer_take    (codeword_offer_take),
    .host_read     (host_read[0]),
    .host_address  (host_counter[5:0]),
    .host_valid    (host_valid[0]),
    .host_data     (host_data[0])
  );

  // Counters 64 to 127
  top_stats_bank #(
    .AMOUNT_BITS (4)
  ) u_lane_bank (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear_busy    (clear_busy),
    .clear_address (clear_address),
    .offer_valid   (lane_offer_valid),
    .offer_offset  (lane_offer_offset),
    .offer_amount  (lane_offer_amount),
    .offer_take    (lane_offer_take),
    .host_read     (host_read[1]),
    .host_address  (host_counter[5:0]),
    .host_valid    (host_valid[1]),
    .host_data     (host_data[1])
  );

  // Synchronize the counter read request
  sync_2ff u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (read_request),
    .sync_out (request_sync)
  );

  // Serve counter reads with a four-phase handshake
  // A request that falls while the read is under way is dropped without an acknowledge, because the fabric has reset or given up.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_state <= HOST_IDLE;
      host_dropped <= 1'b0;
      host_counter <= '0;
      read_ack <= 1'b0;
    end else begin
      case (host_state)
        HOST_IDLE: begin
          // A read waits for the end of a clear, so that it never returns a
          // value from before the clear, or from power-up
          if (request_sync & core_running & clear_started & ~clear_busy) begin
            host_counter <= read_counter;
            host_dropped <= 1'b0;
            host_state <= HOST_ISSUE;
          end
        end
        HOST_ISSUE: begin
          host_dropped <= ~request_sync;
          host_state <= HOST_WAIT;
        end
        HOST_WAIT: begin
          if (~request_sync) begin
            host_dropped <= 1'b1;
          end
          if (|host_valid) begin
            read_ack <= request_sync & ~host_dropped;
            host_state <= (request_sync & ~host_dropped) ? HOST_ACK : HOST_IDLE;
          end
        end
        default: begin
          if (~request_sync) begin
            read_ack <= 1'b0;
            host_state <= HOST_IDLE;
          end
        end
      endcase
    end
  end

  assign host_read[0] = (host_state == HOST_ISSUE) & ~host_counter[6];
  assign host_read[1] = (host_state == HOST_ISSUE) & host_counter[6];

  // Hold the returned value for the fabric
  // No reset here, so a core reset never changes the value while the fabric takes it.
  always_ff @(posedge clk) begin
    if (host_valid[0]) begin
      read_data <= host_data[0];
    end else if (host_valid[1]) begin
      read_data <= host_data[1];
    end
  end

endmodule
