package ctx_pkg;

  // address split
  localparam int LINE_ADDR_WIDTH = 30;
  localparam int BANK_ADDR_WIDTH = 28;
  localparam int BANKS = 4;
  localparam int BANK_INDEX_WIDTH = 2;
  localparam int SETS = 64;
  localparam int SET_WIDTH = 6;
  localparam int WAYS = 4;
  localparam int WAY_WIDTH = 2;
  localparam int TAG_WIDTH = 22;
  localparam int HOST_ADDR_WIDTH = 36;

  // line and beat sizes
  localparam int SECTORS = 4;
  localparam int SECTOR_WIDTH = 128;
  localparam int LINE_WIDTH = 512;
  localparam int BEAT_WIDTH = 256;

  // tag word {parity, dirty[3:0], valid, tag}
  localparam int TAG_WORD_WIDTH = 28;
  localparam int TAG_VALID_BIT = 22;
  localparam int TAG_DIRTY_LSB = 23;
  localparam int TAG_PARITY_BIT = 27;

  // request interface
  localparam int REQ_ID_WIDTH = 6;
  localparam int MQ_DEPTH = 4;
  localparam int MQ_INDEX_WIDTH = 2;
  localparam int FILL_CREDITS = 2;

  // bad tag words that one lookup reports, 0 to WAYS
  localparam int WORD_COUNT_WIDTH = 3;

  // slot kinds
  localparam logic [1:0] SLOT_NONE = 2'd0;
  localparam logic [1:0] SLOT_INTERNAL = 2'd1;
  localparam logic [1:0] SLOT_RESPONSE = 2'd2;

  // host master
  localparam int AXI_ID_WIDTH = 4;
  localparam int AXI_DATA_WIDTH = 256;
  localparam int AXI_STRB_WIDTH = 32;

  // register interface
  localparam int AXIL_ADDR_WIDTH = 12;
  localparam int AXIL_DATA_WIDTH = 32;

  // error capture kinds
  localparam logic [2:0] ERROR_NONE = 3'd0;
  localparam logic [2:0] ERROR_READ = 3'd1;
  localparam logic [2:0] ERROR_WRITE = 3'd2;
  localparam logic [2:0] ERROR_PARITY = 3'd3;
  localparam logic [2:0] ERROR_LOST_DATA = 3'd4;

endpackage
