// Sweep command queue
module sweep_queue
  import llc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              push,
  input  logic              push_op,
  input  logic [LSET_W-1:0] push_set,
  input  logic [WAY_W-1:0]  push_way,
  input  logic [TAG_W-1:0]  push_tag,

  input  logic              pop,
  output logic              head_valid,
  output logic              head_op,
  output logic [LSET_W-1:0] head_set,
  output logic [WAY_W-1:0]  head_way,
  output logic [TAG_W-1:0]  head_tag
);

  localparam int DEPTH = SWEEP_FIFO_DEPTH;
  localparam int INDEX_W = $clog2(DEPTH);

  typedef struct packed {
    logic              op;
    logic [LSET_W-1:0] set;
    logic [WAY_W-1:0]  way;
    logic [TAG_W-1:0]  tag;
  } entry_t;

  entry_t [DEPTH-1:0] entries;
  entry_t             head;
  logic [INDEX_W:0]   count;
  logic [INDEX_W:0]   tail;

  // Keep the oldest command in entry 0
  assign head = entries[0];
  assign head_valid = count != '0;
  assign head_op = head.op;
  assign head_set = head.set;
  assign head_way = head.way;
  assign head_tag = head.tag;

  // Shift on a pop and write a new command behind the last one
  assign tail = pop ? count - 1'b1 : count;

  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (push && tail == (INDEX_W + 1)'(index))
        entries[index] <= {push_op, push_set, push_way, push_tag};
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

endmodule
