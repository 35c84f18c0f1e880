// Core side of the configuration and snapshot handshakes with the ring node.
// We take a configuration from the ring under its synchronized request, keep
// it only when it is in range, and acknowledge it either way. In parallel we
// send snapshots of our configuration and frame counters without pause, each
// a four-phase handshake that loads the held data register in the cycle in
// which it raises the request. Neither handshake starts until the
// synchronizers show the other side, two cycles after our reset's release.
module lvd_core_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_req,
  input  logic [11:0] cfg_data,
  output logic        cfg_ack,
  output logic        snap_req,
  output logic [44:0] snap_data,
  input  logic        snap_ack,
  output logic        core_ready,
  input  logic        count_pass,
  input  logic        count_fail,
  output logic        cfg_valid,
  output logic [8:0]  cfg_length,
  output logic [2:0]  cfg_rate
);

  localparam logic [8:0] MIN_LENGTH = 9'd32;
  localparam logic [8:0] MAX_LENGTH = 9'd256;
  localparam logic [2:0] MAX_RATE = 3'd4;

  logic cfg_req_sync;
  logic snap_ack_sync;

  lvd_sync u_cfg_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_req),
    .q     (cfg_req_sync)
  );

  lvd_sync u_snap_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snap_ack),
    .q     (snap_ack_sync)
  );

  // Out of reset
  logic settled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
      settled <= 1'b0;
    end else begin
      core_ready <= 1'b1;
      settled <= core_ready;
    end
  end

  // Configuration receiver
  // A request that is already high when we first see the ring was raised
  // before our release and holds the registers of that time, so we acknowledge
  // it without taking it. The node then sends again, since our snapshots show
  // no valid configuration.
  logic       cfg_armed;
  logic       cfg_capture;
  logic [8:0] new_length;
  logic [2:0] new_rate;
  logic       new_legal;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_armed <= 1'b0;
    end else if (settled && !cfg_req_sync) begin
      cfg_armed <= 1'b1;
    end
  end

  assign cfg_capture = cfg_req_sync && !cfg_ack;
  assign new_length = cfg_data[8:0];
  assign new_rate = cfg_data[11:9];
  assign new_legal = new_length >= MIN_LENGTH && new_length <= MAX_LENGTH && new_rate <= MAX_RATE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else if (cfg_capture) begin
      cfg_ack <= 1'b1;
    end else if (!cfg_req_sync) begin
      cfg_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
      cfg_length <= '0;
      cfg_rate <= '0;
    end else if (cfg_capture && cfg_armed && new_legal) begin
      cfg_valid <= 1'b1;
      cfg_length <= new_length;
      cfg_rate <= new_rate;
    end
  end

  // Frame counters
  logic [15:0] pass_count;
  logic [15:0] fail_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_count <= '0;
    end else if (count_pass) begin
      pass_count <= pass_count + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_count <= '0;
    end else if (count_fail) begin
      fail_count <= fail_count + 16'd1;
    end
  end

  // Snapshot sender
  // The ring can still capture the snapshot register for up to three ring_clk
  // cycles after our reset drops the request, so the register keeps its value
  // through the reset and loads again only at our first launch after it.
  logic snap_launch;

  assign snap_launch = settled && !snap_req && !snap_ack_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_req <= 1'b0;
    end else if (snap_launch) begin
      snap_req <= 1'b1;
    end else if (snap_ack_sync) begin
      snap_req <= 1'b0;
    end
  end

  // The ring samples this register only under its copy of snap_req, so it has no reset.
  always_ff @(posedge clk) begin
    if (snap_launch) begin
      snap_data <= {cfg_valid, cfg_rate, cfg_length, fail_count, pass_count};
    end
  end

endmodule
