// Register file simulation model

module fakeregfile_128x64 (
  rclk,
  ren_in,
  raddr_in,
  rdata_out,
  wclk,
  wen_in,
  waddr_in,
  wdata_in,
  wmask_in
);

  input         rclk;
  input         ren_in;
  input  [6:0]  raddr_in;
  output [63:0] rdata_out;
  input         wclk;
  input         wen_in;
  input  [6:0]  waddr_in;
  input  [63:0] wdata_in;
  input  [63:0] wmask_in;

  reg    [63:0] rdata_out;
  reg    [63:0] mem [0:127];
  integer       index;

  // Read port, data held until the next enabled edge
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

  // Write port, masked per bit
  // An unknown enable or address spoils every word, as a real array would.
  always @(posedge wclk) begin
    if (wen_in === 1'bx || (wen_in !== 1'b0 && ^waddr_in === 1'bx)) begin
      for (index = 0; index < 128; index = index + 1)
        mem[index] <= 64'bx;
    end else if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
