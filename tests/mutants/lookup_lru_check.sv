// Two reset edges in a row leave no deferred LRU update in the lookup of mutant 1.
module lookup_lru_check (
  input logic clk,
  input logic reset,
  input logic lru_pending,
  input logic lru_deferred,
  input logic cache_write,
  input logic lru_en
);

  logic [1:0] reset_edges;    // reset edges in a row, up to two

  initial reset_edges = '0;

  always_ff @(posedge clk) begin
    if (!reset) begin
      reset_edges <= '0;
    end else if (reset_edges != 2'd2) begin
      reset_edges <= reset_edges + 1'b1;
    end
  end

  // PROPERTIES
  always_comb begin
    if (reset_edges == 2'd2) begin
      assert (!lru_deferred);
      assert (lru_pending | cache_write | !lru_en);
    end
  end

endmodule

bind vet_lookup lookup_lru_check u_lru_check (
  .clk          (clk),
  .reset        (reset),
  .lru_pending  (lru_pending),
  .lru_deferred (lru_deferred),
  .cache_write  (cache_write),
  .lru_en       (lru_en)
);
