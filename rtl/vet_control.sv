// Control region: core half of the ring handshake, registers and the migration sequencer.
module vet_control
  import vet_pkg::*;
(
  input  logic                   clk,
  input  logic                   clk_free,
  input  logic                   reset,
  input  logic                   ring_reset,

  // RING HANDSHAKE
  input  logic                   rn_cmd_toggle,
  input  logic [7:0]             rn_cmd_op,
  input  logic [71:0]            rn_cmd_payload,
  output logic                   ct_cmd_toggle,
  output logic [7:0]             ct_cmd_status,
  output logic [63:0]            ct_cmd_rdata,

  // CONFIGURATION AND STATUS
  output logic [CH_ADDR_W-1:0]   cfg_table_base,
  output logic [GROUP_W-1:0]     cfg_table_group,
  output logic                   cfg_table_changed,
  output logic [4:0]             cfg_idle_cycles,
  input  logic [15:0]            lk_unmapped_count,

  // LOCK TABLE
  output logic                   rg_lt_insert_valid,
  output logic [DPN_W-1:0]       rg_lt_insert_dpn,
  output logic [GROUP_W-1:0]     rg_lt_insert_group,
  output logic [CPN_W-1:0]       rg_lt_insert_cpn,
  input  logic                   lt_rg_full,
  input  logic [5:0]             lt_count,
  input  logic                   lt_sq_head_valid,
  input  logic                   lt_sq_head_copying,
  input  logic [DPN_W-1:0]       lt_sq_head_dpn,
  input  logic [GROUP_W-1:0]     lt_sq_head_group,
  input  logic [CPN_W-1:0]       lt_sq_head_cpn,
  output logic                   sq_lt_start,
  output logic                   sq_lt_free,

  // SEQUENCER AND LOOKUP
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
  input  logic                   lk_sq_prior_clear,
  input  logic                   tk_sq_done,

  // BUSY AND WAKE
  output logic                   ct_busy,
  output logic                   ct_wake
);

  // HANDSHAKE SYNCHRONIZERS
  // Both sit on the ungated clock so that a command or a ring reset reaches
  // a sleeping control region and wakes it.
  logic request_toggle;
  logic ring_in_reset;

  vet_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk_free),
    .reset (reset),
    .d     (rn_cmd_toggle),
    .q     (request_toggle)
  );

  vet_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_ring_reset_sync (
    .clk   (clk_free),
    .reset (reset),
    .d     (ring_reset),
    .q     (ring_in_reset)
  );

  // COMMAND HANDLING
  logic pending;
  logic command_run;
  logic answering;

  assign pending = request_toggle ^ ct_cmd_toggle;
  assign command_run = pending & ~answering & ~ring_in_reset;

  // The answer data are loaded with the command, and the toggle follows one
  // cycle later so they are stable before the ring can see it.
  always_ff @(posedge clk) begin
    if (reset) begin
      answering <= 1'b0;
      ct_cmd_toggle <= 1'b0;
    end else if (ring_in_reset) begin
      answering <= 1'b0;
      ct_cmd_toggle <= 1'b0;
    end else begin
      answering <= command_run;
      if (answering) begin
        ct_cmd_toggle <= ~ct_cmd_toggle;
      end
    end
  end

  // REGISTERS
  logic sequencer_busy;

  vet_regs u_regs (
    .clk                (clk),
    .reset              (reset),
    .command_run        (command_run),
    .command_op         (rn_cmd_op),
    .command_payload    (rn_cmd_payload),
    .command_status     (ct_cmd_status),
    .command_rdata      (ct_cmd_rdata),
    .cfg_table_base     (cfg_table_base),
    .cfg_table_group    (cfg_table_group),
    .cfg_table_changed  (cfg_table_changed),
    .cfg_idle_cycles    (cfg_idle_cycles),
    .lk_unmapped_count  (lk_unmapped_count),
    .sequencer_busy     (sequencer_busy),
    .migration_done     (sq_lt_free),
    .rg_lt_insert_valid (rg_lt_insert_valid),
    .rg_lt_insert_dpn   (rg_lt_insert_dpn),
    .rg_lt_insert_group (rg_lt_insert_group),
    .rg_lt_insert_cpn   (rg_lt_insert_cpn),
    .lt_rg_full         (lt_rg_full),
    .lt_count           (lt_count)
  );

  // SEQUENCER
  vet_migrate u_migrate (
    .clk                (clk),
    .reset              (reset),
    .cfg_table_base     (cfg_table_base),
    .cfg_table_group    (cfg_table_group),
    .lt_sq_head_valid   (lt_sq_head_valid),
    .lt_sq_head_copying (lt_sq_head_copying),
    .lt_sq_head_dpn     (lt_sq_head_dpn),
    .lt_sq_head_group   (lt_sq_head_group),
    .lt_sq_head_cpn     (lt_sq_head_cpn),
    .sq_lt_start        (sq_lt_start),
    .sq_lt_free         (sq_lt_free),
    .sq_lk_op_valid     (sq_lk_op_valid),
    .sq_lk_op_op        (sq_lk_op_op),
    .sq_lk_op_addr      (sq_lk_op_addr),
    .sq_lk_op_word      (sq_lk_op_word),
    .sq_lk_op_data      (sq_lk_op_data),
    .lk_sq_op_ready     (lk_sq_op_ready),
    .sq_lk_probe_valid  (sq_lk_probe_valid),
    .sq_lk_probe_dpn    (sq_lk_probe_dpn),
    .lk_sq_probe_ready  (lk_sq_probe_ready),
    .lk_sq_probe_done   (lk_sq_probe_done),
    .lk_sq_probe_entry  (lk_sq_probe_entry),
    .sq_lk_update_valid (sq_lk_update_valid),
    .sq_lk_update_dpn   (sq_lk_update_dpn),
    .sq_lk_update_entry (sq_lk_update_entry),
    .lk_sq_update_ready (lk_sq_update_ready),
    .lk_sq_table_idle   (lk_sq_table_idle),
    .lk_sq_prior_clear  (lk_sq_prior_clear),
    .tk_sq_done         (tk_sq_done),
    .sequencer_busy     (sequencer_busy)
  );

  // BUSY AND WAKE
  assign ct_wake = pending | ring_in_reset;
  assign ct_busy = pending | answering | sequencer_busy | lt_sq_head_valid;

endmodule
