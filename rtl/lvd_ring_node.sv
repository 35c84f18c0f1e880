// Register ring node in the ring_clk domain.
// Every ring byte runs through a six-stage delay line to ring_out. A packet for
// this node is recognized inside the line when the idle cycle after its fourth
// byte is sampled, then a write updates a register and a read rewrites the copy
// in flight. After reset we reload the configuration from a core snapshot, or
// take the defaults, before anything is parsed or forwarded.
module lvd_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output logic        cfg_req,
  output logic [11:0] cfg_data,
  input  logic        cfg_ack,
  input  logic        snap_req,
  input  logic [44:0] snap_data,
  output logic        snap_ack,
  input  logic        core_ready
);

  localparam int          DELAY = 6;
  localparam logic [3:0]  NODE_ADDRESS = 4'h1;
  localparam logic [15:0] NODE_ID = 16'h4C56;
  localparam logic [1:0]  OP_WRITE = 2'b01;
  localparam logic [1:0]  OP_READ = 2'b10;
  localparam logic [1:0]  OP_RESPONSE = 2'b11;
  localparam logic [7:0]  ADDR_NODE_ID = 8'h00;
  localparam logic [7:0]  ADDR_FRAME_LEN = 8'h01;
  localparam logic [7:0]  ADDR_RATE = 8'h02;
  localparam logic [7:0]  ADDR_PASS_COUNT = 8'h03;
  localparam logic [7:0]  ADDR_FAIL_COUNT = 8'h04;
  localparam logic [7:0]  ADDR_STATUS = 8'h05;
  localparam logic [15:0] MIN_LENGTH = 16'd32;
  localparam logic [15:0] MAX_LENGTH = 16'd256;
  localparam logic [15:0] MAX_RATE = 16'd4;
  localparam logic [8:0]  DEFAULT_LENGTH = 9'd256;
  localparam logic [2:0]  DEFAULT_RATE = 3'd0;

  typedef enum logic [2:0] {
    SETTLE_FIRST,
    SETTLE_SECOND,
    ARM,
    WAIT_SNAPSHOT,
    LOADED,
    FORWARD
  } reload_state_t;

  // Synchronizers
  logic cfg_ack_sync;
  logic snap_req_sync;
  logic core_ready_sync;

  lvd_sync u_cfg_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (cfg_ack),
    .q     (cfg_ack_sync)
  );

  lvd_sync u_snap_req_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (snap_req),
    .q     (snap_req_sync)
  );

  lvd_sync u_core_ready_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_ready),
    .q     (core_ready_sync)
  );

  // Snapshot receiver
  logic        offered_valid;
  logic [2:0]  offered_rate;
  logic [8:0]  offered_length;
  logic [15:0] offered_fail;
  logic [15:0] offered_pass;
  logic        snap_capture;
  logic        snapshot_valid;
  logic [2:0]  snapshot_rate;
  logic [8:0]  snapshot_length;
  logic [15:0] snapshot_fail;
  logic [15:0] snapshot_pass;

  logic        offered_legal;

  assign {offered_valid, offered_rate, offered_length, offered_fail, offered_pass} = snap_data;
  assign offered_legal = offered_length >= MIN_LENGTH[8:0] && offered_length <= MAX_LENGTH[8:0] &&
                         offered_rate <= MAX_RATE[2:0];
  assign snap_capture = snap_req_sync && !snap_ack;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      snap_ack <= 1'b0;
    end else if (snap_capture) begin
      snap_ack <= 1'b1;
    end else if (!snap_req_sync) begin
      snap_ack <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      snapshot_valid <= 1'b0;
      snapshot_rate <= '0;
      snapshot_length <= '0;
      snapshot_fail <= '0;
      snapshot_pass <= '0;
    end else if (snap_capture) begin
      snapshot_valid <= offered_valid;
      snapshot_rate <= offered_rate;
      snapshot_length <= offered_length;
      snapshot_fail <= offered_fail;
      snapshot_pass <= offered_pass;
    end
  end

  // Reload after reset
  // The synchronizers show their reset value for two cycles after release, so
  // we look at them only from ARM on. A request that is already high at ARM
  // may carry a snapshot taken before the core accepted the configuration we
  // sent just before our reset, so we reload only from a request that we have
  // first seen low.
  reload_state_t state;
  logic          reload_default;
  logic          reload_snapshot;
  logic          config_valid;

  assign reload_default = (state == ARM || state == WAIT_SNAPSHOT) && !core_ready_sync;
  assign reload_snapshot = state == WAIT_SNAPSHOT && core_ready_sync && snap_capture;
  assign config_valid = state == LOADED || state == FORWARD;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      state <= SETTLE_FIRST;
    end else begin
      case (state)
        SETTLE_FIRST: begin
          state <= SETTLE_SECOND;
        end
        SETTLE_SECOND: begin
          state <= ARM;
        end
        ARM: begin
          if (!core_ready_sync) begin
            state <= LOADED;
          end else if (!snap_req_sync) begin
            state <= WAIT_SNAPSHOT;
          end
        end
        WAIT_SNAPSHOT: begin
          if (reload_default || reload_snapshot) begin
            state <= LOADED;
          end
        end
        LOADED: begin
          if (!ring_in_valid) begin
            state <= FORWARD;
          end
        end
        default: begin
          state <= FORWARD;
        end
      endcase
    end
  end

  // Delay line
  logic [DELAY:1]      line_valid;
  logic [DELAY:1][7:0] line_data;
  logic                packet_end;
  logic [7:0]          header;
  logic [7:0]          address;
  logic [15:0]         write_value;
  logic                write_hit;
  logic                read_hit;
  logic [15:0]         read_value;

  // Bytes enter the line only while forwarding, so four valid stages behind an
  // idle one and in front of an idle input are always a whole packet.
  assign packet_end = !ring_in_valid && line_valid[4:1] == 4'b1111 && !line_valid[5];
  assign header = line_data[4];
  assign address = line_data[3];
  assign write_value = {line_data[2], line_data[1]};
  assign write_hit = packet_end && header == {OP_WRITE, 2'b00, NODE_ADDRESS};
  assign read_hit = packet_end && header == {OP_READ, 2'b00, NODE_ADDRESS};

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      line_valid <= '0;
      line_data <= '0;
    end else begin
      line_valid <= {line_valid[DELAY-1:1], ring_in_valid && state == FORWARD};
      line_data <= {line_data[DELAY-1:1], ring_in_data};
      if (read_hit) begin
        line_data[5] <= {OP_RESPONSE, header[5:0]};
        line_data[3] <= read_value[15:8];
        line_data[2] <= read_value[7:0];
      end
    end
  end

  assign ring_out_valid = line_valid[DELAY];
  assign ring_out_data = line_data[DELAY];

  // Registers
  logic [8:0] frame_length;
  logic [2:0] rate;
  logic       length_write;
  logic       rate_write;
  logic       take_defaults;
  logic       status;

  assign length_write = write_hit && address == ADDR_FRAME_LEN && write_value >= MIN_LENGTH && write_value <= MAX_LENGTH;
  assign rate_write = write_hit && address == ADDR_RATE && write_value <= MAX_RATE;
  assign take_defaults = reload_default || (reload_snapshot && !(offered_valid && offered_legal));
  assign status = snapshot_valid && snapshot_length == frame_length && snapshot_rate == rate;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame_length <= DEFAULT_LENGTH;
    end else if (take_defaults) begin
      frame_length <= DEFAULT_LENGTH;
    end else if (reload_snapshot) begin
      frame_length <= offered_length;
    end else if (length_write) begin
      frame_length <= write_value[8:0];
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      rate <= DEFAULT_RATE;
    end else if (take_defaults) begin
      rate <= DEFAULT_RATE;
    end else if (reload_snapshot) begin
      rate <= offered_rate;
    end else if (rate_write) begin
      rate <= write_value[2:0];
    end
  end

  always_comb begin
    case (address)
      ADDR_NODE_ID: read_value = NODE_ID;
      ADDR_FRAME_LEN: read_value = {7'd0, frame_length};
      ADDR_RATE: read_value = {13'd0, rate};
      ADDR_PASS_COUNT: read_value = snapshot_pass;
      ADDR_FAIL_COUNT: read_value = snapshot_fail;
      ADDR_STATUS: read_value = {15'd0, status};
      default: read_value = 16'd0;
    endcase
  end

  // Configuration sender
  // A write while a transfer is in flight leaves the request pending, so the
  // latest value follows as soon as the handshake is back at idle. While the
  // core is in reset we drop a request in flight and keep one pending, so the
  // core takes the registers of after its release and never a value held
  // through its reset.
  logic cfg_pending;
  logic cfg_launch;
  logic core_lacks_config;
  logic core_down;

  assign core_lacks_config = snap_capture && !offered_valid && (config_valid || reload_snapshot);
  assign core_down = !core_ready_sync && state != SETTLE_FIRST && state != SETTLE_SECOND;
  assign cfg_launch = cfg_pending && !cfg_req && !cfg_ack_sync && core_ready_sync;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      cfg_pending <= 1'b0;
    end else if (length_write || rate_write || core_lacks_config || core_down ||
                 (reload_snapshot && !offered_legal)) begin
      cfg_pending <= 1'b1;
    end else if (cfg_launch) begin
      cfg_pending <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      cfg_req <= 1'b0;
    end else if (core_down) begin
      cfg_req <= 1'b0;
    end else if (cfg_launch) begin
      cfg_req <= 1'b1;
    end else if (cfg_ack_sync) begin
      cfg_req <= 1'b0;
    end
  end

  // The core samples this register only while cfg_req is high, so it has no reset.
  always_ff @(posedge ring_clk) begin
    if (cfg_launch) begin
      cfg_data <= {rate, frame_length};
    end
  end

endmodule
