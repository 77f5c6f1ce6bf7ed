// Two-port 64x64 register file with a bit write mask, one lane of the check-line buffer.
module vet_regfile_64x64 (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask,     // 1 writes the bit
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  output logic [63:0] rd_data      // valid in the cycle after a read, unknown otherwise
);

  fakeregfile_64x64 u_macro (
    .wclk      (clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  (wr_mask),
    .rclk      (clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data)
  );

endmodule
