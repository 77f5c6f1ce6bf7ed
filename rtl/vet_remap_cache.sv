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

  // LRU READS, CYCLE AFTER THE INDEX
  input  logic [9:0]             probe_index,
  input  logic [9:0]             install_index,
  output logic                   lru_probe,
  output logic                   lru_install,

  // RESULT, CYCLE AFTER THE READ
  output logic                   hit,
  output logic                   hit_way,
  output logic [1:0][GROUP_W+CPN_W-1:0] way_target,  // {group, CPN} of each way
  output logic [1:0]             tag_match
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

  // LRU READS
  // The probe and the install each read their own bit, from an index that
  // is a register, so no pipeline control reaches the 1,024-bit read.
  always_ff @(posedge clk) begin
    lru_probe <= lru[probe_index[1:0]][probe_index[9:2]];
    lru_install <= lru[install_index[1:0]][install_index[9:2]];
  end

  // READ CONTEXT
  // Each bank keeps its own copy of the tag and of its one-hot select, so the
  // banks compare in parallel straight from their macros and the bank is
  // picked after the compare. The data select has copies of its own per way,
  // because it drives every bit of the entry.
  logic [BANKS-1:0]       read_bank_match;
  logic [BANKS-1:0]       read_bank_data [WAYS];
  logic [REMAP_TAG_W-1:0] read_tag [BANKS];

  always_ff @(posedge clk) begin
    if (read_en) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        read_bank_match[bank] <= read_dpn[1:0] == 2'(bank);
        for (int way = 0; way < WAYS; way++) begin
          read_bank_data[way][bank] <= read_dpn[1:0] == 2'(bank);
        end
        read_tag[bank] <= read_dpn[32:10];
      end
    end
  end

  // TAG COMPARE
  // A bank that was not read holds unknown outputs, which its zero select
  // masks.
  logic [WAYS-1:0] bank_match [BANKS];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int way = 0; way < WAYS; way++) begin
        bank_match[bank][way] = macro_rdata[bank][way][ENTRY_VALID]
            & (macro_rdata[bank][way][ENTRY_TAG_HI:ENTRY_TAG_LO] == read_tag[bank]);
      end
    end
    for (int way = 0; way < WAYS; way++) begin
      tag_match[way] = 1'b0;
      way_target[way] = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        tag_match[way] = tag_match[way] | (read_bank_match[bank] & bank_match[bank][way]);
        way_target[way] = way_target[way]
            | ({(GROUP_W + CPN_W){read_bank_data[way][bank]}} & macro_rdata[bank][way][ENTRY_GROUP_HI:ENTRY_CPN_LO]);
      end
    end
  end

  // One page is never held in both ways, so way 1 alone picks the data.
  assign hit = tag_match[0] | tag_match[1];
  assign hit_way = tag_match[1];

endmodule
