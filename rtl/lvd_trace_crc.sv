// CRC check of one tracer's bits, taken in reverse order
module lvd_trace_crc (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic shift,
  input  logic invert,
  input  logic data_bit,
  output logic pass
);

  // Reciprocal of x^16 + x^12 + x^5 + 1
  localparam logic [15:0] POLYNOMIAL = 16'h0811;

  logic [15:0] remainder;
  logic        feedback;

  // The preset of the forward CRC becomes an inversion of b0 to b15 here.
  assign feedback = remainder[15] ^ data_bit ^ invert;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
    end else if (start) begin
      remainder <= '0;
    end else if (shift) begin
      remainder <= {remainder[14:0], 1'b0} ^ ({16{feedback}} & POLYNOMIAL);
    end
  end

  assign pass = remainder == 16'h0000;

endmodule
