// Chien search and Forney error values

module dec_chien_forney (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            kes_done,
  input  logic [7:0][9:0] lambda,
  input  logic            lambda_high,
  input  logic [6:0][9:0] omega,

  output logic            pass_start,
  output logic            pass_table,

  output logic            fix_valid,
  output logic            fix_table,
  output logic [2:0]      fix_slot,
  output logic [5:0]      fix_word,
  output logic [3:0]      fix_symbol,
  output logic [9:0]      fix_value,

  output logic            verdict_early,
  output logic            verdict_valid,
  output logic            verdict_bad,
  output logic [2:0]      verdict_count,
  output logic [11:0]     verdict_lanes
);

  import pcs_pkg::gf_mul;

  localparam int GROUP_SIZE = 22;
  localparam int LAST_GROUP = 23;
  localparam int QUEUE_SLOTS = 7;
  localparam int INVERT_STAGES = 4;

  // Coefficients stepped by one group each cycle
  logic [7:0][9:0]  coef_lambda;
  logic [6:0][9:0]  coef_omega;
  logic [7:0][9:0]  step_lambda;
  logic [6:0][9:0]  step_omega;
  logic [2:0]       degree;
  logic [2:0]       load_degree;
  logic             overflow;
  logic             scanning;
  logic [4:0]       group;

  // Evaluation at the positions of the group
  logic [9:0]       sum_even [GROUP_SIZE];
  logic [9:0]       sum_odd [GROUP_SIZE];
  logic [9:0]       sum_omega [GROUP_SIZE];
  logic [GROUP_SIZE-1:0] is_root;

  logic             eval_valid;
  logic             eval_last;
  logic [4:0]       eval_group;
  logic [GROUP_SIZE-1:0] eval_root;
  logic [9:0]       eval_odd [GROUP_SIZE];
  logic [9:0]       eval_omega [GROUP_SIZE];

  // Root numbering
  logic [2:0]       prefix [GROUP_SIZE];
  logic [2:0]       group_roots;
  logic [2:0]       class_roots [4];
  logic [2:0]       roots_found;
  logic [2:0]       lane_roots [4];

  logic             rank_valid;
  logic             rank_last;
  logic [4:0]       rank_group;
  logic [2:0]       rank_count;
  logic [GROUP_SIZE-1:0] rank_root;
  logic [2:0]       rank_slot [GROUP_SIZE];
  logic [9:0]       rank_odd [GROUP_SIZE];
  logic [9:0]       rank_omega [GROUP_SIZE];

  // Root queue in front of the inverter
  logic [9:0]       queue_odd [QUEUE_SLOTS];
  logic [9:0]       queue_omega [QUEUE_SLOTS];
  logic [5:0]       queue_word [QUEUE_SLOTS];
  logic [3:0]       queue_symbol [QUEUE_SLOTS];
  logic [2:0]       queued;
  logic [2:0]       read_slot;
  logic             issue;
  logic [9:0]       head_odd;
  logic [9:0]       head_omega;
  logic [5:0]       head_word;
  logic [3:0]       head_symbol;

  // Inverter pipeline tags
  logic [INVERT_STAGES-1:0] tag_valid;
  logic [INVERT_STAGES-1:0] tag_table;
  logic [2:0]       tag_slot [INVERT_STAGES];
  logic [5:0]       tag_word [INVERT_STAGES];
  logic [3:0]       tag_symbol [INVERT_STAGES];
  logic [9:0]       tag_omega [INVERT_STAGES];
  logic [9:0]       inverse;

  logic             coef_clk;
  logic             eval_clk;
  logic             rank_clk;

  // Find the locator degree at load
  always_comb begin
    load_degree = '0;
    for (int i = 1; i < 8; i++) begin
      if (lambda[i] != '0) begin
        load_degree = 3'(i);
      end
    end
  end

  // Advance the coefficients by 22 positions
  for (genvar i = 0; i < 8; i++) begin : g_step_lambda
    gf_const_mul #(
      .EXPONENT (GROUP_SIZE * i)
    ) u_step (
      .value   (coef_lambda[i]),
      .product (step_lambda[i])
    );
  end

  for (genvar i = 0; i < 7; i++) begin : g_step_omega
    gf_const_mul #(
      .EXPONENT (GROUP_SIZE * (i + 14))
    ) u_step (
      .value   (coef_omega[i]),
      .product (step_omega[i])
    );
  end

  clk_gate u_coef_gate (
    .clk     (clk),
    .enable  (kes_done || scanning),
    .test_en (scan_en),
    .gclk    (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    if (kes_done) begin
      coef_lambda <= lambda;
      coef_omega <= omega;
    end else begin
      coef_lambda <= step_lambda;
      coef_omega <= step_omega;
    end
  end

  // Start a pass on the alternate correction table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scanning <= 1'b0;
      group <= '0;
      degree <= '0;
      overflow <= 1'b0;
      pass_start <= 1'b0;
      pass_table <= 1'b1;
    end else begin
      pass_start <= kes_done;
      if (kes_done) begin
        scanning <= 1'b1;
        group <= '0;
        degree <= load_degree;
        overflow <= lambda_high;
        pass_table <= !pass_table;
      end else if (scanning) begin
        group <= group + 5'd1;
        if (group == 5'(LAST_GROUP)) begin
          scanning <= 1'b0;
        end
      end
    end
  end

  // Evaluate symbol k = 22*group + m at x = alpha^(k-527)
  for (genvar m = 0; m < GROUP_SIZE; m++) begin : g_position
    logic [9:0] lambda_term [8];
    logic [9:0] omega_term [7];

    for (genvar i = 0; i < 8; i++) begin : g_lambda
      gf_const_mul #(
        .EXPONENT (i * (m - 527))
      ) u_term (
        .value   (coef_lambda[i]),
        .product (lambda_term[i])
      );
    end

    // The error value is x^14 Omega(x) / Lambda_odd(x), so evaluator term i carries x^(i+14)
    for (genvar i = 0; i < 7; i++) begin : g_omega
      gf_const_mul #(
        .EXPONENT ((i + 14) * (m - 527))
      ) u_term (
        .value   (coef_omega[i]),
        .product (omega_term[i])
      );
    end

    assign sum_even[m] = lambda_term[0] ^ lambda_term[2] ^ lambda_term[4] ^ lambda_term[6];
    assign sum_odd[m] = lambda_term[1] ^ lambda_term[3] ^ lambda_term[5] ^ lambda_term[7];
    assign sum_omega[m] = omega_term[0] ^ omega_term[1] ^ omega_term[2] ^ omega_term[3]
                        ^ omega_term[4] ^ omega_term[5] ^ omega_term[6];
    assign is_root[m] = (sum_even[m] == sum_odd[m]);
  end

  // Register the evaluations
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eval_valid <= 1'b0;
      eval_last <= 1'b0;
      eval_group <= '0;
      eval_root <= '0;
    end else begin
      eval_valid <= scanning;
      eval_last <= scanning && (group == 5'(LAST_GROUP));
      eval_group <= group;
      eval_root <= scanning ? is_root : '0;
    end
  end

  clk_gate u_eval_gate (
    .clk     (clk),
    .enable  (scanning),
    .test_en (scan_en),
    .gclk    (eval_clk)
  );

  always_ff @(posedge eval_clk) begin
    eval_odd <= sum_odd;
    eval_omega <= sum_omega;
  end

  // Number the roots in scan order
  always_comb begin
    logic [2:0] running;
    running = roots_found;
    for (int m = 0; m < GROUP_SIZE; m++) begin
      prefix[m] = running;
      running = running + 3'(eval_root[m]);
    end
  end

  always_comb begin
    group_roots = '0;
    for (int m = 0; m < GROUP_SIZE; m++) begin
      group_roots = group_roots + 3'(eval_root[m]);
    end
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      class_roots[q] = '0;
    end
    for (int m = 0; m < GROUP_SIZE; m++) begin
      class_roots[m % 4] = class_roots[m % 4] + 3'(eval_root[m]);
    end
  end

  // Count roots in total and by lane; an odd group starts on lane 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      roots_found <= '0;
      for (int l = 0; l < 4; l++) begin
        lane_roots[l] <= '0;
      end
    end else if (kes_done) begin
      roots_found <= '0;
      for (int l = 0; l < 4; l++) begin
        lane_roots[l] <= '0;
      end
    end else if (eval_valid) begin
      roots_found <= roots_found + group_roots;
      for (int l = 0; l < 4; l++) begin
        lane_roots[l] <= lane_roots[l] + class_roots[eval_group[0] ? (l ^ 2) : l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rank_valid <= 1'b0;
      rank_last <= 1'b0;
      rank_group <= '0;
      rank_count <= '0;
      rank_root <= '0;
    end else begin
      rank_valid <= eval_valid;
      rank_last <= eval_last;
      rank_group <= eval_group;
      rank_count <= group_roots;
      rank_root <= eval_root;
    end
  end

  clk_gate u_rank_gate (
    .clk     (clk),
    .enable  (eval_valid),
    .test_en (scan_en),
    .gclk    (rank_clk)
  );

  always_ff @(posedge rank_clk) begin
    rank_slot <= prefix;
    rank_odd <= eval_odd;
    rank_omega <= eval_omega;
  end

  // Announce the verdict two cycles ahead
  assign verdict_early = eval_last;

  // Give the verdict once the last group is counted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_valid <= 1'b0;
      verdict_bad <= 1'b0;
      verdict_count <= '0;
      verdict_lanes <= '0;
    end else begin
      verdict_valid <= rank_last;
      if (rank_last) begin
        verdict_bad <= overflow || (roots_found != degree);
        if (overflow || (roots_found != degree)) begin
          verdict_count <= '0;
          verdict_lanes <= '0;
        end else begin
          verdict_count <= roots_found;
          verdict_lanes <= {lane_roots[3], lane_roots[2], lane_roots[1], lane_roots[0]};
        end
      end
    end
  end

  // Write each root into the queue slot of its number
  for (genvar s = 0; s < QUEUE_SLOTS; s++) begin : g_slot
    logic [GROUP_SIZE-1:0] hit;
    logic [9:0] pick_odd;
    logic [9:0] pick_omega;
    logic [5:0] pick_word;
    logic [3:0] pick_symbol;

    always_comb begin
      pick_odd = '0;
      pick_omega = '0;
      pick_word = '0;
      pick_symbol = '0;
      for (int m = 0; m < GROUP_SIZE; m++) begin
        hit[m] = rank_root[m] && (rank_slot[m] == 3'(s));
        if (hit[m]) begin
          pick_odd = pick_odd | rank_odd[m];
          pick_omega = pick_omega | rank_omega[m];
          pick_word = pick_word | {rank_group, (m >= 11)};
          pick_symbol = pick_symbol | 4'(m % 11);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (hit != '0) begin
        queue_odd[s] <= pick_odd;
        queue_omega[s] <= pick_omega;
        queue_word[s] <= pick_word;
        queue_symbol[s] <= pick_symbol;
      end
    end
  end

  // Drain the queue into the inverter, one root a cycle
  // Values can still arrive after the verdict. A root of group g is read out no sooner than
  // word 2g, at least 12 cycles after its value is in the table.
  assign issue = (read_slot != queued);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued <= '0;
      read_slot <= '0;
    end else if (kes_done) begin
      queued <= '0;
      read_slot <= '0;
    end else begin
      if (rank_valid) begin
        queued <= queued + rank_count;
      end
      if (issue) begin
        read_slot <= read_slot + 3'd1;
      end
    end
  end

  always_comb begin
    head_odd = '0;
    head_omega = '0;
    head_word = '0;
    head_symbol = '0;
    for (int s = 0; s < QUEUE_SLOTS; s++) begin
      if (read_slot == 3'(s)) begin
        head_odd = queue_odd[s];
        head_omega = queue_omega[s];
        head_word = queue_word[s];
        head_symbol = queue_symbol[s];
      end
    end
  end

  gf_inv u_inverter (
    .clk     (clk),
    .value   (head_odd),
    .inverse (inverse)
  );

  // Carry each root's tags alongside the inverter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_table <= '0;
    end else begin
      tag_valid <= {tag_valid[INVERT_STAGES-2:0], issue};
      tag_table <= {tag_table[INVERT_STAGES-2:0], pass_table};
    end
  end

  always_ff @(posedge clk) begin
    tag_slot[0] <= read_slot;
    tag_word[0] <= head_word;
    tag_symbol[0] <= head_symbol;
    tag_omega[0] <= head_omega;
    for (int n = 1; n < INVERT_STAGES; n++) begin
      tag_slot[n] <= tag_slot[n - 1];
      tag_word[n] <= tag_word[n - 1];
      tag_symbol[n] <= tag_symbol[n - 1];
      tag_omega[n] <= tag_omega[n - 1];
    end
  end

  // Multiply by the evaluator to get the error value
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fix_valid <= 1'b0;
      fix_table <= 1'b0;
    end else begin
      fix_valid <= tag_valid[INVERT_STAGES-1];
      fix_table <= tag_table[INVERT_STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    if (tag_valid[INVERT_STAGES-1]) begin
      fix_slot <= tag_slot[INVERT_STAGES-1];
      fix_word <= tag_word[INVERT_STAGES-1];
      fix_symbol <= tag_symbol[INVERT_STAGES-1];
      fix_value <= gf_mul(inverse, tag_omega[INVERT_STAGES-1]);
    end
  end

endmodule
