// Response FIFO between the tracker and the response port.
module vet_response_queue
  import vet_pkg::*;
(
  input  logic              clk,
  input  logic              reset,

  // TRACKER SIDE
  input  logic              tk_rsp_valid,
  input  logic [TAG_W-1:0]  tk_rsp_tag,
  input  logic [WORD_W-1:0] tk_rsp_data,
  output logic              lk_rsp_credit,

  // RESPONSE PORT
  output logic              rsp_valid,
  input  logic              rsp_ready,
  output logic [TAG_W-1:0]  rsp_tag,
  output logic [WORD_W-1:0] rsp_check,

  output logic              busy
);

  localparam int DEPTH = RSP_FIFO_DEPTH;
  localparam int PTR_W = $clog2(DEPTH);
  localparam int ENTRY_W = TAG_W + WORD_W;

  // ARRIVAL REGISTER
  // One registered hop from the tracker, next to the west edge
  logic               arrive_valid;
  logic [ENTRY_W-1:0] arrive_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      arrive_valid <= 1'b0;
    end else begin
      arrive_valid <= tk_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (tk_rsp_valid) begin
      arrive_entry <= {tk_rsp_tag, tk_rsp_data};
    end
  end

  // FIFO
  // Sixteen entries hold every response the tracker has credit for, so no
  // full check is needed on the push side.
  logic [ENTRY_W-1:0] fifo [DEPTH];
  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   read_ptr;
  logic [PTR_W:0]     fill_count;
  logic               fifo_nonempty;
  logic [ENTRY_W-1:0] fifo_head;

  assign fifo_nonempty = fill_count != '0;
  assign fifo_head = fifo[read_ptr];

  always_ff @(posedge clk) begin
    if (arrive_valid) begin
      fifo[write_ptr] <= arrive_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_ptr <= '0;
    end else if (arrive_valid) begin
      write_ptr <= write_ptr + 1'b1;
    end
  end

  // rsp_pending is a copy of rsp_valid for the logic inside, so the port's
  // flop drives the pin alone.
  logic               rsp_pending;

  // NEXT STATE FOR BOTH VALUES OF RSP_READY
  // rsp_ready arrives late from the port, so the read side's next state is
  // formed for both of its values, reset included, and rsp_ready is only the
  // select of one mux in front of each register.
  logic               ready_pop;
  logic               wait_pop;
  logic [PTR_W-1:0]   ready_read_ptr;
  logic [PTR_W-1:0]   wait_read_ptr;
  logic [PTR_W:0]     ready_fill_count;
  logic [PTR_W:0]     wait_fill_count;
  logic               ready_rsp_valid;
  logic               wait_rsp_valid;
  logic [ENTRY_W-1:0] wait_entry;
  logic               ready_credit;

  // With rsp_ready high the response register always loads, with it low only
  // when it is empty.
  assign ready_pop = fifo_nonempty;
  assign wait_pop = fifo_nonempty & ~rsp_pending;

  always_comb begin
    ready_read_ptr = read_ptr + PTR_W'(ready_pop);
    wait_read_ptr = read_ptr + PTR_W'(wait_pop);
    ready_fill_count = fill_count + (PTR_W + 1)'(arrive_valid) - (PTR_W + 1)'(ready_pop);
    wait_fill_count = fill_count + (PTR_W + 1)'(arrive_valid) - (PTR_W + 1)'(wait_pop);
    ready_rsp_valid = fifo_nonempty;
    wait_rsp_valid = rsp_pending | fifo_nonempty;
    ready_credit = rsp_pending;
    if (reset) begin
      ready_read_ptr = '0;
      wait_read_ptr = '0;
      ready_fill_count = '0;
      wait_fill_count = '0;
      ready_rsp_valid = 1'b0;
      wait_rsp_valid = 1'b0;
      ready_credit = 1'b0;
    end
  end

  assign wait_entry = rsp_pending ? {rsp_tag, rsp_check} : fifo_head;

  // RESPONSE REGISTER AND READ SIDE
  always_ff @(posedge clk) begin
    read_ptr <= rsp_ready ? ready_read_ptr : wait_read_ptr;
    fill_count <= rsp_ready ? ready_fill_count : wait_fill_count;
    rsp_valid <= rsp_ready ? ready_rsp_valid : wait_rsp_valid;
    rsp_pending <= rsp_ready ? ready_rsp_valid : wait_rsp_valid;
    {rsp_tag, rsp_check} <= rsp_ready ? fifo_head : wait_entry;
    lk_rsp_credit <= rsp_ready & ready_credit;
  end

  assign busy = arrive_valid | fifo_nonempty | rsp_pending | lk_rsp_credit;

endmodule
