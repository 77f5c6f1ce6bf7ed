// Migration sequencer: copies the check lines of the head lock entry's page and rewrites its remap entry.
module vet_migrate
  import vet_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  // CONFIGURATION
  input  logic [CH_ADDR_W-1:0]   cfg_table_base,
  input  logic [GROUP_W-1:0]     cfg_table_group,

  // LOCK TABLE
  input  logic                   lt_sq_head_valid,
  input  logic                   lt_sq_head_copying,
  input  logic [DPN_W-1:0]       lt_sq_head_dpn,
  input  logic [GROUP_W-1:0]     lt_sq_head_group,
  input  logic [CPN_W-1:0]       lt_sq_head_cpn,
  output logic                   sq_lt_start,
  output logic                   sq_lt_free,

  // LOOKUP
  output logic                   sq_lk_op_valid,
  output logic [1:0]             sq_lk_op_op,
  output logic [LINE_ADDR_W-1:0] sq_lk_op_addr,
  output logic [2:0]             sq_lk_op_word,
  output logic [WORD_W-1:0]      sq_lk_op_data,
  input  logic                   lk_sq_op_ready,
  output logic                   sq_lk_probe_valid,
  output logic [DPN_W-1:0]       sq_lk_probe_dpn,
  input  logic                   lk_sq_probe_ready,
  input  logic                   lk_sq_probe_done,
  input  logic [WORD_W-1:0]      lk_sq_probe_entry,
  output logic                   sq_lk_update_valid,
  output logic [DPN_W-1:0]       sq_lk_update_dpn,
  output logic [WORD_W-1:0]      sq_lk_update_entry,
  input  logic                   lk_sq_update_ready,
  input  logic                   lk_sq_table_idle,
  input  logic                   lk_sq_prior_clear,  // the page's requests taken before the start have left E2

  // TRACKER
  input  logic                   tk_sq_done,

  output logic                   sequencer_busy
);

  typedef enum logic [3:0] {
    IDLE,
    START,
    SETTLE,
    WAIT_TABLE,
    PROBE,
    PROBE_WAIT,
    COPY,
    COPY_WAIT,
    WRITE,
    WRITE_WAIT,
    UPDATE,
    FREE
  } state_t;

  state_t state;

  // MIGRATION TARGET
  logic [DPN_W-1:0]     dpn;
  logic [GROUP_W-1:0]   new_group;
  logic [CPN_W-1:0]     new_cpn;
  logic [GROUP_W-1:0]   old_group;
  logic [CPN_W-1:0]     old_cpn;
  logic [CH_ADDR_W-1:0] table_line;
  logic [WORD_W-1:0]    new_entry;

  assign new_entry = {1'b1, 6'b0, dpn[DPN_W-1:10], new_group, new_cpn};

  always_ff @(posedge clk) begin
    if ((state == IDLE) && lt_sq_head_valid) begin
      dpn <= lt_sq_head_dpn;
      new_group <= lt_sq_head_group;
      new_cpn <= lt_sq_head_cpn;
    end
  end

  // Table line of the entry, registered ahead of its use to keep the adder off the op path
  always_ff @(posedge clk) begin
    table_line <= cfg_table_base + CH_ADDR_W'(dpn[DPN_W-1:3]);
  end

  // PROBE RESULT
  logic probe_done;
  logic probe_mapped;

  assign probe_done = lk_sq_probe_done & ((state == PROBE_WAIT) | (state == PROBE));
  assign probe_mapped = lk_sq_probe_entry[ENTRY_VALID]
                      & (lk_sq_probe_entry[ENTRY_TAG_HI:ENTRY_TAG_LO] == dpn[DPN_W-1:10]);

  always_ff @(posedge clk) begin
    if (probe_done) begin
      old_group <= lk_sq_probe_entry[ENTRY_GROUP_HI:ENTRY_GROUP_LO];
      old_cpn <= lk_sq_probe_entry[ENTRY_CPN_HI:ENTRY_CPN_LO];
    end
  end

  // COUNTERS
  logic       op_accepted;
  logic [5:0] line;
  logic       last_line;
  logic [6:0] done_count;
  logic [1:0] settle_count;

  assign op_accepted = sq_lk_op_valid & lk_sq_op_ready;
  assign last_line = (line == 6'd63);

  always_ff @(posedge clk) begin
    if (reset) begin
      done_count <= '0;
    end else if ((state == IDLE) || (state == WRITE)) begin
      done_count <= '0;
    end else if (tk_sq_done) begin
      done_count <= done_count + 7'd1;
    end
  end

  // STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      line <= '0;
      settle_count <= '0;
      sq_lt_start <= 1'b0;
      sq_lt_free <= 1'b0;
      sq_lk_op_valid <= 1'b0;
      sq_lk_probe_valid <= 1'b0;
      sq_lk_update_valid <= 1'b0;
    end else begin
      sq_lt_start <= 1'b0;
      sq_lt_free <= 1'b0;

      case (state)
        IDLE: begin
          if (lt_sq_head_valid && !lt_sq_head_copying) begin
            sq_lt_start <= 1'b1;
            state <= START;
          end
        end

        START: begin
          settle_count <= '0;
          state <= SETTLE;
        end

        // A table fetch issued in the cycle of the start is seen only
        // after the copying flag has been set for two cycles.
        SETTLE: begin
          if (lt_sq_head_copying) begin
            settle_count <= settle_count + 2'd1;
            if (settle_count == 2'd1) begin
              state <= WAIT_TABLE;
            end
          end
        end

        // Requests to the page taken before the start go to the tracker with
        // the old mapping, so they must be ahead of the probe and the copies.
        WAIT_TABLE: begin
          if (lk_sq_table_idle && lk_sq_prior_clear) begin
            sq_lk_probe_valid <= 1'b1;
            state <= PROBE;
          end
        end

        PROBE: begin
          if (lk_sq_probe_ready) begin
            sq_lk_probe_valid <= 1'b0;
            state <= PROBE_WAIT;
          end
          if (probe_done) begin
            state <= probe_mapped ? COPY : WRITE;
            sq_lk_op_valid <= 1'b1;
            line <= '0;
          end
        end

        PROBE_WAIT: begin
          if (probe_done) begin
            state <= probe_mapped ? COPY : WRITE;
            sq_lk_op_valid <= 1'b1;
            line <= '0;
          end
        end

        COPY: begin
          if (op_accepted) begin
            line <= line + 6'd1;
            if (last_line) begin
              sq_lk_op_valid <= 1'b0;
              state <= COPY_WAIT;
            end
          end
        end

        COPY_WAIT: begin
          if (done_count == 7'd64) begin
            sq_lk_op_valid <= 1'b1;
            state <= WRITE;
          end
        end

        WRITE: begin
          if (op_accepted) begin
            sq_lk_op_valid <= 1'b0;
            state <= WRITE_WAIT;
          end
        end

        WRITE_WAIT: begin
          if (done_count != '0) begin
            sq_lk_update_valid <= 1'b1;
            state <= UPDATE;
          end
        end

        UPDATE: begin
          if (lk_sq_update_ready) begin
            sq_lk_update_valid <= 1'b0;
            sq_lt_free <= 1'b1;
            state <= FREE;
          end
        end

        FREE: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // OPERATION FIELDS
  logic [5:0] copy_line;
  logic       load_copy;
  logic       load_write;

  assign copy_line = (state == COPY) ? line + 6'd1 : 6'd0;
  assign load_copy = (probe_done & probe_mapped) | ((state == COPY) & op_accepted & ~last_line);
  assign load_write = (probe_done & ~probe_mapped) | ((state == COPY_WAIT) & (done_count == 7'd64));

  always_ff @(posedge clk) begin
    if (load_copy) begin
      sq_lk_op_op <= OP_COPY;
      sq_lk_op_addr <= {probe_done ? lk_sq_probe_entry[ENTRY_GROUP_HI:ENTRY_CPN_LO] : {old_group, old_cpn}, copy_line};
      sq_lk_op_word <= 3'd0;
      sq_lk_op_data <= WORD_W'({new_group, new_cpn, copy_line});
    end else if (load_write) begin
      sq_lk_op_op <= OP_WRITE;
      sq_lk_op_addr <= {cfg_table_group, table_line};
      sq_lk_op_word <= dpn[2:0];
      sq_lk_op_data <= new_entry;
    end
  end

  assign sq_lk_probe_dpn = dpn;
  assign sq_lk_update_dpn = dpn;
  assign sq_lk_update_entry = new_entry;
  assign sequencer_busy = (state != IDLE);

endmodule
