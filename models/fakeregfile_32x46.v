// Register file model, fakeregfile_32x46

module fakeregfile_32x46 (
  output reg [45:0] rdata_out,
  input      [4:0] raddr_in,
  input            ren_in,
  input      [45:0] wdata_in,
  input      [4:0] waddr_in,
  input            wen_in,
  input      [45:0] wmask_in,
  input            rclk,
  input            wclk
);

  reg [45:0] mem [0:31];

  // Start from arbitrary contents, as the macro does at power-up
  integer i;
  initial begin
    for (i = 0; i < 32; i = i + 1) mem[i] = {$random, $random};
  end

  // Write masked bits
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end
  end

  // Read the old word; hold the output between reads
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
