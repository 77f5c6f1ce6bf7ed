// One channel port: command queue, write staging, read-data FIFO and the credit counters.
module vet_channel_port
  import vet_pkg::*;
#(
  parameter int SLOT_W = 6
) (
  input  logic                 clk,
  input  logic                 reset,

  // CHANNEL PINS
  output logic                 cmd_valid,
  output logic                 cmd_write,
  output logic [CH_ADDR_W-1:0] cmd_addr,
  output logic [ID_W-1:0]      cmd_id,
  input  logic                 cmd_credit,
  output logic                 wr_valid,
  output logic [BEAT_W-1:0]    wr_data,
  input  logic                 wr_credit,
  input  logic                 rd_valid,
  input  logic [ID_W-1:0]      rd_id,
  input  logic [BEAT_W-1:0]    rd_data,
  output logic                 rd_credit,

  // COMMAND SOURCES STEERED TO THIS PORT
  input  logic                 fetch_valid,
  input  logic [SLOT_W-1:0]    fetch_slot,
  input  logic [CH_ADDR_W-1:0] fetch_addr,
  input  logic                 tfetch_valid,
  input  logic [ID_W-1:0]      tfetch_id,
  input  logic [CH_ADDR_W-1:0] tfetch_addr,
  output logic                 fetch_ready,    // shared by tracker and table fetches
  input  logic                 wb_valid,
  input  logic [SLOT_W-1:0]    wb_slot,
  input  logic [CH_ADDR_W-1:0] wb_addr,
  input  logic [LINE_W-1:0]    wb_data,
  output logic                 wb_ready,

  // READ FIFO HEAD
  output logic                 head_fill,      // a beat for a tracker slot id
  output logic                 head_table,     // a beat for a table id
  output logic [ID_W-1:0]      head_id,
  output logic                 head_beat,
  output logic [BEAT_W-1:0]    head_data,
  input  logic                 head_pop,

  output logic                 busy
);

  localparam int QUEUE_DEPTH = 4;
  localparam int QUEUE_PTR_W = $clog2(QUEUE_DEPTH);
  localparam int QUEUE_COUNT_W = $clog2(QUEUE_DEPTH + 1);
  localparam int ENTRY_W = 1 + CH_ADDR_W + ID_W;       // {write, addr, id}
  localparam int RING_BEATS = RD_FIFO_BEATS - 1;       // the head register holds one more
  localparam int RING_PTR_W = $clog2(RING_BEATS);
  localparam int RING_COUNT_W = $clog2(RING_BEATS + 1);
  localparam int CMD_CREDIT_W = $clog2(CMD_CREDITS + 1);
  localparam int WR_CREDIT_W = $clog2(WR_BEAT_CREDITS + 1);
  localparam int EXPECT_W = 8;                         // up to 67 reads of two beats

  // INPUT PIN REGISTERS
  // Credit and read-valid pulses that arrive during reset are dropped here.
  logic              cmd_credit_q;
  logic              wr_credit_q;
  logic              rd_valid_q;
  logic [ID_W-1:0]   rd_id_q;
  logic [BEAT_W-1:0] rd_data_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      cmd_credit_q <= 1'b0;
      wr_credit_q <= 1'b0;
      rd_valid_q <= 1'b0;
    end else begin
      cmd_credit_q <= cmd_credit;
      wr_credit_q <= wr_credit;
      rd_valid_q <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    rd_id_q <= rd_id;
    rd_data_q <= rd_data;
  end

  // COMMAND QUEUE
  logic [QUEUE_DEPTH-1:0][ENTRY_W-1:0] queue;
  logic [QUEUE_PTR_W-1:0]   queue_head;
  logic [QUEUE_PTR_W-1:0]   queue_tail;
  logic [QUEUE_COUNT_W-1:0] queue_count;
  logic [ENTRY_W-1:0]       wb_entry;
  logic [ENTRY_W-1:0]       tfetch_entry;
  logic [ENTRY_W-1:0]       fetch_entry;
  logic                     wb_take;
  logic                     tfetch_take;
  logic                     fetch_take;
  logic                     issue;

  assign wb_take = wb_valid & wb_ready;
  assign tfetch_take = tfetch_valid & fetch_ready;
  assign fetch_take = fetch_valid & fetch_ready;

  assign wb_entry = {1'b1, wb_addr, ID_W'(wb_slot)};
  assign tfetch_entry = {1'b0, tfetch_addr, tfetch_id};
  assign fetch_entry = {1'b0, fetch_addr, ID_W'(fetch_slot)};

  // Every source that is ready is written in the same cycle, in the order
  // write-back, table fetch, tracker fetch, so no source waits on another.
  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      case (QUEUE_PTR_W'(i) - queue_tail)
        QUEUE_PTR_W'(0): begin
          if (wb_take) begin
            queue[i] <= wb_entry;
          end else if (tfetch_take) begin
            queue[i] <= tfetch_entry;
          end else if (fetch_take) begin
            queue[i] <= fetch_entry;
          end
        end
        QUEUE_PTR_W'(1): begin
          if (wb_take && tfetch_take) begin
            queue[i] <= tfetch_entry;
          end else if (fetch_take && (wb_take || tfetch_take)) begin
            queue[i] <= fetch_entry;
          end
        end
        QUEUE_PTR_W'(2): begin
          if (wb_take && tfetch_take && fetch_take) begin
            queue[i] <= fetch_entry;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // COMMAND ISSUE
  // A write leaves only with two beat credits in hand, because beat 1 follows
  // beat 0 in the next cycle without a further check. Issue is formed from
  // flags registered a cycle ahead and a one-hot copy of the head pointer,
  // and every count it changes is formed for both of its values, so it only
  // selects in front of the registers.
  logic [ENTRY_W-1:0]      head_entry;
  logic [QUEUE_DEPTH-1:0]  queue_head_hot;
  logic                    head_write;
  logic                    queue_some;        // queue_count != 0
  logic                    cmd_credit_some;   // cmd_credits != 0
  logic                    write_room;        // two beat credits and no beat 1 pending
  logic                    staging_busy;
  logic                    beat1_pending;
  logic [CMD_CREDIT_W-1:0] cmd_credits;
  logic [WR_CREDIT_W-1:0]  wr_credits;

  always_comb begin
    head_write = 1'b0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      head_write = head_write | (queue_head_hot[i] & queue[i][ENTRY_W-1]);
    end
  end

  assign head_entry = queue[queue_head];
  assign issue = queue_some & cmd_credit_some & (~head_write | write_room);

  // Next state for both values of issue, indexed by it
  logic                    takes_any;
  logic [QUEUE_COUNT_W-1:0] queue_count_after_takes;
  logic [1:0][QUEUE_COUNT_W-1:0] queue_count_by;
  logic [1:0][CMD_CREDIT_W-1:0]  cmd_credits_by;
  logic [1:0][WR_CREDIT_W-1:0]   wr_credits_by;
  logic [1:0]              beat1_pending_by;
  logic [1:0]              wr_valid_by;
  logic                    staging_busy_next;
  logic [1:0]              wb_ready_by;
  logic [1:0]              fetch_ready_by;
  logic [1:0]              credits_out_by;
  logic [1:0]              cmd_some_by;
  logic [1:0]              write_room_by;

  assign queue_count_after_takes = queue_count
                                 + QUEUE_COUNT_W'(wb_take)
                                 + QUEUE_COUNT_W'(tfetch_take)
                                 + QUEUE_COUNT_W'(fetch_take);
  assign takes_any = wb_take | tfetch_take | fetch_take;
  assign staging_busy_next = (staging_busy & ~beat1_pending) | wb_take;

  always_comb begin
    for (int taken = 0; taken < 2; taken++) begin
      queue_count_by[taken] = queue_count_after_takes - QUEUE_COUNT_W'(taken);
      beat1_pending_by[taken] = (taken == 1) & head_write;
      wr_valid_by[taken] = beat1_pending_by[taken] | beat1_pending;
      cmd_credits_by[taken] = cmd_credits - CMD_CREDIT_W'(taken) + CMD_CREDIT_W'(cmd_credit_q);
      wr_credits_by[taken] = wr_credits - WR_CREDIT_W'(wr_valid_by[taken]) + WR_CREDIT_W'(wr_credit_q);
      wb_ready_by[taken] = ~staging_busy_next & (queue_count_by[taken] < QUEUE_COUNT_W'(QUEUE_DEPTH));
      fetch_ready_by[taken] = (queue_count_by[taken] + QUEUE_COUNT_W'(wb_ready_by[taken]))
                            <= QUEUE_COUNT_W'(QUEUE_DEPTH - 2);
      credits_out_by[taken] = (cmd_credits_by[taken] != CMD_CREDIT_W'(CMD_CREDITS))
                            | (wr_credits_by[taken] != WR_CREDIT_W'(WR_BEAT_CREDITS));
      cmd_some_by[taken] = cmd_credits_by[taken] != '0;
      write_room_by[taken] = (wr_credits_by[taken] >= WR_CREDIT_W'(2)) & ~beat1_pending_by[taken];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head <= '0;
      queue_head_hot <= QUEUE_DEPTH'(1);
      queue_tail <= '0;
      queue_count <= '0;
      queue_some <= 1'b0;
    end else begin
      queue_head <= queue_head + QUEUE_PTR_W'(issue);
      if (issue) begin
        queue_head_hot <= {queue_head_hot[QUEUE_DEPTH-2:0], queue_head_hot[QUEUE_DEPTH-1]};
      end
      queue_tail <= queue_tail
                  + QUEUE_PTR_W'(wb_take)
                  + QUEUE_PTR_W'(tfetch_take)
                  + QUEUE_PTR_W'(fetch_take);
      queue_count <= issue ? queue_count_by[1] : queue_count_by[0];
      queue_some <= issue ? (queue_count_by[1] != '0) : (queue_some | takes_any);
    end
  end

  // SOURCE READY
  // A raised wb_ready holds one queue entry and the staging for the write-back,
  // and fetch_ready leaves room for both fetch sources besides that entry.
  always_ff @(posedge clk) begin
    if (reset) begin
      wb_ready <= 1'b0;
      fetch_ready <= 1'b0;
      staging_busy <= 1'b0;
    end else begin
      wb_ready <= issue ? wb_ready_by[1] : wb_ready_by[0];
      fetch_ready <= issue ? fetch_ready_by[1] : fetch_ready_by[0];
      staging_busy <= staging_busy_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      {cmd_write, cmd_addr, cmd_id} <= head_entry;
    end
  end

  // WRITE STAGING
  // The low staging beat drives wr_data directly. Beat 0 goes out with its
  // command and beat 1 is shifted down behind it in the next cycle.
  logic [BEAT_W-1:0] staging_high;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat1_pending <= 1'b0;
      wr_valid <= 1'b0;
    end else begin
      beat1_pending <= issue ? beat1_pending_by[1] : beat1_pending_by[0];
      wr_valid <= issue ? wr_valid_by[1] : wr_valid_by[0];
    end
  end

  always_ff @(posedge clk) begin
    if (wb_take) begin
      wr_data <= wb_data[BEAT_W-1:0];
      staging_high <= wb_data[LINE_W-1:BEAT_W];
    end else if (beat1_pending) begin
      wr_data <= staging_high;
    end
  end

  // CREDIT COUNTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      cmd_credits <= CMD_CREDIT_W'(CMD_CREDITS);
      wr_credits <= WR_CREDIT_W'(WR_BEAT_CREDITS);
      cmd_credit_some <= 1'b1;
      write_room <= 1'b1;
    end else begin
      cmd_credits <= issue ? cmd_credits_by[1] : cmd_credits_by[0];
      wr_credits <= issue ? wr_credits_by[1] : wr_credits_by[0];
      cmd_credit_some <= issue ? cmd_some_by[1] : cmd_some_by[0];
      write_room <= issue ? write_room_by[1] : write_room_by[0];
    end
  end

  // EXPECTED READ BEATS
  // Reads are counted from the command pin register, a cycle after issue,
  // which is still before the first beat can arrive.
  logic [EXPECT_W-1:0] expected_beats;
  logic [EXPECT_W-1:0] expected_beats_next;

  assign expected_beats_next = expected_beats
                             + ((cmd_valid & ~cmd_write) ? EXPECT_W'(2) : '0)
                             - EXPECT_W'(rd_valid_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      expected_beats <= '0;
    end else begin
      expected_beats <= expected_beats_next;
    end
  end

  // READ FIFO
  // The head is a register of its own, so the fill and table outputs come
  // straight from flops, and the other beats wait in a small ring. Beats of
  // one id arrive in order and lines do not interleave on a port, so the beat
  // index is a parity bit that flips on every beat.
  logic [RING_BEATS-1:0][ID_W-1:0]   ring_id;
  logic [RING_BEATS-1:0]             ring_beat;
  logic [RING_BEATS-1:0][BEAT_W-1:0] ring_data;
  logic [RING_PTR_W-1:0]   ring_head;
  logic [RING_PTR_W-1:0]   ring_tail;
  logic [RING_COUNT_W-1:0] ring_count;
  logic                    beat_parity;
  logic                    head_valid;
  logic                    pop;
  logic                    head_free;
  logic                    head_from_ring;
  logic                    head_from_pin;
  logic                    ring_push;

  // The head loads whenever it is empty or popped. head_pop comes late from
  // the tracker's fill arbitration, so it only selects between the held head
  // and the fresh beat, formed ahead from the ring and the pin register.
  logic              fresh_valid;
  logic [ID_W-1:0]   fresh_id;

  assign pop = head_pop & head_valid;
  assign head_free = ~head_valid | head_pop;
  assign head_from_ring = head_free & (ring_count != '0);
  assign head_from_pin = head_free & (ring_count == '0) & rd_valid_q;
  assign ring_push = rd_valid_q & ~head_from_pin;

  function automatic logic [RING_PTR_W-1:0] ring_next(logic [RING_PTR_W-1:0] pointer);
    return (pointer == RING_PTR_W'(RING_BEATS - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // Three entries sit behind a two-bit pointer. They are indexed only by
  // in-range constants, so the unused pointer value reads entry 0 in the RTL
  // and the netlist alike.
  logic [ID_W-1:0]   ring_head_id;
  logic              ring_head_beat;
  logic [BEAT_W-1:0] ring_head_data;

  always_ff @(posedge clk) begin
    for (int i = 0; i < RING_BEATS; i++) begin
      if (ring_push && (ring_tail == RING_PTR_W'(i))) begin
        ring_id[i] <= rd_id_q;
        ring_beat[i] <= beat_parity;
        ring_data[i] <= rd_data_q;
      end
    end
  end

  always_comb begin
    ring_head_id = ring_id[0];
    ring_head_beat = ring_beat[0];
    ring_head_data = ring_data[0];
    for (int i = 1; i < RING_BEATS; i++) begin
      if (ring_head == RING_PTR_W'(i)) begin
        ring_head_id = ring_id[i];
        ring_head_beat = ring_beat[i];
        ring_head_data = ring_data[i];
      end
    end
  end

  assign fresh_valid = (ring_count != '0) | rd_valid_q;
  assign fresh_id = (ring_count != '0) ? ring_head_id : rd_id_q;

  always_ff @(posedge clk) begin
    if (head_free) begin
      if (ring_count != '0) begin
        head_id <= ring_head_id;
        head_beat <= ring_head_beat;
        head_data <= ring_head_data;
      end else begin
        head_id <= rd_id_q;
        head_beat <= beat_parity;
        head_data <= rd_data_q;
      end
    end
  end

  // The id's kind is kept in two flags of its own beside head_valid, so the
  // fill and table requests leave from flops.
  always_ff @(posedge clk) begin
    if (reset) begin
      head_fill <= 1'b0;
      head_table <= 1'b0;
    end else if (head_free) begin
      head_fill <= fresh_valid & ~fresh_id[ID_W-1];
      head_table <= fresh_valid & fresh_id[ID_W-1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_head <= '0;
      ring_tail <= '0;
      ring_count <= '0;
      head_valid <= 1'b0;
      beat_parity <= 1'b0;
      rd_credit <= 1'b0;
    end else begin
      if (head_from_ring) begin
        ring_head <= ring_next(ring_head);
      end
      if (ring_push) begin
        ring_tail <= ring_next(ring_tail);
      end
      ring_count <= ring_count + RING_COUNT_W'(ring_push) - RING_COUNT_W'(head_from_ring);
      head_valid <= ~head_free | fresh_valid;
      beat_parity <= beat_parity ^ rd_valid_q;
      rd_credit <= pop;
    end
  end

  // BUSY
  // Registered flags for the counters keep busy a plain OR of flops. The
  // output pulses are included so that none stays high when the clock stops.
  logic credits_out;
  logic reads_expected;

  always_ff @(posedge clk) begin
    if (reset) begin
      credits_out <= 1'b0;
      reads_expected <= 1'b0;
    end else begin
      credits_out <= issue ? credits_out_by[1] : credits_out_by[0];
      reads_expected <= expected_beats_next != '0;
    end
  end

  assign busy = (|queue_count)
              | staging_busy
              | beat1_pending
              | cmd_valid
              | wr_valid
              | credits_out
              | reads_expected
              | rd_valid_q
              | head_valid
              | (|ring_count)
              | rd_credit;

endmodule
