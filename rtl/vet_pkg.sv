// Shared widths, command identifiers and operation codes of the translation engine.
package vet_pkg;

  // ADDRESSES
  localparam int REQ_ADDR_W = 48;
  localparam int DPN_W = 33;          // data page number, req_addr[47:15]
  localparam int CPN_W = 32;          // check page number
  localparam int GROUP_W = 2;         // channel group, selects the channel port
  localparam int CH_ADDR_W = 38;      // line address inside a channel, {cpn, line}
  localparam int LINE_ADDR_W = 40;    // {group, cpn, line}
  localparam int TAG_W = 10;
  localparam int WORD_W = 64;
  localparam int BEAT_W = 256;
  localparam int LINE_W = 512;
  localparam int ID_W = 7;

  // REMAP CACHE
  localparam int REMAP_SET_W = 8;
  localparam int REMAP_TAG_W = 23;

  // Remap entry fields, the same in the memory table and in the cache
  localparam int ENTRY_VALID = 63;
  localparam int ENTRY_TAG_HI = 56;
  localparam int ENTRY_TAG_LO = 34;
  localparam int ENTRY_GROUP_HI = 33;
  localparam int ENTRY_GROUP_LO = 32;
  localparam int ENTRY_CPN_HI = 31;
  localparam int ENTRY_CPN_LO = 0;

  // CHANNEL COMMAND IDENTIFIERS
  // Identifiers 0 to 63 name tracker slots
  localparam logic [ID_W-1:0] ID_TABLE_DEMAND = 7'd64;
  localparam logic [ID_W-1:0] ID_TABLE_PREFETCH = 7'd65;
  localparam logic [ID_W-1:0] ID_TABLE_PROBE = 7'd66;

  // CREDITS AND DEPTHS
  localparam int CMD_CREDITS = 16;
  localparam int WR_BEAT_CREDITS = 32;
  localparam int RD_FIFO_BEATS = 4;
  localparam int RSP_FIFO_DEPTH = 16;
  localparam int LOCK_ENTRIES = 32;

  // TRACKER OPERATIONS
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_COPY = 2'd2;

endpackage
