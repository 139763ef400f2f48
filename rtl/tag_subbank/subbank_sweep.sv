// Refresh sweep engine
module subbank_sweep
  import llc_pkg::*;
#(
  parameter int SLOTS = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [1:0]        phase_in,
  output logic [1:0]        phase,
  output logic              phase_change,
  output logic              pass_queued,
  output logic              pass_start,
  output logic [1:0]        start_phase,
  output logic              pass_end,
  output logic              pass_active,
  output logic [1:0]        pass_phase,
  output logic [2:0]        pass_pending,
  output logic [LSET_W:0]   pointer,
  output logic [4:0]        held,
  output logic              visit_ready,
  input  logic              visit_enter,
  input  logic              visit_busy,
  input  logic              early_return,
  input  logic              marked_valid,
  input  logic [WAYS-1:0]   marked_ways,
  input  logic              leave_valid,
  input  logic [LSET_W-1:0] leave_set,
  input  logic [WAYS-1:0]   leave_refresh,
  input  logic              leave_writeback,
  input  logic [WAY_W-1:0]  leave_way,
  input  logic [TAG_W-1:0]  leave_tag,
  input  logic              done,
  input  logic              ticket,
  output logic              ticket_held,
  input  logic [LSET_W-1:0] look_set,
  output logic [WAYS-1:0]   look_ways,
  output logic              swp_valid,
  output logic              swp_op,
  output logic [LSET_W-1:0] swp_set,
  output logic [WAY_W-1:0]  swp_way,
  output logic [TAG_W-1:0]  swp_tag
);

  localparam int SLOT_W = $clog2(SLOTS + 1);
  localparam int PTR_W = $clog2(SLOTS);
  localparam int CREDIT_W = $clog2(SWEEP_FIFO_DEPTH + 1);
  localparam int QUEUE_W = $clog2(SWEEP_FIFO_DEPTH);
  localparam int WRITEBACK_SLOTS = 4;
  localparam int WRITEBACK_W = $clog2(WRITEBACK_SLOTS);

  logic                step_valid;
  logic [CREDIT_W-1:0] step_marked;
  logic [LSET_W-1:0]   step_set;
  logic [WAYS-1:0]     step_refresh;
  logic                step_writeback;
  logic [CREDIT_W-1:0] marked_count;
  logic [CREDIT_W-1:0] check_return;
  logic [CREDIT_W-1:0] late_return;
  logic [CREDIT_W-1:0] returned;
  logic                entered;
  logic                returned_early;
  logic [CREDIT_W-1:0] credits_free;
  logic                writeback_now;
  logic                next_active;
  logic [1:0]          next_phase;
  logic [2:0]          next_pending;
  logic                queue_full;
  logic [CREDIT_W-1:0] credits;
  logic [SLOT_W-1:0]   slots;
  logic                spent;
  logic [SLOTS-1:0][LSET_W-1:0] buffer_set;
  logic [SLOTS-1:0][WAYS-1:0] buffer_mask;
  logic [PTR_W-1:0]    buffer_head;
  logic [PTR_W-1:0]    buffer_tail;
  logic [SLOT_W-1:0]   buffer_count;
  logic                buffer_push;
  logic                buffer_emit;
  logic                buffer_pop;
  logic [WAYS-1:0]     head_mask;
  logic [WAYS-1:0]     head_bit;
  logic [WAY_W-1:0]    head_way;
  logic                command_push;
  logic [SWEEP_FIFO_DEPTH-1:0] command_writeback;
  logic [QUEUE_W-1:0]  command_head;
  logic [QUEUE_W-1:0]  command_tail;
  logic                writeback_pop;
  logic [WRITEBACK_SLOTS-1:0] writeback_valid;
  logic [WRITEBACK_SLOTS-1:0][LSET_W-1:0] writeback_set;
  logic [WRITEBACK_SLOTS-1:0][WAY_W-1:0] writeback_way;
  logic [WRITEBACK_W-1:0] writeback_head;
  logic [WRITEBACK_W-1:0] writeback_tail;
  logic                writeback_room;

  // Follow the global phase
  assign phase_change = phase_in != phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase_in;
    end
  end

  // Register the finished visit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step_marked <= '0;
      step_refresh <= '0;
      step_writeback <= 1'b0;
    end else begin
      step_valid <= leave_valid;
      step_marked <= marked_valid ? marked_count : '0;
      step_refresh <= leave_refresh;
      step_writeback <= leave_writeback;
    end
  end

  always_ff @(posedge clk) begin
    step_set <= leave_set;
  end

  // End a pass once its visits are done and its commands have left the data path
  assign pass_end = pass_active && pointer[LSET_W] && !visit_busy && !step_valid &&
                    credits_free == CREDIT_W'(SWEEP_FIFO_DEPTH);

  // Queue a pass on every phase change, unless eight are outstanding
  assign queue_full = pass_active && pass_pending == 3'd7 && !pass_end;
  assign pass_queued = phase_change && !queue_full;

  always_comb begin
    next_active = pass_active;
    next_phase = pass_phase;
    next_pending = pass_pending;
    pass_start = 1'b0;
    if (pass_end) begin
      if (pass_pending != 3'd0) begin
        next_phase = pass_phase + 2'd1;
        next_pending = pass_pending - 3'd1;
        pass_start = 1'b1;
      end else begin
        next_active = 1'b0;
      end
    end
    if (pass_queued) begin
      if (next_active) begin
        next_pending = next_pending + 3'd1;
      end else begin
        next_active = 1'b1;
        next_phase = phase_in;
        pass_start = 1'b1;
      end
    end
  end

  assign start_phase = next_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      pass_phase <= '0;
      pass_pending <= '0;
      pointer <= '0;
    end else begin
      pass_active <= next_active;
      pass_phase <= next_phase;
      pass_pending <= next_pending;
      if (pass_start) begin
        pointer <= '0;
      end else if (visit_enter) begin
        pointer <= pointer + 1'b1;
      end
    end
  end

  // Let a visit enter with eight credits and a buffer slot
  assign visit_ready = pass_active && !pointer[LSET_W] && credits_free >= CREDIT_W'(8) && slots != '0;

  // Count sweep credits
  // A visit takes eight. One that can send no command gives them back from the read stage, so empty sets pass at one a cycle.
  // Any other visit keeps one per marked way past the check stage, so a bank visits faster than the port drains
  // its sweep queue and the queue builds a reserve for the sets that send nothing.
  assign marked_count = CREDIT_W'($countones(marked_ways));
  assign check_return = marked_valid ? CREDIT_W'(8) - marked_count : '0;
  assign late_return = step_valid ? step_marked - CREDIT_W'($countones(step_refresh)) - CREDIT_W'(step_writeback) : '0;
  assign returned = check_return + late_return + CREDIT_W'(done);

  // Register the entry and the read-stage return before they reach the count
  // Both arrive late in the cycle, from the arbitration and from the macro outputs, so each goes straight into a flop
  // and the free count that the next visit sees adds them a cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entered <= 1'b0;
      returned_early <= 1'b0;
    end else begin
      entered <= visit_enter;
      returned_early <= early_return;
    end
  end

  assign credits_free = credits + (returned_early ? CREDIT_W'(8) : '0) - (entered ? CREDIT_W'(8) : '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_W'(SWEEP_FIFO_DEPTH);
    end else begin
      credits <= credits_free + returned;
    end
  end

  assign held = 5'(CREDIT_W'(SWEEP_FIFO_DEPTH) - credits);

  // Count buffer slots, held from entry until the visit's refreshes are out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slots <= SLOT_W'(SLOTS);
    end else begin
      slots <= slots - SLOT_W'(visit_enter) + SLOT_W'(step_valid && step_refresh == '0) +
               SLOT_W'(buffer_pop);
    end
  end

  // Spend the writeback ticket once
  // Clear the spent flag only while wb_ticket is low, because a new ticket cannot be told from the spent one.
  assign ticket_held = ticket && !spent && writeback_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spent <= 1'b0;
    end else begin
      spent <= ticket && (spent || writeback_now);
    end
  end

  // Buffer the refresh masks of finished visits
  assign buffer_push = step_valid && step_refresh != '0;
  assign head_mask = buffer_mask[buffer_head];

  always_comb begin
    head_bit = '0;
    head_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (head_mask[w]) begin
        head_bit = WAYS'(1) << w;
        head_way = WAY_W'(w);
      end
    end
  end

  // Send a writeback at once, ahead of the buffered refreshes
  // It must reach the data path before any demand command decided after it, which leaves a cycle later at the earliest.
  assign writeback_now = leave_valid && leave_writeback;
  assign buffer_emit = buffer_count != '0 && !writeback_now;
  assign buffer_pop = buffer_emit && head_mask == head_bit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_head <= '0;
      buffer_tail <= '0;
      buffer_count <= '0;
    end else begin
      if (buffer_pop) begin
        buffer_head <= buffer_head == PTR_W'(SLOTS - 1) ? '0 : buffer_head + 1'b1;
      end
      if (buffer_push) begin
        buffer_tail <= buffer_tail == PTR_W'(SLOTS - 1) ? '0 : buffer_tail + 1'b1;
      end
      buffer_count <= buffer_count + SLOT_W'(buffer_push) - SLOT_W'(buffer_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_emit) begin
      buffer_mask[buffer_head] <= head_mask & ~head_bit;
    end
    if (buffer_push) begin
      buffer_set[buffer_tail] <= step_set;
      buffer_mask[buffer_tail] <= step_refresh;
    end
  end

  // Drive the sweep command port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swp_valid <= 1'b0;
      swp_op <= SWP_REFRESH;
    end else begin
      swp_valid <= writeback_now || buffer_emit;
      swp_op <= writeback_now ? SWP_WRITEBACK : SWP_REFRESH;
    end
  end

  always_ff @(posedge clk) begin
    if (writeback_now) begin
      swp_set <= leave_set;
      swp_way <= leave_way;
      swp_tag <= leave_tag;
    end else begin
      swp_set <= buffer_set[buffer_head];
      swp_way <= head_way;
      swp_tag <= '0;
    end
  end

  // Mirror the order of the data path's sweep queue, one writeback flag per command
  assign command_push = writeback_now || buffer_emit;
  assign writeback_pop = done && command_writeback[command_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_head <= '0;
      command_tail <= '0;
    end else begin
      if (done) begin
        command_head <= command_head + 1'b1;
      end
      if (command_push) begin
        command_tail <= command_tail + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (command_push) begin
      command_writeback[command_tail] <= writeback_now;
    end
  end

  // Keep the set and way of every writeback until its command leaves the sweep queue
  // Its line counts as dirty until then, because memory has not yet been sent the data.
  assign writeback_room = !writeback_valid[writeback_tail];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_valid <= '0;
      writeback_head <= '0;
      writeback_tail <= '0;
    end else begin
      if (writeback_pop) begin
        writeback_valid[writeback_head] <= 1'b0;
        writeback_head <= writeback_head + 1'b1;
      end
      if (writeback_now) begin
        writeback_valid[writeback_tail] <= 1'b1;
        writeback_tail <= writeback_tail + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (writeback_now) begin
      writeback_set[writeback_tail] <= leave_set;
      writeback_way[writeback_tail] <= leave_way;
    end
  end

  // Find the ways of a set whose writeback is queued
  always_comb begin
    look_ways = '0;
    for (int e = 0; e < WRITEBACK_SLOTS; e++) begin
      if (writeback_valid[e] && writeback_set[e] == look_set) begin
        look_ways[writeback_way[e]] = 1'b1;
      end
    end
  end

endmodule
