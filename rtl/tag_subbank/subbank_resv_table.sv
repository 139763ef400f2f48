// Victim reservation table
module subbank_resv_table
  import llc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [LSET_W-1:0]       look_set,
  input  logic [WAY_W-1:0]        look_way,
  output logic [WAYS-1:0]         look_ways,
  output logic [RESV_ENTRIES-1:0] look_match,
  output logic                    full,
  input  logic                    make,
  input  logic                    free,
  input  logic [3:0]              free_entry,
  input  logic [LSET_W-1:0]       update_set,
  input  logic [WAY_W-1:0]        update_way,
  output logic                    last_make,
  output logic                    last_free,
  output logic [3:0]              last_entry,
  output logic [WAY_W-1:0]        last_way
);

  logic [RESV_ENTRIES-1:0] entry_valid;
  logic [RESV_ENTRIES-1:0][LSET_W-1:0] entry_set;
  logic [RESV_ENTRIES-1:0][WAY_W-1:0] entry_way;
  logic [3:0]              make_entry;

  // Look up the reserved ways of a set
  always_comb begin
    look_ways = '0;
    for (int e = 0; e < RESV_ENTRIES; e++) begin
      look_match[e] = entry_valid[e] & (entry_set[e] == look_set) & (entry_way[e] == look_way);
      if (entry_valid[e] && entry_set[e] == look_set) begin
        look_ways[entry_way[e]] = 1'b1;
      end
    end
  end

  // Find the lowest free entry
  always_comb begin
    make_entry = '0;
    for (int e = RESV_ENTRIES - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        make_entry = 4'(e);
      end
    end
  end

  assign full = &entry_valid;

  // Make or free one entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else if (make) begin
      entry_valid[make_entry] <= 1'b1;
    end else if (free) begin
      entry_valid[free_entry] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (make) begin
      entry_set[make_entry] <= update_set;
      entry_way[make_entry] <= update_way;
    end
  end

  // Keep the latest update for the operation one stage behind
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_make <= 1'b0;
      last_free <= 1'b0;
    end else begin
      last_make <= make;
      last_free <= free;
    end
  end

  always_ff @(posedge clk) begin
    last_entry <= make ? make_entry : free_entry;
    last_way <= update_way;
  end

endmodule
