// Router between the tracker, the lookup and the four channel ports.
module vet_router
  import vet_pkg::*;
#(
  parameter int SLOT_W = 6
) (
  input  logic                   clk,
  input  logic                   reset,

  // CHANNEL 0
  output logic                   ch0_cmd_valid,
  output logic                   ch0_cmd_write,
  output logic [CH_ADDR_W-1:0]   ch0_cmd_addr,
  output logic [ID_W-1:0]        ch0_cmd_id,
  input  logic                   ch0_cmd_credit,
  output logic                   ch0_wr_valid,
  output logic [BEAT_W-1:0]      ch0_wr_data,
  input  logic                   ch0_wr_credit,
  input  logic                   ch0_rd_valid,
  input  logic [ID_W-1:0]        ch0_rd_id,
  input  logic [BEAT_W-1:0]      ch0_rd_data,
  output logic                   ch0_rd_credit,

  // CHANNEL 1
  output logic                   ch1_cmd_valid,
  output logic                   ch1_cmd_write,
  output logic [CH_ADDR_W-1:0]   ch1_cmd_addr,
  output logic [ID_W-1:0]        ch1_cmd_id,
  input  logic                   ch1_cmd_credit,
  output logic                   ch1_wr_valid,
  output logic [BEAT_W-1:0]      ch1_wr_data,
  input  logic                   ch1_wr_credit,
  input  logic                   ch1_rd_valid,
  input  logic [ID_W-1:0]        ch1_rd_id,
  input  logic [BEAT_W-1:0]      ch1_rd_data,
  output logic                   ch1_rd_credit,

  // CHANNEL 2
  output logic                   ch2_cmd_valid,
  output logic                   ch2_cmd_write,
  output logic [CH_ADDR_W-1:0]   ch2_cmd_addr,
  output logic [ID_W-1:0]        ch2_cmd_id,
  input  logic                   ch2_cmd_credit,
  output logic                   ch2_wr_valid,
  output logic [BEAT_W-1:0]      ch2_wr_data,
  input  logic                   ch2_wr_credit,
  input  logic                   ch2_rd_valid,
  input  logic [ID_W-1:0]        ch2_rd_id,
  input  logic [BEAT_W-1:0]      ch2_rd_data,
  output logic                   ch2_rd_credit,

  // CHANNEL 3
  output logic                   ch3_cmd_valid,
  output logic                   ch3_cmd_write,
  output logic [CH_ADDR_W-1:0]   ch3_cmd_addr,
  output logic [ID_W-1:0]        ch3_cmd_id,
  input  logic                   ch3_cmd_credit,
  output logic                   ch3_wr_valid,
  output logic [BEAT_W-1:0]      ch3_wr_data,
  input  logic                   ch3_wr_credit,
  input  logic                   ch3_rd_valid,
  input  logic [ID_W-1:0]        ch3_rd_id,
  input  logic [BEAT_W-1:0]      ch3_rd_data,
  output logic                   ch3_rd_credit,

  // TRACKER FETCHES AND WRITE-BACKS
  input  logic                   tk_rt_fetch_valid,
  input  logic [SLOT_W-1:0]      tk_rt_fetch_slot,
  input  logic [LINE_ADDR_W-1:0] tk_rt_fetch_addr,
  output logic                   rt_tk_fetch_ready,
  output logic [3:0]             rt_tk_wb_ready,
  input  logic                   tk_rt_wb_valid,
  input  logic [SLOT_W-1:0]      tk_rt_wb_slot,
  input  logic [LINE_ADDR_W-1:0] tk_rt_wb_addr,
  input  logic [LINE_W-1:0]      tk_rt_wb_data,

  // FILLS TO THE LINE BUFFER
  output logic [3:0]             rt_tk_fill_valid,
  output logic [4*SLOT_W-1:0]    rt_tk_fill_slot,
  output logic [3:0]             rt_tk_fill_beat,
  output logic [4*BEAT_W-1:0]    rt_tk_fill_data,
  input  logic [3:0]             tk_rt_fill_ready,

  // TABLE FETCHES AND FILLS
  input  logic                   lk_rt_tfetch_valid,
  input  logic [ID_W-1:0]        lk_rt_tfetch_id,
  input  logic [LINE_ADDR_W-1:0] lk_rt_tfetch_addr,
  output logic                   rt_lk_tfetch_ready,
  output logic                   rt_lk_tfill_valid,
  output logic [ID_W-1:0]        rt_lk_tfill_id,
  output logic                   rt_lk_tfill_beat,
  output logic [BEAT_W-1:0]      rt_lk_tfill_data,

  output logic                   rt_busy
);

  localparam int PORTS = 4;

  // CHANNEL PINS AS ARRAYS
  logic [PORTS-1:0]                cmd_valid;
  logic [PORTS-1:0]                cmd_write;
  logic [PORTS-1:0][CH_ADDR_W-1:0] cmd_addr;
  logic [PORTS-1:0][ID_W-1:0]      cmd_id;
  logic [PORTS-1:0]                cmd_credit;
  logic [PORTS-1:0]                wr_valid;
  logic [PORTS-1:0][BEAT_W-1:0]    wr_data;
  logic [PORTS-1:0]                wr_credit;
  logic [PORTS-1:0]                rd_valid;
  logic [PORTS-1:0][ID_W-1:0]      rd_id;
  logic [PORTS-1:0][BEAT_W-1:0]    rd_data;
  logic [PORTS-1:0]                rd_credit;

  assign ch0_cmd_valid = cmd_valid[0];
  assign ch0_cmd_write = cmd_write[0];
  assign ch0_cmd_addr = cmd_addr[0];
  assign ch0_cmd_id = cmd_id[0];
  assign ch0_wr_valid = wr_valid[0];
  assign ch0_wr_data = wr_data[0];
  assign ch0_rd_credit = rd_credit[0];

  assign ch1_cmd_valid = cmd_valid[1];
  assign ch1_cmd_write = cmd_write[1];
  assign ch1_cmd_addr = cmd_addr[1];
  assign ch1_cmd_id = cmd_id[1];
  assign ch1_wr_valid = wr_valid[1];
  assign ch1_wr_data = wr_data[1];
  assign ch1_rd_credit = rd_credit[1];

  assign ch2_cmd_valid = cmd_valid[2];
  assign ch2_cmd_write = cmd_write[2];
  assign ch2_cmd_addr = cmd_addr[2];
  assign ch2_cmd_id = cmd_id[2];
  assign ch2_wr_valid = wr_valid[2];
  assign ch2_wr_data = wr_data[2];
  assign ch2_rd_credit = rd_credit[2];

  assign ch3_cmd_valid = cmd_valid[3];
  assign ch3_cmd_write = cmd_write[3];
  assign ch3_cmd_addr = cmd_addr[3];
  assign ch3_cmd_id = cmd_id[3];
  assign ch3_wr_valid = wr_valid[3];
  assign ch3_wr_data = wr_data[3];
  assign ch3_rd_credit = rd_credit[3];

  assign cmd_credit = {ch3_cmd_credit, ch2_cmd_credit, ch1_cmd_credit, ch0_cmd_credit};
  assign wr_credit = {ch3_wr_credit, ch2_wr_credit, ch1_wr_credit, ch0_wr_credit};
  assign rd_valid = {ch3_rd_valid, ch2_rd_valid, ch1_rd_valid, ch0_rd_valid};
  assign rd_id = {ch3_rd_id, ch2_rd_id, ch1_rd_id, ch0_rd_id};
  assign rd_data = {ch3_rd_data, ch2_rd_data, ch1_rd_data, ch0_rd_data};

  // STEERING BY CHANNEL GROUP
  logic [GROUP_W-1:0] fetch_group;
  logic [GROUP_W-1:0] wb_group;
  logic [GROUP_W-1:0] tfetch_group;
  logic [PORTS-1:0]   fetch_valid;
  logic [PORTS-1:0]   wb_valid;
  logic [PORTS-1:0]   tfetch_valid;
  logic [PORTS-1:0]   fetch_ready;
  logic [PORTS-1:0]   wb_ready;

  assign fetch_group = tk_rt_fetch_addr[LINE_ADDR_W-1 -: GROUP_W];
  assign wb_group = tk_rt_wb_addr[LINE_ADDR_W-1 -: GROUP_W];
  assign tfetch_group = lk_rt_tfetch_addr[LINE_ADDR_W-1 -: GROUP_W];

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      fetch_valid[p] = tk_rt_fetch_valid & (fetch_group == GROUP_W'(p));
      wb_valid[p] = tk_rt_wb_valid & (wb_group == GROUP_W'(p));
      tfetch_valid[p] = lk_rt_tfetch_valid & (tfetch_group == GROUP_W'(p));
    end
  end

  assign rt_tk_fetch_ready = fetch_ready[fetch_group];
  assign rt_lk_tfetch_ready = fetch_ready[tfetch_group];
  assign rt_tk_wb_ready = wb_ready;

  // CHANNEL PORTS
  logic [PORTS-1:0]             head_valid;
  logic [PORTS-1:0][ID_W-1:0]   head_id;
  logic [PORTS-1:0]             head_beat;
  logic [PORTS-1:0][BEAT_W-1:0] head_data;
  logic [PORTS-1:0]             head_pop;
  logic [PORTS-1:0]             port_busy;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    vet_channel_port #(
      .SLOT_W (SLOT_W)
    ) u_port (
      .clk          (clk),
      .reset        (reset),
      .cmd_valid    (cmd_valid[p]),
      .cmd_write    (cmd_write[p]),
      .cmd_addr     (cmd_addr[p]),
      .cmd_id       (cmd_id[p]),
      .cmd_credit   (cmd_credit[p]),
      .wr_valid     (wr_valid[p]),
      .wr_data      (wr_data[p]),
      .wr_credit    (wr_credit[p]),
      .rd_valid     (rd_valid[p]),
      .rd_id        (rd_id[p]),
      .rd_data      (rd_data[p]),
      .rd_credit    (rd_credit[p]),
      .fetch_valid  (fetch_valid[p]),
      .fetch_slot   (tk_rt_fetch_slot),
      .fetch_addr   (tk_rt_fetch_addr[CH_ADDR_W-1:0]),
      .tfetch_valid (tfetch_valid[p]),
      .tfetch_id    (lk_rt_tfetch_id),
      .tfetch_addr  (lk_rt_tfetch_addr[CH_ADDR_W-1:0]),
      .fetch_ready  (fetch_ready[p]),
      .wb_valid     (wb_valid[p]),
      .wb_slot      (tk_rt_wb_slot),
      .wb_addr      (tk_rt_wb_addr[CH_ADDR_W-1:0]),
      .wb_data      (tk_rt_wb_data),
      .wb_ready     (wb_ready[p]),
      .head_valid   (head_valid[p]),
      .head_id      (head_id[p]),
      .head_beat    (head_beat[p]),
      .head_data    (head_data[p]),
      .head_pop     (head_pop[p]),
      .busy         (port_busy[p])
    );
  end

  // FILLS TO THE LINE BUFFER
  // Table identifiers (64 to 66) are the only ones with the top bit set.
  logic [PORTS-1:0] table_head;
  logic [PORTS-1:0] table_grant;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      table_head[p] = head_valid[p] & head_id[p][ID_W-1];
      rt_tk_fill_valid[p] = head_valid[p] & ~head_id[p][ID_W-1];
      rt_tk_fill_slot[p*SLOT_W +: SLOT_W] = head_id[p][SLOT_W-1:0];
      rt_tk_fill_beat[p] = head_beat[p];
      rt_tk_fill_data[p*BEAT_W +: BEAT_W] = head_data[p];
      head_pop[p] = (rt_tk_fill_valid[p] & tk_rt_fill_ready[p]) | table_grant[p];
    end
  end

  // TABLE BEAT ARBITER
  logic [$clog2(PORTS)-1:0] table_turn;      // port searched first
  logic [$clog2(PORTS)-1:0] table_winner;
  logic [$clog2(PORTS)-1:0] candidate;
  logic                     table_any;

  // The nearest waiting port at or after table_turn wins
  always_comb begin
    table_any = 1'b0;
    table_winner = table_turn;
    for (int k = PORTS - 1; k >= 0; k--) begin
      candidate = table_turn + k[$clog2(PORTS)-1:0];
      if (table_head[candidate]) begin
        table_any = 1'b1;
        table_winner = candidate;
      end
    end
    table_grant = '0;
    table_grant[table_winner] = table_any;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      table_turn <= '0;
      rt_lk_tfill_valid <= 1'b0;
    end else begin
      if (table_any) begin
        table_turn <= table_winner + 1'b1;
      end
      rt_lk_tfill_valid <= table_any;
    end
  end

  always_ff @(posedge clk) begin
    if (table_any) begin
      rt_lk_tfill_id <= head_id[table_winner];
      rt_lk_tfill_beat <= head_beat[table_winner];
      rt_lk_tfill_data <= head_data[table_winner];
    end
  end

  // BUSY
  assign rt_busy = (|port_busy) | rt_lk_tfill_valid;

endmodule
