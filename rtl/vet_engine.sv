// Virtualized-ECC translation engine of one HBM channel.
module vet_engine #(
  parameter int TRACKER_SLOTS = 64
) (
  // CLOCKS AND RESETS
  input  logic         clk_core,
  input  logic         clk_ring,
  input  logic         clk_scan,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,

  // SCAN AND TEST
  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,        // chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  // REQUEST
  input  logic         req_valid,
  output logic         req_ready,
  input  logic         req_write,
  input  logic [47:0]  req_addr,
  input  logic [9:0]   req_tag,
  input  logic [63:0]  req_check,

  // RESPONSE
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [9:0]   rsp_tag,
  output logic [63:0]  rsp_check,

  // CHANNEL 0
  output logic         ch0_cmd_valid,
  output logic         ch0_cmd_write,
  output logic [37:0]  ch0_cmd_addr,
  output logic [6:0]   ch0_cmd_id,
  input  logic         ch0_cmd_credit,
  output logic         ch0_wr_valid,
  output logic [255:0] ch0_wr_data,
  input  logic         ch0_wr_credit,
  input  logic         ch0_rd_valid,
  input  logic [6:0]   ch0_rd_id,
  input  logic [255:0] ch0_rd_data,
  output logic         ch0_rd_credit,

  // CHANNEL 1
  output logic         ch1_cmd_valid,
  output logic         ch1_cmd_write,
  output logic [37:0]  ch1_cmd_addr,
  output logic [6:0]   ch1_cmd_id,
  input  logic         ch1_cmd_credit,
  output logic         ch1_wr_valid,
  output logic [255:0] ch1_wr_data,
  input  logic         ch1_wr_credit,
  input  logic         ch1_rd_valid,
  input  logic [6:0]   ch1_rd_id,
  input  logic [255:0] ch1_rd_data,
  output logic         ch1_rd_credit,

  // CHANNEL 2
  output logic         ch2_cmd_valid,
  output logic         ch2_cmd_write,
  output logic [37:0]  ch2_cmd_addr,
  output logic [6:0]   ch2_cmd_id,
  input  logic         ch2_cmd_credit,
  output logic         ch2_wr_valid,
  output logic [255:0] ch2_wr_data,
  input  logic         ch2_wr_credit,
  input  logic         ch2_rd_valid,
  input  logic [6:0]   ch2_rd_id,
  input  logic [255:0] ch2_rd_data,
  output logic         ch2_rd_credit,

  // CHANNEL 3
  output logic         ch3_cmd_valid,
  output logic         ch3_cmd_write,
  output logic [37:0]  ch3_cmd_addr,
  output logic [6:0]   ch3_cmd_id,
  input  logic         ch3_cmd_credit,
  output logic         ch3_wr_valid,
  output logic [255:0] ch3_wr_data,
  input  logic         ch3_wr_credit,
  input  logic         ch3_rd_valid,
  input  logic [6:0]   ch3_rd_id,
  input  logic [255:0] ch3_rd_data,
  output logic         ch3_rd_credit,

  // REGISTER RING
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data
);

  import vet_pkg::*;

  localparam int SLOT_W = $clog2(TRACKER_SLOTS);

  // CLOCKS AND RESETS
  logic       clk_core_free;
  logic       clk_ring_free;
  logic       gclk_lookup;
  logic       gclk_tracker;
  logic       gclk_buffer;
  logic       gclk_control;
  logic       core_reset;
  logic       ring_reset;
  logic [3:0] region_busy;      // lookup, tracker, buffer, control
  logic [3:0] region_wake;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] region_stay;      // enable flop inputs without the reset
  logic [3:0] region_on;        // enable flop outputs: the gate passes the next edge
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:0] cfg_idle_cycles;

  vet_clocking u_clocking (
    .clk_core        (clk_core),
    .clk_ring        (clk_ring),
    .clk_scan        (clk_scan),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .core_rst_n      (core_rst_n),
    .ring_rst_n      (ring_rst_n),
    .region_busy     (region_busy),
    .region_wake     (region_wake),
    .cfg_idle_cycles (cfg_idle_cycles),
    .region_stay     (region_stay),
    .region_on       (region_on),
    .clk_core_free   (clk_core_free),
    .clk_ring_free   (clk_ring_free),
    .gclk_lookup     (gclk_lookup),
    .gclk_tracker    (gclk_tracker),
    .gclk_buffer     (gclk_buffer),
    .gclk_control    (gclk_control),
    .core_reset      (core_reset),
    .ring_reset      (ring_reset)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // LOOKUP TO TRACKER
  logic                   lk_tk_valid;
  logic [1:0]             lk_tk_op;
  logic                   lk_tk_seq;
  logic                   lk_tk_unmapped;
  logic [LINE_ADDR_W-1:0] lk_tk_addr;
  logic [2:0]             lk_tk_word;
  logic [TAG_W-1:0]       lk_tk_tag;
  logic [WORD_W-1:0]      lk_tk_data;
  logic                   tk_lk_ready;

  // TRACKER TO RESPONSE QUEUE
  logic                   tk_rsp_valid;
  logic [TAG_W-1:0]       tk_rsp_tag;
  logic [WORD_W-1:0]      tk_rsp_data;
  logic                   lk_rsp_credit;

  // TRACKER TO ROUTER
  logic                   tk_rt_fetch_valid;
  logic [SLOT_W-1:0]      tk_rt_fetch_slot;
  logic [LINE_ADDR_W-1:0] tk_rt_fetch_addr;
  logic                   rt_tk_fetch_ready;
  logic [3:0]             rt_tk_wb_ready;
  logic                   tk_rt_wb_valid;
  logic [SLOT_W-1:0]      tk_rt_wb_slot;
  logic [LINE_ADDR_W-1:0] tk_rt_wb_addr;
  logic [LINE_W-1:0]      tk_rt_wb_data;

  // ROUTER TO LINE BUFFER, ONE FIFO HEAD PER PORT
  logic [3:0]             rt_tk_fill_valid;
  logic [4*SLOT_W-1:0]    rt_tk_fill_slot;
  logic [3:0]             rt_tk_fill_beat;
  logic [4*BEAT_W-1:0]    rt_tk_fill_data;
  logic [3:0]             tk_rt_fill_ready;

  // LINE BUFFER PORTS, DRIVEN BY THE TRACKER
  logic [7:0]             lb_wr_en;
  logic [8*6-1:0]         lb_wr_addr;
  logic [8*WORD_W-1:0]    lb_wr_data;
  logic [8*WORD_W-1:0]    lb_wr_mask;
  logic [7:0]             lb_rd_en;
  logic [8*6-1:0]         lb_rd_addr;
  logic [8*WORD_W-1:0]    lb_rd_data;

  // TABLE FETCHES BETWEEN LOOKUP AND ROUTER
  logic                   lk_rt_tfetch_valid;
  logic [ID_W-1:0]        lk_rt_tfetch_id;
  logic [LINE_ADDR_W-1:0] lk_rt_tfetch_addr;
  logic                   rt_lk_tfetch_ready;
  logic                   rt_lk_tfill_valid;
  logic [ID_W-1:0]        rt_lk_tfill_id;
  logic                   rt_lk_tfill_beat;
  logic [BEAT_W-1:0]      rt_lk_tfill_data;

  // LOCK TABLE
  logic [DPN_W-1:0]       lk_lt_e1_dpn;
  logic                   lt_lk_e2_copying;
  logic                   lt_any_copying;
  logic                   lt_lk_copy_start;
  logic                   lt_busy;
  logic                   rg_lt_insert_valid;
  logic [DPN_W-1:0]       rg_lt_insert_dpn;
  logic [GROUP_W-1:0]     rg_lt_insert_group;
  logic [CPN_W-1:0]       rg_lt_insert_cpn;
  logic                   lt_rg_full;
  logic [5:0]             lt_count;
  logic                   lt_sq_head_valid;
  logic                   lt_sq_head_copying;
  logic [DPN_W-1:0]       lt_sq_head_dpn;
  logic [GROUP_W-1:0]     lt_sq_head_group;
  logic [CPN_W-1:0]       lt_sq_head_cpn;
  logic                   sq_lt_start;
  logic                   sq_lt_free;

  // SEQUENCER AND LOOKUP
  logic                   sq_lk_op_valid;
  logic [1:0]             sq_lk_op_op;
  logic [LINE_ADDR_W-1:0] sq_lk_op_addr;
  logic [2:0]             sq_lk_op_word;
  logic [WORD_W-1:0]      sq_lk_op_data;
  logic                   lk_sq_op_ready;
  logic                   sq_lk_probe_valid;
  logic [DPN_W-1:0]       sq_lk_probe_dpn;
  logic                   lk_sq_probe_ready;
  logic                   lk_sq_probe_done;
  logic [WORD_W-1:0]      lk_sq_probe_entry;
  logic                   sq_lk_update_valid;
  logic [DPN_W-1:0]       sq_lk_update_dpn;
  logic [WORD_W-1:0]      sq_lk_update_entry;
  logic                   lk_sq_update_ready;
  logic                   lk_sq_table_idle;
  logic                   lk_sq_prior_clear;
  logic                   tk_sq_done;

  // CONFIGURATION AND STATUS
  logic [CH_ADDR_W-1:0]   cfg_table_base;
  logic [GROUP_W-1:0]     cfg_table_group;
  logic                   cfg_table_changed;
  logic [15:0]            lk_unmapped_count;

  // BUSY AND WAKE
  logic                   lk_busy;
  logic                   lk_wake;
  logic                   tk_busy;
  logic                   rt_busy;
  logic                   ct_busy;
  logic                   ct_wake;

  // LOOKUP REGION
  vet_lookup u_lookup (
    .clk                 (gclk_lookup),
    .clk_free            (clk_core_free),
    .clk_on              (region_on[0]),
    .reset               (core_reset),
    .req_valid           (req_valid),
    .req_ready           (req_ready),
    .req_write           (req_write),
    .req_addr            (req_addr),
    .req_tag             (req_tag),
    .req_check           (req_check),
    .rsp_valid           (rsp_valid),
    .rsp_ready           (rsp_ready),
    .rsp_tag             (rsp_tag),
    .rsp_check           (rsp_check),
    .cfg_table_base      (cfg_table_base),
    .cfg_table_group     (cfg_table_group),
    .cfg_table_changed   (cfg_table_changed),
    .lk_tk_valid         (lk_tk_valid),
    .lk_tk_op            (lk_tk_op),
    .lk_tk_seq           (lk_tk_seq),
    .lk_tk_unmapped      (lk_tk_unmapped),
    .lk_tk_addr          (lk_tk_addr),
    .lk_tk_word          (lk_tk_word),
    .lk_tk_tag           (lk_tk_tag),
    .lk_tk_data          (lk_tk_data),
    .tk_lk_ready         (tk_lk_ready),
    .tk_rsp_valid        (tk_rsp_valid),
    .tk_rsp_tag          (tk_rsp_tag),
    .tk_rsp_data         (tk_rsp_data),
    .lk_rsp_credit       (lk_rsp_credit),
    .lk_rt_tfetch_valid  (lk_rt_tfetch_valid),
    .lk_rt_tfetch_id     (lk_rt_tfetch_id),
    .lk_rt_tfetch_addr   (lk_rt_tfetch_addr),
    .rt_lk_tfetch_ready  (rt_lk_tfetch_ready),
    .rt_lk_tfill_valid   (rt_lk_tfill_valid),
    .rt_lk_tfill_id      (rt_lk_tfill_id),
    .rt_lk_tfill_beat    (rt_lk_tfill_beat),
    .rt_lk_tfill_data    (rt_lk_tfill_data),
    .lk_lt_e1_dpn        (lk_lt_e1_dpn),
    .lt_lk_e2_copying    (lt_lk_e2_copying),
    .lt_any_copying      (lt_any_copying),
    .lt_lk_copy_start    (lt_lk_copy_start),
    .lt_lk_head_dpn      (lt_sq_head_dpn),
    .sq_lk_op_valid      (sq_lk_op_valid),
    .sq_lk_op_op         (sq_lk_op_op),
    .sq_lk_op_addr       (sq_lk_op_addr),
    .sq_lk_op_word       (sq_lk_op_word),
    .sq_lk_op_data       (sq_lk_op_data),
    .lk_sq_op_ready      (lk_sq_op_ready),
    .sq_lk_probe_valid   (sq_lk_probe_valid),
    .sq_lk_probe_dpn     (sq_lk_probe_dpn),
    .lk_sq_probe_ready   (lk_sq_probe_ready),
    .lk_sq_probe_done    (lk_sq_probe_done),
    .lk_sq_probe_entry   (lk_sq_probe_entry),
    .sq_lk_update_valid  (sq_lk_update_valid),
    .sq_lk_update_dpn    (sq_lk_update_dpn),
    .sq_lk_update_entry  (sq_lk_update_entry),
    .lk_sq_update_ready  (lk_sq_update_ready),
    .lk_sq_table_idle    (lk_sq_table_idle),
    .lk_sq_prior_clear   (lk_sq_prior_clear),
    .lk_unmapped_count   (lk_unmapped_count),
    .lk_stay_on          (region_stay[0]),
    .lk_busy             (lk_busy),
    .lk_wake             (lk_wake)
  );

  vet_lock_table u_lock_table (
    .clk                 (gclk_lookup),
    .reset               (core_reset),
    .lk_lt_e1_dpn        (lk_lt_e1_dpn),
    .lt_lk_e2_copying    (lt_lk_e2_copying),
    .lt_any_copying      (lt_any_copying),
    .lt_lk_copy_start    (lt_lk_copy_start),
    .rg_lt_insert_valid  (rg_lt_insert_valid),
    .rg_lt_insert_dpn    (rg_lt_insert_dpn),
    .rg_lt_insert_group  (rg_lt_insert_group),
    .rg_lt_insert_cpn    (rg_lt_insert_cpn),
    .lt_rg_full          (lt_rg_full),
    .lt_count            (lt_count),
    .lt_sq_head_valid    (lt_sq_head_valid),
    .lt_sq_head_copying  (lt_sq_head_copying),
    .lt_sq_head_dpn      (lt_sq_head_dpn),
    .lt_sq_head_group    (lt_sq_head_group),
    .lt_sq_head_cpn      (lt_sq_head_cpn),
    .sq_lt_start         (sq_lt_start),
    .sq_lt_free          (sq_lt_free),
    .lt_busy             (lt_busy)
  );

  // TRACKER REGION
  vet_tracker #(
    .TRACKER_SLOTS (TRACKER_SLOTS)
  ) u_tracker (
    .clk                 (gclk_tracker),
    .reset               (core_reset),
    .lk_tk_valid         (lk_tk_valid),
    .lk_tk_op            (lk_tk_op),
    .lk_tk_seq           (lk_tk_seq),
    .lk_tk_unmapped      (lk_tk_unmapped),
    .lk_tk_addr          (lk_tk_addr),
    .lk_tk_word          (lk_tk_word),
    .lk_tk_tag           (lk_tk_tag),
    .lk_tk_data          (lk_tk_data),
    .tk_lk_ready         (tk_lk_ready),
    .tk_rsp_valid        (tk_rsp_valid),
    .tk_rsp_tag          (tk_rsp_tag),
    .tk_rsp_data         (tk_rsp_data),
    .lk_rsp_credit       (lk_rsp_credit),
    .tk_rt_fetch_valid   (tk_rt_fetch_valid),
    .tk_rt_fetch_slot    (tk_rt_fetch_slot),
    .tk_rt_fetch_addr    (tk_rt_fetch_addr),
    .rt_tk_fetch_ready   (rt_tk_fetch_ready),
    .rt_tk_wb_ready      (rt_tk_wb_ready),
    .tk_rt_wb_valid      (tk_rt_wb_valid),
    .tk_rt_wb_slot       (tk_rt_wb_slot),
    .tk_rt_wb_addr       (tk_rt_wb_addr),
    .tk_rt_wb_data       (tk_rt_wb_data),
    .rt_tk_fill_valid    (rt_tk_fill_valid),
    .rt_tk_fill_slot     (rt_tk_fill_slot),
    .rt_tk_fill_beat     (rt_tk_fill_beat),
    .rt_tk_fill_data     (rt_tk_fill_data),
    .tk_rt_fill_ready    (tk_rt_fill_ready),
    .lb_wr_en            (lb_wr_en),
    .lb_wr_addr          (lb_wr_addr),
    .lb_wr_data          (lb_wr_data),
    .lb_wr_mask          (lb_wr_mask),
    .lb_rd_en            (lb_rd_en),
    .lb_rd_addr          (lb_rd_addr),
    .lb_rd_data          (lb_rd_data),
    .tk_sq_done          (tk_sq_done),
    .tk_busy             (tk_busy)
  );

  // BUFFER REGION
  vet_line_buffer u_line_buffer (
    .clk                 (gclk_buffer),
    .wr_en               (lb_wr_en),
    .wr_addr             (lb_wr_addr),
    .wr_data             (lb_wr_data),
    .wr_mask             (lb_wr_mask),
    .rd_en               (lb_rd_en),
    .rd_addr             (lb_rd_addr),
    .rd_data             (lb_rd_data)
  );

  vet_router #(
    .SLOT_W (SLOT_W)
  ) u_router (
    .clk                 (gclk_buffer),
    .reset               (core_reset),
    .ch0_cmd_valid       (ch0_cmd_valid),
    .ch0_cmd_write       (ch0_cmd_write),
    .ch0_cmd_addr        (ch0_cmd_addr),
    .ch0_cmd_id          (ch0_cmd_id),
    .ch0_cmd_credit      (ch0_cmd_credit),
    .ch0_wr_valid        (ch0_wr_valid),
    .ch0_wr_data         (ch0_wr_data),
    .ch0_wr_credit       (ch0_wr_credit),
    .ch0_rd_valid        (ch0_rd_valid),
    .ch0_rd_id           (ch0_rd_id),
    .ch0_rd_data         (ch0_rd_data),
    .ch0_rd_credit       (ch0_rd_credit),
    .ch1_cmd_valid       (ch1_cmd_valid),
    .ch1_cmd_write       (ch1_cmd_write),
    .ch1_cmd_addr        (ch1_cmd_addr),
    .ch1_cmd_id          (ch1_cmd_id),
    .ch1_cmd_credit      (ch1_cmd_credit),
    .ch1_wr_valid        (ch1_wr_valid),
    .ch1_wr_data         (ch1_wr_data),
    .ch1_wr_credit       (ch1_wr_credit),
    .ch1_rd_valid        (ch1_rd_valid),
    .ch1_rd_id           (ch1_rd_id),
    .ch1_rd_data         (ch1_rd_data),
    .ch1_rd_credit       (ch1_rd_credit),
    .ch2_cmd_valid       (ch2_cmd_valid),
    .ch2_cmd_write       (ch2_cmd_write),
    .ch2_cmd_addr        (ch2_cmd_addr),
    .ch2_cmd_id          (ch2_cmd_id),
    .ch2_cmd_credit      (ch2_cmd_credit),
    .ch2_wr_valid        (ch2_wr_valid),
    .ch2_wr_data         (ch2_wr_data),
    .ch2_wr_credit       (ch2_wr_credit),
    .ch2_rd_valid        (ch2_rd_valid),
    .ch2_rd_id           (ch2_rd_id),
    .ch2_rd_data         (ch2_rd_data),
    .ch2_rd_credit       (ch2_rd_credit),
    .ch3_cmd_valid       (ch3_cmd_valid),
    .ch3_cmd_write       (ch3_cmd_write),
    .ch3_cmd_addr        (ch3_cmd_addr),
    .ch3_cmd_id          (ch3_cmd_id),
    .ch3_cmd_credit      (ch3_cmd_credit),
    .ch3_wr_valid        (ch3_wr_valid),
    .ch3_wr_data         (ch3_wr_data),
    .ch3_wr_credit       (ch3_wr_credit),
    .ch3_rd_valid        (ch3_rd_valid),
    .ch3_rd_id           (ch3_rd_id),
    .ch3_rd_data         (ch3_rd_data),
    .ch3_rd_credit       (ch3_rd_credit),
    .tk_rt_fetch_valid   (tk_rt_fetch_valid),
    .tk_rt_fetch_slot    (tk_rt_fetch_slot),
    .tk_rt_fetch_addr    (tk_rt_fetch_addr),
    .rt_tk_fetch_ready   (rt_tk_fetch_ready),
    .rt_tk_wb_ready      (rt_tk_wb_ready),
    .tk_rt_wb_valid      (tk_rt_wb_valid),
    .tk_rt_wb_slot       (tk_rt_wb_slot),
    .tk_rt_wb_addr       (tk_rt_wb_addr),
    .tk_rt_wb_data       (tk_rt_wb_data),
    .rt_tk_fill_valid    (rt_tk_fill_valid),
    .rt_tk_fill_slot     (rt_tk_fill_slot),
    .rt_tk_fill_beat     (rt_tk_fill_beat),
    .rt_tk_fill_data     (rt_tk_fill_data),
    .tk_rt_fill_ready    (tk_rt_fill_ready),
    .lk_rt_tfetch_valid  (lk_rt_tfetch_valid),
    .lk_rt_tfetch_id     (lk_rt_tfetch_id),
    .lk_rt_tfetch_addr   (lk_rt_tfetch_addr),
    .rt_lk_tfetch_ready  (rt_lk_tfetch_ready),
    .rt_lk_tfill_valid   (rt_lk_tfill_valid),
    .rt_lk_tfill_id      (rt_lk_tfill_id),
    .rt_lk_tfill_beat    (rt_lk_tfill_beat),
    .rt_lk_tfill_data    (rt_lk_tfill_data),
    .rt_busy             (rt_busy)
  );

  // CONTROL REGION AND RING
  logic        rn_cmd_toggle;   // ring half of the command handshake
  logic [7:0]  rn_cmd_op;
  logic [71:0] rn_cmd_payload;
  logic        ct_cmd_toggle;   // core half of the command handshake
  logic [7:0]  ct_cmd_status;
  logic [63:0] ct_cmd_rdata;

  vet_control u_control (
    .clk                 (gclk_control),
    .clk_free            (clk_core_free),
    .reset               (core_reset),
    .ring_reset          (ring_reset),
    .rn_cmd_toggle       (rn_cmd_toggle),
    .rn_cmd_op           (rn_cmd_op),
    .rn_cmd_payload      (rn_cmd_payload),
    .ct_cmd_toggle       (ct_cmd_toggle),
    .ct_cmd_status       (ct_cmd_status),
    .ct_cmd_rdata        (ct_cmd_rdata),
    .cfg_table_base      (cfg_table_base),
    .cfg_table_group     (cfg_table_group),
    .cfg_table_changed   (cfg_table_changed),
    .cfg_idle_cycles     (cfg_idle_cycles),
    .lk_unmapped_count   (lk_unmapped_count),
    .rg_lt_insert_valid  (rg_lt_insert_valid),
    .rg_lt_insert_dpn    (rg_lt_insert_dpn),
    .rg_lt_insert_group  (rg_lt_insert_group),
    .rg_lt_insert_cpn    (rg_lt_insert_cpn),
    .lt_rg_full          (lt_rg_full),
    .lt_count            (lt_count),
    .lt_sq_head_valid    (lt_sq_head_valid),
    .lt_sq_head_copying  (lt_sq_head_copying),
    .lt_sq_head_dpn      (lt_sq_head_dpn),
    .lt_sq_head_group    (lt_sq_head_group),
    .lt_sq_head_cpn      (lt_sq_head_cpn),
    .sq_lt_start         (sq_lt_start),
    .sq_lt_free          (sq_lt_free),
    .sq_lk_op_valid      (sq_lk_op_valid),
    .sq_lk_op_op         (sq_lk_op_op),
    .sq_lk_op_addr       (sq_lk_op_addr),
    .sq_lk_op_word       (sq_lk_op_word),
    .sq_lk_op_data       (sq_lk_op_data),
    .lk_sq_op_ready      (lk_sq_op_ready),
    .sq_lk_probe_valid   (sq_lk_probe_valid),
    .sq_lk_probe_dpn     (sq_lk_probe_dpn),
    .lk_sq_probe_ready   (lk_sq_probe_ready),
    .lk_sq_probe_done    (lk_sq_probe_done),
    .lk_sq_probe_entry   (lk_sq_probe_entry),
    .sq_lk_update_valid  (sq_lk_update_valid),
    .sq_lk_update_dpn    (sq_lk_update_dpn),
    .sq_lk_update_entry  (sq_lk_update_entry),
    .lk_sq_update_ready  (lk_sq_update_ready),
    .lk_sq_table_idle    (lk_sq_table_idle),
    .lk_sq_prior_clear   (lk_sq_prior_clear),
    .tk_sq_done          (tk_sq_done),
    .ct_busy             (ct_busy),
    .ct_wake             (ct_wake)
  );

  vet_ring u_ring (
    .clk                 (clk_ring_free),
    .reset               (ring_reset),
    .core_reset          (core_reset),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .rn_cmd_toggle       (rn_cmd_toggle),
    .rn_cmd_op           (rn_cmd_op),
    .rn_cmd_payload      (rn_cmd_payload),
    .ct_cmd_toggle       (ct_cmd_toggle),
    .ct_cmd_status       (ct_cmd_status),
    .ct_cmd_rdata        (ct_cmd_rdata)
  );

  // REGION ENABLES
  // The three datapath regions share one busy term: a region that sleeps while
  // another sends it a pulse would lose it, and the enables take two cycles
  logic datapath_busy;
  logic datapath_wake;
  logic request_taken;

  // A request taken at the coming edge is work that no busy flag shows yet
  assign request_taken = req_valid & req_ready;
  assign datapath_busy = lk_busy | lt_busy | tk_busy | rt_busy | ct_busy;
  assign datapath_wake = lk_wake | request_taken | ct_wake;
  assign region_busy = {ct_busy, datapath_busy, datapath_busy, datapath_busy};
  assign region_wake = {ct_wake, datapath_wake, datapath_wake, datapath_wake};

endmodule
