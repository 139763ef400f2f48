// Request FIFO and dispatch
module request_queue
  import llc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  mreq_valid,
  input  logic [REQ_FLIT_W-1:0] mreq_flit,
  output logic                  mreq_credit,

  input  logic [BANKS-1:0]      init_done,
  input  logic [BANKS-1:0]      req_credit,
  input  logic                  line_valid,
  input  logic [BUFFER_W-1:0]   line_buffer,
  input  logic                  slot_free,
  output logic                  slot_reserve,

  output logic [BANKS-1:0]      req_valid,
  output logic [3:0]            req_op,
  output logic [TXID_W-1:0]     req_txid,
  output logic [LSET_W-1:0]     req_set,
  output logic [TAG_W-1:0]      req_tag,
  output logic [WAY_W-1:0]      req_way,
  output logic [1:0]            req_state,
  output logic                  req_dirty,
  output logic [BUFFER_W-1:0]   req_buffer,

  output logic [15:0]           request_count
);

  typedef struct packed {
    logic [3:0]        op;
    logic [TXID_W-1:0] txid;
    logic [TAG_W-1:0]  tag;
    logic [1:0]        bank;
    logic [LSET_W-1:0] set;
    logic [WAY_W-1:0]  way;
    logic [1:0]        state;
    logic              dirty;
  } request_t;

  localparam int STORE_DEPTH = REQ_FIFO_DEPTH - 1;
  localparam int STORE_PTR_W = $clog2(STORE_DEPTH);
  localparam int LINE_DEPTH = 32;
  localparam int LINE_PTR_W = 5;
  localparam int CREDIT_W = $clog2(REQ_FIFO_DEPTH + 1);
  localparam int BANK_CREDIT_W = 4;

  logic                     mreq_open;
  logic                     port_valid;
  logic [3:0]               port_op;
  logic [TXID_W-1:0]        port_txid;
  logic [LINE_W-1:0]        port_line;
  logic [WAY_W-1:0]         port_way;
  logic [1:0]               port_state;
  logic                     port_dirty;
  request_t                 port_request;

  logic                     head_valid;
  request_t                 head_request;
  logic                     store_empty;
  logic [STORE_PTR_W-1:0]   store_read;
  logic [STORE_PTR_W-1:0]   store_write;
  logic [STORE_PTR_W:0]     store_count;
  logic                     store_push;
  logic                     store_pop;
  logic [STORE_DEPTH-1:0]   store_clk;
  request_t [STORE_DEPTH-1:0] store_data;

  request_t                 next_request;
  logic                     next_valid;
  logic [BANKS-1:0]         bank_select;
  logic                     needs_line;
  logic                     dispatch;

  logic [BANKS-1:0][BANK_CREDIT_W-1:0] bank_credits;
  logic [BANKS-1:0]         bank_ready;

  logic [LINE_DEPTH-1:0][BUFFER_W-1:0] line_data;
  logic [LINE_PTR_W-1:0]    line_read;
  logic [LINE_PTR_W-1:0]    line_write;
  logic [LINE_PTR_W:0]      line_count;
  logic [LINE_PTR_W:0]      line_count_next;
  logic                     line_ready;
  logic                     line_pop;

  logic                     init_seen;
  logic                     init_load;
  logic [CREDIT_W-1:0]      credits_owed;
  logic [CREDIT_W-1:0]      credits_owed_next;
  logic                     unused;

  // Register the mesh request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_op <= '0;
      port_txid <= '0;
      port_line <= '0;
      port_way <= '0;
      port_state <= '0;
      port_dirty <= 1'b0;
    end else begin
      port_valid <= mreq_valid & mreq_open;
      if (mreq_valid && mreq_open) begin
        port_op <= mreq_flit[79:76];
        port_txid <= mreq_flit[75:67];
        port_line <= mreq_flit[66:27];
        port_way <= mreq_flit[26:24];
        port_state <= mreq_flit[23:22];
        port_dirty <= mreq_flit[21];
      end
    end
  end

  // Hash the set onto a sub-bank
  always_comb begin
    port_request.op = port_op;
    port_request.txid = port_txid;
    port_request.tag = port_line[39:11];
    port_request.bank = port_line[1:0] ^ port_line[10:9];
    port_request.set = port_line[10:2];
    port_request.way = port_way;
    port_request.state = port_state;
    port_request.dirty = port_dirty;
  end

  // Pick the head, bypassing an empty FIFO
  always_comb begin
    if (head_valid) begin
      next_valid = 1'b1;
      next_request = head_request;
    end else begin
      next_valid = port_valid;
      next_request = port_request;
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_select[b] = next_request.bank == 2'(b);
    end
  end

  assign needs_line = (next_request.op == OP_WRITE) | (next_request.op == OP_FILL);

  // Dispatch on a bank credit, a merge slot and, for data, a line
  assign dispatch = next_valid & |(bank_select & bank_ready) & slot_free & (~needs_line | line_ready);

  assign req_valid = bank_select & {BANKS{dispatch}};
  assign req_op = next_request.op;
  assign req_txid = next_request.txid;
  assign req_set = next_request.set;
  assign req_tag = next_request.tag;
  assign req_way = next_request.way;
  assign req_state = next_request.state;
  assign req_dirty = next_request.dirty;
  assign req_buffer = line_data[line_read];
  assign slot_reserve = dispatch;

  // Move the head and the store
  assign store_empty = store_count == '0;
  assign store_pop = head_valid & dispatch & ~store_empty;
  assign store_push = port_valid & head_valid & ~(dispatch & store_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_request <= '0;
    end else if (head_valid) begin
      if (dispatch) begin
        if (!store_empty) begin
          head_request <= store_data[store_read];
        end else begin
          head_valid <= port_valid;
          head_request <= port_request;
        end
      end
    end else if (port_valid && !dispatch) begin
      head_valid <= 1'b1;
      head_request <= port_request;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_read <= '0;
      store_write <= '0;
      store_count <= '0;
    end else begin
      if (store_pop) begin
        store_read <= (store_read == STORE_PTR_W'(STORE_DEPTH - 1)) ? '0 : store_read + 1'b1;
      end
      if (store_push) begin
        store_write <= (store_write == STORE_PTR_W'(STORE_DEPTH - 1)) ? '0 : store_write + 1'b1;
      end
      store_count <= store_count + (STORE_PTR_W + 1)'(store_push) - (STORE_PTR_W + 1)'(store_pop);
    end
  end

  // Write store entries through their own clock gates
  for (genvar e = 0; e < STORE_DEPTH; e++) begin : g_store
    clock_gate u_gate (
      .clk    (clk),
      .rst_n  (1'b1),
      .enable (store_push && store_write == STORE_PTR_W'(e)),
      .scan_en(scan_en),
      .gclk   (store_clk[e])
    );

    request_t stored;

    always_ff @(posedge store_clk[e]) begin
      stored <= port_request;
    end

    assign store_data[e] = stored;
  end

  // Count the request credits of each sub-bank
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [BANK_CREDIT_W-1:0] credits_next;

    assign credits_next = bank_credits[b] + BANK_CREDIT_W'(req_credit[b]) - BANK_CREDIT_W'(req_valid[b]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_credits[b] <= '0;
        bank_ready[b] <= 1'b0;
      end else begin
        bank_credits[b] <= credits_next;
        bank_ready[b] <= credits_next != '0;
      end
    end
  end

  // Queue the incoming line buffers
  assign line_pop = dispatch & needs_line;
  assign line_count_next = line_count + (LINE_PTR_W + 1)'(line_valid) - (LINE_PTR_W + 1)'(line_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_read <= '0;
      line_write <= '0;
      line_count <= '0;
      line_ready <= 1'b0;
    end else begin
      if (line_pop) begin
        line_read <= line_read + 1'b1;
      end
      if (line_valid) begin
        line_write <= line_write + 1'b1;
      end
      line_count <= line_count_next;
      line_ready <= line_count_next != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_data <= '0;
    end else if (line_valid) begin
      line_data[line_write] <= line_buffer;
    end
  end

  // Return mreq credits, eight once the sub-banks are ready
  assign init_load = ~init_seen & (&init_done);
  assign credits_owed_next = credits_owed
                           + (init_load ? CREDIT_W'(REQ_FIFO_DEPTH) : '0)
                           + CREDIT_W'(dispatch)
                           - CREDIT_W'(credits_owed != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_seen <= 1'b0;
      credits_owed <= '0;
      mreq_credit <= 1'b0;
      mreq_open <= 1'b0;
    end else begin
      if (init_load) begin
        init_seen <= 1'b1;
      end
      credits_owed <= credits_owed_next;
      mreq_credit <= credits_owed != '0;
      if (credits_owed != '0) begin
        mreq_open <= 1'b1;
      end
    end
  end

  // Count the requests taken from mreq
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_count <= '0;
    end else if (port_valid) begin
      request_count <= request_count + 16'd1;
    end
  end

  assign unused = &{1'b0, mreq_flit[20:0]};

endmodule
