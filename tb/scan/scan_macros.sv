// Memory stubs for the scan flush

// The memories are on no chain. Their read data is unknown, so that any path
// from a memory into a chain shows up as X in a four-state simulator.

module fakeram_256x64 (clk, ce_in, we_in, addr_in, wd_in, rd_out);
  input         clk;
  input         ce_in;
  input         we_in;
  input  [7:0]  addr_in;
  input  [63:0] wd_in;
  output [63:0] rd_out;

  assign rd_out = 'x;

endmodule

module fakeram7_256x34 (clk, ce_in, we_in, addr_in, wd_in, rd_out);
  input         clk;
  input         ce_in;
  input         we_in;
  input  [7:0]  addr_in;
  input  [33:0] wd_in;
  output [33:0] rd_out;

  assign rd_out = 'x;

endmodule

module fakeregfile_128x64 (rclk, ren_in, raddr_in, rdata_out, wclk, wen_in, waddr_in, wdata_in, wmask_in);
  input         rclk;
  input         ren_in;
  input  [6:0]  raddr_in;
  output [63:0] rdata_out;
  input         wclk;
  input         wen_in;
  input  [6:0]  waddr_in;
  input  [63:0] wdata_in;
  input  [63:0] wmask_in;

  assign rdata_out = 'x;

endmodule
