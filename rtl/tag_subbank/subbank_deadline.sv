// Refresh deadline rule
module subbank_deadline
  import llc_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            phase_change,
  input  logic [1:0]      new_phase,
  input  logic            pass_queued,
  input  logic            pass_start,
  input  logic            pass_end,
  input  logic [1:0]      start_phase,
  input  logic            pass_active,
  input  logic [1:0]      pass_phase,
  input  logic [2:0]      pass_pending,
  input  logic [LSET_W:0] pointer,
  input  logic [4:0]      held,
  input  logic            line_write,
  input  logic            line_ahead,
  input  logic            old_valid,
  input  logic [1:0]      old_phase,
  input  logic            new_valid,
  input  logic [1:0]      line_phase,
  input  logic            visit_done,
  input  logic [1:0]      visit_phase,
  input  logic [WAYS-1:0] visit_found,
  input  logic [WAYS-1:0] visit_drops,
  output logic            urgent
);

  localparam int TIME_W = 17;
  localparam int LINES_W = 13;
  localparam int SUM_W = LINES_W + 2;
  localparam int PASSES = 8;
  localparam int TERMS = PASSES + 4;
  localparam int SETS = 1 << LSET_W;
  localparam int VISIT_COST = 3;
  localparam int SUM_TERM_W = TIME_W + 2;

  logic [TIME_W-1:0]  now;
  logic [3:0][TIME_W-1:0] phase_start;
  logic [PASSES-1:0][TIME_W-1:0] pass_base;
  logic [2:0]         base_slot;
  logic               base_shift;
  logic [3:0][LINES_W-1:0] lines;
  logic [LINES_W-1:0] remaining;
  logic               step_write;
  logic               step_ahead;
  logic               step_old_valid;
  logic [1:0]         step_old_phase;
  logic               step_new_valid;
  logic [1:0]         step_new_phase;
  logic               step_visit;
  logic [1:0]         step_visit_phase;
  logic [WAYS-1:0]    step_found;
  logic [WAYS-1:0]    step_drops;
  logic               tally_write;
  logic               tally_ahead;
  logic               tally_old_valid;
  logic [1:0]         tally_old_phase;
  logic               tally_new_valid;
  logic [1:0]         tally_new_phase;
  logic               tally_visit;
  logic [1:0]         tally_visit_phase;
  logic [3:0]         tally_found;
  logic [3:0]         tally_drops;
  logic [3:0][LINES_W+1:0] lines_next;
  logic [LINES_W+1:0] remaining_next;
  logic               select_active;
  logic [3:0][LINES_W-1:0] select_lines;
  logic [LINES_W+1:0] total;
  logic [LSET_W:0]    sets_left;
  logic [LSET_W+2:0]  visit_cost;
  logic [TERMS-1:0]   select_valid;
  logic [TERMS-1:0][TIME_W-1:0] select_base;
  logic [2:0][SUM_TERM_W-1:0] select_extra;
  logic [TERMS-1:0][TIME_W-1:0] elapsed;
  logic               age_active;
  logic [TERMS-1:0]   age_valid;
  logic [TERMS-1:0][SUM_TERM_W-1:0] age;
  logic [3:0][SUM_W-1:0] sum;
  logic [TERMS-1:0]   over;

  // Free-running cycle counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= '0;
    end else begin
      now <= now + 1'b1;
    end
  end

  // Record phase starts
  // No line of phases 1 to 3 exists after a reset, so their starts are placed one to three shortest phases back.
  // The first pass of each then ends as soon after it is queued as any later pass.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int q = 0; q < 4; q++) begin
        phase_start[q] <= TIME_W'((q == 0 ? 0 : q - 4) * PHASE_LEN_MIN);
      end
    end else if (phase_change) begin
      phase_start[new_phase] <= now;
    end
  end

  // Keep the base of every outstanding pass in queue order, the running pass in slot 0
  // Two outstanding passes can share a phase when P is short, so a base per phase would not do.
  assign base_shift = pass_end && pass_start;
  assign base_slot = !pass_active ? 3'd0 : base_shift ? pass_pending : pass_pending + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_base <= '0;
    end else begin
      for (int k = 0; k < PASSES; k++) begin
        if (pass_queued && base_slot == 3'(k)) begin
          pass_base[k] <= phase_start[new_phase];
        end else if (base_shift && k < PASSES - 1) begin
          pass_base[k] <= pass_base[k + 1];
        end
      end
    end
  end

  // Register the line changes of one operation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_write <= 1'b0;
      step_visit <= 1'b0;
    end else begin
      step_write <= line_write;
      step_visit <= visit_done;
    end
  end

  always_ff @(posedge clk) begin
    step_ahead <= line_ahead;
    step_old_valid <= old_valid;
    step_old_phase <= old_phase;
    step_new_valid <= new_valid;
    step_new_phase <= line_phase;
    step_visit_phase <= visit_phase;
    step_found <= visit_found;
    step_drops <= visit_drops;
  end

  // Count the visit's lines
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tally_write <= 1'b0;
      tally_visit <= 1'b0;
    end else begin
      tally_write <= step_write;
      tally_visit <= step_visit;
    end
  end

  always_ff @(posedge clk) begin
    tally_ahead <= step_ahead;
    tally_old_valid <= step_old_valid;
    tally_old_phase <= step_old_phase;
    tally_new_valid <= step_new_valid;
    tally_new_phase <= step_new_phase;
    tally_visit_phase <= step_visit_phase;
    tally_found <= 4'($countones(step_found));
    tally_drops <= 4'($countones(step_drops));
  end

  // Count valid lines per phase
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      lines_next[q] = (LINES_W+2)'(lines[q]);
      if (tally_write && tally_new_valid && tally_new_phase == 2'(q)) begin
        lines_next[q] = lines_next[q] + 1'b1;
      end
      if (tally_write && tally_old_valid && tally_old_phase == 2'(q)) begin
        lines_next[q] = lines_next[q] - 1'b1;
      end
      if (tally_visit && tally_visit_phase == 2'(q)) begin
        lines_next[q] = lines_next[q] - (LINES_W+2)'(tally_drops);
      end
      if ((lines_next[q] >> (LINES_W + 1)) != 0) begin
        lines_next[q] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lines <= '0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        lines[q] <= LINES_W'(lines_next[q]);
      end
    end
  end

  // Count the running pass's lines in sets it has not visited yet
  always_comb begin
    remaining_next = (LINES_W+2)'(remaining);
    if (tally_write && tally_ahead && tally_new_valid && tally_new_phase == pass_phase) begin
      remaining_next = remaining_next + 1'b1;
    end
    if (tally_write && tally_ahead && tally_old_valid && tally_old_phase == pass_phase) begin
      remaining_next = remaining_next - 1'b1;
    end
    if (tally_visit) begin
      remaining_next = remaining_next - (LINES_W+2)'(tally_found);
    end
    if (remaining_next[LINES_W+1]) begin
      remaining_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= '0;
    end else if (pass_start) begin
      remaining <= lines[start_phase];
    end else begin
      remaining <= remaining_next[LINES_W-1:0];
    end
  end

  // Count the sets left to visit and the lines of a whole interval
  assign sets_left = (LSET_W+1)'(SETS) - pointer;

  always_ff @(posedge clk) begin
    visit_cost <= (LSET_W+3)'(sets_left) + (LSET_W+3)'({sets_left, 1'b0});
    total <= (LINES_W+2)'(lines[0]) + (LINES_W+2)'(lines[1]) + (LINES_W+2)'(lines[2]) + (LINES_W+2)'(lines[3]);
  end

  // Select the base of each of the next twelve passes and the work ahead of it
  // A pass not yet queued takes the latest start of its phase as its base. One more than four places beyond the
  // queued passes has no start yet and is left out. The passes four and eight places on refresh one and two
  // whole intervals of lines more, which goes into their extra work, so that the compare adds one sum of four
  // terms.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_active <= 1'b0;
      age_active <= 1'b0;
    end else begin
      select_active <= pass_active;
      age_active <= select_active;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < TERMS; k++) begin
      if (k < PASSES && 3'(k) <= pass_pending) begin
        select_base[k] <= pass_base[k % PASSES];
      end else begin
        select_base[k] <= phase_start[pass_phase + 2'(k)];
      end
      select_valid[k] <= k <= int'(pass_pending) + 4;
    end
    // Add the held sweep credits to the running pass's lines
    // They stand for commands that have left the counts, in the refresh buffer, in the data path's sweep queue or
    // in a visit that has not reached its tally.
    select_lines[0] <= (LINES_W)'(remaining) + (LINES_W)'(held);
    for (int k = 1; k < 4; k++) begin
      select_lines[k] <= lines[pass_phase + 2'(k)];
    end
    select_extra[0] <= SUM_TERM_W'(visit_cost);
    select_extra[1] <= SUM_TERM_W'(visit_cost) + SUM_TERM_W'({total, 2'b00});
    select_extra[2] <= SUM_TERM_W'(visit_cost) + SUM_TERM_W'({total, 3'b000});
  end

  // Register ages and the line sums of the next four passes
  always_comb begin
    for (int k = 0; k < TERMS; k++) begin
      elapsed[k] = now - select_base[k];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < TERMS; k++) begin
      age[k] <= SUM_TERM_W'(elapsed[k]) + select_extra[k / 4];
    end
    age_valid <= select_valid;
    sum[0] <= SUM_W'(select_lines[0]);
    sum[1] <= SUM_W'(select_lines[0]) + SUM_W'(select_lines[1]);
    sum[2] <= SUM_W'(select_lines[0]) + SUM_W'(select_lines[1]) + SUM_W'(select_lines[2]);
    sum[3] <= SUM_W'(select_lines[0]) + SUM_W'(select_lines[1]) + SUM_W'(select_lines[2]) +
              SUM_W'(select_lines[3]);
  end

  // Compare each pass's finish time with the retention time
  // The visits of the k whole passes ahead of pass k are a constant, taken off its limit.
  always_comb begin
    for (int k = 0; k < TERMS; k++) begin
      over[k] = age_valid[k] &&
                age[k] + SUM_TERM_W'({sum[k % 4], 2'b00}) >=
                SUM_TERM_W'(RETENTION_CYCLES - DEADLINE_GUARD - VISIT_COST * SETS * k);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      urgent <= 1'b0;
    end else begin
      urgent <= age_active && |over;
    end
  end

endmodule
