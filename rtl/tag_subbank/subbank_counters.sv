// Ring status counters
module subbank_counters
  import llc_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            lookup,
  input  logic            hit,
  input  logic            retry,
  input  logic [WAYS-1:0] refreshes,
  input  logic            writeback,
  input  logic [WAYS-1:0] drops,
  input  logic [WAYS-1:0] parity_errors,
  input  logic            pass,
  output logic [127:0]    stat
);

  logic            step_lookup;
  logic            step_hit;
  logic            step_retry;
  logic [WAYS-1:0] step_refreshes;
  logic            step_writeback;
  logic [WAYS-1:0] step_drops;
  logic [WAYS-1:0] step_parity;
  logic            step_pass;
  logic [7:0][3:0] add;
  logic [7:0][15:0] count;

  // Register the events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_lookup <= 1'b0;
      step_hit <= 1'b0;
      step_retry <= 1'b0;
      step_refreshes <= '0;
      step_writeback <= 1'b0;
      step_drops <= '0;
      step_parity <= '0;
      step_pass <= 1'b0;
    end else begin
      step_lookup <= lookup;
      step_hit <= hit;
      step_retry <= retry;
      step_refreshes <= refreshes;
      step_writeback <= writeback;
      step_drops <= drops;
      step_parity <= parity_errors;
      step_pass <= pass;
    end
  end

  // Count the events of one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add <= '0;
    end else begin
      add[0] <= {3'd0, step_lookup};
      add[1] <= {3'd0, step_hit};
      add[2] <= {3'd0, step_retry};
      add[3] <= 4'($countones(step_refreshes));
      add[4] <= {3'd0, step_writeback};
      add[5] <= 4'($countones(step_drops));
      add[6] <= 4'($countones(step_parity));
      add[7] <= {3'd0, step_pass};
    end
  end

  // Count, wrapping at 16 bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        count[c] <= count[c] + 16'(add[c]);
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      stat[16*c +: 16] = count[c];
    end
  end

endmodule
