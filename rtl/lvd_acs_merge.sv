// Merge of two sorted candidate lists into the best LIST_DEPTH entries of one state.
// An entry of predecessor 0 at rank j lands on rank r when exactly r - j entries of
// predecessor 1 go before it, and the mirror rule places predecessor 1. Since both
// lists are sorted, two compares per candidate and rank decide this, so every rank
// is a one-hot select over its candidates and only pairs with j + k < LIST_DEPTH
// need a comparator.
module lvd_acs_merge #(
  parameter int LIST_DEPTH = 3
) (
  input  logic [LIST_DEPTH-1:0][8:0] zero_list,
  input  logic [LIST_DEPTH-1:0][8:0] one_list,
  output logic [LIST_DEPTH-1:0][8:0] merged,
  output logic [LIST_DEPTH-1:0]      decision
);

  localparam int L = LIST_DEPTH;

  // Modulo 512 compare, a better than b
  // Bit 8 of a - b is the sum of both bit 8s and the borrow out of the low byte.
  function automatic logic better(input logic [8:0] a, input logic [8:0] b);
    return a[8] ^ b[8] ^ (a[7:0] < b[7:0]);
  endfunction

  // Predecessor 0 rank j goes before predecessor 1 rank k, ties to predecessor 0
  logic [L-1:0][L-1:0] zero_first;

  for (genvar j = 0; j < L; j++) begin : g_zero
    for (genvar k = 0; k < L; k++) begin : g_one
      if (j + k < L) begin : g_compare
        assign zero_first[j][k] = !better(one_list[k], zero_list[j]);
      end else begin : g_unused
        assign zero_first[j][k] = 1'b0;
      end
    end
  end

  // One-hot rank selects
  logic [L-1:0][L-1:0] zero_select;
  logic [L-1:0][L-1:0] one_select;

  for (genvar r = 0; r < L; r++) begin : g_rank
    for (genvar j = 0; j < L; j++) begin : g_source
      if (j > r) begin : g_out_of_reach
        assign zero_select[r][j] = 1'b0;
        assign one_select[r][j] = 1'b0;
      end else if (j == r) begin : g_head
        assign zero_select[r][j] = zero_first[j][0];
        assign one_select[r][j] = !zero_first[0][j];
      end else begin : g_inner
        assign zero_select[r][j] = !zero_first[j][r-j-1] && zero_first[j][r-j];
        assign one_select[r][j] = zero_first[r-j-1][j] && !zero_first[r-j][j];
      end
    end
  end

  // Rank outputs
  for (genvar r = 0; r < L; r++) begin : g_output
    logic [8:0] pick;

    always_comb begin
      pick = '0;
      for (int j = 0; j <= r; j++) begin
        if (zero_select[r][j]) begin
          pick = pick | zero_list[j];
        end
        if (one_select[r][j]) begin
          pick = pick | one_list[j];
        end
      end
    end

    assign merged[r] = pick;
    assign decision[r] = |one_select[r];
  end

endmodule
