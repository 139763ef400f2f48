// Testbench package
package llc_tb_pkg;

  // Opcodes
  localparam logic [3:0] OP_LOOKUP   = 4'd1;
  localparam logic [3:0] OP_READ     = 4'd2;
  localparam logic [3:0] OP_WRITE    = 4'd3;
  localparam logic [3:0] OP_FILL     = 4'd4;
  localparam logic [3:0] OP_CANCEL   = 4'd5;
  localparam logic [3:0] OP_SETSTATE = 4'd6;

  // Response codes
  localparam logic [3:0] RSP_HIT           = 4'd1;
  localparam logic [3:0] RSP_MISS          = 4'd2;
  localparam logic [3:0] RSP_RETRY         = 4'd3;
  localparam logic [3:0] RSP_READ_DATA     = 4'd4;
  localparam logic [3:0] RSP_READ_MISS     = 4'd5;
  localparam logic [3:0] RSP_WRITE_ACK     = 4'd6;
  localparam logic [3:0] RSP_WRITE_MISS    = 4'd7;
  localparam logic [3:0] RSP_FILL_ACK      = 4'd8;
  localparam logic [3:0] RSP_FILL_REFUSED  = 4'd9;
  localparam logic [3:0] RSP_FILL_NORESV   = 4'd10;
  localparam logic [3:0] RSP_CANCEL_ACK    = 4'd11;
  localparam logic [3:0] RSP_CANCEL_NORESV = 4'd12;
  localparam logic [3:0] RSP_STATE_ACK     = 4'd13;
  localparam logic [3:0] RSP_STATE_MISS    = 4'd14;
  localparam logic [3:0] RSP_ERROR         = 4'd15;

  // Data-array operations
  localparam logic [1:0] DA_NONE    = 2'd0;
  localparam logic [1:0] DA_READ    = 2'd1;
  localparam logic [1:0] DA_WRITE   = 2'd2;
  localparam logic [1:0] DA_REFRESH = 2'd3;

  // Timing rules of the interface
  localparam int RETENTION       = 48000;
  localparam int FAR_CREDIT_EDGE = 17;
  localparam int SLICE_CREDIT_MAX_WAIT = 200;
  localparam int LOOKUP_LATENCY  = 6;
  localparam int RING_LATENCY    = 8;
  localparam int RING_FIRST_FRAME = 16;
  localparam int POWER_ON_RING_CYCLES = 8;
  localparam int RESET_REACH_EDGES = 4;
  localparam int REFUSAL_START_RING_CYCLES = 3;
  localparam int COUNTER_AGE_RING_CYCLES = 16;
  localparam real RING_PERIOD_NS = 10.0;

  // Deadline rule and refresh budget of the specification
  localparam int PHASE_LEN_MIN   = 4480;
  localparam int PHASE_LEN_MAX   = 7472;
  localparam int DEADLINE_GUARD  = 128;
  localparam int COMMAND_COST    = 4;
  localparam int VISIT_COST      = 3;
  localparam int PASS_SETS       = 512;
  localparam int SWEEP_CREDITS   = 16;
  localparam int PASSES_OUTSTANDING_MAX = 7;

  // Cycle at which the urgency test holds for a pass of this base, with commands and sets of work ahead of its end
  function automatic longint urgent_cycle(input longint base, input longint commands, input longint sets);
    return base + RETENTION - DEADLINE_GUARD - COMMAND_COST * commands - VISIT_COST * sets;
  endfunction

  // Ring registers
  localparam logic [7:0] REG_ID          = 8'h00;
  localparam logic [7:0] REG_PHASE_LEN   = 8'h01;
  localparam logic [7:0] REG_N_DIRTY     = 8'h02;
  localparam logic [7:0] REG_M_CLEAN     = 8'h03;
  localparam logic [7:0] REG_PHASE       = 8'h08;
  localparam logic [7:0] REG_REQUESTS    = 8'h09;
  localparam logic [7:0] REG_INJECT      = 8'h01;
  localparam logic [7:0] REG_LOOKUPS     = 8'h08;
  localparam logic [7:0] REG_HITS        = 8'h09;
  localparam logic [7:0] REG_RETRIES     = 8'h0A;
  localparam logic [7:0] REG_REFRESHES   = 8'h0B;
  localparam logic [7:0] REG_WRITEBACKS  = 8'h0C;
  localparam logic [7:0] REG_DROPS       = 8'h0D;
  localparam logic [7:0] REG_PARITY      = 8'h0E;
  localparam logic [7:0] REG_PASSES      = 8'h0F;
  localparam logic [7:0] REG_ECC_CORR    = 8'h08;
  localparam logic [7:0] REG_ECC_UNCORR  = 8'h09;
  localparam logic [7:0] REG_THROTTLED   = 8'h0A;
  localparam int HOP_TOP  = 0;
  localparam int HOP_DATA = 5;

  // Vector step kinds
  localparam logic [3:0] STEP_REQ    = 4'd1;
  localparam logic [3:0] STEP_SYNC   = 4'd2;
  localparam logic [3:0] STEP_RING   = 4'd3;
  localparam logic [3:0] STEP_PHASE  = 4'd4;
  localparam logic [3:0] STEP_FLIP   = 4'd5;
  localparam logic [3:0] STEP_MEM    = 4'd6;
  localparam logic [3:0] STEP_NOTE   = 4'd7;
  localparam logic [3:0] STEP_RESET  = 4'd8;
  localparam logic [3:0] STEP_BLOCK  = 4'd9;
  localparam logic [3:0] STEP_LINK   = 4'd10;
  localparam logic [3:0] STEP_COUNT  = 4'd11;
  localparam logic [3:0] STEP_MARK   = 4'd12;
  localparam logic [3:0] STEP_STREAM = 4'd13;
  localparam logic [3:0] STEP_END    = 4'd15;

  // Link numbers of link steps
  localparam int LINK_MREQ   = 0;
  localparam int LINK_MDIN   = 1;
  localparam int LINK_MRSP   = 2;
  localparam int LINK_MDOUT  = 3;
  localparam int LINK_MEMREQ = 4;

  // Address map
  function automatic logic [1:0] bank_of_set(input logic [10:0] set_index);
    return set_index[1:0] ^ set_index[10:9];
  endfunction

  function automatic logic [8:0] local_of_set(input logic [10:0] set_index);
    return set_index[10:2];
  endfunction

  function automatic logic [10:0] set_of_local(input logic [1:0] bank, input logic [8:0] local_set);
    return {local_set, bank ^ local_set[8:7]};
  endfunction

  function automatic logic [39:0] make_line(input logic [28:0] tag, input logic [10:0] set_index);
    return {tag, set_index};
  endfunction

  function automatic int row_of(input logic [1:0] bank, input logic [8:0] local_set, input logic [2:0] way);
    return {bank, local_set, way};
  endfunction

  // Line data from a data id
  function automatic logic [63:0] mix64(input logic [63:0] seed);
    logic [63:0] z;
    z = seed + 64'h9E3779B97F4A7C15;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [511:0] line_data(input int unsigned data_id);
    logic [511:0] line;
    for (int w = 0; w < 8; w++)
      line[64*w +: 64] = mix64({32'd0, data_id} * 64'd8 + 64'(w));
    return line;
  endfunction

  // Coded line fields
  function automatic logic [511:0] data_bits(input logic [575:0] coded);
    logic [511:0] line;
    for (int w = 0; w < 8; w++)
      line[64*w +: 64] = coded[72*w +: 64];
    return line;
  endfunction

  function automatic logic [575:0] data_mask_576();
    logic [575:0] mask;
    mask = '0;
    for (int w = 0; w < 8; w++)
      mask[72*w +: 64] = '1;
    return mask;
  endfunction

  // Flit builders
  function automatic logic [79:0] make_request(input logic [3:0] op, input logic [8:0] txid,
                                               input logic [39:0] line, input logic [2:0] way,
                                               input logic [1:0] state, input logic dirty);
    return {op, txid, line, way, state, dirty, 21'd0};
  endfunction

  function automatic logic [46:0] make_frame(input logic [1:0] op, input logic [2:0] hop,
                                             input logic [7:0] addr, input logic [15:0] wdata,
                                             input logic [15:0] rdata);
    return {op, hop, addr, wdata, rdata, 1'b0, 1'b0};
  endfunction

  // Names for messages
  function automatic string code_name(input logic [3:0] code);
    case (code)
      RSP_HIT:           return "HIT";
      RSP_MISS:          return "MISS";
      RSP_RETRY:         return "RETRY";
      RSP_READ_DATA:     return "READ_DATA";
      RSP_READ_MISS:     return "READ_MISS";
      RSP_WRITE_ACK:     return "WRITE_ACK";
      RSP_WRITE_MISS:    return "WRITE_MISS";
      RSP_FILL_ACK:      return "FILL_ACK";
      RSP_FILL_REFUSED:  return "FILL_REFUSED";
      RSP_FILL_NORESV:   return "FILL_NORESV";
      RSP_CANCEL_ACK:    return "CANCEL_ACK";
      RSP_CANCEL_NORESV: return "CANCEL_NORESV";
      RSP_STATE_ACK:     return "STATE_ACK";
      RSP_STATE_MISS:    return "STATE_MISS";
      RSP_ERROR:         return "ERROR";
      default:           return "none";
    endcase
  endfunction

  function automatic string op_name(input logic [3:0] op);
    case (op)
      OP_LOOKUP:   return "LOOKUP";
      OP_READ:     return "READ";
      OP_WRITE:    return "WRITE";
      OP_FILL:     return "FILL";
      OP_CANCEL:   return "CANCEL";
      OP_SETSTATE: return "SETSTATE";
      default:     return $sformatf("OP%0d", op);
    endcase
  endfunction

  // Read log of the data array, one entry per read command
  typedef struct {
    int          index;
    logic [1:0]  bank;
    logic [8:0]  local_set;
    logic [2:0]  way;
    logic [575:0] stored;
    logic [575:0] errors;
    longint      edge_cycle;
  } array_read_t;

  // Write log of the data array, per bank
  typedef struct {
    logic [1:0]  bank;
    logic [8:0]  local_set;
    logic [2:0]  way;
    logic [575:0] coded;
    longint      edge_cycle;
  } array_write_t;

  // Expected demand write, per bank
  typedef struct {
    logic [8:0]  local_set;
    logic [2:0]  way;
    int unsigned data_id;
    int          step;
  } expected_write_t;

  // One outstanding request per txid
  typedef struct {
    bit          busy;
    bit          shadow;
    bit          resolved;
    logic [3:0]  op;
    logic [39:0] line;
    logic [2:0]  way;
    logic [1:0]  state;
    logic        dirty;
    logic [3:0]  code;
    logic [2:0]  rsp_way;
    logic [1:0]  rsp_state;
    logic        rsp_dirty;
    logic [28:0] rsp_tag;
    bit          mask_way;
    bit          mask_state;
    bit          mask_dirty;
    bit          mask_tag;
    int unsigned data_id;
    bit          probe;
    int          step;
    longint      sample_cycle;
    bit          answered;
    logic [47:0] response;
  } request_t;

  // Mailboxes between the monitors
  array_read_t    array_reads[$];
  array_write_t   array_writes[4][$];
  expected_write_t expected_writes[4][$];

  // Failure count, shared by every module of the bench
  int unsigned errors_seen = 0;

  function automatic void fail(input string message);
    errors_seen++;
    $display("ERROR %s", message);
  endfunction

endpackage
