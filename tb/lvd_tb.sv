`timescale 1ns/1ps

// Self-checking testbench of the decoder top
module lvd_tb;

  localparam real RING_PERIOD_NS = 50.0;
  localparam real RING_PHASE_NS = 11.85;
  localparam int SET_WORDS = 16384;
  localparam int SET_SLOTS = 4;
  localparam int MAX_FRAMES = 256;
  localparam int HISTORY = 4096;
  localparam int MAX_ERRORS = 20;
  localparam logic [15:0] UNREAD_WORD = 16'hdead;

  // Winner codes of the vectors
  localparam int LIST_DEPTH = 3;
  localparam int WINNER_NONE = 4;
  localparam int WINNER_CUT = 5;

  localparam logic [7:0] NODE_WRITE = 8'h41;
  localparam logic [7:0] NODE_READ = 8'h81;
  localparam logic [7:0] NODE_RESPONSE = 8'hc1;
  localparam logic [7:0] REG_NODE_ID = 8'h00;
  localparam logic [7:0] REG_FRAME_LEN = 8'h01;
  localparam logic [7:0] REG_RATE = 8'h02;
  localparam logic [7:0] REG_PASS_COUNT = 8'h03;
  localparam logic [7:0] REG_FAIL_COUNT = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h05;
  localparam logic [15:0] NODE_ID_VALUE = 16'h4c56;

  // Ring deadlines in ring_clk cycles
  localparam int CONFIG_CYCLES = 20;
  localparam int SNAPSHOT_CYCLES = 20;
  localparam int RELOAD_CYCLES = 20;

  localparam int SINK_READY = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_STALLED = 2;

  // Clocks and resets
  real clk_period_ns = 12.5;
  real reset_length_ns = 200.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  // Symbol input
  logic sym_valid = 1'b0;
  logic sym_ready;
  logic [7:0] sym_data = 8'h00;
  logic sym_first = 1'b0;

  // Decoded output
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic [7:0] m_axis_tdata;
  logic m_axis_tlast;
  logic m_axis_tuser;

  // Register ring
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = 8'h00;
  logic ring_out_valid;
  logic [7:0] ring_out_data;

  // Scan, held off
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

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 12.5;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // Ring edges fall 5.6 ns after clk edges at the nominal period, so that no edge of one clock meets an edge
  // of the other or a reset step, and every run sees the same crossing timing.
  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // Run bookkeeping
  string test_name = "";
  int error_count = 0;
  int error_limit = MAX_ERRORS;
  int ring_reads = 0;
  logic [31:0] random_state = 32'h1234_5678;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= error_limit)
      $display("BENCH FAIL %0.1f ns %s: %s", $realtime, test_name, message);
    if (error_count == error_limit) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, error_count);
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

  // Vector sets
  logic [15:0] vectors [0:SET_SLOTS*SET_WORDS-1];
  int sets_loaded = 0;
  int frame_total = 0;
  int frame_n [MAX_FRAMES];
  int frame_rate [MAX_FRAMES];
  int frame_beats [MAX_FRAMES];
  int frame_sent [MAX_FRAMES];
  int frame_tuser [MAX_FRAMES];
  int frame_winner [MAX_FRAMES];
  int frame_bytes [MAX_FRAMES];
  int frame_beat_base [MAX_FRAMES];
  int frame_byte_base [MAX_FRAMES];

  function automatic int pattern_period(int rate);
    case (rate)
      0: return 1;
      1: return 2;
      2: return 3;
      3: return 5;
      default: return 7;
    endcase
  endfunction

  // Every pattern keeps both symbols in its first step and one in each other step
  function automatic int symbol_count(int n, int rate);
    return n + (n + pattern_period(rate) - 1) / pattern_period(rate);
  endfunction

  task automatic load_set(input string name, output int first, output int count);
    int base;
    int pointer;
    int frames;
    string path;
    path = {"tests/cases/", name};
    first = frame_total;
    count = 0;
    if (sets_loaded == SET_SLOTS) begin
      fail("too many vector sets");
      return;
    end
    base = sets_loaded * SET_WORDS;
    sets_loaded++;
    for (int i = 0; i < SET_WORDS; i++)
      vectors[base + i] = UNREAD_WORD;
    $readmemh(path, vectors, base);
    frames = int'(vectors[base]);
    if (vectors[base] == UNREAD_WORD || frames == 0 || frames > 64) begin
      fail($sformatf("cannot read %s (first word %h)", path, vectors[base]));
      return;
    end
    pointer = base + 1;
    for (int f = 0; f < frames; f++) begin
      int id;
      id = frame_total;
      if (id == MAX_FRAMES || pointer + 7 > base + SET_WORDS) begin
        fail($sformatf("%s: frame table overflow at frame %0d", path, f));
        return;
      end
      frame_n[id] = int'(vectors[pointer]);
      frame_rate[id] = int'(vectors[pointer + 1]);
      frame_beats[id] = int'(vectors[pointer + 2]);
      frame_sent[id] = int'(vectors[pointer + 3]);
      frame_tuser[id] = int'(vectors[pointer + 4]);
      frame_winner[id] = int'(vectors[pointer + 5]);
      frame_bytes[id] = int'(vectors[pointer + 6]);
      frame_beat_base[id] = pointer + 7;
      frame_byte_base[id] = pointer + 7 + frame_sent[id];
      pointer = frame_byte_base[id] + frame_bytes[id];
      if (frame_n[id] < 32 || frame_n[id] > 256 || frame_rate[id] > 4 || pointer > base + SET_WORDS) begin
        fail($sformatf("%s frame %0d: bad header N=%0d rate=%0d", path, f, frame_n[id], frame_rate[id]));
        return;
      end
      if (frame_beats[id] != (symbol_count(frame_n[id], frame_rate[id]) + 1) / 2)
        fail($sformatf("%s frame %0d: %0d beats for N=%0d at rate code %0d", path, f, frame_beats[id],
                       frame_n[id], frame_rate[id]));
      if (frame_bytes[id] != (frame_n[id] - 6 + 7) / 8)
        fail($sformatf("%s frame %0d: %0d bytes for N=%0d", path, f, frame_bytes[id], frame_n[id]));
      if (frame_sent[id] < 1 || frame_sent[id] > frame_beats[id]
          || (frame_sent[id] < frame_beats[id] && f == frames - 1))
        fail($sformatf("%s frame %0d: %0d of %0d beats sent", path, f, frame_sent[id], frame_beats[id]));
      if (frame_winner[id] > WINNER_CUT || (frame_winner[id] >= LIST_DEPTH && frame_winner[id] < WINNER_NONE)
          || frame_tuser[id] != int'(frame_winner[id] >= WINNER_NONE)
          || (frame_winner[id] == WINNER_CUT) != (frame_sent[id] < frame_beats[id]))
        fail($sformatf("%s frame %0d: winner %0d with tuser %0d", path, f, frame_winner[id], frame_tuser[id]));
      for (int b = 0; b < frame_sent[id]; b++)
        if (vectors[frame_beat_base[id] + b][15:9] != 0 || vectors[frame_beat_base[id] + b][8] != (b == 0))
          fail($sformatf("%s frame %0d: bad beat word %h at beat %0d", path, f,
                         vectors[frame_beat_base[id] + b], b));
      for (int y = 0; y < frame_bytes[id]; y++)
        if (vectors[frame_byte_base[id] + y][15:8] != 0)
          fail($sformatf("%s frame %0d: bad byte word %h", path, f, vectors[frame_byte_base[id] + y]));
      frame_total++;
    end
    count = frames;
  endtask

  function automatic bit frame_complete(int id);
    return frame_sent[id] == frame_beats[id];
  endfunction

  // First complete frame at a configuration, searching from a given frame
  function automatic int find_frame(int n, int rate, int after);
    for (int id = after; id < frame_total; id++)
      if (frame_n[id] == n && frame_rate[id] == rate && frame_complete(id))
        return id;
    for (int id = 0; id < after && id < frame_total; id++)
      if (frame_n[id] == n && frame_rate[id] == rate && frame_complete(id))
        return id;
    return -1;
  endfunction

  function automatic int find_cut(int n, int rate, int after);
    for (int id = after; id < frame_total; id++)
      if (frame_n[id] == n && frame_rate[id] == rate && !frame_complete(id))
        return id;
    return -1;
  endfunction

  // Clock domain monitor
  int clk_cycle = 0;
  bit checks_armed = 1'b0;
  int beats_taken = 0;
  int refused_streak = 0;
  bit hold_pending = 1'b0;
  logic [9:0] held_output = 10'h000;
  int expected_frames [$];
  int byte_position = 0;
  int frames_checked = 0;
  int bytes_checked = 0;
  int passed_frames = 0;
  int failed_frames = 0;
  real pass_times [$];
  real fail_times [$];
  real tlast_times [$];

  function automatic void check_output_byte();
    int id;
    logic [7:0] expected;
    bit last;
    if (expected_frames.size() == 0) begin
      fail($sformatf("byte %h (tlast %0d, tuser %0d) delivered with no frame outstanding", m_axis_tdata,
                     m_axis_tlast, m_axis_tuser));
      return;
    end
    id = expected_frames[0];
    expected = vectors[frame_byte_base[id] + byte_position][7:0];
    last = byte_position == frame_bytes[id] - 1;
    if (m_axis_tdata != expected)
      fail($sformatf("frame %0d (N=%0d rate %0d) byte %0d: got %h, expected %h", id, frame_n[id], frame_rate[id],
                     byte_position, m_axis_tdata, expected));
    if (m_axis_tuser != frame_tuser[id][0])
      fail($sformatf("frame %0d byte %0d: tuser %0d, expected %0d", id, byte_position, m_axis_tuser,
                     frame_tuser[id]));
    if (m_axis_tlast != last)
      fail($sformatf("frame %0d byte %0d of %0d: tlast %0d", id, byte_position, frame_bytes[id], m_axis_tlast));
    bytes_checked++;
    byte_position++;
    if (m_axis_tlast) begin
      if (m_axis_tuser) begin
        failed_frames++;
        fail_times.push_back($realtime);
      end else begin
        passed_frames++;
        pass_times.push_back($realtime);
      end
    end
    if (last || m_axis_tlast) begin
      void'(expected_frames.pop_front());
      byte_position = 0;
      frames_checked++;
      tlast_times.push_back($realtime);
    end
  endfunction

  always @(posedge clk) begin
    clk_cycle++;
    if (checks_armed) begin
      if (!rst_n) begin
        if (sym_ready !== 1'b0)
          fail("sym_ready high during core reset");
        if (m_axis_tvalid !== 1'b0)
          fail("m_axis_tvalid high during core reset");
        if ({m_axis_tdata, m_axis_tlast, m_axis_tuser} !== 10'h000)
          fail("m_axis_tdata, tlast or tuser off their reset value 0 during core reset");
        hold_pending = 1'b0;
        refused_streak = 0;
      end else begin
        if (sym_valid && sym_ready)
          beats_taken++;
        if (sym_valid && !sym_ready)
          refused_streak++;
        else
          refused_streak = 0;
        if (hold_pending) begin
          if (m_axis_tvalid !== 1'b1)
            fail("m_axis_tvalid fell before its byte transferred");
          else if ({m_axis_tdata, m_axis_tlast, m_axis_tuser} !== held_output)
            fail($sformatf("output changed while waiting for tready: %h to %h", held_output,
                           {m_axis_tdata, m_axis_tlast, m_axis_tuser}));
        end
        if (m_axis_tvalid && m_axis_tready)
          check_output_byte();
        hold_pending = m_axis_tvalid && !m_axis_tready;
        held_output = {m_axis_tdata, m_axis_tlast, m_axis_tuser};
      end
    end
  end

  // Ring monitor
  int ring_edge = 0;
  bit ring_checks_armed = 1'b0;
  int last_ring_reset_edge = 0;
  int ring_grace_end = 1 << 30;
  bit history_in_valid [HISTORY];
  logic [7:0] history_in_data [HISTORY];
  bit history_out_valid [HISTORY];
  logic [7:0] history_out_data [HISTORY];
  int history_run_start [HISTORY];
  int history_run_position [HISTORY];
  real history_time [HISTORY];

  function automatic int slot(int edge_index);
    return edge_index % HISTORY;
  endfunction

  // What a forwarded byte must look like, or -1 for read data that the node replaces
  function automatic int forwarded_byte(int source_edge);
    int start;
    int position;
    bit packet;
    start = history_run_start[slot(source_edge)];
    position = history_run_position[slot(source_edge)];
    packet = position < 4 && history_in_valid[slot(start + 3)] && history_run_start[slot(start + 3)] == start
             && !history_in_valid[slot(start + 4)];
    if (packet && history_in_data[slot(start)] == NODE_READ) begin
      if (position == 0)
        return int'(NODE_RESPONSE);
      if (position >= 2)
        return -1;
    end
    return int'(history_in_data[slot(source_edge)]);
  endfunction

  function automatic void check_ring_edge(int now);
    int source;
    int start;
    int position;
    int expected;
    bit strict;
    if (!ring_rst_n) begin
      if (ring_out_valid !== 1'b0 || ring_out_data !== 8'h00)
        fail("ring_out_valid or ring_out_data off their reset value 0 during ring reset");
      return;
    end
    source = now - 6;
    start = history_run_start[slot(source)];
    position = history_run_position[slot(source)];
    if (ring_out_valid) begin
      if (!history_in_valid[slot(source)]) begin
        fail($sformatf("ring_out byte %h with no byte entering six edges earlier", ring_out_data));
        return;
      end
      expected = forwarded_byte(source);
      if (expected >= 0 && int'(ring_out_data) != expected)
        fail($sformatf("ring byte %0d of a run forwarded as %h, expected %h", position, ring_out_data, expected));
      if (position > 0 && !history_out_valid[slot(now - 1)])
        fail($sformatf("ring byte %0d of a run forwarded after its start was dropped", position));
    end else if (history_in_valid[slot(source)]) begin
      strict = start > last_ring_reset_edge && start >= ring_grace_end;
      if (strict)
        fail($sformatf("ring byte %h entering at edge %0d not forwarded", history_in_data[slot(source)], source));
      else if (position > 0 && history_out_valid[slot(now - 1)] && start > last_ring_reset_edge)
        fail($sformatf("ring run cut after byte %0d without a reset", position - 1));
    end
  endfunction

  always @(posedge ring_clk) begin
    int here;
    ring_edge++;
    here = slot(ring_edge);
    history_in_valid[here] = ring_in_valid;
    history_in_data[here] = ring_in_data;
    history_out_valid[here] = ring_out_valid;
    history_out_data[here] = ring_out_data;
    history_time[here] = $realtime;
    if (ring_in_valid && history_in_valid[slot(ring_edge - 1)]) begin
      history_run_start[here] = history_run_start[slot(ring_edge - 1)];
      history_run_position[here] = history_run_position[slot(ring_edge - 1)] + 1;
    end else begin
      history_run_start[here] = ring_edge;
      history_run_position[here] = 0;
    end
    if (!ring_rst_n)
      last_ring_reset_edge = ring_edge;
    if (ring_checks_armed && ring_edge > 8)
      check_ring_edge(ring_edge);
  end

`ifdef WHITE_BOX
  // Held data at the crossings
  // These read registers inside the design, so they are built only with WHITE_BOX on the RTL. The netlist runs
  // have no hierarchy, and the sign-off bench keeps to the pins.
  // A register's value before an edge is compared with its value before the next edge, against the receiver's
  // synchronizer as it stood at the first edge; at the bench's clock phases no clk edge meets a ring_clk edge.
  logic [44:0] snapshot_before;
  bit snapshot_exposed = 1'b0;
  logic [11:0] config_before;
  bit config_exposed = 1'b0;

  always @(posedge clk) begin
    if (snapshot_exposed && dut.u_core_config.snap_data !== snapshot_before)
      fail($sformatf("snap_data changed from %h to %h while the ring node's request synchronizer was high",
                     snapshot_before, dut.u_core_config.snap_data));
    snapshot_before = dut.u_core_config.snap_data;
    snapshot_exposed = dut.u_ring_node.snap_req_sync || dut.u_ring_node.u_snap_req_sync.stage;
  end

  always @(posedge ring_clk) begin
    if (config_exposed && dut.u_ring_node.cfg_data !== config_before)
      fail($sformatf("cfg_data changed from %h to %h while the core's request synchronizer was high", config_before,
                     dut.u_ring_node.cfg_data));
    config_before = dut.u_ring_node.cfg_data;
    config_exposed = dut.u_core_config.cfg_req_sync || dut.u_core_config.u_cfg_req_sync.stage;
  end

  // The ring node captures a snapshot at its next edge
  function automatic bit snapshot_capture_next();
    return dut.u_ring_node.snap_req_sync && !dut.u_ring_node.snap_ack;
  endfunction
