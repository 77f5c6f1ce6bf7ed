// Lookup region: ingress, remap cache pipeline E0 to E2, table fetches and the response queue.
module vet_lookup
  import vet_pkg::*;
(
  input  logic                   clk,
  input  logic                   clk_free,
  input  logic                   clk_on,
  input  logic                   reset,

  // REQUEST AND RESPONSE PORTS
  input  logic                   req_valid,
  output logic                   req_ready,
  input  logic                   req_write,
  input  logic [REQ_ADDR_W-1:0]  req_addr,
  input  logic [TAG_W-1:0]       req_tag,
  input  logic [WORD_W-1:0]      req_check,
  output logic                   rsp_valid,
  input  logic                   rsp_ready,
  output logic [TAG_W-1:0]       rsp_tag,
  output logic [WORD_W-1:0]      rsp_check,

  // CONFIGURATION
  input  logic [CH_ADDR_W-1:0]   cfg_table_base,
  input  logic [GROUP_W-1:0]     cfg_table_group,
  input  logic                   cfg_table_changed,

  // TRACKER
  output logic                   lk_tk_valid,
  output logic [1:0]             lk_tk_op,
  output logic                   lk_tk_seq,
  output logic                   lk_tk_unmapped,
  output logic [LINE_ADDR_W-1:0] lk_tk_addr,
  output logic [2:0]             lk_tk_word,
  output logic [TAG_W-1:0]       lk_tk_tag,
  output logic [WORD_W-1:0]      lk_tk_data,
  input  logic                   tk_lk_ready,
  input  logic                   tk_rsp_valid,
  input  logic [TAG_W-1:0]       tk_rsp_tag,
  input  logic [WORD_W-1:0]      tk_rsp_data,
  output logic                   lk_rsp_credit,

  // ROUTER
  output logic                   lk_rt_tfetch_valid,
  output logic [ID_W-1:0]        lk_rt_tfetch_id,
  output logic [LINE_ADDR_W-1:0] lk_rt_tfetch_addr,
  input  logic                   rt_lk_tfetch_ready,
  input  logic                   rt_lk_tfill_valid,
  input  logic [ID_W-1:0]        rt_lk_tfill_id,
  input  logic                   rt_lk_tfill_beat,
  input  logic [BEAT_W-1:0]      rt_lk_tfill_data,

  // LOCK TABLE
  output logic [DPN_W-1:0]       lk_lt_e1_dpn,
  input  logic                   lt_lk_e2_copying,
  input  logic                   lt_any_copying,
  input  logic                   lt_lk_copy_start,
  input  logic [DPN_W-1:0]       lt_lk_head_dpn,

  // SEQUENCER
  input  logic                   sq_lk_op_valid,
  input  logic [1:0]             sq_lk_op_op,
  input  logic [LINE_ADDR_W-1:0] sq_lk_op_addr,
  input  logic [2:0]             sq_lk_op_word,
  input  logic [WORD_W-1:0]      sq_lk_op_data,
  output logic                   lk_sq_op_ready,
  input  logic                   sq_lk_probe_valid,
  input  logic [DPN_W-1:0]       sq_lk_probe_dpn,
  output logic                   lk_sq_probe_ready,
  output logic                   lk_sq_probe_done,
  output logic [WORD_W-1:0]      lk_sq_probe_entry,
  input  logic                   sq_lk_update_valid,
  input  logic [DPN_W-1:0]       sq_lk_update_dpn,
  input  logic [WORD_W-1:0]      sq_lk_update_entry,
  output logic                   lk_sq_update_ready,
  output logic                   lk_sq_table_idle,
  output logic                   lk_sq_prior_clear,

  // STATUS
  output logic [15:0]            lk_unmapped_count,
  input  logic                   lk_stay_on,           // the region's clock runs next cycle
  output logic                   lk_busy,
  output logic                   lk_wake
);

  // STATE ENCODINGS
  localparam logic [2:0] DEMAND_IDLE = 3'd0;
  localparam logic [2:0] DEMAND_CHECK = 3'd1;
  localparam logic [2:0] DEMAND_WAIT_PREFETCH = 3'd2;
  localparam logic [2:0] DEMAND_FETCH = 3'd3;
  localparam logic [2:0] DEMAND_FILL = 3'd4;
  localparam logic [2:0] DEMAND_INSTALL = 3'd5;

  localparam logic [2:0] PREFETCH_IDLE = 3'd0;
  localparam logic [2:0] PREFETCH_PROBE = 3'd1;
  localparam logic [2:0] PREFETCH_PROBING = 3'd2;
  localparam logic [2:0] PREFETCH_FETCH = 3'd3;
  localparam logic [2:0] PREFETCH_FILL = 3'd4;
  localparam logic [2:0] PREFETCH_INSTALL = 3'd5;
  localparam logic [2:0] PREFETCH_WRITE = 3'd6;

  localparam logic [1:0] INSTALL_IDLE = 2'd0;
  localparam logic [1:0] INSTALL_READ = 2'd1;
  localparam logic [1:0] INSTALL_PICK = 2'd2;
  localparam logic [1:0] INSTALL_WRITE = 2'd3;

  localparam logic [1:0] SOURCE_SEQUENCER = 2'd0;
  localparam logic [1:0] SOURCE_DEMAND = 2'd1;
  localparam logic [1:0] SOURCE_PREFETCH = 2'd2;

  localparam logic [1:0] PROBE_IDLE = 2'd0;
  localparam logic [1:0] PROBE_FETCH = 2'd1;
  localparam logic [1:0] PROBE_FILL = 2'd2;

  // DECLARATIONS
  logic                   sweep_active;
  logic [REMAP_SET_W-1:0] sweep_row;
  logic                   sweep_start;
  logic                   sweep_next;

  logic                   e1_valid;
  logic                   e1_probe;
  logic                   e1_install;
  logic [DPN_W-1:0]       e1_dpn;
  logic [5:0]             e1_line;
  logic                   e1_unmapped;
  logic                   e1_prefetched;
  logic                   e2_valid;
  logic                   e2_probe;
  logic [DPN_W-1:0]       e2_dpn;
  logic [5:0]             e2_line;
  logic                   e2_unmapped;
  logic                   e2_prefetched;
  logic                   lock_wait;

  logic [2:0]             demand_state;
  logic [DPN_W-1:0]       demand_dpn;
  logic [WORD_W-1:0]      demand_entry;
  logic [2:0]             prefetch_state;
  logic [DPN_W-1:0]       prefetch_dpn;
  logic                   prefetch_dpn_valid;
  logic [WORD_W-1:0]      prefetch_entry;
  logic                   prefetch_way;
  logic                   prefetch_fresh;      // set of the probe unchanged since its read
  logic [1:0]             install_state;
  logic [1:0]             install_source;
  logic [DPN_W-1:0]       install_dpn;
  logic [WORD_W-1:0]      install_entry;
  logic                   install_way;
  logic                   install_start;
  logic [1:0]             probe_state;
  logic [DPN_W-1:0]       probe_dpn;

  logic                   unmapped_valid;
  logic [DPN_W-1:0]       unmapped_dpn;

  logic                   op_valid;
  logic [1:0]             op_op;
  logic [LINE_ADDR_W-1:0] op_addr;
  logic [2:0]             op_word;
  logic [WORD_W-1:0]      op_data;

  logic                   lru_pending;
  logic [9:0]             lru_pending_index;
  logic                   lru_pending_way;
  logic                   lru_deferred;
  logic [9:0]             lru_deferred_index;
  logic                   lru_deferred_way;

  // INGRESS (E0)
  logic              issue_valid;
  logic [DPN_W-1:0]  issue_dpn;
  logic [5:0]        issue_line;
  logic              head_write;
  logic [2:0]        head_word;
  logic [TAG_W-1:0]  head_tag;
  logic [WORD_W-1:0] head_check;
  logic              queue_held;
  logic              head_prior;
  logic              prior_left;
  logic              issue;
  logic              dequeue;
  logic              squash;

  vet_ingress u_ingress (
    .clk         (clk),
    .clk_free    (clk_free),
    .clk_on      (clk_on),
    .reset       (reset),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_tag     (req_tag),
    .req_check   (req_check),
    .lk_wake     (lk_wake),
    .stay_on     (lk_stay_on),
    .closed_next (sweep_next),
    .issue       (issue),
    .dequeue     (dequeue),
    .replay      (squash),
    .copy_start  (lt_lk_copy_start),
    .copy_dpn    (lt_lk_head_dpn),
    .issue_valid (issue_valid),
    .issue_dpn   (issue_dpn),
    .issue_line  (issue_line),
    .head_write  (head_write),
    .head_word   (head_word),
    .head_tag    (head_tag),
    .head_check  (head_check),
    .head_prior  (head_prior),
    .prior_left  (prior_left),
    .held        (queue_held)
  );

  // PIPELINE CONTROL
  // E2 moves on whenever the tracker can take it, and a miss found late in
  // the cycle squashes E1 and E2 instead. Only early signals steer the macro
  // address. A held E2 request is read again so its macro outputs stay valid,
  // and the lock compare follows the held request. A request taken before its
  // page's entry became copying does not stall on it.
  logic                 lock_stall;
  logic                 advance;
  logic                 e2_hold;
  logic                 e1_move;
  logic                 hit;
  logic                 hit_way;
  logic [GROUP_W-1:0]   hit_group;
  logic [CPN_W-1:0]     hit_cpn;
  logic [1:0]           tag_match;
  logic                 lru_read;
  logic                 e2_demand;
  logic                 e2_send;
  logic                 e2_miss;
  logic                 e2_lock;
  logic                 issue_open;
  logic                 e1_load;
  logic                 probe_slot;
  logic                 install_slot;
  logic                 probe_load;
  logic                 install_load;
  logic                 prefetch_write;
  logic                 prefetch_trigger;

  assign lock_stall = lt_lk_e2_copying & ~head_prior;
  assign advance = ~e2_valid | e2_probe | (tk_lk_ready & ~op_valid & ~lock_stall);
  assign e2_hold = e2_valid & ~advance;
  assign e1_move = e1_valid & advance;

  assign e2_demand = e2_valid & ~e2_probe;
  assign e2_send = e2_demand & ~lock_stall & (hit | e2_unmapped);
  assign e2_miss = e2_demand & ~lock_stall & ~hit & ~e2_unmapped;
  assign e2_lock = e2_demand & lock_stall;
  assign dequeue = e2_send & tk_lk_ready & ~op_valid;

  assign squash = sweep_start | install_start | e2_miss | e2_lock;

  // E1 may load in the write cycle of an install, because it reads the
  // macros one cycle later, when the new entry is already in
  assign issue_open = ~sweep_active
      & ((install_state == INSTALL_IDLE) | (install_state == INSTALL_WRITE))
      & (demand_state == DEMAND_IDLE) & ~lock_wait & ~squash;
  assign e1_load = (~e1_valid | e1_move) & issue_open;
  assign probe_slot = (prefetch_state == PREFETCH_PROBE) & ~lt_any_copying;
  assign install_slot = (prefetch_state == PREFETCH_WRITE) & prefetch_fresh & ~(e1_valid & e1_install);
  assign probe_load = e1_load & probe_slot;
  assign install_load = e1_load & install_slot;
  assign issue = e1_load & ~probe_slot & ~install_slot & issue_valid;

  // STAGE E1
  always_ff @(posedge clk) begin
    if (reset) begin
      e1_valid <= 1'b0;
      e1_probe <= 1'b0;
    end else if (squash) begin
      e1_valid <= 1'b0;
    end else if (e1_load) begin
      e1_valid <= probe_load | install_load | issue_valid;
      e1_probe <= probe_load;
    end else if (e1_move) begin
      e1_valid <= 1'b0;
    end
  end

  // The slot flag is loaded whenever E1 frees, so the late squash stays off
  // it. It counts only while e1_valid is set.
  always_ff @(posedge clk) begin
    if (reset) begin
      e1_install <= 1'b0;
    end else if (~e1_valid | e1_move) begin
      e1_install <= install_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (e1_load) begin
      e1_dpn <= probe_load ? prefetch_dpn : issue_dpn;
      e1_line <= issue_line;
    end
  end

  // Unmapped page and prefetch history compares, ahead of E2
  assign e1_unmapped = unmapped_valid & (e1_dpn == unmapped_dpn);
  assign e1_prefetched = prefetch_dpn_valid & ((e1_dpn + 1'b1) == prefetch_dpn);

  // STAGE E2
  always_ff @(posedge clk) begin
    if (reset) begin
      e2_valid <= 1'b0;
      e2_probe <= 1'b0;
    end else if (squash) begin
      e2_valid <= 1'b0;
    end else if (e1_move) begin
      e2_valid <= ~e1_install;
      e2_probe <= e1_probe;
    end else if (advance) begin
      e2_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (e1_move) begin
      e2_dpn <= e1_dpn;
      e2_line <= e1_line;
      e2_unmapped <= e1_unmapped;
      e2_prefetched <= e1_prefetched;
    end
  end

  // LOCK STALL
  // The stalled request waits outside the pipeline and replays from E1 once
  // its page stops copying, so it reads the entry the sequencer rewrote.
  always_ff @(posedge clk) begin
    if (reset | sweep_start) begin
      lock_wait <= 1'b0;
    end else if (e2_lock) begin
      lock_wait <= 1'b1;
    end else if (lock_wait & ~lock_stall) begin
      lock_wait <= 1'b0;
    end
  end

  assign lk_lt_e1_dpn = (lock_wait | e2_hold) ? e2_dpn : e1_dpn;

  // REMAP CACHE
  logic              cache_read;
  logic [DPN_W-1:0]  cache_read_dpn;
  logic              install_write;
  logic              cache_write;
  logic [9:0]        write_index;    // {set, bank}
  logic              write_way;
  logic [WORD_W-1:0] write_entry;
  logic              lru_clash;
  logic              lru_en;
  logic [9:0]        lru_index;
  logic              lru_way;

  // The install slot in E1 reads nothing, which frees the macros for its write
  always_comb begin
    cache_read = 1'b0;
    cache_read_dpn = e1_dpn;
    if (install_state == INSTALL_READ) begin
      cache_read = 1'b1;
      cache_read_dpn = install_dpn;
    end else if (e2_hold) begin
      cache_read = 1'b1;
      cache_read_dpn = e2_dpn;
    end else if (e1_valid & ~e1_install) begin
      cache_read = 1'b1;
    end
  end

  // A prefetch install writes the way its probe picked, in the cycle its
  // slot leaves E1. It goes ahead only while the set is as the probe read it
  // and no hit is about to move that set's LRU bit.
  assign lru_clash = lru_pending & (lru_pending_index == prefetch_dpn[9:0]);
  assign prefetch_write = e1_valid & e1_install & ~e2_hold & (prefetch_state == PREFETCH_WRITE)
      & prefetch_fresh & ~lru_clash;

  assign install_write = install_state == INSTALL_WRITE;
  assign cache_write = install_write | prefetch_write;
  assign write_index = install_write ? install_dpn[9:0] : prefetch_dpn[9:0];
  assign write_way = install_write ? install_way : prefetch_way;
  assign write_entry = install_write ? install_entry : prefetch_entry;

  // Installs write their own LRU bit. A hit updates its bit one cycle late
  // to keep the compare result off the LRU array. A hit update that meets a
  // prefetch write waits in lru_deferred, and the empty E2 slot behind the
  // write gives it a free cycle within two.
  always_comb begin
    lru_en = 1'b1;
    lru_index = lru_pending_index;
    lru_way = lru_pending_way;
    if (cache_write) begin
      lru_index = write_index;
      lru_way = ~write_way;
    end else if (lru_deferred & ~lru_pending) begin
      lru_index = lru_deferred_index;
      lru_way = lru_deferred_way;
    end else if (~lru_pending) begin
      lru_en = 1'b0;
    end
  end

  vet_remap_cache u_remap_cache (
    .clk         (clk),
    .sweep       (sweep_active),
    .sweep_row   (sweep_row),
    .read_en     (cache_read & ~sweep_active),
    .read_dpn    (cache_read_dpn),
    .write_en    (cache_write & ~sweep_active),
    .write_index (write_index),
    .write_way   (write_way),
    .write_entry (write_entry),
    .lru_en      (lru_en),
    .lru_index   (lru_index),
    .lru_way     (lru_way),
    .hit         (hit),
    .hit_way     (hit_way),
    .hit_group   (hit_group),
    .hit_cpn     (hit_cpn),
    .tag_match   (tag_match),
    .lru_read    (lru_read)
  );

  always_ff @(posedge clk) begin
    if (reset | sweep_start) begin
      lru_pending <= 1'b0;
      lru_deferred <= 1'b0;
    end else begin
      lru_pending <= dequeue & hit;
      if (cache_write & lru_pending) begin
        lru_deferred <= 1'b1;
      end else if (~cache_write & ~lru_pending) begin
        lru_deferred <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dequeue) begin
      lru_pending_index <= e2_dpn[9:0];
      lru_pending_way <= ~hit_way;
    end
    if (cache_write & lru_pending) begin
      lru_deferred_index <= lru_pending_index;
      lru_deferred_way <= lru_pending_way;
    end
  end

  // TRACKER OUTPUT
  // Sequencer operations go ahead of the request waiting in E2.
  assign lk_tk_valid = op_valid | e2_send;
  assign lk_tk_seq = op_valid;
  assign lk_tk_unmapped = ~op_valid & e2_unmapped;
  assign lk_tk_op = op_valid ? op_op : (head_write ? OP_WRITE : OP_READ);
  assign lk_tk_addr = op_valid ? op_addr : {hit_group, hit_cpn, e2_line};
  assign lk_tk_word = op_valid ? op_word : head_word;
  assign lk_tk_tag = op_valid ? '0 : head_tag;
  assign lk_tk_data = op_valid ? op_data : head_check;

  always_ff @(posedge clk) begin
    if (reset) begin
      lk_unmapped_count <= '0;
    end else if (dequeue & e2_unmapped & ~&lk_unmapped_count) begin
      lk_unmapped_count <= lk_unmapped_count + 1'b1;
    end
  end

  // SEQUENCER OPERATIONS
  assign lk_sq_op_ready = ~op_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      op_valid <= 1'b0;
    end else if (~op_valid) begin
      op_valid <= sq_lk_op_valid;
    end else if (tk_lk_ready) begin
      op_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (~op_valid) begin
      op_op <= sq_lk_op_op;
      op_addr <= sq_lk_op_addr;
      op_word <= sq_lk_op_word;
      op_data <= sq_lk_op_data;
    end
  end

  // SWEEP
  // Zero every row of all eight macros after reset and after a table change.
  assign sweep_start = cfg_table_changed;
  assign sweep_next = reset | sweep_start | (sweep_active & (sweep_row != '1));

  always_ff @(posedge clk) begin
    if (reset | sweep_start) begin
      sweep_active <= 1'b1;
      sweep_row <= '0;
    end else if (sweep_active) begin
      sweep_row <= sweep_row + 1'b1;
      if (sweep_row == '1) begin
        sweep_active <= 1'b0;
      end
    end
  end

  // TABLE FETCHES
  logic       demand_grant;
  logic       prefetch_grant;
  logic       probe_grant;
  logic       demand_fill;
  logic       prefetch_fill;
  logic       probe_fill;
  logic [WORD_W-1:0] fill_word;
  logic [2:0] fetch_outstanding;

  vet_lookup_fetch u_fetch (
    .clk                (clk),
    .reset              (reset),
    .cfg_table_base     (cfg_table_base),
    .cfg_table_group    (cfg_table_group),
    .demand_request     (demand_state == DEMAND_FETCH),
    .demand_dpn         (demand_dpn),
    .demand_grant       (demand_grant),
    .probe_request      (probe_state == PROBE_FETCH),
    .probe_dpn          (probe_dpn),
    .probe_grant        (probe_grant),
    .prefetch_request   (prefetch_state == PREFETCH_FETCH),
    .prefetch_dpn       (prefetch_dpn),
    .prefetch_grant     (prefetch_grant),
    .lk_rt_tfetch_valid (lk_rt_tfetch_valid),
    .lk_rt_tfetch_id    (lk_rt_tfetch_id),
    .lk_rt_tfetch_addr  (lk_rt_tfetch_addr),
    .rt_lk_tfetch_ready (rt_lk_tfetch_ready),
    .rt_lk_tfill_valid  (rt_lk_tfill_valid),
    .rt_lk_tfill_id     (rt_lk_tfill_id),
    .rt_lk_tfill_beat   (rt_lk_tfill_beat),
    .rt_lk_tfill_data   (rt_lk_tfill_data),
    .demand_fill        (demand_fill),
    .probe_fill         (probe_fill),
    .prefetch_fill      (prefetch_fill),
    .fill_word          (fill_word),
    .outstanding        (fetch_outstanding)
  );

  function automatic logic entry_maps(input logic [WORD_W-1:0] entry, input logic [REMAP_TAG_W-1:0] tag);
    return entry[ENTRY_VALID] & (entry[ENTRY_TAG_HI:ENTRY_TAG_LO] == tag);
  endfunction

  // DEMAND MISS
  // A miss on the page the prefetch is fetching waits for that install
  // rather than fetching the same table line again.
  logic prefetch_in_flight;

  assign prefetch_in_flight = (prefetch_state == PREFETCH_FETCH) | (prefetch_state == PREFETCH_FILL)
      | (prefetch_state == PREFETCH_WRITE) | (prefetch_state == PREFETCH_INSTALL);

  always_ff @(posedge clk) begin
    if (reset | sweep_start) begin
      demand_state <= DEMAND_IDLE;
    end else begin
      case (demand_state)
        DEMAND_IDLE: begin
          if (e2_miss) begin
            demand_state <= DEMAND_CHECK;
          end
        end
        DEMAND_CHECK: begin
          if (prefetch_in_flight & (prefetch_dpn == demand_dpn)) begin
            demand_state <= DEMAND_WAIT_PREFETCH;
          end else begin
            demand_state <= DEMAND_FETCH;
          end
        end
        DEMAND_WAIT_PREFETCH: begin
          if (~prefetch_in_flight) begin
            demand_state <= DEMAND_IDLE;
          end
        end
        DEMAND_FETCH: begin
          if (demand_grant) begin
            demand_state <= DEMAND_FILL;
          end
        end
        DEMAND_FILL: begin
          if (demand_fill) begin
            demand_state <= entry_maps(fill_word, demand_dpn[32:10]) ? DEMAND_INSTALL : DEMAND_IDLE;
          end
        end
        DEMAND_INSTALL: begin
          if (install_write & (install_source == SOURCE_DEMAND)) begin
            demand_state <= DEMAND_IDLE;
          end
        end
        default: begin
          demand_state <= DEMAND_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (demand_state == DEMAND_IDLE && e2_miss) begin
      demand_dpn <= e2_dpn;
    end
    if (demand_state == DEMAND_FILL && demand_fill) begin
      demand_entry <= fill_word;
    end
  end

  // PREFETCH
  // A request to check line 0 of a page probes the next page in a stolen E1
  // slot. A probe that is squashed is dropped, and so is a fill that arrives
  // while a page is copying. The fill is written in a second stolen slot into
  // the LRU way the probe read. It falls back to the full install when the
  // set has changed since the probe, or when a miss or lock stall holds E1.
  assign prefetch_trigger = dequeue & (e2_line == '0) & ~e2_prefetched & ~lt_any_copying;

  always_ff @(posedge clk) begin
    if (reset | sweep_start) begin
      prefetch_state <= PREFETCH_IDLE;
      prefetch_dpn_valid <= 1'b0;
    end else begin
      case (prefetch_state)
        PREFETCH_IDLE: begin
          if (prefetch_trigger) begin
            prefetch_state <= PREFETCH_PROBE;
            prefetch_dpn_valid <= 1'b1;
          end
        end
        PREFETCH_PROBE: begin
          if (lt_any_copying) begin
            prefetch_state <= PREFETCH_IDLE;
          end else if (probe_load) begin
            prefetch_state <= PREFETCH_PROBING;
          end
        end
        PREFETCH_PROBING: begin
          if (squash) begin
            prefetch_state <= PREFETCH_IDLE;
          end else if (e2_valid & e2_probe) begin
            prefetch_state <= (hit | lt_lk_e2_copying | lt_any_copying) ? PREFETCH_IDLE : PREFETCH_FETCH;
          end
        end
        PREFETCH_FETCH: begin
          if (prefetch_grant) begin
            prefetch_state <= PREFETCH_FILL;
          end
        end
        PREFETCH_FILL: begin
          if (prefetch_fill) begin
            prefetch_state <= (entry_maps(fill_word, prefetch_dpn[32:10]) & ~lt_any_copying)
                ? PREFETCH_WRITE : PREFETCH_IDLE;
          end
        end
        PREFETCH_WRITE: begin
          if (prefetch_write) begin
            prefetch_state <= PREFETCH_IDLE;
          end else if (~prefetch_fresh | (demand_state != DEMAND_IDLE) | lock_wait) begin
            prefetch_state <= PREFETCH_INSTALL;
          end
        end
        PREFETCH_INSTALL: begin
          if (install_write & (install_source == SOURCE_PREFETCH)) begin
            prefetch_state <= PREFETCH_IDLE;
          end
        end
        default: begin
          prefetch_state <= PREFETCH_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch_state == PREFETCH_IDLE && prefetch_trigger) begin
      prefetch_dpn <= e2_dpn + 1'b1;
    end
    if (prefetch_state == PREFETCH_PROBING && e2_valid && e2_probe) begin
      prefetch_way <= lru_read;
    end
    if (prefetch_state == PREFETCH_FILL && prefetch_fill) begin
      prefetch_entry <= fill_word;
    end
  end

  // Any write of the set or its LRU bit from the cycle after the probe enters
  // E1 makes the probe's way stale.
  always_ff @(posedge clk) begin
    if (reset) begin
      prefetch_fresh <= 1'b0;
    end else if (probe_load) begin
      prefetch_fresh <= 1'b1;
    end else if (lru_en & (lru_index == prefetch_dpn[9:0])) begin
      prefetch_fresh <= 1'b0;
    end
  end

  // UNMAPPED PAGE
  // The last page found unmapped is remembered, so its requests go to the
  // tracker without a table fetch each. Any install forgets it.
  always_ff @(posedge clk) begin
    if (reset | sweep_start | install_start | prefetch_write) begin
      unmapped_valid <= 1'b0;
    end else if (demand_state == DEMAND_FILL && demand_fill && !entry_maps(fill_word, demand_dpn[32:10])) begin
      unmapped_valid <= 1'b1;
      unmapped_dpn <= demand_dpn;
    end
  end

  // INSTALL
  // Read the set, pick the way that holds the tag (else the LRU way), write.
  // This install squashes the pipeline, so no request reads the set between.
  logic sequencer_take;
  logic demand_take;
  logic prefetch_take;

  assign lk_sq_update_ready = (install_state == INSTALL_IDLE) & ~sweep_active;
  assign sequencer_take = sq_lk_update_valid & lk_sq_update_ready;
  assign demand_take = ~sequencer_take & lk_sq_update_ready & (demand_state == DEMAND_INSTALL);
  assign prefetch_take = ~sequencer_take & ~demand_take & lk_sq_update_ready
      & (prefetch_state == PREFETCH_INSTALL);
  assign install_start = sequencer_take | demand_take | prefetch_take;

  always_ff @(posedge clk) begin
    if (reset | sweep_start) begin
      install_state <= INSTALL_IDLE;
    end else begin
      case (install_state)
        INSTALL_IDLE: begin
          if (install_start) begin
            install_state <= INSTALL_READ;
          end
        end
        INSTALL_READ: begin
          install_state <= INSTALL_PICK;
        end
        INSTALL_PICK: begin
          install_state <= INSTALL_WRITE;
        end
        default: begin
          install_state <= INSTALL_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (install_start) begin
      if (sequencer_take) begin
        install_source <= SOURCE_SEQUENCER;
        install_dpn <= sq_lk_update_dpn;
        install_entry <= sq_lk_update_entry;
      end else if (demand_take) begin
        install_source <= SOURCE_DEMAND;
        install_dpn <= demand_dpn;
        install_entry <= demand_entry;
      end else begin
        install_source <= SOURCE_PREFETCH;
        install_dpn <= prefetch_dpn;
        install_entry <= prefetch_entry;
      end
    end
    if (install_state == INSTALL_PICK) begin
      install_way <= tag_match[0] ? 1'b0 : (tag_match[1] ? 1'b1 : lru_read);
    end
  end

  // SEQUENCER PROBE
  assign lk_sq_probe_ready = probe_state == PROBE_IDLE;

  always_ff @(posedge clk) begin
    if (reset) begin
      probe_state <= PROBE_IDLE;
      lk_sq_probe_done <= 1'b0;
    end else begin
      lk_sq_probe_done <= 1'b0;
      case (probe_state)
        PROBE_IDLE: begin
          if (sq_lk_probe_valid) begin
            probe_state <= PROBE_FETCH;
          end
        end
        PROBE_FETCH: begin
          if (probe_grant) begin
            probe_state <= PROBE_FILL;
          end
        end
        PROBE_FILL: begin
          if (probe_fill) begin
            probe_state <= PROBE_IDLE;
            lk_sq_probe_done <= 1'b1;
          end
        end
        default: begin
          probe_state <= PROBE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (probe_state == PROBE_IDLE && sq_lk_probe_valid) begin
      probe_dpn <= sq_lk_probe_dpn;
    end
    if (probe_state == PROBE_FILL && probe_fill) begin
      lk_sq_probe_entry <= fill_word;
    end
  end

  // BUSY AND IDLE
  logic response_busy;

  vet_response_queue u_response_queue (
    .clk           (clk),
    .reset         (reset),
    .tk_rsp_valid  (tk_rsp_valid),
    .tk_rsp_tag    (tk_rsp_tag),
    .tk_rsp_data   (tk_rsp_data),
    .lk_rsp_credit (lk_rsp_credit),
    .rsp_valid     (rsp_valid),
    .rsp_ready     (rsp_ready),
    .rsp_tag       (rsp_tag),
    .rsp_check     (rsp_check),
    .busy          (response_busy)
  );

  assign lk_sq_table_idle = (demand_state == DEMAND_IDLE) & ~prefetch_in_flight
      & ~fetch_outstanding[0] & ~fetch_outstanding[1];
  assign lk_sq_prior_clear = ~prior_left;

  assign lk_busy = queue_held | e1_valid | e2_valid | lock_wait | op_valid | lru_pending | lru_deferred
      | sweep_active | (demand_state != DEMAND_IDLE) | (prefetch_state != PREFETCH_IDLE)
      | (install_state != INSTALL_IDLE) | (probe_state != PROBE_IDLE) | lk_sq_probe_done
      | lk_rt_tfetch_valid | (fetch_outstanding != '0) | response_busy;

endmodule
