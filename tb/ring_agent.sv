// Register ring driver and monitor
module ring_agent
  import llc_tb_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [46:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [46:0] ring_out_data
);

  localparam int NODES = 6;

  typedef struct {
    logic [46:0] frame;
    int          id;
    longint      sent_edge;
    bit          check_data;
    logic [15:0] expect_data;
    int          core_state_sent;
  } frame_t;

  // Register model of the ring side
  logic [15:0] phase_len;
  logic [15:0] n_dirty;
  logic [15:0] m_clean;
  logic [15:0] inject [NODES];

  // Core state for the refusal rule: 0 running, 1 in reset, 2 either
  int          core_state;

  // Traffic state
  frame_t      to_send[$];
  frame_t      in_flight[$];
  logic [46:0] results [int];
  realtime     left_at [int];
  realtime     left_time;
  int          next_id;
  longint      ring_edge;
  longint      release_edge;
  int          low_edges;

  initial begin
    ring_in_valid = 0;
    ring_in_data = '0;
    core_state = 1;
    next_id = 0;
    ring_edge = 0;
    release_edge = -1000;
    low_edges = 0;
    reset_registers();
  end

  function automatic void reset_registers();
    phase_len = 16'd6000;
    n_dirty = 16'd2;
    m_clean = 16'd1;
    for (int k = 0; k < NODES; k++)
      inject[k] = 16'd0;
  endfunction

  // Queue a frame; the result appears in results[id]
  function automatic int post(input logic [1:0] op, input logic [2:0] hop, input logic [7:0] addr,
                              input logic [15:0] wdata, input logic [15:0] rdata,
                              input bit check_data, input logic [15:0] expect_data);
    frame_t item;
    item.frame = make_frame(op, hop, addr, wdata, rdata);
    item.id = next_id;
    item.check_data = check_data;
    item.expect_data = expect_data;
    next_id++;
    to_send.push_back(item);
    return item.id;
  endfunction

  // Queue a raw frame, for the pass-through cases
  function automatic int post_frame(input logic [46:0] frame);
    frame_t item;
    item.frame = frame;
    item.id = next_id;
    item.check_data = 0;
    item.expect_data = '0;
    next_id++;
    to_send.push_back(item);
    return item.id;
  endfunction

  // Wait for a frame to come back
  task automatic wait_result(input int id, output logic [46:0] frame);
    int guard;
    guard = 0;
    while (!results.exists(id)) begin
      @(posedge ring_clk);
      guard++;
      if (guard > 200) begin
        fail($sformatf("ring frame %0d never came back", id));
        frame = '0;
        left_time = $realtime;
        return;
      end
    end
    frame = results[id];
    results.delete(id);
    left_time = left_at[id];
    left_at.delete(id);
  endtask

  task automatic read(input int hop, input logic [7:0] addr, output logic [15:0] value, output bit error);
    logic [46:0] frame;
    int id;
    id = post(2'd1, 3'(hop), addr, 16'(16'h5A5A + hop), 16'hA5A5, 0, '0);
    wait_result(id, frame);
    value = frame[17:2];
    error = frame[0];
  endtask

  // Read and compare with an expected value
  task automatic expect_read(input int hop, input logic [7:0] addr, input logic [15:0] expected,
                             input string what);
    logic [46:0] frame;
    int id;
    id = post(2'd1, 3'(hop), addr, 16'h0, 16'h0, 1, expected);
    wait_result(id, frame);
  endtask

  task automatic write(input int hop, input logic [7:0] addr, input logic [15:0] value, output bit error);
    logic [46:0] frame;
    int id;
    id = post(2'd2, 3'(hop), addr, value, 16'(16'h3C3C ^ value), 0, '0);
    wait_result(id, frame);
    error = frame[0];
  endtask

  // Expected answer of a node, from the register model
  function automatic void expected_answer(input logic [46:0] sent, output bit error,
                                          output logic [15:0] rdata, output bit known_data);
    logic [1:0]  op;
    int          node;
    logic [7:0]  addr;
    logic [15:0] value;
    op = sent[46:45];
    node = sent[44:42];
    addr = sent[41:34];
    value = sent[33:18];
    error = 0;
    rdata = sent[17:2];
    known_data = 1;
    if (addr == REG_ID) begin
      if (op == 2'd2)
        error = 1;
      else
        rdata = (node == HOP_TOP) ? 16'h7100 : (node == HOP_DATA) ? 16'h7300 : 16'h7200;
    end else if (node == HOP_TOP) begin
      case (addr)
        REG_PHASE_LEN: begin
          if (op == 2'd2) error = value < 16'(PHASE_LEN_MIN) || value > 16'(PHASE_LEN_MAX);
          else rdata = phase_len;
        end
        REG_N_DIRTY: begin
          if (op == 2'd2) error = value > 16'd6;
          else rdata = n_dirty;
        end
        REG_M_CLEAN: begin
          if (op == 2'd2) error = value > 16'd6;
          else rdata = m_clean;
        end
        REG_PHASE, REG_REQUESTS: begin
          if (op == 2'd2) error = 1;
          else known_data = 0;
        end
        default: error = 1;
      endcase
    end else if (node == HOP_DATA) begin
      case (addr)
        REG_INJECT: begin
          if (op == 2'd2) error = value > 16'd2;
          else rdata = inject[node];
        end
        REG_ECC_CORR, REG_ECC_UNCORR, REG_THROTTLED: begin
          if (op == 2'd2) error = 1;
          else known_data = 0;
        end
        default: error = 1;
      endcase
    end else begin
      case (addr)
        REG_INJECT: begin
          if (op == 2'd2) error = value > 16'd1;
          else rdata = inject[node];
        end
        REG_LOOKUPS, REG_HITS, REG_RETRIES, REG_REFRESHES, REG_WRITEBACKS, REG_DROPS,
        REG_PARITY, REG_PASSES: begin
          if (op == 2'd2) error = 1;
          else known_data = 0;
        end
        default: error = 1;
      endcase
    end
  endfunction

  // Apply an accepted write to the model
  function automatic void apply_write(input logic [46:0] sent);
    int          node;
    logic [7:0]  addr;
    logic [15:0] value;
    node = sent[44:42];
    addr = sent[41:34];
    value = sent[33:18];
    if (node == HOP_TOP && addr == REG_PHASE_LEN)
      phase_len = value;
    if (node == HOP_TOP && addr == REG_N_DIRTY)
      n_dirty = value;
    if (node == HOP_TOP && addr == REG_M_CLEAN)
      m_clean = value;
    if (node != HOP_TOP && addr == REG_INJECT)
      inject[node] = value;
  endfunction

  // Check one frame that left the ring
  function automatic void check_frame(input frame_t item, input logic [46:0] got);
    logic [46:0] sent;
    bit          expect_error;
    bit          known_data;
    logic [15:0] expect_data;
    bit          answered;
    int          state;
    sent = item.frame;
    answered = (sent[46:45] == 2'd1 || sent[46:45] == 2'd2) && !sent[1] && sent[44:42] < NODES;
    if (ring_edge - item.sent_edge != RING_LATENCY)
      fail($sformatf("ring frame %0d left %0d ring cycles after it entered, expected %0d",
                     item.id, ring_edge - item.sent_edge, RING_LATENCY));
    if (!answered) begin
      // Unanswered frames keep every field but the hop count
      if (got[46:45] != sent[46:45] || got[41:0] != sent[41:0])
        fail($sformatf("ring frame %0d passed unanswered but changed: sent %h got %h", item.id, sent, got));
      if (!sent[1] && (sent[46:45] == 2'd1 || sent[46:45] == 2'd2) && got[44:42] != 3'(sent[44:42] - NODES))
        fail($sformatf("ring frame %0d left with hop %0d, sent with %0d", item.id, got[44:42], sent[44:42]));
      if (sent[1] && got[44:42] != sent[44:42])
        fail($sformatf("ring frame %0d with done set changed its hop", item.id));
      return;
    end
    expected_answer(sent, expect_error, expect_data, known_data);
    if (item.check_data) begin
      known_data = 1;
      expect_data = item.expect_data;
    end
    state = (item.core_state_sent == core_state) ? core_state : 2;
    if (!got[1] || got[46:45] != sent[46:45] || got[41:18] != sent[41:18] || got[44:42] != 3'd0)
      fail($sformatf("ring frame %0d not answered: sent %h got %h", item.id, sent, got));
    if (state == 1 && !got[0])
      fail($sformatf("ring frame %0d answered without error while the core is in reset", item.id));
    if (state != 1 && got[0] != expect_error && !(state == 2 && got[0]))
      fail($sformatf("ring frame %0d (op %0d hop %0d addr %h data %0d): error flag %0d, expected %0d",
                     item.id, sent[46:45], sent[44:42], sent[41:34], sent[33:18], got[0], expect_error));
    if (!got[0] && sent[46:45] == 2'd1 && known_data && got[17:2] != expect_data)
      fail($sformatf("ring read hop %0d addr %h returned %0d, expected %0d",
                     sent[44:42], sent[41:34], got[17:2], expect_data));
    if (!got[0] && sent[46:45] == 2'd2 && got[17:2] != sent[17:2])
      fail($sformatf("ring write hop %0d addr %h changed rdata", sent[44:42], sent[41:34]));
    if (!got[0] && sent[46:45] == 2'd2)
      apply_write(sent);
  endfunction

  always @(posedge ring_clk) begin
    frame_t item;
    ring_edge++;

    if (!ring_rst_n) begin
      // Frames in flight are lost and the registers return to their reset values
      low_edges++;
      if (ring_out_valid && low_edges > 4)
        fail($sformatf("ring edge %0d: ring_out_valid while ring_rst_n is low", ring_edge));
      in_flight.delete();
      reset_registers();
      release_edge = -1;
      ring_in_valid <= 1'b0;
    end else begin
      if (release_edge < 0) begin
        release_edge = ring_edge;
        low_edges = 0;
      end

      // Check a leaving frame
      if (ring_out_valid) begin
        if (in_flight.size() == 0) begin
          fail($sformatf("ring edge %0d: unexpected frame %h", ring_edge, ring_out_data));
        end else begin
          item = in_flight.pop_front();
          check_frame(item, ring_out_data);
          results[item.id] = ring_out_data;
          left_at[item.id] = $realtime;
        end
      end

      // Send the next frame once the first permitted edge has come
      if (to_send.size() > 0 && ring_edge + 1 - release_edge >= RING_FIRST_FRAME) begin
        item = to_send.pop_front();
        item.sent_edge = ring_edge + 1;
        item.core_state_sent = core_state;
        in_flight.push_back(item);
        ring_in_valid <= 1'b1;
        ring_in_data <= item.frame;
      end else begin
        ring_in_valid <= 1'b0;
        ring_in_data <= {$urandom, $urandom};
      end
    end
  end

endmodule
