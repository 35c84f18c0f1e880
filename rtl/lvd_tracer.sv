// One list tracer: state and rank walked back through the crossbar rows
module lvd_tracer #(
  parameter int LIST_DEPTH = 3,
  parameter int START_RANK = 0
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     start,
  input  logic                     step,
  input  logic [64*LIST_DEPTH-1:0] words,
  output logic                     decoded_bit
);

  localparam int L = LIST_DEPTH;
  localparam int RANK_WIDTH = $clog2(L);

  logic [5:0]            state;
  logic [RANK_WIDTH-1:0] rank;
  logic [63:0][L-1:0]    word_table;
  logic [L-1:0]          word;
  logic                  decision;
  logic [RANK_WIDTH-1:0] next_rank;

  // Word of the current state
  assign word_table = words;
  assign word = word_table[state];
  assign decision = word[rank];

  // Rank in the predecessor's list
  always_comb begin
    next_rank = '0;
    for (int i = 0; i < L - 1; i++) begin
      if (RANK_WIDTH'(i) < rank && word[i] == decision) begin
        next_rank = next_rank + RANK_WIDTH'(1);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= '0;
      rank <= '0;
    end else if (start) begin
      state <= '0;
      rank <= RANK_WIDTH'(START_RANK);
    end else if (step) begin
      state <= {state[4:0], decision};
      rank <= next_rank;
    end
  end

  assign decoded_bit = state[5];

endmodule
