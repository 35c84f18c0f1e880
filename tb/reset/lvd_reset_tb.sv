`timescale 1ns/1ps

// Four-state reset check of the decoder top from an unknown start
module lvd_reset_tb;

  localparam real CLK_PERIOD_NS = 12.5;
  localparam real RING_PERIOD_NS = 50.0;
  localparam real RING_PHASE_NS = 11.85;
  localparam real RESET_LENGTH_NS = 200.0;
  localparam int SETTLE_CYCLES = 4;
  localparam int WATCH_RING_CYCLES = 40;
  localparam int IN_RESET = 0;
  localparam int AFTER_RELEASE = 1;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic ring_rst_n;

  logic sym_valid = 1'b0;
  logic sym_ready;
  logic [7:0] sym_data = 8'h00;
  logic sym_first = 1'b0;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic [7:0] m_axis_tdata;
  logic m_axis_tlast;
  logic m_axis_tuser;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = 8'h00;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [11:0] scan_in = 12'h000;
  logic [11:0] scan_out;

  lvd dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .sym_valid(sym_valid),
    .sym_ready(sym_ready),
    .sym_data(sym_data),
    .sym_first(sym_first),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  int failures = 0;
  logic [15:0] reported = '0;

  // First failure of each port and phase
  function automatic void report(int phase, int port, string value);
    string phase_names[2] = '{"in reset", "after release"};
    string port_names[8] = '{"sym_ready", "m_axis_tvalid", "m_axis_tdata", "m_axis_tlast", "m_axis_tuser",
                              "ring_out_valid", "ring_out_data", "scan_out"};
    failures++;
    if (!reported[8 * phase + port])
      $display("RESET FAIL %0.2f ns %s: %s = %s", $realtime, phase_names[phase], port_names[port], value);
    reported[8 * phase + port] = 1'b1;
  endfunction

  // Every output known
  task automatic check_known(int phase);
    if ($isunknown(sym_ready)) report(phase, 0, $sformatf("%b", sym_ready));
    if ($isunknown(m_axis_tvalid)) report(phase, 1, $sformatf("%b", m_axis_tvalid));
    if ($isunknown(m_axis_tdata)) report(phase, 2, $sformatf("%b", m_axis_tdata));
    if ($isunknown(m_axis_tlast)) report(phase, 3, $sformatf("%b", m_axis_tlast));
    if ($isunknown(m_axis_tuser)) report(phase, 4, $sformatf("%b", m_axis_tuser));
    if ($isunknown(ring_out_valid)) report(phase, 5, $sformatf("%b", ring_out_valid));
    if ($isunknown(ring_out_data)) report(phase, 6, $sformatf("%b", ring_out_data));
    if ($isunknown(scan_out)) report(phase, 7, $sformatf("%b", scan_out));
  endtask

  // Reset values of the port table
  task automatic check_reset_values(int phase);
    if (sym_ready !== 1'b0) report(phase, 0, $sformatf("%b", sym_ready));
    if (m_axis_tvalid !== 1'b0) report(phase, 1, $sformatf("%b", m_axis_tvalid));
    if (m_axis_tdata !== 8'h00) report(phase, 2, $sformatf("%b", m_axis_tdata));
    if (m_axis_tlast !== 1'b0) report(phase, 3, $sformatf("%b", m_axis_tlast));
    if (m_axis_tuser !== 1'b0) report(phase, 4, $sformatf("%b", m_axis_tuser));
    if (ring_out_valid !== 1'b0) report(phase, 5, $sformatf("%b", ring_out_valid));
    if (ring_out_data !== 8'h00) report(phase, 6, $sformatf("%b", ring_out_data));
    if ($isunknown(scan_out)) report(phase, 7, $sformatf("%b", scan_out));
  endtask

  // Both resets from time zero, clocks running
  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_LENGTH_NS - 1.0);
    check_reset_values(IN_RESET);
    #1.0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("RESET released at %0.2f ns", $realtime);

    // Both synchronizers settle, then every edge of either clock is judged
    repeat (SETTLE_CYCLES) @(posedge ring_clk);
    fork
      begin
        forever begin
          @(posedge clk);
          #1.0;
          check_known(AFTER_RELEASE);
        end
      end
      begin
        forever begin
          @(posedge ring_clk);
          #1.0;
          check_known(AFTER_RELEASE);
        end
      end
      repeat (WATCH_RING_CYCLES) @(posedge ring_clk);
    join_any
    disable fork;

    // Reload and fetch end within 40 ring_clk cycles of a joint release
    if (sym_ready !== 1'b1) begin
      failures++;
      $display("RESET FAIL %0.2f ns: sym_ready = %b, the configuration fetch has not finished", $realtime,
               sym_ready);
    end

    if (failures == 0)
      $display("RESET PASS sym_ready=%b m_axis_tvalid=%b ring_out_valid=%b scan_out=%h at %0.2f ns",
               sym_ready, m_axis_tvalid, ring_out_valid, scan_out, $realtime);
    else
      $display("RESET FAIL %0d samples of unknown or wrong outputs", failures);
    $finish;
  end

endmodule
