package prf_pkg;

  // sizing
  localparam int ENTRIES = 32;
  localparam int THREAD_ENTRIES = ENTRIES / 2;
  localparam int ENTRY_BITS = 5;
  localparam int ARCH_ENTRIES = 8;
  localparam int SLOTS = 8;
  localparam int CONTEXTS = 16;
  localparam int BANKS = 4;
  localparam int READ_PORTS = 8;
  localparam int WRITE_PORTS = 4;
  localparam int DATA_BITS = 64;
  localparam int ADDR_BITS = 7;

  // response buffer behind each read output register
  localparam int RSP_BUFFER_DEPTH = 4;

  // background restore: cycles a restore word may wait before a write cycle is withheld
  localparam int RESTORE_WAIT_LIMIT = 16;

  // command opcodes, cmd_data[31:28]
  localparam logic [3:0] OP_NOP = 4'h0;
  localparam logic [3:0] OP_CHECKPOINT = 4'h1;
  localparam logic [3:0] OP_ABORT = 4'h2;
  localparam logic [3:0] OP_RESTORE = 4'h3;
  localparam logic [3:0] OP_RELEASE = 4'h4;
  localparam logic [3:0] OP_SWAP_OUT = 4'h5;
  localparam logic [3:0] OP_SWAP_IN = 4'h6;
  localparam logic [3:0] OP_CONFIG = 4'h7;
  localparam logic [3:0] OP_BIST_START = 4'h8;
  localparam logic [3:0] OP_STATUS = 4'h9;

  // response status codes, rsp_data[27:24]
  localparam logic [3:0] ST_OK = 4'h0;
  localparam logic [3:0] ST_BAD_OPCODE = 4'h1;
  localparam logic [3:0] ST_EMPTY_SLOT = 4'h2;
  localparam logic [3:0] ST_NO_SHADOW = 4'h3;
  localparam logic [3:0] ST_EMPTY_CONTEXT = 4'h4;
  localparam logic [3:0] ST_BIST_REFUSED = 4'h5;
  localparam logic [3:0] ST_BAD_SELECT = 4'h6;

  // status read selects, cmd_data[1:0]
  localparam logic [1:0] SEL_BIST = 2'd0;
  localparam logic [1:0] SEL_THREAD0 = 2'd1;
  localparam logic [1:0] SEL_THREAD1 = 2'd2;
  localparam logic [1:0] SEL_CONTEXTS = 2'd3;

endpackage
