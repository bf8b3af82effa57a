// ----------------------------------------------------------------------
// wdir_pkg.sv  Field positions, codes and sizes of the slice
// ----------------------------------------------------------------------

package wdir_pkg;

  // Sizes
  localparam int BANK_WAYS      = 12;
  localparam int WORD_BITS      = 64;
  localparam int SETS           = 256;
  localparam int SET_BITS       = 8;
  localparam int TAG_BITS       = 29;
  localparam int LINE_BITS      = 42;
  localparam int PTR_BITS       = 6;
  localparam int PTRS           = 4;
  localparam int QUEUE_DEPTH    = 64;
  localparam int INPUT_CREDITS  = 3;
  localparam int RSP_CREDITS    = 3;
  localparam int SNOOP_FIFO     = 4;
  localparam int SNOOP_WORDS    = 8;
  localparam int VICTIM_SLOTS   = 4;
  localparam int BANK_CHAINS    = 4;
  localparam int SCAN_CHAINS    = 20;
  localparam int AGE_DEFAULT    = 32;

  // Request word
  localparam int REQ_ID_LSB     = 0;
  localparam int REQ_OP_LSB     = 8;
  localparam int REQ_PRIVATE    = 11;
  localparam int REQ_READ_ONLY  = 12;
  localparam int REQ_SRC_LSB    = 13;
  localparam int REQ_LINE_LSB   = 19;

  // Line address
  localparam int LINE_BANK_LSB  = 0;
  localparam int LINE_SET_LSB   = 2;
  localparam int LINE_SLICE_LSB = 10;
  localparam int LINE_TAG_LSB   = 13;

  // Request opcodes
  localparam logic [2:0] OP_READ     = 3'd0;
  localparam logic [2:0] OP_READ_OWN = 3'd1;
  localparam logic [2:0] OP_EVICT    = 3'd0;

  // Directory entry
  localparam int ENT_TAG_LSB    = 0;
  localparam int ENT_STATE_LSB  = 29;
  localparam int ENT_PTR_LSB    = 32;
  localparam int ENT_OVERFLOW   = 56;
  localparam int ENT_CHECK_LSB  = 57;
  localparam int ENT_DATA_BITS  = 57;
  localparam int ENT_CHECK_BITS = 7;

  // Entry states
  localparam logic [2:0] ST_INVALID = 3'd0;
  localparam logic [2:0] ST_SHARED1 = 3'd1;
  localparam logic [2:0] ST_SHARED2 = 3'd2;
  localparam logic [2:0] ST_SHARED3 = 3'd3;
  localparam logic [2:0] ST_SHARED4 = 3'd4;
  localparam logic [2:0] ST_OWNED   = 3'd5;
  localparam logic [2:0] ST_LOST    = 3'd6;

  // Response word
  localparam int RSP_ID_LSB      = 0;
  localparam int RSP_SIDE        = 8;
  localparam int RSP_PORT        = 9;
  localparam int RSP_OUT_LSB     = 10;
  localparam int RSP_UNCORR      = 13;
  localparam int RSP_UNKNOWN     = 14;
  localparam int RSP_CORR        = 15;
  localparam int RSP_BANK_LSB    = 16;
  localparam int RSP_PCOUNT_LSB  = 18;
  localparam int RSP_POVERFLOW   = 21;
  localparam int RSP_POWNED      = 22;
  localparam int RSP_PPTR_LSB    = 23;
  localparam int RSP_ORDER_LSB   = 47;

  // Response outcomes
  localparam logic [2:0] OUT_GRANT_NEW = 3'd0;
  localparam logic [2:0] OUT_GRANT_HIT = 3'd1;
  localparam logic [2:0] OUT_UNTRACKED = 3'd2;
  localparam logic [2:0] OUT_RETRY     = 3'd3;
  localparam logic [2:0] OUT_EVICT_HIT = 3'd4;
  localparam logic [2:0] OUT_EVICT_MISS = 3'd5;
  localparam logic [2:0] OUT_ILLEGAL   = 3'd6;

  // Snoop word
  localparam int SNP_LINE_LSB   = 0;
  localparam int SNP_TARGET_LSB = 42;
  localparam int SNP_BROADCAST  = 48;
  localparam int SNP_BANK_LSB   = 49;
  localparam int SNP_SLOT_LSB   = 51;
  localparam int SNP_INDEX_LSB  = 53;
  localparam int SNP_ORDER_LSB  = 55;

  // Snoop acknowledge
  localparam int ACK_BANK_LSB   = 0;
  localparam int ACK_SLOT_LSB   = 2;
  localparam int ACK_ORDER_LSB  = 4;
  localparam int ACK_BITS       = 12;

  // Sides and ports
  localparam logic SIDE_LOCAL  = 1'b0;
  localparam logic SIDE_REMOTE = 1'b1;
  localparam logic PORT_REQUEST  = 1'b0;
  localparam logic PORT_EVICTION = 1'b1;

  // Ring packets
  localparam int HDR_STATUS_LSB = 0;
  localparam int HDR_HOP_LSB    = 3;
  localparam int HDR_WRITE      = 6;
  localparam int HDR_RESPONSE   = 7;

  localparam logic [2:0] RING_OK        = 3'd0;
  localparam logic [2:0] RING_BAD_ADDR  = 3'd1;
  localparam logic [2:0] RING_BAD_LEN   = 3'd2;

  // Register addresses
  localparam logic [7:0] REG_ID          = 8'h00;
  localparam logic [7:0] REG_AGE_LIMIT   = 8'h04;
  localparam logic [7:0] REG_STATUS      = 8'h08;
  localparam logic [7:0] REG_REINIT      = 8'h0C;
  localparam logic [7:0] REG_CORRECTED   = 8'h10;
  localparam logic [7:0] REG_UNCORRECTED = 8'h20;
  localparam logic [7:0] REG_INJECT      = 8'h30;

  // Inject register fields
  localparam int INJ_ARMED      = 0;
  localparam int INJ_STICKY     = 1;
  localparam int INJ_DOUBLE     = 2;
  localparam int INJ_BANK_LSB   = 4;
  localparam int INJ_BIT_A_LSB  = 8;
  localparam int INJ_BIT_B_LSB  = 16;

endpackage
