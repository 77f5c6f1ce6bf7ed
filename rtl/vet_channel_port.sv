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
  output logic                 head_valid,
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
  logic [QUEUE_COUNT_W-1:0] queue_count_next;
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

  assign queue_count_next = queue_count
                          + QUEUE_COUNT_W'(wb_take)
                          + QUEUE_COUNT_W'(tfetch_take)
                          + QUEUE_COUNT_W'(fetch_take)
                          - QUEUE_COUNT_W'(issue);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      queue_head <= queue_head + QUEUE_PTR_W'(issue);
      queue_tail <= queue_tail
                  + QUEUE_PTR_W'(wb_take)
                  + QUEUE_PTR_W'(tfetch_take)
                  + QUEUE_PTR_W'(fetch_take);
      queue_count <= queue_count_next;
    end
  end

  // SOURCE READY
  // A raised wb_ready holds one queue entry and the staging for the write-back,
  // and fetch_ready leaves room for both fetch sources besides that entry.
  logic staging_busy;
  logic staging_busy_next;
  logic beat1_pending;
  logic wb_ready_next;
  logic fetch_ready_next;

  assign staging_busy_next = (staging_busy & ~beat1_pending) | wb_take;
  assign wb_ready_next = ~staging_busy_next
                       & (queue_count_next < QUEUE_COUNT_W'(QUEUE_DEPTH));
  assign fetch_ready_next = (queue_count_next + QUEUE_COUNT_W'(wb_ready_next))
                          <= QUEUE_COUNT_W'(QUEUE_DEPTH - 2);

  always_ff @(posedge clk) begin
    if (reset) begin
      wb_ready <= 1'b0;
      fetch_ready <= 1'b0;
      staging_busy <= 1'b0;
    end else begin
      wb_ready <= wb_ready_next;
      fetch_ready <= fetch_ready_next;
      staging_busy <= staging_busy_next;
    end
  end

  // COMMAND ISSUE
  // A write leaves only with two beat credits in hand, because beat 1 follows
  // beat 0 in the next cycle without a further check.
  logic [ENTRY_W-1:0]      head_entry;
  logic                    head_write;
  logic [CMD_CREDIT_W-1:0] cmd_credits;
  logic [CMD_CREDIT_W-1:0] cmd_credits_next;
  logic [WR_CREDIT_W-1:0]  wr_credits;
  logic [WR_CREDIT_W-1:0]  wr_credits_next;
  logic                    write_room;

  assign head_entry = queue[queue_head];
  assign head_write = head_entry[ENTRY_W-1];
  assign write_room = (wr_credits >= WR_CREDIT_W'(2)) & ~beat1_pending;
  assign issue = (queue_count != '0)
               & (cmd_credits != '0)
               & (~head_write | write_room);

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
  logic              beat1_pending_next;
  logic              wr_valid_next;

  assign beat1_pending_next = issue & head_write;
  assign wr_valid_next = beat1_pending_next | beat1_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat1_pending <= 1'b0;
      wr_valid <= 1'b0;
    end else begin
      beat1_pending <= beat1_pending_next;
      wr_valid <= wr_valid_next;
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
  assign cmd_credits_next = cmd_credits - CMD_CREDIT_W'(issue) + CMD_CREDIT_W'(cmd_credit_q);
  assign wr_credits_next = wr_credits - WR_CREDIT_W'(wr_valid_next) + WR_CREDIT_W'(wr_credit_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      cmd_credits <= CMD_CREDIT_W'(CMD_CREDITS);
      wr_credits <= WR_CREDIT_W'(WR_BEAT_CREDITS);
    end else begin
      cmd_credits <= cmd_credits_next;
      wr_credits <= wr_credits_next;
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
  logic                    pop;
  logic                    head_free;
  logic                    head_from_ring;
  logic                    head_from_pin;
  logic                    ring_push;

  assign pop = head_pop & head_valid;
  assign head_free = ~head_valid | pop;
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

  always_ff @(posedge clk) begin
    if (head_from_ring) begin
      head_id <= ring_head_id;
      head_beat <= ring_head_beat;
      head_data <= ring_head_data;
    end else if (head_from_pin) begin
      head_id <= rd_id_q;
      head_beat <= beat_parity;
      head_data <= rd_data_q;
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
      head_valid <= ~head_free | head_from_ring | head_from_pin;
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
      credits_out <= (cmd_credits_next != CMD_CREDIT_W'(CMD_CREDITS))
                   | (wr_credits_next != WR_CREDIT_W'(WR_BEAT_CREDITS));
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