`endif

  // Output sink
  int sink_mode = SINK_READY;
  int sink_hold = 0;

  initial begin
    forever begin
      @(negedge clk);
      case (sink_mode)
        SINK_READY:
          m_axis_tready = 1'b1;
        SINK_RANDOM: begin
          if (sink_hold > 0) begin
            sink_hold--;
            m_axis_tready = 1'b0;
          end else if (random_below(200) == 0) begin
            sink_hold = 50 + random_below(250);
            m_axis_tready = 1'b0;
          end else begin
            m_axis_tready = random_below(100) < 50;
          end
        end
        default:
          m_axis_tready = 1'b0;
      endcase
    end
  end

  // Symbol source
  int source_gap_percent = 0;
  bit source_abort = 1'b0;
  int source_frame = -1;
  int source_beat = 0;
  bit source_started = 1'b0;
  bit source_finished = 1'b0;
  int source_first_count = 0;
  int source_first_cycle = 0;

  task automatic offer_beat(input logic [8:0] word, output bit taken);
    int target;
    if (source_gap_percent > 0 && random_below(100) < source_gap_percent) begin
      sym_valid = 1'b0;
      if (random_below(100) == 0)
        repeat (100 + random_below(200)) @(negedge clk);
      else
        repeat (1 + random_below(4)) @(negedge clk);
    end
    sym_valid = 1'b1;
    sym_first = word[8];
    sym_data = word[7:0];
    target = beats_taken + 1;
    do
      @(negedge clk);
    while (beats_taken < target && !source_abort);
    taken = beats_taken >= target;
    if (!taken)
      sym_valid = 1'b0;
  endtask

  // Sends beats from a given beat on; returns early when a core reset aborts the source
  task automatic send_beats(input int id, input int from, input bit push, output bit complete);
    bit taken;
    complete = 1'b0;
    if (source_abort)
      return;
    source_frame = id;
    source_started = 1'b0;
    source_finished = 1'b0;
    if (push)
      expected_frames.push_back(id);
    for (int b = from; b < frame_sent[id]; b++) begin
      source_beat = b;
      offer_beat(vectors[frame_beat_base[id] + b][8:0], taken);
      if (!taken) begin
        complete = 1'b0;
        return;
      end
      if (b == 0) begin
        source_first_count = beats_taken;
        source_first_cycle = clk_cycle;
        source_started = 1'b1;
      end
    end
    sym_valid = 1'b0;
    source_finished = 1'b1;
    complete = 1'b1;
  endtask

  task automatic send_frame(input int id);
    bit complete;
    send_beats(id, 0, 1'b1, complete);
  endtask

  task automatic send_strays(input int count);
    bit taken;
    for (int i = 0; i < count && !source_abort; i++)
      offer_beat({1'b0, 8'(next_random())}, taken);
    sym_valid = 1'b0;
  endtask

  // A frame has surely opened once its first beat has left the 16-beat FIFO
  task automatic wait_frame_opened();
    while (!source_abort && !(source_started && (beats_taken - source_first_count >= 18
           || (source_finished && clk_cycle - source_first_cycle >= 150))))
      @(negedge clk);
  endtask

  task automatic drain();
    real start;
    start = $realtime;
    while (expected_frames.size() > 0 && $realtime - start < 40000.0)
      @(negedge clk);
    if (expected_frames.size() > 0)
      fail($sformatf("%0d frames never delivered, the first frame %0d at byte %0d", expected_frames.size(),
                     expected_frames[0], byte_position));
    repeat (20) @(negedge clk);
  endtask

  // Ring driver
  bit ring_busy = 1'b0;
  logic [7:0] ring_bytes [16];
  int ring_frame_len = 256;
  int ring_rate = 0;
  int status_deadline = 0;
  real last_core_release = 0.0;
  real last_ring_release = 0.0;

  task automatic ring_acquire();
    while (ring_busy)
      @(negedge ring_clk);
    ring_busy = 1'b1;
  endtask

  // Drives a run from ring_bytes after at least one idle edge
  task automatic ring_run(input int count, output int start_edge);
    @(negedge ring_clk);
    start_edge = ring_edge + 1;
    for (int i = 0; i < count; i++) begin
      ring_in_valid = 1'b1;
      ring_in_data = ring_bytes[i];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
  endtask

  task automatic ring_packet(input logic [7:0] b0, input logic [7:0] b1, input logic [7:0] b2, input logic [7:0] b3,
                             output int start_edge);
    ring_acquire();
    ring_bytes[0] = b0;
    ring_bytes[1] = b1;
    ring_bytes[2] = b2;
    ring_bytes[3] = b3;
    ring_run(4, start_edge);
    ring_busy = 1'b0;
  endtask

  function automatic void note_write(input logic [7:0] address, input int value, input int start);
    if (address == REG_FRAME_LEN && value >= 32 && value <= 256)
      ring_frame_len = value;
    if (address == REG_RATE && value <= 4)
      ring_rate = value;
    if (start + 4 + CONFIG_CYCLES + SNAPSHOT_CYCLES > status_deadline)
      status_deadline = start + 4 + CONFIG_CYCLES + SNAPSHOT_CYCLES;
  endfunction

  task automatic ring_write(input logic [7:0] address, input int value);
    int start;
    ring_packet(NODE_WRITE, address, 8'(value >> 8), 8'(value), start);
    note_write(address, value, start);
  endtask

  // Writes in consecutive packets with one idle ring_clk cycle between them
  task automatic ring_write_burst(input logic [7:0] address [$], input int value [$]);
    int starts [$];
    ring_acquire();
    foreach (address[i]) begin
      int start;
      ring_bytes[0] = NODE_WRITE;
      ring_bytes[1] = address[i];
      ring_bytes[2] = 8'(value[i] >> 8);
      ring_bytes[3] = 8'(value[i]);
      ring_run(4, start);
      starts.push_back(start);
    end
    ring_busy = 1'b0;
    foreach (address[i]) begin
      if (i > 0 && starts[i] != starts[i - 1] + 5)
        fail($sformatf("bench: write packets %0d ring_clk cycles apart, expected 5", starts[i] - starts[i - 1]));
      note_write(address[i], value[i], starts[i]);
    end
  endtask

  task automatic wait_ring_edge(input int target);
    while (ring_edge < target)
      @(negedge ring_clk);
  endtask

  function automatic bit response_at(int start, logic [7:0] address, output logic [15:0] value);
    value = {history_out_data[slot(start + 8)], history_out_data[slot(start + 9)]};
    return history_out_valid[slot(start + 6)] && history_out_valid[slot(start + 7)]
           && history_out_valid[slot(start + 8)] && history_out_valid[slot(start + 9)]
           && history_out_data[slot(start + 6)] == NODE_RESPONSE && history_out_data[slot(start + 7)] == address;
  endfunction

  task automatic ring_read_raw(input logic [7:0] address, output logic [15:0] value, output bit answered,
                               output int start);
    ring_packet(NODE_READ, address, 8'h00, 8'h00, start);
    wait_ring_edge(start + 9);
    answered = response_at(start, address, value);
    ring_reads++;
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
    bit answered;
    int start;
    ring_read_raw(address, value, answered, start);
    if (!answered)
      fail($sformatf("no response to a read of register %h", address));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [15:0] expected);
    logic [15:0] value;
    bit answered;
    int start;
    ring_read_raw(address, value, answered, start);
    if (!answered)
      fail($sformatf("no response to a read of register %h", address));
    else if (value !== expected)
      fail($sformatf("register %h reads %h, expected %h", address, value, expected));
  endtask

  task automatic wait_status();
    logic [15:0] value;
    bit answered;
    int start;
    forever begin
      ring_read_raw(REG_STATUS, value, answered, start);
      if (answered && value[15:1] != 0)
        fail($sformatf("STATUS reads %h, unused bits set", value));
      if (answered && value[0])
        return;
      if (start >= status_deadline) begin
        fail($sformatf("STATUS bit 0 still clear %0d ring_clk cycles past its deadline (FRAME_LEN %0d, RATE %0d)",
                       start - status_deadline + CONFIG_CYCLES + SNAPSHOT_CYCLES, ring_frame_len, ring_rate));
        return;
      end
    end
  endtask

  task automatic configure(input int n, input int rate);
    ring_write(REG_FRAME_LEN, n);
    ring_write(REG_RATE, rate);
    wait_status();
  endtask

  function automatic int count_until(bit pass, real limit);
    int total;
    total = 0;
    if (pass) begin
      foreach (pass_times[i])
        if (pass_times[i] <= limit)
          total++;
    end else begin
      foreach (fail_times[i])
        if (fail_times[i] <= limit)
          total++;
    end
    return total;
  endfunction

  // Counters match the frames delivered since the last core reset
  task automatic check_counters();
    logic [15:0] value;
    bit answered;
    int start;
    real earliest;
    earliest = (last_core_release > last_ring_release ? last_core_release : last_ring_release)
               + 40.0 * RING_PERIOD_NS;
    while ($realtime < earliest)
      @(negedge ring_clk);
    for (int counter = 0; counter < 2; counter++) begin
      int low;
      int high;
      ring_read_raw(counter == 0 ? REG_PASS_COUNT : REG_FAIL_COUNT, value, answered, start);
      low = count_until(counter == 0, history_time[slot(start)] - SNAPSHOT_CYCLES * RING_PERIOD_NS);
      high = count_until(counter == 0, history_time[slot(start + 4)]);
      if (!answered)
        fail("no response to a counter read");
      else if (int'(value) < low || int'(value) > high)
        fail($sformatf("%s reads %0d, expected %0d to %0d", counter == 0 ? "PASS_COUNT" : "FAIL_COUNT", value,
                       low, high));
    end
  endtask

  // Frames in order, configuring the ring during the previous frame when the next one needs it
  int plan [$];

  task automatic run_plan(input bit strays_after_complete);
    for (int i = 0; i < plan.size(); i++) begin
      int id;
      id = plan[i];
      if (frame_n[id] != ring_frame_len || frame_rate[id] != ring_rate)
        configure(frame_n[id], frame_rate[id]);
      source_started = 1'b0;
      source_finished = 1'b0;
      fork
        send_frame(id);
        begin
          if (i + 1 < plan.size()
              && (frame_n[plan[i + 1]] != frame_n[id] || frame_rate[plan[i + 1]] != frame_rate[id])) begin
            wait_frame_opened();
            configure(frame_n[plan[i + 1]], frame_rate[plan[i + 1]]);
          end
        end
      join
      if (strays_after_complete && frame_complete(id) && i + 1 < plan.size())
        send_strays(3 + random_below(6));
    end
  endtask

  // Resets
  task automatic align_clk();
    @(posedge clk);
    #(clk_period_ns * 0.2);
  endtask

  task automatic assert_core_reset();
    rst_n = 1'b0;
    source_abort = 1'b1;
    expected_frames.delete();
    byte_position = 0;
    passed_frames = 0;
    failed_frames = 0;
    pass_times.delete();
    fail_times.delete();
    #1;
    if (m_axis_tvalid !== 1'b0)
      fail("m_axis_tvalid still high 1 ns after rst_n fell");
    if (sym_ready !== 1'b0)
      fail("sym_ready still high 1 ns after rst_n fell");
  endtask

  task automatic release_core_reset();
    rst_n = 1'b1;
    last_core_release = $realtime;
    if (ring_edge + 1 + CONFIG_CYCLES + SNAPSHOT_CYCLES > status_deadline)
      status_deadline = ring_edge + 1 + CONFIG_CYCLES + SNAPSHOT_CYCLES;
  endtask

  task automatic assert_ring_reset();
    ring_rst_n = 1'b0;
  endtask

  task automatic release_ring_reset();
    ring_rst_n = 1'b1;
    last_ring_release = $realtime;
    ring_grace_end = ring_edge + 2 + RELOAD_CYCLES;
    if (ring_edge + 1 + RELOAD_CYCLES + CONFIG_CYCLES + SNAPSHOT_CYCLES > status_deadline)
      status_deadline = ring_edge + 1 + RELOAD_CYCLES + CONFIG_CYCLES + SNAPSHOT_CYCLES;
  endtask

  task automatic core_reset_pulse();
    assert_core_reset();
    #(reset_length_ns - 1.0);
    release_core_reset();
  endtask

  task automatic ring_reset_pulse();
    assert_ring_reset();
    #(reset_length_ns);
    release_ring_reset();
  endtask

  // After rst_n rises the core holds sym_ready low until it has fetched its configuration
  task automatic expect_core_restart(input real limit_ns);
    real start;
    start = last_core_release;
    repeat (4) begin
      @(negedge clk);
      if (sym_ready !== 1'b0)
        fail("sym_ready high in the first cycles after rst_n rose, before any fetch could finish");
    end
    while (sym_ready !== 1'b1 && $realtime - start < limit_ns)
      @(negedge clk);
    if (sym_ready !== 1'b1)
      fail($sformatf("sym_ready still low %0.0f ns after the core reset ended", limit_ns));
  endtask

  task automatic wait_ring_ready();
    wait_ring_edge(ring_grace_end);
  endtask

  task automatic power_up();
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    @(posedge ring_clk);
    @(posedge clk);
    checks_armed = 1'b1;
    ring_checks_armed = 1'b1;
    #300;
    align_clk();
    release_core_reset();
    release_ring_reset();
    expect_core_restart((RELOAD_CYCLES + CONFIG_CYCLES) * RING_PERIOD_NS + 2.0 * clk_period_ns);
    wait_ring_ready();
    source_abort = 1'b0;
  endtask

  // Runs

  task automatic run_workload();
    int first;
    int count;
    real mbps;
    int steps;
    load_set("workload.hex", first, count);
    for (int id = first; id < first + count; id++)
      plan.push_back(id);
    run_plan(1'b0);
    drain();
    if (tlast_times.size() != count || count < 4) begin
      fail("throughput not measured: too few frames delivered");
    end else begin
      steps = 0;
      for (int i = 2; i < count; i++)
        steps += frame_n[first + i];
      mbps = steps * 1000.0 / (tlast_times[count - 1] - tlast_times[1]);
      $display("FIGURE decoded_mbps %0.2f", mbps);
      if (mbps < 40.0)
        fail($sformatf("decoded %0.2f steps per microsecond, below 40", mbps));
    end
    check_counters();
  endtask

  task automatic run_rates();
    int first;
    int count;
    bit [4:0] rates_seen;
    bit odd_seen;
    load_set("rates.hex", first, count);
    rates_seen = '0;
    odd_seen = 1'b0;
    for (int id = first; id < first + count; id++) begin
      plan.push_back(id);
      rates_seen[frame_rate[id]] = 1'b1;
      if (frame_rate[id] != 0 && symbol_count(frame_n[id], frame_rate[id]) % 2 == 1)
        odd_seen = 1'b1;
    end
    if (rates_seen != 5'b11111 || !odd_seen)
      fail("rates.hex lacks a rate or a punctured frame with an odd symbol count");
    run_plan(1'b0);
    drain();
    check_counters();
  endtask

  // At rate 2/3 the steps at 2 mod 4 keep both symbols from an odd position, so the second symbol of every
  // third beat from beat 2 waits in the depuncturer's third slot. These must be the set's weak symbols.
  task automatic run_weak();
    int first;
    int count;
    int checked_before;
    int passed_before;
    int failed_before;
    bit [1:0] weak_seen;
    load_set("weak.hex", first, count);
    plan.delete();
    weak_seen = '0;
    for (int id = first; id < first + count; id++) begin
      int slot_symbols;
      plan.push_back(id);
      if (frame_rate[id] != 1 || !frame_complete(id) || frame_tuser[id] != 0)
        fail($sformatf("weak.hex frame %0d: rate code %0d, %0d of %0d beats, tuser %0d, not a whole 2/3 pass", id,
                       frame_rate[id], frame_sent[id], frame_beats[id], frame_tuser[id]));
      slot_symbols = 0;
      for (int b = 2; 2 * b + 1 < symbol_count(frame_n[id], frame_rate[id]); b += 3) begin
        logic [3:0] symbol;
        symbol = vectors[frame_beat_base[id] + b][7:4];
        if (symbol == 4'd7 || symbol == 4'd8)
          weak_seen[symbol[3]] = 1'b1;
        else
          fail($sformatf("weak.hex frame %0d beat %0d: second symbol %0d, expected 7 or 8", id, b, symbol));
        slot_symbols++;
      end
      if (slot_symbols < 8)
        fail($sformatf("weak.hex frame %0d: %0d symbols through the third slot, expected at least 8", id,
                       slot_symbols));
    end
    if (weak_seen != 2'b11)
      fail("weak.hex lacks a weak symbol of each polarity");

    checked_before = frames_checked;
    passed_before = passed_frames;
    failed_before = failed_frames;
    run_plan(1'b0);
    drain();
    if (frames_checked - checked_before != count)
      fail($sformatf("weak.hex: %0d of %0d frames delivered", frames_checked - checked_before, count));
    if (passed_frames - passed_before != count || failed_frames != failed_before)
      fail($sformatf("weak.hex: %0d frames passed and %0d failed, expected %0d and 0", passed_frames - passed_before,
                     failed_frames - failed_before, count));
    check_counters();
  endtask

  task automatic run_lists();
    int first;
    int count;
    int passes;
    int none_passed;
    bit [5:0] winners_seen;
    load_set("lists.hex", first, count);
    winners_seen = '0;
    passes = 0;
    none_passed = 0;
    for (int id = first; id < first + count; id++) begin
      plan.push_back(id);
      winners_seen[frame_winner[id]] = 1'b1;
      passes += frame_tuser[id] == 0 ? 1 : 0;
      none_passed += frame_winner[id] == WINNER_NONE ? 1 : 0;
    end
    if (winners_seen[LIST_DEPTH-1:1] != '1 || none_passed < 2)
      fail($sformatf("lists.hex lacks a win at rank 1 or 2, or two frames where all three fail (%0d)", none_passed));
    run_plan(1'b0);
    drain();
    if (passed_frames != passes || failed_frames != count - passes)
      fail($sformatf("%0d frames passed and %0d failed, expected %0d and %0d", passed_frames, failed_frames, passes,
                     count - passes));
    check_counters();
  endtask

  task automatic run_noise();
    int first;
    int count;
    int passes;
    int wins [WINNER_CUT + 1];
    load_set("noise.hex", first, count);
    wins = '{default: 0};
    passes = 0;
    for (int id = first; id < first + count; id++) begin
      plan.push_back(id);
      wins[frame_winner[id]]++;
      passes += frame_tuser[id] == 0 ? 1 : 0;
    end
    if (wins[0] == 0 || wins[1] < 4 || wins[2] < 8 || wins[WINNER_NONE] < 20)
      fail($sformatf("noise.hex holds %0d, %0d and %0d wins at ranks 0, 1 and 2 and %0d frames where all fail",
                     wins[0], wins[1], wins[2], wins[WINNER_NONE]));
    run_plan(1'b0);
    drain();
    if (frames_checked != count)
      fail($sformatf("%0d of %0d frames delivered", frames_checked, count));
    if (passed_frames != passes || failed_frames != count - passes)
      fail($sformatf("%0d frames passed and %0d failed, expected %0d and %0d", passed_frames, failed_frames, passes,
                     count - passes));
    check_counters();
  endtask

  task automatic run_short();
    int first;
    int count;
    load_set("short.hex", first, count);
    for (int id = first; id < first + count; id++)
      plan.push_back(id);
    run_plan(1'b0);
    drain();
    check_counters();
  endtask

  task automatic run_stalls();
    int first;
    int count;
    int refused [2];
    int id;
    int last_beat_cycle;
    load_set("mixed.hex", first, count);
    for (int id = first; id < first + count; id++)
      plan.push_back(id);
    sink_mode = SINK_RANDOM;
    source_gap_percent = 25;
    fork
      run_plan(1'b0);
      begin
        wait (frames_checked >= 3);
        sink_mode = SINK_STALLED;
        source_gap_percent = 0;
        repeat (3000) @(negedge clk);
        if (refused_streak < 500)
          fail($sformatf("with the sink stalled, sym_ready refused beats only for the last %0d cycles",
                         refused_streak));
        sink_mode = SINK_RANDOM;
        source_gap_percent = 25;
      end
    join
    drain();
    sink_mode = SINK_READY;
    if (frames_checked != count)
      fail($sformatf("%0d of %0d frames delivered", frames_checked, count));

    // A byte is offered while the sink refuses it
    refused = '{32, 256};
    foreach (refused[i]) begin
      id = find_frame(refused[i], 0, first);
      if (id < 0) begin
        fail($sformatf("mixed.hex holds no frame of %0d steps at rate 1/2", refused[i]));
        continue;
      end
      if (frame_n[id] != ring_frame_len || frame_rate[id] != ring_rate)
        configure(frame_n[id], frame_rate[id]);
      sink_mode = SINK_STALLED;
      repeat (2) @(negedge clk);
      send_frame(id);
      last_beat_cycle = clk_cycle;
      while (m_axis_tvalid !== 1'b1 && clk_cycle - last_beat_cycle <= 2 * frame_n[id] + 100)
        @(negedge clk);
      if (m_axis_tvalid !== 1'b1)
        fail($sformatf("m_axis_tvalid low with tready low %0d cycles after the last beat of a frame of %0d steps",
                       clk_cycle - last_beat_cycle, frame_n[id]));
      else if (m_axis_tready !== 1'b0)
        fail("bench: tready rose while the sink was stalled");
      repeat (100) @(negedge clk);
      sink_mode = SINK_READY;
      drain();
    end
    if (frames_checked != count + 2)
      fail($sformatf("%0d of %0d frames delivered", frames_checked, count + 2));
    check_counters();
  endtask

  task automatic run_framing();
    int first;
    int count;
    int cuts;
    int failures;
    load_set("cut.hex", first, count);
    cuts = 0;
    failures = 0;
    for (int id = first; id < first + count; id++) begin
      plan.push_back(id);
      cuts += frame_complete(id) ? 0 : 1;
      failures += frame_tuser[id];
    end
    if (cuts == 0)
      fail("cut.hex holds no frame cut short");
    configure(frame_n[first], frame_rate[first]);
    send_strays(7);
    run_plan(1'b1);
    drain();
    if (frames_checked != count)
      fail($sformatf("%0d of %0d frames delivered", frames_checked, count));
    if (failed_frames != failures || passed_frames != count - failures)
      fail($sformatf("%0d frames passed and %0d failed, expected %0d and %0d", passed_frames, failed_frames,
                     count - failures, failures));
    check_counters();
  endtask

  // Read packets with one idle cycle between them, waiting for the last response
  task automatic send_reads(input logic [7:0] address [8], input int count, output int starts [8]);
    ring_acquire();
    for (int i = 0; i < count; i++) begin
      ring_bytes[0] = NODE_READ;
      ring_bytes[1] = address[i];
      ring_bytes[2] = 8'h00;
      ring_bytes[3] = 8'h00;
      ring_run(4, starts[i]);
    end
    ring_busy = 1'b0;
    wait_ring_edge(starts[count - 1] + 9);
    ring_reads += count;
  endtask

  task automatic send_other_run(input int count);
    int start;
    ring_acquire();
    ring_run(count, start);
    ring_busy = 1'b0;
  endtask

  // A burst of writes must leave its last values in force for the next frame
  task automatic burst_then_frame(input logic [7:0] address [$], input int value [$], input int id);
    ring_write_burst(address, value);
    if (ring_frame_len != frame_n[id] || ring_rate != frame_rate[id])
      fail($sformatf("bench: a burst to %0d/%0d for a frame at %0d/%0d", ring_frame_len, ring_rate, frame_n[id],
                     frame_rate[id]));
    wait_status();
    expect_register(REG_FRAME_LEN, 16'(frame_n[id]));
    expect_register(REG_RATE, 16'(frame_rate[id]));
    send_frame(id);
    drain();
  endtask

  task automatic run_ring();
    int first;
    int count;
    int short32;
    int short40;
    int long256;
    int rate34;
    int rate78;
    int rate23;
    int long200;
    int start;
    logic [7:0] burst_address [8];
    logic [15:0] burst_expected [8];
    int starts [8];
    logic [15:0] value;
    logic [7:0] unused [8];
    load_set("short.hex", first, count);
    load_set("workload.hex", first, count);
    short32 = find_frame(32, 0, 0);
    short40 = find_frame(40, 0, 0);
    long256 = find_frame(256, 0, first);
    rate34 = find_frame(100, 2, 0);
    rate78 = find_frame(57, 4, 0);
    rate23 = find_frame(180, 1, 0);
    long200 = find_frame(200, 0, 0);
    if (short32 < 0 || short40 < 0 || long256 < 0 || rate34 < 0 || rate78 < 0 || rate23 < 0 || long200 < 0) begin
      fail("vector sets lack a frame of 32, 40, 200 or 256 steps at rate 1/2, 100 at 3/4, 57 at 7/8 or 180 at 2/3");
      return;
    end

    // Identity and reset values
    expect_register(REG_NODE_ID, NODE_ID_VALUE);
    expect_register(REG_FRAME_LEN, 16'd256);
    expect_register(REG_RATE, 16'd0);
    expect_register(REG_PASS_COUNT, 16'd0);
    expect_register(REG_FAIL_COUNT, 16'd0);
    wait_status();
    unused = '{8'h06, 8'h07, 8'h08, 8'h0f, 8'h10, 8'h55, 8'h80, 8'hff};
    foreach (unused[i])
      expect_register(unused[i], 16'h0000);

    // Writes read back at once
    ring_write(REG_FRAME_LEN, 32);
    expect_register(REG_FRAME_LEN, 16'd32);
    ring_write(REG_RATE, 3);
    expect_register(REG_RATE, 16'd3);
    ring_write(REG_RATE, 0);
    expect_register(REG_RATE, 16'd0);
    wait_status();

    // Illegal values are ignored
    ring_write(REG_FRAME_LEN, 31);
    expect_register(REG_FRAME_LEN, 16'd32);
    ring_write(REG_FRAME_LEN, 257);
    expect_register(REG_FRAME_LEN, 16'd32);
    ring_write(REG_FRAME_LEN, 0);
    expect_register(REG_FRAME_LEN, 16'd32);
    ring_write(REG_FRAME_LEN, 511);
    expect_register(REG_FRAME_LEN, 16'd32);
    for (int rate = 5; rate < 8; rate++) begin
      ring_write(REG_RATE, rate);
      expect_register(REG_RATE, 16'd0);
    end

    // Read-only and unused registers ignore writes
    ring_write(REG_NODE_ID, 16'h1234);
    ring_write(REG_PASS_COUNT, 16'h0055);
    ring_write(REG_FAIL_COUNT, 16'h0066);
    ring_write(REG_STATUS, 16'h0000);
    ring_write(8'h06, 16'habcd);
    expect_register(REG_NODE_ID, NODE_ID_VALUE);
    expect_register(8'h06, 16'h0000);
    expect_register(REG_STATUS, 16'h0001);
    check_counters();

    // Other nodes, other operations and other run lengths pass unchanged
    ring_packet(8'h42, REG_FRAME_LEN, 8'h00, 8'h40, start);
    ring_packet(8'h40, REG_RATE, 8'h00, 8'h01, start);
    ring_packet(8'h4f, REG_FRAME_LEN, 8'h00, 8'h64, start);
    ring_packet(8'h83, REG_FRAME_LEN, 8'h00, 8'h00, start);
    ring_packet(NODE_RESPONSE, REG_FRAME_LEN, 8'h00, 8'h64, start);
    ring_packet(8'h01, REG_FRAME_LEN, 8'h00, 8'h64, start);
    ring_bytes[0] = NODE_WRITE;
    ring_bytes[1] = REG_FRAME_LEN;
    ring_bytes[2] = 8'h00;
    ring_bytes[3] = 8'h64;
    ring_bytes[4] = 8'h00;
    send_other_run(1);
    send_other_run(2);
    send_other_run(3);
    send_other_run(5);
    ring_bytes[0] = NODE_READ;
    send_other_run(3);
    send_other_run(5);
    ring_bytes[0] = 8'h00;
    ring_bytes[1] = NODE_WRITE;
    ring_bytes[2] = REG_FRAME_LEN;
    ring_bytes[3] = 8'h00;
    ring_bytes[4] = 8'h64;
    send_other_run(5);
    expect_register(REG_FRAME_LEN, 16'd32);
    expect_register(REG_RATE, 16'd0);

    // Reads back to back
    burst_address = '{REG_NODE_ID, REG_FRAME_LEN, REG_RATE, REG_STATUS, REG_PASS_COUNT, 8'h06, 8'h00, 8'h00};
    burst_expected = '{NODE_ID_VALUE, 16'd32, 16'd0, 16'd1, 16'd0, 16'd0, 16'd0, 16'd0};
    send_reads(burst_address, 6, starts);
    for (int i = 0; i < 6; i++) begin
      if (!response_at(starts[i], burst_address[i], value))
        fail($sformatf("no response to read %0d of a burst", i));
      else if (value !== burst_expected[i])
        fail($sformatf("burst read of register %h gives %h, expected %h", burst_address[i], value,
                       burst_expected[i]));
    end

    // The later of two writes wins
    ring_write(REG_FRAME_LEN, 200);
    ring_write(REG_FRAME_LEN, 40);
    expect_register(REG_FRAME_LEN, 16'd40);
    wait_status();
    send_frame(short40);
    drain();

    // A change during a frame applies from the next frame
    configure(256, 0);
    source_started = 1'b0;
    fork
      send_frame(long256);
      begin
        wait (source_started && beats_taken - source_first_count >= 40);
        ring_write(REG_FRAME_LEN, 32);
        wait_status();
      end
    join
    send_frame(short32);
    drain();

    // Writes in consecutive packets, in both orders, two and five at a time
    // A four-phase transfer takes about six ring_clk cycles and the writes come every five, so the last write
    // of a long burst lands while an earlier one is still in transfer.
    burst_then_frame('{REG_FRAME_LEN, REG_RATE}, '{100, 2}, rate34);
    burst_then_frame('{REG_RATE, REG_FRAME_LEN}, '{4, 57}, rate78);
    burst_then_frame('{REG_FRAME_LEN, REG_RATE, REG_FRAME_LEN, REG_RATE, REG_FRAME_LEN}, '{128, 3, 64, 1, 180}, rate23);
    burst_then_frame('{REG_RATE, REG_FRAME_LEN, REG_RATE, REG_FRAME_LEN, REG_RATE}, '{2, 90, 4, 200, 0}, long200);
    if (frames_checked != 7)
      fail($sformatf("%0d of 7 frames delivered", frames_checked));
    check_counters();
  endtask

  // Frames of one configuration, from a list, until told to stop
  bit traffic_stop = 1'b0;

  task automatic traffic(input int n, input int rate);
    int id;
    id = find_frame(n, rate, 0);
    while (!traffic_stop && id >= 0) begin
      send_frame(id);
      id = find_frame(n, rate, id + 1);
    end
  endtask

  task automatic run_core_reset();
    int first;
    int count;
    int frames [$];
    int interrupted;
    int resume;
    bit complete;
    int start;
    load_set("start.hex", first, count);
    for (int id = first; id < first + count; id++)
      if (frame_n[id] == 32 && frame_rate[id] == 0 && frame_complete(id))
        frames.push_back(id);
    if (frames.size() < 4) begin
      fail("start.hex holds fewer than four frames of 32 steps at rate 1/2");
      return;
    end
    configure(32, 0);

    // Reset while frames are in flight
    fork
      begin
        send_frame(frames[0]);
        send_frame(frames[1]);
        send_frame(frames[2]);
      end
      begin
        wait (source_frame == frames[1] && source_beat >= 6);
        align_clk();
        interrupted = source_frame;
        resume = source_beat;
        assert_core_reset();
        fork
          ring_packet(8'h43, REG_FRAME_LEN, 8'h00, 8'h50, start);
          expect_register(REG_FRAME_LEN, 16'd32);
        join_none
        #(reset_length_ns - 1.0);
        release_core_reset();
      end
    join
    source_abort = 1'b0;
    fork
      expect_core_restart(CONFIG_CYCLES * RING_PERIOD_NS + 2.0 * clk_period_ns);
      send_beats(interrupted, resume, 1'b0, complete);
    join
    check_counters();
    expect_register(REG_FRAME_LEN, 16'd32);
    expect_register(REG_RATE, 16'd0);
    wait_status();
    send_frame(frames[2]);
    send_frame(frames[3]);
    drain();
    check_counters();
    if (frames_checked != 2)
      fail($sformatf("%0d frames delivered after the first core reset, expected 2", frames_checked));

    // Reset while a packet is being sent
    fork
      begin
        send_frame(frames[0]);
        send_frame(frames[1]);
        send_frame(frames[2]);
        send_frame(frames[3]);
      end
      begin
        wait (frames_checked >= 3 && byte_position >= 1);
        @(negedge clk);
        while (!(m_axis_tvalid && byte_position >= 1))
          @(negedge clk);
        assert_core_reset();
        fork
          ring_packet(8'h03, REG_RATE, 8'h00, 8'h02, start);
        join_none
        #(reset_length_ns - 1.0);
        source_abort = 1'b0;
        expected_frames.push_back(frames[1]);
        sym_valid = 1'b1;
        sym_first = 1'b1;
        sym_data = vectors[frame_beat_base[frames[1]]][7:0];
        release_core_reset();
      end
    join
    fork
      expect_core_restart(CONFIG_CYCLES * RING_PERIOD_NS + 2.0 * clk_period_ns);
      send_beats(frames[1], 0, 1'b0, complete);
    join
    send_frame(frames[2]);
    drain();
    if (frames_checked != 5)
      fail($sformatf("%0d frames delivered in all, expected 5", frames_checked));
    expect_register(REG_FRAME_LEN, 16'd32);
    expect_register(REG_RATE, 16'd0);
    check_counters();
  endtask

  // Resets the ring node so that ring_rst_n rises while byte `position` of a write is on the ring
  task automatic ring_reset_in_packet(input int position, input int length);
    int starts [8];
    logic [15:0] value;
    int answered_count;
    ring_acquire();
    @(negedge ring_clk);
    fork
      begin
        repeat (position > 4 ? position - 4 : 0) @(negedge ring_clk);
        #5;
        assert_ring_reset();
        #(reset_length_ns);
        release_ring_reset();
      end
      begin
        repeat (position < 4 ? 4 - position : 0) @(negedge ring_clk);
        for (int i = 0; i < length; i++) begin
          ring_in_valid = 1'b1;
          ring_in_data = i % 4 == 0 ? NODE_WRITE : i % 4 == 1 ? REG_FRAME_LEN : i % 4 == 2 ? 8'h00 : 8'h64;
          @(negedge ring_clk);
        end
        ring_in_valid = 1'b0;
        ring_in_data = 8'h00;
      end
    join
    ring_busy = 1'b0;

    // Reads back to back from the first cycles after release on
    send_reads('{8{REG_FRAME_LEN}}, 8, starts);
    answered_count = 0;
    for (int i = 0; i < 8; i++) begin
      if (response_at(starts[i], REG_FRAME_LEN, value)) begin
        answered_count++;
        if (value != 16'd32)
          fail($sformatf("FRAME_LEN reads %0d after a ring reset cut a write, expected 32", value));
      end
    end
    if (answered_count == 0)
      fail("no read answered in the first 40 ring_clk cycles after a ring reset");
    expect_register(REG_FRAME_LEN, 16'd32);
    expect_register(REG_RATE, 16'd0);
    wait_status();
  endtask

  task automatic run_ring_reset();
    int first;
    int count;
    int sent;
    load_set("short.hex", first, count);
    if (find_frame(32, 0, 0) < 0) begin
      fail("short.hex holds no frame of 32 steps at rate 1/2");
      return;
    end
    configure(32, 0);
    fork
      while (!traffic_stop)
        traffic(32, 0);
      begin
        repeat (300) @(negedge clk);

        // Ring reset alone in mid-traffic
        align_clk();
        fork
          ring_reset_pulse();
          ring_packet(NODE_WRITE, REG_FRAME_LEN, 8'h00, 8'h64, sent);
        join
        wait_ring_ready();
        expect_register(REG_FRAME_LEN, 16'd32);
        expect_register(REG_RATE, 16'd0);
        wait_status();

        // Released in each byte of a passing write, after it, and inside a long run
        for (int position = 0; position < 5; position++)
          ring_reset_in_packet(position, 4);
        ring_reset_in_packet(20, 40);
        traffic_stop = 1'b1;
      end
    join
    drain();
    check_counters();
    if (frames_checked < 10)
      fail($sformatf("only %0d frames decoded during the ring resets", frames_checked));
  endtask

  // Both domains hold the same configuration, shown by a read and a frame
  task automatic expect_same_configuration(input bit defaults_only);
    logic [15:0] length;
    logic [15:0] rate;
    int id;
    wait_ring_ready();
    ring_read(REG_FRAME_LEN, length);
    ring_read(REG_RATE, rate);
    if (defaults_only && (length != 16'd256 || rate != 16'd0))
      fail($sformatf("FRAME_LEN %0d and RATE %0d after both resets, expected the defaults 256 and 0", length,
                     rate));
    ring_frame_len = int'(length);
    ring_rate = int'(rate);
    wait_status();
    id = find_frame(int'(length), int'(rate), 0);
    if (id < 0) begin
      fail($sformatf("no frame at the read-back configuration %0d/%0d", length, rate));
      return;
    end
    send_frame(id);
    drain();
  endtask

  // Writes FRAME_LEN and resets one side at a clk offset from the moment the node takes the write
  task automatic reset_in_transfer(input int length, input int offset, input bit ring_side);
    real write_time;
    int start;
    ring_acquire();
    ring_bytes[0] = NODE_WRITE;
    ring_bytes[1] = REG_FRAME_LEN;
    ring_bytes[2] = 8'(length >> 8);
    ring_bytes[3] = 8'(length);
    @(negedge ring_clk);
    write_time = $realtime + 5.5 * RING_PERIOD_NS;
    fork
      ring_run(4, start);
      begin
        #(write_time + offset * clk_period_ns + clk_period_ns * 0.2 - $realtime);
        if (offset == 0 && history_time[slot(start + 4)] != write_time)
          fail("bench: reset sweep lost its reference edge");
        if (ring_side) begin
          ring_reset_pulse();
        end else begin
          core_reset_pulse();
        end
      end
    join
    ring_busy = 1'b0;
    if (!ring_side) begin
      source_abort = 1'b0;
      expect_core_restart(CONFIG_CYCLES * RING_PERIOD_NS + 2.0 * clk_period_ns);
    end
  endtask

  task automatic run_both_resets();
    int first;
    int count;
    int delivered;
    int kept_new;
    load_set("short.hex", first, count);
    load_set("workload.hex", first, count);
    if (find_frame(32, 0, 0) < 0 || find_frame(40, 0, 0) < 0 || find_frame(256, 0, 0) < 0) begin
      fail("vector sets lack frames of 32, 40 or 256 steps at rate 1/2");
      return;
    end

    // Together, and in both orders
    for (int order = 0; order < 3; order++) begin
      configure(32, 0);
      align_clk();
      if (order == 1) begin
        assert_core_reset();
        #(reset_length_ns / 2.0 - 1.0);
        assert_ring_reset();
        #(reset_length_ns / 2.0);
        release_core_reset();
        #(reset_length_ns / 2.0);
        release_ring_reset();
      end else if (order == 2) begin
        assert_ring_reset();
        #(reset_length_ns / 2.0);
        assert_core_reset();
        #(reset_length_ns / 2.0 - 1.0);
        release_ring_reset();
        #(reset_length_ns / 2.0);
        release_core_reset();
      end else begin
        assert_ring_reset();
        assert_core_reset();
        #(reset_length_ns - 1.0);
        release_ring_reset();
        release_core_reset();
      end
      source_abort = 1'b0;
      expect_core_restart((RELOAD_CYCLES + CONFIG_CYCLES) * RING_PERIOD_NS + reset_length_ns);
      expect_same_configuration(1'b1);
    end

    // One reset while the other side fetches or reloads
    for (int delay = 1; delay <= 9; delay += 4) begin
      configure(32, 0);
      align_clk();
      core_reset_pulse();
      repeat (delay) @(posedge ring_clk);
      #5;
      ring_reset_pulse();
      source_abort = 1'b0;
      expect_same_configuration(1'b0);
      configure(32, 0);
      align_clk();
      ring_reset_pulse();
      repeat (delay) @(posedge ring_clk);
      #5;
      core_reset_pulse();
      source_abort = 1'b0;
      expect_core_restart((RELOAD_CYCLES + CONFIG_CYCLES) * RING_PERIOD_NS);
      expect_same_configuration(1'b0);
    end

    // A reset at every clk cycle of a configuration transfer, from one ring_clk cycle before the write on
    configure(32, 0);
    kept_new = 0;
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = -4; offset < 4 * CONFIG_CYCLES; offset++) begin
        int old_length;
        int new_length;
        old_length = ring_frame_len;
        new_length = old_length == 32 ? 40 : 32;
        reset_in_transfer(new_length, offset, kind == 1);
        delivered = frames_checked;
        expect_same_configuration(1'b0);
        if (kind == 0 && ring_frame_len != new_length)
          fail($sformatf("FRAME_LEN %0d after a core reset during its transfer, expected %0d", ring_frame_len,
                         new_length));
        if (kind == 1 && ring_frame_len == new_length)
          kept_new++;
        if (kind == 1 && ring_frame_len != new_length && ring_frame_len != old_length)
          fail($sformatf("FRAME_LEN %0d after a ring reset during a transfer of %0d over %0d", ring_frame_len,
                         new_length, old_length));
        if (frames_checked != delivered + 1)
          fail($sformatf("frame after a reset at offset %0d not delivered", offset));
      end
    end
    $display("ring resets across the transfer: %0d of %0d offsets left the new length in force", kept_new,
             4 * CONFIG_CYCLES + 4);
    check_counters();
  endtask

  // A frame keeps the configuration in force when its first beat was taken at the pins
  task automatic run_config_at_pins();
    int first;
    int count;
    int cut256;
    int whole256;
    int whole79;
    int stalled [3];
    int cut64;
    int waiting64;
    int whole200;
    int sent [$];
    int failures;
    int last_taken;
    load_set("config.hex", first, count);
    cut256 = find_cut(256, 3, first);
    whole256 = find_frame(256, 3, first);
    whole79 = find_frame(79, 3, first);
    stalled[0] = find_frame(64, 0, first);
    stalled[1] = find_frame(64, 0, stalled[0] + 1);
    stalled[2] = find_frame(64, 0, stalled[1] + 1);
    cut64 = find_cut(64, 0, first);
    waiting64 = find_frame(64, 0, stalled[2] + 1);
    whole200 = find_frame(200, 2, first);
    if (cut256 < 0 || whole256 < 0 || whole79 < 0 || cut64 < 0 || whole200 < 0 || stalled[0] < 0
        || !(stalled[0] < stalled[1] && stalled[1] < stalled[2] && stalled[2] < waiting64)) begin
      fail("config.hex lacks the frames at 256 and 79 steps at 5/6, four at 64 steps at 1/2 or one at 200 at 3/4");
      return;
    end

    // A one-beat frame holds the next frame's first beat in the FIFO for 256 steps
    configure(256, 3);
    fork
      begin
        send_frame(cut256);
        send_frame(whole256);
      end
      begin
        wait (source_frame == whole256 && source_started);
        ring_write(REG_FRAME_LEN, 79);
        wait_status();
        if (clk_cycle - source_first_cycle >= 2 * frame_n[cut256])
          fail("bench: FRAME_LEN 79 came into force after the cut frame's steps could have ended");
      end
    join
    drain();
    send_frame(whole79);
    drain();
    sent = '{cut256, whole256, whole79};

    // The fifth frame's first beat waits behind a stalled sink while both registers change
    configure(64, 0);
    sink_mode = SINK_STALLED;
    fork
      begin
        foreach (stalled[i])
          send_frame(stalled[i]);
        send_frame(cut64);
        send_frame(waiting64);
      end
      begin
        wait (source_frame == waiting64 && source_started);
        wait (refused_streak >= 500);
        last_taken = clk_cycle - refused_streak;
        ring_write(REG_FRAME_LEN, 200);
        ring_write(REG_RATE, 2);
        wait_status();
        if (clk_cycle - refused_streak != last_taken)
          fail("bench: the decoder took a beat while the configuration changed");
        sink_mode = SINK_READY;
      end
    join
    send_frame(whole200);
    drain();
    sent = {sent, stalled[0], stalled[1], stalled[2], cut64, waiting64, whole200};

    failures = 0;
    foreach (sent[i])
      failures += frame_tuser[sent[i]];
    if (frames_checked != sent.size())
      fail($sformatf("%0d of %0d frames delivered", frames_checked, sent.size()));
    if (passed_frames != sent.size() - failures || failed_frames != failures)
      fail($sformatf("%0d frames passed and %0d failed, expected %0d and %0d", passed_frames, failed_frames,
                     sent.size() - failures, failures));
    check_counters();
  endtask

  // Offers a frame during a core reset, releases the reset once it has lasted hold_ns, and sends the frame again.
  // The second copy cuts the first one short if that opened with more steps, so a wrong configuration shows up
  // as wrong bytes rather than as a frame that never ends.
  task automatic release_into_frame(input int id, input real reset_start, input real hold_ns);
    if ($realtime >= reset_start + hold_ns - RING_PERIOD_NS)
      fail("bench: the writes outlasted the core reset");
    source_abort = 1'b0;
    fork
      send_frame(id);
      begin
        #(reset_start + hold_ns - $realtime);
        release_core_reset();
        expect_core_restart(CONFIG_CYCLES * RING_PERIOD_NS + 2.0 * clk_period_ns);
      end
    join
    send_frame(id);
    drain();
  endtask

  // Writes FRAME_LEN and RATE in consecutive packets, with rst_n falling delay_ns after the node takes the first
  task automatic reset_after_write(input int length, input int rate, input real delay_ns, output real reset_start);
    real write_time;
    int starts [2];
    ring_acquire();
    @(negedge ring_clk);
    write_time = $realtime + 5.5 * RING_PERIOD_NS;
    fork
      begin
        ring_bytes[0] = NODE_WRITE;
        ring_bytes[1] = REG_FRAME_LEN;
        ring_bytes[2] = 8'(length >> 8);
        ring_bytes[3] = 8'(length);
        ring_run(4, starts[0]);
        ring_bytes[1] = REG_RATE;
        ring_bytes[2] = 8'(rate >> 8);
        ring_bytes[3] = 8'(rate);
        ring_run(4, starts[1]);
      end
      begin
        #(write_time + delay_ns - $realtime);
        reset_start = $realtime;
        assert_core_reset();
      end
    join
    ring_busy = 1'b0;
    if (history_time[slot(starts[0] + 4)] != write_time)
      fail("bench: the reset lost its reference edge");
    note_write(REG_FRAME_LEN, length, starts[0]);
    note_write(REG_RATE, rate, starts[1]);
  endtask

  // A transfer cut by a core reset must not deliver its data after the release
  task automatic run_reset_in_config();
    localparam real HOLD_NS = 1400.0;
    int first;
    int count;
    int id;
    int sent;
    real reset_start;
    load_set("config.hex", first, count);
    id = find_frame(192, 3, first);
    if (id < 0) begin
      fail("config.hex holds no frame of 192 steps at 5/6");
      return;
    end

    // Both writes inside the reset
    configure(256, 0);
    align_clk();
    reset_start = $realtime;
    assert_core_reset();
    repeat (10) @(posedge ring_clk);
    ring_write_burst('{REG_FRAME_LEN, REG_RATE}, '{192, 3});
    release_into_frame(id, reset_start, HOLD_NS);
    sent = 2;

    // The first write still in transfer as rst_n falls
    for (int offset = 0; offset < 8; offset++) begin
      configure(256, 0);
      reset_after_write(192, 3, (offset + 0.2) * clk_period_ns, reset_start);
      release_into_frame(id, reset_start, HOLD_NS);
      sent += 2;
    end

    expect_register(REG_FRAME_LEN, 16'd192);
    expect_register(REG_RATE, 16'd3);
    wait_status();
    if (frames_checked != sent)
      fail($sformatf("%0d of %0d frames delivered", frames_checked, sent));
    check_counters();
  endtask

  // A core reset at the ring node's snapshot capture while it reloads
  task automatic run_snapshot_hold();
    int first;
    int count;
    int whole200;
    int whole256;
    int kept;
    int tries;
    int captures;
    logic [15:0] length;
    logic [15:0] rate;
    load_set("config.hex", first, count);
    whole200 = find_frame(200, 3, first);
    whole256 = find_frame(256, 0, first);
    if (whole200 < 0 || whole256 < 0) begin
      fail("config.hex lacks a frame of 200 steps at 5/6 or of 256 steps at 1/2");
      return;
    end

    // rst_n falls 8 ns or 4 ns ahead of each ring_clk edge of the reload, so before or after the clk edge that
    // precedes it by 5.6 ns
    kept = 0;
    tries = 0;
    captures = 0;
    for (int edge_index = 1; edge_index <= 12; edge_index++) begin
      for (int lead = 8; lead >= 4; lead -= 4) begin
        if (ring_frame_len != 200 || ring_rate != 3)
          configure(200, 3);
        @(negedge ring_clk);
        ring_reset_pulse();
        repeat (edge_index) @(posedge ring_clk);
        #(RING_PERIOD_NS - lead);
`ifdef WHITE_BOX
        captures += snapshot_capture_next();
