// Symbol input, framing, depuncturing and step issue of the decoder core
module lvd_front_end (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_valid,
  input  logic [8:0]  cfg_length,
  input  logic [2:0]  cfg_rate,
  input  logic        sym_valid,
  output logic        sym_ready,
  input  logic [7:0]  sym_data,
  input  logic        sym_first,
  output logic [15:0] bm_data,
  output logic        step_start,
  output logic        step_last,
  output logic [8:0]  wr_addr,
  output logic        trace_valid,
  input  logic        trace_ready,
  output logic [8:0]  trace_length,
  output logic        trace_half,
  output logic        trace_cut,
  input  logic        release_valid,
  input  logic        release_half
);

  // Symbol FIFO
  logic       head_valid;
  logic [7:0] head_data;
  logic       head_first;
  logic [8:0] head_length;
  logic [2:0] head_rate;
  logic       head_pop;

  lvd_symbol_fifo u_symbol_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .cfg_valid   (cfg_valid),
    .cfg_length  (cfg_length),
    .cfg_rate    (cfg_rate),
    .sym_valid   (sym_valid),
    .sym_ready   (sym_ready),
    .sym_data    (sym_data),
    .sym_first   (sym_first),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_first  (head_first),
    .head_length (head_length),
    .head_rate   (head_rate),
    .head_pop    (head_pop)
  );

  // Framing and depuncturing
  logic       step_ready;
  logic       step_take;
  logic [3:0] first_symbol;
  logic [3:0] second_symbol;
  logic       first_kept;
  logic       second_kept;
  logic       invert;
  logic [7:0] step_index;
  logic       step_final;
  logic       frame_half;
  logic [8:0] frame_length;
  logic       frame_cut;

  lvd_depuncture u_depuncture (
    .clk           (clk),
    .rst_n         (rst_n),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_first    (head_first),
    .head_length   (head_length),
    .head_rate     (head_rate),
    .head_pop      (head_pop),
    .step_ready    (step_ready),
    .step_take     (step_take),
    .first_symbol  (first_symbol),
    .second_symbol (second_symbol),
    .first_kept    (first_kept),
    .second_kept   (second_kept),
    .invert        (invert),
    .step_index    (step_index),
    .step_final    (step_final),
    .frame_half    (frame_half),
    .frame_length  (frame_length),
    .frame_cut     (frame_cut)
  );

  // Branch metrics
  logic [15:0] metric;

  lvd_branch_metric u_branch_metric (
    .first_symbol  (first_symbol),
    .second_symbol (second_symbol),
    .first_kept    (first_kept),
    .second_kept   (second_kept),
    .invert        (invert),
    .metric        (metric)
  );

  // Step issue and bank halves
  lvd_step_sequencer u_step_sequencer (
    .clk           (clk),
    .rst_n         (rst_n),
    .step_ready    (step_ready),
    .step_take     (step_take),
    .metric        (metric),
    .step_index    (step_index),
    .step_final    (step_final),
    .frame_half    (frame_half),
    .frame_length  (frame_length),
    .frame_cut     (frame_cut),
    .bm_data       (bm_data),
    .step_start    (step_start),
    .step_last     (step_last),
    .wr_addr       (wr_addr),
    .trace_valid   (trace_valid),
    .trace_ready   (trace_ready),
    .trace_length  (trace_length),
    .trace_half    (trace_half),
    .trace_cut     (trace_cut),
    .release_valid (release_valid),
    .release_half  (release_half)
  );

endmodule
