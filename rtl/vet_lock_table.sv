// Page-lock table: a queue of pending migrations, of which only the head can be copying.
module vet_lock_table
  import vet_pkg::*;
(
  input  logic               clk,
  input  logic               reset,

  // LOOKUP
  input  logic [DPN_W-1:0]   lk_lt_e1_dpn,
  output logic               lt_lk_e2_copying,
  output logic               lt_any_copying,
  output logic               lt_lk_copy_start,   // the head becomes copying at this edge

  // INSERT FROM THE REGISTERS
  input  logic               rg_lt_insert_valid,
  input  logic [DPN_W-1:0]   rg_lt_insert_dpn,
  input  logic [GROUP_W-1:0] rg_lt_insert_group,
  input  logic [CPN_W-1:0]   rg_lt_insert_cpn,
  output logic               lt_rg_full,
  output logic [5:0]         lt_count,

  // SEQUENCER
  output logic               lt_sq_head_valid,
  output logic               lt_sq_head_copying,
  output logic [DPN_W-1:0]   lt_sq_head_dpn,
  output logic [GROUP_W-1:0] lt_sq_head_group,
  output logic [CPN_W-1:0]   lt_sq_head_cpn,
  input  logic               sq_lt_start,
  input  logic               sq_lt_free,

  output logic               lt_busy
);

  localparam int INDEX_W = $clog2(LOCK_ENTRIES);
  localparam int COUNT_W = INDEX_W + 1;

  // ENTRY STORAGE
  logic [DPN_W-1:0]   entry_dpn   [LOCK_ENTRIES];
  logic [GROUP_W-1:0] entry_group [LOCK_ENTRIES];
  logic [CPN_W-1:0]   entry_cpn   [LOCK_ENTRIES];

  logic [INDEX_W-1:0] head;
  logic [INDEX_W-1:0] tail;
  logic [COUNT_W-1:0] count;
  logic               head_copying;

  logic               insert;
  logic               free;
  logic [INDEX_W-1:0] next_head;

  assign insert = rg_lt_insert_valid & ~lt_rg_full;
  assign free = sq_lt_free & lt_sq_head_valid;
  assign next_head = head + INDEX_W'(1);

  always_ff @(posedge clk) begin
    if (insert) begin
      entry_dpn[tail] <= rg_lt_insert_dpn;
      entry_group[tail] <= rg_lt_insert_group;
      entry_cpn[tail] <= rg_lt_insert_cpn;
    end
  end

  // POINTERS AND COUNT
  logic [COUNT_W-1:0] count_next;

  always_comb begin
    count_next = count;
    if (insert & ~free) begin
      count_next = count + COUNT_W'(1);
    end else if (free & ~insert) begin
      count_next = count - COUNT_W'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (insert) begin
        tail <= tail + INDEX_W'(1);
      end
      if (free) begin
        head <= next_head;
      end
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_copying <= 1'b0;
    end else if (free) begin
      head_copying <= 1'b0;
    end else if (sq_lt_start & lt_sq_head_valid) begin
      head_copying <= 1'b1;
    end
  end

  // HEAD COPY
  // The head entry is kept in its own register so that the sequencer outputs
  // and the E2 compare need no 32-way read.
  logic               head_valid;
  logic [DPN_W-1:0]   head_dpn;
  logic [GROUP_W-1:0] head_group;
  logic [CPN_W-1:0]   head_cpn;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= (count_next != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (free & (count > COUNT_W'(1))) begin
      head_dpn <= entry_dpn[next_head];
      head_group <= entry_group[next_head];
      head_cpn <= entry_cpn[next_head];
    end else if (insert & ((count == '0) | (free & (count == COUNT_W'(1))))) begin
      head_dpn <= rg_lt_insert_dpn;
      head_group <= rg_lt_insert_group;
      head_cpn <= rg_lt_insert_cpn;
    end
  end

  // E2 LOCK COMPARE
  // Only the head can be copying. A head that changes at an edge is never
  // copying right after it, so comparing against the old head cannot raise a
  // false stall, and the AND with the current flag makes the stall exact.
  logic e2_matches_head;

  always_ff @(posedge clk) begin
    if (reset) begin
      e2_matches_head <= 1'b0;
    end else begin
      e2_matches_head <= (lk_lt_e1_dpn == head_dpn);
    end
  end

  assign lt_lk_e2_copying = e2_matches_head & head_copying;
  assign lt_any_copying = head_copying;
  assign lt_lk_copy_start = ~free & sq_lt_start & lt_sq_head_valid;

  // OUTPUTS
  assign lt_rg_full = count[COUNT_W-1];
  assign lt_count = 6'(count);
  assign lt_sq_head_valid = head_valid;
  assign lt_sq_head_copying = head_copying;
  assign lt_sq_head_dpn = head_dpn;
  assign lt_sq_head_group = head_group;
  assign lt_sq_head_cpn = head_cpn;
  assign lt_busy = head_valid;

endmodule
