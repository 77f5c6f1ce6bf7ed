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
  logic               out_load;
  logic               pop;

  assign fifo_nonempty = fill_count != '0;

  always_ff @(posedge clk) begin
    if (arrive_valid) begin
      fifo[write_ptr] <= arrive_entry;
    end
  end

  // Output register load
  // rsp_ready selects between holding and loading and feeds nothing deeper.
  assign out_load = rsp_ready | ~rsp_valid;
  assign pop = out_load & fifo_nonempty;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_ptr <= '0;
      read_ptr <= '0;
      fill_count <= '0;
    end else begin
      if (arrive_valid) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      fill_count <= fill_count + {{PTR_W{1'b0}}, arrive_valid} - {{PTR_W{1'b0}}, pop};
    end
  end

  // RESPONSE REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid <= 1'b0;
    end else if (out_load) begin
      rsp_valid <= fifo_nonempty;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      {rsp_tag, rsp_check} <= fifo[read_ptr];
    end
  end

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    if (reset) begin
      lk_rsp_credit <= 1'b0;
    end else begin
      lk_rsp_credit <= rsp_valid & rsp_ready;
    end
  end

  assign busy = arrive_valid | fifo_nonempty | rsp_valid | lk_rsp_credit;

endmodule
