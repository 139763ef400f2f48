// Demand command mirror
module subbank_pending
  import llc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              push,
  input  logic              push_access,
  input  logic [LSET_W-1:0] push_set,
  input  logic [WAY_W-1:0]  push_way,
  input  logic              pop,
  input  logic [LSET_W-1:0] look_set,
  output logic [WAYS-1:0]   look_ways,
  input  logic              credit_take,
  input  logic              credit_return,
  output logic              credit_available
);

  localparam int PTR_W = $clog2(DMD_FIFO_DEPTH);
  localparam int CREDIT_W = $clog2(DMD_FIFO_DEPTH + 1);

  logic [DMD_FIFO_DEPTH-1:0] entry_access;
  logic [DMD_FIFO_DEPTH-1:0][LSET_W-1:0] entry_set;
  logic [DMD_FIFO_DEPTH-1:0][WAY_W-1:0] entry_way;
  logic [PTR_W-1:0]          head;
  logic [PTR_W-1:0]          tail;
  logic [CREDIT_W-1:0]       credits;

  // Find the ways of a set that wait for the data array
  always_comb begin
    look_ways = '0;
    for (int e = 0; e < DMD_FIFO_DEPTH; e++) begin
      if (entry_access[e] && entry_set[e] == look_set) begin
        look_ways[entry_way[e]] = 1'b1;
      end
    end
  end

  // Follow the data path's queue in order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_access <= '0;
      head <= '0;
      tail <= '0;
    end else begin
      if (pop) begin
        entry_access[head] <= 1'b0;
        head <= head + 1'b1;
      end
      if (push) begin
        entry_access[tail] <= push_access;
        tail <= tail + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_set[tail] <= push_set;
      entry_way[tail] <= push_way;
    end
  end

  // Count the demand credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_W'(DMD_FIFO_DEPTH);
    end else begin
      credits <= credits - CREDIT_W'(credit_take) + CREDIT_W'(credit_return) + CREDIT_W'(pop);
    end
  end

  assign credit_available = credits != '0;

endmodule
