// Line-buffer macros and port selection
module line_store
  import llc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 fill_valid,
  input  logic [5:0]           fill_row,
  input  logic [LINE_BITS-1:0] fill_data,

  input  logic                 store_valid,
  input  logic [5:0]           store_row,
  input  logic [LINE_BITS-1:0] store_data,

  input  logic                 array_read_valid,
  input  logic [5:0]           array_read_row,

  input  logic                 send_valid,
  input  logic [5:0]           send_row,

  output logic [LINE_BITS-1:0] read_data
);

  localparam int WORDS = LINE_BITS / 64;

  logic       read_enable;
  logic [5:0] read_addr;
  logic       write_enable;
  logic [5:0] write_addr;

  // Give returned lines the write port and array writes the read port
  assign write_enable = fill_valid | store_valid;
  assign write_addr = fill_valid ? fill_row : store_row;
  assign read_enable = array_read_valid | send_valid;
  assign read_addr = array_read_valid ? array_read_row : send_row;

  for (genvar word = 0; word < WORDS; word++) begin : g_word
    logic [63:0] write_data;

    assign write_data = fill_valid ? fill_data[64*word+:64] : store_data[64*word+:64];

    line_sram u_sram (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .read_enable (read_enable),
      .read_addr   (read_addr),
      .read_data   (read_data[64*word+:64]),
      .write_enable(write_enable),
      .write_addr  (write_addr),
      .write_mask  ({64{1'b1}}),
      .write_data  (write_data)
    );
  end

endmodule
