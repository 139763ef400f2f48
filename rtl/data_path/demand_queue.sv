// Demand command queue
module demand_queue
  import llc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                push,
  input  logic [1:0]          push_op,
  input  logic [LSET_W-1:0]   push_set,
  input  logic [WAY_W-1:0]    push_way,
  input  logic [BUFFER_W-1:0] push_buffer,
  input  logic [TXID_W-1:0]   push_txid,
  input  logic [1:0]          push_state,
  input  logic                push_dirty,

  input  logic                writeback_queued,
  input  logic                writeback_issued,

  input  logic                grant,
  output logic                head_valid,
  output logic                head_ready,
  output logic [1:0]          head_op,
  output logic [LSET_W-1:0]   head_set,
  output logic [WAY_W-1:0]    head_way,
  output logic [BUFFER_W-1:0] head_buffer,
  output logic [TXID_W-1:0]   head_txid,
  output logic [1:0]          head_state,
  output logic                head_dirty,

  output logic                drop,
  output logic                pop
);

  localparam int DEPTH = DMD_FIFO_DEPTH;
  localparam int INDEX_W = $clog2(DEPTH);
  localparam int AHEAD_W = $clog2(SWEEP_FIFO_DEPTH + 1);

  typedef struct packed {
    logic [1:0]          op;
    logic [LSET_W-1:0]   set;
    logic [WAY_W-1:0]    way;
    logic [BUFFER_W-1:0] buffer;
    logic [TXID_W-1:0]   txid;
    logic [1:0]          state;
    logic                dirty;
  } entry_t;

  entry_t [DEPTH-1:0] entries;
  entry_t             head;
  logic [DEPTH-1:0][AHEAD_W-1:0] ahead;
  logic [AHEAD_W-1:0] pending;
  logic [AHEAD_W-1:0] pending_next;
  logic [INDEX_W:0]   count;
  logic [INDEX_W:0]   tail;

  // Keep the oldest command in entry 0
  assign head = entries[0];
  assign head_valid = count != '0;
  assign head_ready = ahead[0] == '0;
  assign head_op = head.op;
  assign head_set = head.set;
  assign head_way = head.way;
  assign head_buffer = head.buffer;
  assign head_txid = head.txid;
  assign head_state = head.state;
  assign head_dirty = head.dirty;

  // Retire drops without a slot
  assign drop = head_valid & (head.op == DMD_DROP);
  assign pop = grant | drop;

  // Shift on a pop and write a new command behind the last one
  assign tail = pop ? count - 1'b1 : count;

  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (push && tail == (INDEX_W + 1)'(index))
        entries[index] <= {push_op, push_set, push_way, push_buffer, push_txid, push_state, push_dirty};
      else if (pop && index < DEPTH - 1)
        entries[index] <= entries[index + 1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      count <= '0;
    else if (push && !pop)
      count <= count + 1'b1;
    else if (!push && pop)
      count <= count - 1'b1;
  end

  // Count writebacks queued ahead of each command
  always_comb begin
    pending_next = pending;
    if (writeback_queued)
      pending_next = pending_next + 1'b1;
    if (writeback_issued)
      pending_next = pending_next - 1'b1;
  end

  // Count a writeback that arrives with the command as older, so the fence errs on the safe side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      ahead <= '0;
    end else begin
      pending <= pending_next;
      for (int index = 0; index < DEPTH; index++) begin
        logic [AHEAD_W-1:0] source;
        source = pop && index < DEPTH - 1 ? ahead[index + 1] : ahead[index];
        if (push && tail == (INDEX_W + 1)'(index))
          ahead[index] <= pending_next;
        else if (writeback_issued && source != '0)
          ahead[index] <= source - 1'b1;
        else
          ahead[index] <= source;
      end
    end
  end

endmodule
