package vlsu_pkg;

  // Window and geometry
  localparam int unsigned BANKS = 8;
  localparam int unsigned LANES = 4;
  localparam int unsigned MACROS_PER_BANK = 4;
  localparam int unsigned ROWS = 256;
  localparam int unsigned INDEX_WIDTH = 10;
  localparam int unsigned WORD_ADDR_WIDTH = 13;

  // Queue sizes
  localparam int unsigned LOAD_SLOTS = 4;
  localparam int unsigned STORE_SLOTS = 4;
  localparam int unsigned STORE_QUEUE_DEPTH = 20;
  localparam int unsigned RETURN_DEPTH = 8;
  localparam int unsigned WQ_DEPTH_DEFAULT = 48;

  // Request modes
  localparam logic [1:0] MODE_UNIT = 2'd0;
  localparam logic [1:0] MODE_SEG2 = 2'd1;
  localparam logic [1:0] MODE_SEG4 = 2'd2;
  localparam logic [1:0] MODE_INDEX = 2'd3;

  // Element widths
  localparam logic [1:0] EEW_8 = 2'd0;
  localparam logic [1:0] EEW_16 = 2'd1;
  localparam logic [1:0] EEW_32 = 2'd2;

  // Fault causes
  localparam logic [1:0] CAUSE_NONE = 2'd0;
  localparam logic [1:0] CAUSE_WINDOW = 2'd1;
  localparam logic [1:0] CAUSE_MISALIGNED = 2'd2;
  localparam logic [1:0] CAUSE_UNSUPPORTED = 2'd3;

  // Register addresses
  localparam logic [7:0] CSR_ID = 8'h00;
  localparam logic [7:0] CSR_STATUS = 8'h04;
  localparam logic [7:0] CSR_CONTROL = 8'h08;
  localparam logic [7:0] CSR_PARITY_COUNT = 8'h0C;
  localparam logic [7:0] CSR_PARITY_ADDR = 8'h10;
  localparam logic [7:0] CSR_LOAD_BEATS = 8'h14;
  localparam logic [7:0] CSR_STORE_BEATS = 8'h18;
  localparam logic [7:0] CSR_STALL_CYCLES = 8'h1C;
  localparam logic [31:0] ID_VALUE = 32'h5653_0001;

  // TAP
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h0A57_C0DB;

endpackage
