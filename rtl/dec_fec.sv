// RS(528,514) decoder

module dec_fec #(
  parameter int KES_PE = 11
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [109:0] dw_data,
  input  logic         dw_valid,
  input  logic         dw_first,
  input  logic         dw_marker,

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

  logic             word_last;
  logic             syn_valid;
  logic [13:0][9:0] syndrome;

  logic             kes_done;
  logic [7:0][9:0]  lambda;
  logic             lambda_high;
  logic [6:0][9:0]  omega;

  logic             pass_start;
  logic             pass_table;
  logic             fix_valid;
  logic             fix_table;
  logic [2:0]       fix_slot;
  logic [5:0]       fix_word;
  logic [3:0]       fix_symbol;
  logic [9:0]       fix_value;
  logic             verdict_early;
  logic             verdict_valid;
  logic             verdict_bad;
  logic [2:0]       verdict_count;
  logic [11:0]      verdict_lanes;

  // Syndromes
  dec_syndrome u_syndrome (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_data   (dw_data),
    .in_valid  (dw_valid),
    .in_first  (dw_first),
    .in_last   (word_last),
    .syn_valid (syn_valid),
    .syndrome  (syndrome)
  );

  // Key equation
  dec_kes #(
    .KES_PE (KES_PE)
  ) u_kes (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .syn_valid   (syn_valid),
    .syndrome    (syndrome),
    .kes_done    (kes_done),
    .lambda      (lambda),
    .lambda_high (lambda_high),
    .omega       (omega)
  );

  // Chien search and Forney
  dec_chien_forney u_chien (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .kes_done      (kes_done),
    .lambda        (lambda),
    .lambda_high   (lambda_high),
    .omega         (omega),
    .pass_start    (pass_start),
    .pass_table    (pass_table),
    .fix_valid     (fix_valid),
    .fix_table     (fix_table),
    .fix_slot      (fix_slot),
    .fix_word      (fix_word),
    .fix_symbol    (fix_symbol),
    .fix_value     (fix_value),
    .verdict_early (verdict_early),
    .verdict_valid (verdict_valid),
    .verdict_bad   (verdict_bad),
    .verdict_count (verdict_count),
    .verdict_lanes (verdict_lanes)
  );

  // Buffer, readout and correction
  dec_buffer u_buffer (
    .clk                (clk),
    .rst_n              (rst_n),
    .dw_data            (dw_data),
    .dw_valid           (dw_valid),
    .dw_first           (dw_first),
    .dw_marker          (dw_marker),
    .word_last          (word_last),
    .pass_start         (pass_start),
    .pass_table         (pass_table),
    .fix_valid          (fix_valid),
    .fix_table          (fix_table),
    .fix_slot           (fix_slot),
    .fix_word           (fix_word),
    .fix_symbol         (fix_symbol),
    .fix_value          (fix_value),
    .verdict_early      (verdict_early),
    .verdict_valid      (verdict_valid),
    .verdict_bad        (verdict_bad),
    .verdict_count      (verdict_count),
    .verdict_lanes      (verdict_lanes),
    .cw_data            (cw_data),
    .cw_valid           (cw_valid),
    .cw_first           (cw_first),
    .cw_last            (cw_last),
    .cw_marker          (cw_marker),
    .cw_bad             (cw_bad),
    .stat_valid         (stat_valid),
    .stat_uncorrectable (stat_uncorrectable),
    .stat_error_count   (stat_error_count),
    .stat_lane_errors   (stat_lane_errors)
  );

endmodule
