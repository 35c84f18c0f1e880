// One list tracer: state and rank walked back through the crossbar rows
module lvd_tracer #(
  parameter logic [1:0] START_RANK = 2'd0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         step,
  input  logic [255:0] words,
  output logic         decoded_bit
);

  logic [5:0]       state;
  logic [1:0]       rank;
  logic [63:0][3:0] word_table;
  logic [3:0]       word;
  logic             decision;
  logic [1:0]       next_rank;

  // Word of the current state
  assign word_table = words;
  assign word = word_table[state];
  assign decision = word[rank];

  // Rank in the predecessor's list
  always_comb begin
    next_rank = 2'd0;
    for (int i = 0; i < 3; i++) begin
      if (2'(i) < rank && word[i] == decision) begin
        next_rank = next_rank + 2'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= '0;
      rank <= '0;
    end else if (start) begin
      state <= '0;
      rank <= START_RANK;
    end else if (step) begin
      state <= {state[4:0], decision};
      rank <= next_rank;
    end
  end

  assign decoded_bit = state[5];

endmodule
