// List add-compare-select for 16 of the 64 trellis states, global state 16 * part_index + i.
// In the cycle of step_start we load each state's two predecessor lists and the step's
// branch metrics into the candidate register, straight from the ports. In the next cycle
// every state adds the metrics, merges its two candidate lists, and the metric and
// decision registers load the result, or the start values when the step ends a frame.
module lvd_acs #(
  parameter int LIST_DEPTH = 3
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [1:0]                    part_index,
  input  logic [15:0]                   bm_data,
  input  logic                          step_start,
  input  logic                          step_last,
  input  logic [16*LIST_DEPTH*9-1:0]    list_lo,
  input  logic [16*LIST_DEPTH*9-1:0]    list_hi,
  output logic [16*LIST_DEPTH*9-1:0]    list_out,
  output logic [16*LIST_DEPTH-1:0]      dec_data,
  output logic                          dec_valid,
  input  logic                          scan_en,
  // The back end stitches the chains and test_mode has no use in this partition.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                          test_mode,
  input  logic [1:0]                    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]                    scan_out
);

  localparam int L = LIST_DEPTH;

  assign scan_out = '0;

  // Step control
  logic step_merge;
  logic clk_add;
  logic clk_merge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_merge <= 1'b0;
      dec_valid <= 1'b0;
    end else begin
      step_merge <= step_start;
      dec_valid <= step_merge;
    end
  end

  // Both gates stay open while reset is asserted, so that the gated registers see clock
  // edges and take their reset values even when rst_n is low from power-up on.
  logic add_enable;
  logic merge_enable;

  assign add_enable = step_start || !rst_n;
  assign merge_enable = step_merge || !rst_n;

  lvd_clock_gate u_gate_add (
    .clk         (clk),
    .enable      (add_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_add)
  );

  lvd_clock_gate u_gate_merge (
    .clk         (clk),
    .enable      (merge_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_merge)
  );

  // Branch metrics by pair label
  // The part index sets state bits 5:4, which flip the code pairs of all 16 states
  // alike, so one shared permutation of bm_data serves every state.
  logic [3:0][3:0] pair_metric;
  logic [1:0]      pair_flip;
  logic [3:0][3:0] branch_metric;

  assign pair_metric = bm_data;
  assign pair_flip = {part_index[1] ^ part_index[0], part_index[1]};

  for (genvar q = 0; q < 4; q++) begin : g_branch
    assign branch_metric[q] = pair_metric[2'(q) ^ pair_flip];
  end

  // Predecessor lists
  logic [15:0][L-1:0][8:0] lower_list;
  logic [15:0][L-1:0][8:0] upper_list;

  assign lower_list = list_lo;
  assign upper_list = list_hi;

  // Stage A, capture
  // The adds wait for stage B, which has the slack, so that the list inputs go
  // straight into flip-flops after their long flight across the top.
  logic [15:0][1:0][L-1:0][8:0] candidate;
  logic [3:0][3:0]              step_metric;
  logic                         last_merge;

  always_ff @(posedge clk_add or negedge rst_n) begin
    if (!rst_n) begin
      last_merge <= 1'b0;
      step_metric <= '0;
    end else begin
      last_merge <= step_last;
      step_metric <= branch_metric;
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_add
    localparam int ENTRY = (2 * i) % 16;

    logic [1:0][L-1:0][8:0] source;

    if (i < 8) begin : g_lower
      assign source[0] = lower_list[ENTRY];
      assign source[1] = lower_list[ENTRY+1];
    end else begin : g_upper
      assign source[0] = upper_list[ENTRY];
      assign source[1] = upper_list[ENTRY+1];
    end

    always_ff @(posedge clk_add or negedge rst_n) begin
      if (!rst_n) begin
        candidate[i] <= '0;
      end else begin
        candidate[i] <= source;
      end
    end
  end

  // Stage B, add, merge and register
  // Entry (0, 0) starts at 0 in copy 0 and at 128 elsewhere. We store its bit 7 relative
  // to the strap so that every flip-flop resets to a constant. The strap passes through a
  // register without reset, which holds it from the first clock edge on, reset or not, so
  // that no path runs from part_index to list_out.
  logic       strap_offset;
  logic [8:0] origin_offset;

  always_ff @(posedge clk) begin
    strap_offset <= |part_index;
  end

  assign origin_offset = {1'b0, strap_offset, 7'd0};

  logic [15:0][L-1:0][8:0] metric;
  logic [15:0][L-1:0][8:0] metric_out;

  for (genvar i = 0; i < 16; i++) begin : g_merge
    localparam logic [1:0] PAIR = {i[3] ^ i[2], i[3] ^ i[2] ^ i[0]};

    logic [L-1:0][8:0] zero_sum;
    logic [L-1:0][8:0] one_sum;
    logic [L-1:0][8:0] merged;
    logic [L-1:0]      decision;

    for (genvar r = 0; r < L; r++) begin : g_sum
      assign zero_sum[r] = candidate[i][0][r] + {5'd0, step_metric[PAIR]};
      assign one_sum[r] = candidate[i][1][r] + {5'd0, step_metric[~PAIR]};
    end

    lvd_acs_merge #(
      .LIST_DEPTH (L)
    ) u_merge (
      .zero_list (zero_sum),
      .one_list  (one_sum),
      .merged    (merged),
      .decision  (decision)
    );

    always_ff @(posedge clk_merge or negedge rst_n) begin
      if (!rst_n) begin
        dec_data[L*i +: L] <= '0;
      end else begin
        dec_data[L*i +: L] <= decision;
      end
    end

    for (genvar r = 0; r < L; r++) begin : g_rank
      localparam logic [8:0] START = (i == 0 && r == 0) ? 9'd0 : 9'd128;
      localparam bit         ORIGIN = (i == 0 && r == 0);

      logic [8:0] stored;

      assign stored = ORIGIN ? merged[r] ^ origin_offset : merged[r];

      always_ff @(posedge clk_merge or negedge rst_n) begin
        if (!rst_n) begin
          metric[i][r] <= START;
        end else if (last_merge) begin
          metric[i][r] <= START;
        end else begin
          metric[i][r] <= stored;
        end
      end

      assign metric_out[i][r] = ORIGIN ? metric[i][r] ^ origin_offset : metric[i][r];
    end
  end

  assign list_out = metric_out;

endmodule
