// Key-equation solver

module dec_kes #(
  parameter int KES_PE = 11
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             syn_valid,
  input  logic [13:0][9:0] syndrome,

  output logic             kes_done,
  output logic [7:0][9:0]  lambda,
  output logic             lambda_high,
  output logic [6:0][9:0]  omega
);

  import pcs_pkg::gf_mul;

  localparam int POSITIONS = 22;
  localparam int SLICES = (POSITIONS + KES_PE - 1) / KES_PE;
  localparam int SLICE_BITS = (SLICES > 1) ? $clog2(SLICES) : 1;

  logic [9:0]            delta [POSITIONS];
  logic [9:0]            theta [POSITIONS];
  logic [9:0]            gamma;
  logic signed [5:0]     order;

  logic                  busy;
  logic [3:0]            iteration;
  logic [SLICE_BITS-1:0] slice;
  logic                  last_slice;

  logic [9:0]            step_delta0;
  logic                  step_swap;

  logic [9:0]            upper [SLICES * KES_PE];
  logic [9:0]            lower [SLICES * KES_PE];
  logic [9:0]            next_delta [SLICES * KES_PE];
  logic [9:0]            next_theta [SLICES * KES_PE];
  logic [SLICES-1:0]     slice_clk;

  // Sequence the iterations and their slices
  assign last_slice = (slice == SLICE_BITS'(SLICES - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      iteration <= '0;
      slice <= '0;
      kes_done <= 1'b0;
    end else begin
      kes_done <= busy && last_slice && (iteration == 4'd13);
      if (syn_valid) begin
        busy <= 1'b1;
        iteration <= '0;
        slice <= '0;
      end else if (busy) begin
        if (last_slice) begin
          slice <= '0;
          iteration <= iteration + 4'd1;
          if (iteration == 4'd13) begin
            busy <= 1'b0;
          end
        end else begin
          slice <= slice + SLICE_BITS'(1);
        end
      end
    end
  end

  // Slice 0 overwrites delta[0], so keep it and the swap decision for the later slices
  if (SLICES > 1) begin : g_hold
    logic [9:0] held_delta0;
    logic       held_swap;

    always_ff @(posedge clk) begin
      if (busy && slice == '0) begin
        held_delta0 <= delta[0];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_swap <= 1'b0;
      end else if (busy && slice == '0) begin
        held_swap <= step_swap;
      end
    end

    assign step_delta0 = (slice == '0) ? delta[0] : held_delta0;
    assign step_swap = (slice == '0) ? ((delta[0] != '0) && (order >= 0)) : held_swap;
  end else begin : g_no_hold
    assign step_delta0 = delta[0];
    assign step_swap = (delta[0] != '0) && (order >= 0);
  end

  // Processing elements, position s*KES_PE+p in slice s
  // Slices run upward, so the delta[i+1] that a slice reads still holds the last iteration.
  for (genvar p = 0; p < KES_PE; p++) begin : g_pe
    logic [9:0] pe_upper;
    logic [9:0] pe_lower;

    always_comb begin
      pe_upper = '0;
      pe_lower = '0;
      for (int s = 0; s < SLICES; s++) begin
        if (slice == SLICE_BITS'(s)) begin
          pe_upper = upper[s * KES_PE + p];
          pe_lower = lower[s * KES_PE + p];
        end
      end
    end

    for (genvar s = 0; s < SLICES; s++) begin : g_out
      assign next_delta[s * KES_PE + p] = gf_mul(gamma, pe_upper) ^ gf_mul(step_delta0, pe_lower);
      assign next_theta[s * KES_PE + p] = step_swap ? pe_upper : pe_lower;
    end
  end

  // Operands by position, zero past the top
  for (genvar i = 0; i < SLICES * KES_PE; i++) begin : g_operand
    if (i < POSITIONS - 1) begin : g_inner
      assign upper[i] = delta[i + 1];
      assign lower[i] = theta[i];
    end else if (i == POSITIONS - 1) begin : g_top
      assign upper[i] = '0;
      assign lower[i] = theta[i];
    end else begin : g_unused
      assign upper[i] = '0;
      assign lower[i] = '0;
    end
  end

  // Clock each slice of positions only at load and in its own cycle
  for (genvar s = 0; s < SLICES; s++) begin : g_slice_gate
    clk_gate u_gate (
      .clk     (clk),
      .enable  (syn_valid || (busy && slice == SLICE_BITS'(s))),
      .test_en (scan_en),
      .gclk    (slice_clk[s])
    );
  end

  // Load the syndromes, then update each slice in turn
  for (genvar i = 0; i < POSITIONS; i++) begin : g_position
    localparam int OWNER = i / KES_PE;
    localparam logic [9:0] START = (i == POSITIONS - 1) ? 10'h001 : 10'h000;

    logic [9:0] delta_reg;
    logic [9:0] theta_reg;

    always_ff @(posedge slice_clk[OWNER]) begin
      if (syn_valid) begin
        delta_reg <= (i < 14) ? syndrome[i % 14] : START;
        theta_reg <= (i < 14) ? syndrome[i % 14] : START;
      end else begin
        delta_reg <= next_delta[i];
        theta_reg <= next_theta[i];
      end
    end

    assign delta[i] = delta_reg;
    assign theta[i] = theta_reg;
  end

  // Update gamma and the order at the end of an iteration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gamma <= 10'h001;
      order <= '0;
    end else if (syn_valid) begin
      gamma <= 10'h001;
      order <= '0;
    end else if (busy && last_slice) begin
      if (step_swap) begin
        gamma <= step_delta0;
        order <= -order - 6'sd1;
      end else begin
        order <= order + 6'sd1;
      end
    end
  end

  // Read the locator and evaluator out of the final delta
  for (genvar i = 0; i < 8; i++) begin : g_lambda
    assign lambda[i] = delta[7 + i];
  end

  for (genvar i = 0; i < 7; i++) begin : g_omega
    assign omega[i] = delta[i];
  end

  always_comb begin
    lambda_high = 1'b0;
    for (int i = 15; i < POSITIONS; i++) begin
      lambda_high = lambda_high || (delta[i] != '0);
    end
  end

endmodule
