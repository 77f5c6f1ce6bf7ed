// Counts lock-table inserts, and those in the cycle that frees the only entry.
module vet_lock_insert_probe #(
  parameter int COUNT_W = 6
) (
  input logic               clk,
  input logic               reset,
  input logic               insert,
  input logic               free,
  input logic [COUNT_W-1:0] count
);

  int inserts;
  int inserts_at_last_free;

  always_ff @(posedge clk) begin
    if (!reset && insert) begin
      inserts <= inserts + 1;
      if (free && count == COUNT_W'(1)) begin
        inserts_at_last_free <= inserts_at_last_free + 1;
        $display("PROBE insert at last free, time %0t", $time);
      end
    end
  end

  final begin
    $display("PROBE inserts %0d, at last free %0d", inserts, inserts_at_last_free);
  end

endmodule

bind vet_lock_table vet_lock_insert_probe #(.COUNT_W(COUNT_W)) lock_insert_probe (
  .clk(clk),
  .reset(reset),
  .insert(insert),
  .free(free),
  .count(count)
);
