// Survivor SRAM macro with port 0 writing and port 1 reading
module lvd_sram (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  logic write_select_n;
  logic read_select_n;

  // Chip selects inactive in test mode
  assign write_select_n = ~write_enable | test_mode;
  assign read_select_n = ~read_enable | test_mode;

  // Port 0 only writes, so its read data stays open
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (write_select_n),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (write_address),
    .din0   (write_data),
    /* verilator lint_off PINCONNECTEMPTY */
    .dout0  (),
    /* verilator lint_on PINCONNECTEMPTY */
    .clk1   (clk),
    .csb1   (read_select_n),
    .addr1  (read_address),
    .dout1  (read_data)
  );

endmodule
