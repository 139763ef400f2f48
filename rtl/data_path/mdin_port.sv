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

  output logic                      store_valid,
  output logic [5:0]                store_row,
  output logic [LINE_BITS-1:0]      store_data,

  output logic                      line_valid,
  output logic [BUFFER_W-1:0]       line_buffer
);

  localparam int DEPTH = MDIN_CREDITS;
  localparam int INDEX_W = $clog2(DEPTH);
  localparam int PAIRS = DEPTH / 2;
  localparam int INCOMING = LINE_BUFFERS / 2;
  localparam int GROUPS = INCOMING / 8;
  localparam int CREDIT_W = $clog2(MDIN_CREDITS + 1);

  logic                  port_valid;
  logic [BEAT_W-1:0]     port_flit;
  logic [DEPTH-1:0][BEAT_W-1:0] entry_data;
  logic [DEPTH-1:0]      entry_clk;
  logic [INDEX_W-1:0]    write_index;
  logic [INDEX_W-2:0]    read_pair;
  logic [INDEX_W:0]      count;
  logic                  line_waiting;
  logic [INCOMING-1:0]   free_map;
  logic [INCOMING-1:0]   free_next;
  logic [INCOMING-1:0]   release_map;
  logic [INCOMING-1:0]   released;
  logic                  free_any;
  logic [BUFFER_W-1:0]   first_free;
  logic [BUFFER_W-1:0]   next_first_free;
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

  // Count the beats in the FIFO, which leave two at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_pair <= '0;
      count <= '0;
    end else begin
      if (port_valid)
        write_index <= write_index + 1'b1;
      if (pop)
        read_pair <= read_pair + 1'b1;
      count <= count + (INDEX_W + 1)'(port_valid) - (INDEX_W + 1)'({pop, 1'b0});
    end
  end

  // Write a whole line once both of its beats wait, unless a returned line holds the write ports. Beat 0 of a line
  // always sits in an even entry, since every line has two beats and the pointers start at 0 after a reset.
  assign line_waiting = count[INDEX_W:1] != '0;
  assign pop = line_waiting & ~fill_valid & free_any;
  assign store_valid = pop;
  assign store_row = {1'b0, first_free};

  // Select the head line, one pointer bit per level of two-way multiplexers
  always_comb begin
    logic [PAIRS-1:0][LINE_BITS-1:0] stage;
    for (int pair = 0; pair < PAIRS; pair++)
      stage[pair] = {entry_data[2*pair+1], entry_data[2*pair]};
    for (int level = 0; level < INDEX_W - 1; level++) begin
      for (int index = 0; index < (PAIRS >> (level + 1)); index++)
        stage[index] = read_pair[level] ? stage[2*index+1] : stage[2*index];
    end
    store_data = stage[0];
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
    if (pop)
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
      line_valid <= pop;
      if (pop)
        line_buffer <= first_free;
    end
  end

  // Return a credit for each beat written, after the initial ones
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_owed <= CREDIT_W'(MDIN_CREDITS);
      mdin_credit <= 1'b0;
    end else begin
      credits_owed <= credits_owed + CREDIT_W'({pop, 1'b0}) - CREDIT_W'(credits_owed != '0);
      mdin_credit <= credits_owed != '0;
    end
  end

endmodule
