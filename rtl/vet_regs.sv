// Core-side configuration and status registers, and execution of ring commands.
module vet_regs
  import vet_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,

  // RING COMMAND
  input  logic                 command_run,        // execute the command now
  input  logic [7:0]           command_op,
  input  logic [71:0]          command_payload,
  output logic [7:0]           command_status,
  output logic [63:0]          command_rdata,

  // CONFIGURATION
  output logic [CH_ADDR_W-1:0] cfg_table_base,
  output logic [GROUP_W-1:0]   cfg_table_group,
  output logic                 cfg_table_changed,
  output logic [4:0]           cfg_idle_cycles,

  // STATUS SOURCES
  input  logic [15:0]          lk_unmapped_count,
  input  logic                 sequencer_busy,
  input  logic                 migration_done,

  // LOCK TABLE INSERT
  output logic                 rg_lt_insert_valid,
  output logic [DPN_W-1:0]     rg_lt_insert_dpn,
  output logic [GROUP_W-1:0]   rg_lt_insert_group,
  output logic [CPN_W-1:0]     rg_lt_insert_cpn,
  input  logic                 lt_rg_full,
  input  logic [5:0]           lt_count
);

  localparam logic [7:0] OPCODE_WRITE_REG = 8'h02;
  localparam logic [7:0] OPCODE_READ_REG = 8'h03;
  localparam logic [7:0] OPCODE_MIGRATE = 8'h04;

  localparam logic [7:0] STATUS_DONE = 8'h01;
  localparam logic [7:0] STATUS_REFUSED = 8'h02;
  localparam logic [7:0] STATUS_BAD_REGISTER = 8'h04;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_TABLE_BASE = 8'h01;
  localparam logic [7:0] REG_TABLE_GROUP = 8'h02;
  localparam logic [7:0] REG_IDLE_CYCLES = 8'h03;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_MIGRATIONS_DONE = 8'h05;

  localparam logic [31:0] ENGINE_ID = 32'h5645_5401;
  localparam logic [4:0] IDLE_CYCLES_RESET = 5'd16;

  // COMMAND FIELDS
  logic [7:0]  index;
  // Value bits above a register's width are ignored on write
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] value;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        is_write;
  logic        is_read;
  logic        is_migrate;

  assign index = command_payload[7:0];
  assign value = command_payload[71:8];
  assign is_write = command_run & (command_op == OPCODE_WRITE_REG);
  assign is_read = command_run & (command_op == OPCODE_READ_REG);
  assign is_migrate = command_run & (command_op == OPCODE_MIGRATE);

  // REGISTER READ
  logic [31:0] migrations;
  logic [63:0] read_value;
  logic        read_known;

  always_comb begin
    read_value = '0;
    read_known = 1'b1;
    case (index)
      REG_ID:              read_value = 64'(ENGINE_ID);
      REG_TABLE_BASE:      read_value = 64'(cfg_table_base);
      REG_TABLE_GROUP:     read_value = 64'(cfg_table_group);
      REG_IDLE_CYCLES:     read_value = 64'(cfg_idle_cycles);
      REG_STATUS:          read_value = {32'h0, lk_unmapped_count, 9'h0, sequencer_busy, lt_count};
      REG_MIGRATIONS_DONE: read_value = 64'(migrations);
      default:             read_known = 1'b0;
    endcase
  end

  // CONFIGURATION REGISTERS
  logic write_base;
  logic write_group;
  logic write_idle;

  assign write_base = is_write & (index == REG_TABLE_BASE);
  assign write_group = is_write & (index == REG_TABLE_GROUP);
  assign write_idle = is_write & (index == REG_IDLE_CYCLES);

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_table_base <= '0;
      cfg_table_group <= '0;
      cfg_idle_cycles <= IDLE_CYCLES_RESET;
      cfg_table_changed <= 1'b0;
    end else begin
      if (write_base) begin
        cfg_table_base <= value[CH_ADDR_W-1:0];
      end
      if (write_group) begin
        cfg_table_group <= value[GROUP_W-1:0];
      end
      if (write_idle) begin
        cfg_idle_cycles <= value[4:0];
      end
      cfg_table_changed <= write_base | write_group;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      migrations <= '0;
    end else if (migration_done) begin
      migrations <= migrations + 32'd1;
    end
  end

  // LOCK TABLE INSERT
  always_ff @(posedge clk) begin
    if (reset) begin
      rg_lt_insert_valid <= 1'b0;
    end else begin
      rg_lt_insert_valid <= is_migrate & ~lt_rg_full;
    end
  end

  always_ff @(posedge clk) begin
    if (is_migrate) begin
      rg_lt_insert_cpn <= command_payload[31:0];
      rg_lt_insert_group <= command_payload[33:32];
      rg_lt_insert_dpn <= command_payload[66:34];
    end
  end

  // ANSWER
  // No reset: the ring side may be sampling these words when a core reset
  // arrives. Its own dropped flag and synchronized core reset answer 0x03 for
  // every command that the reset meets.
  always_ff @(posedge clk) begin
    if (command_run) begin
      command_rdata <= '0;
      if (is_migrate) begin
        command_status <= lt_rg_full ? STATUS_REFUSED : STATUS_DONE;
      end else if (is_read) begin
        command_status <= read_known ? STATUS_DONE : STATUS_BAD_REGISTER;
        command_rdata <= read_value;
      end else if (write_base | write_group | write_idle) begin
        command_status <= STATUS_DONE;
      end else begin
        command_status <= STATUS_BAD_REGISTER;
      end
    end
  end

endmodule
