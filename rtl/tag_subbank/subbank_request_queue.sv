// Request queue
module subbank_request_queue #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 62
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_word,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_word,
  input  logic             take,
  input  logic             credit_enable,
  output logic             req_credit
);

  localparam int PTR_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [WIDTH-1:0]   head_entry;
  logic [PTR_W-1:0]   head;
  logic [PTR_W-1:0]   head_next;
  logic [PTR_W-1:0]   tail;
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] owed;
  logic               empty;
  logic               push;
  logic               pop;

  // Bypass the queue when it is empty
  assign empty = count == '0;
  assign head_valid = !empty || in_valid;
  assign head_word = empty ? in_word : head_entry;

  assign pop = take && !empty;
  assign push = in_valid && !(take && empty);
  assign head_next = head == PTR_W'(DEPTH - 1) ? '0 : head + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (pop) begin
        head <= head_next;
      end
      if (push) begin
        tail <= tail == PTR_W'(DEPTH - 1) ? '0 : tail + 1'b1;
      end
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[tail] <= in_word;
    end
  end

  // Keep a copy of the head entry so that the arbitration reads no wide mux
  always_ff @(posedge clk) begin
    if (pop && count > COUNT_W'(1)) begin
      head_entry <= entry[head_next];
    end else if (push && (empty || (pop && count == COUNT_W'(1)))) begin
      head_entry <= in_word;
    end
  end

  // Return one credit a cycle, the first ones once the tables are clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= COUNT_W'(DEPTH);
      req_credit <= 1'b0;
    end else begin
      req_credit <= credit_enable && owed != '0;
      owed <= owed + COUNT_W'(take) - COUNT_W'(credit_enable && owed != '0);
    end
  end

endmodule
