// Request ingress: pin registers, in-order request queue and the ungated ready and wake flops.
module vet_ingress
  import vet_pkg::*;
(
  input  logic                  clk,
  input  logic                  clk_free,
  input  logic                  clk_on,
  input  logic                  reset,

  // REQUEST PORT
  input  logic                  req_valid,
  output logic                  req_ready,
  input  logic                  req_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [REQ_ADDR_W-1:0] req_addr,       // [5:0] is the byte offset, not used
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [TAG_W-1:0]      req_tag,
  input  logic [WORD_W-1:0]     req_check,
  output logic                  lk_wake,

  // QUEUE CONTROL
  input  logic                  stay_on,        // region enable term: busy, wake or idle count left
  input  logic                  closed_next,    // sweep or reset in the next cycle
  input  logic                  issue,          // entry at the issue pointer enters E1
  input  logic                  dequeue,        // head entry leaves E2 for the tracker
  input  logic                  replay,         // issue pointer returns to the head
  input  logic                  copy_start,     // a lock entry becomes copying at this edge
  input  logic [DPN_W-1:0]      copy_dpn,       // page of that entry

  // ISSUE ENTRY (E0)
  output logic                  issue_valid,
  output logic [DPN_W-1:0]      issue_dpn,
  output logic [5:0]            issue_line,

  // HEAD ENTRY (E2)
  output logic                  head_write,
  output logic [2:0]            head_word,
  output logic [TAG_W-1:0]      head_tag,
  output logic [WORD_W-1:0]     head_check,
  output logic                  head_prior,     // head taken before its page's entry became copying
  output logic                  prior_left,     // such a request is still before E2

  output logic                  held
);

  localparam int DEPTH = 4;

  // QUEUE STORAGE
  // The entries are the pin registers of the request port. An entry stays
  // until it leaves E2, so a squashed request can be read again for replay.
  logic [DPN_W-1:0]  entry_dpn   [DEPTH];
  logic [5:0]        entry_line  [DEPTH];
  logic [2:0]        entry_word  [DEPTH];
  logic              entry_write [DEPTH];
  logic [TAG_W-1:0]  entry_tag   [DEPTH];
  logic [WORD_W-1:0] entry_check [DEPTH];

  logic [2:0] head_ptr;
  logic [2:0] issue_ptr;
  logic [2:0] tail_ptr;
  logic [2:0] head_next;
  logic [2:0] count;
  logic       enqueue;

  assign enqueue = req_valid & req_ready;

  always_ff @(posedge clk) begin
    if (enqueue) begin
      entry_dpn[tail_ptr[1:0]] <= req_addr[47:15];
      entry_line[tail_ptr[1:0]] <= req_addr[14:9];
      entry_word[tail_ptr[1:0]] <= req_addr[8:6];
      entry_write[tail_ptr[1:0]] <= req_write;
      entry_tag[tail_ptr[1:0]] <= req_tag;
      entry_check[tail_ptr[1:0]] <= req_check;
    end
  end

  // POINTERS
  assign head_next = head_ptr + {2'b00, dequeue};

  always_ff @(posedge clk) begin
    if (reset) begin
      head_ptr <= '0;
      issue_ptr <= '0;
      tail_ptr <= '0;
    end else begin
      head_ptr <= head_next;
      if (enqueue) begin
        tail_ptr <= tail_ptr + 1'b1;
      end
      if (replay) begin
        issue_ptr <= head_next;
      end else if (issue) begin
        issue_ptr <= issue_ptr + 1'b1;
      end
    end
  end

  assign count = tail_ptr - head_ptr;
  assign held = head_ptr != tail_ptr;

  // REQUESTS AHEAD OF A COPY
  // A request to the page that was taken before the edge at which its lock
  // entry becomes copying keeps the page's old mapping, however long it waits
  // before E2. Each such entry is marked at that edge, and the sequencer does
  // not probe the page while one is left.
  logic [DEPTH-1:0] entry_prior;
  logic [DEPTH-1:0] entry_held;

  for (genvar i = 0; i < DEPTH; i++) begin : g_prior
    logic [1:0] offset;

    assign offset = 2'(i) - head_ptr[1:0];
    assign entry_held[i] = {1'b0, offset} < count;

    always_ff @(posedge clk) begin
      if (reset) begin
        entry_prior[i] <= 1'b0;
      end else if (dequeue & (head_ptr[1:0] == 2'(i))) begin
        entry_prior[i] <= 1'b0;
      end else if (copy_start & entry_held[i]) begin
        entry_prior[i] <= entry_dpn[i] == copy_dpn;
      end else if (enqueue & (tail_ptr[1:0] == 2'(i))) begin
        entry_prior[i] <= 1'b0;
      end
    end
  end

  assign head_prior = entry_prior[head_ptr[1:0]];
  assign prior_left = |entry_prior;
  assign issue_valid = issue_ptr != tail_ptr;

  assign issue_dpn = entry_dpn[issue_ptr[1:0]];
  assign issue_line = entry_line[issue_ptr[1:0]];

  assign head_write = entry_write[head_ptr[1:0]];
  assign head_word = entry_word[head_ptr[1:0]];
  assign head_tag = entry_tag[head_ptr[1:0]];
  assign head_check = entry_check[head_ptr[1:0]];

  // READY AND WAKE
  // Both flops run on the free clock. Ready takes the same term as the
  // region's enable flop, so it is high exactly while the region's clock is
  // sure to run at the end of the next cycle, idle cycles included. The space
  // check counts the gated state as advancing only when clk_on is high.
  logic [2:0] count_enqueued;
  logic       room_if_stay;
  logic       room_if_leave;
  logic       room_after;
  logic       ready_next;

  assign count_enqueued = count + {2'b00, enqueue};
  assign room_if_stay = count_enqueued < 3'd4;
  assign room_if_leave = count_enqueued <= 3'd4;
  assign room_after = clk_on ? (room_if_stay | (dequeue & room_if_leave)) : (count < 3'd4);
  assign ready_next = stay_on & ~closed_next & room_after;

  always_ff @(posedge clk_free) begin
    if (reset) begin
      req_ready <= 1'b0;
      lk_wake <= 1'b0;
    end else begin
      req_ready <= ready_next;
      lk_wake <= req_valid;
    end
  end

endmodule
