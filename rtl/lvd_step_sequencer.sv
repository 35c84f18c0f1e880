// Step issue to the partitions, survivor write addresses and bank-half bookkeeping.
// We issue a step every second cycle at most, when the depuncturer has its symbols and
// the frame's bank half is free or already ours. Each half moves from free to decoding at
// its frame's first step, to decoded once its last row is safe to read, to tracing when
// the traceback takes the request, and back to free at the traceback's release.
module lvd_step_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        step_ready,
  output logic        step_take,
  input  logic [15:0] metric,
  input  logic [7:0]  step_index,
  input  logic        step_final,
  input  logic        frame_half,
  input  logic [8:0]  frame_length,
  input  logic        frame_cut,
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

  typedef enum logic [1:0] {
    HALF_FREE,
    HALF_DECODING,
    HALF_DECODED,
    HALF_TRACING
  } half_state_t;

  half_state_t [1:0] half_state;

  // Issue
  logic half_open;

  assign half_open = step_index != 8'd0 || half_state[frame_half] == HALF_FREE;
  assign step_take = step_ready && !step_start && half_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_start <= 1'b0;
      step_last <= 1'b0;
      bm_data <= '0;
    end else begin
      step_start <= step_take;
      step_last <= step_take && step_final;
      if (step_take) begin
        bm_data <= metric;
      end
    end
  end

  // Write address
  // The partitions raise dec_valid two cycles after step_start, so the row address
  // passes through one more register to line up with it.
  logic [8:0] step_row;
  logic [8:0] delayed_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_row <= '0;
      delayed_row <= '0;
      wr_addr <= '0;
    end else begin
      if (step_take) begin
        step_row <= {frame_half, step_index};
      end
      delayed_row <= step_row;
      wr_addr <= delayed_row;
    end
  end

  // Frame completion
  // We mark the half decoded in the cycle after the last dec_valid, so trace_valid rises
  // three cycles after it. Steps are two cycles apart, so wr_addr still holds the last
  // row of the frame in that cycle and gives its half.
  logic [2:0] last_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_delay <= '0;
    end else begin
      last_delay <= {last_delay[1:0], step_last};
    end
  end

  // Frame descriptors by half
  logic [1:0][8:0] half_length;
  logic [1:0]      half_cut;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_length <= '0;
      half_cut <= '0;
    end else if (step_take && step_final) begin
      half_length[frame_half] <= frame_length;
      half_cut[frame_half] <= frame_cut;
    end
  end

  // Half states
  logic trace_accept;
  logic trace_pointer;

  assign trace_accept = trace_valid && trace_ready;

  for (genvar h = 0; h < 2; h++) begin : g_half
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        half_state[h] <= HALF_FREE;
      end else begin
        if (release_valid && release_half == 1'(h)) begin
          assert (half_state[h] == HALF_TRACING)
            else $error("bank half released while not being traced");
        end
        case (half_state[h])
          HALF_FREE: begin
            if (step_take && frame_half == 1'(h)) begin
              half_state[h] <= HALF_DECODING;
            end
          end
          HALF_DECODING: begin
            if (last_delay[2] && wr_addr[8] == 1'(h)) begin
              half_state[h] <= HALF_DECODED;
            end
          end
          HALF_DECODED: begin
            if (trace_accept && trace_half == 1'(h)) begin
              half_state[h] <= HALF_TRACING;
            end
          end
          HALF_TRACING: begin
            if (release_valid && release_half == 1'(h)) begin
              half_state[h] <= HALF_FREE;
            end
          end
        endcase
      end
    end
  end

  // Trace request, oldest frame first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_pointer <= 1'b0;
      trace_valid <= 1'b0;
      trace_length <= '0;
      trace_half <= 1'b0;
      trace_cut <= 1'b0;
    end else if (trace_accept) begin
      trace_pointer <= !trace_pointer;
      trace_valid <= 1'b0;
    end else if (!trace_valid) begin
      trace_valid <= half_state[trace_pointer] == HALF_DECODED;
      trace_length <= half_length[trace_pointer];
      trace_half <= trace_pointer;
      trace_cut <= half_cut[trace_pointer];
    end
  end

endmodule
