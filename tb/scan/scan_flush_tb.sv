`timescale 1ns/1ps

// Scan flush of a gate-level netlist, the partition's or the top's
module scan_flush_tb #(
  parameter bit TOP_LEVEL = 1'b0
);

  localparam int CHAINS = TOP_LEVEL ? 12 : 2;
  localparam real SHIFT_PERIOD_NS = 50.0;
  localparam int MAX_LENGTH = 4096;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Shift mode, both clock domains on the one shift clock, resets released and inputs idle
  if (TOP_LEVEL) begin : g_top
    logic m_axis_tvalid;
    logic [7:0] m_axis_tdata;
    logic m_axis_tlast;
    logic m_axis_tuser;
    logic sym_ready;
    logic ring_out_valid;
    logic [7:0] ring_out_data;

    lvd dut (
      .clk(clk),
      .rst_n(rst_n),
      .ring_clk(clk),
      .ring_rst_n(rst_n),
      .sym_valid(1'b0),
      .sym_ready(sym_ready),
      .sym_data(8'h00),
      .sym_first(1'b0),
      .m_axis_tvalid(m_axis_tvalid),
      .m_axis_tready(1'b0),
      .m_axis_tdata(m_axis_tdata),
      .m_axis_tlast(m_axis_tlast),
      .m_axis_tuser(m_axis_tuser),
      .ring_in_valid(1'b0),
      .ring_in_data(8'h00),
      .ring_out_valid(ring_out_valid),
      .ring_out_data(ring_out_data),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .scan_in(scan_in),
      .scan_out(scan_out)
    );
  end else begin : g_partition
    logic [431:0] list_out;
    logic [47:0] dec_data;
    logic dec_valid;

    lvd_acs dut (
      .clk(clk),
      .rst_n(rst_n),
      .part_index(2'd0),
      .bm_data(16'h0000),
      .step_start(1'b0),
      .step_last(1'b0),
      .list_lo(432'd0),
      .list_hi(432'd0),
      .list_out(list_out),
      .dec_data(dec_data),
      .dec_valid(dec_valid),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .scan_in(scan_in),
      .scan_out(scan_out)
    );
  end

  initial forever #(SHIFT_PERIOD_NS / 2.0) clk = ~clk;

  // Chain lengths and polarities from the netlist trace
  int length [CHAINS];
  bit invert [CHAINS];
  int pattern_length [CHAINS];
  int cycles = 0;

  // Walking one, then ones, zeros and an alternating run, a quarter each
  function automatic bit pattern_bit(int chain, int index);
    int quarter = pattern_length[chain] / 4;
    if (index >= pattern_length[chain])
      return 1'b0;
    case (index / quarter)
      0: return index == 0;
      1: return 1'b1;
      2: return 1'b0;
      default: return index[0];
    endcase
  endfunction

  int mismatches = 0;
  int compared = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1 || value > MAX_LENGTH) begin
        $display("SCAN FAIL chain %0d: no usable length given", chain);
        $finish;
      end
      length[chain] = value;
      invert[chain] = $test$plusargs($sformatf("invert%0d", chain));
      pattern_length[chain] = 4 * ((value + 8 + 3) / 4);
      if (pattern_length[chain] + value > cycles)
        cycles = pattern_length[chain] + value;
    end

    // Inputs change at the falling edge, where the outputs are read too
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        bit expected;
        index = cycle - length[chain];
        if (index >= 0 && index < pattern_length[chain]) begin
          expected = pattern_bit(chain, index) ^ invert[chain];
          compared++;
          if (scan_out[chain] !== expected) begin
            mismatches++;
            if (mismatches <= 20)
              $display("SCAN FAIL chain %0d bit %0d: scan_out %b, expected %b", chain, index,
                       scan_out[chain], expected);
          end
        end
        scan_in[chain] = pattern_bit(chain, cycle);
      end
    end

    if (mismatches == 0)
      $display("SCAN PASS %0d chains, %0d bits compared over %0d shift cycles", CHAINS, compared, cycles);
    else
      $display("SCAN FAIL %0d of %0d bits differ", mismatches, compared);
    $finish;
  end

endmodule
