// Slice testbench
module llc_tb;
  import llc_tb_pkg::*;

  // Every task except start_slice is marked no_inline_task, so that it compiles to a C++ function of its own.
  // Inlined, the tasks made one run coroutine of 25 MB whose compile took over half an hour. Verilator does not
  // order the writes of a task that is not inlined. These tasks write bench state, which only clocked blocks and
  // other processes read, and rst_n and ring_rst_n, which reach only the reset synchronizers of the slice, so
  // IMPURE is switched off.
  /* verilator lint_off IMPURE */

  // Clocks and resets
  logic         core_clk;
  logic         ring_clk;
  logic         rst_n;
  logic         ring_rst_n;
  real          period_ns;
  longint       cycle;
  string        test_name;
  int unsigned  seed;

  // Ports of the slice
  logic         scan_en;
  logic [29:0]  scan_in;
  logic [29:0]  scan_out;
  logic [31:0]  da_cmd;
  logic [575:0] da_wdata;
  logic [575:0] da_rdata;
  logic         da_rvalid;
  logic         da_phase;
  logic         mreq_valid;
  logic [79:0]  mreq_flit;
  logic         mreq_credit;
  logic         mrsp_valid;
  logic [47:0]  mrsp_flit;
  logic         mrsp_credit;
  logic         mdin_valid;
  logic [255:0] mdin_flit;
  logic         mdin_credit;
  logic         mdout_valid;
  logic [255:0] mdout_flit;
  logic         mdout_credit;
  logic         memreq_valid;
  logic [79:0]  memreq_flit;
  logic         memreq_credit;
  logic         ring_in_valid;
  logic [46:0]  ring_in_data;
  logic         ring_out_valid;
  logic [46:0]  ring_out_data;

  llc_top dut (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .da_cmd         (da_cmd),
    .da_wdata       (da_wdata),
    .da_rdata       (da_rdata),
    .da_rvalid      (da_rvalid),
    .da_phase       (da_phase),
    .mreq_valid     (mreq_valid),
    .mreq_flit      (mreq_flit),
    .mreq_credit    (mreq_credit),
    .mrsp_valid     (mrsp_valid),
    .mrsp_flit      (mrsp_flit),
    .mrsp_credit    (mrsp_credit),
    .mdin_valid     (mdin_valid),
    .mdin_flit      (mdin_flit),
    .mdin_credit    (mdin_credit),
    .mdout_valid    (mdout_valid),
    .mdout_flit     (mdout_flit),
    .mdout_credit   (mdout_credit),
    .memreq_valid   (memreq_valid),
    .memreq_flit    (memreq_flit),
    .memreq_credit  (memreq_credit),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // Far ends of the links and the data array
  data_array_model u_array (
    .core_clk (core_clk), .rst_n (rst_n), .cycle (cycle),
    .da_cmd (da_cmd), .da_wdata (da_wdata), .da_rdata (da_rdata), .da_rvalid (da_rvalid),
    .da_phase (da_phase)
  );

  credit_source #(.WIDTH(80), .CREDITS(8), .NAME("mreq")) u_mreq (
    .core_clk (core_clk), .rst_n (rst_n), .cycle (cycle),
    .valid (mreq_valid), .flit (mreq_flit), .credit (mreq_credit)
  );

  credit_source #(.WIDTH(256), .CREDITS(8), .NAME("mdin")) u_mdin (
    .core_clk (core_clk), .rst_n (rst_n), .cycle (cycle),
    .valid (mdin_valid), .flit (mdin_flit), .credit (mdin_credit)
  );

  credit_sink #(.WIDTH(48), .NAME("mrsp")) u_mrsp (
    .core_clk (core_clk), .rst_n (rst_n), .cycle (cycle),
    .valid (mrsp_valid), .flit (mrsp_flit), .credit (mrsp_credit)
  );

  credit_sink #(.WIDTH(256), .NAME("mdout")) u_mdout (
    .core_clk (core_clk), .rst_n (rst_n), .cycle (cycle),
    .valid (mdout_valid), .flit (mdout_flit), .credit (mdout_credit)
  );

  credit_sink #(.WIDTH(80), .NAME("memreq")) u_memreq (
    .core_clk (core_clk), .rst_n (rst_n), .cycle (cycle),
    .valid (memreq_valid), .flit (memreq_flit), .credit (memreq_credit)
  );

  ring_agent u_ring (
    .ring_clk (ring_clk), .ring_rst_n (ring_rst_n),
    .ring_in_valid (ring_in_valid), .ring_in_data (ring_in_data),
    .ring_out_valid (ring_out_valid), .ring_out_data (ring_out_data)
  );

  llc_scoreboard u_sb (
    .core_clk (core_clk), .rst_n (rst_n), .cycle (cycle),
    .mreq_valid (mreq_valid), .mreq_flit (mreq_flit),
    .mrsp_valid (mrsp_valid), .mrsp_flit (mrsp_flit),
    .mdout_valid (mdout_valid), .mdout_flit (mdout_flit),
    .memreq_valid (memreq_valid), .memreq_flit (memreq_flit)
  );

  // Clock generation
  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0416;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // The ring clock starts off the core edges because the clocks are asynchronous
  initial begin
    ring_clk = 1'b0;
    #3.7;
    forever #5.0 ring_clk = ~ring_clk;
  end

  initial cycle = 0;
  always @(posedge core_clk)
    cycle <= cycle + 1;

  // Run state
  int           requests_at_reset;
  int           beats_at_reset;
  longint       watchdog_limit;
  int           step_index;
  int           request_number;
  int           next_txid;
  bit           shadow_fill;
  int           data_lead;
  int           data_pushed_upto;
  bit           vectors_expect_writes;
  longint       release_cycle;
  int           progress_every;
  real          figure_lookups;
  real          figure_in;
  real          figure_out;
  real          figure_refresh;
  int           figure_latency;
  bit           lookup_window;
  int           lookup_first_tag;
  int           lookup_last_tag;
  bit           in_window;
  longint       in_first_cycle;
  longint       in_last_cycle;
  int           in_beats;
  bit           out_window;
  longint       out_first_cycle;
  longint       out_last_cycle;
  int           out_beats;

  initial begin
    watchdog_limit = 2000;
    requests_at_reset = 0;
    beats_at_reset = 0;
    step_index = 0;
    request_number = 0;
    next_txid = 0;
    shadow_fill = 0;
    data_lead = 0;
    data_pushed_upto = -1;
    vectors_expect_writes = 1;
    release_cycle = 0;
    progress_every = 10000;
    figure_lookups = -1.0;
    figure_in = -1.0;
    figure_out = -1.0;
    figure_refresh = -1.0;
    figure_latency = -1;
    lookup_window = 0;
    in_window = 0;
    out_window = 0;
    in_beats = 0;
    out_beats = 0;
  end

  // Watchdog and error limit
  always @(posedge core_clk) begin
    if (cycle >= watchdog_limit) begin
      $display("ERROR watchdog: test %s still running at cycle %0d", test_name, cycle);
      $display("BENCH FAIL");
      $finish;
    end
    if (errors_seen > 40) begin
      $display("ERROR too many errors, run stopped at cycle %0d", cycle);
      $display("BENCH FAIL");
      $finish;
    end
    if (progress_every > 0 && cycle > 0 && cycle % progress_every == 0)
      $display("progress: cycle %0d, %0d responses, %0d lines out, %0d refreshes", cycle, u_sb.responses,
               u_sb.lines_out, u_array.commands[0][3] + u_array.commands[1][3] + u_array.commands[2][3] +
               u_array.commands[3][3]);
  end

  // Pin trace for debugging, between two cycles given as plusargs
  longint trace_from;
  longint trace_to;
  initial begin
    if (!$value$plusargs("trace_from=%d", trace_from))
      trace_from = -1;
    if (!$value$plusargs("trace_to=%d", trace_to))
      trace_to = -1;
  end

  always @(posedge core_clk) begin
    if (cycle >= trace_from && cycle <= trace_to)
      $display("trace %0d: mreq %0d/%0d %h mrsp %0d/%0d %h mdin %0d/%0d mdout %0d/%0d memreq %0d/%0d da %0d b%0d s%0d w%0d rv %0d ph %0d",
               cycle, mreq_valid, mreq_credit, mreq_flit[79:67], mrsp_valid, mrsp_credit, mrsp_flit[47:35],
               mdin_valid, mdin_credit, mdout_valid, mdout_credit, memreq_valid, memreq_credit,
               da_cmd[31:30], da_cmd[29:28], da_cmd[27:19], da_cmd[18:16], da_rvalid, da_phase);
  end

  // Data link throughput windows
  bit     refresh_window;
  longint refresh_cycles[$];
  longint refresh_first [4];
  longint refresh_last [4];
  initial refresh_window = 0;

  always @(posedge core_clk) begin
    if (rst_n && refresh_window && da_cmd[31:30] == DA_REFRESH) begin
      refresh_cycles.push_back(cycle);
      if (refresh_first[da_cmd[29:28]] < 0)
        refresh_first[da_cmd[29:28]] = cycle;
      refresh_last[da_cmd[29:28]] = cycle;
    end
    if (rst_n && in_window && mdin_valid) begin
      if (in_beats == 0)
        in_first_cycle = cycle;
      in_last_cycle = cycle;
      in_beats++;
    end
    if (rst_n && out_window && mdout_valid) begin
      if (out_beats == 0)
        out_first_cycle = cycle;
      out_last_cycle = cycle;
      out_beats++;
    end
  end

  // Global phase as the slice should see it
  longint       phase_start[$];
  int           phase_now;
  int           p_running;
  int           p_core_side;
  longint       p_change_cycle;
  longint       next_boundary;
  bit           phase_tracking;
  bit           phase_uncertain;

  initial begin
    phase_tracking = 0;
    phase_uncertain = 0;
    p_running = 6000;
    p_core_side = 6000;
    p_change_cycle = -100000;
    phase_now = 0;
  end

  always @(posedge core_clk) begin
    if (!rst_n) begin
      phase_tracking = 0;
    end else begin
      if (int'(u_ring.phase_len) != p_core_side) begin
        p_core_side = u_ring.phase_len;
        p_change_cycle = cycle;
      end
      if (!phase_tracking) begin
        // The timer starts when the core leaves reset, four edges after the release
        phase_tracking = 1;
        phase_start.delete();
        phase_start.push_back(cycle + 4);
        phase_now = 0;
        release_cycle = cycle;
        if (p_core_side != 6000)
          phase_uncertain = 1;
        p_running = 6000;
        next_boundary = cycle + 4 + p_running;
      end else if (cycle == next_boundary) begin
        phase_now = (phase_now + 1) % 4;
        phase_start.push_back(cycle);
        if (cycle - p_change_cycle < 700 && p_core_side != p_running) begin
          phase_uncertain = 1;
          $display("note: cycle %0d: PHASE_LEN changed %0d cycles before a phase boundary", cycle,
                   cycle - p_change_cycle);
        end
        p_running = p_core_side;
        next_boundary = cycle + p_running;
      end
    end
  end

  // Wait for the start of phase number k since the last core reset, plus an offset
  task automatic wait_phase(input int k, input int offset);
    /*verilator no_inline_task*/
    if (phase_uncertain)
      fail($sformatf("cycle %0d: the phase timeline is not known, wait for phase %0d", cycle, k));
    while (phase_start.size() <= k)
      @(posedge core_clk);
    while (cycle < phase_start[k] + offset)
      @(posedge core_clk);
  endtask

  // Resets
  task automatic set_core_state(input int state);
    /*verilator no_inline_task*/
    u_ring.core_state = state;
  endtask

  task automatic forget_traffic();
    /*verilator no_inline_task*/
    u_sb.core_reset();
    u_array.clear_rows();
    array_reads.delete();
    for (int b = 0; b < 4; b++) begin
      array_writes[b].delete();
      expected_writes[b].delete();
    end
  endtask

  // Times at which rst_n last fell and rose
  realtime reset_time;
  realtime release_time;

  // Assert rst_n between two edges and hold it; returns after the release
  task automatic pulse_core_reset(input int low_cycles, input bit exact_far_credits);
    /*verilator no_inline_task*/
    @(posedge core_clk);
    #(period_ns * (0.15 + 0.7 * real'($urandom % 100) / 100.0));
    rst_n = 1'b0;
    reset_time = $realtime;
    set_core_state(2);
    forget_traffic();
    if (exact_far_credits) begin
      u_mrsp.first_edge = FAR_CREDIT_EDGE;
      u_mdout.first_edge = FAR_CREDIT_EDGE;
      u_memreq.first_edge = FAR_CREDIT_EDGE;
    end else begin
      u_mrsp.first_edge = FAR_CREDIT_EDGE + $urandom % 8;
      u_mdout.first_edge = FAR_CREDIT_EDGE + $urandom % 8;
      u_memreq.first_edge = FAR_CREDIT_EDGE + $urandom % 8;
    end
    // Expect refusals from three ring cycles after the fall until the release
    repeat (low_cycles) begin
      @(posedge core_clk);
      if ($realtime - reset_time >= REFUSAL_START_RING_CYCLES * RING_PERIOD_NS)
        set_core_state(1);
    end
    #(period_ns * (0.15 + 0.7 * real'($urandom % 100) / 100.0));
    set_core_state(2);
    rst_n = 1'b1;
    release_time = $realtime;
    @(posedge core_clk);
    requests_at_reset = u_mreq.sent;
    beats_at_reset = u_mdin.sent;
  endtask

  // Wait for the slice to take requests after a core reset
  task automatic wait_ready();
    /*verilator no_inline_task*/
    int guard;
    guard = 0;
    while (u_mreq.credits == 0 || u_mdin.credits == 0) begin
      @(posedge core_clk);
      guard++;
      if (guard > 2000) begin
        fail($sformatf("cycle %0d: no mreq or mdin credit %0d cycles after the reset", cycle, guard));
        return;
      end
    end
  endtask

  // The ring refuses frames until the core side has its configuration back
  task automatic settle_ring_after_reset();
    /*verilator no_inline_task*/
    repeat (400) @(posedge core_clk);
    set_core_state(0);
  endtask

  // Bring the slice out of its first reset. This task stays inline because scan_en and scan_in reach
  // combinational logic in the slice.
  task automatic start_slice();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    set_core_state(1);

    // Hold the core in reset until the ring reset has been low for more than eight ring cycles
    repeat (POWER_ON_RING_CYCLES + 1) @(posedge ring_clk);
    #2.5;
    ring_rst_n = 1'b1;
    @(posedge core_clk);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    set_core_state(2);
    @(posedge core_clk);
    wait_ready();
    fork
      settle_ring_after_reset();
    join_none
  endtask

  // Link policies
  task automatic far_end_policy(input int link, input int credits, input int delay_min, input int delay_max);
    /*verilator no_inline_task*/
    case (link)
      LINK_MRSP:   begin u_mrsp.initial_credits = credits; u_mrsp.delay_min = delay_min; u_mrsp.delay_max = delay_max; end
      LINK_MDOUT:  begin u_mdout.initial_credits = credits; u_mdout.delay_min = delay_min; u_mdout.delay_max = delay_max; end
      LINK_MEMREQ: begin u_memreq.initial_credits = credits; u_memreq.delay_min = delay_min; u_memreq.delay_max = delay_max; end
      LINK_MREQ:   u_mreq.gap_percent = delay_max;
      LINK_MDIN:   u_mdin.gap_percent = delay_max;
      default: ;
    endcase
  endtask

  task automatic withhold(input int link, input bit hold);
    /*verilator no_inline_task*/
    case (link)
      LINK_MRSP:   u_mrsp.withhold = hold;
      LINK_MDOUT:  u_mdout.withhold = hold;
      LINK_MEMREQ: u_memreq.withhold = hold;
      LINK_MREQ:   u_mreq.paused = hold;
      LINK_MDIN:   u_mdin.paused = hold;
      default: ;
    endcase
  endtask

  // Give credits back after a while, from a thread of its own
  task automatic release_later(input int link, input int cycles);
    /*verilator no_inline_task*/
    fork
      begin
        repeat (cycles) @(posedge core_clk);
        withhold(link, 0);
      end
    join_none
  endtask

  // Request issue
  localparam int F_NO_GAP = 1;
  localparam int F_EARLY  = 2;
  localparam int F_LATE   = 4;
  localparam int F_HOLD   = 8;
  localparam int F_PROBE  = 16;
  localparam int F_DATA_SENT = 32;

  task automatic issue(input request_t r, input int flags, output int txid);
    /*verilator no_inline_task*/
    int          guard;
    int          tag;
    logic [511:0] data;
    expected_write_t ew;
    logic [1:0]  bank;

    // Take a free txid
    guard = 0;
    while (u_sb.txid_busy(next_txid)) begin
      next_txid = (next_txid + 1) % 512;
      guard++;
      if (guard % 512 == 0)
        @(posedge core_clk);
    end
    txid = next_txid;
    next_txid = (next_txid + 1) % 512;

    // Keep the request queue short so that gaps mean something
    while (u_mreq.pending() >= 4)
      @(posedge core_clk);

    r.probe = (flags & F_PROBE) != 0;
    r.step = step_index;
    u_sb.expect_request(txid, r);
    bank = bank_of_set(r.line[10:0]);
    if (!r.shadow && vectors_expect_writes &&
        ((r.op == OP_WRITE && r.code == RSP_WRITE_ACK) || (r.op == OP_FILL && r.code == RSP_FILL_ACK))) begin
      ew.local_set = local_of_set(r.line[10:0]);
      ew.way = r.rsp_way;
      ew.data_id = r.data_id;
      ew.step = step_index;
      expected_writes[bank].push_back(ew);
      u_array.pending_writes[row_of(bank, ew.local_set, ew.way)]++;
    end
    if (shadow_fill && r.op == OP_FILL && r.code == RSP_FILL_ACK)
      u_sb.shadow_install(r.line, r.rsp_way, r.state, r.dirty, r.data_id);
    if (r.shadow && r.op == OP_WRITE)
      u_sb.pending_ids[longint'(r.line)].push_back(r.data_id);

    data = line_data(r.data_id);
    tag = request_number;
    request_number++;
    if ((flags & F_DATA_SENT) != 0) begin
      // Data went ahead of the request
    end else if ((r.op == OP_WRITE || r.op == OP_FILL) && (flags & F_EARLY) != 0) begin
      u_mdin.push(data[255:0], 2 * tag, 0);
      u_mdin.push(data[511:256], 2 * tag + 1, 0);
      while (u_mdin.pending() > 0)
        @(posedge core_clk);
    end
    u_mreq.push(make_request(r.op, 9'(txid), r.line, r.way, r.state, r.dirty), tag, (flags & F_NO_GAP) != 0);
    if ((r.op == OP_WRITE || r.op == OP_FILL) && (flags & (F_EARLY | F_DATA_SENT)) == 0) begin
      if ((flags & F_LATE) != 0) begin
        while (u_mreq.pending() > 0)
          @(posedge core_clk);
        repeat (1 + $urandom % 12) @(posedge core_clk);
      end
      u_mdin.push(data[255:0], 2 * tag, 0);
      u_mdin.push(data[511:256], 2 * tag + 1, 0);
    end
    if (lookup_window) begin
      if (lookup_first_tag < 0)
        lookup_first_tag = tag;
      lookup_last_tag = tag;
    end
    if ((flags & F_HOLD) != 0) begin
      while (u_sb.txid_busy(txid))
        @(posedge core_clk);
    end
  endtask

  // Build an expectation from explicit fields
  function automatic request_t make_expect(input logic [3:0] op, input logic [39:0] line, input logic [2:0] way,
                                           input logic [1:0] state, input logic dirty, input int unsigned data_id,
                                           input logic [3:0] code, input logic [2:0] rsp_way,
                                           input logic [1:0] rsp_state, input logic rsp_dirty,
                                           input logic [28:0] rsp_tag);
    request_t r;
    r.busy = 0;
    r.shadow = 0;
    r.resolved = 0;
    r.op = op;
    r.line = line;
    r.way = way;
    r.state = state;
    r.dirty = dirty;
    r.code = code;
    r.rsp_way = rsp_way;
    r.rsp_state = rsp_state;
    r.rsp_dirty = rsp_dirty;
    r.rsp_tag = rsp_tag;
    r.mask_way = 0;
    r.mask_state = 0;
    r.mask_dirty = 0;
    r.mask_tag = 0;
    r.data_id = data_id;
    r.probe = 0;
    r.step = 0;
    r.answered = 0;
    return r;
  endfunction

  function automatic int writes_open();
    int count;
    count = 0;
    for (int b = 0; b < 4; b++)
      count += expected_writes[b].size() + array_writes[b].size();
    return count;
  endfunction

  // Wait until every request is answered and every line has left
  task automatic wait_quiet(input int idle, input string where);
    /*verilator no_inline_task*/
    int guard;
    guard = 0;
    while (u_mreq.pending() > 0 || u_mdin.pending() > 0 || u_sb.outstanding > 0 || u_sb.claims.size() > 0 ||
           u_sb.entries.size() > 0 || writes_open() > 0) begin
      @(posedge core_clk);
      guard++;
      if (guard > 100000) begin
        fail($sformatf("cycle %0d: %s: slice not quiet after %0d cycles (%0d requests open, %0d lines pending)",
                       cycle, where, guard, u_sb.outstanding, u_sb.entries.size()));
        break;
      end
    end
    repeat (idle) @(posedge core_clk);
  endtask

  // Ring helpers
  task automatic ring_write(input int hop, input logic [7:0] addr, input logic [15:0] value);
    /*verilator no_inline_task*/
    bit error;
    u_ring.write(hop, addr, value, error);
  endtask

  task automatic ring_read(input int hop, input logic [7:0] addr, output logic [15:0] value);
    /*verilator no_inline_task*/
    bit error;
    u_ring.read(hop, addr, value, error);
    if (error)
      fail($sformatf("cycle %0d: ring read hop %0d addr %h refused", cycle, hop, addr));
  endtask

  // Compare a counter read over the ring with an expected value
  task automatic expect_counter(input int hop, input logic [7:0] addr, input int expected, input string what);
    /*verilator no_inline_task*/
    logic [15:0] value;
    ring_read(hop, addr, value);
    if (value != 16'(expected))
      fail($sformatf("cycle %0d: %s is %0d, expected %0d", cycle, what, value, 16'(expected)));
  endtask

  // Let the ring-side copies of the counters catch up
  task automatic settle_counters();
    /*verilator no_inline_task*/
    repeat (30) @(posedge ring_clk);
  endtask

  // Vector runner
  localparam int MAX_STEPS = 16384;
  logic [127:0] steps [MAX_STEPS];
  int           ring_ids[$];
  int           ring_steps[$];

  task automatic run_vectors(input string name);
    /*verilator no_inline_task*/
    string       file;
    logic [127:0] st;
    logic [3:0]  kind;
    request_t    r;
    int          flags;
    int          txid;
    string       note;
    logic [15:0] value;
    bit          error;
    int          id;
    logic [46:0] frame;
    longint      key;

    for (int i = 0; i < MAX_STEPS; i++)
      steps[i] = '0;
    file = {"tb/vectors/", name, ".hex"};
    $readmemh(file, steps);
    if (steps[0][127:124] == 4'd0) begin
      fail($sformatf("vector file %s is missing or empty", file));
      return;
    end
    $display("vectors: %s", file);
    data_pushed_upto = -1;

    for (step_index = 0; step_index < MAX_STEPS; step_index++) begin
      st = steps[step_index];
      kind = st[127:124];
      if (kind != STEP_RING)
        collect_ring();
      if (kind == STEP_END || kind == 4'd0)
        break;
      case (kind)
        STEP_REQ: begin
          r = make_expect(st[123:120], st[110:71], st[70:68], st[67:66], st[65], st[25:6],
                          st[64:61], st[60:58], st[57:56], st[55], st[54:26]);
          r.mask_tag = st[5];
          r.mask_way = st[4];
          r.mask_dirty = st[118];
          r.mask_state = st[117];
          flags = (st[2] ? F_NO_GAP : 0) | (st[3] ? F_EARLY : 0) | (st[119] ? F_LATE : 0) |
                  (st[1] ? F_HOLD : 0) | (st[0] ? F_PROBE : 0);
          if (data_lead > 0) begin
            push_data_ahead(step_index);
            if (step_index <= data_pushed_upto)
              flags = flags | F_DATA_SENT;
          end
          issue(r, flags, txid);
        end
        STEP_BLOCK:
          run_block(st);
        STEP_STREAM:
          run_stream(st);
        STEP_SYNC: begin
          wait_quiet(st[31:0], $sformatf("step %0d", step_index));
          u_sb.check_quiet($sformatf("step %0d", step_index));
        end
        STEP_RING: begin
          if (st[76]) begin
            wait_quiet(0, $sformatf("step %0d", step_index));
            settle_counters();
          end
          id = u_ring.post(st[123:122], st[121:119], st[118:111], st[110:95], 16'h0, st[77], st[94:79]);
          ring_ids.push_back(id);
          ring_steps.push_back(step_index);
        end
        STEP_PHASE:
          wait_phase(st[31:0], st[63:32]);
        STEP_FLIP:
          u_array.flip_bit(st[123:122], st[121:113], st[112:110], st[109:100]);
        STEP_MEM: begin
          key = longint'(st[110:71]);
          if (st[25:6] == 0) begin
            if (u_sb.memory.exists(key))
              fail($sformatf("step %0d: line %h was written back, but should not have been", step_index, st[110:71]));
          end else if (!u_sb.memory.exists(key)) begin
            fail($sformatf("step %0d: line %h was never written back", step_index, st[110:71]));
          end else if (u_sb.memory[key] != line_data(st[25:6])) begin
            fail($sformatf("step %0d: memory holds wrong data for line %h (expected data id %0d)", step_index,
                           st[110:71], st[25:6]));
          end
        end
        STEP_NOTE: begin
          note = "";
          for (int c = 14; c >= 0; c--)
            if (st[8*c +: 8] != 8'd0)
              note = {note, string'(st[8*c +: 8])};
          $display("case: %s (cycle %0d)", note, cycle);
        end
        STEP_RESET: begin
          if (!st[0])
            wait_quiet(20, $sformatf("step %0d", step_index));
          pulse_core_reset(8 + $urandom % 8, st[1]);
          wait_ready();
          fork
            settle_ring_after_reset();
          join_none
        end
        STEP_LINK: begin
          if (st[123:120] >= LINK_MRSP)
            far_end_policy(st[123:120], st[119:112], st[111:104], st[103:96]);
          else
            far_end_policy(st[123:120], 0, 0, st[103:96]);
          withhold(st[123:120], st[95]);
          if (st[95] && st[63:32] != 0)
            release_later(st[123:120], st[63:32]);
        end
        STEP_COUNT:
          check_count(st);
        STEP_MARK:
          mark(st[119:112]);
        default:
          fail($sformatf("step %0d: unknown step kind %0d", step_index, kind));
      endcase
    end
  endtask

  // Ring frames of the vectors go out back to back and are checked when they return
  task automatic collect_ring();
    /*verilator no_inline_task*/
    logic [127:0] st;
    logic [46:0]  frame;
    int           step;
    while (ring_ids.size() > 0) begin
      step = ring_steps.pop_front();
      st = steps[step];
      u_ring.wait_result(ring_ids.pop_front(), frame);
      if (frame[0] != st[78])
        fail($sformatf("step %0d: ring op %0d hop %0d addr %h answered error %0d, expected %0d",
                       step, st[123:122], st[121:119], st[118:111], frame[0], st[78]));
      if (st[123:122] == 2'd2 && st[121:119] == HOP_DATA && st[118:111] == REG_INJECT && !frame[0])
        u_array.inject_armed = st[110:95];
      if (st[77] && !frame[0] && frame[17:2] != st[94:79])
        fail($sformatf("step %0d: ring read hop %0d addr %h is %0d, expected %0d", step,
                       st[121:119], st[118:111], frame[17:2], st[94:79]));
    end
  endtask

  // Send the data of the next WRITE and FILL steps ahead of their requests
  task automatic push_data_ahead(input int first);
    /*verilator no_inline_task*/
    logic [127:0] st;
    logic [511:0] data;
    int           start;
    start = (data_pushed_upto + 1 > first) ? data_pushed_upto + 1 : first;
    for (int j = start; j <= first + data_lead && j < MAX_STEPS; j++) begin
      st = steps[j];
      if (st[127:124] != STEP_REQ)
        break;
      if (st[123:120] == OP_WRITE || st[123:120] == OP_FILL) begin
        data = line_data(st[25:6]);
        u_mdin.push(data[255:0], 0, 0);
        u_mdin.push(data[511:256], 0, 0);
      end
      data_pushed_upto = j;
    end
  endtask

  // Fill consecutive sets, one LOOKUP and one FILL for each line
  task automatic run_block(input logic [127:0] st);
    /*verilator no_inline_task*/
    logic [10:0] first_set;
    int          sets;
    int          ways;
    logic [28:0] tag_base;
    logic [1:0]  state;
    logic        dirty;
    int unsigned id_base;
    int          first_way;
    request_t    r;
    int          txid;
    logic [39:0] line;
    int unsigned id;
    int          w;
    first_set = st[123:113];
    first_way = st[45:43];
    sets = st[112:101];
    ways = st[100:98] + 1;
    tag_base = st[97:69];
    state = st[68:67];
    dirty = st[66];
    id_base = st[65:46];
    for (int s = 0; s < sets; s++) begin
      for (int k = 0; k < ways; k++) begin
        w = first_way + k;
        line = make_line(tag_base + 29'(w), first_set + 11'(s));
        id = id_base + s * ways + k;
        // The tag of an invalid victim has no meaning
        r = make_expect(OP_LOOKUP, line, 0, 0, 0, 0, RSP_MISS, 3'(w), 2'd0, 1'b0, '0);
        r.mask_tag = 1;
        issue(r, F_NO_GAP, txid);
        r = make_expect(OP_FILL, line, 3'(w), state, dirty, id, RSP_FILL_ACK, 3'(w), state, dirty, '0);
        issue(r, F_NO_GAP, txid);
      end
    end
  endtask

  // READ or WRITE every line of a filled block, back to back
  task automatic run_stream(input logic [127:0] st);
    /*verilator no_inline_task*/
    logic [3:0]  op;
    logic [10:0] first_set;
    int          sets;
    int          ways;
    int          first_way;
    logic [28:0] tag_base;
    int unsigned id_base;
    request_t    r;
    int          txid;
    int          w;
    logic [39:0] line;
    op = st[123:120];
    first_set = st[119:109];
    sets = st[108:97];
    ways = st[96:94] + 1;
    tag_base = st[93:65];
    id_base = st[61:42];
    first_way = st[41:39];
    for (int s = 0; s < sets; s++) begin
      for (int k = 0; k < ways; k++) begin
        w = first_way + k;
        line = make_line(tag_base + 29'(w), first_set + 11'(s));
        if (op == OP_WRITE)
          r = make_expect(OP_WRITE, line, 0, 0, 0, id_base + s * ways + k, RSP_WRITE_ACK, 3'(w), st[64:63], 1'b0, '0);
        else
          r = make_expect(OP_READ, line, 0, 0, 0, id_base + s * ways + k, RSP_READ_DATA, 3'(w), st[64:63], st[62], '0);
        issue(r, F_NO_GAP, txid);
      end
    end
  endtask

  // Counts that the bench observes itself
  task automatic check_count(input logic [127:0] st);
    /*verilator no_inline_task*/
    int bank;
    int what;
    int expected;
    int got;
    bank = st[123:122];
    what = st[121:118];
    expected = st[31:0];
    case (what)
      0: got = u_sb.writebacks[bank];
      1: got = u_array.commands[bank][DA_REFRESH];
      2: got = u_sb.ecc_corrected;
      3: got = u_sb.ecc_uncorrectable;
      default: got = -1;
    endcase
    if (got != expected)
      fail($sformatf("step %0d: count %0d of bank %0d is %0d, expected %0d", step_index, what, bank, got, expected));
  endtask

  // Measurement windows
  task automatic mark(input int what);
    /*verilator no_inline_task*/
    case (what)
      1: begin
        lookup_window = 1;
        lookup_first_tag = -1;
      end
      2: begin
        lookup_window = 0;
        wait_quiet(0, "lookup window");
        figure_lookups = real'(lookup_last_tag - lookup_first_tag + 1) /
                         real'(u_mreq.sample_cycle[lookup_last_tag] - u_mreq.sample_cycle[lookup_first_tag] + 1);
        $display("requests per cycle over %0d requests: %0.3f", lookup_last_tag - lookup_first_tag + 1,
                 figure_lookups);
      end
      3: begin
        in_window = 1;
        in_beats = 0;
      end
      4: begin
        wait_quiet(0, "write stream");
        in_window = 0;
        $display("write stream: %0d lines in %0d cycles, %0.3f lines per cycle", in_beats / 2,
                 in_last_cycle - in_first_cycle + 1, real'(in_beats) / 2.0 / real'(in_last_cycle - in_first_cycle + 1));
      end
      5: begin
        out_window = 1;
        out_beats = 0;
      end
      6: begin
        wait_quiet(0, "read stream");
        out_window = 0;
        $display("read stream: %0d lines in %0d cycles, %0.3f lines per cycle", out_beats / 2,
                 out_last_cycle - out_first_cycle + 1,
                 real'(out_beats) / 2.0 / real'(out_last_cycle - out_first_cycle + 1));
      end
      7: begin
        refresh_window = 1;
        refresh_cycles.delete();
        for (int b = 0; b < 4; b++) begin
          refresh_first[b] = -1;
          refresh_last[b] = -1;
        end
      end
      8: begin
        refresh_window = 0;
        report_refresh_rate();
      end
      default: ;
    endcase
  endtask

  // Refresh commands per cycle while all four passes have work: from the last bank's first refresh to the first
  // bank's last one
  task automatic report_refresh_rate();
    /*verilator no_inline_task*/
    longint first;
    longint last;
    int     middle;
    int     gaps;
    if (refresh_cycles.size() < 400) begin
      fail($sformatf("refresh burst has only %0d commands", refresh_cycles.size()));
      return;
    end
    first = refresh_first[0];
    last = refresh_last[0];
    for (int b = 1; b < 4; b++) begin
      if (refresh_first[b] > first)
        first = refresh_first[b];
      if (refresh_last[b] < last)
        last = refresh_last[b];
    end
    middle = 0;
    gaps = 0;
    foreach (refresh_cycles[i])
      if (refresh_cycles[i] >= first && refresh_cycles[i] <= last)
        middle++;
    for (int i = 1; i < refresh_cycles.size(); i++)
      if (refresh_cycles[i] > first && refresh_cycles[i] <= last && refresh_cycles[i] != refresh_cycles[i - 1] + 1) begin
        if (gaps < 4)
          $display("refresh burst: no refresh in cycles %0d to %0d", refresh_cycles[i - 1] + 1, refresh_cycles[i] - 1);
        gaps++;
      end
    figure_refresh = real'(middle) / real'(last - first + 1);
    $display("refresh burst: %0d commands from cycle %0d to %0d; all four banks busy from %0d to %0d, %0.3f per cycle",
             refresh_cycles.size(), refresh_cycles[0], refresh_cycles[$], first, last, figure_refresh);
  endtask

  // Uncontended latency of every sub-bank
  task automatic report_latency();
    /*verilator no_inline_task*/
    int worst;
    worst = 0;
    for (int b = 0; b < 4; b++) begin
      if (u_sb.probes[b] == 0)
        fail($sformatf("no uncontended latency probe reached sub-bank %0d", b));
      $display("lookup latency of sub-bank %0d: %0d cycles (%0d probes)", b, u_sb.latency_max_bank[b],
               u_sb.probes[b]);
      if (u_sb.latency_max_bank[b] > worst)
        worst = u_sb.latency_max_bank[b];
    end
    figure_latency = worst;
  endtask

  // End of a run
  task automatic finish_run();
    /*verilator no_inline_task*/
    if (figure_lookups >= 0.0)
      $display("FIGURE lookups_per_cycle %0.3f", figure_lookups);
    if (figure_in >= 0.0)
      $display("FIGURE data_in_lines_per_cycle %0.3f", figure_in);
    if (figure_out >= 0.0)
      $display("FIGURE data_out_lines_per_cycle %0.3f", figure_out);
    if (figure_refresh >= 0.0)
      $display("FIGURE refreshes_per_cycle %0.3f", figure_refresh);
    if (figure_latency >= 0)
      $display("FIGURE lookup_latency_cycles %0d", figure_latency);
    $display("run %s: %0d cycles, %0d responses, %0d errors", test_name, cycle, u_sb.responses, errors_seen);
    if (errors_seen == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Default far ends: prompt credits, enough for full rate
  task automatic default_links();
    /*verilator no_inline_task*/
    far_end_policy(LINK_MRSP, 12, 1, 3);
    far_end_policy(LINK_MDOUT, 8, 1, 3);
    far_end_policy(LINK_MEMREQ, 4, 1, 6);
    u_mreq.gap_percent = 0;
    u_mdin.gap_percent = 0;
  endtask

  // Random far ends for the random runs
  task automatic random_links();
    /*verilator no_inline_task*/
    far_end_policy(LINK_MRSP, 1 + $urandom % 12, $urandom % 3, $urandom % 24);
    far_end_policy(LINK_MDOUT, 2 + $urandom % 8, $urandom % 3, $urandom % 16);
    far_end_policy(LINK_MEMREQ, 1 + $urandom % 4, $urandom % 3, $urandom % 16);
    u_mreq.gap_percent = $urandom % 60;
    u_mdin.gap_percent = $urandom % 60;
    $display("links: mrsp %0d credits delay %0d-%0d, mdout %0d credits delay %0d-%0d, memreq %0d credits, mreq gaps %0d%%, mdin gaps %0d%%",
             u_mrsp.initial_credits, u_mrsp.delay_min, u_mrsp.delay_max, u_mdout.initial_credits,
             u_mdout.delay_min, u_mdout.delay_max, u_memreq.initial_credits, u_mreq.gap_percent,
             u_mdin.gap_percent);
  endtask

  // Directed request cases from the model
  task automatic test_directed();
    /*verilator no_inline_task*/
    watchdog_limit = 60000;
    run_vectors("directed");
    report_latency();
    test_ring_rules();
  endtask

  // Sustained workload at one request per cycle
  task automatic test_workload();
    /*verilator no_inline_task*/
    watchdog_limit = 40000;
    data_lead = 24;
    run_vectors("workload");
    report_latency();
  endtask

  // Random mixes with random link timing
  task automatic test_random(input string name);
    /*verilator no_inline_task*/
    watchdog_limit = 200000;
    run_vectors(name);
  endtask

  // Write and read streams
  task automatic test_stream();
    /*verilator no_inline_task*/
    watchdog_limit = 60000;
    $display("stream: the cache starts empty; 2,048 clean lines (two ways of sets 0 to 1,023) are filled before the streams");
    run_vectors("stream");
    lines_ahead();
    both_links_case();
  endtask

  // Passes with no demand
  task automatic test_refresh();
    /*verilator no_inline_task*/
    watchdog_limit = 60000;
    run_vectors("refresh");
    ticket_rotation_case();
  endtask

  // Lines of the ticket cases, from an empty slice: a dirty line of count 0 in set 100 of sub-bank 2 and in sets 200
  // and 300 of sub-bank 1 for the pass of phase 0, one in set 20 of sub-bank 1 for the pass of phase 1, ones in sets
  // 30 and 400 of sub-bank 3 for the pass of phase 2, one in set 16 of sub-bank 3 for the pass of phase 3, one in
  // set 21 of sub-bank 1 for the pass of phase 0 in the second interval, and clean lines in sets 400 to 409 of
  // sub-bank 1 to read
  function automatic logic [39:0] ticket_line(input int bank, input int local_set);
    return make_line(29'h1F00 + 29'(bank), set_of_local(2'(bank), 9'(local_set)));
  endfunction

  function automatic int unsigned ticket_id(input int bank, input int local_set);
    return 20'h7800 + 512 * bank + local_set;
  endfunction

  task automatic fill_ticket_line(input int bank, input int local_set, input bit dirty);
    /*verilator no_inline_task*/
    request_t r;
    int       txid;
    r = make_expect(OP_LOOKUP, ticket_line(bank, local_set), 0, 0, 0, 0, RSP_MISS, 3'd0, 2'd0, 1'b0, '0);
    r.mask_tag = 1;
    issue(r, F_NO_GAP, txid);
    r = make_expect(OP_FILL, ticket_line(bank, local_set), 3'd0, dirty ? 2'd3 : 2'd2, dirty,
                    ticket_id(bank, local_set), RSP_FILL_ACK, 3'd0, dirty ? 2'd3 : 2'd2, dirty, '0);
    issue(r, F_NO_GAP, txid);
  endtask

  // Check that a pass wrote a line back with its own data
  task automatic expect_written_back(input int bank, input int local_set, input string where);
    /*verilator no_inline_task*/
    longint key;
    key = longint'(ticket_line(bank, local_set));
    if (!u_sb.memory.exists(key) || u_sb.memory[key] != line_data(ticket_id(bank, local_set)))
      fail($sformatf("cycle %0d: %s: the dirty line in set %0d of sub-bank %0d was not written back", cycle, where,
                     local_set, bank));
  endtask

  // Clean lines of count 1 in sets 0 to 7 of sub-bank 1 for the pass of phase 1: one in set 0 and eight in each of
  // the others. The pass starts with all 16 sweep credits free, so its first visit sends one refresh and the next
  // ones eight each, faster than the port drains them. The credits must keep the sweep queue of the data path to 16
  // commands, and every line must be refreshed once.
  localparam int SWEEP_RUN_SETS = 8;

  function automatic logic [39:0] sweep_run_line(input int local_set, input int way);
    return make_line(29'h1F10 + 29'(way), set_of_local(2'd1, 9'(local_set)));
  endfunction

  task automatic fill_sweep_run_line(input int local_set, input int way);
    /*verilator no_inline_task*/
    request_t r;
    int       txid;
    r = make_expect(OP_LOOKUP, sweep_run_line(local_set, way), 0, 0, 0, 0, RSP_MISS, 3'(way), 2'd0, 1'b0, '0);
    r.mask_tag = 1;
    issue(r, F_NO_GAP, txid);
    r = make_expect(OP_FILL, sweep_run_line(local_set, way), 3'(way), 2'd2, 1'b0, 20'h7C00 + 8 * local_set + way,
                    RSP_FILL_ACK, 3'(way), 2'd2, 1'b0, '0);
    issue(r, F_NO_GAP, txid);
  endtask

  task automatic check_sweep_run();
    /*verilator no_inline_task*/
    int row;
    int missed;
    missed = 0;
    for (int set_index = 0; set_index < SWEEP_RUN_SETS; set_index++)
      for (int way = 0; way < (set_index == 0 ? 1 : 8); way++) begin
        row = row_of(2'd1, 9'(set_index), 3'(way));
        if (u_array.restored[row] < phase_start[5])
          missed++;
      end
    if (missed > 0)
      fail($sformatf("cycle %0d: %0d lines of sets 0 to %0d of sub-bank 1 not refreshed by the pass of phase 1", cycle,
                     missed, SWEEP_RUN_SETS - 1));
    else
      $display("sets 0 to %0d of sub-bank 1 refreshed by the pass of phase 1 (cycle %0d)", SWEEP_RUN_SETS - 1, cycle);
  endtask

  // With credits to spare every bank holds a writeback ticket, and a bank whose writeback arrives gets the next one.
  // Sub-bank 2 writes back first, which leaves the rotation pointing at bank 3, so sub-bank 1 must then be served
  // after banks 3 and 0, which hold their tickets, are passed over.
  task automatic ticket_rotation_case();
    /*verilator no_inline_task*/
    request_t r;
    int       txid;
    int       reads;
    $display("case: writeback ticket rotation (cycle %0d)", cycle);
    watchdog_limit = cycle + 50000;

    // Start from an empty slice
    pulse_core_reset(20, 0);
    wait_ready();
    fork
      settle_ring_after_reset();
    join_none

    // Fill the lines after the passes of their phases
    wait_phase(0, 2000);
    ring_write(HOP_TOP, REG_N_DIRTY, 0);
    repeat (300) @(posedge core_clk);
    fill_ticket_line(2, 100, 1);
    fill_ticket_line(1, 200, 1);
    fill_ticket_line(1, 300, 1);
    wait_quiet(0, "ticket lines");
    ring_write(HOP_TOP, REG_N_DIRTY, 2);
    wait_phase(1, 2000);
    ring_write(HOP_TOP, REG_N_DIRTY, 0);
    repeat (300) @(posedge core_clk);
    fill_ticket_line(1, 20, 1);
    for (int i = 0; i < 10; i++)
      fill_ticket_line(1, 400 + i, 0);
    for (int set_index = 0; set_index < SWEEP_RUN_SETS; set_index++)
      for (int way = 0; way < (set_index == 0 ? 1 : 8); way++)
        fill_sweep_run_line(set_index, way);
    wait_quiet(0, "queued read lines");
    ring_write(HOP_TOP, REG_N_DIRTY, 2);
    wait_phase(2, 2000);
    ring_write(HOP_TOP, REG_N_DIRTY, 0);
    repeat (300) @(posedge core_clk);
    fill_ticket_line(3, 30, 1);
    fill_ticket_line(3, 400, 1);
    wait_quiet(0, "sub-bank 3 writeback lines");
    ring_write(HOP_TOP, REG_N_DIRTY, 2);
    wait_phase(3, 2000);
    ring_write(HOP_TOP, REG_N_DIRTY, 0);
    repeat (300) @(posedge core_clk);
    fill_ticket_line(3, 16, 1);
    fill_fence_refreshes(3, 8);
    wait_quiet(0, "sub-bank 3 fence line");
    ring_write(HOP_TOP, REG_N_DIRTY, 2);

    // Check the writebacks of the pass of phase 0
    wait_phase(4, 3000);
    $display("writebacks of the pass of phase 0: %0d %0d %0d %0d (cycle %0d)", u_sb.writebacks[0],
             u_sb.writebacks[1], u_sb.writebacks[2], u_sb.writebacks[3], cycle);
    expect_written_back(2, 100, "ticket rotation");
    expect_written_back(1, 200, "ticket rotation");
    expect_written_back(1, 300, "ticket rotation");
    ring_write(HOP_TOP, REG_N_DIRTY, 0);
    repeat (300) @(posedge core_clk);
    fill_ticket_line(1, 21, 1);
    fill_fence_refreshes(1, 10);
    wait_quiet(0, "sub-bank 1 fence line");
    ring_write(HOP_TOP, REG_N_DIRTY, 2);

    // Leave reads of sub-bank 1 waiting in its demand queue, with mdout held, while the pass of phase 1 writes back
    // the line in set 20. The waiting reads were queued before the writeback, so they must not wait for it.
    $display("case: reads queued ahead of a writeback (cycle %0d)", cycle);
    withhold(LINK_MDOUT, 1);
    for (reads = 0; reads < 40; reads++) begin
      r = make_expect(OP_READ, ticket_line(1, 400 + reads % 10), 0, 0, 0, ticket_id(1, 400 + reads % 10),
                      RSP_READ_DATA, 3'd0, 2'd2, 1'b0, '0);
      issue(r, F_NO_GAP, txid);
    end
    wait_phase(5, 0);
    if (u_sb.outstanding < 8)
      fail($sformatf("cycle %0d: only %0d reads wait at the start of the pass of phase 1", cycle, u_sb.outstanding));
    wait_phase(5, 2000);
    check_sweep_run();
    withhold(LINK_MDOUT, 0);
    wait_quiet(0, "reads queued ahead of a writeback");
    expect_written_back(1, 20, "reads queued ahead of a writeback");
    second_queued_writeback();
    fence_past_waiting_reads(7, 3, 16, 1, 2);
    fence_past_waiting_reads(8, 1, 21, 3, 1);
    u_sb.check_quiet("ticket rotation");
  endtask

  // Writeback fence behind reads: the pass of phase 2 writes back the line in set 30 of sub-bank 3 and then the one
  // in set 400, the second writeback of the sub-bank since the reset and so the second entry of its list of queued
  // writebacks. Reads of sub-bank 1 take every slot of bank group 1 from before the visit of set 400 on, so that
  // writeback waits in the sweep queue, and a LOOKUP of its line must still report it dirty. Reads of sub-bank 3 and
  // a WRITE of the line follow. The reads take turns with those of sub-bank 1, but the WRITE must wait for the
  // writeback however long the other reads go on, so that memory gets the data from before it.
  localparam int unsigned FENCE_WRITE_ID = 20'h6F00;
  localparam int FENCE_READS = 4;
  localparam int FENCE_WAIT = 300;

  task automatic second_queued_writeback();
    /*verilator no_inline_task*/
    request_t r;
    int       txid;
    int       probe_txid;
    int       reads;
    int       after_write;
    bit       probe_sent;
    bit       left_early;
    longint   start;
    $display("case: second queued writeback of sub-bank 3 (cycle %0d)", cycle);
    watchdog_limit = cycle + 20000;
    wait_phase(6, 150);
    start = phase_start[6];
    if (u_sb.writebacks[3] != 1)
      fail($sformatf("cycle %0d: sub-bank 3 announced %0d writebacks before the reads, expected 1", cycle,
                     u_sb.writebacks[3]));

    // Read sub-bank 1 until the visit of set 400 has queued the writeback, then probe and write the line
    probe_sent = 0;
    left_early = 0;
    probe_txid = -1;
    reads = 0;
    after_write = 0;
    while (!probe_sent || u_sb.txid_busy(probe_txid) || after_write < FENCE_WAIT) begin
      r = make_expect(OP_READ, ticket_line(1, 400 + reads % 10), 0, 0, 0, ticket_id(1, 400 + reads % 10),
                      RSP_READ_DATA, 3'd0, 2'd2, 1'b0, '0);
      issue(r, F_NO_GAP, txid);
      reads++;
      if (probe_sent)
        after_write++;
      if (!probe_sent && cycle >= start + 1000) begin
        r = make_expect(OP_LOOKUP, ticket_line(3, 400), 0, 0, 0, 0, RSP_HIT, 3'd0, 2'd3, 1'b1, '0);
        issue(r, F_NO_GAP, probe_txid);
        for (int i = 0; i < FENCE_READS; i++) begin
          r = make_expect(OP_READ, ticket_line(3, 30), 0, 0, 0, ticket_id(3, 30), RSP_READ_DATA, 3'd0, 2'd3, 1'b0,
                          '0);
          issue(r, F_NO_GAP, txid);
        end
        r = make_expect(OP_WRITE, ticket_line(3, 400), 0, 0, 0, FENCE_WRITE_ID, RSP_WRITE_ACK, 3'd0, 2'd3, 1'b0, '0);
        issue(r, F_NO_GAP, txid);
        probe_sent = 1;
      end
      if (u_sb.writebacks[3] != 1 && !left_early) begin
        fail($sformatf("cycle %0d: the writeback of set 400 left the sweep queue while the reads went on", cycle));
        left_early = 1;
      end
    end
    $display("second queued writeback: %0d reads of sub-bank 1 held it until cycle %0d", reads, cycle);
    wait_quiet(0, "second queued writeback");
    expect_written_back(3, 30, "second queued writeback");
    expect_written_back(3, 400, "second queued writeback");
  endtask

  // Writeback fence past waiting reads: a few reads of a sub-bank wait for outgoing buffers, taken by reads of
  // sub-bank 2 with mdout held, when the pass of phase k decides the writeback of a dirty line of count 0 in it.
  // WRITEs of the other sub-bank of the group take the slots of the group, so the writeback waits in the sweep queue
  // behind the seven refreshes of a set visited just before, and a WRITE of the line joins the reads. The
  // reads were queued before the writeback and go once the lines leave, but the WRITE must still wait for the
  // writeback, so memory gets the data from before it. The writes can take a slot only every other cycle, the rate
  // of mdin, so a slot that the WRITE of the line costs them goes to the sweep; the refreshes ahead absorb it. The
  // waiting read of sub-bank 1 is refreshed as pending in set 0, and seven refreshes leave the eight sweep credits
  // that the visit of the line's set needs.

  localparam int FENCE_REFRESHES = 7;

  // Fill ways of a set with clean lines of count 1, whose refreshes go ahead of the writeback
  task automatic fill_fence_refreshes(input int bank, input int local_set);
    /*verilator no_inline_task*/
    request_t    r;
    int          txid;
    logic [39:0] line;
    for (int way = 0; way < FENCE_REFRESHES; way++) begin
      line = make_line(29'h1F20 + 29'(way), set_of_local(2'(bank), 9'(local_set)));
      r = make_expect(OP_LOOKUP, line, 0, 0, 0, 0, RSP_MISS, 3'(way), 2'd0, 1'b0, '0);
      r.mask_tag = 1;
      issue(r, F_NO_GAP, txid);
      r = make_expect(OP_FILL, line, 3'(way), 2'd2, 1'b0, 20'h6F40 + 8 * bank + way, RSP_FILL_ACK, 3'(way), 2'd2,
                      1'b0, '0);
      issue(r, F_NO_GAP, txid);
    end
  endtask
  localparam int FENCE_BUFFER_READS = 34;
  localparam int FENCE_HOLD = 150;
  localparam int FENCE_DRAIN = 600;

  task automatic fence_other_write(input int bank, input int index);
    /*verilator no_inline_task*/
    request_t r;
    int       txid;
    if (bank == 1)
      r = make_expect(OP_WRITE, ticket_line(1, 400 + index % 10), 0, 0, 0, FENCE_WRITE_ID + 16 + index % 16,
                      RSP_WRITE_ACK, 3'd0, 2'd2, 1'b0, '0);
    else
      r = make_expect(OP_WRITE, ticket_line(3, 30), 0, 0, 0, FENCE_WRITE_ID + 16 + index % 16, RSP_WRITE_ACK, 3'd0,
                      2'd3, 1'b0, '0);
    issue(r, F_NO_GAP, txid);
  endtask

  task automatic fence_past_waiting_reads(input int k, input int bank, input int local_set, input int other_bank,
                                          input int waiting_reads);
    /*verilator no_inline_task*/
    request_t r;
    int       txid;
    int       writes;
    int       decided;
    longint   start;
    $display("case: writeback fence of sub-bank %0d past %0d waiting reads (cycle %0d)", bank, waiting_reads, cycle);
    watchdog_limit = cycle + 20000;
    while (phase_start.size() < k)
      @(posedge core_clk);
    start = next_boundary;
    while (cycle < start - 1500)
      @(posedge core_clk);
    decided = u_sb.writebacks[bank];

    // Take every outgoing buffer, then queue the reads of the line's sub-bank
    withhold(LINK_MDOUT, 1);
    for (int i = 0; i < FENCE_BUFFER_READS; i++) begin
      r = make_expect(OP_READ, ticket_line(2, 100), 0, 0, 0, ticket_id(2, 100), RSP_READ_DATA, 3'd0, 2'd3, 1'b0, '0);
      issue(r, F_NO_GAP, txid);
    end
    repeat (100) @(posedge core_clk);
    for (int i = 0; i < waiting_reads; i++) begin
      if (bank == 3)
        r = make_expect(OP_READ, ticket_line(3, 30), 0, 0, 0, ticket_id(3, 30), RSP_READ_DATA, 3'd0, 2'd3, 1'b0, '0);
      else
        r = make_expect(OP_READ, sweep_run_line(0, 0), 0, 0, 0, 20'h7C00, RSP_READ_DATA, 3'd0, 2'd2, 1'b0, '0);
      issue(r, F_NO_GAP, txid);
    end

    // Write the other sub-bank across the visit, write the line, then let the reads go while the writes go on
    writes = 0;
    while (cycle < start + 300) begin
      fence_other_write(other_bank, writes);
      writes++;
    end
    r = make_expect(OP_WRITE, ticket_line(bank, local_set), 0, 0, 0, FENCE_WRITE_ID + 4 + bank, RSP_WRITE_ACK, 3'd0,
                    2'd3, 1'b0, '0);
    issue(r, F_NO_GAP, txid);
    repeat (FENCE_HOLD) begin
      fence_other_write(other_bank, writes);
      writes++;
    end
    withhold(LINK_MDOUT, 0);
    repeat (FENCE_DRAIN) begin
      fence_other_write(other_bank, writes);
      writes++;
    end
    if (u_sb.writebacks[bank] != decided)
      fail($sformatf("cycle %0d: the writeback of set %0d of sub-bank %0d left the sweep queue while the writes went on",
                     cycle, local_set, bank));
    $display("writeback fence of sub-bank %0d: %0d writes of sub-bank %0d held the writeback (cycle %0d)", bank, writes,
             other_bank, cycle);
    wait_quiet(0, "writeback fence past waiting reads");
    expect_written_back(bank, local_set, "writeback fence past waiting reads");
  endtask

  // Requests checked by the shadow model
  int unsigned next_data_id;
  initial next_data_id = 20'h80000;

  task automatic shadow_request(input logic [3:0] op, input logic [39:0] line, input logic [1:0] state,
                                input int flags, output int txid);
    /*verilator no_inline_task*/
    request_t r;
    int unsigned id;
    id = 0;
    if (op == OP_WRITE) begin
      id = next_data_id;
      next_data_id++;
    end
    r = make_expect(op, line, 0, state, 0, id, 0, 0, 0, 0, '0);
    r.shadow = 1;
    issue(r, flags, txid);
  endtask

  // Fill one line whose set has a free way; the shadow model learns it
  task automatic install_line(input logic [39:0] line, input logic [1:0] state, input logic dirty);
    /*verilator no_inline_task*/
    int       txid;
    logic [2:0] way;
    request_t r;
    shadow_request(OP_LOOKUP, line, 0, F_HOLD, txid);
    if (u_sb.requests[txid].response[47:44] != RSP_MISS) begin
      fail($sformatf("cycle %0d: LOOKUP of new line %h did not miss", cycle, line));
      return;
    end
    void'(u_sb.cancel_lines.pop_back());
    void'(u_sb.cancel_ways.pop_back());
    way = u_sb.requests[txid].response[34:32];
    r = make_expect(OP_FILL, line, way, state, dirty, next_data_id, RSP_FILL_ACK, way, state, dirty, '0);
    next_data_id++;
    issue(r, F_HOLD, txid);
    u_sb.shadow_install(line, way, state, dirty, r.data_id);
  endtask

  // Send 32 lines ahead of their WRITEs. The 32 incoming buffers must take them all and return every mdin credit.
  // A 33rd line then finds no free buffer, so its beats must wait in the input FIFO with their credits.
  task automatic lines_ahead();
    /*verilator no_inline_task*/
    request_t    r;
    int          txid;
    logic [511:0] data;
    int unsigned id_base;
    $display("case: 32 lines ahead of their writes (cycle %0d)", cycle);
    id_base = next_data_id;
    next_data_id += 33;
    for (int i = 0; i < 32; i++) begin
      data = line_data(id_base + i);
      u_mdin.push(data[255:0], 0, 0);
      u_mdin.push(data[511:256], 0, 0);
    end
    while (u_mdin.pending() > 0)
      @(posedge core_clk);
    repeat (100) @(posedge core_clk);
    if (u_mdin.credits != 8)
      fail($sformatf("cycle %0d: %0d mdin credits back with 32 lines sent ahead, expected 8", cycle, u_mdin.credits));
    data = line_data(id_base + 32);
    u_mdin.push(data[255:0], 0, 0);
    u_mdin.push(data[511:256], 0, 0);
    while (u_mdin.pending() > 0)
      @(posedge core_clk);
    repeat (100) @(posedge core_clk);
    if (u_mdin.credits != 6)
      fail($sformatf("cycle %0d: %0d mdin credits back with 33 lines sent ahead, expected 6", cycle, u_mdin.credits));
    for (int i = 0; i < 33; i++) begin
      r = make_expect(OP_WRITE, make_line(29'hA00 + 29'(i % 2), 11'(i / 2)), 0, 0, 0, id_base + i, RSP_WRITE_ACK,
                      3'(i % 2), 2'd2, 1'b0, '0);
      issue(r, F_NO_GAP | F_DATA_SENT, txid);
    end
    wait_quiet(0, "lines ahead");
  endtask

  // Both data links busy: 128 clean lines in way 0 of sets 1,024 to 1,151, 32 in each sub-bank, then READs and WRITEs
  // of them in turn, one request per cycle, 8,000 in all. The data of each WRITE goes out 16 WRITEs ahead, so mdin
  // carries a beat whenever the slice returns a credit. Each link must carry 0.5 lines per cycle over the middle
  // 7,200 responses.
  localparam int BOTH_LINES = 128;
  localparam int BOTH_REQUESTS = 8000;
  localparam int BOTH_EDGE = 400;
  localparam real LINK_RATE = 0.5;

  bit     both_window;
  int     both_first_response;
  longint both_from;
  longint both_to;
  int     both_in_beats;
  int     both_out_beats;
  initial both_window = 0;

  always @(posedge core_clk) begin
    int answered;
    if (rst_n && both_window) begin
      answered = u_sb.responses - both_first_response;
      if (answered >= BOTH_EDGE && answered < BOTH_REQUESTS - BOTH_EDGE) begin
        if (both_from < 0)
          both_from = cycle;
        both_to = cycle;
        both_in_beats += int'(mdin_valid);
        both_out_beats += int'(mdout_valid);
      end
    end
  end

  task automatic both_links_case();
    /*verilator no_inline_task*/
    localparam int LEAD = 16;
    logic [39:0] lines[$];
    request_t    r;
    int          txid;
    int unsigned id_base;
    logic [511:0] data;
    longint      start;
    $display("case: both data links busy (cycle %0d)", cycle);

    // Restore the lines, which the shadow model then follows
    shadow_fill = 1;
    for (int i = 0; i < BOTH_LINES; i++) begin
      lines.push_back(make_line(29'hA80, 11'(1024 + i)));
      fill_clean_line(lines[i], 0);
    end
    wait_quiet(0, "both links lines");

    // WRITE and READ in turn, each WRITE's data sent ahead
    id_base = next_data_id;
    next_data_id += BOTH_REQUESTS / 2;
    for (int k = 0; k < LEAD; k++) begin
      data = line_data(id_base + k);
      u_mdin.push(data[255:0], 0, 0);
      u_mdin.push(data[511:256], 0, 0);
    end
    both_first_response = u_sb.responses;
    both_from = -1;
    both_in_beats = 0;
    both_out_beats = 0;
    both_window = 1;
    start = cycle;
    for (int i = 0; i < BOTH_REQUESTS / 2; i++) begin
      if (i + LEAD < BOTH_REQUESTS / 2) begin
        data = line_data(id_base + i + LEAD);
        u_mdin.push(data[255:0], 0, 0);
        u_mdin.push(data[511:256], 0, 0);
      end
      r = make_expect(OP_WRITE, lines[i % BOTH_LINES], 0, 0, 0, id_base + i, 0, 0, 0, 0, '0);
      r.shadow = 1;
      issue(r, F_NO_GAP | F_DATA_SENT, txid);
      shadow_request(OP_READ, lines[(i + BOTH_LINES / 2) % BOTH_LINES], 0, F_NO_GAP, txid);
    end
    wait_quiet(0, "both links");
    both_window = 0;
    u_sb.check_quiet("both links");
    shadow_fill = 0;

    // Lines per cycle on each link over the middle responses
    figure_in = real'(both_in_beats) / 2.0 / real'(both_to - both_from + 1);
    figure_out = real'(both_out_beats) / 2.0 / real'(both_to - both_from + 1);
    $display("both links: %0d requests from cycle %0d to %0d; over responses %0d to %0d, cycles %0d to %0d, %0.3f lines per cycle in and %0.3f out",
             BOTH_REQUESTS, start, cycle, BOTH_EDGE, BOTH_REQUESTS - BOTH_EDGE - 1, both_from, both_to, figure_in,
             figure_out);
    if (figure_in < LINK_RATE || figure_out < LINK_RATE)
      fail($sformatf("cycle %0d: both links busy: %0.3f lines per cycle on mdin and %0.3f on mdout, below %0.1f",
                     cycle, figure_in, figure_out, LINK_RATE));
  endtask

  // Cancel the reservations that shadow LOOKUPs made by missing
  task automatic cancel_reservations();
    /*verilator no_inline_task*/
    int          txid;
    logic [39:0] line;
    logic [2:0]  way;
    request_t    r;
    while (u_sb.cancel_lines.size() > 0) begin
      line = u_sb.cancel_lines.pop_front();
      way = u_sb.cancel_ways.pop_front();
      r = make_expect(OP_CANCEL, line, way, 0, 0, 0, RSP_CANCEL_ACK, way, 0, 0, '0);
      issue(r, 0, txid);
    end
  endtask

  // Ring counters against what the bench saw since the last core reset
  task automatic check_request_counters(input string where);
    /*verilator no_inline_task*/
    settle_counters();
    expect_counter(HOP_TOP, REG_REQUESTS, u_mreq.sent - requests_at_reset, {where, ": REQUESTS"});
    for (int b = 0; b < 4; b++) begin
      expect_counter(b + 1, REG_LOOKUPS, u_sb.tag_checks[b], $sformatf("%s: LOOKUPS of sub-bank %0d", where, b));
      expect_counter(b + 1, REG_HITS, u_sb.hits[b], $sformatf("%s: HITS of sub-bank %0d", where, b));
      expect_counter(b + 1, REG_RETRIES, u_sb.retries[b], $sformatf("%s: RETRIES of sub-bank %0d", where, b));
    end
  endtask

  // Pass counters against the commands seen; call it only when no pass runs
  task automatic check_pass_counters(input string where);
    /*verilator no_inline_task*/
    settle_counters();
    for (int b = 0; b < 4; b++) begin
      expect_counter(b + 1, REG_REFRESHES, u_array.commands[b][DA_REFRESH],
                     $sformatf("%s: REFRESHES of sub-bank %0d", where, b));
      expect_counter(b + 1, REG_WRITEBACKS, u_sb.writebacks[b], $sformatf("%s: WRITEBACKS of sub-bank %0d", where, b));
      expect_counter(b + 1, REG_PASSES, phase_start.size() - 1, $sformatf("%s: PASSES of sub-bank %0d", where, b));
    end
  endtask

  // Every line that cannot have been dropped yet must have been restored within the retention time. A pass drops a
  // clean line only at count 0, and only its refreshes count the line down from the m of its restore, so a line
  // whose row has had fewer refreshes than that since its restore is still valid whatever the time.
  bit scan_enabled;
  int scan_failures;
  initial begin
    scan_enabled = 0;
    scan_failures = 0;
  end

  always @(posedge core_clk) begin
    int row;
    if (rst_n && scan_enabled && cycle % 1024 == 0) begin
      foreach (u_sb.shadow[key]) begin
        row = row_of(bank_of_set(11'(key)), local_of_set(11'(key)), u_sb.shadow[key].way);
        if (u_sb.shadow[key].valid == 1 && cycle >= u_sb.shadow[key].drop_cycle &&
            u_array.refreshes[row] >= u_sb.shadow[key].drop_refreshes)
          u_sb.shadow[key].valid = 2;
        if (u_sb.shadow[key].valid == 1) begin
          if (u_array.pending_writes[row] == 0 && cycle - u_array.restored[row] >= RETENTION && scan_failures < 8) begin
            scan_failures++;
            fail($sformatf("cycle %0d: line %h (bank %0d set %0d way %0d) not restored for %0d cycles",
                           cycle, key, bank_of_set(11'(key)), local_of_set(11'(key)), u_sb.shadow[key].way,
                           cycle - u_array.restored[row]));
          end
        end
      end
    end
  end

  // Line of the retention preload: tag 0xD00 in every set
  function automatic logic [39:0] preload_line(input int bank, input int local_set);
    return make_line(29'hD00, set_of_local(2'(bank), 9'(local_set)));
  endfunction

  // Background LOOKUPs of a few lines, with no data access
  bit lookups_running;
  bit lookups_paused;
  initial lookups_paused = 0;

  // Cancel every miss before the next round, so that no LOOKUP goes out while a miss of its line holds a way
  task automatic keep_looking(input int period);
    /*verilator no_inline_task*/
    int txid;
    int txids[$];
    lookups_running = 1;
    while (lookups_running) begin
      while (lookups_paused)
        @(posedge core_clk);
      for (int b = 0; b < 4; b++)
        for (int i = 0; i < 4; i++) begin
          shadow_request(OP_LOOKUP, preload_line(b, 40 + i), 0, 0, txid);
          txids.push_back(txid);
        end
      while (txids.size() > 0) begin
        while (u_sb.txid_busy(txids[0]))
          @(posedge core_clk);
        void'(txids.pop_front());
      end
      cancel_reservations();
      repeat (period) @(posedge core_clk);
    end
  endtask

  // Keep the demand queue of a bank blocked: hold mdout credits and read until a read cannot issue
  task automatic block_demand_queue(input int bank);
    /*verilator no_inline_task*/
    int txids[$];
    int txid;
    int blocked;
    withhold(LINK_MDOUT, 1);
    blocked = 0;
    for (int i = 0; i < 60 && !blocked; i++) begin
      shadow_request(OP_READ, preload_line(bank, i), 0, 0, txid);
      txids.push_back(txid);
      repeat (6) @(posedge core_clk);
      repeat (40) begin
        if (!u_sb.txid_busy(txid))
          break;
        @(posedge core_clk);
      end
      blocked = u_sb.txid_busy(txid);
    end
    if (!blocked)
      fail($sformatf("cycle %0d: reads of sub-bank %0d never blocked with mdout credits held", cycle, bank));
    else
      $display("sub-bank %0d demand queue blocked after %0d reads (cycle %0d)", bank, txids.size(), cycle);
  endtask

  // Writeback fence: a dirty line of count 0 in way 1 of set 20 of a sub-bank
  localparam int FENCE_SET = 20;

  function automatic logic [39:0] fence_line(input int bank);
    return make_line(29'hF80, set_of_local(2'(bank), 9'(FENCE_SET)));
  endfunction

  // Retention run: LOOKUPs alone, writes queued across their visit, passes with credits held
  task automatic test_decay();
    /*verilator no_inline_task*/
    int          txid;
    longint      b5;
    int          writebacks_before [4];
    bit          error;
    watchdog_limit = 150000;
    shadow_fill = 1;
    u_sb.shadow_writebacks = 1;
    u_sb.shadow_p_min = 4480;
    u_sb.shadow_n = 0;
    u_sb.shadow_m = 1;
    run_vectors("decay");
    scan_enabled = 1;

    $display("case: restamp without restore (cycle %0d)", cycle);
    fork
      keep_looking(997);
    join_none

    // Writes queued behind a blocked read when the pass of phase 1 visits their sets
    $display("case: write queued across its visit (cycle %0d)", cycle);
    wait_phase(1, -400);
    block_demand_queue(0);
    wait_phase(1, 20);
    for (int i = 0; i < 4; i++)
      shadow_request(OP_WRITE, preload_line(0, 500 + i), 0, F_NO_GAP, txid);
    repeat (1500) @(posedge core_clk);
    withhold(LINK_MDOUT, 0);
    wait_quiet(0, "queued writes");

    // Lines of count 0 for the visit race of phase 1 in the next interval
    $display("case: sweep against write, count 0 lines (cycle %0d)", cycle);
    ring_write(HOP_TOP, REG_N_DIRTY, 0);
    ring_write(HOP_TOP, REG_M_CLEAN, 0);
    u_sb.shadow_m = 0;
    repeat (300) @(posedge core_clk);
    for (int i = 0; i < 32; i++) begin
      install_line(make_line(29'hE00 + 29'(i), set_of_local(2'd1, 9'(16 + 16 * i))), 2'd1, 1'b0);
      install_line(make_line(29'hE40 + 29'(i), set_of_local(2'd3, 9'(16 + 16 * i))), 2'd3, 1'b1);
    end
    ring_write(HOP_TOP, REG_N_DIRTY, 2);
    ring_write(HOP_TOP, REG_M_CLEAN, 1);
    repeat (300) @(posedge core_clk);
    // Pause the background LOOKUPs, which the counters would otherwise catch half counted
    lookups_paused = 1;
    wait_quiet(0, "interval 1");
    check_request_counters("interval 1");
    lookups_paused = 0;

    // Fence lines, dirty with count 0, of phase 2 in sub-bank 3 and of phase 3 in sub-bank 0
    $display("case: writeback fence lines (cycle %0d)", cycle);
    ring_write(HOP_TOP, REG_N_DIRTY, 0);
    wait_phase(2, 600);
    install_line(fence_line(3), 2'd3, 1'b1);
    wait_phase(3, 300);
    install_line(fence_line(0), 2'd3, 1'b1);
    ring_write(HOP_TOP, REG_N_DIRTY, 2);

    // Clean lines of count 0 in sub-bank 3 for the pass of phase 3 in the next interval to drop
    $display("case: phase 3 lines to drop (cycle %0d)", cycle);
    wait_phase(3, 600);
    ring_write(HOP_TOP, REG_M_CLEAN, 0);
    repeat (300) @(posedge core_clk);
    fill_phase_lines(5, 29'h1A00);
    ring_write(HOP_TOP, REG_M_CLEAN, 1);
    repeat (300) @(posedge core_clk);

    // Pass of phase 0 with mdout and memreq credits held: one ticket per bank at most, other writebacks become refreshes
    $display("case: pass with credits held (cycle %0d)", cycle);
    wait_phase(4, -300);
    withhold(LINK_MDOUT, 1);
    withhold(LINK_MEMREQ, 1);
    for (int b = 0; b < 4; b++)
      writebacks_before[b] = u_sb.writebacks[b];
    wait_phase(4, 3000);
    for (int b = 0; b < 4; b++)
      if (u_sb.writebacks[b] - writebacks_before[b] > 1)
        fail($sformatf("cycle %0d: sub-bank %0d wrote back %0d lines while memreq and mdout credits were held",
                       cycle, b, u_sb.writebacks[b] - writebacks_before[b]));
    $display("writebacks with credits held: %0d %0d %0d %0d", u_sb.writebacks[0] - writebacks_before[0],
             u_sb.writebacks[1] - writebacks_before[1], u_sb.writebacks[2] - writebacks_before[2],
             u_sb.writebacks[3] - writebacks_before[3]);
    withhold(LINK_MDOUT, 0);
    withhold(LINK_MEMREQ, 0);

    // Illegal and changed phase length
    $display("case: phase length (cycle %0d)", cycle);
    u_ring.write(HOP_TOP, REG_PHASE_LEN, 16'd4479, error);
    u_ring.write(HOP_TOP, REG_PHASE_LEN, 16'(PHASE_LEN_MAX + 1), error);
    u_ring.write(HOP_TOP, REG_PHASE_LEN, 16'd0, error);
    u_ring.write(HOP_TOP, REG_PHASE_LEN, 16'hFFFF, error);
    u_ring.expect_read(HOP_TOP, REG_PHASE_LEN, 16'(PHASE_LEN_MAX), "PHASE_LEN");
    wait_phase(4, 4500);
    ring_write(HOP_TOP, REG_PHASE_LEN, 16'd4480);

    // Writes timed around the visits of their sets, clean and dirty lines of count 0
    $display("case: sweep against write at the visit (cycle %0d)", cycle);
    wait_phase(5, 0);
    fork
      begin
        repeat (100) @(posedge core_clk);
        ring_write(HOP_TOP, REG_PHASE_LEN, 16'(PHASE_LEN_MAX));
      end
    join_none
    b5 = phase_start[5];
    for (int i = 0; i < 32; i++) begin
      while (cycle < b5 + 16 + 16 * i + i + (i % 33) - 16)
        @(posedge core_clk);
      shadow_request(OP_WRITE, make_line(29'hE00 + 29'(i), set_of_local(2'd1, 9'(16 + 16 * i))), 0, F_NO_GAP, txid);
      shadow_request(OP_WRITE, make_line(29'hE40 + 29'(i), set_of_local(2'd3, 9'(16 + 16 * i))), 0, F_NO_GAP, txid);
    end
    wait_phase(5, 2000);
    for (int i = 0; i < 32; i++) begin
      shadow_request(OP_READ, make_line(29'hE00 + 29'(i), set_of_local(2'd1, 9'(16 + 16 * i))), 0, 0, txid);
      shadow_request(OP_READ, make_line(29'hE40 + 29'(i), set_of_local(2'd3, 9'(16 + 16 * i))), 0, 0, txid);
    end
    wait_quiet(0, "visit race");
    check_pass_counters("phase 5");
    check_phase_register(5, 4480 - 400, 1);

    // Writes that follow the visit of their set while the writeback of their line waits for a slot
    fork
      check_phase_register(6, 400, 2);
    join_none
    lookups_paused = 1;
    fence_race(3, 6);
    install_held_line();
    fence_race(0, 7);
    lookups_paused = 0;

    // Lines of phase 3 in sub-bank 3 in the ways that the pass of phase 3 has just freed
    wait_phase(7, 1000);
    $display("case: phase 3 lines after the drops (cycle %0d)", cycle);
    fill_phase_lines(4, 29'h1B00);
    install_upper_lines();

    // Read back after the retention time
    while (cycle < 55500)
      @(posedge core_clk);
    lookups_running = 0;
    repeat (1100) @(posedge core_clk);
    cancel_reservations();
    $display("case: read back (cycle %0d)", cycle);
    for (int b = 0; b < 4; b++)
      for (int i = 0; i < 4; i++)
        shadow_request(OP_READ, preload_line(b, 40 + i), 0, 0, txid);
    for (int i = 0; i < 4; i++)
      shadow_request(OP_READ, preload_line(0, 500 + i), 0, 0, txid);
    for (int set_index = 100; set_index < 108; set_index++)
      shadow_request(OP_READ, make_line(29'hD10 + 29'(set_index), 11'(set_index)), 0, 0, txid);
    wait_quiet(0, "read back");
    u_sb.check_quiet("decay");
    check_request_counters("end");
    queued_writeback_case();
    install_hit_line();
    hold_upper_line();

    // The pass of phase 3 in sub-bank 3 starts with 1,908 lines and 512 sets ahead of it against a base 29,888
    // cycles old, which the rule counts as 39,248 cycles at most, so it is not urgent. Had the 2,385 drops of the
    // interval before not been counted, it would be, and its visits would delay requests.
    $display("case: phase 3 line count (cycle %0d)", cycle);
    probe_phase_lines();
    check_lower_drop();
    u_sb.check_quiet("phase 3 line count");
    check_request_counters("phase 3 line count");

    // Lines of phase 0 in sub-bank 0, looked up ahead of the next pass of phase 0
    fill_lookup_lines();
    repeat_hits();
    urgent_lookup_case();
    u_sb.check_quiet("urgent pass");
    check_request_counters("urgent pass");
  endtask

  // Fill ways 1 up of every set of sub-bank 3 whose way 1 is free, one LOOKUP and one FILL for each line. Way 1
  // holds a line in the sets of the count 0 lines, of the fence line and of the dirty lines of sets 103 and 107. The data of each
  // FILL goes out eight FILLs ahead, so that no FILL waits for its line at the head of the request FIFO.
  task automatic fill_phase_lines(input int ways, input logic [28:0] tag_base);
    /*verilator no_inline_task*/
    localparam int LEAD = 8;
    request_t    r;
    int          txid;
    logic [39:0] lines[$];
    int          line_ways[$];
    int unsigned id_base;
    logic [511:0] data;

    // List the lines way by way, alternating the two tag macro pairs, so that no LOOKUP waits for the tag write of
    // the FILL before it
    for (int way = 1; way <= ways; way++)
      for (int index = 0; index < 512; index++) begin
        int local_set;
        local_set = index / 2 + 256 * (index % 2);
        if (local_set % 16 == 0 || local_set == FENCE_SET || local_set == 25 || local_set == 26)
          continue;
        lines.push_back(make_line(tag_base + 29'(way), set_of_local(2'd3, 9'(local_set))));
        line_ways.push_back(way);
      end
    id_base = next_data_id;
    next_data_id += lines.size();

    // Send each line's data ahead of its FILL
    foreach (lines[i]) begin
      for (int k = (i == 0) ? 0 : i + LEAD; k <= i + LEAD && k < lines.size(); k++) begin
        data = line_data(id_base + k);
        u_mdin.push(data[255:0], 0, 0);
        u_mdin.push(data[511:256], 0, 0);
      end
      r = make_expect(OP_LOOKUP, lines[i], 0, 0, 0, 0, RSP_MISS, 3'(line_ways[i]), 2'd0, 1'b0, '0);
      r.mask_tag = 1;
      issue(r, F_NO_GAP, txid);
      r = make_expect(OP_FILL, lines[i], 3'(line_ways[i]), 2'd2, 1'b0, id_base + i, RSP_FILL_ACK, 3'(line_ways[i]),
                      2'd2, 1'b0, '0);
      issue(r, F_NO_GAP | F_DATA_SENT, txid);
    end
    wait_quiet(0, "phase 3 lines");
    $display("%0d lines of phase 3 filled in sub-bank 3 (cycle %0d)", lines.size(), cycle);
  endtask

  // Pending command on an upper way: a clean line of count 0 and phase 3 in way 0 of a set of sub-banks 0 and 2,
  // and the line of way 4 read while the pass of phase 3 in the next interval visits the set. The pass must drop
  // way 0, because only way 4 has demand commands waiting: in each sub-bank a read that waits for an outgoing buffer
  // and seven writes behind it, one in every entry of its pending table.
  localparam int UPPER_SET = 6;
  localparam int PENDING_ENTRIES = 8;

  function automatic logic [39:0] upper_line(input int bank, input int way);
    return make_line(29'h1D00 + 29'(way), set_of_local(2'(bank), 9'(UPPER_SET)));
  endfunction

  // Fill ways 0 to 4 of the set late in phase 3, after the pass of phase 3 has visited it, with M_CLEAN 0
  task automatic install_upper_lines();
    /*verilator no_inline_task*/
    int txid;
    $display("case: pending upper way lines (cycle %0d)", cycle);
    ring_write(HOP_TOP, REG_M_CLEAN, 0);
    repeat (300) @(posedge core_clk);
    for (int bank = 0; bank < 4; bank += 2) begin
      shadow_request(OP_SETSTATE, preload_line(bank, UPPER_SET), 0, F_HOLD, txid);
      for (int w = 0; w < 5; w++) begin
        install_line(upper_line(bank, w), 2'd1, 1'b0);
        if (u_sb.shadow[longint'(upper_line(bank, w))].way != 3'(w))
          fail($sformatf("cycle %0d: line %h filled into way %0d, expected way %0d", cycle, upper_line(bank, w),
                         u_sb.shadow[longint'(upper_line(bank, w))].way, w));
      end
    end
    if (phase_start.size() != 8)
      fail($sformatf("cycle %0d: the lines of the pending upper way case were filled after phase 7", cycle));
    ring_write(HOP_TOP, REG_M_CLEAN, 1);
    repeat (300) @(posedge core_clk);
  endtask

  // Read the way 4 line with mdout held until a read waits in the demand queue, across the visit of the set. Then
  // queue writes of the line behind it, and a read and writes of the line of sub-bank 2, which fill both demand
  // queues. Writes hold no merge slot while they wait, which leaves the slots to the LOOKUP probes of sub-bank 3.
  task automatic hold_upper_line();
    /*verilator no_inline_task*/
    int     txid;
    int     blocked;
    longint start;
    while (phase_start.size() < 11)
      @(posedge core_clk);
    start = next_boundary;
    while (cycle < start - 3000)
      @(posedge core_clk);
    $display("case: pending upper way (cycle %0d)", cycle);
    withhold(LINK_MDOUT, 1);
    blocked = 0;
    for (int i = 0; i < 60 && !blocked; i++) begin
      shadow_request(OP_READ, upper_line(0, 4), 0, 0, txid);
      repeat (6) @(posedge core_clk);
      repeat (40) begin
        if (!u_sb.txid_busy(txid))
          break;
        @(posedge core_clk);
      end
      blocked = u_sb.txid_busy(txid);
    end
    if (!blocked)
      fail($sformatf("cycle %0d: reads of the way 4 line never blocked with mdout credits held", cycle));
    for (int i = 1; i < PENDING_ENTRIES; i++)
      shadow_request(OP_WRITE, upper_line(0, 4), 0, 0, txid);
    shadow_request(OP_READ, upper_line(2, 4), 0, 0, txid);
    for (int i = 1; i < PENDING_ENTRIES; i++)
      shadow_request(OP_WRITE, upper_line(2, 4), 0, 0, txid);
    if (cycle >= start - 100)
      fail($sformatf("cycle %0d: the way 4 line was not waiting before the pass of phase 3 started", cycle));

    // Release the lines after the LOOKUP probes of sub-bank 3, which their READ_DATA would delay
    release_later(LINK_MDOUT, int'(start + 1000 - cycle));
  endtask

  // Read way 0 back, which the pass must have dropped, and way 4, which it must have kept
  task automatic check_lower_drop();
    /*verilator no_inline_task*/
    request_t r;
    int       txid;
    for (int bank = 0; bank < 4; bank += 2) begin
      r = make_expect(OP_READ, upper_line(bank, 0), 0, 0, 0, 0, RSP_READ_MISS, 3'd0, 2'd0, 1'b0, '0);
      issue(r, F_HOLD, txid);
      shadow_request(OP_READ, upper_line(bank, 4), 0, F_HOLD, txid);
    end
    wait_quiet(0, "pending upper way");
  endtask

  // Send LOOKUPs to sub-bank 3 in every cycle across the start of the pass of phase 3, each answered in 6 cycles
  task automatic probe_phase_lines();
    /*verilator no_inline_task*/
    request_t    r;
    int          txid;
    int          local_set;
    longint      start;
    while (phase_start.size() < 11)
      @(posedge core_clk);
    start = next_boundary;
    while (cycle < start - 20)
      @(posedge core_clk);
    for (int i = 0; i < 400; i++) begin
      local_set = 300 + i % 150;
      if (local_set % 16 == 0)
        continue;
      r = make_expect(OP_LOOKUP, make_line(29'h1B01, set_of_local(2'd3, 9'(local_set))), 0, 0, 0, 0, RSP_HIT, 3'd1,
                      2'd2, 1'b0, '0);
      issue(r, F_NO_GAP | F_PROBE, txid);
    end
    wait_quiet(0, "phase 3 probes");
    $display("phase 3 line count: %0d LOOKUPs sent to sub-bank 3 from cycle %0d, pass of phase 3 from cycle %0d",
             u_sb.probes[3], start - 20, start);
  endtask

  // PHASE read over the ring, away from the boundary
  task automatic check_phase_register(input int k, input int offset, input int expected);
    /*verilator no_inline_task*/
    logic [15:0] value;
    wait_phase(k, offset);
    ring_read(HOP_TOP, REG_PHASE, value);
    if (value != 16'(expected))
      fail($sformatf("cycle %0d: PHASE is %0d, expected %0d (phase change %0d %0s %0d cycles)", cycle, value,
                     expected, k, offset < 0 ? "less" : "plus", offset < 0 ? -offset : offset));
  endtask

  // Demand streams over lists of lines, until a given cycle or until halted
  int stream_writes;
  int stream_reads;
  bit stream_pause;
  bit stream_halt;
  initial begin
    stream_pause = 0;
    stream_halt = 0;
  end

  // Alternate WRITEs and READs over two lists of lines; an empty list leaves a kind out. The data of each
  // WRITE goes out eight WRITEs ahead, so that no WRITE waits for its data at the head of the request FIFO.
  logic [39:0] write_lines[$];
  logic [39:0] read_lines[$];

  // A line that takes the place of the next WRITE of the stream from a given cycle on
  logic [39:0] race_line;
  longint      race_cycle;
  int          race_line_count;
  initial race_line_count = 0;

  task automatic demand_stream(input longint stop_cycle);
    /*verilator no_inline_task*/
    localparam int LEAD = 8;
    int          txid;
    int          i;
    int unsigned id_base;
    logic [511:0] data;
    request_t    r;
    id_base = next_data_id;
    next_data_id += 20'h10000;
    i = 0;
    if (write_lines.size() > 0)
      for (int k = 0; k < LEAD; k++) begin
        data = line_data(id_base + k);
        u_mdin.push(data[255:0], 0, 0);
        u_mdin.push(data[511:256], 0, 0);
      end
    while (cycle < stop_cycle && !stream_halt) begin
      while (stream_pause)
        @(posedge core_clk);
      if (write_lines.size() > 0) begin
        data = line_data(id_base + i + LEAD);
        u_mdin.push(data[255:0], 0, 0);
        u_mdin.push(data[511:256], 0, 0);
        r = make_expect(OP_WRITE, write_lines[i % write_lines.size()], 0, 0, 0, id_base + i, 0, 0, 0, 0, '0);
        if (race_line_count > 0 && cycle >= race_cycle) begin
          r.line = race_line;
          race_line_count--;
        end
        r.shadow = 1;
        issue(r, F_NO_GAP | F_DATA_SENT, txid);
        stream_writes++;
      end
      if (read_lines.size() > 0) begin
        shadow_request(OP_READ, read_lines[i % read_lines.size()], 0, F_NO_GAP, txid);
        stream_reads++;
      end
      i++;
    end
    // The lines sent ahead belong to WRITEs that still have to go out
    if (write_lines.size() > 0)
      for (int k = 0; k < LEAD; k++) begin
        r = make_expect(OP_WRITE, write_lines[(i + k) % write_lines.size()], 0, 0, 0, id_base + i + k, 0, 0, 0, 0, '0);
        r.shadow = 1;
        issue(r, F_NO_GAP | F_DATA_SENT, txid);
        stream_writes++;
      end
  endtask

  // Keep a sub-bank's demand queue busy across the pass, and write its fence line once the pass has visited the
  // line's set. The writeback of the line is decided at the visit, so every demand command of the sub-bank queued
  // after it must wait for it, the fence line's WRITE among them. The scoreboard fails a writeback that carries the
  // data of that WRITE.
  task automatic fence_race(input int bank, input int k);
    /*verilator no_inline_task*/
    longint start;
    int     txid;
    while (phase_start.size() < k)
      @(posedge core_clk);
    start = (phase_start.size() == k) ? next_boundary : phase_start[k];
    while (cycle < start - 100)
      @(posedge core_clk);
    $display("case: writeback fence of sub-bank %0d (cycle %0d)", bank, cycle);
    write_lines.delete();
    read_lines.delete();
    for (int i = 0; i < 8; i++) begin
      write_lines.push_back(preload_line(bank, 60 + i));
      read_lines.push_back(preload_line(bank, 68 + i));
    end
    race_line = fence_line(bank);
    race_cycle = start + 300;
    race_line_count = 1;
    demand_stream(start + 800);
    wait_quiet(0, "writeback fence");
    if (!u_sb.memory.exists(longint'(fence_line(bank))))
      fail($sformatf("cycle %0d: the fence line of sub-bank %0d was not written back", cycle, bank));
    shadow_request(OP_READ, fence_line(bank), 0, 0, txid);
    wait_quiet(0, "writeback fence read");
  endtask

  // Queued writeback: a dirty line A of count 0 of phase 2, alone in way 0 of its set in sub-bank 0. The pass of
  // phase 2 in the next interval decides its writeback while reads of sub-bank 2 take every slot of bank group 0,
  // so that the writeback waits in the sweep queue.
  localparam int HELD_SET = 10;
  int unsigned held_id;

  function automatic logic [39:0] held_line();
    return make_line(29'h1C00, set_of_local(2'd0, 9'(HELD_SET)));
  endfunction

  // Line C, which misses into A's way, and the lines that reserve the other ways of the set
  function automatic logic [39:0] held_other(input int index);
    return make_line(29'h1C40 + 29'(index), set_of_local(2'd0, 9'(HELD_SET)));
  endfunction

  task automatic install_held_line();
    /*verilator no_inline_task*/
    int txid;
    $display("case: queued writeback line (cycle %0d)", cycle);
    ring_write(HOP_TOP, REG_N_DIRTY, 0);
    repeat (300) @(posedge core_clk);
    shadow_request(OP_SETSTATE, preload_line(0, HELD_SET), 0, F_HOLD, txid);
    held_id = next_data_id;
    install_line(held_line(), 2'd3, 1'b1);
    ring_write(HOP_TOP, REG_N_DIRTY, 2);
    repeat (300) @(posedge core_clk);
  endtask

  // Send one request while the demand stream pauses, so that it is not starved of mreq
  task automatic probe(input request_t r, output int txid);
    /*verilator no_inline_task*/
    stream_pause = 1;
    issue(r, 0, txid);
    stream_pause = 0;
  endtask

  // A line must be reported dirty, and its way refused to a FILL, until its writeback has left the sweep queue
  task automatic queued_writeback_case();
    /*verilator no_inline_task*/
    request_t    r;
    int          txid;
    int          txids[$];
    int          memreq_before;
    logic [15:0] decided;
    longint      start;
    longint      key;

    // Lines of sub-bank 2 for the demand stream, and reservations of ways 1 to 7 of A's set
    $display("case: queued writeback (cycle %0d)", cycle);
    for (int i = 0; i < 8; i++)
      install_line(make_line(29'h1C10 + 29'(i), set_of_local(2'd2, 9'(80 + i))), 2'd2, 1'b0);
    for (int w = 1; w < 8; w++) begin
      r = make_expect(OP_LOOKUP, held_other(w), 0, 0, 0, 0, RSP_MISS, 3'(w), 2'd0, 1'b0, '0);
      r.mask_tag = 1;
      issue(r, F_HOLD, txid);
    end
    while (phase_start.size() < 10)
      @(posedge core_clk);
    start = next_boundary;
    while (cycle < start - 200)
      @(posedge core_clk);

    // C misses and takes A's way, which holds A dirty
    r = make_expect(OP_LOOKUP, held_other(0), 0, 0, 0, 0, RSP_MISS, 3'd0, 2'd3, 1'b1, 29'h1C00);
    issue(r, F_HOLD, txid);

    // Keep bank group 0 busy with reads of sub-bank 2 while the pass decides A's writeback. The stream sends no
    // write data ahead, which would come before the data of the FILLs below.
    write_lines.delete();
    read_lines.delete();
    for (int i = 0; i < 8; i++)
      read_lines.push_back(make_line(29'h1C10 + 29'(i), set_of_local(2'd2, 9'(80 + i))));
    memreq_before = u_sb.writebacks[0];
    stream_halt = 0;
    fork
      demand_stream(start + 20000);
      begin
        while (cycle < start + 700)
          @(posedge core_clk);
        ring_read(1, REG_WRITEBACKS, decided);
        $display("sub-bank 0 at cycle %0d: %0d writebacks decided, %0d announced on memreq", cycle, decided,
                 u_sb.writebacks[0]);
        if (decided != 16'(memreq_before + 1) || u_sb.writebacks[0] != memreq_before)
          fail($sformatf("cycle %0d: the writeback of A is not waiting in the sweep queue", cycle));

        // A is still dirty, C may not replace it, and the mesh keeps A's data when it drops the line
        r = make_expect(OP_LOOKUP, held_line(), 0, 0, 0, 0, 0, 0, 0, 0, '0);
        r.shadow = 1;
        probe(r, txid);
        txids.push_back(txid);
        r = make_expect(OP_FILL, held_other(0), 3'd0, 2'd1, 1'b0, next_data_id, RSP_FILL_REFUSED, 3'd0, 2'd3, 1'b1,
                        29'h1C00);
        next_data_id++;
        probe(r, txid);
        txids.push_back(txid);
        r = make_expect(OP_SETSTATE, held_line(), 0, 2'd0, 0, 0, 0, 0, 0, 0, '0);
        r.shadow = 1;
        probe(r, txid);
        txids.push_back(txid);

        // With A gone, C fills the way, and its write waits behind A's writeback
        r = make_expect(OP_FILL, held_other(0), 3'd0, 2'd1, 1'b0, next_data_id, RSP_FILL_ACK, 3'd0, 2'd1, 1'b0, '0);
        next_data_id++;
        probe(r, txid);
        txids.push_back(txid);
        while (txids.size() > 0) begin
          while (u_sb.txid_busy(txids[0]))
            @(posedge core_clk);
          void'(txids.pop_front());
        end
        $display("probes of the queued writeback answered at cycle %0d", cycle);
        if (u_sb.writebacks[0] != memreq_before)
          fail($sformatf("cycle %0d: A's writeback left the sweep queue before the probes were answered", cycle));
        stream_halt = 1;
      end
    join
    wait_quiet(0, "queued writeback stream");
    stream_halt = 0;
    key = longint'(held_line());
    if (u_sb.writebacks[0] != memreq_before + 1)
      fail($sformatf("cycle %0d: sub-bank 0 wrote back %0d lines, expected 1", cycle, u_sb.writebacks[0] - memreq_before));
    else if (!u_sb.memory.exists(key) || u_sb.memory[key] != line_data(held_id))
      fail($sformatf("cycle %0d: memory does not hold the data of line A", cycle));

    // The mesh gives A back with its own copy
    for (int w = 1; w < 8; w++) begin
      r = make_expect(OP_CANCEL, held_other(w), 3'(w), 0, 0, 0, RSP_CANCEL_ACK, 3'(w), 2'd0, 1'b0, '0);
      issue(r, F_HOLD, txid);
    end
    install_line(held_line(), 2'd3, 1'b1);
    shadow_request(OP_READ, held_line(), 0, F_HOLD, txid);
    wait_quiet(0, "queued writeback");
  endtask

  // Line counts under repeated hits: a LOOKUP hit leaves its line valid and in its phase, so it must leave the count
  // of the deadline rule alone. One line of phase 2 in sub-bank 1 takes 4,600 hits, which would put W of the next
  // pass of phase 2 at 4,600 if a hit counted as a new line, and make the sweep urgent at once against a base
  // 29,888 cycles old. LOOKUPs of the line in every cycle across the start of that pass must then be answered in
  // six cycles.
  localparam int REPEATED_HITS = 4600;
  localparam int HIT_PROBES = 300;

  function automatic logic [39:0] hit_line();
    return make_line(29'h1E80, set_of_local(2'd1, 9'(200)));
  endfunction

  // Fill the line in phase 10, after the pass of phase 2 has visited its set
  task automatic install_hit_line();
    /*verilator no_inline_task*/
    $display("case: line of repeated hits (cycle %0d)", cycle);
    if (phase_start.size() != 11)
      fail($sformatf("cycle %0d: the line of repeated hits is filled outside phase 10", cycle));
    install_line(hit_line(), 2'd2, 1'b0);
  endtask

  task automatic repeat_hits();
    /*verilator no_inline_task*/
    int     txid;
    longint start;
    $display("case: repeated hits of one line (cycle %0d)", cycle);
    for (int i = 0; i < REPEATED_HITS; i++)
      shadow_request(OP_LOOKUP, hit_line(), 0, F_NO_GAP, txid);
    wait_quiet(0, "repeated hits");
    if (phase_start.size() > 14)
      fail($sformatf("cycle %0d: the repeated hits ended after phase 14 started", cycle));
    while (phase_start.size() < 14)
      @(posedge core_clk);
    start = next_boundary;
    while (cycle < start - 20)
      @(posedge core_clk);
    for (int i = 0; i < HIT_PROBES; i++)
      shadow_request(OP_LOOKUP, hit_line(), 0, F_NO_GAP | F_PROBE, txid);
    wait_quiet(0, "hit probes");
    $display("repeated hits: %0d LOOKUPs of sub-bank 1 across the start of the pass of phase 2 at cycle %0d, slowest %0d cycles",
             HIT_PROBES, start, u_sb.latency_max_bank[1]);
  endtask

  // Deadline rule under LOOKUPs: clean lines of phase 0 in way 0 of most sets of sub-bank 0 and in way 1 of half of
  // them. LOOKUPs of them in every cycle from the start of the next pass of phase 0 keep its visits out of the
  // pipeline, so all 512 sets stay ahead of it. A LOOKUP hit leaves its line in phase 0, so W keeps every line that
  // the pass has not visited, and the sweep must turn urgent once the base is R - G - 4 x W - 3 x 512 cycles old, and
  // not before. Its visits then delay the LOOKUPs. W stays below 1,024, so that a count 1,024 too high would turn the
  // sweep urgent 4,096 cycles early.
  localparam int URGENT_BATCH = 16;
  localparam int URGENT_SLOTS = 768;
  logic [39:0] urgent_lines[$];

  function automatic logic [39:0] lookup_line(input int way, input int local_set);
    return make_line(29'h1E00 + 29'(way), set_of_local(2'd0, 9'(local_set)));
  endfunction

  // Fill the lines in phase 12, a batch of LOOKUPs to different sets and then their FILLs, so that the misses never
  // hold more than the 16 reservations of the sub-bank
  task automatic fill_lookup_lines();
    /*verilator no_inline_task*/
    int          txids[$];
    logic [39:0] batch[$];
    int          txid;
    logic [2:0]  way;
    request_t    r;
    while (phase_start.size() < 13)
      @(posedge core_clk);
    $display("case: lines for the urgent pass (cycle %0d)", cycle);
    urgent_lines.delete();
    for (int index = 0; index < URGENT_SLOTS; index++) begin
      int local_set;
      local_set = index % 512;
      if (local_set == UPPER_SET || local_set == HELD_SET || local_set == FENCE_SET)
        continue;
      batch.push_back(lookup_line(index / 512, local_set));
      if (batch.size() < URGENT_BATCH && index != URGENT_SLOTS - 1)
        continue;
      foreach (batch[i]) begin
        shadow_request(OP_LOOKUP, batch[i], 0, F_NO_GAP, txid);
        txids.push_back(txid);
      end
      foreach (txids[i])
        while (u_sb.txid_busy(txids[i]))
          @(posedge core_clk);
      foreach (batch[i]) begin
        if (u_sb.requests[txids[i]].response[47:44] != RSP_MISS) begin
          fail($sformatf("cycle %0d: LOOKUP of new line %h did not miss", cycle, batch[i]));
          continue;
        end
        void'(u_sb.cancel_lines.pop_back());
        void'(u_sb.cancel_ways.pop_back());
        way = u_sb.requests[txids[i]].response[34:32];
        r = make_expect(OP_FILL, batch[i], way, 2'd2, 1'b0, next_data_id, RSP_FILL_ACK, way, 2'd2, 1'b0, '0);
        next_data_id++;
        issue(r, F_NO_GAP, txid);
        u_sb.shadow_install(batch[i], way, 2'd2, 0, r.data_id);
        urgent_lines.push_back(batch[i]);
      end
      batch.delete();
      txids.delete();
    end
    wait_quiet(0, "lines for the urgent pass");
    if (phase_start.size() != 13)
      fail($sformatf("cycle %0d: the lines for the urgent pass were filled after phase 12", cycle));
    $display("%0d lines of phase 0 filled in sub-bank 0 (cycle %0d)", urgent_lines.size(), cycle);
  endtask

  // Look the lines up in every cycle from 20 cycles before phase 16 until the first delayed answer
  task automatic urgent_lookup_case();
    /*verilator no_inline_task*/
    int     txid;
    int     index;
    int     bank_lines;
    longint start;
    longint earliest;
    longint latest;
    longint delayed;
    while (phase_start.size() < 16)
      @(posedge core_clk);
    start = next_boundary;

    // Allow 400 cycles for the registers of the rule and the arbitration. The lines of the case are a lower bound
    // of W, so the sweep can only turn urgent earlier.
    latest = urgent_cycle(phase_start[12], urgent_lines.size(), PASS_SETS) + 400;
    while (cycle < start - 20)
      @(posedge core_clk);

    // Count every line of sub-bank 0 that may still be valid. That count and the 16 sweep credits bound the
    // commands of every sum of the rule from above. The base of each later pass is a whole phase of 7,472 cycles
    // younger, more than the 1,536 cycles of visits that its term adds, so no term beyond the running pass can come
    // first, and the sweep cannot turn urgent before the base is R - G - 4 x (16 + count) - 3 x 512 cycles old.
    bank_lines = 0;
    foreach (u_sb.shadow[key])
      if (u_sb.shadow[key].valid != 0 && bank_of_set(11'(key)) == 2'd0)
        bank_lines++;
    earliest = urgent_cycle(phase_start[12], SWEEP_CREDITS + bank_lines, PASS_SETS);
    $display("case: urgent pass under LOOKUPs (cycle %0d), %0d lines in sub-bank 0, urgent from cycle %0d to %0d",
             cycle, bank_lines, earliest, latest);
    delayed = -1;
    index = 0;
    while (delayed < 0 && cycle < latest) begin
      shadow_request(OP_LOOKUP, urgent_lines[urgent_lines.size() - 1 - index % urgent_lines.size()], 0, F_NO_GAP,
                     txid);
      index++;
      if (cycle > start && u_sb.latency_last > LOOKUP_LATENCY)
        delayed = cycle;
    end
    wait_quiet(0, "urgent pass");
    if (delayed < 0)
      fail($sformatf("cycle %0d: %0d LOOKUPs of sub-bank 0 from cycle %0d, none delayed by the pass of phase 0 by cycle %0d",
                     cycle, index, start - 20, latest));
    else if (delayed < earliest)
      fail($sformatf("cycle %0d: LOOKUP delayed at cycle %0d, %0d cycles into the pass, before the rule allows (cycle %0d)",
                     cycle, delayed, delayed - start, earliest));
    else
      $display("urgent pass: first LOOKUP answered after %0d cycles at cycle %0d, %0d cycles into the pass",
               u_sb.latency_last, delayed, delayed - start);
  endtask

  // Demand rate per window, from the data beats on the pins
  task automatic report_demand(input longint stop_cycle, input int window, input string what);
    /*verilator no_inline_task*/
    int     beats_in;
    int     beats_out;
    int     throttled;
    logic [15:0] value;
    while (cycle + window <= stop_cycle) begin
      beats_in = 0;
      beats_out = 0;
      repeat (window) begin
        @(posedge core_clk);
        beats_in += mdin_valid;
        beats_out += mdout_valid;
      end
      ring_read(HOP_DATA, REG_THROTTLED, value);
      $display("%s: cycles %0d to %0d, %0.3f lines in and %0.3f lines out per cycle, THROTTLED %0d", what,
               cycle - window, cycle, real'(beats_in) / 2.0 / window, real'(beats_out) / 2.0 / window, value);
    end
  endtask

  // Deadline rule: two phases each holding half of the valid lines, demand on every slot it can take
  localparam longint DEADLINE_DEMAND_END = 50300;

  task automatic test_deadline();
    /*verilator no_inline_task*/
    int     k;
    int     reads_before;
    logic [15:0] throttled;
    watchdog_limit = 65000;
    shadow_fill = 1;
    u_sb.shadow_writebacks = 1;
    u_sb.shadow_p_min = 6000;
    u_sb.shadow_n = 0;
    u_sb.shadow_m = 1;
    run_vectors("deadline");
    scan_enabled = 1;
    $display("deadline: 2,864 lines in phase 0 and 3,120 in phase 1 (256 of them the demand lines), 128 of them dirty with count 0, P = 7,472; demand goes to sub-banks 0 and 2");
    stream_writes = 0;
    stream_reads = 0;
    // Demand goes to the banks of group 0 alone, so that it can take every slot of that group
    write_lines.delete();
    read_lines.delete();
    for (int set_index = 1464; set_index < 1528; set_index++)
      for (int way = 0; way < 4; way++)
        if (bank_of_set(11'(set_index)) == 2'd0 || bank_of_set(11'(set_index)) == 2'd2) begin
          if (set_index < 1496)
            write_lines.push_back(make_line(29'hB00 + 29'(way), 11'(set_index)));
          else
            read_lines.push_back(make_line(29'hB00 + 29'(way), 11'(set_index)));
        end
    fork
      demand_stream(DEADLINE_DEMAND_END);
      report_demand(DEADLINE_DEMAND_END, 4096, "demand");
    join
    wait_quiet(0, "deadline");
    $display("deadline: %0d writes and %0d reads sent, %0d lines read and %0d written back on mdout",
             stream_writes, stream_reads, u_sb.read_datas, u_sb.writebacks[0] + u_sb.writebacks[1] +
             u_sb.writebacks[2] + u_sb.writebacks[3]);
    if (u_sb.writebacks[0] + u_sb.writebacks[1] + u_sb.writebacks[2] + u_sb.writebacks[3] == 0)
      fail("no writeback shared mdout with the read stream");
    // Read the pass counters late in the next phase, once the passes that demand held back have caught up and
    // before another pass is queued
    wait_phase(phase_start.size(), PHASE_LEN_MAX - 1500);
    ring_read(HOP_DATA, REG_THROTTLED, throttled);
    $display("deadline: THROTTLED %0d cycles, %0d refreshes", throttled,
             u_array.commands[0][3] + u_array.commands[1][3] + u_array.commands[2][3] + u_array.commands[3][3]);
    check_pass_counters("deadline");
    check_request_counters("deadline");
    u_sb.check_quiet("deadline");

    // Sub-bank 3 at the next pass of phase 0 or 1, which find lines to set to I, then sub-bank 0 with short phases
    k = phase_start.size();
    while (k % 4 > 1)
      k++;
    aged_pass_case(3, k, 0);
    aged_pass_case(0, phase_start.size() + 1, 1);
    busy_pipeline_case();
  endtask

  // Deadline rule by age alone: at the start of a pass, every line of the sub-bank is set to I while requests hold
  // the pass back, so W falls to zero while the visits wait. With no line left and all 512 sets still to visit, the
  // sweep must turn urgent when its base is R - G - 3 x 512 cycles old, and not before, and its urgent visits send no
  // command. A count that missed the lines set to I ahead of the pass would turn it urgent 4 W cycles early, and a
  // test without the visits 1,536 cycles late. With phases of 4,480 cycles from the pass on, three more passes are
  // queued behind it before then, each with its own base a whole phase younger.
  localparam int HOLD_SETTLE = 16;

  function automatic logic [39:0] hold_line(input int bank, input int half);
    return make_line(29'h1F40, set_of_local(2'(bank), 9'(256 * half + 17)));
  endfunction

  task automatic hold_pass_request(input int bank, input int half, output int txid);
    /*verilator no_inline_task*/
    request_t r;
    r = make_expect(4'd7, hold_line(bank, half), 0, 0, 0, 0, RSP_ERROR, 3'd0, 2'd0, 1'b0, '0);
    issue(r, F_NO_GAP, txid);
  endtask

  task automatic aged_pass_case(input int bank, input int k, input bit short_phases);
    /*verilator no_inline_task*/
    logic [39:0] lines [2][8][$];
    int          txid;
    int          bank_lines;
    int          cleared;
    int          held;
    int          settled;
    int          open_txids[$];
    bit          watching;
    longint      start;
    longint      base;
    longint      earliest;
    longint      latest;
    longint      delayed;
    $display("case: pass of phase %0d in sub-bank %0d urgent by age alone (cycle %0d)", k % 4, bank, cycle);
    watchdog_limit = cycle + 60000;

    // Shorten the phases from the pass on
    if (short_phases) begin
      wait_phase(k - 1, 100);
      ring_write(HOP_TOP, REG_PHASE_LEN, 16'd4480);
      u_sb.shadow_p_min = 4480;
    end

    // List the lines of the sub-bank by tag macro pair and way
    while (phase_start.size() < k)
      @(posedge core_clk);
    start = next_boundary;
    base = phase_start[k - 4];
    foreach (u_sb.shadow[key])
      if (u_sb.shadow[key].valid != 0 && bank_of_set(11'(key)) == 2'(bank))
        lines[local_of_set(11'(key)) / 256][u_sb.shadow[key].way].push_back(40'(key));
    while (cycle < start - 20)
      @(posedge core_clk);

    // Hold the pass, then set every line to I. Each SETSTATE is followed by a request of the other macro pair, which
    // its tag write does not hold back, and the next one goes to another set.
    repeat (40)
      hold_pass_request(bank, 0, txid);
    cleared = 0;
    for (int half = 0; half < 2; half++) begin
      for (int way = 0; way < 8; way++)
        foreach (lines[half][way][i]) begin
          shadow_request(OP_SETSTATE, lines[half][way][i], 2'd0, F_NO_GAP, txid);
          hold_pass_request(bank, 1 - half, txid);
          cleared++;
        end
      repeat (3)
        hold_pass_request(bank, 1 - half, txid);
    end

    // Hold the pass with requests of the first macro pair until one waits for an urgent visit. The urgent visits
    // then take every cycle of the pipeline, so the check watches the oldest request that is still open rather than
    // the answers.
    bank_lines = 0;
    foreach (u_sb.shadow[key])
      if (u_sb.shadow[key].valid != 0 && bank_of_set(11'(key)) == 2'(bank))
        bank_lines++;
    earliest = urgent_cycle(base, SWEEP_CREDITS + bank_lines, PASS_SETS);
    latest = urgent_cycle(base, 0, PASS_SETS) + 400;
    $display("%0d lines of sub-bank %0d set to I by cycle %0d, %0d may still be valid; urgent from cycle %0d to %0d",
             cleared, bank, cycle, bank_lines, earliest, latest);
    delayed = -1;
    held = 0;
    settled = -1;
    watching = 1;
    fork
      while (watching) begin
        @(posedge core_clk);
        while (open_txids.size() > 0 && !u_sb.txid_busy(open_txids[0]))
          void'(open_txids.pop_front());
        if (settled >= 0 && delayed < 0 && open_txids.size() > 0 && u_sb.requests[open_txids[0]].sample_cycle >= 0 &&
            cycle - u_sb.requests[open_txids[0]].sample_cycle > longint'(settled))
          delayed = cycle;
      end
    join_none
    while (delayed < 0 && cycle < latest) begin
      hold_pass_request(bank, 0, txid);
      open_txids.push_back(txid);
      held++;
      if (held == HOLD_SETTLE)
        settled = u_sb.latency_last;
    end
    watching = 0;
    wait_quiet(0, "pass urgent by age");
    u_sb.check_quiet("pass urgent by age");
    if (delayed < 0)
      fail($sformatf("cycle %0d: %0d requests of sub-bank %0d held its pass of phase %0d, none delayed by cycle %0d",
                     cycle, held, bank, k % 4, latest));
    else if (delayed < earliest)
      fail($sformatf("cycle %0d: request delayed at cycle %0d, %0d cycles into the pass, before the rule allows (cycle %0d)",
                     cycle, delayed, delayed - start, earliest));
    else
      $display("pass urgent by age: requests answered after %0d cycles, one still open at cycle %0d, %0d cycles into the pass, %0d passes behind it",
               settled, delayed, delayed - start, phase_start.size() - 1 - k);
    check_request_counters("pass urgent by age");
  endtask

  // Every phase change queues a pass, so once the sweep has caught up, PASSES of every sub-bank late in a phase
  // equals the phase changes so far. A dropped phase change leaves it short for good. The phases are made long,
  // so that the sweep catches up within a few of them.
  task automatic check_no_dropped_pass(input int tries);
    /*verilator no_inline_task*/
    logic [15:0] passes [4];
    int          k;
    bit          caught_up;
    $display("case: no dropped pass (cycle %0d)", cycle);
    k = phase_start.size();
    wait_phase(k, 100);
    ring_write(HOP_TOP, REG_PHASE_LEN, 16'(PHASE_LEN_MAX));
    caught_up = 0;
    for (int j = 1; j <= tries && !caught_up; j++) begin
      wait_phase(k + j, PHASE_LEN_MAX - 600);
      caught_up = 1;
      for (int b = 0; b < 4; b++) begin
        ring_read(b + 1, REG_PASSES, passes[b]);
        if (passes[b] != 16'(k + j))
          caught_up = 0;
      end
      $display("phase change %0d (cycle %0d): PASSES %0d %0d %0d %0d", k + j, cycle, passes[0], passes[1], passes[2],
               passes[3]);
    end
    if (!caught_up)
      fail($sformatf("cycle %0d: PASSES short of the %0d phase changes; a pass was dropped or the sweep never caught up",
                     cycle, phase_start.size() - 1));
  endtask

  // Pass deadlines: every pass ends before its base + R. The base of the pass queued at phase change j is the start
  // of phase change j - 4, and a reset places the starts of phases 1 to 3 at 3, 2 and 1 shortest phases before it.
  function automatic longint pass_due(input int j);
    if (j >= 4)
      return phase_start[j - 4] + RETENTION;
    return phase_start[0] - longint'(4 - j) * PHASE_LEN_MIN + RETENTION;
  endfunction

  // A counter read over the ring is up to 16 ring cycles old, and a pass is counted a few cycles after its last
  // command, so each check looks at the passes due and the phase changes made this many cycles before the answer
  localparam int PASSES_SLACK = 300;
  localparam int PASSES_PERIOD = 1000;

  bit passes_watching;
  bit passes_watcher_running;
  logic [3:0] passes_reported [4];
  int passes_changes_shown;
  initial begin
    passes_watching = 0;
    passes_watcher_running = 0;
  end

  // PASSES of every sub-bank against the phase changes: no fewer than the passes due, no more than the phase
  // changes, and at most seven outstanding
  task automatic check_passes(input string where);
    /*verilator no_inline_task*/
    int          ids [4];
    logic [46:0] frame;
    int          passes [4];
    int          changes;
    int          changes_then;
    int          due;
    longint      seen;
    for (int b = 0; b < 4; b++)
      ids[b] = u_ring.post(2'd1, 3'(b + 1), REG_PASSES, 16'hFFFF, 16'h0, 0, '0);
    for (int b = 0; b < 4; b++) begin
      u_ring.wait_result(ids[b], frame);
      passes[b] = frame[0] ? -1 : int'(frame[17:2]);
    end
    seen = cycle - PASSES_SLACK;
    changes = phase_start.size() - 1;
    changes_then = 0;
    due = 0;
    for (int j = 1; j <= changes; j++) begin
      if (phase_start[j] <= seen)
        changes_then = j;
      if (pass_due(j) <= seen)
        due = j;
    end
    if (changes != passes_changes_shown) begin
      $display("%s: cycle %0d (%0d after the release), %0d phase changes, %0d passes due, PASSES %0d %0d %0d %0d",
               where, cycle, cycle - release_cycle, changes, due, passes[0], passes[1], passes[2], passes[3]);
      passes_changes_shown = changes;
    end
    for (int b = 0; b < 4; b++) begin
      if (passes[b] < 0 && !passes_reported[b][0]) begin
        fail($sformatf("cycle %0d: %s: read of PASSES of sub-bank %0d refused", cycle, where, b));
        passes_reported[b][0] = 1;
      end
      if (passes[b] >= 0 && passes[b] < due && !passes_reported[b][1]) begin
        fail($sformatf("cycle %0d: %s: PASSES of sub-bank %0d is %0d, but pass %0d was due by cycle %0d", cycle, where,
                       b, passes[b], due, pass_due(due)));
        passes_reported[b][1] = 1;
      end
      if (passes[b] > changes && !passes_reported[b][2]) begin
        fail($sformatf("cycle %0d: %s: PASSES of sub-bank %0d is %0d, more than the %0d phase changes", cycle, where,
                       b, passes[b], changes));
        passes_reported[b][2] = 1;
      end
      if (passes[b] >= 0 && changes_then - passes[b] > PASSES_OUTSTANDING_MAX && !passes_reported[b][3]) begin
        fail($sformatf("cycle %0d: %s: PASSES of sub-bank %0d is %0d after %0d phase changes, %0d passes outstanding",
                       cycle, where, b, passes[b], changes_then, changes_then - passes[b]));
        passes_reported[b][3] = 1;
      end
    end
  endtask

  // Check PASSES every 1,000 cycles until told to stop
  task automatic watch_passes(input string where);
    /*verilator no_inline_task*/
    passes_watching = 1;
    passes_watcher_running = 1;
    passes_changes_shown = -1;
    for (int b = 0; b < 4; b++)
      passes_reported[b] = '0;
    fork
      begin
        while (passes_watching) begin
          repeat (PASSES_PERIOD) @(posedge core_clk);
          if (passes_watching)
            check_passes(where);
        end
        passes_watcher_running = 0;
      end
    join_none
  endtask

  // Check once more at a given cycle, then stop the watch
  task automatic end_passes_watch(input longint last_check, input string where);
    /*verilator no_inline_task*/
    while (cycle < last_check)
      @(posedge core_clk);
    passes_watching = 0;
    while (passes_watcher_running)
      @(posedge core_clk);
    check_passes(where);
  endtask

  // Rows that a pass must refresh within R of their restore
  int     refresh_rows[$];
  longint refresh_from[$];

  // The first row past R without a refresh fails the case at once, and the report counts the others
  bit     refresh_reported;
  string  refresh_case;

  always @(posedge core_clk) begin
    foreach (refresh_rows[i])
      if (!refresh_reported && u_array.restored[refresh_rows[i]] == refresh_from[i] &&
          cycle - refresh_from[i] >= RETENTION) begin
        refresh_reported = 1;
        fail($sformatf("cycle %0d: %s: line in set %0d way %0d of sub-bank %0d restored at cycle %0d and not refreshed within %0d cycles",
                       cycle, refresh_case, refresh_rows[i] / 8 % 512, refresh_rows[i] % 8, refresh_rows[i] / 4096,
                       refresh_from[i], RETENTION));
      end
  end

  // Wait until every listed row has been restored again, or until one is past R
  function automatic bit rows_refreshed();
    foreach (refresh_rows[i])
      if (u_array.restored[refresh_rows[i]] == refresh_from[i])
        return 0;
    return 1;
  endfunction

  function automatic bit rows_overdue();
    foreach (refresh_rows[i])
      if (u_array.restored[refresh_rows[i]] == refresh_from[i] && cycle - refresh_from[i] >= RETENTION)
        return 1;
    return 0;
  endfunction

  // Report the latest first refresh of the listed rows and stop watching them
  task automatic report_rows(input string where);
    /*verilator no_inline_task*/
    longint latest;
    int     late;
    latest = 0;
    late = 0;
    foreach (refresh_rows[i]) begin
      if (u_array.restored[refresh_rows[i]] == refresh_from[i])
        late++;
      else if (u_array.restored[refresh_rows[i]] - refresh_from[i] > latest)
        latest = u_array.restored[refresh_rows[i]] - refresh_from[i];
    end
    $display("%s: %0d lines watched, %0d not refreshed, the latest refresh %0d cycles after its restore (cycle %0d)",
             where, refresh_rows.size(), late, latest, cycle);
    refresh_rows.delete();
    refresh_from.delete();
  endtask

  // Note the rows of lines just restored
  task automatic watch_rows(input logic [39:0] lines[$], input int ways[$], input string where);
    /*verilator no_inline_task*/
    int row;
    refresh_rows.delete();
    refresh_from.delete();
    refresh_reported = 0;
    refresh_case = where;
    foreach (lines[i]) begin
      row = row_of(bank_of_set(lines[i][10:0]), local_of_set(lines[i][10:0]), 3'(ways[i]));
      refresh_rows.push_back(row);
      refresh_from.push_back(u_array.restored[row]);
    end
  endtask

  // LOOKUP and FILL of a clean line into an expected way
  task automatic fill_clean_line(input logic [39:0] line, input int way);
    /*verilator no_inline_task*/
    request_t r;
    int       txid;
    r = make_expect(OP_LOOKUP, line, 0, 0, 0, 0, RSP_MISS, 3'(way), 2'd0, 1'b0, '0);
    r.mask_tag = 1;
    issue(r, F_NO_GAP, txid);
    r = make_expect(OP_FILL, line, 3'(way), 2'd2, 1'b0, next_data_id, RSP_FILL_ACK, 3'(way), 2'd2, 1'b0, '0);
    next_data_id++;
    issue(r, F_NO_GAP, txid);
  endtask

  // Core reset with the given configuration. The first phase after a reset lasts 6,000 cycles whatever PHASE_LEN
  // holds, and the bench's timeline knows the phase length only with the reset value at the release. So the reset
  // value is written just after a phase change and the reset follows before the next one, and another P is written
  // once the ring answers again, long before the first phase change.
  task automatic reset_with(input int phase_len, input int n, input int m);
    /*verilator no_inline_task*/
    wait_phase(phase_start.size(), 100);
    ring_write(HOP_TOP, REG_PHASE_LEN, 16'd6000);
    ring_write(HOP_TOP, REG_N_DIRTY, 16'(n));
    ring_write(HOP_TOP, REG_M_CLEAN, 16'(m));
    pulse_core_reset(20, 0);
    wait_ready();
    fork
      settle_ring_after_reset();
    join_none
    u_sb.shadow_n = n;
    u_sb.shadow_m = m;
    u_sb.shadow_p_min = phase_len < 6000 ? phase_len : 6000;
    if (phase_len != 6000)
      fork
        begin
          while (u_ring.core_state != 0)
            @(posedge core_clk);
          ring_write(HOP_TOP, REG_PHASE_LEN, 16'(phase_len));
        end
      join_none
  endtask

  // Pipeline of one sub-bank kept busy: 14 clean lines of phase 0 in sub-bank 2, six in sets 0, 3, 100, 255, 400 and
  // 511 and eight in set 200, restored in the first 300 cycles after a reset with the reset values (P = 6,000). From
  // then on a LOOKUP of a set 200 line takes every pipeline cycle that the mreq credits allow, so the sweep visits
  // sets only when it is urgent. The pass of phase 0 in the second interval must still refresh the 14 lines before
  // its base + R, which is R after the reset, with 3 x 512 visits of the passes of phases 1 to 3 ahead of it.
  //
  // The first urgency comes from the pass of phase 1, which holds no line, has all 512 sets ahead of it and has its
  // base 3 x 4,480 cycles before the reset. Each later pass's base is at least 4,480 cycles younger, more than the
  // 1,536 cycles of visits and the few commands of the 14 lines that its term adds, so no later term comes first.
  // Its window opens when the base is R - G - 3 x 512 - 4 x (16 + 14) cycles old, the 16 sweep credits and the
  // case's lines bounding the commands from above, and closes BUSY_URGENT_MARGIN cycles after the cycle without
  // commands: nine cycles for the test's registers, and six more until a LOOKUP held behind a visit is open longer
  // than its latency. Until the window, every LOOKUP must take six cycles.
  localparam int BUSY_BANK = 2;
  localparam int BUSY_SET = 200;
  localparam int BUSY_LINES = 14;
  localparam int BUSY_URGENT_MARGIN = 9 + LOOKUP_LATENCY;

  function automatic logic [39:0] busy_line(input int local_set, input int way);
    return make_line(29'h1F80 + 29'(way), set_of_local(2'(BUSY_BANK), 9'(local_set)));
  endfunction

  task automatic busy_pipeline_case();
    /*verilator no_inline_task*/
    request_t    r;
    int          txid;
    int          lookups;
    logic [39:0] lines[$];
    int          ways[$];
    int          sets[6] = '{0, 3, 100, 255, 400, 511};
    int          open_txids[$];
    bit          watching;
    longint      base;
    longint      earliest;
    longint      latest;
    longint      delayed;
    $display("case: pipeline of sub-bank %0d kept busy by LOOKUPs (cycle %0d)", BUSY_BANK, cycle);
    watchdog_limit = cycle + 62000;

    // Reset with the reset values and 64 mrsp credits returned at once
    far_end_policy(LINK_MRSP, 64, 0, 0);
    reset_with(6000, 2, 1);

    // Restore the lines in phase 0
    for (int i = 0; i < 6; i++) begin
      lines.push_back(busy_line(sets[i], 0));
      ways.push_back(0);
    end
    for (int w = 0; w < 8; w++) begin
      lines.push_back(busy_line(BUSY_SET, w));
      ways.push_back(w);
    end
    foreach (lines[i])
      fill_clean_line(lines[i], ways[i]);
    if (lines.size() != BUSY_LINES)
      fail($sformatf("busy pipeline: %0d lines, the window counts %0d", lines.size(), BUSY_LINES));
    wait_quiet(0, "busy pipeline lines");
    watch_rows(lines, ways, "busy pipeline");
    $display("busy pipeline: %0d lines restored by cycle %0d, %0d cycles after the release", lines.size(), cycle,
             cycle - release_cycle);

    // Predict the first urgent window
    base = phase_start[0] - 3 * PHASE_LEN_MIN;
    earliest = urgent_cycle(base, SWEEP_CREDITS + BUSY_LINES, PASS_SETS);
    latest = urgent_cycle(base, 0, PASS_SETS) + BUSY_URGENT_MARGIN;
    $display("busy pipeline: first urgent sweep from cycle %0d to %0d (%0d to %0d after the release)", earliest,
             latest, earliest - release_cycle, latest - release_cycle);

    // Watch the oldest open LOOKUP for the first delay
    delayed = -1;
    watching = 1;
    fork
      while (watching) begin
        @(posedge core_clk);
        while (open_txids.size() > 0 && (!u_sb.txid_busy(open_txids[0]) || u_sb.requests[open_txids[0]].answered))
          void'(open_txids.pop_front());
        if (delayed < 0 && open_txids.size() > 0 && u_sb.requests[open_txids[0]].sample_cycle >= 0 &&
            cycle - u_sb.requests[open_txids[0]].sample_cycle > LOOKUP_LATENCY)
          delayed = cycle;
      end
    join_none

    // Look the set 200 lines up until every line has been refreshed or one is overdue
    watch_passes("busy pipeline");
    lookups = 0;
    while (!rows_refreshed() && !rows_overdue()) begin
      r = make_expect(OP_LOOKUP, busy_line(BUSY_SET, lookups % 8), 0, 0, 0, 0, RSP_HIT, 3'(lookups % 8), 2'd2,
                      1'b0, '0);
      issue(r, F_NO_GAP, txid);
      open_txids.push_back(txid);
      lookups++;
    end
    watching = 0;
    $display("busy pipeline: %0d LOOKUPs of sub-bank %0d up to cycle %0d", lookups, BUSY_BANK, cycle);
    if (delayed >= 0 && delayed < earliest)
      fail($sformatf("cycle %0d: busy pipeline: LOOKUP of sub-bank %0d delayed at cycle %0d, before the first urgent window opens at %0d",
                     cycle, BUSY_BANK, delayed, earliest));
    else if (delayed < 0 || delayed > latest)
      fail($sformatf("cycle %0d: busy pipeline: no LOOKUP of sub-bank %0d delayed by cycle %0d, the end of the first urgent window",
                     cycle, BUSY_BANK, latest));
    else
      $display("busy pipeline: first LOOKUP delayed at cycle %0d, %0d after the release, %0d before the window closes",
               delayed, delayed - release_cycle, latest - delayed);
    wait_quiet(0, "busy pipeline");
    report_rows("busy pipeline");
    end_passes_watch(pass_due(4) + PASSES_SLACK, "busy pipeline");
    far_end_policy(LINK_MRSP, 12, 1, 3);
  endtask

  // Write stream into one bank of a group: every way of sub-bank 1 holds a clean line, and WRITEs of 16 hot lines of
  // sub-bank 3 come at the rate of mdin, one line per two cycles, with P = 4,480 and N_DIRTY = M_CLEAN = 6. The slots
  // of bank group 1 go to the writes and to the urgent sweep of sub-bank 1, so the sweep of sub-bank 3 gets none
  // until it turns urgent itself. Its passes must still end before their bases + R, whatever commands they leave in
  // the sweep queue. With idle lines, 120 clean lines in way 0 of every fourth set of sub-bank 3 from set 2, restored
  // in phase 2, must be refreshed by the pass of phase 2 in the second interval within R.
  localparam int FULL_BANK = 1;
  localparam int STREAM_BANK = 3;
  localparam int HOT_LINES = 16;
  localparam int IDLE_LINES = 120;
  localparam int IDLE_FIRST_SET = 410;

  function automatic logic [39:0] group_line(input int bank, input int local_set, input int way);
    return make_line(29'h1600 + 29'(way), set_of_local(2'(bank), 9'(local_set)));
  endfunction

  // Fill every way of a bank, way by way and alternating the two tag macro pairs, so that no LOOKUP waits for the
  // tag write of the FILL before it. The data of each FILL goes out eight FILLs ahead.
  task automatic fill_bank(input int bank);
    /*verilator no_inline_task*/
    localparam int LEAD = 8;
    request_t    r;
    int          txid;
    int unsigned id_base;
    logic [511:0] data;
    logic [39:0] line;
    int          local_set;
    id_base = next_data_id;
    next_data_id += 4096;
    for (int i = 0; i < 4096; i++) begin
      for (int k = (i == 0) ? 0 : i + LEAD; k <= i + LEAD && k < 4096; k++) begin
        data = line_data(id_base + k);
        u_mdin.push(data[255:0], 0, 0);
        u_mdin.push(data[511:256], 0, 0);
      end
      local_set = (i % 512) / 2 + 256 * (i % 2);
      line = group_line(bank, local_set, i / 512);
      r = make_expect(OP_LOOKUP, line, 0, 0, 0, 0, RSP_MISS, 3'(i / 512), 2'd0, 1'b0, '0);
      r.mask_tag = 1;
      issue(r, F_NO_GAP, txid);
      r = make_expect(OP_FILL, line, 3'(i / 512), 2'd2, 1'b0, id_base + i, RSP_FILL_ACK, 3'(i / 512), 2'd2, 1'b0, '0);
      issue(r, F_NO_GAP | F_DATA_SENT, txid);
    end
    wait_quiet(0, "full bank");
  endtask

  localparam int DROP_CHANGE = 10;

  task automatic group_stream_case(input bit idle, input int hot_first_set, input string name);
    /*verilator no_inline_task*/
    logic [39:0] lines[$];
    int          ways[$];
    $display("case: %s (cycle %0d)", name, cycle);
    watchdog_limit = cycle + 75000;
    reset_with(PHASE_LEN_MIN, 6, 6);
    fill_bank(FULL_BANK);
    $display("%s: %0d lines in sub-bank %0d by cycle %0d, %0d after the release", name, 4096, FULL_BANK, cycle,
             cycle - release_cycle);

    // Idle lines from the start of phase 2, the one in set 410 first, then the hot lines
    if (idle) begin
      wait_phase(2, 0);
      for (int i = 0; i < IDLE_LINES; i++) begin
        lines.push_back(group_line(STREAM_BANK, (IDLE_FIRST_SET + 4 * i) % 512, 0));
        ways.push_back(0);
        fill_clean_line(lines[i], 0);
      end
    end
    write_lines.delete();
    read_lines.delete();
    for (int i = 0; i < HOT_LINES; i++) begin
      write_lines.push_back(group_line(STREAM_BANK, hot_first_set + 4 * i, 0));
      fill_clean_line(write_lines[i], 0);
    end
    wait_quiet(0, "stream bank lines");
    watch_rows(lines, ways, name);
    $display("%s: %0d idle and %0d hot lines in sub-bank %0d by cycle %0d, %0d after the release", name,
             lines.size(), HOT_LINES, STREAM_BANK, cycle, cycle - release_cycle);

    // Write the hot lines until the idle lines are refreshed and the last pass of the case is due
    watch_passes(name);
    stream_writes = 0;
    stream_halt = 0;
    fork
      demand_stream(cycle + 100000);
      begin
        if (idle) begin
          while (!rows_refreshed() && !rows_overdue())
            @(posedge core_clk);
          while (cycle < pass_due(6) + PASSES_SLACK && !rows_overdue())
            @(posedge core_clk);
        end else begin
          while (phase_start.size() <= DROP_CHANGE || cycle < phase_start[DROP_CHANGE] + PASSES_SLACK)
            @(posedge core_clk);
        end
        stream_halt = 1;
      end
    join
    stream_halt = 0;
    wait_quiet(0, name);
    $display("%s: %0d writes of sub-bank %0d up to cycle %0d", name, stream_writes, STREAM_BANK, cycle);
    report_rows(name);
    end_passes_watch(cycle, name);
    u_sb.check_quiet(name);
  endtask

  // Full cache under a write stream: how far the passes throttle demand
  task automatic test_fullcache();
    /*verilator no_inline_task*/
    logic [15:0] throttled;
    watchdog_limit = 160000;
    shadow_fill = 1;
    u_sb.shadow_writebacks = 1;
    u_sb.shadow_p_min = 4480;
    u_sb.shadow_n = 2;
    u_sb.shadow_m = 1;
    run_vectors("fullcache");
    scan_enabled = 1;
    $display("full cache: all 16,384 ways hold clean lines (M_CLEAN 6, P 4,480) from cycle %0d; writes go to 256 of them",
             cycle);
    stream_writes = 0;
    stream_reads = 0;
    write_lines.delete();
    read_lines.delete();
    for (int i = 0; i < 256; i++)
      write_lines.push_back(make_line(29'h700 + 29'(i / 64), 11'(i % 64)));
    fork
      demand_stream(92000);
      report_demand(92000, 4096, "full cache, write stream");
    join
    wait_quiet(0, "full cache");
    ring_read(HOP_DATA, REG_THROTTLED, throttled);
    $display("full cache: %0d writes, THROTTLED %0d cycles", stream_writes, throttled);
    check_request_counters("full cache");
    u_sb.check_quiet("full cache");
    check_no_dropped_pass(8);
    group_stream_case(1, 1, "write stream beside a full bank, idle lines");
    group_stream_case(0, 449, "write stream beside a full bank, no idle lines");
  endtask

  // Resets alone in mid-traffic, and the ring during a core reset
  task automatic test_reset();
    /*verilator no_inline_task*/
    int          id;
    int          ids[$];
    logic [46:0] frame;
    logic [15:0] value;
    bit          error;
    int          txid;
    int          received_before;
    request_t    r;
    watchdog_limit = 40000;
    run_vectors("reset");
    check_request_counters("after the core resets");

    // Credits returned in the first permitted cycle are kept
    $display("case: far-end credits at the first permitted cycle (cycle %0d)", cycle);
    far_end_policy(LINK_MRSP, 3, 1, 3);
    far_end_policy(LINK_MDOUT, 2, 1, 3);
    pulse_core_reset(20, 1);
    withhold(LINK_MRSP, 1);
    received_before = u_mrsp.received;
    wait_ready();
    for (int i = 0; i < 6; i++) begin
      r = make_expect(OP_LOOKUP, make_line(29'h600 + 29'(i), 11'(4 * i)), 0, 0, 0, 0, RSP_MISS, 0, 0, 0, '0);
      r.mask_tag = 1;
      issue(r, F_NO_GAP, txid);
    end
    repeat (300) @(posedge core_clk);
    if (u_mrsp.received - received_before != 3)
      fail($sformatf("cycle %0d: %0d responses with 3 mrsp credits given at the first permitted cycle",
                     cycle, u_mrsp.received - received_before));
    withhold(LINK_MRSP, 0);
    wait_quiet(0, "mrsp credits");
    for (int i = 0; i < 6; i++) begin
      r = make_expect(OP_FILL, make_line(29'h600 + 29'(i), 11'(4 * i)), 0, 1, 0, 20'h7000 + i, RSP_FILL_ACK, 0, 1, 0, '0);
      issue(r, F_NO_GAP, txid);
    end
    wait_quiet(0, "fills");
    withhold(LINK_MDOUT, 1);
    received_before = u_mdout.received;
    for (int i = 0; i < 6; i++) begin
      r = make_expect(OP_READ, make_line(29'h600 + 29'(i), 11'(4 * i)), 0, 0, 0, 20'h7000 + i, RSP_READ_DATA, 0, 1, 0, '0);
      issue(r, F_NO_GAP, txid);
    end
    repeat (300) @(posedge core_clk);
    if (u_mdout.received - received_before != 2)
      fail($sformatf("cycle %0d: %0d mdout beats with 2 credits given at the first permitted cycle",
                     cycle, u_mdout.received - received_before));
    withhold(LINK_MDOUT, 0);
    wait_quiet(0, "mdout credits");

    // Ring frames during a core reset are refused and change nothing
    $display("case: ring during a core reset (cycle %0d)", cycle);
    ring_write(HOP_TOP, REG_PHASE_LEN, 16'd5000);
    ring_write(HOP_TOP, REG_M_CLEAN, 16'd3);
    fork
      pulse_core_reset(400, 0);
      begin
        // Post the frames three ring cycles after the fall, from when every node must refuse them
        @(negedge rst_n);
        while ($realtime - reset_time < REFUSAL_START_RING_CYCLES * RING_PERIOD_NS)
          @(posedge core_clk);
        for (int hop = 0; hop < 6; hop++) begin
          ids.push_back(u_ring.post(2'd1, 3'(hop), REG_ID, 16'h0, 16'h0, 0, '0));
          ids.push_back(u_ring.post(2'd2, 3'(hop), REG_INJECT, 16'd1, 16'h0, 0, '0));
        end
        ids.push_back(u_ring.post(2'd2, 3'(HOP_TOP), REG_PHASE_LEN, 16'd6500, 16'h0, 0, '0));
        while (ids.size() > 0)
          u_ring.wait_result(ids.pop_front(), frame);
      end
    join
    wait_ready();
    repeat (400) @(posedge core_clk);
    set_core_state(0);
    u_ring.expect_read(HOP_TOP, REG_PHASE_LEN, 16'd5000, "PHASE_LEN");
    u_ring.expect_read(HOP_TOP, REG_M_CLEAN, 16'd3, "M_CLEAN");
    for (int hop = 1; hop < 6; hop++)
      u_ring.expect_read(hop, REG_INJECT, 16'd0, "INJECT");
    check_request_counters("after the ring during reset");
    for (int i = 0; i < 6; i++) begin
      r = make_expect(OP_LOOKUP, make_line(29'h600 + 29'(i), 11'(4 * i)), 0, 0, 0, 0, RSP_MISS, 0, 0, 0, '0);
      r.mask_tag = 1;
      issue(r, F_NO_GAP, txid);
      r = make_expect(OP_FILL, make_line(29'h600 + 29'(i), 11'(4 * i)), 0, 1, 0, 20'h7000 + i, RSP_FILL_ACK, 0, 1, 0, '0);
      issue(r, F_NO_GAP, txid);
    end

    // Ring reset alone in mid-traffic, with a frame in the first permitted ring cycle
    $display("case: ring reset in mid-traffic (cycle %0d)", cycle);
    ring_write(HOP_TOP, REG_N_DIRTY, 16'd5);
    fork
      begin
        for (int i = 0; i < 200; i++) begin
          r = make_expect(OP_READ, make_line(29'h600 + 29'(i % 6), 11'(4 * (i % 6))), 0, 0, 0, 20'h7000 + i % 6,
                          RSP_READ_DATA, 0, 1, 0, '0);
          issue(r, F_NO_GAP, txid);
        end
      end
      begin
        repeat (100) @(posedge core_clk);
        for (int i = 0; i < 6; i++)
          void'(u_ring.post(2'd1, 3'(i), REG_ID, 16'h0, 16'h0, 0, '0));
        @(posedge ring_clk);
        #1.3;
        ring_rst_n = 1'b0;
        repeat (3) @(posedge ring_clk);
        #2.1;
        ring_rst_n = 1'b1;
        // Queue frames now so that the first leaves in the first permitted ring cycle
        id = u_ring.post(2'd1, 3'd3, REG_ID, 16'h0, 16'h0, 1, 16'h7200);
        ids.push_back(u_ring.post(2'd1, 3'(HOP_TOP), REG_N_DIRTY, 16'h0, 16'h0, 1, 16'd2));
        u_ring.wait_result(id, frame);
        if (frame[0] || frame[17:2] != 16'h7200)
          fail("first ring frame after the ring reset was not answered");
        u_ring.wait_result(ids.pop_front(), frame);
      end
    join
    wait_quiet(0, "ring reset");
    repeat (700) @(posedge core_clk);
    u_ring.expect_read(HOP_TOP, REG_PHASE_LEN, 16'd6000, "PHASE_LEN");
    u_ring.expect_read(HOP_TOP, REG_M_CLEAN, 16'd1, "M_CLEAN");
    check_request_counters("after the ring reset");
    u_sb.check_quiet("reset");
    test_ring_reset_in_transfer();
    counters_across_core_reset();
    counters_after_long_core_reset();
  endtask

  // Ring resets that meet the configuration handshake in flight: inside a long core reset, where the ring side
  // waits for an acknowledge that cannot come, and a few ring cycles after a write of PHASE_LEN
  task automatic test_ring_reset_in_transfer();
    /*verilator no_inline_task*/
    int          ids[$];
    logic [46:0] frame;
    int          txid;
    request_t    r;
    $display("case: ring reset inside a core reset (cycle %0d)", cycle);
    ring_write(HOP_TOP, REG_PHASE_LEN, 16'd5000);
    ring_write(HOP_TOP, REG_N_DIRTY, 16'd5);
    ring_write(HOP_TOP, REG_M_CLEAN, 16'd3);
    fork
      pulse_core_reset(600, 0);
      begin
        repeat (150) @(posedge core_clk);
        @(posedge ring_clk);
        #1.3;
        ring_rst_n = 1'b0;
        repeat (3) @(posedge ring_clk);
        #2.1;
        ring_rst_n = 1'b1;

        // Frames after the ring reset are still refused while the core is in reset
        for (int hop = 0; hop < 6; hop++)
          ids.push_back(u_ring.post(2'd1, 3'(hop), REG_ID, 16'h0, 16'h0, 0, '0));
        ids.push_back(u_ring.post(2'd2, 3'(HOP_TOP), REG_N_DIRTY, 16'd4, 16'h0, 0, '0));
        while (ids.size() > 0)
          u_ring.wait_result(ids.pop_front(), frame);
      end
    join
    wait_ready();
    repeat (400) @(posedge core_clk);
    set_core_state(0);
    u_ring.expect_read(HOP_TOP, REG_PHASE_LEN, 16'd6000, "PHASE_LEN");
    u_ring.expect_read(HOP_TOP, REG_N_DIRTY, 16'd2, "N_DIRTY");
    u_ring.expect_read(HOP_TOP, REG_M_CLEAN, 16'd1, "M_CLEAN");

    // The phase timeline starts again at this release, with P at its reset value on both sides
    if (u_ring.phase_len != 16'd6000)
      fail($sformatf("cycle %0d: PHASE_LEN model is %0d after the ring reset", cycle, u_ring.phase_len));
    phase_uncertain = 0;

    // Requests of every sub-bank after both resets
    for (int i = 0; i < 4; i++) begin
      r = make_expect(OP_LOOKUP, make_line(29'h680 + 29'(i), 11'(i)), 0, 0, 0, 0, RSP_MISS, 0, 0, 0, '0);
      r.mask_tag = 1;
      issue(r, F_NO_GAP, txid);
      r = make_expect(OP_FILL, make_line(29'h680 + 29'(i), 11'(i)), 0, 1, 0, 20'h7100 + i, RSP_FILL_ACK, 0, 1, 0, '0);
      issue(r, F_NO_GAP, txid);
      r = make_expect(OP_READ, make_line(29'h680 + 29'(i), 11'(i)), 0, 0, 0, 20'h7100 + i, RSP_READ_DATA, 0, 1, 0, '0);
      issue(r, F_NO_GAP, txid);
    end
    wait_quiet(0, "after both resets");
    check_phase_register(1, -300, 0);
    check_phase_register(1, 300, 1);
    empty_pass_check(1);

    // Drop the ring reset 0 to 3 ring cycles after a PHASE_LEN write enters. The write never leaves the ring,
    // and the core side must be back at the reset value well before the next phase boundary.
    $display("case: ring reset during a configuration transfer (cycle %0d)", cycle);
    wait_phase(1, 400);
    for (int delay = 0; delay < 4; delay++) begin
      void'(u_ring.post(2'd2, 3'(HOP_TOP), REG_PHASE_LEN, 16'd5000, 16'h0, 0, '0));
      do
        @(negedge ring_clk);
      while (!ring_in_valid);
      repeat (delay) @(posedge ring_clk);
      #2.1;
      ring_rst_n = 1'b0;
      repeat (3) @(posedge ring_clk);
      #2.1;
      ring_rst_n = 1'b1;
      repeat (70) @(posedge ring_clk);
      u_ring.expect_read(HOP_TOP, REG_PHASE_LEN, 16'd6000, "PHASE_LEN");
    end

    // Phase 1 took its length at the first boundary and phase 2 at the second, so both must be 6,000 cycles
    check_phase_register(2, -300, 1);
    check_phase_register(2, 300, 2);
    check_phase_register(3, -300, 2);
    check_phase_register(3, 300, 3);
    check_request_counters("after the ring resets in transfer");
    u_sb.check_quiet("ring reset in transfer");
  endtask

  // Pass over empty sets with no demand. Every sub-bank holds lines of phase 0 alone, so the pass of phase 1 finds
  // nothing to do in any set and visits one set a cycle, ending about 512 cycles after the phase change. PASSES is
  // read so that each copy, at most 16 ring cycles (154 core cycles) old, was taken at least EMPTY_PASS_END cycles
  // after the change, which leaves 32 cycles for the phase to reach the sub-bank and the last visit to leave the
  // pipeline. Each answer comes within six ring cycles of the post, before a pass at two sets in three cycles could
  // have ended.
  localparam int EMPTY_PASS_END = PASS_SETS + 32;
  localparam int EMPTY_PASS_READ = EMPTY_PASS_END + 154;

  task automatic empty_pass_check(input int k);
    /*verilator no_inline_task*/
    int          ids [4];
    int          passes [4];
    logic [46:0] frame;
    longint      posted;
    $display("case: pass of phase %0d over empty sets (cycle %0d)", k % 4, cycle);
    wait_phase(k, EMPTY_PASS_READ);
    posted = cycle;
    for (int b = 0; b < 4; b++)
      ids[b] = u_ring.post(2'd1, 3'(b + 1), REG_PASSES, 16'h0, 16'h0, 0, '0);
    for (int b = 0; b < 4; b++) begin
      u_ring.wait_result(ids[b], frame);
      passes[b] = frame[0] ? -1 : int'(frame[17:2]);
      if (passes[b] != k)
        fail($sformatf("cycle %0d: PASSES of sub-bank %0d read %0d (-1 refused) from cycle %0d, %0d cycles after phase change %0d; expected %0d",
                       cycle, b, passes[b], posted, posted - phase_start[k], k, k));
    end
    $display("empty pass: PASSES %0d %0d %0d %0d read from cycle %0d, %0d cycles after the phase change", passes[0],
             passes[1], passes[2], passes[3], posted, posted - phase_start[k]);
  endtask

  // Counter reads across a core reset. The core side loads no status word while it is in reset, so a read that the
  // node answers before its refusals start returns the figure from before the reset. After them a read returns the
  // figure counted since the release, or the old copy while that is at most 16 ring cycles old. A reset shorter than
  // one ring cycle may cause no refusal, and its reads then follow the second rule. Each round reads one
  // counter in every ring cycle and drops rst_n at another offset from the ring clock, so that the reset meets the
  // status handshake in each of its states.
  localparam int STATUS_ROUNDS = 24;
  localparam int STATUS_READS = 48;

  function automatic logic [39:0] status_line(input int round);
    return make_line(29'h6E0 + 29'(round), set_of_local(2'd0, 9'(300 + round)));
  endfunction

  task automatic counters_across_core_reset();
    /*verilator no_inline_task*/
    request_t    r;
    int          txid;
    int          hop;
    logic [7:0]  addr;
    int          figure;
    logic [39:0] line;
    int          ids[$];
    logic [46:0] frame;
    logic [46:0] answers[$];
    real         ages[$];
    int          refused;
    int          early;
    int          late;
    int          fresh;
    bit          seen_refusal;
    bit          short_reset;
    string       name;
    $display("case: counter reads across a core reset (cycle %0d)", cycle);
    watchdog_limit += STATUS_ROUNDS * 2500;
    for (int round = 0; round < STATUS_ROUNDS; round++) begin
      hop = (round % 2 == 0) ? HOP_DATA : 1;
      addr = (round % 2 == 0) ? REG_ECC_CORR : REG_LOOKUPS;
      name = (round % 2 == 0) ? "ECC_CORRECTED" : "LOOKUPS of sub-bank 0";

      // Count a tag check and a corrected word
      line = status_line(round);
      r = make_expect(OP_LOOKUP, line, 0, 0, 0, 0, RSP_MISS, 3'd0, 2'd0, 1'b0, '0);
      r.mask_tag = 1;
      issue(r, F_NO_GAP, txid);
      r = make_expect(OP_FILL, line, 3'd0, 2'd2, 1'b0, 20'h7400 + round, RSP_FILL_ACK, 3'd0, 2'd2, 1'b0, '0);
      issue(r, F_NO_GAP, txid);
      wait_quiet(0, "status line");
      u_array.flip_bit(2'd0, local_of_set(line[10:0]), 3'd0, 72 * (round % 8) + 5);
      r = make_expect(OP_READ, line, 0, 0, 0, 20'h7400 + round, RSP_READ_DATA, 3'd0, 2'd2, 1'b0, '0);
      issue(r, F_NO_GAP, txid);
      wait_quiet(0, "status read");
      figure = (round % 2 == 0) ? 1 : u_sb.tag_checks[0];
      settle_counters();
      expect_counter(hop, addr, figure, $sformatf("round %0d: %s before the reset", round, name));

      // Read back to back and drop rst_n in the middle of the reads
      for (int i = 0; i < STATUS_READS; i++)
        ids.push_back(u_ring.post(2'd1, 3'(hop), addr, 16'h0, 16'h0, 0, '0));
      repeat (12) @(posedge ring_clk);
      repeat ((3 * round) % 10) @(posedge core_clk);
      pulse_core_reset((round % 6 == 5) ? 60 : 8 + round % 8, 0);

      // Collect the answers with their ages, from the edge at which the reset reached the counters
      answers.delete();
      ages.delete();
      refused = 0;
      while (ids.size() > 0) begin
        u_ring.wait_result(ids.pop_front(), frame);
        answers.push_back(frame);
        ages.push_back((u_ring.left_time - real'(RING_LATENCY - hop) * RING_PERIOD_NS - reset_time -
                        RESET_REACH_EDGES * period_ns) / RING_PERIOD_NS);
        refused += frame[0];
      end

      // A reset shorter than one ring cycle may cause no refusal
      short_reset = release_time - reset_time < RING_PERIOD_NS;
      if (refused == 0 && !short_reset)
        fail($sformatf("cycle %0d: round %0d: none of %0d reads refused across a core reset of %0.1f ns", cycle, round,
                       STATUS_READS, release_time - reset_time));

      // Sort the answers into those before, during and after the refusals
      // Before the refusals an answer carries the figure from before the reset. After them, and with none, it
      // carries the figure while that copy is at most 16 ring cycles old, and then 0 counted since the release.
      early = 0;
      late = 0;
      fresh = 0;
      seen_refusal = 0;
      foreach (answers[i]) begin
        if (answers[i][0]) begin
          seen_refusal = 1;
        end else if (!seen_refusal && refused > 0) begin
          early++;
          if (answers[i][17:2] != 16'(figure))
            fail($sformatf("cycle %0d: round %0d: %s read %0d before the refusals, expected %0d from before the reset",
                           cycle, round, name, answers[i][17:2], figure));
        end else begin
          late++;
          if (answers[i][17:2] == 16'd0)
            fresh++;
          else if (answers[i][17:2] != 16'(figure) || fresh > 0 || ages[i] > real'(COUNTER_AGE_RING_CYCLES))
            fail($sformatf("cycle %0d: round %0d: %s read %0d %0s, %0.1f ring cycles after the reset reached it, expected 0 counted since the release",
                           cycle, round, name, answers[i][17:2], refused > 0 ? "after the refusals" : "with no refusal",
                           ages[i]));
        end
      end
      if (fresh == 0)
        fail($sformatf("cycle %0d: round %0d: %0d of %0d reads refused and none answered 0 after them", cycle, round,
                       refused, STATUS_READS));
      $display("round %0d: %s reads across a %0.1f ns reset, %0d before the refusals, %0d refused, %0d after (cycle %0d)",
               round, name, release_time - reset_time, early, refused, late, cycle);

      // Let the ring take frames again
      wait_ready();
      repeat (400) @(posedge core_clk);
      set_core_state(0);
    end
    check_request_counters("counters across a core reset");
    u_sb.check_quiet("counters across a core reset");
  endtask

  // Counter reads right after a long core reset. The interface lets a node refuse frames while its core side is in
  // reset, and an answered counter read must return a value that the counter held in the 16 ring cycles before the
  // answer. Without traffic after the release a counter holds its figure until the reset reaches it, by the fourth core
  // edge after rst_n falls, and 0 from then on, so an answer may carry the old figure only while that edge is
  // at most 16 ring cycles before the answer. The check takes the answer at its earliest edge, the target's hop count
  // of ring cycles after the frame entered, and the end of the figure at its latest, both in the node's favour.
  localparam int LONG_RESET_ROUNDS = 6;
  localparam int LONG_RESET_CYCLES = 400;
  localparam int LONG_RESET_ANSWERS = 16;
  localparam int LONG_RESET_READS = 120;

  function automatic logic [39:0] long_reset_line(input int round);
    return make_line(29'h6F0 + 29'(round), set_of_local(2'd0, 9'(360 + round)));
  endfunction

  task automatic counters_after_long_core_reset();
    /*verilator no_inline_task*/
    request_t    r;
    int          txid;
    int          hop;
    logic [7:0]  addr;
    string       name;
    int          figure;
    int          low_cycles;
    logic [39:0] line;
    int          ids[$];
    logic [46:0] frame;
    int          posted;
    int          refused;
    int          answered;
    int          stale;
    realtime     answer_time;
    realtime     figure_until;
    real         age;
    real         oldest;
    $display("case: counter reads after a long core reset (cycle %0d)", cycle);
    watchdog_limit += LONG_RESET_ROUNDS * 4000;
    for (int round = 0; round < LONG_RESET_ROUNDS; round++) begin
      case (round % 3)
        0: begin hop = HOP_TOP; addr = REG_REQUESTS; name = "REQUESTS"; end
        1: begin hop = 1; addr = REG_LOOKUPS; name = "LOOKUPS of sub-bank 0"; end
        default: begin hop = HOP_DATA; addr = REG_ECC_CORR; name = "ECC_CORRECTED"; end
      endcase
      low_cycles = LONG_RESET_CYCLES + 37 * round;

      // Count requests, a tag check and a corrected word
      line = long_reset_line(round);
      r = make_expect(OP_LOOKUP, line, 0, 0, 0, 0, RSP_MISS, 3'd0, 2'd0, 1'b0, '0);
      r.mask_tag = 1;
      issue(r, F_NO_GAP, txid);
      r = make_expect(OP_FILL, line, 3'd0, 2'd2, 1'b0, 20'h7500 + round, RSP_FILL_ACK, 3'd0, 2'd2, 1'b0, '0);
      issue(r, F_NO_GAP, txid);
      wait_quiet(0, "long reset line");
      u_array.flip_bit(2'd0, local_of_set(line[10:0]), 3'd0, 72 * (round % 8) + 9);
      r = make_expect(OP_READ, line, 0, 0, 0, 20'h7500 + round, RSP_READ_DATA, 3'd0, 2'd2, 1'b0, '0);
      issue(r, F_NO_GAP, txid);
      wait_quiet(0, "long reset read");
      case (round % 3)
        0: figure = u_mreq.sent - requests_at_reset;
        1: figure = u_sb.tag_checks[0];
        default: figure = 1;
      endcase
      settle_counters();
      expect_counter(hop, addr, figure, $sformatf("round %0d: %s before the long reset", round, name));

      // Hold the core reset and read back to back from 100 cycles before the release
      posted = 0;
      refused = 0;
      answered = 0;
      stale = 0;
      oldest = 0.0;
      repeat (round) @(posedge core_clk);
      fork
        pulse_core_reset(low_cycles, 0);
        begin
          repeat (low_cycles - 100) @(posedge core_clk);
          while (ids.size() > 0 || (posted < LONG_RESET_READS && answered < LONG_RESET_ANSWERS)) begin
            if (posted < LONG_RESET_READS && answered < LONG_RESET_ANSWERS) begin
              ids.push_back(u_ring.post(2'd1, 3'(hop), addr, 16'h0, 16'h0, 0, '0));
              posted++;
            end
            @(posedge ring_clk);

            // Check the answers that are back
            while (ids.size() > 0 && u_ring.results.exists(ids[0])) begin
              u_ring.wait_result(ids.pop_front(), frame);
              if (frame[0]) begin
                if (answered > 0)
                  fail($sformatf("cycle %0d: round %0d: %s refused after %0d answers", cycle, round, name, answered));
                refused++;
                continue;
              end
              answered++;
              answer_time = u_ring.left_time - real'(RING_LATENCY - hop) * 10.0;
              figure_until = reset_time + RESET_REACH_EDGES * period_ns;
              age = (answer_time - figure_until) / 10.0;
              if (frame[17:2] == 16'(figure) && figure != 0) begin
                stale++;
                if (age > oldest)
                  oldest = age;
                if (age > real'(COUNTER_AGE_RING_CYCLES))
                  fail($sformatf("cycle %0d: round %0d: %s read %0d, the figure from before a %0d-cycle core reset, in answer %0d after the refusals; that copy is at least %0.1f ring cycles old, over the limit of %0d",
                                 cycle, round, name, frame[17:2], low_cycles, answered, age, COUNTER_AGE_RING_CYCLES));
              end else if (frame[17:2] != 16'd0) begin
                fail($sformatf("cycle %0d: round %0d: %s read %0d after a %0d-cycle core reset, expected %0d or 0",
                               cycle, round, name, frame[17:2], low_cycles, figure));
              end
            end
          end
        end
      join
      if (refused == 0 || answered == 0)
        fail($sformatf("cycle %0d: round %0d: %0d of %0d reads refused and %0d answered around a %0d-cycle core reset",
                       cycle, round, refused, posted, answered, low_cycles));
      $display("round %0d: %s after a %0d-cycle core reset, %0d refused, %0d answered, %0d with the old figure (oldest %0.1f ring cycles) (cycle %0d)",
               round, name, low_cycles, refused, answered, stale, oldest, cycle);

      // Let the ring take frames again
      wait_ready();
      repeat (400) @(posedge core_clk);
      set_core_state(0);
    end
    check_request_counters("counters after a long core reset");
    u_sb.check_quiet("counters after a long core reset");
  endtask

  // Credits held back by the far ends
  bit issuing;
  initial issuing = 0;

  task automatic test_credits();
    /*verilator no_inline_task*/
    int          txid;
    int          received_before;
    request_t    r;
    watchdog_limit = 60000;
    run_vectors("credits");
    check_request_counters("credits");

    // Give 100 mrsp credits after a core reset, which the mesh may do, and hold back the rest
    $display("case: many mrsp credits (cycle %0d)", cycle);
    far_end_policy(LINK_MRSP, 100, 1, 3);
    pulse_core_reset(20, 0);
    withhold(LINK_MRSP, 1);
    wait_ready();
    fork
      settle_ring_after_reset();
    join_none
    while (u_mrsp.first_due.size() > 0)
      @(posedge core_clk);
    received_before = u_mrsp.received;

    // Send more requests than credits. Opcode 7 needs no state and is answered ERROR.
    issuing = 1;
    fork
      begin
        for (int i = 0; i < 110; i++) begin
          r = make_expect(4'd7, make_line(29'h650, 11'(i)), 0, 0, 0, 0, RSP_ERROR, 0, 0, 0, '0);
          issue(r, F_NO_GAP, txid);
        end
        issuing = 0;
      end
    join_none
    repeat (600) @(posedge core_clk);
    if (u_mrsp.received - received_before != 100)
      fail($sformatf("cycle %0d: %0d responses with 100 mrsp credits given after the reset", cycle,
                     u_mrsp.received - received_before));
    else
      $display("100 responses on 100 mrsp credits (cycle %0d)", cycle);
    withhold(LINK_MRSP, 0);
    while (issuing)
      @(posedge core_clk);
    wait_quiet(0, "many mrsp credits");
    check_request_counters("many mrsp credits");
    u_sb.check_quiet("credits");
    full_demand_queue_case();
    wide_tag_queue_case();
    group_turn_case();
    full_input_fifo_case();
  endtask

  // Input FIFO full in the middle of a line: with one beat of a line written into its buffer, a stream of READs of
  // sub-banks 0 and 1 returns a line in every cycle, and returned lines hold the write ports of the line buffers, so
  // the next eight beats stay in the 8-beat input FIFO. The bench sends whole lines first so that the FIFO fills with
  // its write pointer, the count of beats since the reset, at 3. The lines go to WRITEs of sub-bank 2 afterwards,
  // and each array write must carry its line as sent.
  localparam int FIFO_READS = 48;
  localparam int FIFO_TARGET = 3;

  function automatic logic [39:0] fifo_read_line(input int index);
    if (index % 2 == 0)
      return queue_line(index / 2 % 8);
    return make_line(29'h6E0 + 29'(index / 2 % 8), set_of_local(2'd1, 9'(200 + index / 2 % 8)));
  endfunction

  function automatic logic [39:0] fifo_write_line(input int index);
    return make_line(29'h6F0 + 29'(index), set_of_local(2'd2, 9'(210 + index)));
  endfunction

  task automatic full_input_fifo_case();
    /*verilator no_inline_task*/
    request_t    r;
    int          txid;
    int          lines;
    int          beats;
    int unsigned id_base;
    logic [511:0] data;
    $display("case: input FIFO full in the middle of a line (cycle %0d)", cycle);

    // Lines of sub-bank 1 to read and of sub-bank 2 to write
    for (int i = 0; i < 8; i++) begin
      r = make_expect(OP_LOOKUP, fifo_read_line(2 * i + 1), 0, 0, 0, 0, RSP_MISS, 3'd0, 2'd0, 1'b0, '0);
      r.mask_tag = 1;
      issue(r, F_NO_GAP, txid);
      r = make_expect(OP_FILL, fifo_read_line(2 * i + 1), 3'd0, 2'd2, 1'b0, 20'h72C0 + i, RSP_FILL_ACK, 3'd0, 2'd2,
                      1'b0, '0);
      issue(r, F_NO_GAP, txid);
      r = make_expect(OP_LOOKUP, fifo_write_line(i), 0, 0, 0, 0, RSP_MISS, 3'd0, 2'd0, 1'b0, '0);
      r.mask_tag = 1;
      issue(r, F_NO_GAP, txid);
      r = make_expect(OP_FILL, fifo_write_line(i), 3'd0, 2'd2, 1'b0, 20'h72D0 + i, RSP_FILL_ACK, 3'd0, 2'd2, 1'b0,
                      '0);
      issue(r, F_NO_GAP, txid);
    end
    wait_quiet(0, "input FIFO lines");

    // Send whole lines and the first beat of one more, so that eight beats later the pointer stands at 3
    beats = u_mdin.sent - beats_at_reset;
    lines = ((FIFO_TARGET - 1 - beats) % 8 + 8) % 8 / 2 + 1;
    id_base = next_data_id;
    next_data_id += lines + 4;
    for (int i = 0; i < lines; i++) begin
      data = line_data(id_base + i);
      u_mdin.push(data[255:0], 0, 0);
      if (i < lines - 1)
        u_mdin.push(data[511:256], 0, 0);
    end
    while (u_mdin.pending() > 0)
      @(posedge core_clk);
    repeat (20) @(posedge core_clk);

    // Queue the next eight beats, start the reads and let the beats go once the lines return in every cycle
    u_mdin.paused = 1;
    data = line_data(id_base + lines - 1);
    u_mdin.push(data[511:256], 0, 0);
    for (int i = lines; i < lines + 4; i++) begin
      data = line_data(id_base + i);
      u_mdin.push(data[255:0], 0, 0);
      u_mdin.push(data[511:256], 0, 0);
    end
    fork
      begin
        repeat (24) @(posedge core_clk);
        u_mdin.paused = 0;
      end
    join_none
    for (int i = 0; i < FIFO_READS; i++) begin
      r = make_expect(OP_READ, fifo_read_line(i), 0, 0, 0, i % 2 == 0 ? 20'h7200 + i / 2 % 8 : 20'h72C0 + i / 2 % 8,
                      RSP_READ_DATA, 3'd0, 2'd2, 1'b0, '0);
      issue(r, F_NO_GAP, txid);
    end
    wait_quiet(0, "input FIFO reads");

    // Write the lines
    for (int i = 0; i < lines + 4; i++) begin
      r = make_expect(OP_WRITE, fifo_write_line(i), 0, 0, 0, id_base + i, RSP_WRITE_ACK, 3'd0, 2'd2, 1'b0, '0);
      issue(r, F_NO_GAP | F_DATA_SENT, txid);
    end
    wait_quiet(0, "input FIFO writes");
    check_request_counters("input FIFO");
  endtask

  // Six READs each of sub-banks 0 and 2 wait for outgoing buffers with mdout held. Once the lines leave, both banks
  // of group 0 have a read ready at every slot of the group, so they must take turns.
  localparam int TURN_READS = 6;
  localparam int TURN_RUN_LIMIT = 2;

  function automatic logic [39:0] turn_line(input int index);
    return make_line(29'h6D0 + 29'(index), set_of_local(2'd2, 9'(200 + index)));
  endfunction

  task automatic group_turn_case();
    /*verilator no_inline_task*/
    request_t r;
    int       txid;
    int       reads;
    bit       blocked;
    int       banks[$];
    int       run;
    int       longest;
    int       guard;
    $display("case: turns of sub-banks 0 and 2 in bank group 0 (cycle %0d)", cycle);
    for (int i = 0; i < TURN_READS; i++) begin
      r = make_expect(OP_LOOKUP, turn_line(i), 0, 0, 0, 0, RSP_MISS, 3'd0, 2'd0, 1'b0, '0);
      r.mask_tag = 1;
      issue(r, F_NO_GAP, txid);
      r = make_expect(OP_FILL, turn_line(i), 3'd0, 2'd2, 1'b0, 20'h7280 + i, RSP_FILL_ACK, 3'd0, 2'd2, 1'b0, '0);
      issue(r, F_NO_GAP, txid);
    end
    wait_quiet(0, "turn lines");

    // Read sub-bank 0 until a read waits, then queue the other reads of both sub-banks
    withhold(LINK_MDOUT, 1);
    blocked = 0;
    reads = 0;
    while (!blocked && reads < 60) begin
      r = make_expect(OP_READ, queue_line(reads % 8), 0, 0, 0, 20'h7200 + reads % 8, RSP_READ_DATA, 3'd0, 2'd2,
                      1'b0, '0);
      issue(r, F_NO_GAP, txid);
      reads++;
      repeat (6) @(posedge core_clk);
      repeat (40) begin
        if (!u_sb.txid_busy(txid))
          break;
        @(posedge core_clk);
      end
      blocked = u_sb.txid_busy(txid);
    end
    if (!blocked)
      fail($sformatf("cycle %0d: reads of sub-bank 0 never waited with mdout credits held", cycle));
    for (int i = 0; i < TURN_READS; i++) begin
      r = make_expect(OP_READ, turn_line(i), 0, 0, 0, 20'h7280 + i, RSP_READ_DATA, 3'd0, 2'd2, 1'b0, '0);
      issue(r, F_NO_GAP, txid);
      if (i < TURN_READS - 1) begin
        r = make_expect(OP_READ, queue_line(i), 0, 0, 0, 20'h7200 + i, RSP_READ_DATA, 3'd0, 2'd2, 1'b0, '0);
        issue(r, F_NO_GAP, txid);
      end
    end
    repeat (40) @(posedge core_clk);

    // Release the lines and note the bank of each group 0 read on the data-array port
    withhold(LINK_MDOUT, 0);
    guard = 0;
    while (banks.size() < 2 * TURN_READS && guard < 2000) begin
      @(posedge core_clk);
      guard++;
      if (da_cmd[31:30] == DA_READ && !da_cmd[28])
        banks.push_back(int'(da_cmd[29:28]));
    end
    longest = 0;
    run = 0;
    foreach (banks[i]) begin
      run = (i > 0 && banks[i] == banks[i - 1]) ? run + 1 : 1;
      if (run > longest)
        longest = run;
    end
    if (banks.size() < 2 * TURN_READS)
      fail($sformatf("cycle %0d: only %0d reads of bank group 0 after the release", cycle, banks.size()));
    else if (longest > TURN_RUN_LIMIT)
      fail($sformatf("cycle %0d: %0d reads of one sub-bank in a row while both sub-banks of group 0 had reads ready",
                     cycle, longest));
    else
      $display("reads of group 0 after the release: %0d in a row at most (cycle %0d)", longest, cycle);
    wait_quiet(0, "group turns");
    check_request_counters("group turns");
  endtask

  // SETSTATEs and LOOKUPs of one line, back to back: each SETSTATE writes the tag row, which holds the next request
  // of its set for three cycles, so the request queue of sub-bank 0 fills and every request passes through its
  // entries. The line's tag sets every bit, which every entry must keep.
  localparam int WIDE_TAG_PAIRS = 24;

  function automatic logic [39:0] wide_tag_line();
    return make_line(29'h1FFFFFFF, set_of_local(2'd0, 9'(220)));
  endfunction

  task automatic wide_tag_queue_case();
    /*verilator no_inline_task*/
    request_t r;
    int       txid;
    $display("case: tag with every bit set through the request queue (cycle %0d)", cycle);
    r = make_expect(OP_LOOKUP, wide_tag_line(), 0, 0, 0, 0, RSP_MISS, 3'd0, 2'd0, 1'b0, '0);
    r.mask_tag = 1;
    issue(r, F_NO_GAP, txid);
    r = make_expect(OP_FILL, wide_tag_line(), 3'd0, 2'd2, 1'b0, 20'h7240, RSP_FILL_ACK, 3'd0, 2'd2, 1'b0, '0);
    issue(r, F_HOLD, txid);
    for (int i = 0; i < WIDE_TAG_PAIRS; i++) begin
      r = make_expect(OP_SETSTATE, wide_tag_line(), 0, 2'd2, 0, 0, RSP_STATE_ACK, 3'd0, 2'd2, 1'b0, '0);
      issue(r, F_NO_GAP, txid);
      r = make_expect(OP_LOOKUP, wide_tag_line(), 0, 0, 0, 0, RSP_HIT, 3'd0, 2'd2, 1'b0, '0);
      issue(r, F_NO_GAP, txid);
    end
    wait_quiet(0, "tag with every bit set");
    check_request_counters("tag with every bit set");
  endtask

  // Demand commands that one bank may queue in the data path, one for each demand credit of its sub-bank
  localparam int DEMAND_QUEUE_DEPTH = 8;

  // Lines of the full demand queue case, way 0 of sets 200 up of sub-bank 0
  function automatic logic [39:0] queue_line(input int index);
    return make_line(29'h6C0 + 29'(index), set_of_local(2'd0, 9'(200 + index)));
  endfunction

  // Eight READs of sub-bank 0 wait in its demand queue and hold every demand credit of the sub-bank. Requests that
  // need no demand credit must still be answered, ahead of the READ_DATA of those reads.
  task automatic full_demand_queue_case();
    /*verilator no_inline_task*/
    request_t    r;
    request_t    probes[$];
    int          txid;
    int          reads;
    int          waited;
    int          slowest;
    bit          blocked;
    $display("case: requests past a full demand queue (cycle %0d)", cycle);

    // Fill way 0 of ten empty sets
    for (int i = 0; i < 10; i++) begin
      r = make_expect(OP_LOOKUP, queue_line(i), 0, 0, 0, 0, RSP_MISS, 3'd0, 2'd0, 1'b0, '0);
      r.mask_tag = 1;
      issue(r, F_NO_GAP, txid);
      r = make_expect(OP_FILL, queue_line(i), 3'd0, 2'd2, 1'b0, 20'h7200 + i, RSP_FILL_ACK, 3'd0, 2'd2, 1'b0, '0);
      issue(r, F_NO_GAP, txid);
    end
    wait_quiet(0, "full demand queue lines");

    // Read with mdout held until a read cannot issue, then queue seven more behind it
    withhold(LINK_MDOUT, 1);
    blocked = 0;
    reads = 0;
    while (!blocked && reads < 60) begin
      r = make_expect(OP_READ, queue_line(reads % 8), 0, 0, 0, 20'h7200 + reads % 8, RSP_READ_DATA, 3'd0, 2'd2,
                      1'b0, '0);
      issue(r, F_NO_GAP, txid);
      reads++;
      repeat (6) @(posedge core_clk);
      repeat (40) begin
        if (!u_sb.txid_busy(txid))
          break;
        @(posedge core_clk);
      end
      blocked = u_sb.txid_busy(txid);
    end
    if (!blocked) begin
      fail($sformatf("cycle %0d: reads of sub-bank 0 never waited with mdout credits held", cycle));
      withhold(LINK_MDOUT, 0);
      wait_quiet(0, "full demand queue");
      return;
    end
    for (int i = 1; i < DEMAND_QUEUE_DEPTH; i++) begin
      r = make_expect(OP_READ, queue_line(i % 8), 0, 0, 0, 20'h7200 + i % 8, RSP_READ_DATA, 3'd0, 2'd2, 1'b0, '0);
      issue(r, F_NO_GAP, txid);
    end
    repeat (40) @(posedge core_clk);
    $display("sub-bank 0: %0d reads issued, %0d wait for the data array (cycle %0d)", reads - 1, DEMAND_QUEUE_DEPTH,
             cycle);

    // Send a hit, a miss, both CANCEL answers, a SETSTATE and an unknown opcode, one at a time
    r = make_expect(OP_LOOKUP, queue_line(8), 0, 0, 0, 0, RSP_HIT, 3'd0, 2'd2, 1'b0, '0);
    probes.push_back(r);
    r = make_expect(OP_LOOKUP, queue_line(10), 0, 0, 0, 0, RSP_MISS, 3'd0, 2'd0, 1'b0, '0);
    r.mask_tag = 1;
    probes.push_back(r);
    r = make_expect(OP_CANCEL, queue_line(10), 3'd0, 0, 0, 0, RSP_CANCEL_ACK, 3'd0, 2'd0, 1'b0, '0);
    probes.push_back(r);
    r = make_expect(OP_CANCEL, queue_line(10), 3'd0, 0, 0, 0, RSP_CANCEL_NORESV, 3'd0, 2'd0, 1'b0, '0);
    probes.push_back(r);
    r = make_expect(OP_SETSTATE, queue_line(9), 0, 2'd1, 0, 0, RSP_STATE_ACK, 3'd0, 2'd1, 1'b0, '0);
    probes.push_back(r);
    r = make_expect(4'd7, queue_line(11), 0, 0, 0, 0, RSP_ERROR, 3'd0, 2'd0, 1'b0, '0);
    probes.push_back(r);
    slowest = 0;
    foreach (probes[i]) begin
      issue(probes[i], F_NO_GAP, txid);
      waited = 0;
      while (u_sb.txid_busy(txid) && waited < 100) begin
        @(posedge core_clk);
        waited++;
      end
      if (u_sb.txid_busy(txid)) begin
        fail($sformatf("cycle %0d: %s of sub-bank 0 not answered in %0d cycles while %0d reads held its demand credits",
                       cycle, op_name(probes[i].op), waited, DEMAND_QUEUE_DEPTH));
        break;
      end
      if (waited > slowest)
        slowest = waited;
    end
    if (u_sb.outstanding < DEMAND_QUEUE_DEPTH)
      fail($sformatf("cycle %0d: only %0d requests open, some reads issued while mdout was held", cycle,
                     u_sb.outstanding));
    $display("requests past the full demand queue answered within %0d cycles of their sending (cycle %0d)", slowest,
             cycle);
    withhold(LINK_MDOUT, 0);
    wait_quiet(0, "full demand queue");
    check_request_counters("full demand queue");
    u_sb.check_quiet("full demand queue");
  endtask

  // Ring register rules
  task automatic test_ring_rules();
    /*verilator no_inline_task*/
    int          first;
    logic [46:0] frame;
    int          ids[$];
    int          id;
    bit          error;
    logic [15:0] value;
    $display("case: ring registers (cycle %0d)", cycle);

    // Identity of every node, then back-to-back frames
    for (int hop = 0; hop < 6; hop++)
      ids.push_back(u_ring.post(2'd1, 3'(hop), REG_ID, 16'h0, 16'h1234, 0, '0));
    for (int i = 0; i < 24; i++)
      ids.push_back(u_ring.post(2'd1, 3'($urandom % 6), REG_ID, 16'h0, 16'h0, 0, '0));

    // Unknown addresses, read-only registers, illegal values
    for (int hop = 0; hop < 6; hop++) begin
      ids.push_back(u_ring.post(2'd1, 3'(hop), 8'h05, 16'h0, 16'h0, 0, '0));
      ids.push_back(u_ring.post(2'd1, 3'(hop), 8'h10, 16'h0, 16'h0, 0, '0));
      ids.push_back(u_ring.post(2'd2, 3'(hop), 8'hFF, 16'd1, 16'h0, 0, '0));
      ids.push_back(u_ring.post(2'd2, 3'(hop), REG_ID, 16'd1, 16'h0, 0, '0));
      ids.push_back(u_ring.post(2'd2, 3'(hop), 8'h08, 16'd1, 16'h0, 0, '0));
    end
    ids.push_back(u_ring.post(2'd1, 3'(1), 8'h10, 16'h0, 16'h0, 0, '0));
    ids.push_back(u_ring.post(2'd1, 3'(HOP_DATA), 8'h0B, 16'h0, 16'h0, 0, '0));
    ids.push_back(u_ring.post(2'd1, 3'(HOP_TOP), 8'h04, 16'h0, 16'h0, 0, '0));
    ids.push_back(u_ring.post(2'd1, 3'(HOP_TOP), 8'h0A, 16'h0, 16'h0, 0, '0));
    ids.push_back(u_ring.post(2'd2, 3'(HOP_TOP), REG_PHASE_LEN, 16'd4479, 16'h0, 0, '0));
    ids.push_back(u_ring.post(2'd2, 3'(HOP_TOP), REG_PHASE_LEN, 16'(PHASE_LEN_MAX + 1), 16'h0, 0, '0));
    ids.push_back(u_ring.post(2'd2, 3'(HOP_TOP), REG_N_DIRTY, 16'd7, 16'h0, 0, '0));
    ids.push_back(u_ring.post(2'd2, 3'(HOP_TOP), REG_M_CLEAN, 16'd7, 16'h0, 0, '0));
    ids.push_back(u_ring.post(2'd2, 3'(HOP_TOP), REG_M_CLEAN, 16'hFFFF, 16'h0, 0, '0));
    ids.push_back(u_ring.post(2'd2, 3'(2), REG_INJECT, 16'd2, 16'h0, 0, '0));
    ids.push_back(u_ring.post(2'd2, 3'(HOP_DATA), REG_INJECT, 16'd3, 16'h0, 0, '0));
    ids.push_back(u_ring.post(2'd2, 3'(HOP_TOP), REG_PHASE, 16'd1, 16'h0, 0, '0));

    // Legal writes read back at once
    ids.push_back(u_ring.post(2'd2, 3'(HOP_TOP), REG_N_DIRTY, 16'd6, 16'h0, 0, '0));
    ids.push_back(u_ring.post(2'd1, 3'(HOP_TOP), REG_N_DIRTY, 16'h0, 16'h0, 0, '0));
    ids.push_back(u_ring.post(2'd2, 3'(HOP_TOP), REG_N_DIRTY, 16'd2, 16'h0, 0, '0));
    ids.push_back(u_ring.post(2'd1, 3'(HOP_TOP), REG_N_DIRTY, 16'h0, 16'h0, 0, '0));
    ids.push_back(u_ring.post(2'd2, 3'(HOP_TOP), REG_M_CLEAN, 16'd0, 16'h0, 0, '0));
    ids.push_back(u_ring.post(2'd1, 3'(HOP_TOP), REG_M_CLEAN, 16'h0, 16'h0, 0, '0));
    ids.push_back(u_ring.post(2'd2, 3'(HOP_TOP), REG_M_CLEAN, 16'd1, 16'h0, 0, '0));
    ids.push_back(u_ring.post(2'd2, 3'(3), REG_INJECT, 16'd0, 16'h0, 0, '0));
    ids.push_back(u_ring.post(2'd1, 3'(3), REG_INJECT, 16'h0, 16'h0, 0, '0));
    ids.push_back(u_ring.post(2'd1, 3'(HOP_DATA), REG_INJECT, 16'h0, 16'h0, 0, '0));

    // Frames that no node answers
    ids.push_back(u_ring.post(2'd1, 3'd6, REG_ID, 16'h0, 16'h0, 0, '0));
    ids.push_back(u_ring.post(2'd2, 3'd7, REG_N_DIRTY, 16'd3, 16'h0, 0, '0));
    ids.push_back(u_ring.post(2'd0, 3'd0, REG_N_DIRTY, 16'd3, 16'h0, 0, '0));
    ids.push_back(u_ring.post(2'd3, 3'd2, REG_INJECT, 16'd1, 16'h0, 0, '0));
    ids.push_back(u_ring.post_frame({2'd2, 3'd0, REG_N_DIRTY, 16'd4, 16'h0, 1'b1, 1'b0}));
    ids.push_back(u_ring.post_frame({2'd1, 3'd1, REG_ID, 16'd0, 16'hBEEF, 1'b1, 1'b1}));
    while (ids.size() > 0)
      u_ring.wait_result(ids.pop_front(), frame);
    u_ring.expect_read(HOP_TOP, REG_N_DIRTY, 16'd2, "N_DIRTY");
    u_ring.expect_read(HOP_TOP, REG_PHASE_LEN, 16'd6000, "PHASE_LEN");

    // Global phase against the bench's timeline, around the next two boundaries
    first = phase_start.size();
    for (int k = first; k < first + 2; k++) begin
      check_phase_register(k, -300, (k - 1) % 4);
      check_phase_register(k, 300, k % 4);
    end
    ring_passing_frames();
    check_request_counters("ring");
  endtask

  // A frame that a node passes on, or a read that it answers, changes none of its registers. The reads of INJECT
  // that check this carry 0xFFFF, which no node takes as a write, and the model predicts every answer.
  task automatic ring_passing_frames();
    /*verilator no_inline_task*/
    logic [46:0] frame;
    int          ids[$];
    $display("case: ring frames that change nothing (cycle %0d)", cycle);

    // Write 1 to each sub-bank's INJECT in turn and read all four back
    for (int hop = 1; hop < 5; hop++) begin
      ids.push_back(u_ring.post(2'd2, 3'(hop), REG_INJECT, 16'd1, 16'h0, 0, '0));
      for (int node = 1; node < 5; node++)
        ids.push_back(u_ring.post(2'd1, 3'(node), REG_INJECT, 16'hFFFF, 16'h0, 0, '0));
      ids.push_back(u_ring.post(2'd2, 3'(hop), REG_INJECT, 16'd0, 16'h0, 0, '0));
    end

    // Send reads whose write data is a legal INJECT value, then read every INJECT back
    for (int node = 0; node < 6; node++)
      ids.push_back(u_ring.post(2'd1, 3'(node), REG_INJECT, 16'd1, 16'h0, 0, '0));
    for (int node = 1; node < 6; node++)
      ids.push_back(u_ring.post(2'd1, 3'(node), REG_INJECT, 16'hFFFF, 16'h0, 0, '0));

    // Repeat with frames that no node answers
    ids.push_back(u_ring.post(2'd3, 3'd2, REG_INJECT, 16'd1, 16'h0, 0, '0));
    ids.push_back(u_ring.post(2'd0, 3'd1, REG_INJECT, 16'd1, 16'h0, 0, '0));
    ids.push_back(u_ring.post(2'd2, 3'd7, REG_INJECT, 16'd1, 16'h0, 0, '0));
    ids.push_back(u_ring.post_frame({2'd2, 3'd1, REG_INJECT, 16'd1, 16'h0, 1'b1, 1'b0}));
    for (int node = 1; node < 6; node++)
      ids.push_back(u_ring.post(2'd1, 3'(node), REG_INJECT, 16'hFFFF, 16'h0, 0, '0));
    while (ids.size() > 0)
      u_ring.wait_result(ids.pop_front(), frame);
  endtask

  // Run selection
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "directed";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    u_array.start_phase(^mix64(64'(seed)));
    $display("run %s, seed %0d, core period %0.4f ns, da_phase starts at %0d", test_name, seed, period_ns,
             u_array.da_phase);
    default_links();
    case (test_name)
      "refresh", "decay", "deadline": begin
        // Enough credits for a writeback ticket in every bank at once
        far_end_policy(LINK_MEMREQ, 8, 1, 4);
        far_end_policy(LINK_MDOUT, 16, 1, 3);
      end
      "stream": begin
        // The mesh of the case with both links busy holds many credits and returns each one at once
        far_end_policy(LINK_MRSP, 64, 0, 0);
        far_end_policy(LINK_MDOUT, 64, 0, 0);
      end
      "random1", "random2", "random3":
        random_links();
      default: ;
    endcase
    start_slice();
    case (test_name)
      "directed": test_directed();
      "workload": test_workload();
      "random1":  test_random("random1");
      "random2":  test_random("random2");
      "random3":  test_random("random3");
      "stream":   test_stream();
      "refresh":  test_refresh();
      "decay":    test_decay();
      "deadline": test_deadline();
      "fullcache": test_fullcache();
      "reset":    test_reset();
      "credits":  test_credits();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end
endmodule
