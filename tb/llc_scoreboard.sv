// Response and data scoreboard
module llc_scoreboard
  import llc_tb_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,
  input  longint       cycle,
  input  logic         mreq_valid,
  input  logic [79:0]  mreq_flit,
  input  logic         mrsp_valid,
  input  logic [47:0]  mrsp_flit,
  input  logic         mdout_valid,
  input  logic [255:0] mdout_flit,
  input  logic         memreq_valid,
  input  logic [79:0]  memreq_flit
);

  // Announcement of a line on mdout, by READ_DATA or by a writeback
  typedef struct {
    int          kind;
    int          seq;
    logic [1:0]  bank;
    logic [8:0]  local_set;
    int          way;
    logic [39:0] line;
    int          txid;
    int unsigned data_id;
    bit          id_known;
    longint      made;
    int          entry;
    bit          checked;
    bit          stored;
  } claim_t;

  // Read command of the array with its data and claim
  typedef struct {
    array_read_t read;
    bit          claimed;
    bit          have_line;
    logic [511:0] line_out;
  } entry_t;

  // Line of the shadow model
  typedef struct {
    int          valid;
    logic [2:0]  way;
    logic [1:0]  state;
    int          dirty;
    int unsigned data_id;
    int unsigned prev_id;
    longint      restore_cycle;
    longint      drop_cycle;
    int          drop_refreshes;
    longint      write_cycle;
    int          writes_pending;
    longint      clean_cycle;
  } shadow_t;

  localparam int CLAIM_KIND_READ = 1;
  localparam int CLAIM_KIND_WRITEBACK = 2;

  // Requests sampled on mreq up to this many cycles after a writeback's memreq flit may still see the line dirty
  localparam int WRITEBACK_SKEW = 8;

  request_t    requests [512];
  claim_t      claims [int];
  entry_t      entries [int];
  int          next_claim;
  int          outstanding;

  // Data and memory state
  logic [255:0] first_beat;
  bit           have_first_beat;
  int           lines_out;
  int           lines_in;
  logic [511:0] memory [longint];
  int           writebacks [4];
  int           read_datas;
  int           ecc_corrected;
  int           ecc_uncorrectable;

  // Shadow model state
  shadow_t      shadow [longint];
  int           order [4][$];
  int           shadow_n;
  int           shadow_m;
  bit           shadow_writebacks;

  // Versions written but not yet resolved, per line
  int unsigned  pending_ids [longint][$];
  int           shadow_p_min;

  // Versions of dirty lines that SETSTATE I dropped, whose writeback may still have been queued
  int unsigned  orphan_ids [longint][$];

  // Misses that hold a reservation, by bank, set and way, and their number per line
  logic [39:0]  miss_lines [int];
  int           misses_open [longint];

  // Cycle at which the WRITE or FILL of each data version was sampled on mreq
  longint       version_sampled [int unsigned];

  // Reservations that shadow LOOKUPs made by missing, for the test to cancel
  logic [39:0]  cancel_lines[$];
  logic [2:0]   cancel_ways[$];

  // Requests of each sub-bank in mreq order, for the response order
  int           bank_order [4][$];

  // Tallies for the ring counters, since the last core reset
  int           tag_checks [4];
  int           hits [4];
  int           retries [4];

  // Statistics for the tests
  int           responses;
  int           latency_last;
  int           latency_max_bank [4];
  int           probes [4];

  initial begin
    for (int t = 0; t < 512; t++) begin
      requests[t].busy = 0;
      requests[t].answered = 0;
    end
    for (int b = 0; b < 4; b++) begin
      writebacks[b] = 0;
      latency_max_bank[b] = 0;
      probes[b] = 0;
      tag_checks[b] = 0;
      hits[b] = 0;
      retries[b] = 0;
    end
    next_claim = 0;
    outstanding = 0;
    have_first_beat = 0;
    lines_out = 0;
    lines_in = 0;
    read_datas = 0;
    ecc_corrected = 0;
    ecc_uncorrectable = 0;
    responses = 0;
    latency_last = 0;
    shadow_n = 2;
    shadow_m = 1;
    shadow_writebacks = 0;
    shadow_p_min = 4480;
  end

  // Register a request; the runner has made sure that the txid is free
  function automatic void expect_request(input int txid, input request_t request);
    requests[txid] = request;
    requests[txid].busy = 1;
    requests[txid].answered = 0;
    requests[txid].resolved = 0;
    requests[txid].sample_cycle = -1;
    outstanding++;
    if (request.shadow)
      order[bank_of_set(request.line[10:0])].push_back(txid);
    if (request.op inside {OP_LOOKUP, OP_READ, OP_WRITE, OP_FILL, OP_CANCEL, OP_SETSTATE})
      bank_order[bank_of_set(request.line[10:0])].push_back(txid);
  endfunction

  function automatic bit txid_busy(input int txid);
    return requests[txid].busy;
  endfunction

  // Forget everything in flight at a core reset; memory is outside the slice and stays
  function automatic void core_reset();
    for (int t = 0; t < 512; t++)
      requests[t].busy = 0;
    outstanding = 0;
    claims.delete();
    entries.delete();
    have_first_beat = 0;
    lines_out = 0;
    version_sampled.delete();
    for (int b = 0; b < 4; b++) begin
      order[b].delete();
      bank_order[b].delete();
      tag_checks[b] = 0;
      hits[b] = 0;
      retries[b] = 0;
      writebacks[b] = 0;
    end
    shadow.delete();
    pending_ids.delete();
    orphan_ids.delete();
    miss_lines.delete();
    misses_open.delete();
    cancel_lines.delete();
    cancel_ways.delete();
  endfunction

  // Count what the ring counters must count
  function automatic void tally(input int txid);
    int         bank;
    logic [3:0] code;
    bank = bank_of_set(requests[txid].line[10:0]);
    code = requests[txid].response[47:44];
    if (requests[txid].op inside {OP_LOOKUP, OP_READ, OP_WRITE, OP_SETSTATE})
      tag_checks[bank]++;
    if (code inside {RSP_HIT, RSP_READ_DATA, RSP_WRITE_ACK, RSP_STATE_ACK})
      hits[bank]++;
    if (code == RSP_RETRY)
      retries[bank]++;
  endfunction

  // Expected output of the SEC-DED decoder for one read
  function automatic logic [511:0] decoded(input array_read_t read);
    logic [511:0] out;
    logic [71:0]  error_word;
    int           count;
    for (int w = 0; w < 8; w++) begin
      error_word = read.errors[72*w +: 72];
      count = $countones(error_word);
      if (count == 1)
        out[64*w +: 64] = read.stored[72*w +: 64] ^ error_word[63:0];
      else
        out[64*w +: 64] = read.stored[72*w +: 64];
    end
    return out;
  endfunction

  function automatic logic [511:0] true_data(input array_read_t read);
    return data_bits(read.stored ^ read.errors);
  endfunction

  // Field check of one response against an expectation
  function automatic void check_fields(input int txid);
    request_t    r;
    logic [47:0] got;
    string       where;
    r = requests[txid];
    got = r.response;
    where = $sformatf("step %0d %s txid %0d line %h", r.step, op_name(r.op), txid, r.line);
    if (got[47:44] != r.code) begin
      fail($sformatf("cycle %0d: %s: response %s, expected %s (flit %h)",
                     cycle, where, code_name(got[47:44]), code_name(r.code), got));
      return;
    end
    if (!r.mask_way && got[34:32] != r.rsp_way)
      fail($sformatf("cycle %0d: %s: %s way %0d, expected %0d", cycle, where, code_name(r.code),
                     got[34:32], r.rsp_way));
    if (!r.mask_state && got[31:30] != r.rsp_state)
      fail($sformatf("cycle %0d: %s: %s state %0d, expected %0d", cycle, where, code_name(r.code),
                     got[31:30], r.rsp_state));
    if (!r.mask_dirty && got[29] != r.rsp_dirty)
      fail($sformatf("cycle %0d: %s: %s dirty %0d, expected %0d", cycle, where, code_name(r.code),
                     got[29], r.rsp_dirty));
    if (r.code == RSP_READ_DATA) begin
      if (got[28:6] != '0)
        fail($sformatf("cycle %0d: %s: READ_DATA tag bits %h not zero", cycle, where, got[28:6]));
    end else if (!r.mask_tag && got[28:0] != r.rsp_tag) begin
      fail($sformatf("cycle %0d: %s: %s tag %h, expected %h", cycle, where, code_name(r.code),
                     got[28:0], r.rsp_tag));
    end
  endfunction

  // Open a claim for a line on mdout
  function automatic int open_claim(input int kind, input int seq, input logic [39:0] line, input int way,
                                    input int txid, input int unsigned data_id, input bit id_known);
    claim_t c;
    c.kind = kind;
    c.seq = seq;
    c.bank = bank_of_set(line[10:0]);
    c.local_set = local_of_set(line[10:0]);
    c.way = way;
    c.line = line;
    c.txid = txid;
    c.data_id = data_id;
    c.id_known = id_known;
    c.made = cycle;
    c.entry = -1;
    c.checked = 0;
    c.stored = 0;
    claims[next_claim] = c;
    next_claim++;
    return next_claim - 1;
  endfunction

  // Response of a request checked against the vectors
  function automatic void finish_vector(input int txid);
    request_t r;
    r = requests[txid];
    check_fields(txid);
    if (r.code == RSP_READ_DATA && r.response[47:44] == RSP_READ_DATA) begin
      read_datas++;
      void'(open_claim(CLAIM_KIND_READ, r.response[5:0], r.line, r.response[34:32], txid, r.data_id, 1));
    end
    tally(txid);
    requests[txid].busy = 0;
    outstanding--;
  endfunction

  // Earliest cycle at which a pass may drop a line restored now
  function automatic longint drop_after(input int dirty);
    longint span;
    span = 3 * longint'(shadow_p_min) + longint'(shadow_m) * 4 * longint'(shadow_p_min);
    if (dirty != 0)
      span = span + longint'(shadow_n + 1) * 4 * longint'(shadow_p_min);
    return cycle + span;
  endfunction

  // Seed a line of the shadow model
  function automatic void shadow_install(input logic [39:0] line, input logic [2:0] way, input logic [1:0] state,
                                         input int dirty, input int unsigned data_id);
    shadow_t s;
    s.valid = 1;
    s.way = way;
    s.state = state;
    s.dirty = dirty;
    s.data_id = data_id;
    s.prev_id = data_id;
    s.restore_cycle = cycle;
    s.drop_cycle = drop_after(dirty);
    s.drop_refreshes = shadow_m;
    s.write_cycle = -100000;
    s.writes_pending = 0;
    s.clean_cycle = -100000;
    shadow[longint'(line)] = s;
  endfunction

  // Resolve the oldest shadow requests of a bank in request order
  function automatic void shadow_resolve(input int bank);
    int  txid;
    bit  later;
    while (order[bank].size() > 0) begin
      txid = order[bank][0];
      if (!requests[txid].answered && requests[txid].op == OP_READ) begin
        // A later answer other than READ_DATA means this READ hit
        later = 0;
        for (int i = 1; i < order[bank].size(); i++)
          if (requests[order[bank][i]].answered && requests[order[bank][i]].response[47:44] != RSP_READ_DATA)
            later = 1;
        if (!later)
          break;
        shadow_apply(txid, RSP_READ_DATA);
      end else if (requests[txid].answered) begin
        shadow_apply(txid, requests[txid].response[47:44]);
      end else begin
        break;
      end
      void'(order[bank].pop_front());
      if (requests[txid].answered) begin
        finish_shadow(txid);
      end
    end
  endfunction

  function automatic void finish_shadow(input int txid);
    request_t r;
    r = requests[txid];
    check_fields(txid);
    if (r.response[47:44] == RSP_READ_DATA && r.code == RSP_READ_DATA) begin
      read_datas++;
      void'(open_claim(CLAIM_KIND_READ, r.response[5:0], r.line, r.response[34:32], txid, r.data_id, 1));
    end
    if (r.op == OP_LOOKUP && r.response[47:44] == RSP_MISS) begin
      cancel_lines.push_back(r.line);
      cancel_ways.push_back(r.response[34:32]);
    end
    tally(txid);
    requests[txid].busy = 0;
    outstanding--;
  endfunction

  // Decide what a shadow request must answer, given the code it got, and update the line
  function automatic void shadow_apply(input int txid, input logic [3:0] got_code);
    request_t    r;
    shadow_t     s;
    longint      key;
    bit          present;
    int          bank;
    logic [3:0]  hit_code;
    logic [3:0]  miss_code;
    expected_write_t ew;
    r = requests[txid];
    key = longint'(r.line);
    bank = bank_of_set(r.line[10:0]);
    present = shadow.exists(key) && shadow[key].valid != 0;
    if (present)
      s = shadow[key];
    case (r.op)
      OP_READ:     begin hit_code = RSP_READ_DATA; miss_code = RSP_READ_MISS; end
      OP_WRITE:    begin hit_code = RSP_WRITE_ACK; miss_code = RSP_WRITE_MISS; end
      OP_SETSTATE: begin hit_code = RSP_STATE_ACK; miss_code = RSP_STATE_MISS; end
      default:     begin hit_code = RSP_HIT; miss_code = RSP_MISS; end
    endcase
    if (r.op == OP_WRITE && pending_ids.exists(key) && pending_ids[key].size() > 0)
      void'(pending_ids[key].pop_front());
    requests[txid].resolved = 1;
    requests[txid].mask_way = 0;
    requests[txid].mask_state = 0;
    requests[txid].mask_dirty = 0;
    requests[txid].mask_tag = 0;
    requests[txid].rsp_way = 0;
    requests[txid].rsp_state = 0;
    requests[txid].rsp_dirty = 0;
    requests[txid].rsp_tag = 0;

    // A line that may have been dropped can answer either way
    if (!present || (s.valid == 2 && got_code == miss_code)) begin
      requests[txid].code = miss_code;
      if (present) begin
        shadow[key].valid = 0;
      end
      if (r.op == OP_LOOKUP) begin
        requests[txid].mask_way = 1;
        requests[txid].mask_state = 1;
        requests[txid].mask_dirty = 1;
        requests[txid].mask_tag = 1;
      end
      return;
    end
    requests[txid].code = hit_code;
    requests[txid].rsp_way = s.way;
    if (s.valid == 2)
      shadow[key].valid = 1;
    // A request sampled soon after the line's writeback may have been tag-checked while the writeback was queued
    case (r.op)
      OP_LOOKUP: begin
        requests[txid].rsp_state = s.state;
        requests[txid].rsp_dirty = s.dirty == 1;
        requests[txid].mask_dirty = s.dirty == 2 || (s.dirty == 0 && r.sample_cycle < s.clean_cycle + WRITEBACK_SKEW);
      end
      OP_READ: begin
        requests[txid].rsp_state = s.state;
        requests[txid].rsp_dirty = s.dirty == 1;
        requests[txid].mask_dirty = s.dirty == 2 || (s.dirty == 0 && r.sample_cycle < s.clean_cycle + WRITEBACK_SKEW);
        requests[txid].data_id = s.data_id;
        shadow[key].restore_cycle = cycle;
        shadow[key].drop_cycle = drop_after(s.dirty);
        shadow[key].drop_refreshes = shadow_m;
      end
      OP_WRITE: begin
        requests[txid].rsp_state = s.state;
        shadow[key].dirty = 1;
        shadow[key].prev_id = s.data_id;
        shadow[key].data_id = r.data_id;
        shadow[key].write_cycle = cycle;
        shadow[key].restore_cycle = cycle;
        shadow[key].drop_cycle = drop_after(1);
        shadow[key].drop_refreshes = shadow_m;
        ew.local_set = local_of_set(r.line[10:0]);
        ew.way = s.way;
        ew.data_id = r.data_id;
        ew.step = r.step;
        expected_writes[bank].push_back(ew);
      end
      OP_SETSTATE: begin
        requests[txid].rsp_state = r.state;
        shadow[key].state = r.state;
        if (r.state == 2'd0) begin
          if (s.dirty != 0)
            orphan_ids[key].push_back(s.data_id);
          shadow[key].valid = 0;
          shadow[key].dirty = 0;
        end
      end
      default: ;
    endcase
  endfunction

  // A sub-bank answers in request order; only a READ_DATA may come after the answers of later requests
  function automatic void check_order(input int bank, input int txid, input logic [3:0] code);
    int  position;
    int  earlier;
    bit  may_wait;
    position = -1;
    foreach (bank_order[bank][i])
      if (position < 0 && bank_order[bank][i] == txid)
        position = i;
    if (position < 0)
      return;
    if (code != RSP_READ_DATA) begin
      for (int i = 0; i < position; i++) begin
        earlier = bank_order[bank][i];
        may_wait = requests[earlier].op == OP_READ &&
                   (requests[earlier].shadow ? !requests[earlier].resolved || requests[earlier].code == RSP_READ_DATA
                                             : requests[earlier].code == RSP_READ_DATA);
        if (requests[earlier].busy && !requests[earlier].answered && !may_wait)
          fail($sformatf("cycle %0d: sub-bank %0d answered txid %0d (%s) before the older txid %0d (%s)", cycle,
                         bank, txid, code_name(code), earlier, op_name(requests[earlier].op)));
      end
    end
    requests[txid].answered = 1;
    while (bank_order[bank].size() > 0 && (!requests[bank_order[bank][0]].busy || requests[bank_order[bank][0]].answered))
      void'(bank_order[bank].pop_front());
  endfunction

  // One-miss rule of the mesh: a MISS holds its way until a FILL_ACK or CANCEL_ACK of that way frees it, and no line
  // has two such misses. A sub-bank answers in request order, so the answers arrive in the order in which they act.
  function automatic void track_misses(input int txid, input logic [47:0] flit);
    logic [39:0] line;
    longint      key;
    int          slot;
    line = requests[txid].line;
    key = longint'(line);
    slot = row_of(bank_of_set(line[10:0]), local_of_set(line[10:0]), flit[34:32]);
    if (requests[txid].op == OP_LOOKUP && flit[47:44] == RSP_MISS) begin
      if (misses_open.exists(key) && misses_open[key] > 0)
        fail($sformatf("cycle %0d: one-miss rule: second MISS of line %h (txid %0d, way %0d) while the first holds its reservation",
                       cycle, line, txid, flit[34:32]));
      if (miss_lines.exists(slot))
        misses_open[longint'(miss_lines[slot])]--;
      miss_lines[slot] = line;
      misses_open[key] = misses_open.exists(key) ? misses_open[key] + 1 : 1;
    end
    if ((requests[txid].op == OP_FILL && flit[47:44] == RSP_FILL_ACK) ||
        (requests[txid].op == OP_CANCEL && flit[47:44] == RSP_CANCEL_ACK)) begin
      if (miss_lines.exists(slot)) begin
        misses_open[longint'(miss_lines[slot])]--;
        miss_lines.delete(slot);
      end
    end
  endfunction

  // Response monitor
  function automatic void take_response(input logic [47:0] flit);
    int     txid;
    int     bank;
    txid = flit[43:35];
    responses++;
    if (!requests[txid].busy || requests[txid].answered) begin
      fail($sformatf("cycle %0d: response %s for txid %0d, which has no request outstanding (flit %h)",
                     cycle, code_name(flit[47:44]), txid, flit));
      return;
    end
    requests[txid].answered = 1;
    requests[txid].response = flit;
    if (requests[txid].sample_cycle >= 0)
      latency_last = int'(cycle - requests[txid].sample_cycle);
    bank = bank_of_set(requests[txid].line[10:0]);
    track_misses(txid, flit);
    check_order(bank, txid, flit[47:44]);
    if (requests[txid].probe) begin
      probes[bank]++;
      if (latency_last > latency_max_bank[bank])
        latency_max_bank[bank] = latency_last;
      if (latency_last != LOOKUP_LATENCY)
        fail($sformatf("cycle %0d: step %0d: uncontended %s of sub-bank %0d answered after %0d cycles, expected %0d",
                       cycle, requests[txid].step, op_name(requests[txid].op), bank, latency_last, LOOKUP_LATENCY));
    end
    if (!requests[txid].shadow)
      finish_vector(txid);
    else if (requests[txid].resolved)
      finish_shadow(txid);
    else
      shadow_resolve(bank);
  endfunction

  // Writeback announcement monitor
  function automatic void take_writeback(input logic [79:0] flit);
    logic [39:0] line;
    if (flit[79:76] != 4'd1 || flit[29:0] != '0)
      fail($sformatf("cycle %0d: memreq flit %h has a bad opcode or reserved bits", cycle, flit));
    line = flit[69:30];
    writebacks[bank_of_set(line[10:0])]++;
    void'(open_claim(CLAIM_KIND_WRITEBACK, flit[75:70], line, -1, -1, 0, 0));
  endfunction

  // Match claims with read commands and check their data
  function automatic void settle_claims();
    int          found;
    claim_t      c;
    array_read_t read;
    longint      key;
    logic [511:0] got;
    int          ids[$];
    foreach (claims[k]) begin
      c = claims[k];
      if (c.entry < 0) begin
        found = -1;
        foreach (entries[i]) begin
          if (found < 0 && !entries[i].claimed && entries[i].read.index % 64 == c.seq)
            found = i;
        end
        if (found < 0) begin
          if (cycle - c.made > 64)
            fail($sformatf("cycle %0d: line with sequence number %0d announced but never read from the array",
                           cycle, c.seq));
          else
            continue;
          ids.push_back(k);
          continue;
        end
        entries[found].claimed = 1;
        claims[k].entry = found;
        c.entry = found;
        read = entries[found].read;
        if (read.bank != c.bank || read.local_set != c.local_set || (c.way >= 0 && read.way != c.way))
          fail($sformatf("cycle %0d: sequence number %0d announced for bank %0d set %0d way %0d, but the array read bank %0d set %0d way %0d",
                         cycle, c.seq, c.bank, c.local_set, c.way, read.bank, read.local_set, read.way));
      end
      read = entries[c.entry].read;
      if (c.kind == CLAIM_KIND_READ && c.id_known && !c.checked) begin
        claims[k].checked = 1;
        c.checked = 1;
        if (true_data(read) != line_data(c.data_id))
          fail($sformatf("cycle %0d: READ txid %0d line %h read data of another version (expected data id %0d)",
                         cycle, c.txid, c.line, c.data_id));
      end
      if (c.kind == CLAIM_KIND_WRITEBACK && !c.checked) begin
        claims[k].checked = 1;
        c.checked = 1;
        shadow_writeback(c, read);
      end
      if (c.checked && entries[c.entry].have_line) begin
        if (c.kind == CLAIM_KIND_WRITEBACK) begin
          key = longint'(c.line);
          memory[key] = entries[c.entry].line_out;
        end
        entries.delete(c.entry);
        ids.push_back(k);
      end
    end
    foreach (ids[i])
      claims.delete(ids[i]);
  endfunction

  // Writeback against the shadow model
  function automatic void shadow_writeback(input claim_t c, input array_read_t read);
    longint  key;
    shadow_t s;
    logic [511:0] data;
    bit      pending;
    int unsigned version;
    bit      matched;
    if (!shadow_writebacks)
      return;
    key = longint'(c.line);
    data = true_data(read);

    // A writeback that was queued when SETSTATE I dropped its dirty line still leaves
    if (orphan_ids.exists(key))
      foreach (orphan_ids[key][i])
        if (data == line_data(orphan_ids[key][i])) begin
          orphan_ids[key].delete(i);
          return;
        end

    if (!shadow.exists(key) || shadow[key].valid == 0) begin
      fail($sformatf("cycle %0d: writeback of line %h, which the slice does not hold", cycle, c.line));
      return;
    end
    s = shadow[key];
    if (s.way != read.way)
      fail($sformatf("cycle %0d: writeback of line %h read way %0d, the line is in way %0d", cycle, c.line,
                     read.way, s.way));
    if (s.dirty == 0)
      fail($sformatf("cycle %0d: writeback of clean line %h", cycle, c.line));
    // The data is the newest version whose tag check came before the decision
    matched = 1;
    if (data == line_data(s.data_id)) begin
      version = s.data_id;
      shadow[key].dirty = (pending_ids.exists(key) && pending_ids[key].size() > 0) ? 2 : 0;
    end else if (data == line_data(s.prev_id) && cycle - s.write_cycle < 2000) begin
      version = s.prev_id;
      shadow[key].dirty = 1;
    end else begin
      pending = 0;
      if (pending_ids.exists(key))
        foreach (pending_ids[key][i])
          if (data == line_data(pending_ids[key][i])) begin
            pending = 1;
            version = pending_ids[key][i];
          end
      if (pending) begin
        shadow[key].dirty = 2;
      end else begin
        matched = 0;
        fail($sformatf("cycle %0d: writeback of line %h carries data of no recent version", cycle, c.line));
      end
    end

    // A restore stamps the line with the current phase and a count of n or 7, so the earliest pass that can write
    // the new version back is the pass of that phase in the next interval, at least 3P after the request
    if (matched && version_sampled.exists(version) && cycle - version_sampled[version] < 3 * longint'(shadow_p_min))
      fail($sformatf("cycle %0d: writeback of line %h carries the data of a request sampled %0d cycles earlier, written after the writeback was decided",
                     cycle, c.line, cycle - version_sampled[version]));
    shadow[key].restore_cycle = cycle;
    shadow[key].drop_cycle = drop_after(0);
    shadow[key].drop_refreshes = shadow_m;
    shadow[key].clean_cycle = c.made;
  endfunction

  // Every line read from the array must have been announced and sent
  function automatic void check_quiet(input string where);
    if (claims.size() > 0)
      fail($sformatf("%s: %0d announcements without their line", where, claims.size()));
    if (entries.size() > 0)
      fail($sformatf("%s: %0d array reads never announced or never sent on mdout", where, entries.size()));
    if (outstanding > 0)
      fail($sformatf("%s: %0d requests without a response", where, outstanding));
    for (int b = 0; b < 4; b++)
      if (order[b].size() > 0)
        fail($sformatf("%s: %0d shadow requests of bank %0d unresolved", where, order[b].size(), b));
  endfunction

  always @(posedge core_clk) begin
    array_read_t read;
    entry_t      entry;
    logic [511:0] line;
    int          count;

    if (rst_n) begin
      // Request sample times
      if (mreq_valid && requests[mreq_flit[75:67]].busy) begin
        requests[mreq_flit[75:67]].sample_cycle = cycle;
        if (requests[mreq_flit[75:67]].op inside {OP_WRITE, OP_FILL})
          version_sampled[requests[mreq_flit[75:67]].data_id] = cycle;
      end

      // Array reads, in issue order
      while (array_reads.size() > 0) begin
        read = array_reads.pop_front();
        entry.read = read;
        entry.claimed = 0;
        entry.have_line = 0;
        entries[read.index] = entry;
        for (int w = 0; w < 8; w++) begin
          count = $countones(read.errors[72*w +: 72]);
          if (count == 1)
            ecc_corrected++;
          else if (count == 2)
            ecc_uncorrectable++;
        end
      end

      if (mrsp_valid)
        take_response(mrsp_flit);
      if (memreq_valid)
        take_writeback(memreq_flit);

      // Lines on mdout, in sequence order
      if (mdout_valid) begin
        if (!have_first_beat) begin
          first_beat = mdout_flit;
          have_first_beat = 1;
        end else begin
          have_first_beat = 0;
          line = {mdout_flit, first_beat};
          if (!entries.exists(lines_out)) begin
            fail($sformatf("cycle %0d: line %0d on mdout has no array read", cycle, lines_out));
          end else begin
            entries[lines_out].have_line = 1;
            entries[lines_out].line_out = line;
            if (line != decoded(entries[lines_out].read))
              fail($sformatf("cycle %0d: line %0d on mdout (bank %0d set %0d way %0d) differs from the decoded array data",
                             cycle, lines_out, entries[lines_out].read.bank, entries[lines_out].read.local_set,
                             entries[lines_out].read.way));
          end
          lines_out++;
        end
      end

      settle_claims();
    end
  end

endmodule
