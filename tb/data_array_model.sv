// Data-array block model
module data_array_model
  import llc_tb_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,
  input  longint       cycle,
  input  logic [31:0]  da_cmd,
  input  logic [575:0] da_wdata,
  output logic [575:0] da_rdata,
  output logic         da_rvalid,
  output logic         da_phase
);

  localparam int ROWS = 4 * 512 * 8;
  localparam int READ_LATENCY = 4;

  // A line keeps its phase until it is accessed, so its next refresh comes with the next pass of that phase, at least
  // 4P less the 16,384 cycles that a pass can run late after its boundary
  localparam longint REFRESH_REPEAT = 1024;

  // Row storage and restore times
  logic [575:0] rows [ROWS];
  longint       restored [ROWS];
  bit           written [ROWS];
  int           pending_writes [ROWS];
  longint       last_refresh [ROWS];
  int           refreshes [ROWS];
  logic [575:0] row_errors [int];

  // Slot ownership and read pipeline
  logic         slot_owner;
  int           reads_issued;
  int           reset_edges;
  typedef struct {
    longint       due;
    logic [575:0] data;
  } return_t;
  return_t      returns[$];

  // Command counts and the expected data-path injection
  int           commands [4][4];
  int           inject_armed;

  // Decayed rows reported since the last core reset; one decayed row already fails the run, so the log names eight
  localparam int DECAY_REPORTS = 8;
  int           decay_reports;

  initial begin
    for (int r = 0; r < ROWS; r++) begin
      written[r] = 0;
      restored[r] = 0;
      pending_writes[r] = 0;
      last_refresh[r] = -REFRESH_REPEAT;
      refreshes[r] = 0;
    end
    reads_issued = 0;
    reset_edges = 0;
    inject_armed = 0;
    decay_reports = 0;
    da_rvalid = 0;
    da_rdata = '0;
    for (int b = 0; b < 4; b++)
      for (int o = 0; o < 4; o++)
        commands[b][o] = 0;
  end

  // Choose the start polarity of the bank-group phase
  task automatic start_phase(input bit polarity);
    da_phase = polarity;
    slot_owner = ~polarity;
  endtask

  // Forget every row at a core reset
  task automatic clear_rows();
    for (int r = 0; r < ROWS; r++) begin
      written[r] = 0;
      pending_writes[r] = 0;
      last_refresh[r] = -REFRESH_REPEAT;
      refreshes[r] = 0;
    end
    row_errors.delete();
    reads_issued = 0;
    decay_reports = 0;
    returns.delete();
    for (int b = 0; b < 4; b++)
      for (int o = 0; o < 4; o++)
        commands[b][o] = 0;
  endtask

  // Flip one stored bit of a row
  task automatic flip_bit(input logic [1:0] bank, input logic [8:0] local_set, input logic [2:0] way,
                          input int bit_index);
    int row;
    logic [575:0] mask;
    row = row_of(bank, local_set, way);
    mask = '0;
    mask[bit_index] = 1'b1;
    rows[row] = rows[row] ^ mask;
    if (row_errors.exists(row))
      row_errors[row] = row_errors[row] ^ mask;
    else
      row_errors[row] = mask;
  endtask

  // Record write errors found when a write is paired with its request
  task automatic add_write_errors(input int row, input logic [575:0] mask);
    if (mask == '0)
      return;
    if (row_errors.exists(row))
      row_errors[row] = row_errors[row] ^ mask;
    else
      row_errors[row] = mask;
  endtask

  // Pair array writes with the requests that caused them, per bank in order
  task automatic pair_writes();
    array_write_t    got;
    expected_write_t want;
    logic [511:0]    diff;
    logic [575:0]    mask;
    int              row;
    logic [511:0]    single;
    logic [511:0]    double;
    single = '0;
    single[0] = 1'b1;
    double = '0;
    double[1:0] = 2'b11;
    for (int b = 0; b < 4; b++) begin
      while (array_writes[b].size() > 0 && expected_writes[b].size() > 0) begin
        got = array_writes[b].pop_front();
        want = expected_writes[b].pop_front();
        row = row_of(2'(b), got.local_set, got.way);
        if (got.local_set != want.local_set || got.way != want.way) begin
          fail($sformatf("cycle %0d: array write to bank %0d set %0d way %0d, expected set %0d way %0d (step %0d)",
                         got.edge_cycle, b, got.local_set, got.way, want.local_set, want.way, want.step));
          continue;
        end
        diff = data_bits(got.coded) ^ line_data(want.data_id);
        if (inject_armed != 0) begin
          if ((inject_armed == 1 && diff != single) || (inject_armed == 2 && diff != double))
            fail($sformatf("cycle %0d: array write after INJECT %0d to bank %0d set %0d way %0d has data error %h",
                           got.edge_cycle, inject_armed, b, got.local_set, got.way, diff[63:0]));
          inject_armed = 0;
        end else if (diff != '0) begin
          fail($sformatf("cycle %0d: array write to bank %0d set %0d way %0d carries wrong data (step %0d, data id %0d)",
                         got.edge_cycle, b, got.local_set, got.way, want.step, want.data_id));
        end
        mask = '0;
        for (int w = 0; w < 8; w++)
          mask[72*w +: 64] = diff[64*w +: 64];
        add_write_errors(row, mask);
      end
    end
  endtask

  function automatic logic [575:0] errors_of(input int row);
    if (row_errors.exists(row))
      return row_errors[row];
    return '0;
  endfunction

  function automatic longint age_of(input int row);
    return cycle - restored[row];
  endfunction

  // Command decode
  logic [1:0] cmd_op;
  logic [1:0] cmd_bank;
  logic [8:0] cmd_set;
  logic [2:0] cmd_way;
  assign cmd_op   = da_cmd[31:30];
  assign cmd_bank = da_cmd[29:28];
  assign cmd_set  = da_cmd[27:19];
  assign cmd_way  = da_cmd[18:16];

  always @(posedge core_clk) begin
    int row;
    array_read_t entry;
    array_write_t wentry;
    return_t ret;

    // Ignore commands from the cycle in which rst_n falls and drop the reads in flight
    // A command sampled at the first four edges after the fall was sent before the reset reached the slice's registers.
    if (!rst_n) begin
      reset_edges++;
      returns.delete();
    end else begin
      reset_edges = 0;
    end

    // Check the command of the slot that ends here
    if (!rst_n && cmd_op != DA_NONE && reset_edges > RESET_REACH_EDGES) begin
      fail($sformatf("cycle %0d: da_cmd op %0d at edge %0d after rst_n fell", cycle, cmd_op, reset_edges));
    end else if (rst_n && cmd_op != DA_NONE) begin
      row = row_of(cmd_bank, cmd_set, cmd_way);
      commands[cmd_bank][cmd_op]++;
      if (cmd_bank[0] != slot_owner) begin
        fail($sformatf("cycle %0d: da_cmd op %0d to bank %0d in a slot of group %0d",
                       cycle, cmd_op, cmd_bank, slot_owner));
      end
      if (da_cmd[15:0] != 16'd0)
        fail($sformatf("cycle %0d: da_cmd reserved bits %h", cycle, da_cmd[15:0]));
      case (cmd_op)
        DA_READ: begin
          if (!written[row]) begin
            fail($sformatf("cycle %0d: read of bank %0d set %0d way %0d, which was never written",
                           cycle, cmd_bank, cmd_set, cmd_way));
          end else if (cycle - restored[row] >= RETENTION && decay_reports < DECAY_REPORTS) begin
            decay_reports++;
            fail($sformatf("cycle %0d: decayed line read, bank %0d set %0d way %0d not restored for %0d cycles",
                           cycle, cmd_bank, cmd_set, cmd_way, cycle - restored[row]));
          end
          restored[row] = cycle;
          last_refresh[row] = -REFRESH_REPEAT;
          refreshes[row] = 0;
          entry.index = reads_issued;
          entry.bank = cmd_bank;
          entry.local_set = cmd_set;
          entry.way = cmd_way;
          entry.stored = rows[row];
          entry.errors = errors_of(row);
          entry.edge_cycle = cycle;
          array_reads.push_back(entry);
          reads_issued++;
          ret.due = cycle + READ_LATENCY - 1;
          ret.data = rows[row];
          returns.push_back(ret);
        end
        DA_WRITE: begin
          rows[row] = da_wdata;
          written[row] = 1;
          restored[row] = cycle;
          last_refresh[row] = -REFRESH_REPEAT;
          refreshes[row] = 0;
          if (row_errors.exists(row))
            row_errors.delete(row);
          if (pending_writes[row] > 0)
            pending_writes[row]--;
          wentry.bank = cmd_bank;
          wentry.local_set = cmd_set;
          wentry.way = cmd_way;
          wentry.coded = da_wdata;
          wentry.edge_cycle = cycle;
          array_writes[cmd_bank].push_back(wentry);
        end
        DA_REFRESH: begin
          if (!written[row] && pending_writes[row] == 0) begin
            fail($sformatf("cycle %0d: refresh of bank %0d set %0d way %0d, which was never written",
                           cycle, cmd_bank, cmd_set, cmd_way));
          end else if (written[row] && pending_writes[row] == 0 && cycle - restored[row] >= RETENTION &&
                       decay_reports < DECAY_REPORTS) begin
            decay_reports++;
            fail($sformatf("cycle %0d: decayed line refreshed, bank %0d set %0d way %0d not restored for %0d cycles",
                           cycle, cmd_bank, cmd_set, cmd_way, cycle - restored[row]));
          end
          if (cycle - last_refresh[row] < REFRESH_REPEAT)
            fail($sformatf("cycle %0d: bank %0d set %0d way %0d refreshed again %0d cycles after its last refresh, with no access between",
                           cycle, cmd_bank, cmd_set, cmd_way, cycle - last_refresh[row]));
          restored[row] = cycle;
          last_refresh[row] = cycle;
          refreshes[row]++;
        end
        default: ;
      endcase
    end

    pair_writes();

    // Advance the slot owner and the phase output
    slot_owner <= da_phase;
    da_phase <= ~da_phase;

    // Return read data in command order
    if (returns.size() > 0 && returns[0].due <= cycle) begin
      ret = returns.pop_front();
      da_rvalid <= 1'b1;
      da_rdata <= ret.data;
    end else begin
      da_rvalid <= 1'b0;
      da_rdata <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                   $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                   $urandom, $urandom};
    end
  end

endmodule
