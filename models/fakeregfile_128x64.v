// Register file model, fakeregfile_128x64

module fakeregfile_128x64 (
  output reg [63:0] rdata_out,
  input      [6:0] raddr_in,
  input            ren_in,
  input      [63:0] wdata_in,
  input      [6:0] waddr_in,
  input            wen_in,
  input      [63:0] wmask_in,
  input            rclk,
  input            wclk
);

  reg [63:0] mem [0:127];

  // Start from arbitrary contents, as the macro does at power-up
  integer i;
  initial begin
    for (i = 0; i < 128; i = i + 1) mem[i] = {$random, $random};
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
