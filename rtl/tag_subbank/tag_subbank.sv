// Tag sub-bank
module tag_subbank
  import llc_pkg::*;
#(
  parameter int REQ_QUEUE_DEPTH = 12
) (
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic                  ring_clk,
  input  logic                  ring_in_rst_n,
  input  logic                  ring_in_valid,
  input  logic [RING_W-1:0]     ring_in_data,
  output logic                  ring_out_rst_n,
  output logic                  ring_out_valid,
  output logic [RING_W-1:0]     ring_out_data,
  input  logic                  scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan chains are stitched by the flow
  input  logic [4:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4:0]            scan_out,
  output logic                  init_done,
  input  logic                  req_valid,
  input  logic [3:0]            req_op,
  input  logic [TXID_W-1:0]     req_txid,
  input  logic [LSET_W-1:0]     req_set,
  input  logic [TAG_W-1:0]      req_tag,
  input  logic [WAY_W-1:0]      req_way,
  input  logic [1:0]            req_state,
  input  logic                  req_dirty,
  input  logic [BUFFER_W-1:0]   req_buffer,
  output logic                  req_credit,
  output logic                  rsp_valid,
  output logic [RSP_FLIT_W-1:0] rsp_flit,
  input  logic [2:0]            cfg_n,
  input  logic [2:0]            cfg_m,
  input  logic [1:0]            phase,
  output logic                  dmd_valid,
  output logic [1:0]            dmd_op,
  output logic [LSET_W-1:0]     dmd_set,
  output logic [WAY_W-1:0]      dmd_way,
  output logic [BUFFER_W-1:0]   dmd_buffer,
  output logic [TXID_W-1:0]     dmd_txid,
  output logic [1:0]            dmd_state,
  output logic                  dmd_dirty,
  input  logic                  dmd_done,
  output logic                  swp_valid,
  output logic                  swp_op,
  output logic [LSET_W-1:0]     swp_set,
  output logic [WAY_W-1:0]      swp_way,
  output logic [TAG_W-1:0]      swp_tag,
  output logic                  swp_urgent,
  input  logic                  swp_done,
  input  logic                  wb_ticket
);

  localparam int REQ_W = 4 + TXID_W + LSET_W + TAG_W + WAY_W + 2 + 1 + BUFFER_W;
  localparam int ROW_W = WAYS * 32;
  localparam int SWEEP_SLOTS = 4;

  // Reset and input registers
  logic                core_rst_n;
  logic                in_valid;
  logic [REQ_W-1:0]    in_word;
  logic [2:0]          cfg_n_q;
  logic [2:0]          cfg_m_q;
  logic [1:0]          phase_q;
  logic                dmd_done_q;
  logic                swp_done_q;
  logic                wb_ticket_q;

  // Table initialization
  logic                init_busy;
  logic [6:0]          init_row;

  // Arbitration
  logic                head_valid;
  logic [REQ_W-1:0]    head_word;
  logic [3:0]          head_op;
  logic [LSET_W-1:0]   head_set;
  logic                head_reads;
  logic                head_tag_writer;
  logic                head_needs_credit;
  logic                head_ok;
  logic [LSET_W-1:0]   visit_set;
  logic                visit_ok;
  logic                take_visit;
  logic                take_request;
  logic                enter_reads;
  logic [LSET_W-1:0]   enter_set;
  logic                dmd_credit_available;

  // Macro ports
  logic [3:0]          tag_enable;
  logic [3:0]          tag_write;
  logic [7:0]          tag_addr [4];
  logic [127:0]        tag_rdata [4];
  logic [3:0]          meta_read;
  logic [3:0]          meta_write;
  logic [6:0]          meta_waddr;
  logic [63:0]         meta_wdata;
  logic [63:0]         meta_rdata [4];

  // Read stage
  logic                r_valid;
  logic                r_visit;
  logic                r_reads;
  logic                r_tag_writer;
  logic                r_credit;
  logic [3:0]          r_op;
  logic [TXID_W-1:0]   r_txid;
  logic [LSET_W-1:0]   r_set;
  logic [TAG_W-1:0]    r_tag;
  logic [WAY_W-1:0]    r_way;
  logic [1:0]          r_state;
  logic                r_dirty;
  logic [BUFFER_W-1:0] r_buffer;
  logic [1:0]          r_pass_phase;
  logic [ROW_W-1:0]    r_tags;
  logic [63:0]         r_meta;
  logic [WAYS-1:0]     r_match;
  logic [WAYS-1:0]     r_parity_error;
  logic [WAYS-1:0]     r_resv_ways;
  logic [RESV_ENTRIES-1:0] r_resv_match;
  logic [WAYS-1:0]     r_pending;
  logic [WAYS-1:0]     r_queued;
  logic                r_fresh;
  logic                r_ahead;
  logic                r_after;
  logic                r_demand_ahead;
  logic [WAYS-1:0]     r_may_send;
  logic [WAYS-1:0]     r_marked;
  logic                r_idle;

  // Check stage
  logic                c_valid;
  logic                c_visit;
  logic                c_reads;
  logic                c_tag_writer;
  logic                c_credit;
  logic [3:0]          c_op;
  logic [TXID_W-1:0]   c_txid;
  logic [LSET_W-1:0]   c_set;
  logic [WAY_W-1:0]    c_way;
  logic [1:0]          c_state;
  logic                c_dirty;
  logic [BUFFER_W-1:0] c_buffer;
  logic [1:0]          c_pass_phase;
  logic [ROW_W-1:0]    c_tags;
  logic [63:0]         c_meta;
  logic [WAYS-1:0]     c_match;
  logic [WAYS-1:0]     c_parity_error;
  logic [WAYS-1:0]     c_resv_ways;
  logic [RESV_ENTRIES-1:0] c_resv_match;
  logic [WAYS-1:0]     c_pending;
  logic [WAYS-1:0]     c_queued;
  logic                c_fresh;
  logic                c_ahead;
  logic [1:0]          c_phase;
  logic [31:0]         c_entry;
  logic                c_after;
  logic                c_after_read;
  logic                c_idle;
  logic [WAYS-1:0]     c_marked;

  // Check stage decisions
  logic [63:0]         meta_now;
  logic [WAYS-1:0]     valid_now;
  logic [WAYS-1:0]     dirty_now;
  logic [6:0]          plru_now;
  logic [WAYS-1:0]     resv_ways_now;
  logic [RESV_ENTRIES-1:0] resv_match_now;
  logic                named_resv;
  logic [3:0]          named_entry;
  logic [WAYS-1:0]     pending_now;
  logic [WAYS-1:0]     queued_now;
  logic [WAYS-1:0]     reported_dirty;
  logic [WAYS-1:0]     hit_vector;
  logic                hit;
  logic [WAY_W-1:0]    hit_way;
  logic                victim_found;
  logic [WAY_W-1:0]    victim_way;
  logic                is_lookup;
  logic                is_read;
  logic                is_write;
  logic                is_fill;
  logic                is_cancel;
  logic                is_setstate;
  logic                tag_check;
  logic                lookup_retry;
  logic                lookup_miss;
  logic                fill_noresv;
  logic                fill_refused;
  logic                fill_accept;
  logic                write_hit;
  logic                state_clear;
  logic [WAY_W-1:0]    line_way;
  logic [WAY_W-1:0]    touch_way;
  logic [1:0]          hit_state;
  logic                victim_valid;
  logic [1:0]          victim_state;
  logic [TAG_W-1:0]    victim_tag;
  logic [1:0]          named_state;
  logic [TAG_W-1:0]    named_tag;
  logic                old_valid;
  logic [1:0]          old_phase;
  logic                touch;
  logic                restore;
  logic                line_valid;
  logic                line_dirty;
  logic [2:0]          line_count;
  logic [63:0]         demand_meta;
  logic [63:0]         visit_meta;
  logic [WAYS-1:0]     visit_refresh;
  logic                visit_writeback;
  logic [WAY_W-1:0]    visit_way;
  logic [WAYS-1:0]     visit_drop;
  logic [WAYS-1:0]     visit_found;
  logic                write_tag;
  logic [127:0]        tag_row_next;
  logic                write_meta;
  logic                resv_make;
  logic                resv_free;
  logic                send_response;
  logic [3:0]          rsp_code;
  logic [WAY_W-1:0]    rsp_way;
  logic [1:0]          rsp_state;
  logic                rsp_dirty;
  logic [TAG_W-1:0]    rsp_tag;
  logic                send_demand;
  logic [1:0]          demand_op;
  logic [1:0]          demand_state;
  logic                demand_dirty;
  logic                inject_armed;
  logic [15:0]         inject_cfg;
  logic                inject_written;

  // Write stage
  logic                w_tag_write;
  logic [1:0]          w_tag_macro;
  logic [127:0]        w_tag_row;
  logic                w_meta_write;
  logic [LSET_W-1:0]   w_set;
  logic [63:0]         w_meta_row;
  logic                w2_meta_write;
  logic [LSET_W-1:0]   w2_set;
  logic [63:0]         w2_meta_row;

  // Tables and sweep
  logic                resv_full;
  logic                resv_last_make;
  logic                resv_last_free;
  logic [3:0]          resv_last_entry;
  logic [WAY_W-1:0]    resv_last_way;
  logic [1:0]          current_phase;
  logic                phase_change;
  logic                pass_queued;
  logic                pass_start;
  logic [1:0]          start_phase;
  logic                pass_end;
  logic                pass_active;
  logic [1:0]          pass_phase;
  logic [2:0]          pass_pending;
  logic [LSET_W:0]     pass_pointer;
  logic [4:0]          sweep_held;
  logic                visit_ready;
  logic                ticket_held;
  logic                urgent;
  logic [127:0]        stat;

  assign scan_out = '0;

  // Register the reset and the inputs
  always_ff @(posedge core_clk) begin
    core_rst_n <= rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      in_valid <= 1'b0;
      cfg_n_q <= '0;
      cfg_m_q <= '0;
      phase_q <= '0;
      dmd_done_q <= 1'b0;
      swp_done_q <= 1'b0;
      wb_ticket_q <= 1'b0;
    end else begin
      in_valid <= req_valid;
      cfg_n_q <= cfg_n;
      cfg_m_q <= cfg_m;
      phase_q <= phase;
      dmd_done_q <= dmd_done;
      swp_done_q <= swp_done;
      wb_ticket_q <= wb_ticket;
    end
  end

  always_ff @(posedge core_clk) begin
    in_word <= {req_op, req_txid, req_set, req_tag, req_way, req_state, req_dirty, req_buffer};
  end

  // Clear the meta rows after reset, all four macros at once
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      init_busy <= 1'b1;
      init_row <= '0;
      init_done <= 1'b0;
    end else if (init_busy) begin
      init_row <= init_row + 1'b1;
      if (init_row == 7'd127) begin
        init_busy <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // Queue requests
  subbank_request_queue #(
    .DEPTH(REQ_QUEUE_DEPTH),
    .WIDTH(REQ_W)
  ) u_queue (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .in_valid     (in_valid),
    .in_word      (in_word),
    .head_valid   (head_valid),
    .head_word    (head_word),
    .take         (take_request),
    .credit_enable(init_done),
    .req_credit   (req_credit)
  );

  assign head_op = head_word[REQ_W-1 -: 4];
  assign head_set = head_word[REQ_W-5-TXID_W -: LSET_W];
  assign head_reads = head_op == OP_LOOKUP || head_op == OP_READ || head_op == OP_WRITE || head_op == OP_FILL ||
                      head_op == OP_SETSTATE;
  assign head_tag_writer = head_op == OP_FILL || head_op == OP_SETSTATE;
  assign head_needs_credit = head_op == OP_READ || head_op == OP_WRITE || head_op == OP_FILL;

  // Choose the entering operation
  // Hold back a set while an older FILL or SETSTATE of it may still write its tag row, because tag rows have no bypass.
  assign head_ok = head_valid && !init_busy &&
                   !(w_tag_write && w_set[LSET_W-1] == head_set[LSET_W-1]) &&
                   !(r_valid && r_tag_writer && r_set == head_set) &&
                   !(c_valid && c_tag_writer && c_set == head_set) &&
                   (!head_needs_credit || dmd_credit_available);

  assign visit_set = pass_pointer[LSET_W-1:0];
  assign visit_ok = visit_ready && !init_busy &&
                    !(w_tag_write && w_set[LSET_W-1] == visit_set[LSET_W-1]) &&
                    !(r_valid && r_tag_writer && r_set == visit_set) &&
                    !(c_valid && c_tag_writer && c_set == visit_set);

  assign take_visit = visit_ok && (urgent || !head_ok);
  assign take_request = head_ok && !(visit_ok && urgent);

  assign enter_set = take_visit ? visit_set : head_set;
  assign enter_reads = take_visit || (take_request && head_reads);

  // Drive the tag macros
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      tag_write[i] = w_tag_write && w_tag_macro == 2'(i);
      tag_enable[i] = tag_write[i] || (enter_reads && enter_set[LSET_W-1] == 1'(i / 2));
      tag_addr[i] = tag_write[i] ? w_set[7:0] : enter_set[7:0];
    end
  end

  // Drive the meta macros
  assign meta_waddr = init_busy ? init_row : w_set[6:0];
  assign meta_wdata = init_busy ? '0 : w_meta_row;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      meta_read[i] = enter_reads && enter_set[8:7] == 2'(i);
      meta_write[i] = init_busy || (w_meta_write && w_set[8:7] == 2'(i));
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_macro
    tag_sram u_tag (
      .clk    (core_clk),
      .rst_n  (core_rst_n),
      .scan_en(scan_en),
      .enable (tag_enable[i]),
      .write  (tag_write[i]),
      .addr   (tag_addr[i]),
      .wdata  (w_tag_row),
      .rdata  (tag_rdata[i])
    );

    meta_sram u_meta (
      .clk         (core_clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .read_enable (meta_read[i]),
      .read_addr   (enter_set[6:0]),
      .read_data   (meta_rdata[i]),
      .write_enable(meta_write[i]),
      .write_addr  (meta_waddr),
      .write_mask  ('1),
      .write_data  (meta_wdata)
    );
  end

  // Load the read stage
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      r_valid <= 1'b0;
      r_visit <= 1'b0;
      r_reads <= 1'b0;
      r_tag_writer <= 1'b0;
      r_credit <= 1'b0;
    end else begin
      r_valid <= take_visit || take_request;
      r_visit <= take_visit;
      r_reads <= enter_reads;
      r_tag_writer <= take_request && head_tag_writer;
      r_credit <= take_request && head_needs_credit;
    end
  end

  always_ff @(posedge core_clk) begin
    r_op <= head_op;
    r_txid <= head_word[REQ_W-5 -: TXID_W];
    r_set <= enter_set;
    r_tag <= head_word[REQ_W-5-TXID_W-LSET_W -: TAG_W];
    r_way <= head_word[BUFFER_W+3 +: WAY_W];
    r_state <= head_word[BUFFER_W+1 +: 2];
    r_dirty <= head_word[BUFFER_W];
    r_buffer <= head_word[BUFFER_W-1:0];
    r_pass_phase <= pass_phase;
  end

  // Select the set's rows
  // Take a meta row from the write stage while the macro does not hold it yet, so a read never relies on the macro during a write of its row.
  assign r_tags = r_set[LSET_W-1] ? {tag_rdata[3], tag_rdata[2]} : {tag_rdata[1], tag_rdata[0]};

  always_comb begin
    if (w_meta_write && w_set == r_set) begin
      r_meta = w_meta_row;
    end else if (w2_meta_write && w2_set == r_set) begin
      r_meta = w2_meta_row;
    end else begin
      r_meta = meta_rdata[r_set[8:7]];
    end
  end

  // Compare tags and check parity
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      r_match[w] = r_tags[32*w +: TAG_W] == r_tag;
      r_parity_error[w] = ^r_tags[32*w +: 32];
    end
  end

  // Note whether the current phase's pass and the running pass have visited the set
  assign r_ahead = pass_active && {1'b0, r_set} >= pass_pointer;
  assign r_fresh = pass_active && (pass_pending != 3'd0 || {1'b0, r_set} >= pass_pointer);

  // Note a same-set operation one stage ahead, whose row and table changes the check stage takes
  assign r_after = c_valid && c_set == r_set;

  // Mark the ways of a visit that may send a command
  // A demand read or write one stage ahead can still change the row and the pending ways, so every way counts then.
  assign r_demand_ahead = r_after && !c_visit && (c_op == OP_READ || c_op == OP_WRITE);

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      r_may_send[w] = r_meta[7*w+5] && (r_pending[w] || r_meta[7*w +: 2] == r_pass_phase);
    end
  end

  assign r_marked = r_demand_ahead ? '1 : r_may_send;

  // Find visits that cannot send a command, so that their sweep credits return from the read stage
  assign r_idle = !r_demand_ahead && r_may_send == '0;

  // Load the check stage
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      c_valid <= 1'b0;
      c_visit <= 1'b0;
      c_reads <= 1'b0;
      c_tag_writer <= 1'b0;
      c_credit <= 1'b0;
      c_after <= 1'b0;
      c_after_read <= 1'b0;
      c_idle <= 1'b0;
    end else begin
      c_valid <= r_valid;
      c_visit <= r_valid && r_visit;
      c_reads <= r_valid && r_reads;
      c_tag_writer <= r_valid && r_tag_writer;
      c_credit <= r_valid && r_credit;
      c_after <= r_after;
      c_after_read <= r_after && c_reads;
      c_idle <= r_idle;
    end
  end

  always_ff @(posedge core_clk) begin
    c_op <= r_op;
    c_txid <= r_txid;
    c_set <= r_set;
    c_way <= r_way;
    c_state <= r_state;
    c_dirty <= r_dirty;
    c_buffer <= r_buffer;
    c_pass_phase <= r_pass_phase;
    c_tags <= r_tags;
    c_meta <= r_meta;
    c_match <= r_match & ~r_parity_error;
    c_parity_error <= r_parity_error;
    c_resv_ways <= r_resv_ways;
    c_resv_match <= r_resv_match;
    c_pending <= r_pending;
    c_queued <= r_queued;
    c_marked <= r_marked;
    c_fresh <= r_fresh;
    c_ahead <= r_ahead;
    c_phase <= current_phase;
    c_entry <= {^{r_state, r_tag}, r_state, r_tag};
  end

  // Take the row of the operation one ahead, which holds every older change of the set
  assign meta_now = c_after_read ? w_meta_row : c_meta;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      valid_now[w] = meta_now[7*w+5];
      dirty_now[w] = meta_now[7*w+6];
    end
  end

  assign plru_now = meta_now[62:56];

  // Add the reservation change and the demand command of the operation one ahead
  always_comb begin
    resv_ways_now = c_resv_ways;
    if (resv_last_make && c_after) begin
      resv_ways_now[resv_last_way] = 1'b1;
    end
    if (resv_last_free && c_after) begin
      resv_ways_now[resv_last_way] = 1'b0;
    end

    resv_match_now = c_resv_match;
    if (resv_last_free) begin
      resv_match_now[resv_last_entry] = 1'b0;
    end
    if (resv_last_make && c_after && resv_last_way == c_way) begin
      resv_match_now[resv_last_entry] = 1'b1;
    end
  end

  assign named_resv = |resv_match_now;

  always_comb begin
    named_entry = '0;
    for (int e = 0; e < RESV_ENTRIES; e++) begin
      if (resv_match_now[e]) begin
        named_entry = 4'(e);
      end
    end
  end

  always_comb begin
    pending_now = c_pending;
    if (dmd_valid && dmd_op != DMD_DROP && c_after) begin
      pending_now[dmd_way] = 1'b1;
    end
  end

  // Add the writeback that a visit one ahead has just queued, and report queued writebacks as dirty
  always_comb begin
    queued_now = c_queued;
    if (swp_valid && swp_op == SWP_WRITEBACK && c_after) begin
      queued_now[swp_way] = 1'b1;
    end
  end

  assign reported_dirty = dirty_now | queued_now;

  // Find the hit and the victim
  assign hit_vector = c_match & valid_now;
  assign hit = |hit_vector;

  always_comb begin
    hit_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (hit_vector[w]) begin
        hit_way = WAY_W'(w);
      end
    end
  end

  subbank_victim u_victim (
    .valid   (valid_now),
    .reserved(resv_ways_now),
    .plru    (plru_now),
    .found   (victim_found),
    .way     (victim_way)
  );

  // Decode the operation
  assign is_lookup = c_valid && !c_visit && c_op == OP_LOOKUP;
  assign is_read = c_valid && !c_visit && c_op == OP_READ;
  assign is_write = c_valid && !c_visit && c_op == OP_WRITE;
  assign is_fill = c_valid && !c_visit && c_op == OP_FILL;
  assign is_cancel = c_valid && !c_visit && c_op == OP_CANCEL;
  assign is_setstate = c_valid && !c_visit && c_op == OP_SETSTATE;
  assign tag_check = is_lookup || is_read || is_write || is_setstate;

  assign lookup_retry = resv_full || !victim_found;
  assign lookup_miss = is_lookup && !hit && !lookup_retry;
  assign fill_noresv = is_fill && !named_resv;
  assign fill_refused = is_fill && named_resv && valid_now[c_way] && reported_dirty[c_way];
  assign fill_accept = is_fill && named_resv && !(valid_now[c_way] && reported_dirty[c_way]);
  assign write_hit = is_write && hit;
  assign state_clear = is_setstate && hit && c_state == STATE_I;

  // Pick the way whose fields change and the way that the tree records
  // Only a miss uses the victim, which keeps the victim logic out of the field updates.
  assign line_way = is_fill || is_cancel ? c_way : hit_way;
  assign touch_way = is_lookup && !hit ? victim_way : line_way;

  assign hit_state = c_tags[32*hit_way+TAG_W +: 2];
  assign victim_valid = valid_now[victim_way];
  assign victim_state = c_tags[32*victim_way+TAG_W +: 2];
  assign victim_tag = c_tags[32*victim_way +: TAG_W];
  assign named_state = c_tags[32*c_way+TAG_W +: 2];
  assign named_tag = c_tags[32*c_way +: TAG_W];
  assign old_valid = valid_now[line_way];
  assign old_phase = meta_now[7*line_way +: 2];

  // Update the line's meta fields and the pseudo-LRU tree
  assign touch = (is_lookup && (hit || !lookup_retry)) || ((is_read || is_write || is_setstate) && hit) ||
                 fill_accept;
  assign restore = (is_read && hit) || write_hit || fill_accept;

  always_comb begin
    line_valid = old_valid;
    line_dirty = dirty_now[line_way];
    if (fill_accept) begin
      line_valid = 1'b1;
      line_dirty = c_dirty;
    end else if (write_hit) begin
      line_dirty = 1'b1;
    end else if (state_clear) begin
      line_valid = 1'b0;
      line_dirty = 1'b0;
    end

    if (c_fresh) begin
      line_count = 3'd7;
    end else if (line_dirty) begin
      line_count = cfg_n_q;
    end else begin
      line_count = cfg_m_q;
    end
  end

  // Build the new row
  // Keep it equal to the current row when nothing changes, because the next operation may take it from the write stage.
  always_comb begin
    demand_meta = meta_now;
    for (int w = 0; w < WAYS; w++) begin
      if (WAY_W'(w) == line_way) begin
        demand_meta[7*w+5] = line_valid;
        demand_meta[7*w+6] = line_dirty;
        if (restore) begin
          demand_meta[7*w +: 2] = c_phase;
          demand_meta[7*w+2 +: 3] = line_count;
        end
      end
    end
    if (touch) begin
      demand_meta[56] = ~touch_way[2];
      if (touch_way[2]) begin
        demand_meta[58] = ~touch_way[1];
      end else begin
        demand_meta[57] = ~touch_way[1];
      end
      for (int p = 0; p < 4; p++) begin
        if (2'(p) == touch_way[2:1]) begin
          demand_meta[59+p] = ~touch_way[0];
        end
      end
    end
  end

  // Decide the visit's refreshes, writeback and drops
  subbank_visit u_visit (
    .meta         (meta_now),
    .pending      (pending_now),
    .pass_phase   (c_pass_phase),
    .cfg_n        (cfg_n_q),
    .cfg_m        (cfg_m_q),
    .ticket       (ticket_held),
    .meta_next    (visit_meta),
    .refresh      (visit_refresh),
    .writeback    (visit_writeback),
    .writeback_way(visit_way),
    .drop         (visit_drop),
    .found        (visit_found)
  );

  // Rebuild the tag row of the line's macro
  assign write_tag = fill_accept || (is_setstate && hit);

  always_comb begin
    tag_row_next = line_way[2] ? c_tags[255:128] : c_tags[127:0];
    for (int j = 0; j < 4; j++) begin
      if (2'(j) == line_way[1:0]) begin
        tag_row_next[32*j +: 32] = c_entry ^ {inject_armed, 31'd0};
      end
    end
  end

  assign write_meta = (c_valid && c_visit) || touch;

  // Arm the parity injection on a ring write
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      inject_armed <= 1'b0;
    end else if (inject_written) begin
      inject_armed <= inject_cfg == 16'd1;
    end else if (write_tag) begin
      inject_armed <= 1'b0;
    end
  end

  // Change the reservation table
  assign resv_make = lookup_miss;
  assign resv_free = fill_accept || (is_cancel && named_resv);

  // Build the response
  always_comb begin
    send_response = c_valid && !c_visit && !(is_read && hit);
    rsp_code = RSP_ERROR;
    rsp_way = '0;
    rsp_state = STATE_I;
    rsp_dirty = 1'b0;
    rsp_tag = '0;
    if (is_lookup) begin
      if (hit) begin
        rsp_code = RSP_HIT;
        rsp_way = hit_way;
        rsp_state = hit_state;
        rsp_dirty = reported_dirty[hit_way];
      end else if (lookup_retry) begin
        rsp_code = RSP_RETRY;
      end else begin
        rsp_code = RSP_MISS;
        rsp_way = victim_way;
        if (victim_valid) begin
          rsp_state = victim_state;
          rsp_dirty = reported_dirty[victim_way];
          rsp_tag = victim_tag;
        end
      end
    end else if (is_read) begin
      rsp_code = RSP_READ_MISS;
    end else if (is_write) begin
      if (hit) begin
        rsp_code = RSP_WRITE_ACK;
        rsp_way = hit_way;
        rsp_state = hit_state;
      end else begin
        rsp_code = RSP_WRITE_MISS;
      end
    end else if (is_fill) begin
      rsp_way = c_way;
      if (fill_noresv) begin
        rsp_code = RSP_FILL_NORESV;
      end else if (fill_refused) begin
        rsp_code = RSP_FILL_REFUSED;
        rsp_state = named_state;
        rsp_dirty = 1'b1;
        rsp_tag = named_tag;
      end else begin
        rsp_code = RSP_FILL_ACK;
        rsp_state = c_state;
        rsp_dirty = c_dirty;
      end
    end else if (is_cancel) begin
      rsp_way = c_way;
      rsp_code = named_resv ? RSP_CANCEL_ACK : RSP_CANCEL_NORESV;
    end else if (is_setstate) begin
      if (hit) begin
        rsp_code = RSP_STATE_ACK;
        rsp_way = hit_way;
        rsp_state = c_state;
      end else begin
        rsp_code = RSP_STATE_MISS;
      end
    end
  end

  // Build the demand command
  // Send a drop for a missed write or a refused fill, because its line buffer must still be freed.
  assign send_demand = (is_read && hit) || is_write || is_fill;

  always_comb begin
    demand_op = DMD_DROP;
    demand_state = STATE_I;
    demand_dirty = 1'b0;
    if (is_read) begin
      demand_op = DMD_READ;
      demand_state = hit_state;
      demand_dirty = reported_dirty[line_way];
    end else if (write_hit || fill_accept) begin
      demand_op = DMD_WRITE;
      demand_state = is_fill ? c_state : hit_state;
      demand_dirty = line_dirty;
    end
  end

  // Load the response register and the demand port
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rsp_valid <= 1'b0;
      dmd_valid <= 1'b0;
      dmd_op <= DMD_READ;
    end else begin
      rsp_valid <= send_response;
      dmd_valid <= send_demand;
      dmd_op <= demand_op;
    end
  end

  always_ff @(posedge core_clk) begin
    rsp_flit <= {rsp_code, c_txid, rsp_way, rsp_state, rsp_dirty, rsp_tag};
    dmd_set <= c_set;
    dmd_way <= line_way;
    dmd_buffer <= c_buffer;
    dmd_txid <= c_txid;
    dmd_state <= demand_state;
    dmd_dirty <= demand_dirty;
  end

  // Load the macro writes
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      w_tag_write <= 1'b0;
      w_meta_write <= 1'b0;
      w2_meta_write <= 1'b0;
    end else begin
      w_tag_write <= write_tag;
      w_meta_write <= write_meta;
      w2_meta_write <= w_meta_write;
    end
  end

  always_ff @(posedge core_clk) begin
    w_tag_macro <= {c_set[LSET_W-1], line_way[2]};
    w_tag_row <= tag_row_next;
    w_set <= c_set;
    w_meta_row <= c_visit ? visit_meta : demand_meta;
    w2_set <= w_set;
    w2_meta_row <= w_meta_row;
  end

  // Reservation table
  subbank_resv_table u_resv (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .look_set   (r_set),
    .look_way   (r_way),
    .look_ways  (r_resv_ways),
    .look_match (r_resv_match),
    .full       (resv_full),
    .make       (resv_make),
    .free       (resv_free),
    .free_entry (named_entry),
    .update_set (c_set),
    .update_way (touch_way),
    .last_make  (resv_last_make),
    .last_free  (resv_last_free),
    .last_entry (resv_last_entry),
    .last_way   (resv_last_way)
  );

  // Demand command mirror and credits
  subbank_pending u_pending (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .push            (send_demand),
    .push_access     (demand_op != DMD_DROP),
    .push_set        (c_set),
    .push_way        (line_way),
    .pop             (dmd_done_q),
    .look_set        (r_set),
    .look_ways       (r_pending),
    .credit_take     (take_request && head_needs_credit),
    .credit_return   (c_credit && !send_demand),
    .credit_available(dmd_credit_available)
  );

  // Sweep passes and commands
  subbank_sweep #(
    .SLOTS(SWEEP_SLOTS)
  ) u_sweep (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .phase_in       (phase_q),
    .phase          (current_phase),
    .phase_change   (phase_change),
    .pass_queued    (pass_queued),
    .pass_start     (pass_start),
    .start_phase    (start_phase),
    .pass_end       (pass_end),
    .pass_active    (pass_active),
    .pass_phase     (pass_phase),
    .pass_pending   (pass_pending),
    .pointer        (pass_pointer),
    .held           (sweep_held),
    .visit_ready    (visit_ready),
    .visit_enter    (take_visit),
    .visit_busy     ((r_valid && r_visit) || (c_valid && c_visit)),
    .early_return   (r_valid && r_visit && r_idle),
    .marked_valid   (c_valid && c_visit && !c_idle),
    .marked_ways    (c_marked),
    .leave_valid    (c_valid && c_visit),
    .leave_set      (c_set),
    .leave_refresh  (visit_refresh),
    .leave_writeback(visit_writeback),
    .leave_way      (visit_way),
    .leave_tag      (c_tags[32*visit_way +: TAG_W]),
    .done           (swp_done_q),
    .ticket         (wb_ticket_q),
    .ticket_held    (ticket_held),
    .look_set       (r_set),
    .look_ways      (r_queued),
    .swp_valid      (swp_valid),
    .swp_op         (swp_op),
    .swp_set        (swp_set),
    .swp_way        (swp_way),
    .swp_tag        (swp_tag)
  );

  // Deadline rule
  subbank_deadline u_deadline (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .phase_change(phase_change),
    .new_phase   (phase_q),
    .pass_queued (pass_queued),
    .pass_start  (pass_start),
    .pass_end    (pass_end),
    .start_phase (start_phase),
    .pass_active (pass_active),
    .pass_phase  (pass_phase),
    .pass_pending(pass_pending),
    .pointer     (pass_pointer),
    .held        (sweep_held),
    .line_write  (touch),
    .line_ahead  (c_ahead),
    .old_valid   (old_valid),
    .old_phase   (old_phase),
    .new_valid   (line_valid),
    .line_phase  (restore ? c_phase : old_phase),
    .visit_done  (c_valid && c_visit),
    .visit_phase (c_pass_phase),
    .visit_found (visit_found),
    .visit_drops (visit_drop),
    .urgent      (urgent)
  );

  assign swp_urgent = urgent;

  // Ring counters
  subbank_counters u_counters (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .lookup       (tag_check),
    .hit          (tag_check && hit),
    .retry        (is_lookup && !hit && lookup_retry),
    .refreshes    (c_valid && c_visit ? visit_refresh : '0),
    .writeback    (c_valid && c_visit && visit_writeback),
    .drops        (c_valid && c_visit ? visit_drop : '0),
    .parity_errors(tag_check ? c_parity_error & valid_now : '0),
    .pass         (pass_end),
    .stat         (stat)
  );

  // Ring node
  ring_node #(
    .NODE_ID  (ID_SUBBANK),
    .CFG_REGS (1),
    .CFG_RESET(16'd0),
    .CFG_MIN  (16'd0),
    .CFG_MAX  (16'd1),
    .STAT_REGS(8)
  ) u_ring_node (
    .ring_clk      (ring_clk),
    .ring_in_rst_n (ring_in_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_rst_n(ring_out_rst_n),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .cfg           (inject_cfg),
    .cfg_written   (inject_written),
    .stat          (stat),
    .scan_en       (scan_en)
  );

endmodule
