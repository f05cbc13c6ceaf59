// Seaward-ZAE shared parameters and message codes
package zae_pkg;

  // sizes
  localparam int TAG_W     = 6;
  localparam int ZONE_W    = 8;
  localparam int OFFSET_W  = 20;
  localparam int UNIT_W    = 15;
  localparam int ENTRY_W   = 7;
  localparam int DIE_W     = 5;
  localparam int SLOT_W    = 4;
  localparam int LBA_W     = ZONE_W + OFFSET_W;
  localparam int BEAT_W    = 128;
  localparam int WORD_W    = 256;
  localparam int LANES     = 8;
  localparam int DIES      = 32;
  localparam int OPEN_SLOTS = 16;

  // ingest command opcodes
  localparam logic [1:0] CMD_APPEND = 2'd0;
  localparam logic [1:0] CMD_FLUSH  = 2'd1;
  localparam logic [1:0] CMD_FINISH = 2'd2;

  // completion kinds
  localparam logic [1:0] CPL_ASSIGNED = 2'd0;
  localparam logic [1:0] CPL_FINAL    = 2'd1;
  localparam logic [1:0] CPL_RETIRED  = 2'd2;

  // completion status
  localparam logic [2:0] STS_OK         = 3'd0;
  localparam logic [2:0] STS_ZONE_STATE = 3'd1;
  localparam logic [2:0] STS_BOUNDARY   = 3'd2;
  localparam logic [2:0] STS_WRITE_FAIL = 3'd3;
  localparam logic [2:0] STS_TAG_BUSY   = 3'd4;
  localparam logic [2:0] STS_BAD_LENGTH = 3'd5;

  // zone states
  localparam logic [2:0] ZS_EMPTY    = 3'd0;
  localparam logic [2:0] ZS_OPEN     = 3'd1;
  localparam logic [2:0] ZS_CLOSED   = 3'd2;
  localparam logic [2:0] ZS_FULL     = 3'd3;
  localparam logic [2:0] ZS_READONLY = 3'd4;
  localparam logic [2:0] ZS_OFFLINE  = 3'd5;

  // zone commands from the configuration block
  localparam logic [2:0] ZCMD_READ         = 3'd0;
  localparam logic [2:0] ZCMD_RESET        = 3'd1;
  localparam logic [2:0] ZCMD_FINISH       = 3'd2;
  localparam logic [2:0] ZCMD_SET_CAPACITY = 3'd3;
  localparam logic [2:0] ZCMD_SET_STATE    = 3'd4;

  // unit commands, top to lane
  localparam logic [1:0] UC_SECTOR  = 2'd1;
  localparam logic [1:0] UC_PROGRAM = 2'd2;
  localparam logic [1:0] UC_ABORT   = 2'd3;

  // lane status, lane to top
  localparam logic [2:0] ST_PROG_STARTED = 3'd0;
  localparam logic [2:0] ST_PASS         = 3'd1;
  localparam logic [2:0] ST_FAIL         = 3'd2;
  localparam logic [2:0] ST_CRC_FAIL     = 3'd3;
  localparam logic [2:0] ST_ABORT_DONE   = 3'd4;
  localparam logic [2:0] ST_DIE_READY    = 3'd5;

  // channel operations, lane to channel controller
  localparam logic [1:0] CH_DATA      = 2'd0;
  localparam logic [1:0] CH_PROGRAM   = 2'd1;
  localparam logic [1:0] CH_DIE_RESET = 2'd2;

  // channel status, channel controller to lane
  localparam logic [1:0] CHS_PASS       = 2'd0;
  localparam logic [1:0] CHS_FAIL       = 2'd1;
  localparam logic [1:0] CHS_RESET_DONE = 2'd2;

  // CRC-32C of 508 zero bytes, carried by every pad sector
  localparam logic [31:0] PAD_CRC = 32'hEC57A9C3;

endpackage
