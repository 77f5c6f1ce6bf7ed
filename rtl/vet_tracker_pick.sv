// Lowest set bit of a request vector, built as a prefix-OR tree.
module vet_tracker_pick #(
  parameter int WIDTH = 64,
  localparam int INDEX_W = (WIDTH > 1) ? $clog2(WIDTH) : 1
) (
  input  logic [WIDTH-1:0]   request,
  output logic [WIDTH-1:0]   grant,
  output logic [INDEX_W-1:0] index,
  output logic               any
);

  // PREFIX OR
  logic [WIDTH-1:0] covered;   // request at or below each bit

  always_comb begin
    covered = request;
    for (int span = 1; span < WIDTH; span = span * 2) begin
      covered = covered | (covered << span);
    end
  end

  assign grant = request & ~(covered << 1);
  assign any = covered[WIDTH-1];

  // ENCODE
  always_comb begin
    index = '0;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      if (grant[bit_index]) begin
        index = index | INDEX_W'(bit_index);
      end
    end
  end

endmodule
