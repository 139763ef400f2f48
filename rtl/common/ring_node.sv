// Register ring node
module ring_node
  import llc_pkg::*;
#(
  parameter logic [15:0]            NODE_ID   = 16'h0000,
  parameter int                     CFG_REGS  = 1,
  parameter logic [16*CFG_REGS-1:0] CFG_RESET = '0,
  parameter logic [16*CFG_REGS-1:0] CFG_MIN   = '0,
  parameter logic [16*CFG_REGS-1:0] CFG_MAX   = '1,
  parameter int                     STAT_REGS = 1
) (
  input  logic                     ring_clk,
  input  logic                     ring_in_rst_n,
  input  logic                     ring_in_valid,
  input  logic [RING_W-1:0]        ring_in_data,
  output logic                     ring_out_rst_n,
  output logic                     ring_out_valid,
  output logic [RING_W-1:0]        ring_out_data,
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  output logic [16*CFG_REGS-1:0]   cfg,
  output logic [CFG_REGS-1:0]      cfg_written,
  input  logic [16*STAT_REGS-1:0]  stat,
  input  logic                     scan_en
);

  localparam logic [7:0] STAT_BASE = 8'h08;

  logic                    ring_rst_n;
  logic [1:0]              frame_op;
  logic [2:0]              frame_hop;
  logic [7:0]              frame_addr;
  logic [15:0]             frame_wdata;
  logic                    frame_done;
  logic                    frame_live;
  logic                    frame_target;
  logic                    frame_read;
  logic                    frame_write;
  logic                    read_known;
  logic [15:0]             read_value;
  logic [CFG_REGS-1:0]     write_select;
  logic [CFG_REGS-1:0]     write_legal;
  logic                    core_ready;
  logic                    read_accept;
  logic                    write_accept;
  logic [CFG_REGS-1:0]     write_strobe;
  logic [RING_W-1:0]       next_data;
  logic [16*CFG_REGS-1:0]  cfg_master;
  logic                    cfg_request;
  logic                    cfg_ack_ring;
  logic                    cfg_launch;
  logic                    cfg_pending;
  logic [CFG_REGS-1:0]     pending_written;
  logic [16*CFG_REGS-1:0]  held_cfg;
  logic [CFG_REGS-1:0]     held_written;
  logic                    cfg_request_core;
  logic                    cfg_ack;
  logic                    cfg_take;
  logic                    cfg_taken;
  logic                    cfg_clk;
  logic                    stat_request;
  logic                    stat_ack_ring;
  logic                    stat_capture;
  logic                    stat_fresh;
  logic [16*STAT_REGS-1:0] stat_ring;
  logic                    stat_request_core;
  logic                    stat_ack;
  logic                    stat_load;
  logic                    stat_clk;
  logic [16*STAT_REGS-1:0] stat_held;

  // Pass the ring reset on
  always_ff @(posedge ring_clk) begin
    if (!ring_in_rst_n) begin
      ring_rst_n <= 1'b0;
    end else begin
      ring_rst_n <= 1'b1;
    end
  end

  assign ring_out_rst_n = ring_rst_n;

  // Split the incoming frame
  assign frame_op = ring_in_data[46:45];
  assign frame_hop = ring_in_data[44:42];
  assign frame_addr = ring_in_data[41:34];
  assign frame_wdata = ring_in_data[33:18];
  assign frame_done = ring_in_data[1];

  assign frame_read = frame_op == RING_READ;
  assign frame_write = frame_op == RING_WRITE;
  assign frame_live = ring_in_valid & ~frame_done & (frame_read | frame_write);
  assign frame_target = frame_live & (frame_hop == 3'd0);

  // Decode the register address
  always_comb begin
    read_known = 1'b0;
    read_value = '0;
    write_select = '0;
    write_legal = '0;
    if (frame_addr == 8'h00) begin
      read_known = 1'b1;
      read_value = NODE_ID;
    end
    for (int r = 0; r < CFG_REGS; r++) begin
      if (frame_addr == 8'(r + 1)) begin
        read_known = 1'b1;
        read_value = cfg_master[16*r +: 16];
        write_select[r] = 1'b1;
      end
      write_legal[r] = (frame_wdata >= CFG_MIN[16*r +: 16]) & (frame_wdata <= CFG_MAX[16*r +: 16]);
    end
    for (int s = 0; s < STAT_REGS; s++) begin
      if (frame_addr == STAT_BASE + 8'(s)) begin
        read_known = 1'b1;
        read_value = stat_ring[16*s +: 16];
      end
    end
  end

  // Answer only once the core side holds its configuration and has sent a status word since
  assign read_accept = frame_target & frame_read & read_known & core_ready & stat_fresh;
  assign write_strobe = {CFG_REGS{frame_target & frame_write & core_ready & stat_fresh}} & write_select & write_legal;
  assign write_accept = |write_strobe;

  // Build the outgoing frame
  always_comb begin
    next_data = ring_in_data;
    if (frame_target) begin
      next_data[1] = 1'b1;
      next_data[0] = ~(read_accept | write_accept);
      if (read_accept) begin
        next_data[17:2] = read_value;
      end
    end else if (frame_live) begin
      next_data[44:42] = frame_hop - 3'd1;
    end
  end

  // Register the frame, empty while the ring is in reset
  always_ff @(posedge ring_clk) begin
    if (!ring_in_rst_n || !ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_data <= '0;
    end else begin
      ring_out_data <= next_data;
    end
  end

  // Update the ring-side configuration
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      cfg_master <= CFG_RESET;
    end else begin
      for (int r = 0; r < CFG_REGS; r++) begin
        if (write_strobe[r]) begin
          cfg_master[16*r +: 16] <= frame_wdata;
        end
      end
    end
  end

  // Launch a configuration transfer when idle
  assign cfg_launch = ~cfg_request & ~cfg_ack_ring & (cfg_pending | ~core_ready);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      cfg_request <= 1'b0;
      cfg_pending <= 1'b1;
      pending_written <= '0;
    end else begin
      if (cfg_launch) begin
        cfg_request <= 1'b1;
      end else if (cfg_ack_ring) begin
        cfg_request <= 1'b0;
      end
      cfg_pending <= (cfg_pending & ~cfg_launch) | write_accept;
      pending_written <= (pending_written & ~{CFG_REGS{cfg_launch}}) | write_strobe;
    end
  end

  // Clear the held copy only once the request is down, because the core side may still be taking it
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      if (!cfg_request) begin
        held_cfg <= CFG_RESET;
        held_written <= '0;
      end
    end else if (cfg_launch) begin
      held_cfg <= cfg_master;
      held_written <= pending_written;
    end
  end

  // Synchronize the configuration handshake
  sync_bit u_cfg_request_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (cfg_request),
    .q    (cfg_request_core)
  );

  // Keep this synchronizer out of the ring reset so that the ring side never launches while the core still acknowledges an old transfer
  sync_bit u_cfg_ack_sync (
    .clk  (ring_clk),
    .rst_n(1'b1),
    .d    (cfg_ack),
    .q    (cfg_ack_ring)
  );

  sync_bit u_cfg_taken_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (cfg_taken),
    .q    (core_ready)
  );

  // Take the configuration on the core side
  assign cfg_take = cfg_request_core & ~cfg_ack;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_ack <= 1'b0;
      cfg_taken <= 1'b0;
      cfg_written <= '0;
    end else begin
      cfg_ack <= cfg_request_core;
      if (cfg_take) begin
        cfg_taken <= 1'b1;
      end
      cfg_written <= held_written & {CFG_REGS{cfg_take & cfg_taken}};
    end
  end

  clock_gate u_cfg_gate (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .enable (cfg_take),
    .scan_en(scan_en),
    .gclk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    if (!core_rst_n) begin
      cfg <= CFG_RESET;
    end else begin
      cfg <= held_cfg;
    end
  end

  // Poll the status registers from the ring side
  assign stat_capture = stat_request & stat_ack_ring;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      stat_request <= 1'b0;
    end else if (!stat_request && !stat_ack_ring) begin
      stat_request <= 1'b1;
    end else if (stat_capture) begin
      stat_request <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      stat_ring <= '0;
    end else if (stat_capture) begin
      stat_ring <= stat_held;
    end
  end

  // Refuse frames after a core reset until the status copy is new
  // A core reset stalls the status handshake, and core_ready can rise a cycle before stat_ring takes the new word.
  // The flag follows stat_ack_ring rather than stat_capture, because stat_ring takes its word on the first cycle of
  // every acknowledge, and the extra load on stat_request made synthesis buffer it ahead of its synchronizer.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      stat_fresh <= 1'b0;
    end else if (!core_ready) begin
      stat_fresh <= 1'b0;
    end else if (stat_ack_ring) begin
      stat_fresh <= 1'b1;
    end
  end

  sync_bit u_stat_ack_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (stat_ack),
    .q    (stat_ack_ring)
  );

  // Keep this synchronizer out of the core reset so that a core reset can finish a status transfer in progress
  sync_bit u_stat_request_sync (
    .clk  (core_clk),
    .rst_n(1'b1),
    .d    (stat_request),
    .q    (stat_request_core)
  );

  // Let a core reset drop the acknowledge only with the request, so that the held status stays stable while the ring side may take it
  assign stat_load = stat_request_core & ~stat_ack & core_rst_n;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stat_ack <= stat_ack & stat_request_core;
    end else begin
      stat_ack <= stat_request_core;
    end
  end

  clock_gate u_stat_gate (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .enable (stat_load),
    .scan_en(scan_en),
    .gclk   (stat_clk)
  );

  always_ff @(posedge stat_clk) begin
    if (!core_rst_n) begin
      if (!stat_ack) begin
        stat_held <= '0;
      end
    end else begin
      stat_held <= stat;
    end
  end

endmodule
