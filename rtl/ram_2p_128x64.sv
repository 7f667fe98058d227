// Two-port register file, 128 x 64

module ram_2p_128x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data
);

  logic [63:0] macro_data;
  logic        rd_pending;

  fakeregfile_128x64 u_macro (
    .rdata_out (macro_data),
    .raddr_in  (rd_addr),
    .ren_in    (rd_en),
    .wdata_in  (wr_data),
    .waddr_in  (wr_addr),
    .wen_in    (wr_en),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .wclk      (clk)
  );

  // Register the macro output before any logic
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_pending <= 1'b0;
    end else begin
      rd_pending <= rd_en;
    end
  end

  // Hold data between reads
  always_ff @(posedge clk) begin
    if (rd_pending) begin
      rd_data <= macro_data;
    end
  end

endmodule
