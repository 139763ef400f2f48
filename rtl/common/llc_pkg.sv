// Slice constants and codes
package llc_pkg;

  // Address fields
  localparam int LINE_W = 40;
  localparam int TAG_W = 29;
  localparam int SET_W = 11;
  localparam int LSET_W = 9;
  localparam int TXID_W = 9;
  localparam int WAYS = 8;
  localparam int WAY_W = 3;
  localparam int BANKS = 4;

  // Flit widths
  localparam int REQ_FLIT_W = 80;
  localparam int RSP_FLIT_W = 48;
  localparam int MEMREQ_FLIT_W = 80;
  localparam int BEAT_W = 256;
  localparam int LINE_BITS = 512;
  localparam int CODED_LINE_W = 576;
  localparam int RING_W = 47;

  // Queue and buffer sizes
  localparam int REQ_FIFO_DEPTH = 8;
  localparam int RSP_SLOTS = 12;
  localparam int RESV_ENTRIES = 16;
  localparam int DMD_FIFO_DEPTH = 8;
  localparam int SWEEP_FIFO_DEPTH = 16;
  localparam int MDIN_CREDITS = 8;
  localparam int LINE_BUFFERS = 64;
  localparam int BUFFER_W = 5;
  localparam int SEQ_W = 6;

  // Refresh timing
  localparam int RETENTION_CYCLES = 48000;
  localparam int DEADLINE_GUARD = 128;
  localparam int PHASE_LEN_MIN = 4480;
  localparam int PHASE_LEN_MAX = 7472;
  localparam int PHASE_LEN_RESET = 6000;
  localparam int PHASE_LEN_W = 13;

  // Request opcodes
  localparam logic [3:0] OP_LOOKUP = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] OP_WRITE = 4'd3;
  localparam logic [3:0] OP_FILL = 4'd4;
  localparam logic [3:0] OP_CANCEL = 4'd5;
  localparam logic [3:0] OP_SETSTATE = 4'd6;

  // Response codes
  localparam logic [3:0] RSP_HIT = 4'd1;
  localparam logic [3:0] RSP_MISS = 4'd2;
  localparam logic [3:0] RSP_RETRY = 4'd3;
  localparam logic [3:0] RSP_READ_DATA = 4'd4;
  localparam logic [3:0] RSP_READ_MISS = 4'd5;
  localparam logic [3:0] RSP_WRITE_ACK = 4'd6;
  localparam logic [3:0] RSP_WRITE_MISS = 4'd7;
  localparam logic [3:0] RSP_FILL_ACK = 4'd8;
  localparam logic [3:0] RSP_FILL_REFUSED = 4'd9;
  localparam logic [3:0] RSP_FILL_NORESV = 4'd10;
  localparam logic [3:0] RSP_CANCEL_ACK = 4'd11;
  localparam logic [3:0] RSP_CANCEL_NORESV = 4'd12;
  localparam logic [3:0] RSP_STATE_ACK = 4'd13;
  localparam logic [3:0] RSP_STATE_MISS = 4'd14;
  localparam logic [3:0] RSP_ERROR = 4'd15;

  // MESI states
  localparam logic [1:0] STATE_I = 2'd0;
  localparam logic [1:0] STATE_S = 2'd1;
  localparam logic [1:0] STATE_E = 2'd2;
  localparam logic [1:0] STATE_M = 2'd3;

  // Memory request opcodes
  localparam logic [3:0] MEMREQ_WRITEBACK = 4'd1;

  // Data-array command ops
  localparam logic [1:0] DA_NONE = 2'd0;
  localparam logic [1:0] DA_READ = 2'd1;
  localparam logic [1:0] DA_WRITE = 2'd2;
  localparam logic [1:0] DA_REFRESH = 2'd3;

  // Demand and sweep command ops
  localparam logic [1:0] DMD_READ = 2'd0;
  localparam logic [1:0] DMD_WRITE = 2'd1;
  localparam logic [1:0] DMD_DROP = 2'd2;
  localparam logic SWP_REFRESH = 1'b0;
  localparam logic SWP_WRITEBACK = 1'b1;

  // Ring frame fields
  localparam logic [1:0] RING_READ = 2'd1;
  localparam logic [1:0] RING_WRITE = 2'd2;
  localparam logic [15:0] ID_TOP = 16'h7100;
  localparam logic [15:0] ID_SUBBANK = 16'h7200;
  localparam logic [15:0] ID_DATA_PATH = 16'h7300;

  // Scan chains per instance
  localparam int SCAN_CHAINS = 5;

endpackage
