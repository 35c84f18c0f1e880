// One survivor bank: SRAM with its write register and read register
module lvd_bank #(
  parameter int WIDTH = 24
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             wr_en,
  input  logic [8:0]       wr_addr,
  input  logic [WIDTH-1:0] wr_data,
  input  logic             rd_en,
  input  logic [8:0]       rd_addr,
  output logic [WIDTH-1:0] rd_data
);

  logic             write_enable;
  logic [8:0]       write_address;
  logic [WIDTH-1:0] write_data;
  logic             read_pending;
  logic [31:0]      sram_write_data;
  // Row bits above WIDTH are written as zero and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]      sram_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // Write register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_address <= '0;
      write_data <= '0;
    end else begin
      write_enable <= wr_en;
      write_address <= wr_addr;
      write_data <= wr_data;
    end
  end

  assign sram_write_data = 32'(write_data);

  lvd_sram u_sram (
    .clk           (clk),
    .test_mode     (test_mode),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (sram_write_data),
    .read_enable   (rd_en),
    .read_address  (rd_addr),
    .read_data     (sram_data)
  );

  // Read register
  // The macro's read data is only defined after the falling edge of a read
  // cycle, so we load it in the cycle after a read and hold it otherwise.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      rd_data <= '0;
    end else begin
      read_pending <= rd_en;
      if (read_pending) begin
        rd_data <= sram_data[WIDTH-1:0];
      end
    end
  end

  // Same row read and written at one capture edge
  always_ff @(posedge clk) begin
    assert (test_mode || !(write_enable && rd_en && write_address == rd_addr))
      else $error("survivor row %0d read and written at one edge", rd_addr);
  end

endmodule
