// Data-path partition
module data_path
  import llc_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      rst_n,
  input  logic                      ring_clk,
  input  logic                      ring_in_rst_n,
  input  logic                      ring_in_valid,
  input  logic [RING_W-1:0]         ring_in_data,
  output logic                      ring_out_rst_n,
  output logic                      ring_out_valid,
  output logic [RING_W-1:0]         ring_out_data,
  input  logic                      scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]    scan_out,

  output logic [31:0]               da_cmd,
  output logic [CODED_LINE_W-1:0]   da_wdata,
  input  logic [CODED_LINE_W-1:0]   da_rdata,
  input  logic                      da_rvalid,
  input  logic                      da_phase,

  input  logic                      mdin_valid,
  input  logic [BEAT_W-1:0]         mdin_flit,
  output logic                      mdin_credit,
  output logic                      mdout_valid,
  output logic [BEAT_W-1:0]         mdout_flit,
  input  logic                      mdout_credit,
  output logic                      memreq_valid,
  output logic [MEMREQ_FLIT_W-1:0]  memreq_flit,
  input  logic                      memreq_credit,

  output logic                      line_valid,
  output logic [BUFFER_W-1:0]       line_buffer,
  output logic                      rdrsp_valid,
  output logic [RSP_FLIT_W-1:0]     rdrsp_flit,

  input  logic [BANKS-1:0]          dmd_valid,
  input  logic [2*BANKS-1:0]        dmd_op,
  input  logic [LSET_W*BANKS-1:0]   dmd_set,
  input  logic [WAY_W*BANKS-1:0]    dmd_way,
  input  logic [BUFFER_W*BANKS-1:0] dmd_buffer,
  input  logic [TXID_W*BANKS-1:0]   dmd_txid,
  input  logic [2*BANKS-1:0]        dmd_state,
  input  logic [BANKS-1:0]          dmd_dirty,
  input  logic [BANKS-1:0]          swp_valid,
  input  logic [BANKS-1:0]          swp_op,
  input  logic [LSET_W*BANKS-1:0]   swp_set,
  input  logic [WAY_W*BANKS-1:0]    swp_way,
  input  logic [TAG_W*BANKS-1:0]    swp_tag,
  input  logic [BANKS-1:0]          swp_urgent,
  output logic [BANKS-1:0]          dmd_done,
  output logic [BANKS-1:0]          swp_done,
  output logic [BANKS-1:0]          wb_ticket
);

  localparam int WORDS = LINE_BITS / 64;
  localparam int STAT_REGS = 3;

  logic                      reset_n;

  logic [CODED_LINE_W-1:0]   da_rdata_q;
  logic                      da_rvalid_q;
  logic                      da_phase_q;
  logic [BANKS-1:0]          dmd_valid_q;
  logic [2*BANKS-1:0]        dmd_op_q;
  logic [LSET_W*BANKS-1:0]   dmd_set_q;
  logic [WAY_W*BANKS-1:0]    dmd_way_q;
  logic [BUFFER_W*BANKS-1:0] dmd_buffer_q;
  logic [TXID_W*BANKS-1:0]   dmd_txid_q;
  logic [2*BANKS-1:0]        dmd_state_q;
  logic [BANKS-1:0]          dmd_dirty_q;
  logic [BANKS-1:0]          swp_valid_q;
  logic [BANKS-1:0]          swp_op_q;
  logic [LSET_W*BANKS-1:0]   swp_set_q;
  logic [WAY_W*BANKS-1:0]    swp_way_q;
  logic [TAG_W*BANKS-1:0]    swp_tag_q;
  logic [BANKS-1:0]          swp_urgent_q;
  logic                      mdout_credit_q;
  logic                      memreq_credit_q;

  logic [BANKS-1:0]          writeback_arrived;
  logic [BANKS-1:0]          writeback_issued;
  logic [BANKS-1:0]          demand_valid;
  logic [BANKS-1:0]          demand_ready;
  logic [2*BANKS-1:0]        demand_op;
  logic [LSET_W*BANKS-1:0]   demand_set;
  logic [WAY_W*BANKS-1:0]    demand_way;
  logic [BUFFER_W*BANKS-1:0] demand_buffer;
  logic [TXID_W*BANKS-1:0]   demand_txid;
  logic [2*BANKS-1:0]        demand_state;
  logic [BANKS-1:0]          demand_dirty;
  logic [BANKS-1:0]          demand_grant;
  logic [BANKS-1:0]          demand_drop;
  logic [BANKS-1:0]          demand_pop;
  logic [BANKS-1:0]          sweep_valid;
  logic [BANKS-1:0]          sweep_op;
  logic [LSET_W*BANKS-1:0]   sweep_set;
  logic [WAY_W*BANKS-1:0]    sweep_way;
  logic [TAG_W*BANKS-1:0]    sweep_tag;
  logic [BANKS-1:0]          sweep_grant;

  logic                      buffer_free;
  logic                      beat_credit;
  logic                      two_credits;
  logic                      read_issued;
  logic                      line_issued;
  logic                      line_writeback;
  logic [SEQ_W-2:0]          line_slot;
  logic                      array_read_valid;
  logic [BUFFER_W-1:0]       array_read_buffer;
  logic                      array_write_load;
  logic                      throttled;

  logic                      fill_valid;
  logic [5:0]                fill_row;
  logic [LINE_BITS-1:0]      fill_data;
  logic                      store_valid;
  logic [5:0]                store_row;
  logic [LINE_BITS-1:0]      store_data;
  logic                      send_valid;
  logic [5:0]                send_row;
  logic [1:0]                read_beats_sent;
  logic                      line_freed;
  logic [LINE_BITS-1:0]      read_data;

  logic [WORDS-1:0]          word_corrected;
  logic [WORDS-1:0]          word_uncorrectable;
  logic [WORDS-1:0]          corrected_q;
  logic [WORDS-1:0]          uncorrectable_q;
  logic [3:0]                corrected_sum;
  logic [3:0]                uncorrectable_sum;
  logic                      throttled_q;
  logic [15:0]               ecc_corrected;
  logic [15:0]               ecc_uncorrectable;
  logic [15:0]               throttled_count;

  logic [15:0]               inject_value;
  logic                      inject_written;
  logic [1:0]                inject_flip;
  logic [CODED_LINE_W-1:0]   coded_line;
  logic                      wdata_clk;

  // Partition reset
  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  // Register the data-array inputs
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      da_rvalid_q <= 1'b0;
      da_phase_q <= 1'b0;
    end else begin
      da_rvalid_q <= da_rvalid;
      da_phase_q <= da_phase;
    end
  end

  always_ff @(posedge core_clk) begin
    da_rdata_q <= da_rdata;
  end

  // Register the sub-bank commands and the credits
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      dmd_valid_q <= '0;
      swp_valid_q <= '0;
      swp_urgent_q <= '0;
      mdout_credit_q <= 1'b0;
      memreq_credit_q <= 1'b0;
    end else begin
      dmd_valid_q <= dmd_valid;
      swp_valid_q <= swp_valid;
      swp_urgent_q <= swp_urgent;
      mdout_credit_q <= mdout_credit;
      memreq_credit_q <= memreq_credit;
    end
  end

  always_ff @(posedge core_clk) begin
    dmd_op_q <= dmd_op;
    dmd_set_q <= dmd_set;
    dmd_way_q <= dmd_way;
    dmd_buffer_q <= dmd_buffer;
    dmd_txid_q <= dmd_txid;
    dmd_state_q <= dmd_state;
    dmd_dirty_q <= dmd_dirty;
    swp_op_q <= swp_op;
    swp_set_q <= swp_set;
    swp_way_q <= swp_way;
    swp_tag_q <= swp_tag;
  end

  assign writeback_arrived = swp_valid_q & swp_op_q;

  // Command queues of each bank
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    demand_queue u_demand_queue (
      .clk             (core_clk),
      .rst_n           (reset_n),
      .push            (dmd_valid_q[bank]),
      .push_op         (dmd_op_q[2*bank+:2]),
      .push_set        (dmd_set_q[LSET_W*bank+:LSET_W]),
      .push_way        (dmd_way_q[WAY_W*bank+:WAY_W]),
      .push_buffer     (dmd_buffer_q[BUFFER_W*bank+:BUFFER_W]),
      .push_txid       (dmd_txid_q[TXID_W*bank+:TXID_W]),
      .push_state      (dmd_state_q[2*bank+:2]),
      .push_dirty      (dmd_dirty_q[bank]),
      .writeback_queued(writeback_arrived[bank]),
      .writeback_issued(writeback_issued[bank]),
      .grant           (demand_grant[bank]),
      .head_valid      (demand_valid[bank]),
      .head_ready      (demand_ready[bank]),
      .head_op         (demand_op[2*bank+:2]),
      .head_set        (demand_set[LSET_W*bank+:LSET_W]),
      .head_way        (demand_way[WAY_W*bank+:WAY_W]),
      .head_buffer     (demand_buffer[BUFFER_W*bank+:BUFFER_W]),
      .head_txid       (demand_txid[TXID_W*bank+:TXID_W]),
      .head_state      (demand_state[2*bank+:2]),
      .head_dirty      (demand_dirty[bank]),
      .drop            (demand_drop[bank]),
      .pop             (demand_pop[bank])
    );

    sweep_queue u_sweep_queue (
      .clk       (core_clk),
      .rst_n     (reset_n),
      .push      (swp_valid_q[bank]),
      .push_op   (swp_op_q[bank]),
      .push_set  (swp_set_q[LSET_W*bank+:LSET_W]),
      .push_way  (swp_way_q[WAY_W*bank+:WAY_W]),
      .push_tag  (swp_tag_q[TAG_W*bank+:TAG_W]),
      .pop       (sweep_grant[bank]),
      .head_valid(sweep_valid[bank]),
      .head_op   (sweep_op[bank]),
      .head_set  (sweep_set[LSET_W*bank+:LSET_W]),
      .head_way  (sweep_way[WAY_W*bank+:WAY_W]),
      .head_tag  (sweep_tag[TAG_W*bank+:TAG_W])
    );
  end

  // Report queue exits
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      dmd_done <= '0;
      swp_done <= '0;
    end else begin
      dmd_done <= demand_pop;
      swp_done <= sweep_grant;
    end
  end

  // Command slot arbitration
  sequencer u_sequencer (
    .clk              (core_clk),
    .rst_n            (reset_n),
    .da_phase         (da_phase_q),
    .demand_valid     (demand_valid),
    .demand_ready     (demand_ready),
    .demand_op        (demand_op),
    .demand_set       (demand_set),
    .demand_way       (demand_way),
    .demand_buffer    (demand_buffer),
    .demand_txid      (demand_txid),
    .demand_state     (demand_state),
    .demand_dirty     (demand_dirty),
    .demand_grant     (demand_grant),
    .sweep_valid      (sweep_valid),
    .sweep_urgent     (swp_urgent_q),
    .sweep_op         (sweep_op),
    .sweep_set        (sweep_set),
    .sweep_way        (sweep_way),
    .sweep_tag        (sweep_tag),
    .sweep_grant      (sweep_grant),
    .writeback_issued (writeback_issued),
    .buffer_free      (buffer_free),
    .read_issued      (read_issued),
    .line_issued      (line_issued),
    .line_writeback   (line_writeback),
    .line_slot        (line_slot),
    .array_read_valid (array_read_valid),
    .array_read_buffer(array_read_buffer),
    .array_write_load (array_write_load),
    .da_cmd           (da_cmd),
    .rdrsp_valid      (rdrsp_valid),
    .rdrsp_flit       (rdrsp_flit),
    .memreq_valid     (memreq_valid),
    .memreq_flit      (memreq_flit),
    .throttled        (throttled)
  );

  // Tickets and credits
  ticket_control u_ticket_control (
    .clk              (core_clk),
    .rst_n            (reset_n),
    .writeback_arrived(writeback_arrived),
    .read_issued      (read_issued),
    .line_freed       (line_freed),
    .read_beats_sent  (read_beats_sent),
    .mdout_credit     (mdout_credit_q),
    .memreq_credit    (memreq_credit_q),
    .buffer_free      (buffer_free),
    .beat_credit      (beat_credit),
    .two_credits      (two_credits),
    .wb_ticket        (wb_ticket)
  );

  // Incoming lines
  mdin_port u_mdin_port (
    .clk              (core_clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .mdin_valid       (mdin_valid),
    .mdin_flit        (mdin_flit),
    .mdin_credit      (mdin_credit),
    .fill_valid       (fill_valid),
    .array_read_valid (array_read_valid),
    .array_read_buffer(array_read_buffer),
    .drop             (demand_drop),
    .drop_buffer      (demand_buffer),
    .store_valid      (store_valid),
    .store_row        (store_row),
    .store_data       (store_data),
    .line_valid       (line_valid),
    .line_buffer      (line_buffer)
  );

  // Outgoing lines
  mdout_port u_mdout_port (
    .clk            (core_clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .line_issued    (line_issued),
    .line_writeback (line_writeback),
    .line_slot      (line_slot),
    .fill_valid     (fill_valid),
    .fill_row       (fill_row),
    .port_busy      (array_read_valid),
    .beat_credit    (beat_credit),
    .two_credits    (two_credits),
    .send_valid     (send_valid),
    .send_row       (send_row),
    .read_beats_sent(read_beats_sent),
    .line_freed     (line_freed),
    .read_data      (read_data),
    .mdout_valid    (mdout_valid),
    .mdout_flit     (mdout_flit)
  );

  // Line buffers
  line_store u_line_store (
    .clk             (core_clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .fill_valid      (fill_valid),
    .fill_row        (fill_row),
    .fill_data       (fill_data),
    .store_valid     (store_valid),
    .store_row       (store_row),
    .store_data      (store_data),
    .array_read_valid(array_read_valid),
    .array_read_row  ({1'b0, array_read_buffer}),
    .send_valid      (send_valid),
    .send_row        (send_row),
    .read_data       (read_data)
  );

  // Decode and correct returned words over two cycles
  always_ff @(posedge core_clk) begin
    if (!reset_n)
      fill_valid <= 1'b0;
    else
      fill_valid <= da_rvalid_q;
  end

  for (genvar word = 0; word < WORDS; word++) begin : g_decoder
    secded_decoder u_decoder (
      .clk          (core_clk),
      .code         (da_rdata_q[72*word+:72]),
      .data         (fill_data[64*word+:64]),
      .corrected    (word_corrected[word]),
      .uncorrectable(word_uncorrectable[word])
    );
  end

  // Count corrected and uncorrectable words over two cycles
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      corrected_q <= '0;
      uncorrectable_q <= '0;
      corrected_sum <= '0;
      uncorrectable_sum <= '0;
      throttled_q <= 1'b0;
    end else begin
      corrected_q <= fill_valid ? word_corrected : '0;
      uncorrectable_q <= fill_valid ? word_uncorrectable : '0;
      corrected_sum <= 4'($countones(corrected_q));
      uncorrectable_sum <= 4'($countones(uncorrectable_q));
      throttled_q <= throttled;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      ecc_corrected <= '0;
      ecc_uncorrectable <= '0;
      throttled_count <= '0;
    end else begin
      ecc_corrected <= ecc_corrected + 16'(corrected_sum);
      ecc_uncorrectable <= ecc_uncorrectable + 16'(uncorrectable_sum);
      throttled_count <= throttled_count + 16'(throttled_q);
    end
  end

  // Arm the error injection on a ring write, spend it on the next array write
  always_ff @(posedge core_clk) begin
    if (!reset_n)
      inject_flip <= 2'b00;
    else if (inject_written)
      inject_flip <= {inject_value == 16'd2, inject_value == 16'd1 || inject_value == 16'd2};
    else if (array_write_load)
      inject_flip <= 2'b00;
  end

  // Encode the line read from its buffer
  for (genvar word = 0; word < WORDS; word++) begin : g_encoder
    logic [63:0] word_data;
    logic [7:0]  word_check;

    assign word_data = read_data[64*word+:64];

    secded_encoder u_encoder (
      .data (word_data),
      .check(word_check)
    );

    if (word == 0) begin : g_inject
      assign coded_line[72*word+:72] = {word_check, word_data[63:2], word_data[1:0] ^ inject_flip};
    end else begin : g_plain
      assign coded_line[72*word+:72] = {word_check, word_data};
    end
  end

  clock_gate u_wdata_gate (
    .clk    (core_clk),
    .rst_n  (reset_n),
    .enable (array_write_load),
    .scan_en(scan_en),
    .gclk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    da_wdata <= coded_line;
  end

  // Register ring node
  ring_node #(
    .NODE_ID  (ID_DATA_PATH),
    .CFG_REGS (1),
    .CFG_RESET(16'd0),
    .CFG_MIN  (16'd0),
    .CFG_MAX  (16'd2),
    .STAT_REGS(STAT_REGS)
  ) u_ring_node (
    .ring_clk      (ring_clk),
    .ring_in_rst_n (ring_in_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_rst_n(ring_out_rst_n),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .core_clk      (core_clk),
    .core_rst_n    (reset_n),
    .cfg           (inject_value),
    .cfg_written   (inject_written),
    .stat          ({throttled_count, ecc_uncorrectable, ecc_corrected}),
    .scan_en       (scan_en)
  );

  assign scan_out = '0;

endmodule
