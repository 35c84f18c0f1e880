// Bits of the three candidates, and the byte of the selected one for output
module lvd_candidate_buffer #(
  parameter int LIST_DEPTH = 3
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          shift,
  input  logic [LIST_DEPTH-1:0]         decoded_bits,
  input  logic [$clog2(LIST_DEPTH)-1:0] select_rank,
  input  logic [4:0]                    byte_index,
  output logic [7:0]                    byte_data
);

  localparam int L = LIST_DEPTH;

  logic [L-1:0][255:0] candidates;
  logic [255:0]        selected;
  logic [31:0][7:0]    selected_bytes;

  // Shift in at the top
  // Bits arrive from the last row down, so after a frame b0 sits in bit 255
  // and bit i in bit 255 - i whatever the frame length.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidates <= '0;
    end else if (shift) begin
      for (int r = 0; r < L; r++) begin
        candidates[r] <= {decoded_bits[r], candidates[r][255:1]};
      end
    end
  end

  // Byte j in bits 255 - 8j down to 248 - 8j
  assign selected = candidates[select_rank];
  assign selected_bytes = selected;
  assign byte_data = selected_bytes[~byte_index];

endmodule
