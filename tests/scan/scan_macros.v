// Views of the SRAM macros that hold no scan flops and read as unknown.
module fakeram_256x64 (
  input         clk,
  input         ce_in,
  input         we_in,
  input  [7:0]  addr_in,
  input  [63:0] wd_in,
  output [63:0] rd_out
);

  assign rd_out = 64'bx;

endmodule

module fakeregfile_64x64 (
  input         wclk,
  input         wen_in,
  input  [5:0]  waddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in,
  input         rclk,
  input         ren_in,
  input  [5:0]  raddr_in,
  output [63:0] rdata_out
);

  assign rdata_out = 64'bx;

endmodule
