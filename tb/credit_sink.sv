// Credit link receiver
module credit_sink
  import llc_tb_pkg::*;
#(
  parameter int    WIDTH = 48,
  parameter string NAME  = "link"
) (
  input  logic             core_clk,
  input  logic             rst_n,
  input  longint           cycle,
  input  logic             valid,
  input  logic [WIDTH-1:0] flit,
  output logic             credit
);

  // Return policy, set by the tests
  int      initial_credits;
  int      first_edge;
  int      delay_min;
  int      delay_max;
  bit      withhold;

  // Credit state
  longint  due[$];
  longint  first_due[$];
  int      outstanding;
  int      received;
  int      returned;
  int      low_cycles;
  longint  release_cycle;
  longint  first_return_cycle;
  bit      released;

  initial begin
    credit = 0;
    initial_credits = 4;
    first_edge = FAR_CREDIT_EDGE;
    delay_min = 1;
    delay_max = 4;
    withhold = 0;
    outstanding = 0;
    received = 0;
    returned = 0;
    low_cycles = 0;
    released = 0;
    release_cycle = -1;
    first_return_cycle = -1;
  end

  always @(posedge core_clk) begin
    longint when;

    if (!rst_n) begin
      // Lose every credit and every flit in flight
      // A flit sampled at the first four edges after the fall was sent before the reset reached the slice's registers.
      low_cycles++;
      if (valid && low_cycles > RESET_REACH_EDGES)
        fail($sformatf("cycle %0d: %s valid while rst_n is low", cycle, NAME));
      due.delete();
      first_due.delete();
      outstanding = 0;
      released = 0;
      credit <= 1'b0;
    end else begin
      if (!released) begin
        // Schedule the initial credits from the first permitted edge on
        released = 1;
        low_cycles = 0;
        release_cycle = cycle;
        first_return_cycle = -1;
        for (int i = 0; i < initial_credits; i++)
          first_due.push_back(cycle + first_edge + i);
      end

      // Take a flit against a credit
      if (valid) begin
        received++;
        if (outstanding <= 0)
          fail($sformatf("cycle %0d: %s flit sent without a credit", cycle, NAME));
        else
          outstanding--;
        when = cycle + delay_min + ((delay_max > delay_min) ? $urandom % (delay_max - delay_min + 1) : 0);
        if (due.size() > 0 && due[$] >= when)
          when = due[$] + 1;
        due.push_back(when);
      end

      // Return at most one credit per cycle; the pulse is seen at the next edge. Held credits are only
      // those of received flits, never the initial ones.
      if ((first_due.size() > 0 && first_due[0] <= cycle + 1) || (!withhold && due.size() > 0 && due[0] <= cycle + 1)) begin
        if (first_due.size() > 0 && first_due[0] <= cycle + 1)
          void'(first_due.pop_front());
        else
          void'(due.pop_front());
        credit <= 1'b1;
        outstanding++;
        returned++;
        if (first_return_cycle < 0)
          first_return_cycle = cycle + 1;
        if (cycle + 1 - release_cycle < FAR_CREDIT_EDGE)
          fail($sformatf("cycle %0d: %s credit earlier than allowed", cycle, NAME));
      end else begin
        credit <= 1'b0;
      end
    end
  end

endmodule
