// Response queue of one merge source
module response_queue
  import llc_pkg::*;
#(
  parameter int WIDTH = RSP_FLIT_W
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  arrival,
  input  logic [WIDTH-1:0]      arrival_flit,
  input  logic                  grant,
  output logic                  head_valid,
  output logic [WIDTH-1:0]      head_flit
);

  localparam int COUNT_W = $clog2(RSP_SLOTS + 1);

  logic [RSP_SLOTS-1:0]  read_select;
  logic [RSP_SLOTS-1:0]  write_select;
  logic [COUNT_W-1:0]    count;
  logic [COUNT_W-1:0]    count_up;
  logic [COUNT_W-1:0]    count_down;
  logic                  push;
  logic                  pop;
  logic [RSP_SLOTS-1:0]  entry_clk;
  logic [RSP_SLOTS-1:0][WIDTH-1:0] entry_data;

  // Store every arrival but keep it only when it does not go straight out
  assign push = arrival & ~(grant & ~head_valid);
  assign pop = grant & head_valid;

  // Precompute the counts so that the late grant only selects
  assign count_up = count + 1'b1;
  assign count_down = count - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select <= RSP_SLOTS'(1);
      write_select <= RSP_SLOTS'(1);
      count <= '0;
      head_valid <= 1'b0;
    end else begin
      if (pop) begin
        read_select <= {read_select[RSP_SLOTS-2:0], read_select[RSP_SLOTS-1]};
      end
      if (push) begin
        write_select <= {write_select[RSP_SLOTS-2:0], write_select[RSP_SLOTS-1]};
      end
      if (arrival && !grant) begin
        count <= count_up;
        head_valid <= 1'b1;
      end else if (!arrival && grant) begin
        count <= count_down;
        head_valid <= count_down != '0;
      end
    end
  end

  // Write entries through their own clock gates
  for (genvar e = 0; e < RSP_SLOTS; e++) begin : g_entry
    logic [WIDTH-1:0] stored;

    clock_gate u_gate (
      .clk    (clk),
      .rst_n  (1'b1),
      .enable (arrival & write_select[e]),
      .scan_en(scan_en),
      .gclk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      stored <= arrival_flit;
    end

    assign entry_data[e] = stored;
  end

  // Select the head from the one-hot read pointer
  always_comb begin
    head_flit = '0;
    for (int e = 0; e < RSP_SLOTS; e++) begin
      head_flit = head_flit | (entry_data[e] & {WIDTH{read_select[e]}});
    end
  end

endmodule
