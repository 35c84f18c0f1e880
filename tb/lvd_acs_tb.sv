`timescale 1ns/1ps

// Self-checking testbench of the list ACS partition at its own ports
module lvd_acs_tb;

  localparam int L = 3;
  localparam int STATES = 16;
  localparam int ENTRIES = STATES * L;
  localparam int LIST_BITS = ENTRIES * 9;
  localparam int RESET_CYCLES = 20;
  localparam int STEPS_PER_PART = 64;
  localparam int MAX_ERRORS = 20;
  localparam int WATCHDOG_CYCLES = 20000;

  // Clock, reset and strap
  real clk_period_ns = 12.5;
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [1:0] part_index = 2'd0;

  // Step inputs
  logic [15:0] bm_data = '0;
  logic step_start = 1'b0;
  logic step_last = 1'b0;
  logic [LIST_BITS-1:0] list_lo = '0;
  logic [LIST_BITS-1:0] list_hi = '0;

  // Results
  logic [LIST_BITS-1:0] list_out;
  logic [ENTRIES-1:0] dec_data;
  logic dec_valid;

  // Scan, held off
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [1:0] scan_in = 2'b00;
  logic [1:0] scan_out;

  lvd_acs dut (
    .clk(clk),
    .rst_n(rst_n),
    .part_index(part_index),
    .bm_data(bm_data),
    .step_start(step_start),
    .step_last(step_last),
    .list_lo(list_lo),
    .list_hi(list_hi),
    .list_out(list_out),
    .dec_data(dec_data),
    .dec_valid(dec_valid),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run bookkeeping
  int error_count = 0;
  int cycle = 0;
  int steps_issued = 0;
  int pulses_seen = 0;
  int reset_pulse_checks = 0;
  string stage = "power-up";
  logic [31:0] random_state = 32'h2545_f491;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= MAX_ERRORS)
      $display("BENCH FAIL %0.1f ns, cycle %0d, %s, part %0d: %s", $realtime, cycle, stage, part_index, message);
    if (error_count == MAX_ERRORS) begin
      $display("BENCH FAIL stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % limit);
  endfunction

  // Reference ACS
  function automatic logic better(logic [8:0] a, logic [8:0] b);
    logic [8:0] difference;
    difference = a - b;
    return difference[8];
  endfunction

  function automatic logic [LIST_BITS-1:0] start_lists(logic [1:0] part);
    logic [LIST_BITS-1:0] lists;
    for (int e = 0; e < ENTRIES; e++)
      lists[9*e +: 9] = 9'd128;
    if (part == 2'd0)
      lists[8:0] = 9'd0;
    return lists;
  endfunction

  function automatic logic [3:0] branch_metric(logic [15:0] metrics, logic [5:0] state, logic d);
    logic c1;
    logic c2;
    int pair;
    c1 = state[5] ^ state[4] ^ state[3] ^ state[2] ^ d;
    c2 = state[5] ^ state[3] ^ state[2] ^ state[0] ^ d;
    pair = 2 * int'(c1) + int'(c2);
    return metrics[4*pair +: 4];
  endfunction

  task automatic reference_step(
    output logic [LIST_BITS-1:0] lists,
    output logic [ENTRIES-1:0] decisions
  );
    for (int i = 0; i < STATES; i++) begin
      logic [5:0] state;
      logic [LIST_BITS-1:0] source;
      logic [1:0][L-1:0][8:0] candidate;
      int taken [2];

      state = {part_index, 4'(i)};
      source = i < 8 ? list_lo : list_hi;
      for (int d = 0; d < 2; d++) begin
        int entry;
        logic [3:0] metric;
        entry = (2 * i + d) % 16;
        metric = branch_metric(bm_data, state, d[0]);
        for (int r = 0; r < L; r++)
          candidate[d][r] = source[9*(L*entry + r) +: 9] + {5'd0, metric};
      end

      taken[0] = 0;
      taken[1] = 0;
      for (int r = 0; r < L; r++) begin
        logic d;
        d = better(candidate[1][taken[1]], candidate[0][taken[0]]);
        lists[9*(L*i + r) +: 9] = candidate[d][taken[d]];
        decisions[L*i + r] = d;
        taken[d]++;
      end
    end
    if (step_last)
      lists = start_lists(part_index);
  endtask

  // Stimulus
  // Each list is sorted and the six candidates of a merge span less than 256, so the
  // modulo order is total over them and the best three of six are well defined.
  function automatic logic [L*9-1:0] random_list(logic [8:0] center, int spread, int gap);
    logic [L*9-1:0] list;
    logic [8:0] value;
    value = center + 9'(random_below(spread + 1));
    for (int r = 0; r < L; r++) begin
      list[9*r +: 9] = value;
      value = value + 9'(random_below(gap + 1));
    end
    return list;
  endfunction

  task automatic drive_idle();
    step_start = 1'b0;
    step_last = random_below(2) == 1;
    bm_data = 16'(next_random());
    for (int b = 0; b < LIST_BITS; b += 16) begin
      list_lo[b +: 16] = 16'(next_random());
      list_hi[b +: 16] = 16'(next_random());
    end
  endtask

  // Expected outputs
  logic [LIST_BITS-1:0] expected_lists;
  logic [ENTRIES-1:0] expected_decisions;
  logic [LIST_BITS-1:0] issued_lists;
  logic [ENTRIES-1:0] issued_decisions;
  logic [LIST_BITS-1:0] merging_lists;
  logic [ENTRIES-1:0] merging_decisions;
  bit checking = 1'b0;
  bit decisions_known = 1'b0;
  bit expect_valid = 1'b0;
  bit step_issued = 1'b0;
  bit step_merging = 1'b0;

  task automatic drive_step(bit last);
    logic [8:0] center;
    int spread;
    int gap;

    case (random_below(3))
      0: begin spread = 6; gap = 3; end
      1: begin spread = 40; gap = 20; end
      default: begin spread = 100; gap = 60; end
    endcase
    center = 9'(next_random());

    step_start = 1'b1;
    step_last = last;
    for (int p = 0; p < 4; p++)
      bm_data[4*p +: 4] = 4'(random_below(15));
    for (int e = 0; e < STATES; e++) begin
      list_lo[9*L*e +: 9*L] = random_list(center, spread, gap);
      list_hi[9*L*e +: 9*L] = random_list(center, spread, gap);
    end

    reference_step(issued_lists, issued_decisions);
    step_issued = 1'b1;
    steps_issued++;
  endtask

  // Output checks
  function automatic void check_outputs();
    if (dec_valid !== expect_valid)
      fail($sformatf("dec_valid is %b, expected %b", dec_valid, expect_valid));
    if (dec_valid === 1'b1 && expect_valid)
      pulses_seen++;

    for (int e = 0; e < ENTRIES; e++) begin
      if (list_out[9*e +: 9] !== expected_lists[9*e +: 9]) begin
        fail($sformatf("list_out entry (%0d, %0d) is %0d, expected %0d",
                       e / L, e % L, list_out[9*e +: 9], expected_lists[9*e +: 9]));
        break;
      end
    end

    if (decisions_known) begin
      for (int i = 0; i < STATES; i++) begin
        if (dec_data[L*i +: L] !== expected_decisions[L*i +: L]) begin
          fail($sformatf("dec_data of state %0d is %b, expected %b",
                         i, dec_data[L*i +: L], expected_decisions[L*i +: L]));
          break;
        end
      end
    end
  endfunction

  // Cycle stepping
  // Inputs change and outputs are read a quarter period after the rising edge, which
  // keeps both away from the edges in the zero-delay gate netlists.
  task automatic next_cycle();
    @(posedge clk);
    #(clk_period_ns / 4.0);
    cycle++;

    expect_valid = step_merging;
    if (step_merging) begin
      expected_lists = merging_lists;
      expected_decisions = merging_decisions;
      decisions_known = 1'b1;
    end
    step_merging = step_issued;
    merging_lists = issued_lists;
    merging_decisions = issued_decisions;
    step_issued = 1'b0;

    if (checking)
      check_outputs();
  endtask

  // Resets
  // The strap changes with the falling reset, so the start values of the new copy must
  // appear at the first rising edge, through the strap register.
  task automatic assert_reset(logic [1:0] part, bit on_pulse);
    if (on_pulse) begin
      if (dec_valid !== 1'b1)
        fail("dec_valid not high where the reset was to fall");
      reset_pulse_checks++;
    end

    stage = $sformatf("reset into part %0d", part);
    part_index = part;
    rst_n = 1'b0;
    step_merging = 1'b0;
    expected_lists = start_lists(part);
    decisions_known = 1'b0;
    checking = 1'b1;

    #1.0;
    if (dec_valid !== 1'b0)
      fail("dec_valid still high 1 ns after rst_n fell");
  endtask

  task automatic hold_reset();
    drive_idle();
    repeat (RESET_CYCLES) begin
      next_cycle();
      drive_idle();
    end
    rst_n = 1'b1;
    stage = "after reset";
  endtask

  // Steps
  // One idle cycle or more follows every step, and a step_last comes about every eighth.
  task automatic run_steps(int count);
    stage = "steps";
    for (int n = 0; n < count; n++) begin
      int gap;
      drive_step(random_below(8) == 0);
      gap = 1 + random_below(3);
      next_cycle();
      repeat (gap) begin
        drive_idle();
        next_cycle();
      end
    end
  endtask

  task automatic step_to_pulse();
    stage = "pulse before reset";
    drive_step(1'b0);
    next_cycle();
    drive_idle();
    next_cycle();
  endtask

  // Sequence
  initial begin
    int seed;

    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 12.5;
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ 32'(seed * 32'h9e37_79b9);

    fork
      forever #(clk_period_ns / 2.0) clk = ~clk;
      begin
        #(WATCHDOG_CYCLES * clk_period_ns);
        $display("BENCH FAIL watchdog expired after %0d cycles in %s", WATCHDOG_CYCLES, stage);
        $finish;
      end
    join_none

    drive_idle();
    repeat (3) begin
      next_cycle();
      drive_idle();
    end

    assert_reset(2'd0, 1'b0);
    hold_reset();

    for (int part = 0; part < 4; part++) begin
      repeat (2) begin
        drive_idle();
        next_cycle();
      end
      run_steps(STEPS_PER_PART);
      step_to_pulse();
      assert_reset(2'((part + 1) % 4), 1'b1);
      hold_reset();
    end

    repeat (4) begin
      drive_idle();
      next_cycle();
    end

    stage = "end of run";
    if (pulses_seen != steps_issued)
      fail($sformatf("%0d dec_valid pulses for %0d steps", pulses_seen, steps_issued));
    if (reset_pulse_checks != 4)
      fail($sformatf("%0d resets fell on a dec_valid pulse, expected 4", reset_pulse_checks));

    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  end

endmodule
