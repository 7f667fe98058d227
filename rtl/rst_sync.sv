// Reset synchronizer

module rst_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  // Assert and release on clock edges, because no scan flop has an asynchronous reset
  always_ff @(posedge clk) begin
    stage1 <= rst_async_n;
    stage2 <= stage1;
  end

  assign rst_sync_n = stage2;

endmodule
