// Writeback tickets and credit accounting
module ticket_control
  import llc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic [BANKS-1:0] writeback_arrived,
  input  logic             read_issued,
  input  logic             line_freed,
  input  logic [1:0]       read_beats_sent,
  input  logic             mdout_credit,
  input  logic             memreq_credit,

  output logic             buffer_free,
  output logic             beat_credit,
  output logic             two_credits,
  output logic [BANKS-1:0] wb_ticket
);

  localparam int OUTGOING = LINE_BUFFERS / 2;
  localparam int OUTGOING_W = $clog2(OUTGOING + 1);
  localparam int CREDIT_W = 8;
  localparam int READ_CREDITS = 6;

  logic [OUTGOING_W-1:0] buffers_free;
  logic [CREDIT_W-1:0]   memreq_free;
  logic [CREDIT_W-1:0]   mdout_free;
  logic [1:0]            turn;
  logic                  resources_free;
  logic [BANKS-1:0]      candidate;
  logic                  set_aside;
  logic [1:0]            chosen;
  logic [1:0]            probe;

  // Set a ticket aside only when it leaves READ_CREDITS mdout credits and two buffers free. The credits cover
  // the mdout credit loop, so a read stream keeps one beat per cycle, and the buffers cover reads granted but
  // not yet counted.
  assign resources_free = buffers_free >= OUTGOING_W'(3) &&
                          memreq_free != '0 &&
                          mdout_free >= CREDIT_W'(READ_CREDITS + 2);

  // Count the read being issued, because a read granted now issues in the next cycle
  assign buffer_free = buffers_free >= OUTGOING_W'(2) ||
                       (buffers_free == OUTGOING_W'(1) && !read_issued);

  // Let a returning credit serve a beat at once
  assign beat_credit = mdout_free != '0 || mdout_credit;
  assign two_credits = mdout_free[CREDIT_W-1:1] != '0 || (mdout_free[0] && mdout_credit);

  // Pick one bank a cycle in rotating order
  assign candidate = ~wb_ticket & ~writeback_arrived;

  always_comb begin
    chosen = turn;
    set_aside = 1'b0;
    for (int step = BANKS - 1; step >= 0; step--) begin
      probe = turn + 2'(step);
      if (candidate[probe]) begin
        chosen = probe;
        set_aside = resources_free;
      end
    end
  end

  // Hold each ticket until its writeback arrives
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_ticket <= '0;
      turn <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (writeback_arrived[bank])
          wb_ticket[bank] <= 1'b0;
        else if (set_aside && chosen == 2'(bank))
          wb_ticket[bank] <= 1'b1;
      end
      if (set_aside)
        turn <= chosen + 1'b1;
    end
  end

  // Count outgoing buffers that no line or ticket holds
  always_ff @(posedge clk) begin
    if (!rst_n)
      buffers_free <= OUTGOING_W'(OUTGOING);
    else
      buffers_free <= buffers_free + OUTGOING_W'(line_freed) - OUTGOING_W'(read_issued)
                      - OUTGOING_W'(set_aside);
  end

  // Count memreq credits not set aside
  always_ff @(posedge clk) begin
    if (!rst_n)
      memreq_free <= '0;
    else
      memreq_free <= memreq_free + CREDIT_W'(memreq_credit) - CREDIT_W'(set_aside);
  end

  // Count mdout credits not set aside. Writeback beats spend the credits of their ticket.
  always_ff @(posedge clk) begin
    if (!rst_n)
      mdout_free <= '0;
    else
      mdout_free <= mdout_free + CREDIT_W'(mdout_credit) - CREDIT_W'(read_beats_sent)
                    - CREDIT_W'({set_aside, 1'b0});
  end

endmodule
