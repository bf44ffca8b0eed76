// Widths, codes and memory layouts shared by the control units.
package rre_pkg;

  // FIELD WIDTHS
  localparam int PSN_W = 24;
  localparam int QPI_W = 8;
  localparam int POOL_W = 9;
  localparam int NPKTS_W = 7;
  localparam int OFFSET_W = 6;
  localparam int ROW_W = 6;
  localparam int ROWS = 64;                      // context rows of a slice
  localparam int ENTRIES = 16;
  localparam int POOL_SIZE = 512;
  localparam int QPS = 256;

  // RESPONSE OPCODES
  localparam logic [1:0] OPCODE_FIRST = 2'd0;
  localparam logic [1:0] OPCODE_MIDDLE = 2'd1;
  localparam logic [1:0] OPCODE_LAST = 2'd2;
  localparam logic [1:0] OPCODE_ONLY = 2'd3;

  // COMPLETION STATUS
  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_LIMIT = 2'd1;
  localparam logic [1:0] STATUS_FLUSHED = 2'd2;
  localparam logic [1:0] STATUS_REFUSED = 2'd3;

  // PIPELINE ITEMS
  localparam logic [1:0] KIND_HEADER = 2'd0;     // header of a built slice
  localparam logic [1:0] KIND_UNBUILT = 2'd1;    // header of a slice that is not built
  localparam logic [1:0] KIND_PROBE = 2'd2;      // timer probe

  // CONTEXT WORDS
  localparam int CTX_W = 28;
  localparam int B_VALID = 27;
  localparam int B_PMTU = 24;                    // bits 26:24

  // READ ENTRY, 48 BITS A SLOT IN THE ROW
  localparam int ENTRY_W = 48;
  localparam int ENTRY_USED_W = 40;
  localparam int ENTRY_START = 0;                // 23:0
  localparam int ENTRY_END = 24;                 // 29:24, low bits of the last PSN
  localparam int ENTRY_POOL = 31;                // 39:31
  localparam int ENTRY_MARK = 40;                // 41:40, finishing status once not done
  localparam int ENTRY_KEPT_W = 42;
  localparam int ROW_BITS = ENTRIES * ENTRY_W;

  // POOL INDEX AND MARK OF ONE READ ENTRY, AS RETIREMENT SEES IT
  localparam int WALK_W = POOL_W + 2;

  // DESCRIPTOR
  localparam int DESC_W = 256;
  localparam int DESC_HOST = 0;                  // 63:0
  localparam int DESC_REMOTE = 64;               // 127:64
  localparam int DESC_LKEY = 128;                // 159:128
  localparam int DESC_RKEY = 160;                // 191:160
  localparam int DESC_LENGTH = 192;              // 210:192
  localparam int DESC_LENGTH_W = 19;
  localparam int DESC_NPKTS = 211;               // 217:211
  localparam int DESC_LAST = 218;
  localparam int DESC_QPI = 222;                 // 229:222
  localparam int DESC_PSN = 230;                 // 253:230

  // WINDOW ROW
  localparam int WINDOW_W = 64;

endpackage
