// In-flight tracker: matches requests to check-line slots and drives the line buffer.
module vet_tracker
  import vet_pkg::*;
#(
  parameter int TRACKER_SLOTS = 64,
  localparam int SLOT_W = $clog2(TRACKER_SLOTS)
) (
  input  logic                   clk,
  input  logic                   reset,

  // REQUESTS FROM LOOKUP
  input  logic                   lk_tk_valid,
  input  logic [1:0]             lk_tk_op,
  input  logic                   lk_tk_seq,
  input  logic                   lk_tk_unmapped,
  input  logic [LINE_ADDR_W-1:0] lk_tk_addr,
  input  logic [2:0]             lk_tk_word,
  input  logic [TAG_W-1:0]       lk_tk_tag,
  input  logic [WORD_W-1:0]      lk_tk_data,
  output logic                   tk_lk_ready,

  // RESPONSES
  output logic                   tk_rsp_valid,
  output logic [TAG_W-1:0]       tk_rsp_tag,
  output logic [WORD_W-1:0]      tk_rsp_data,
  input  logic                   lk_rsp_credit,

  // FETCHES AND WRITE-BACKS
  output logic                   tk_rt_fetch_valid,
  output logic [SLOT_W-1:0]      tk_rt_fetch_slot,
  output logic [LINE_ADDR_W-1:0] tk_rt_fetch_addr,
  input  logic                   rt_tk_fetch_ready,
  input  logic [3:0]             rt_tk_wb_ready,
  output logic                   tk_rt_wb_valid,
  output logic [SLOT_W-1:0]      tk_rt_wb_slot,
  output logic [LINE_ADDR_W-1:0] tk_rt_wb_addr,
  output logic [LINE_W-1:0]      tk_rt_wb_data,

  // FILL FIFO HEADS
  input  logic [3:0]             rt_tk_fill_valid,
  input  logic [4*SLOT_W-1:0]    rt_tk_fill_slot,
  input  logic [3:0]             rt_tk_fill_beat,
  input  logic [4*BEAT_W-1:0]    rt_tk_fill_data,
  output logic [3:0]             tk_rt_fill_ready,

  // LINE BUFFER
  output logic [7:0]             lb_wr_en,
  output logic [8*6-1:0]         lb_wr_addr,
  output logic [8*WORD_W-1:0]    lb_wr_data,
  output logic [8*WORD_W-1:0]    lb_wr_mask,
  output logic [7:0]             lb_rd_en,
  output logic [8*6-1:0]         lb_rd_addr,
  input  logic [8*WORD_W-1:0]    lb_rd_data,

  // SEQUENCER AND REGION CONTROL
  output logic                   tk_sq_done,
  output logic                   tk_busy
);

  localparam int SLOTS = TRACKER_SLOTS;
  localparam int QUARTER = (SLOTS + 3) / 4;
  localparam logic [4:0] CREDITS_MAX = 5'(RSP_FIFO_DEPTH);

  function automatic logic [SLOT_W-1:0] encode(input logic [SLOTS-1:0] onehot);
    encode = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (onehot[s]) begin
        encode = encode | SLOT_W'(s);
      end
    end
  endfunction

  // SLOT STATE
  logic [SLOTS-1:0]                  slot_valid;
  logic [SLOTS-1:0][LINE_ADDR_W-1:0] slot_addr;
  logic [SLOTS-1:0][5:0]             slot_new_line;  // copy destination line within copy_page
  logic [SLOTS-1:0][1:0]             slot_beat;      // fill beats written
  logic [SLOTS-1:0][7:0]             slot_written;
  logic [SLOTS-1:0][7:0]             slot_waiting;
  logic [SLOTS-1:0][7:0][TAG_W-1:0]  slot_tag;
  logic [SLOTS-1:0]                  slot_dirty;
  logic [SLOTS-1:0]                  slot_wb_busy;   // line read for write-back, not yet accepted
  logic [SLOTS-1:0]                  slot_copy;      // copy waiting for its retarget
  logic [SLOTS-1:0]                  slot_copy_seq;
  logic [SLOTS-1:0]                  slot_seq_pend;  // completion owed by the next write-back
  logic [SLOTS-1:0]                  slot_seq_wb;    // completion owed by the write-back in flight
  logic [SLOTS-1:0]                  slot_next_valid;  // chained slot behind, takes no request
  logic [SLOTS-1:0][SLOT_W-1:0]      slot_next;
  logic [SLOTS-1:0]                  slot_next_waiting;  // chained slot still waits for this line
  logic [SLOTS-1:0]                  slot_linked;    // filled by hand-over, no fetch

  logic [SLOTS-1:0]                  slot_filled;
  logic [SLOTS-1:0][7:0]             slot_present;   // word readable from the buffer
  logic [SLOTS-1:0][7:0]             slot_ready_words;
  logic [SLOTS-1:0]                  slot_has_ready;
  logic [SLOTS-1:0]                  slot_wb_want;

  // A chained slot answers no read before its hand-over ends, so reads of one
  // word leave in acceptance order even when a write to it sits in the chained slot.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_filled[s] = &slot_beat[s];
      slot_present[s] = (slot_written[s] | {{4{slot_beat[s][1]}}, {4{slot_beat[s][0]}}})
                      & {8{~slot_linked[s]}};
      slot_ready_words[s] = slot_waiting[s] & slot_present[s];
      slot_has_ready[s] = |slot_ready_words[s];
      slot_wb_want[s] = slot_valid[s] & slot_dirty[s] & slot_filled[s] & ~slot_wb_busy[s];
    end
  end

  // PIPELINE REGISTERS
  logic                              e3_valid;
  logic [1:0]                        e3_op;
  logic                              e3_seq;
  logic                              e3_unmapped;
  logic [3:0][LINE_ADDR_W-1:0]       e3_addr;        // one copy for each quarter of the slots
  logic [2:0]                        e3_word;
  logic [TAG_W-1:0]                  e3_tag;
  logic [WORD_W-1:0]                 e3_data;

  logic                              e4_valid;
  logic [1:0]                        e4_op;
  logic                              e4_seq;
  logic                              e4_unmapped;
  logic [LINE_ADDR_W-1:0]            e4_addr;
  logic [2:0]                        e4_word;
  logic [TAG_W-1:0]                  e4_tag;
  logic [WORD_W-1:0]                 e4_data;
  logic [SLOTS-1:0]                  e4_hit;
  logic                              e4_same_e5;     // same line as the request ahead in E5

  logic                              e5_valid;
  logic [1:0]                        e5_op;
  logic                              e5_seq;
  logic                              e5_unmapped;
  logic [LINE_ADDR_W-1:0]            e5_addr;
  logic [2:0]                        e5_word;
  logic [TAG_W-1:0]                  e5_tag;
  logic [WORD_W-1:0]                 e5_data;
  logic                              e5_attach;
  logic                              e5_alloc;
  logic                              e5_chain;       // allocation chained behind e5_slot_oh
  logic [SLOTS-1:0]                  e5_slot_oh;
  logic [SLOT_W-1:0]                 e5_slot_id;
  logic                              e5_stall;

  // COPY DESTINATION
  // The copies in flight share one destination page, so slots keep only the line
  logic [LINE_ADDR_W-1:6]            copy_page;

  // FREE SLOT CANDIDATE
  logic [SLOTS-1:0]                  cand_oh;
  logic [SLOT_W-1:0]                 cand_id;

  // FETCH QUEUE
  logic                              fq_tail_valid;
  logic [SLOT_W-1:0]                 fq_tail_slot;
  logic [LINE_ADDR_W-1:0]            fq_tail_addr;

  // RESPONSE PATH
  logic [4:0]                        credits;
  logic                              rs_valid;
  logic                              rs_zero;
  logic [TAG_W-1:0]                  rs_tag;
  logic [2:0]                        rs_lane;

  // WAITING READ SERVER
  logic [SLOTS-1:0]                  srv_pick_oh;
  logic [SLOT_W-1:0]                 srv_pick_id;
  logic                              srv_pick_valid;
  logic                              srv_valid;      // burst of one slot in progress
  logic [SLOTS-1:0]                  srv_oh;
  logic [SLOT_W-1:0]                 srv_id;
  logic [7:0]                        srv_words;      // words of the burst not yet issued
  logic [2:0]                        srv_word;
  logic [7:0]                        srv_word_mask;

  // WRITE-BACK
  logic [SLOTS-1:0]                  wbp_oh;         // picked slot
  logic [SLOT_W-1:0]                 wbp_id;
  logic                              wbp_valid;
  logic                              wbc_valid;      // candidate waiting for the read ports
  logic [SLOTS-1:0]                  wbc_oh;
  logic [SLOT_W-1:0]                 wbc_id;
  logic [LINE_ADDR_W-1:0]            wbc_addr;
  logic                              wbd_valid;      // line data arriving from the buffer
  logic [SLOT_W-1:0]                 wbd_id;
  logic [LINE_ADDR_W-1:0]            wbd_addr;
  logic [3:0]                        wb_inflight;

  // STALL AND ADVANCE
  // E3, E4 and E5 move together. The stall is a flop, predicted one cycle ahead.
  logic advance;

  assign advance = ~e5_stall;
  assign tk_lk_ready = advance | ~e3_valid;

  // E5 DECISIONS
  logic                              e5_go;
  logic [SLOTS-1:0]                  e5_target_oh;
  logic [SLOT_W-1:0]                 e5_target_id;
  logic                              e5_do_alloc;
  logic                              e5_do_fetch;
  logic                              e5_do_chain;
  logic                              e5_do_map;
  logic                              e5_is_read;
  logic                              e5_word_present;  // word in the buffer as of the E4 cycle
  logic                              e5_answer;        // read answered in E5
  logic                              e5_serve;
  logic                              e5_wait;
  logic                              e5_zero;
  logic                              e5_write;
  logic                              e5_copy;
  logic                              e5_read_lane;
  logic                              e5_rsp_claim;
  logic [7:0]                        e5_word_bit;

  assign e5_go = e5_valid & ~e5_stall;
  assign e5_target_oh = e5_alloc ? cand_oh : e5_slot_oh;
  assign e5_target_id = e5_alloc ? cand_id : e5_slot_id;
  assign e5_do_alloc = e5_go & e5_alloc;
  assign e5_do_fetch = e5_do_alloc & ~e5_chain;
  assign e5_do_chain = e5_do_alloc & e5_chain;
  assign e5_do_map = e5_go & (e5_alloc | e5_attach);
  assign e5_is_read = e5_op == OP_READ;
  assign e5_word_bit = 8'b1 << e5_word;

  assign e5_serve = e5_do_map & e5_is_read & e5_word_present & (credits != 5'd0);
  assign e5_wait = e5_do_map & e5_is_read & ~e5_serve;
  assign e5_zero = e5_go & e5_unmapped & e5_is_read;
  assign e5_write = e5_do_map & (e5_op == OP_WRITE);
  assign e5_copy = e5_do_map & (e5_op == OP_COPY);
  assign e5_rsp_claim = e5_go & e5_answer;
  assign e5_read_lane = e5_rsp_claim & ~e5_unmapped;

  // FREE AND RETARGET
  // A slot matched by the request in E4 or E5 is kept, so the attach finds it unchanged
  logic [SLOTS-1:0] slot_protect;
  logic [SLOTS-1:0] slot_idle;
  logic [SLOTS-1:0] slot_free;
  logic [SLOTS-1:0] slot_retarget;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_protect[s] = (e4_valid & e4_hit[s]) | (e5_valid & (e5_attach | e5_chain) & e5_slot_oh[s]);
      slot_idle[s] = slot_valid[s] & slot_filled[s] & ~slot_dirty[s] & ~slot_wb_busy[s]
                     & ~(|slot_waiting[s]) & ~slot_next_waiting[s] & ~slot_protect[s];
      slot_free[s] = slot_idle[s] & ~slot_copy[s];
      slot_retarget[s] = slot_idle[s] & slot_copy[s];
    end
  end

  // E3 BROADCAST
  always_ff @(posedge clk) begin
    if (reset) begin
      e3_valid <= 1'b0;
    end else if (tk_lk_ready) begin
      e3_valid <= lk_tk_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (tk_lk_ready) begin
      e3_op <= lk_tk_op;
      e3_seq <= lk_tk_seq;
      e3_unmapped <= lk_tk_unmapped;
      for (int q = 0; q < 4; q++) begin
        e3_addr[q] <= lk_tk_addr;
      end
      e3_word <= lk_tk_word;
      e3_tag <= lk_tk_tag;
      e3_data <= lk_tk_data;
    end
  end

  // E3 MATCH
  // The slot that E5 allocates in this cycle is not yet visible, so E3 compares
  // against E5 and adds it. The request in E4 is compared here and resolved in E4.
  // Only the tail of a line matches. A slot that E5 chains behind in this cycle
  // is closed from the flops, which keeps the compare path as it was.
  logic [SLOTS-1:0] slot_open;
  logic [SLOTS-1:0] e3_match;
  logic             e3_same_e4;
  logic             e3_same_e5_alloc;
  logic [SLOTS-1:0] e4_hit_next;

  assign slot_open = slot_valid & ~slot_next_valid & ~(e5_slot_oh & {SLOTS{e5_valid & e5_chain}});

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      e3_match[s] = slot_open[s] & (e3_addr[s / QUARTER] == slot_addr[s]);
    end
  end

  assign e3_same_e4 = e4_valid & ~e4_unmapped & (e3_addr[0] == e4_addr);
  assign e3_same_e5_alloc = e5_valid & e5_alloc & (e3_addr[0] == e5_addr);
  assign e4_hit_next = (e3_match | ({SLOTS{e3_same_e5_alloc}} & cand_oh)) & ~slot_free & ~slot_retarget;

  // E4 REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      e4_valid <= 1'b0;
      e4_hit <= '0;
      e4_same_e5 <= 1'b0;
    end else if (advance) begin
      e4_valid <= e3_valid;
      e4_hit <= e4_hit_next & {SLOTS{e3_valid}};
      e4_same_e5 <= e3_valid & e3_same_e4;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      e4_op <= e3_op;
      e4_seq <= e3_seq;
      e4_unmapped <= e3_unmapped;
      e4_addr <= e3_addr[0];
      e4_word <= e3_word;
      e4_tag <= e3_tag;
      e4_data <= e3_data;
    end
  end

  // E4 RESOLVE
  logic              e4_attach;
  logic [SLOTS-1:0]  e4_slot_oh;
  logic [SLOT_W-1:0] e4_slot_id;

  logic              e4_word_busy;
  logic              e4_chain;

  assign e4_attach = e4_same_e5 | (|e4_hit);
  assign e4_slot_oh = e4_same_e5 ? (e5_alloc ? cand_oh : e5_slot_oh) : e4_hit;
  assign e4_slot_id = e4_same_e5 ? (e5_alloc ? cand_id : e5_slot_id) : encode(e4_hit);

  // A second access to a word with a waiting read takes a slot chained behind the tail
  assign e4_chain = (e4_op != OP_COPY) & e4_word_busy;

  // E5 REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      e5_valid <= 1'b0;
      e5_attach <= 1'b0;
      e5_alloc <= 1'b0;
      e5_chain <= 1'b0;
      e5_slot_oh <= '0;
    end else if (advance) begin
      e5_valid <= e4_valid;
      e5_attach <= e4_valid & ~e4_unmapped & e4_attach & ~e4_chain;
      e5_alloc <= e4_valid & ~e4_unmapped & (~e4_attach | e4_chain);
      e5_chain <= e4_valid & ~e4_unmapped & e4_chain;
      e5_slot_oh <= e4_slot_oh & {SLOTS{e4_valid & ~e4_unmapped}};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      e5_op <= e4_op;
      e5_seq <= e4_seq;
      e5_unmapped <= e4_unmapped;
      e5_addr <= e4_addr;
      e5_word <= e4_word;
      e5_tag <= e4_tag;
      e5_data <= e4_data;
      e5_slot_id <= e4_slot_id;
    end
  end

  // FREE SLOT PICK
  // Two picks run side by side so the allocation in E5 only steers a final mux
  logic [SLOTS-1:0]  free_first_oh;
  logic [SLOT_W-1:0] free_first_id;
  logic              free_first_any;
  logic [SLOTS-1:0]  free_second_oh;
  logic [SLOT_W-1:0] free_second_id;
  logic              free_second_any;
  logic              cand_valid_next;

  vet_tracker_pick #(.WIDTH(SLOTS)) u_free_first (
    .request (~slot_valid),
    .grant   (free_first_oh),
    .index   (free_first_id),
    .any     (free_first_any)
  );

  vet_tracker_pick #(.WIDTH(SLOTS)) u_free_second (
    .request (~slot_valid & ~cand_oh),
    .grant   (free_second_oh),
    .index   (free_second_id),
    .any     (free_second_any)
  );

  assign cand_valid_next = e5_do_alloc ? free_second_any : free_first_any;

  always_ff @(posedge clk) begin
    if (reset) begin
      cand_oh <= '0;
      cand_id <= '0;
    end else begin
      cand_oh <= e5_do_alloc ? free_second_oh : free_first_oh;
      cand_id <= e5_do_alloc ? free_second_id : free_first_id;
    end
  end

  // FETCH QUEUE
  // Two entries, the head being the fetch command register
  logic fetch_pop;
  logic fetch_full_next;

  assign fetch_pop = tk_rt_fetch_valid & rt_tk_fetch_ready;
  assign fetch_full_next = (tk_rt_fetch_valid & fq_tail_valid & ~fetch_pop)
                         | (tk_rt_fetch_valid & ~fq_tail_valid & e5_do_fetch & ~fetch_pop)
                         | (fq_tail_valid & e5_do_fetch);

  always_ff @(posedge clk) begin
    if (reset) begin
      tk_rt_fetch_valid <= 1'b0;
      fq_tail_valid <= 1'b0;
    end else begin
      if (~tk_rt_fetch_valid | fetch_pop) begin
        tk_rt_fetch_valid <= fq_tail_valid | e5_do_fetch;
        fq_tail_valid <= fq_tail_valid & e5_do_fetch;
      end else begin
        fq_tail_valid <= fq_tail_valid | e5_do_fetch;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (~tk_rt_fetch_valid | fetch_pop) begin
      if (fq_tail_valid) begin
        tk_rt_fetch_slot <= fq_tail_slot;
        tk_rt_fetch_addr <= fq_tail_addr;
      end else begin
        tk_rt_fetch_slot <= cand_id;
        tk_rt_fetch_addr <= e5_addr;
      end
    end
    if (e5_do_fetch & (fq_tail_valid | (tk_rt_fetch_valid & ~fetch_pop))) begin
      fq_tail_slot <= cand_id;
      fq_tail_addr <= e5_addr;
    end
  end

  // STALL PREDICTION
  // Computed for the request that holds E5 in the next cycle. Rules that can
  // only ease meanwhile (a waiting read served) make it one cycle late, never early.
  logic [SLOTS-1:0]       e4_waiting_word;
  logic [SLOTS-1:0]       e4_present_word;
  logic [SLOTS-1:0]       e5_present_word;
  logic                   e5_read_waits;
  logic                   e5_target_linked;
  logic                   no_room;
  logic                   credits_low;
  logic                   copy_pending;
  logic [LINE_ADDR_W-1:6] copy_page_next;
  logic                   e4_copy_clash;
  logic                   e5_copy_clash;
  logic                   stall_advance;
  logic                   stall_hold;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      e4_waiting_word[s] = slot_waiting[s][e4_word];
      e4_present_word[s] = slot_present[s][e4_word];
      e5_present_word[s] = slot_present[s][e5_word];
    end
  end

  // A copy to another destination page waits until the copies before it have retargeted
  assign copy_pending = |slot_copy;
  assign copy_page_next = e5_copy ? e5_data[LINE_ADDR_W-1:6] : copy_page;
  assign e4_copy_clash = (e4_op == OP_COPY) & (copy_pending | e5_copy)
                       & (e4_data[LINE_ADDR_W-1:6] != copy_page_next);
  assign e5_copy_clash = (e5_op == OP_COPY) & copy_pending & (e5_data[LINE_ADDR_W-1:6] != copy_page);

  // Word busy decides a chain and is exact in a cycle that advances. Behind a
  // request in E5 on the same line, e4_hit may still hold the slot that E5
  // chains behind, so only the E5 terms count.
  assign e5_read_waits = e5_is_read & ~(e5_word_present & (credits != 5'd0));
  assign e4_word_busy = (~e4_same_e5 & |(e4_hit & e4_waiting_word))
                      | (e4_same_e5 & e5_attach & |(e5_slot_oh & e4_waiting_word))
                      | (e4_same_e5 & e5_read_waits & (e5_word == e4_word));
  assign no_room = ~cand_valid_next | fetch_full_next;
  assign credits_low = credits < 5'd2;

  // A chain needs a free slot but no fetch room
  assign stall_advance = e4_valid & (e4_unmapped ? ((e4_op == OP_READ) & credits_low)
                                                 : (e4_copy_clash
                                                    | (e4_chain & ~cand_valid_next)
                                                    | (~e4_attach & no_room)));
  assign stall_hold = e5_valid & (e5_unmapped ? (e5_is_read & credits_low)
                                              : (e5_copy_clash
                                                 | (e5_alloc & ~cand_valid_next)
                                                 | (e5_alloc & ~e5_chain & fetch_full_next)));

  always_ff @(posedge clk) begin
    if (reset) begin
      e5_stall <= 1'b0;
    end else begin
      e5_stall <= e5_stall ? stall_hold : stall_advance;
    end
  end

  always_ff @(posedge clk) begin
    copy_page <= copy_page_next;
  end

  // E5 WORD PRESENCE
  // Taken one cycle early to keep the E5 decision short. A fill that lands in
  // between is missed, so the read waits and the server answers it instead.
  logic present_advance;
  logic present_hold;

  assign e5_target_linked = e5_chain | (e5_attach & |(e5_slot_oh & slot_linked));
  assign present_advance = (~e4_same_e5 & |(e4_hit & e4_present_word))
                         | (e4_same_e5 & e5_attach & |(e5_slot_oh & e4_present_word))
                         | (e4_same_e5 & (e5_op == OP_WRITE) & (e5_word == e4_word) & ~e5_target_linked);
  assign present_hold = e5_attach & |(e5_slot_oh & e5_present_word);

  always_ff @(posedge clk) begin
    if (reset) begin
      e5_word_present <= 1'b0;
    end else begin
      e5_word_present <= e5_stall ? present_hold : (e4_valid & ~e4_chain & present_advance);
    end
  end

  // A read that waits leaves the response cycle to the server
  logic answer_advance;
  logic answer_hold;

  assign answer_advance = (e4_op == OP_READ) & (e4_unmapped | (e4_attach & ~e4_chain & present_advance));
  assign answer_hold = e5_is_read & (e5_unmapped | present_hold);

  always_ff @(posedge clk) begin
    if (reset) begin
      e5_answer <= 1'b0;
    end else begin
      e5_answer <= e5_stall ? answer_hold : (e4_valid & answer_advance);
    end
  end

  // WAITING READ SERVER
  // The slot pick feeds a burst register that holds every servable word of
  // one slot and issues one a cycle. The pick holds its slot until the burst
  // takes it and leaves out both registered slots, so the next burst follows
  // the last word without a gap. Words that become ready during a burst wait
  // for the slot to be picked again.
  logic [SLOTS-1:0]  srv_pick_next_oh;
  logic [SLOT_W-1:0] srv_pick_next_id;
  logic              srv_pick_next_any;
  logic              srv_go;
  logic              srv_load;
  logic [7:0]        srv_load_words;
  logic [7:0]        srv_load_oh;
  logic [2:0]        srv_load_word;
  logic              srv_load_any;
  logic [7:0]        srv_rest;
  logic [7:0]        srv_rest_oh;
  logic [2:0]        srv_rest_word;
  logic              srv_rest_any;
  logic [TAG_W-1:0]  srv_tag;

  vet_tracker_pick #(.WIDTH(SLOTS)) u_server_slot (
    .request (slot_has_ready & ~srv_oh & ~srv_pick_oh),
    .grant   (srv_pick_next_oh),
    .index   (srv_pick_next_id),
    .any     (srv_pick_next_any)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      srv_pick_valid <= 1'b0;
      srv_pick_oh <= '0;
    end else if (srv_load | ~srv_pick_valid) begin
      srv_pick_valid <= srv_pick_next_any;
      srv_pick_oh <= srv_pick_next_oh;
    end
  end

  always_ff @(posedge clk) begin
    if (srv_load | ~srv_pick_valid) begin
      srv_pick_id <= srv_pick_next_id;
    end
  end

  // Burst start
  always_comb begin
    srv_load_words = '0;
    for (int s = 0; s < SLOTS; s++) begin
      srv_load_words = srv_load_words | (slot_ready_words[s] & {8{srv_pick_oh[s]}});
    end
  end

  vet_tracker_pick #(.WIDTH(8)) u_server_first (
    .request (srv_load_words),
    .grant   (srv_load_oh),
    .index   (srv_load_word),
    .any     (srv_load_any)
  );

  // Next word of the burst
  assign srv_rest = srv_words & ~srv_word_mask;

  vet_tracker_pick #(.WIDTH(8)) u_server_next (
    .request (srv_rest),
    .grant   (srv_rest_oh),
    .index   (srv_rest_word),
    .any     (srv_rest_any)
  );

  assign srv_go = srv_valid & ~e5_rsp_claim & (credits != 5'd0);
  assign srv_load = ~srv_valid | (srv_go & ~srv_rest_any);

  always_ff @(posedge clk) begin
    if (reset) begin
      srv_valid <= 1'b0;
      srv_oh <= '0;
    end else if (srv_load) begin
      srv_valid <= srv_pick_valid & srv_load_any;
      srv_oh <= srv_pick_oh;
    end
  end

  always_ff @(posedge clk) begin
    if (srv_load) begin
      srv_id <= srv_pick_id;
      srv_words <= srv_load_words;
      srv_word <= srv_load_word;
      srv_word_mask <= srv_load_oh;
    end else if (srv_go) begin
      srv_words <= srv_rest;
      srv_word <= srv_rest_word;
      srv_word_mask <= srv_rest_oh;
    end
  end

  assign srv_tag = slot_tag[srv_id][srv_word];

  // WRITE-BACK PICK
  // The slots held in the pick and candidate registers are left out, so
  // consecutive write-backs start one a cycle
  logic [SLOTS-1:0]       wbp_next_oh;
  logic [SLOT_W-1:0]      wbp_next_id;
  logic                   wbp_next_any;
  logic                   wb_go;
  logic                   wb_accept;
  logic [1:0]             wb_out_group;
  logic                   wbc_load;
  logic                   wbc_still;
  logic [LINE_ADDR_W-1:0] wbp_addr;
  logic [1:0]             wbc_group;

  vet_tracker_pick #(.WIDTH(SLOTS)) u_writeback_slot (
    .request (slot_wb_want & ~(wbp_oh & {SLOTS{wbp_valid}}) & ~(wbc_oh & {SLOTS{wbc_valid}})),
    .grant   (wbp_next_oh),
    .index   (wbp_next_id),
    .any     (wbp_next_any)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      wbp_valid <= 1'b0;
      wbp_oh <= '0;
    end else begin
      wbp_valid <= wbp_next_any;
      wbp_oh <= wbp_next_oh;
    end
  end

  always_ff @(posedge clk) begin
    wbp_id <= wbp_next_id;
  end

  always_comb begin
    wbp_addr = '0;
    for (int s = 0; s < SLOTS; s++) begin
      wbp_addr = wbp_addr | (slot_addr[s] & {LINE_ADDR_W{wbp_oh[s]}});
    end
  end

  assign wbc_group = wbc_addr[LINE_ADDR_W-1 -: 2];
  // One write-back is in flight at a time. Its line is read without waiting
  // for the port's ready and is held at the output until the port takes it,
  // so a chain's write-backs follow each other three cycles apart, not five.
  assign wb_go = wbc_valid & (~(|wb_inflight) | wb_accept) & ~e5_read_lane & ~srv_go;
  assign wbc_load = ~wbc_valid | wb_go;
  assign wbc_still = wbp_valid & |(wbp_oh & slot_wb_want) & ~(wb_go & |(wbp_oh & wbc_oh));

  always_ff @(posedge clk) begin
    if (reset) begin
      wbc_valid <= 1'b0;
      wbc_oh <= '0;
    end else if (wbc_load) begin
      wbc_valid <= wbc_still;
      wbc_oh <= wbp_oh;
    end
  end

  always_ff @(posedge clk) begin
    if (wbc_load) begin
      wbc_id <= wbp_id;
      wbc_addr <= wbp_addr;
    end
  end

  // WRITE-BACK DATA
  assign wb_out_group = tk_rt_wb_addr[LINE_ADDR_W-1 -: 2];
  assign wb_accept = tk_rt_wb_valid & rt_tk_wb_ready[wb_out_group];

  always_ff @(posedge clk) begin
    if (reset) begin
      wbd_valid <= 1'b0;
      tk_rt_wb_valid <= 1'b0;
      wb_inflight <= '0;
      tk_sq_done <= 1'b0;
    end else begin
      wbd_valid <= wb_go;
      tk_rt_wb_valid <= wbd_valid | (tk_rt_wb_valid & ~wb_accept);
      for (int g = 0; g < 4; g++) begin
        if (wb_go & (wbc_group == 2'(g))) begin
          wb_inflight[g] <= 1'b1;
        end else if (wb_accept & (wb_out_group == 2'(g))) begin
          wb_inflight[g] <= 1'b0;
        end
      end
      tk_sq_done <= wb_accept & slot_seq_wb[tk_rt_wb_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (wb_go) begin
      wbd_id <= wbc_id;
      wbd_addr <= wbc_addr;
    end
    if (wbd_valid) begin
      tk_rt_wb_slot <= wbd_id;
      tk_rt_wb_addr <= wbd_addr;
      tk_rt_wb_data <= lb_rd_data;
    end
  end

  // HAND-OVER
  // One chained slot at a time is filled from the slot ahead of it. A lane is
  // read when its read port is idle and written from lb_rd_data in the next
  // cycle. Words the chained slot has written are skipped. A lane whose write
  // port goes to the E5 word write of another slot is read again.
  logic [SLOTS-1:0]  handover_request;
  logic [SLOTS-1:0]  handover_pick_oh;
  logic [SLOT_W-1:0] handover_pick_id;
  logic              handover_pick_any;
  logic [SLOT_W-1:0] handover_pick_next;
  logic              handover_valid;
  logic [SLOT_W-1:0] handover_from;
  logic [SLOT_W-1:0] handover_to;
  logic [7:0]        handover_todo;      // lanes not yet copied
  logic [7:0]        handover_reading;   // lanes read in the last cycle
  logic [SLOTS-1:0]  handover_from_oh;
  logic [SLOTS-1:0]  handover_to_oh;
  logic [7:0]        handover_written;
  logic [7:0]        handover_read;
  logic [7:0]        handover_done;
  logic [7:0]        handover_todo_next;
  logic              handover_finish;
  logic              handover_load;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      handover_from_oh[s] = handover_valid & (handover_from == SLOT_W'(s));
      handover_to_oh[s] = handover_valid & (handover_to == SLOT_W'(s));
    end
  end

  // The slot ahead has served its reads and its port has taken its write-back.
  // A chained slot filled earlier could be freed while that line still waits
  // at the port, and a new fetch of the line would then pass the write.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      handover_request[s] = slot_valid[s] & slot_next_waiting[s] & slot_filled[s] & ~(|slot_waiting[s])
                          & ~slot_dirty[s] & ~slot_wb_busy[s] & ~handover_from_oh[s];
    end
  end

  vet_tracker_pick #(.WIDTH(SLOTS)) u_handover_slot (
    .request (handover_request),
    .grant   (handover_pick_oh),
    .index   (handover_pick_id),
    .any     (handover_pick_any)
  );

  always_comb begin
    handover_pick_next = '0;
    handover_written = '0;
    for (int s = 0; s < SLOTS; s++) begin
      handover_pick_next = handover_pick_next | (slot_next[s] & {SLOT_W{handover_pick_oh[s]}});
      handover_written = handover_written | (slot_written[s] & {8{handover_to_oh[s]}});
    end
  end

  // Lane steps
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      handover_read[lane] = handover_valid & handover_todo[lane] & ~handover_reading[lane]
                          & ~handover_written[lane] & ~wb_go
                          & ~(e5_read_lane & (e5_word == 3'(lane)))
                          & ~(srv_go & (srv_word == 3'(lane)));
      handover_done[lane] = handover_written[lane]
                          | (handover_reading[lane] & ~(e5_write & (e5_word == 3'(lane))));
    end
  end

  assign handover_todo_next = handover_todo & ~handover_done;
  assign handover_finish = handover_valid & (handover_todo_next == 8'd0);
  assign handover_load = ~handover_valid | handover_finish;

  always_ff @(posedge clk) begin
    if (reset) begin
      handover_valid <= 1'b0;
      handover_todo <= '0;
      handover_reading <= '0;
    end else begin
      if (handover_load) begin
        handover_valid <= handover_pick_any;
        handover_todo <= 8'hff;
      end else begin
        handover_todo <= handover_todo_next;
      end
      handover_reading <= handover_read;
    end
  end

  always_ff @(posedge clk) begin
    if (handover_load) begin
      handover_from <= handover_pick_id;
      handover_to <= handover_pick_next;
    end
  end

  // FILL ARBITRATION
  // Beat 0 drains into lanes 0 to 3 and beat 1 into lanes 4 to 7. A lane group
  // that takes the E5 word write or a hand-over write in this cycle takes no fill.
  logic [3:0][SLOT_W-1:0] fill_slot;
  logic [3:0][7:0]        fill_written;
  logic [1:0][1:0]        fill_pointer;
  logic [1:0][3:0]        fill_grant;
  logic [1:0][1:0]        fill_port;
  logic [1:0]             fill_go;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      fill_slot[p] = rt_tk_fill_slot[p*SLOT_W +: SLOT_W];
      fill_written[p] = slot_written[fill_slot[p]];
    end
  end

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      fill_grant[g] = '0;
      fill_port[g] = '0;
      fill_go[g] = 1'b0;
      if (~(e5_write & (e5_word[2] == g[0])) & ~(|handover_reading[g*4 +: 4])) begin
        for (int k = 0; k < 4; k++) begin
          if (~fill_go[g] & rt_tk_fill_valid[2'(fill_pointer[g] + 2'(k))]
              & (rt_tk_fill_beat[2'(fill_pointer[g] + 2'(k))] == g[0])) begin
            fill_go[g] = 1'b1;
            fill_port[g] = 2'(fill_pointer[g] + 2'(k));
          end
        end
      end
      if (fill_go[g]) begin
        fill_grant[g][fill_port[g]] = 1'b1;
      end
    end
  end

  assign tk_rt_fill_ready = fill_grant[0] | fill_grant[1];

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_pointer <= '0;
    end else begin
      for (int g = 0; g < 2; g++) begin
        if (fill_go[g]) begin
          fill_pointer[g] <= fill_port[g] + 2'd1;
        end
      end
    end
  end

  // BUFFER WRITE PORTS
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      if (e5_write & (e5_word == 3'(lane))) begin
        lb_wr_en[lane] = 1'b1;
        lb_wr_addr[lane*6 +: 6] = 6'(e5_target_id);
        lb_wr_data[lane*64 +: 64] = e5_data;
      end else if (handover_reading[lane]) begin
        lb_wr_en[lane] = ~handover_written[lane];
        lb_wr_addr[lane*6 +: 6] = 6'(handover_to);
        lb_wr_data[lane*64 +: 64] = lb_rd_data[lane*64 +: 64];
      end else begin
        lb_wr_en[lane] = fill_go[lane / 4] & ~fill_written[fill_port[lane / 4]][lane];
        lb_wr_addr[lane*6 +: 6] = 6'(fill_slot[fill_port[lane / 4]]);
        lb_wr_data[lane*64 +: 64] = rt_tk_fill_data[fill_port[lane / 4]*BEAT_W + (lane % 4)*64 +: 64];
      end
    end
  end

  assign lb_wr_mask = '1;

  // BUFFER READ PORTS
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lb_rd_en[lane] = wb_go | (e5_read_lane & (e5_word == 3'(lane))) | (srv_go & (srv_word == 3'(lane)))
                     | handover_read[lane];
      if (wb_go) begin
        lb_rd_addr[lane*6 +: 6] = 6'(wbc_id);
      end else if (handover_read[lane]) begin
        lb_rd_addr[lane*6 +: 6] = 6'(handover_from);
      end else if (e5_read_lane) begin
        lb_rd_addr[lane*6 +: 6] = 6'(e5_slot_id);
      end else begin
        lb_rd_addr[lane*6 +: 6] = 6'(srv_id);
      end
    end
  end

  // RESPONSES AND CREDITS
  logic spend;

  assign spend = e5_serve | e5_zero | srv_go;

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= CREDITS_MAX;
      rs_valid <= 1'b0;
      tk_rsp_valid <= 1'b0;
    end else begin
      credits <= credits + 5'(lk_rsp_credit) - 5'(spend);
      rs_valid <= spend;
      tk_rsp_valid <= rs_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (spend) begin
      rs_zero <= e5_zero;
      rs_tag <= srv_go ? srv_tag : e5_tag;
      rs_lane <= srv_go ? srv_word : e5_word;
    end
    if (rs_valid) begin
      tk_rsp_tag <= rs_tag;
      tk_rsp_data <= rs_zero ? '0 : lb_rd_data[rs_lane*64 +: 64];
    end
  end

  // SLOT UPDATE
  logic [1:0][SLOTS-1:0] fill_slot_oh;
  logic [7:0]            srv_word_bit;

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      fill_slot_oh[g] = '0;
      if (fill_go[g]) begin
        fill_slot_oh[g][fill_slot[fill_port[g]]] = 1'b1;
      end
    end
  end

  assign srv_word_bit = srv_word_mask & {8{srv_go}};

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic alloc;
    logic map;
    logic wb_start;
    logic wb_done;
    logic set_seq;
    logic chain_behind;
    logic handed_in;
    logic handed_out;

    assign alloc = e5_do_alloc & cand_oh[s];
    assign chain_behind = e5_do_chain & e5_slot_oh[s];
    assign handed_in = handover_finish & handover_to_oh[s];
    assign handed_out = handover_finish & handover_from_oh[s];
    assign map = e5_do_map & e5_target_oh[s];
    assign wb_start = wb_go & wbc_oh[s];
    assign wb_done = wb_accept & (tk_rt_wb_slot == SLOT_W'(s));
    assign set_seq = map & e5_write & e5_seq;

    always_ff @(posedge clk) begin
      if (reset) begin
        slot_valid[s] <= 1'b0;
        slot_beat[s] <= '0;
        slot_written[s] <= '0;
        slot_waiting[s] <= '0;
        slot_dirty[s] <= 1'b0;
        slot_wb_busy[s] <= 1'b0;
        slot_copy[s] <= 1'b0;
        slot_copy_seq[s] <= 1'b0;
        slot_seq_pend[s] <= 1'b0;
        slot_seq_wb[s] <= 1'b0;
        slot_next_valid[s] <= 1'b0;
        slot_next_waiting[s] <= 1'b0;
        slot_linked[s] <= 1'b0;
      end else if (alloc) begin
        slot_valid[s] <= 1'b1;
        slot_beat[s] <= '0;
        slot_written[s] <= e5_write ? e5_word_bit : 8'b0;
        slot_waiting[s] <= e5_wait ? e5_word_bit : 8'b0;
        slot_dirty[s] <= e5_write;
        slot_wb_busy[s] <= 1'b0;
        slot_copy[s] <= e5_copy;
        slot_copy_seq[s] <= e5_copy & e5_seq;
        slot_seq_pend[s] <= set_seq;
        slot_seq_wb[s] <= 1'b0;
        slot_next_valid[s] <= 1'b0;
        slot_next_waiting[s] <= 1'b0;
        slot_linked[s] <= e5_chain;
      end else begin
        if (slot_free[s]) begin
          slot_valid[s] <= 1'b0;
        end
        slot_beat[s] <= slot_beat[s] | {fill_slot_oh[1][s], fill_slot_oh[0][s]} | {2{handed_in}};
        if (chain_behind) begin
          slot_next_valid[s] <= 1'b1;
          slot_next_waiting[s] <= 1'b1;
        end else if (handed_out) begin
          slot_next_waiting[s] <= 1'b0;
        end
        if (handed_in) begin
          slot_linked[s] <= 1'b0;
        end
        if (map & e5_write) begin
          slot_written[s] <= slot_written[s] | e5_word_bit;
        end
        slot_waiting[s] <= (slot_waiting[s] & ~(srv_word_bit & {8{srv_oh[s]}}))
                         | (e5_word_bit & {8{map & e5_wait}});
        slot_dirty[s] <= (slot_dirty[s] & ~wb_start) | (map & e5_write) | slot_retarget[s];
        slot_wb_busy[s] <= (slot_wb_busy[s] | wb_start) & ~wb_done;
        if (map & e5_copy) begin
          slot_copy[s] <= 1'b1;
          slot_copy_seq[s] <= e5_seq;
        end else if (slot_retarget[s]) begin
          slot_copy[s] <= 1'b0;
        end
        if (wb_start) begin
          slot_seq_pend[s] <= set_seq;
          slot_seq_wb[s] <= slot_seq_pend[s];
        end else begin
          slot_seq_pend[s] <= slot_seq_pend[s] | set_seq | (slot_retarget[s] & slot_copy_seq[s]);
          slot_seq_wb[s] <= slot_seq_wb[s] & ~wb_done;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (alloc) begin
        slot_addr[s] <= e5_addr;
      end else if (slot_retarget[s]) begin
        slot_addr[s] <= {copy_page, slot_new_line[s]};
      end
      if (map & e5_copy) begin
        slot_new_line[s] <= e5_data[5:0];
      end
      if (chain_behind) begin
        slot_next[s] <= cand_id;
      end
      for (int w = 0; w < 8; w++) begin
        if (map & e5_wait & (e5_word == 3'(w))) begin
          slot_tag[s][w] <= e5_tag;
        end
      end
    end
  end

  // BUSY
  assign tk_busy = (|slot_valid) | e3_valid | e4_valid | e5_valid | tk_rt_fetch_valid
                 | rs_valid | tk_rsp_valid | wbd_valid | tk_rt_wb_valid | tk_sq_done
                 | handover_valid | (credits != CREDITS_MAX);

endmodule
