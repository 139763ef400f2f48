// Incoming line receiver
module mdin_port
  import llc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      mdin_valid,
  input  logic [BEAT_W-1:0]         mdin_flit,
  output logic                      mdin_credit,

  input  logic                      fill_valid,
  input  logic                      array_read_valid,
  input  logic [BUFFER_W-1:0]       array_read_buffer,
  input  logic [BANKS-1:0]          drop,
  input  logic [BUFFER_W*BANKS-1:0] drop_buffer,

  output logic                      beat_valid,
  output logic                      beat_half,
  output logic [5:0]                beat_row,
  output logic [BEAT_W-1:0]         beat_data,

  output logic                      line_valid,
  output logic [BUFFER_W-1:0]       line_buffer
);

  localparam int DEPTH = MDIN_CREDITS;
  localparam int INDEX_W = $clog2(DEPTH);
  localparam int INCOMING = LINE_BUFFERS / 2;
  localparam int GROUPS = INCOMING / 8;
  localparam int CREDIT_W = $clog2(MDIN_CREDITS + 1);

  logic                  port_valid;
  logic [BEAT_W-1:0]     port_flit;
  logic [DEPTH-1:0][BEAT_W-1:0] entry_data;
  logic [DEPTH-1:0]      entry_clk;
  logic [INDEX_W-1:0]    write_index;
  logic [INDEX_W-1:0]    read_index;
  logic [INDEX_W:0]      count;
  logic                  head_valid;
  logic                  beat_index;
  logic [BUFFER_W-1:0]   current_buffer;
  logic [INCOMING-1:0]   free_map;
  logic [INCOMING-1:0]   free_next;
  logic [INCOMING-1:0]   release_map;
  logic [INCOMING-1:0]   released;
  logic                  free_any;
  logic [BUFFER_W-1:0]   first_free;
  logic [BUFFER_W-1:0]   next_first_free;
  logic                  allocate;
  logic                  pop;
  logic [CREDIT_W-1:0]   credits_owed;

  // Port register
  always_ff @(posedge clk) begin
    if (!rst_n)
      port_valid <= 1'b0;
    else
      port_valid <= mdin_valid;
  end

  always_ff @(posedge clk) begin
    port_flit <= mdin_flit;
  end

  // Input FIFO, one gated clock per entry
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    clock_gate u_entry_gate (
      .clk    (clk),
      .rst_n  (rst_n),
      .enable (port_valid && write_index == INDEX_W'(index)),
      .scan_en(scan_en),
      .gclk   (entry_clk[index])
    );

    logic [BEAT_W-1:0] entry;

    always_ff @(posedge entry_clk[index]) begin
      entry <= port_flit;
    end

    assign entry_data[index] = entry;
  end

  assign head_valid = count != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (port_valid)
        write_index <= write_index + 1'b1;
      if (pop)
        read_index <= read_index + 1'b1;
      if (port_valid && !pop)
        count <= count + 1'b1;
      else if (!port_valid && pop)
        count <= count - 1'b1;
    end
  end

  // Write the head beat unless a returned line holds the write ports
  assign pop = head_valid & ~fill_valid & (beat_index | free_any);
  assign allocate = pop & ~beat_index;
  assign beat_valid = pop;
  assign beat_half = beat_index;
  assign beat_row = {1'b0, beat_index ? current_buffer : first_free};

  // Select the head entry, one index bit per level of two-way multiplexers
  always_comb begin
    logic [DEPTH-1:0][BEAT_W-1:0] stage;
    for (int index = 0; index < DEPTH; index++)
      stage[index] = entry_data[index];
    for (int level = 0; level < INDEX_W; level++) begin
      for (int index = 0; index < (DEPTH >> (level + 1)); index++)
        stage[index] = read_index[level] ? stage[2*index+1] : stage[2*index];
    end
    beat_data = stage[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_index <= 1'b0;
      current_buffer <= '0;
    end else if (pop) begin
      beat_index <= ~beat_index;
      if (!beat_index)
        current_buffer <= first_free;
    end
  end

  // Release buffers a cycle after their array write or drop
  always_comb begin
    release_map = '0;
    if (array_read_valid)
      release_map[array_read_buffer] = 1'b1;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (drop[bank])
        release_map[drop_buffer[BUFFER_W*bank+:BUFFER_W]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      released <= '0;
    else
      released <= release_map;
  end

  always_comb begin
    free_next = free_map | released;
    if (allocate)
      free_next[first_free] = 1'b0;
  end

  // Choose the next buffer a cycle ahead, so the macro address comes from a register
  always_comb begin
    logic [GROUPS-1:0]         group_any;
    logic [GROUPS-1:0][2:0]    group_first;
    logic [$clog2(GROUPS)-1:0] group;
    for (int byte_index = 0; byte_index < GROUPS; byte_index++) begin
      group_any[byte_index] = free_next[8*byte_index+:8] != 8'h00;
      group_first[byte_index] = 3'd0;
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        if (free_next[8*byte_index+bit_index])
          group_first[byte_index] = 3'(bit_index);
      end
    end
    group = '0;
    for (int byte_index = GROUPS - 1; byte_index >= 0; byte_index--) begin
      if (group_any[byte_index])
        group = $clog2(GROUPS)'(byte_index);
    end
    next_first_free = {group, group_first[group]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
      free_any <= 1'b1;
      first_free <= '0;
    end else begin
      free_map <= free_next;
      free_any <= free_next != '0;
      first_free <= next_first_free;
    end
  end

  // Report each whole line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
      line_buffer <= '0;
    end else begin
      line_valid <= pop & beat_index;
      if (pop && beat_index)
        line_buffer <= current_buffer;
    end
  end

  // Return a credit for each beat written, after the initial ones
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_owed <= CREDIT_W'(MDIN_CREDITS);
      mdin_credit <= 1'b0;
    end else begin
      credits_owed <= credits_owed + CREDIT_W'(pop) - CREDIT_W'(credits_owed != '0);
      mdin_credit <= credits_owed != '0;
    end
  end

endmodule