`endif
        core_reset_pulse();
        source_abort = 1'b0;
        expect_core_restart((RELOAD_CYCLES + CONFIG_CYCLES) * RING_PERIOD_NS + reset_length_ns);
        wait_ring_ready();
        ring_read(REG_FRAME_LEN, length);
        ring_read(REG_RATE, rate);
        tries++;
        if (length == 16'd200 && rate == 16'd3) begin
          kept++;
        end else if (length != 16'd256 || rate != 16'd0) begin
          fail($sformatf("FRAME_LEN %0d and RATE %0d after a core reset in the reload, expected 200 and 3 or 256 and 0",
                         length, rate));
          configure(200, 3);
          continue;
        end
        ring_frame_len = int'(length);
        ring_rate = int'(rate);
        wait_status();
        send_frame(length == 16'd200 ? whole200 : whole256);
        drain();
      end
    end
    $display("core resets across the ring node's reload: %0d of %0d kept the snapshot", kept, tries);
`ifdef WHITE_BOX
    $display("%0d of them fell just ahead of a snapshot capture", captures);
    if (captures == 0)
      fail("bench: no core reset fell just ahead of a snapshot capture");
`endif
    if (frames_checked != tries)
      fail($sformatf("%0d of %0d frames delivered", frames_checked, tries));
    check_counters();
  endtask

  initial begin : main
    int seed;
    int case_frames;
    real watchdog_ns;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("max_errors=%d", error_limit))
      error_limit = MAX_ERRORS;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 12.5;
    random_state = 32'h9e37_79b9 ^ (seed * 32'h0001_0dcd);
    if (random_state == 0)
      random_state = 32'h1;
    reset_length_ns = 16.0 * clk_period_ns > 4.0 * RING_PERIOD_NS ? 16.0 * clk_period_ns : 4.0 * RING_PERIOD_NS;
    case (test_name)
      "both_resets": watchdog_ns = 3000000.0;
      "snapshot_hold": watchdog_ns = 1000000.0;
      "configuration": watchdog_ns = 1500000.0;
      "stalls": watchdog_ns = 600000.0;
      "noise": watchdog_ns = 800000.0;
      default: watchdog_ns = 400000.0;
    endcase
    fork
      begin
        #(watchdog_ns);
        $display("BENCH FAIL %s: watchdog expired after %0.0f ns", test_name, watchdog_ns);
        $fatal(1, "watchdog");
      end
    join_none

    power_up();
    case (test_name)
      "workload": run_workload();
      // The weak-symbol frames share the rates run, since sign-off allows the bench twelve runs
      "rates": begin
        run_rates();
        run_weak();
      end
      "weak": run_weak();
      "lists": run_lists();
      "noise": run_noise();
      "short": run_short();
      "stalls": run_stalls();
      "framing": run_framing();
      "ring": run_ring();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "both_resets": run_both_resets();
      "config_at_pins": run_config_at_pins();
      "reset_in_config": run_reset_in_config();
      "snapshot_hold": run_snapshot_hold();
      "configuration": begin
        // Each case counts its own frames
        run_config_at_pins();
        case_frames = frames_checked;
        frames_checked = 0;
        run_reset_in_config();
        case_frames += frames_checked;
        frames_checked = 0;
        run_snapshot_hold();
        frames_checked += case_frames;
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("SUMMARY %s: %0d frames checked, %0d bytes checked, %0d ring reads, %0.1f us simulated", test_name,
             frames_checked, bytes_checked, ring_reads, $realtime / 1000.0);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    $finish;
  end

endmodule
