// Outgoing line sender
module mdout_port
  import llc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 line_issued,
  input  logic                 line_writeback,
  input  logic [SEQ_W-2:0]     line_slot,

  input  logic                 fill_valid,
  output logic [5:0]           fill_row,

  input  logic                 port_busy,
  input  logic                 beat_credit,
  input  logic                 two_credits,
  output logic                 send_valid,
  output logic [5:0]           send_row,
  output logic [1:0]           read_beats_sent,
  output logic                 line_freed,
  input  logic [LINE_BITS-1:0] read_data,

  output logic                 mdout_valid,
  output logic [BEAT_W-1:0]    mdout_flit
);

  localparam int OUTGOING = LINE_BUFFERS / 2;

  logic [SEQ_W-1:0]    fill_seq;
  logic [SEQ_W-1:0]    send_seq;
  logic [OUTGOING-1:0] writeback_line;
  logic                head_writeback;
  logic [SEQ_W-2:0]    head_slot;
  logic [SEQ_W-2:0]    next_slot;
  logic                line_ready;
  logic                earlier_writeback;
  logic                credits_ready;
  logic                read_pending;
  logic                read_writeback;
  logic                first_valid;
  logic                second_valid;
  logic                second_writeback;
  logic [BEAT_W-1:0]   first_beat;
  logic [BEAT_W-1:0]   second_beat;
  logic                take_first;
  logic                take_second;
  logic                take_direct;
  logic                flit_load;
  logic                first_clk;
  logic                second_clk;
  logic                flit_clk;

  // Mark writeback lines by sequence number
  always_ff @(posedge clk) begin
    if (!rst_n)
      writeback_line <= '0;
    else if (line_issued)
      writeback_line[line_slot] <= line_writeback;
  end

  // Write returned lines in sequence order
  assign fill_row = {1'b1, fill_seq[SEQ_W-2:0]};

  always_ff @(posedge clk) begin
    if (!rst_n)
      fill_seq <= '0;
    else if (fill_valid)
      fill_seq <= fill_seq + 1'b1;
  end

  // Keep the kind of the head line in a register. A line is always issued before it can be sent,
  // so the flag is set in time.
  assign head_slot = send_seq[SEQ_W-2:0];
  assign next_slot = line_freed ? head_slot + 1'b1 : head_slot;

  always_ff @(posedge clk) begin
    if (!rst_n)
      head_writeback <= 1'b0;
    else if (line_issued && line_slot == next_slot)
      head_writeback <= line_writeback;
    else if (line_freed)
      head_writeback <= writeback_line[next_slot];
  end

  // Send beats in order, the oldest first. Beat 0 of a line read in the previous cycle goes straight from the macros
  // when nothing older waits. A held beat 1 of a read line waits for its credit.
  assign take_first = first_valid;
  assign take_second = second_valid & ~first_valid & (second_writeback | beat_credit);
  assign take_direct = read_pending & ~second_valid;
  assign flit_load = take_first | take_second | take_direct;

  // Read the next whole line when it has arrived and its beats will find room two edges later. Beat 0 of a read
  // line takes its credit at the read. The beat 1 still waiting from the line before must be sure to leave by then,
  // so its credit must be there now as well.
  assign line_ready = fill_seq != send_seq;
  assign earlier_writeback = second_valid ? second_writeback : ~read_pending | read_writeback;

  always_comb begin
    case ({head_writeback, earlier_writeback})
      2'b11:   credits_ready = 1'b1;
      2'b00:   credits_ready = two_credits;
      default: credits_ready = beat_credit;
    endcase
  end

  assign send_valid = line_ready & ~port_busy & ~(read_pending & second_valid) & credits_ready;
  assign send_row = {1'b1, send_seq[SEQ_W-2:0]};
  assign line_freed = send_valid;
  assign read_beats_sent = {1'b0, send_valid & ~head_writeback} + {1'b0, take_second & ~second_writeback};

  always_ff @(posedge clk) begin
    if (!rst_n)
      send_seq <= '0;
    else if (send_valid)
      send_seq <= send_seq + 1'b1;
  end

  // Hold the beats that cannot leave at once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_writeback <= 1'b0;
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      second_writeback <= 1'b0;
      mdout_valid <= 1'b0;
    end else begin
      read_pending <= send_valid;
      read_writeback <= head_writeback;
      first_valid <= read_pending & second_valid;
      second_valid <= read_pending | (second_valid & ~take_second);
      if (read_pending)
        second_writeback <= read_writeback;
      mdout_valid <= flit_load;
    end
  end

  clock_gate u_first_gate (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (read_pending & second_valid),
    .scan_en(scan_en),
    .gclk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_beat <= read_data[BEAT_W-1:0];
  end

  clock_gate u_second_gate (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (read_pending),
    .scan_en(scan_en),
    .gclk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_beat <= read_data[LINE_BITS-1:BEAT_W];
  end

  // Drive the flit
  clock_gate u_flit_gate (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (flit_load),
    .scan_en(scan_en),
    .gclk   (flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    mdout_flit <= take_direct ? read_data[BEAT_W-1:0] : first_valid ? first_beat : second_beat;
  end

endmodule
