// slot_next_valid of mutant 28 agrees with the release wherever slot_valid is set.
module tracker_next_valid_check #(
  parameter int SLOTS = 64
) (
  input logic             clk,
  input logic             reset,
  input logic [SLOTS-1:0] slot_valid,
  input logic [SLOTS-1:0] slot_next_valid,
  input logic [SLOTS-1:0] slot_open,
  input logic             e5_do_alloc,
  input logic [SLOTS-1:0] cand_oh,
  input logic             e5_do_chain,
  input logic [SLOTS-1:0] e5_slot_oh,
  input logic             e5_valid,
  input logic             e5_chain
);

  // SHADOW OF THE RELEASE
  logic             reset_seen;
  logic [SLOTS-1:0] release_next_valid;
  logic [SLOTS-1:0] release_open;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (reset) begin
        release_next_valid[s] <= 1'b0;
      end else if (e5_do_alloc & cand_oh[s]) begin
        release_next_valid[s] <= 1'b0;
      end else if (e5_do_chain & e5_slot_oh[s]) begin
        release_next_valid[s] <= 1'b1;
      end
    end
  end

  assign release_open = slot_valid & ~release_next_valid & ~(e5_slot_oh & {SLOTS{e5_valid & e5_chain}});

  // PROPERTIES
  always_comb begin
    if (reset_seen) begin
      assert ((slot_valid & (slot_next_valid ^ release_next_valid)) == '0);
      assert (slot_open == release_open);
    end
  end

endmodule

bind vet_tracker tracker_next_valid_check #(.SLOTS(SLOTS)) u_next_valid_check (
  .clk             (clk),
  .reset           (reset),
  .slot_valid      (slot_valid),
  .slot_next_valid (slot_next_valid),
  .slot_open       (slot_open),
  .e5_do_alloc     (e5_do_alloc),
  .cand_oh         (cand_oh),
  .e5_do_chain     (e5_do_chain),
  .e5_slot_oh      (e5_slot_oh),
  .e5_valid        (e5_valid),
  .e5_chain        (e5_chain)
);
