// Remap cache: four banks of two ways in SRAM macros, LRU bits in flops and the tag compare.
module vet_remap_cache
  import vet_pkg::*;
(
  input  logic                   clk,

  // SWEEP
  input  logic                   sweep,
  input  logic [REMAP_SET_W-1:0] sweep_row,

  // READ, BOTH WAYS OF ONE BANK
  input  logic                   read_en,
  input  logic [DPN_W-1:0]       read_dpn,

  // WRITE, ONE WAY
  input  logic                   write_en,
  input  logic [9:0]             write_index,    // {set, bank}
  input  logic                   write_way,
  input  logic [WORD_W-1:0]      write_entry,

  // LRU UPDATE
  input  logic                   lru_en,
  input  logic [9:0]             lru_index,
  input  logic                   lru_way,        // way to replace next

  // RESULT, CYCLE AFTER THE READ
  output logic                   hit,
  output logic                   hit_way,
  output logic [GROUP_W-1:0]     hit_group,
  output logic [CPN_W-1:0]       hit_cpn,
  output logic [1:0]             tag_match,
  output logic                   lru_read
);

  localparam int BANKS = 4;
  localparam int WAYS = 2;
  localparam int SETS = 1 << REMAP_SET_W;

  // MACRO PORTS
  logic [REMAP_SET_W-1:0] macro_addr;
  logic [WORD_W-1:0]      macro_wdata;
  logic                   macro_write;
  logic [WORD_W-1:0]      macro_rdata [BANKS][WAYS];

  assign macro_write = sweep | write_en;
  assign macro_wdata = sweep ? '0 : write_entry;

  always_comb begin
    macro_addr = read_dpn[9:2];
    if (sweep) begin
      macro_addr = sweep_row;
    end else if (write_en) begin
      macro_addr = write_index[9:2];
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    for (genvar way = 0; way < WAYS; way++) begin : g_way
      logic macro_enable;

      assign macro_enable = sweep
          | (read_en & (read_dpn[1:0] == bank))
          | (write_en & (write_index[1:0] == bank) & (write_way == way));

      vet_sram_256x64 u_sram (
        .clk    (clk),
        .enable (macro_enable),
        .write  (macro_write),
        .addr   (macro_addr),
        .wdata  (macro_wdata),
        .rdata  (macro_rdata[bank][way])
      );
    end
  end

  // LRU BITS
  // The sweep clears them row by row, so they need no reset of their own.
  logic [SETS-1:0] lru [BANKS];

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int set = 0; set < SETS; set++) begin
        if (sweep && sweep_row == REMAP_SET_W'(set)) begin
          lru[bank][set] <= 1'b0;
        end else if (lru_en && lru_index == {REMAP_SET_W'(set), 2'(bank)}) begin
          lru[bank][set] <= lru_way;
        end
      end
    end
  end

  // READ CONTEXT
  // Bank, tag and LRU bit of the read are registered beside the macros so
  // the compare starts from flops and macro outputs only.
  logic [1:0]             read_bank;
  logic [REMAP_TAG_W-1:0] read_tag;

  always_ff @(posedge clk) begin
    if (read_en) begin
      read_bank <= read_dpn[1:0];
      read_tag <= read_dpn[32:10];
      lru_read <= lru[read_dpn[1:0]][read_dpn[9:2]];
    end
  end

  // TAG COMPARE
  logic [WORD_W-1:0] way_entry [WAYS];

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      way_entry[way] = macro_rdata[read_bank][way];
      tag_match[way] = way_entry[way][ENTRY_VALID]
          & (way_entry[way][ENTRY_TAG_HI:ENTRY_TAG_LO] == read_tag);
    end
  end

  // One page is never held in both ways, so way 1 alone picks the data.
  assign hit = tag_match[0] | tag_match[1];
  assign hit_way = tag_match[1];
  assign hit_group = tag_match[1] ? way_entry[1][ENTRY_GROUP_HI:ENTRY_GROUP_LO]
                                  : way_entry[0][ENTRY_GROUP_HI:ENTRY_GROUP_LO];
  assign hit_cpn = tag_match[1] ? way_entry[1][ENTRY_CPN_HI:ENTRY_CPN_LO]
                                : way_entry[0][ENTRY_CPN_HI:ENTRY_CPN_LO];

endmodule
