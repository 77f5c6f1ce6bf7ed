// Check-line buffer: eight register-file lanes, lane i holding word i of every line.
module vet_line_buffer (
  input  logic         clk,
  input  logic [7:0]   wr_en,
  input  logic [47:0]  wr_addr,
  input  logic [511:0] wr_data,
  input  logic [511:0] wr_mask,
  input  logic [7:0]   rd_en,
  input  logic [47:0]  rd_addr,
  output logic [511:0] rd_data
);

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    vet_regfile_64x64 u_lane (
      .clk     (clk),
      .wr_en   (wr_en[lane]),
      .wr_addr (wr_addr[lane*6 +: 6]),
      .wr_data (wr_data[lane*64 +: 64]),
      .wr_mask (wr_mask[lane*64 +: 64]),
      .rd_en   (rd_en[lane]),
      .rd_addr (rd_addr[lane*6 +: 6]),
      .rd_data (rd_data[lane*64 +: 64])
    );
  end

endmodule
