// Credit link sender
module credit_source
  import llc_tb_pkg::*;
#(
  parameter int    WIDTH   = 80,
  parameter int    CREDITS = 8,
  parameter string NAME    = "link"
) (
  input  logic             core_clk,
  input  logic             rst_n,
  input  longint           cycle,
  output logic             valid,
  output logic [WIDTH-1:0] flit,
  input  logic             credit
);

  typedef struct {
    logic [WIDTH-1:0] flit;
    int               tag;
    bit               no_gap;
  } item_t;

  item_t      queue[$];
  int         credits;
  int         gap_percent;
  bit         paused;
  bit         saw_reset;
  longint     release_cycle;
  longint     first_credit_cycle;
  longint     last_send_cycle;
  int         sent;
  int         credits_returned;
  int         reset_grace;
  longint     sample_cycle [int];

  initial begin
    valid = 0;
    flit = '0;
    credits = 0;
    gap_percent = 0;
    paused = 0;
    saw_reset = 0;
    sent = 0;
    credits_returned = 0;
    reset_grace = 0;
    first_credit_cycle = -1;
    release_cycle = -1;
    last_send_cycle = -10;
  end

  // Queue a flit; tag names it in the sample record
  task automatic push(input logic [WIDTH-1:0] value, input int tag, input bit no_gap);
    item_t item;
    item.flit = value;
    item.tag = tag;
    item.no_gap = no_gap;
    queue.push_back(item);
  endtask

  function automatic int pending();
    return queue.size();
  endfunction

  always @(posedge core_clk) begin
    item_t item;
    bit    send;

    if (!rst_n) begin
      // Drop everything in flight while the core is in reset
      // A credit sampled at the first four edges after the fall was sent before the reset reached the slice's registers.
      reset_grace++;
      if (credit && reset_grace > RESET_REACH_EDGES)
        fail($sformatf("cycle %0d: %s credit returned while rst_n is low", cycle, NAME));
      saw_reset = 1;
      queue.delete();
      credits = 0;
      valid <= 1'b0;
      release_cycle = -1;
      first_credit_cycle = -1;
      credits_returned = 0;
    end else begin
      if (release_cycle < 0) begin
        release_cycle = cycle;
        reset_grace = 0;
      end

      // Count returned credits
      if (credit) begin
        credits++;
        credits_returned++;
        if (first_credit_cycle < 0) begin
          first_credit_cycle = cycle;
          if (cycle - release_cycle > SLICE_CREDIT_MAX_WAIT)
            fail($sformatf("cycle %0d: first %s credit %0d cycles after the reset release",
                           cycle, NAME, cycle - release_cycle));
        end
        if (credits > CREDITS)
          fail($sformatf("cycle %0d: %s holds %0d credits, more than %0d",
                         cycle, NAME, credits, CREDITS));
      end

      // Send one flit for each credit
      send = 0;
      if (queue.size() > 0 && credits > 0 && !paused) begin
        if (queue[0].no_gap || gap_percent == 0)
          send = 1;
        else
          send = ($urandom % 100) >= gap_percent;
      end
      if (send) begin
        item = queue.pop_front();
        credits--;
        sent++;
        valid <= 1'b1;
        flit <= item.flit;
        sample_cycle[item.tag] = cycle + 1;
        last_send_cycle = cycle + 1;
      end else begin
        valid <= 1'b0;
        flit <= {(WIDTH + 31) / 32{$urandom}};
      end
    end
  end

endmodule
