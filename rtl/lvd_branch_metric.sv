// Branch metrics of one trellis step for the four code pairs
module lvd_branch_metric (
  input  logic [3:0]  first_symbol,
  input  logic [3:0]  second_symbol,
  input  logic        first_kept,
  input  logic        second_kept,
  input  logic        invert,
  output logic [15:0] metric
);

  // Hard decisions and confidences
  // For offset binary, |2y - 15| >> 1 is y[2:0] when y[3] is set and its inverse when not.
  logic       first_hard;
  logic       second_hard;
  logic [2:0] first_confidence;
  logic [2:0] second_confidence;

  assign first_hard = first_symbol[3];
  assign second_hard = second_symbol[3] ^ invert;
  assign first_confidence = first_kept ? first_symbol[2:0] ^ {3{~first_symbol[3]}} : 3'd0;
  assign second_confidence = second_kept ? second_symbol[2:0] ^ {3{~second_symbol[3]}} : 3'd0;

  // Pair sums
  for (genvar p = 0; p < 4; p++) begin : g_pair
    localparam bit C1 = p[1];
    localparam bit C2 = p[0];

    logic [2:0] first_metric;
    logic [2:0] second_metric;

    assign first_metric = first_hard != C1 ? first_confidence : 3'd0;
    assign second_metric = second_hard != C2 ? second_confidence : 3'd0;
    assign metric[4*p +: 4] = {1'b0, first_metric} + {1'b0, second_metric};
  end

endmodule
