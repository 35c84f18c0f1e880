// Decoder top: front end, four list ACS partitions, survivor banks, traceback, output,
// configuration and the register ring node.
module lvd (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        sym_valid,
  output logic        sym_ready,
  input  logic [7:0]  sym_data,
  input  logic        sym_first,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [7:0]  m_axis_tdata,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        scan_en,
  input  logic        test_mode,
  // The back end stitches the core and ring chains on bits 8 to 11.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0] scan_out
);

  localparam int LIST_DEPTH = 3;
  localparam int LIST_WIDTH = 16 * LIST_DEPTH * 9;
  localparam int DECISION_WIDTH = 16 * LIST_DEPTH;
  localparam int BANK_WIDTH = 8 * LIST_DEPTH;

  // Resets
  logic core_rst_n;
  logic ring_node_rst_n;

  lvd_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  lvd_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_node_rst_n)
  );

  // Configuration and counters
  logic        cfg_req;
  logic [11:0] cfg_data;
  logic        cfg_ack;
  logic        snap_req;
  logic [44:0] snap_data;
  logic        snap_ack;
  logic        core_ready;
  logic        count_pass;
  logic        count_fail;
  logic        cfg_valid;
  logic [8:0]  cfg_length;
  logic [2:0]  cfg_rate;

  lvd_core_config u_core_config (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .cfg_req    (cfg_req),
    .cfg_data   (cfg_data),
    .cfg_ack    (cfg_ack),
    .snap_req   (snap_req),
    .snap_data  (snap_data),
    .snap_ack   (snap_ack),
    .core_ready (core_ready),
    .count_pass (count_pass),
    .count_fail (count_fail),
    .cfg_valid  (cfg_valid),
    .cfg_length (cfg_length),
    .cfg_rate   (cfg_rate)
  );

  lvd_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_node_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .cfg_req        (cfg_req),
    .cfg_data       (cfg_data),
    .cfg_ack        (cfg_ack),
    .snap_req       (snap_req),
    .snap_data      (snap_data),
    .snap_ack       (snap_ack),
    .core_ready     (core_ready)
  );

  // Front end
  logic [15:0] bm_data;
  logic        step_start;
  logic        step_last;
  logic [8:0]  wr_addr;
  logic        trace_valid;
  logic        trace_ready;
  logic [8:0]  trace_length;
  logic        trace_half;
  logic        trace_cut;
  logic        release_valid;
  logic        release_half;

  lvd_front_end u_front_end (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .cfg_valid     (cfg_valid),
    .cfg_length    (cfg_length),
    .cfg_rate      (cfg_rate),
    .sym_valid     (sym_valid),
    .sym_ready     (sym_ready),
    .sym_data      (sym_data),
    .sym_first     (sym_first),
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

  // Partitions
  // P0 and P2 take their predecessors from states 0 to 31, P1 and P3 from states 32 to 63.
  logic [3:0][LIST_WIDTH-1:0]     list;
  logic [3:0][DECISION_WIDTH-1:0] dec_data;
  logic [3:0]                     dec_valid;

  lvd_acs u_acs0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .part_index (2'd0),
    .bm_data    (bm_data),
    .step_start (step_start),
    .step_last  (step_last),
    .list_lo    (list[0]),
    .list_hi    (list[1]),
    .list_out   (list[0]),
    .dec_data   (dec_data[0]),
    .dec_valid  (dec_valid[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0])
  );

  lvd_acs u_acs1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .part_index (2'd1),
    .bm_data    (bm_data),
    .step_start (step_start),
    .step_last  (step_last),
    .list_lo    (list[2]),
    .list_hi    (list[3]),
    .list_out   (list[1]),
    .dec_data   (dec_data[1]),
    .dec_valid  (dec_valid[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2])
  );

  lvd_acs u_acs2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .part_index (2'd2),
    .bm_data    (bm_data),
    .step_start (step_start),
    .step_last  (step_last),
    .list_lo    (list[0]),
    .list_hi    (list[1]),
    .list_out   (list[2]),
    .dec_data   (dec_data[2]),
    .dec_valid  (dec_valid[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4])
  );

  lvd_acs u_acs3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .part_index (2'd3),
    .bm_data    (bm_data),
    .step_start (step_start),
    .step_last  (step_last),
    .list_lo    (list[2]),
    .list_hi    (list[3]),
    .list_out   (list[3]),
    .dec_data   (dec_data[3]),
    .dec_valid  (dec_valid[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6])
  );

  assign scan_out[11:8] = '0;

  // Survivor banks
  // Bank b holds states 8b to 8b + 7, so partition p writes banks 2p and 2p + 1.
  logic                       rd_en;
  logic [8:0]                 rd_addr;
  logic [7:0][BANK_WIDTH-1:0] rd_data;

  lvd_bank #(
    .WIDTH (BANK_WIDTH)
  ) u_bank0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .wr_en     (dec_valid[0]),
    .wr_addr   (wr_addr),
    .wr_data   (dec_data[0][BANK_WIDTH-1:0]),
    .rd_en     (rd_en),
    .rd_addr   (rd_addr),
    .rd_data   (rd_data[0])
  );

  lvd_bank #(
    .WIDTH (BANK_WIDTH)
  ) u_bank1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .wr_en     (dec_valid[0]),
    .wr_addr   (wr_addr),
    .wr_data   (dec_data[0][DECISION_WIDTH-1:BANK_WIDTH]),
    .rd_en     (rd_en),
    .rd_addr   (rd_addr),
    .rd_data   (rd_data[1])
  );

  lvd_bank #(
    .WIDTH (BANK_WIDTH)
  ) u_bank2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .wr_en     (dec_valid[1]),
    .wr_addr   (wr_addr),
    .wr_data   (dec_data[1][BANK_WIDTH-1:0]),
    .rd_en     (rd_en),
    .rd_addr   (rd_addr),
    .rd_data   (rd_data[2])
  );

  lvd_bank #(
    .WIDTH (BANK_WIDTH)
  ) u_bank3 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .wr_en     (dec_valid[1]),
    .wr_addr   (wr_addr),
    .wr_data   (dec_data[1][DECISION_WIDTH-1:BANK_WIDTH]),
    .rd_en     (rd_en),
    .rd_addr   (rd_addr),
    .rd_data   (rd_data[3])
  );

  lvd_bank #(
    .WIDTH (BANK_WIDTH)
  ) u_bank4 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .wr_en     (dec_valid[2]),
    .wr_addr   (wr_addr),
    .wr_data   (dec_data[2][BANK_WIDTH-1:0]),
    .rd_en     (rd_en),
    .rd_addr   (rd_addr),
    .rd_data   (rd_data[4])
  );

  lvd_bank #(
    .WIDTH (BANK_WIDTH)
  ) u_bank5 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .wr_en     (dec_valid[2]),
    .wr_addr   (wr_addr),
    .wr_data   (dec_data[2][DECISION_WIDTH-1:BANK_WIDTH]),
    .rd_en     (rd_en),
    .rd_addr   (rd_addr),
    .rd_data   (rd_data[5])
  );

  lvd_bank #(
    .WIDTH (BANK_WIDTH)
  ) u_bank6 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .wr_en     (dec_valid[3]),
    .wr_addr   (wr_addr),
    .wr_data   (dec_data[3][BANK_WIDTH-1:0]),
    .rd_en     (rd_en),
    .rd_addr   (rd_addr),
    .rd_data   (rd_data[6])
  );

  lvd_bank #(
    .WIDTH (BANK_WIDTH)
  ) u_bank7 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .wr_en     (dec_valid[3]),
    .wr_addr   (wr_addr),
    .wr_data   (dec_data[3][DECISION_WIDTH-1:BANK_WIDTH]),
    .rd_en     (rd_en),
    .rd_addr   (rd_addr),
    .rd_data   (rd_data[7])
  );

  // Traceback and output
  lvd_traceback #(
    .LIST_DEPTH (LIST_DEPTH)
  ) u_traceback (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .trace_valid   (trace_valid),
    .trace_ready   (trace_ready),
    .trace_length  (trace_length),
    .trace_half    (trace_half),
    .trace_cut     (trace_cut),
    .release_valid (release_valid),
    .release_half  (release_half),
    .rd_en         (rd_en),
    .rd_addr       (rd_addr),
    .rd_data       (rd_data),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .count_pass    (count_pass),
    .count_fail    (count_fail)
  );

endmodule
