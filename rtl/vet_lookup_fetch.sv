// Remap table fetches: command register toward the router and fill word capture.
module vet_lookup_fetch
  import vet_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  input  logic [CH_ADDR_W-1:0]   cfg_table_base,
  input  logic [GROUP_W-1:0]     cfg_table_group,

  // REQUESTERS, HIGHEST PRIORITY FIRST
  input  logic                   demand_request,
  input  logic [DPN_W-1:0]       demand_dpn,
  output logic                   demand_grant,
  input  logic                   probe_request,
  input  logic [DPN_W-1:0]       probe_dpn,
  output logic                   probe_grant,
  input  logic                   prefetch_request,
  input  logic [DPN_W-1:0]       prefetch_dpn,
  output logic                   prefetch_grant,

  // ROUTER
  output logic                   lk_rt_tfetch_valid,
  output logic [ID_W-1:0]        lk_rt_tfetch_id,
  output logic [LINE_ADDR_W-1:0] lk_rt_tfetch_addr,
  input  logic                   rt_lk_tfetch_ready,
  input  logic                   rt_lk_tfill_valid,
  input  logic [ID_W-1:0]        rt_lk_tfill_id,
  input  logic                   rt_lk_tfill_beat,
  input  logic [BEAT_W-1:0]      rt_lk_tfill_data,

  // FILL WORDS
  output logic                   demand_fill,
  output logic                   probe_fill,
  output logic                   prefetch_fill,
  output logic [WORD_W-1:0]      fill_word,

  output logic [2:0]             outstanding    // demand, prefetch, probe
);

  // REQUEST SELECT
  // An id is reused only after beat 1 of its previous line has arrived,
  // so a late fill of an abandoned fetch is never taken for a new one.
  logic             slot_free;
  logic             demand_pick;
  logic             probe_pick;
  logic             prefetch_pick;
  logic [ID_W-1:0]  pick_id;
  logic [DPN_W-4:0] pick_line;     // DPN[32:3], the table line offset

  assign slot_free = ~lk_rt_tfetch_valid | rt_lk_tfetch_ready;
  assign demand_pick = demand_request & ~outstanding[0];
  assign probe_pick = probe_request & ~outstanding[2] & ~demand_pick;
  assign prefetch_pick = prefetch_request & ~outstanding[1] & ~demand_pick & ~probe_pick;

  always_comb begin
    pick_id = ID_TABLE_PREFETCH;
    pick_line = prefetch_dpn[DPN_W-1:3];
    if (demand_pick) begin
      pick_id = ID_TABLE_DEMAND;
      pick_line = demand_dpn[DPN_W-1:3];
    end else if (probe_pick) begin
      pick_id = ID_TABLE_PROBE;
      pick_line = probe_dpn[DPN_W-1:3];
    end
  end

  assign demand_grant = slot_free & demand_pick;
  assign probe_grant = slot_free & probe_pick;
  assign prefetch_grant = slot_free & prefetch_pick;

  // COMMAND REGISTER
  // Table line = base + DPN[32:3], modulo 2^38, on the table's group.
  logic [CH_ADDR_W-1:0] table_line;

  assign table_line = cfg_table_base + {{(CH_ADDR_W - DPN_W + 3){1'b0}}, pick_line};

  always_ff @(posedge clk) begin
    if (reset) begin
      lk_rt_tfetch_valid <= 1'b0;
    end else if (slot_free) begin
      lk_rt_tfetch_valid <= demand_pick | probe_pick | prefetch_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_free) begin
      lk_rt_tfetch_id <= pick_id;
      lk_rt_tfetch_addr <= {cfg_table_group, table_line};
    end
  end

  // FILLS
  logic       fill_demand_id;
  logic       fill_prefetch_id;
  logic       fill_probe_id;
  logic [1:0] fill_word_sel;

  assign fill_demand_id = rt_lk_tfill_valid & (rt_lk_tfill_id == ID_TABLE_DEMAND);
  assign fill_prefetch_id = rt_lk_tfill_valid & (rt_lk_tfill_id == ID_TABLE_PREFETCH);
  assign fill_probe_id = rt_lk_tfill_valid & (rt_lk_tfill_id == ID_TABLE_PROBE);

  always_comb begin
    fill_word_sel = demand_dpn[1:0];
    if (fill_prefetch_id) begin
      fill_word_sel = prefetch_dpn[1:0];
    end else if (fill_probe_id) begin
      fill_word_sel = probe_dpn[1:0];
    end
  end

  assign fill_word = rt_lk_tfill_data[WORD_W*fill_word_sel +: WORD_W];
  assign demand_fill = fill_demand_id & (rt_lk_tfill_beat == demand_dpn[2]);
  assign prefetch_fill = fill_prefetch_id & (rt_lk_tfill_beat == prefetch_dpn[2]);
  assign probe_fill = fill_probe_id & (rt_lk_tfill_beat == probe_dpn[2]);

  // OUTSTANDING IDS
  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= '0;
    end else begin
      if (demand_grant) begin
        outstanding[0] <= 1'b1;
      end else if (fill_demand_id & rt_lk_tfill_beat) begin
        outstanding[0] <= 1'b0;
      end
      if (prefetch_grant) begin
        outstanding[1] <= 1'b1;
      end else if (fill_prefetch_id & rt_lk_tfill_beat) begin
        outstanding[1] <= 1'b0;
      end
      if (probe_grant) begin
        outstanding[2] <= 1'b1;
      end else if (fill_probe_id & rt_lk_tfill_beat) begin
        outstanding[2] <= 1'b0;
      end
    end
  end

endmodule
