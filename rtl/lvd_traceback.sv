// Traceback of a decoded frame from the survivor banks, CRC check of the three
// list candidates, selection and output. We read one row a cycle from the
// frame's last step down to step 0, and three tracers walk the rows from state 0
// at ranks 0 to 2 while their CRC registers and candidate buffers take the bits.
// The lowest rank that passes is sent, and a new trace is taken only once the
// previous frame's last byte has left.
module lvd_traceback #(
  parameter int LIST_DEPTH = 3
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     trace_valid,
  output logic                     trace_ready,
  input  logic [8:0]               trace_length,
  input  logic                     trace_half,
  input  logic                     trace_cut,
  output logic                     release_valid,
  output logic                     release_half,
  output logic                     rd_en,
  output logic [8:0]               rd_addr,
  input  logic [64*LIST_DEPTH-1:0] rd_data,
  output logic                     m_axis_tvalid,
  input  logic                     m_axis_tready,
  output logic [7:0]               m_axis_tdata,
  output logic                     m_axis_tlast,
  output logic                     m_axis_tuser,
  output logic                     count_pass,
  output logic                     count_fail
);

  localparam int L = LIST_DEPTH;
  localparam int RANK_WIDTH = $clog2(L);

  logic                  busy;
  logic                  accept;
  logic [7:0]            first_row;
  logic [7:0]            last_bit_next;
  logic                  frame_cut;
  logic [7:0]            last_bit;
  logic                  row_last;
  logic                  row_invert;
  logic [2:0]            valid_pipe;
  logic [2:0]            last_pipe;
  logic [2:0]            invert_pipe;
  logic                  step;
  logic [64*L-1:0]       crossbar;
  logic [L-1:0]          decoded_bits;
  logic [L-1:0]          passed;
  logic                  select_pending;
  logic [RANK_WIDTH-1:0] pass_rank;
  logic [RANK_WIDTH-1:0] select_rank;
  logic                  frame_fail;
  logic [4:0]            byte_index;
  logic [7:0]            byte_data;
  logic                  output_done;

  // Trace request
  assign trace_ready = !busy;
  assign accept = trace_valid && !busy;

  // N = 256 wraps to 0 in eight bits and still gives rows 255 and 249.
  assign first_row = trace_length[7:0] - 8'd1;
  assign last_bit_next = trace_length[7:0] - 8'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (accept) begin
      busy <= 1'b1;
    end else if (output_done) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_cut <= 1'b0;
      last_bit <= '0;
    end else if (accept) begin
      frame_cut <= trace_cut;
      last_bit <= last_bit_next;
    end
  end

  always_ff @(posedge clk) begin
    assert (!accept || (trace_length >= 9'd32 && trace_length <= 9'd256))
      else $error("trace length %0d out of range", trace_length);
  end

  // Row address register
  // One register drives all eight banks, and its flight to the farthest bank
  // has the whole cycle before the SRAM's capture edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
      rd_addr <= '0;
    end else if (accept) begin
      rd_en <= 1'b1;
      rd_addr <= {trace_half, first_row};
    end else if (rd_en) begin
      rd_en <= !row_last;
      rd_addr[7:0] <= rd_addr[7:0] - 8'd1;
    end
  end

  assign row_last = rd_addr[7:0] == 8'd0;
  assign row_invert = rd_addr[7:4] == 4'd0;

  // Release of the bank half
  // The pulse follows the edge at which the SRAMs capture row 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= rd_en && row_last;
    end
  end

  assign release_half = rd_addr[8];

  // Row flags along the read pipeline
  // Bit 0 marks the cycle in which the bank read registers load, bit 1 the
  // crossbar register and bit 2 the tracers, four edges after the row address.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      last_pipe <= '0;
      invert_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], rd_en};
      last_pipe <= {last_pipe[1:0], row_last};
      invert_pipe <= {invert_pipe[1:0], row_invert};
    end
  end

  assign step = valid_pipe[2];

  // Crossbar register
  // The bank read registers hold between reads, so we load without an enable.
  // The banks send only their 8L used bits, which puts the word of state s
  // in bits Ls + L - 1 to Ls.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crossbar <= '0;
    end else begin
      crossbar <= rd_data;
    end
  end

  // Tracers and their CRC
  // The six tail bits come first and are zero, and zeros leave a cleared CRC
  // register at zero, so the CRC takes every bit of the frame.
  for (genvar r = 0; r < L; r++) begin : g_rank
    lvd_tracer #(
      .LIST_DEPTH (L),
      .START_RANK (r)
    ) u_tracer (
      .clk         (clk),
      .rst_n       (rst_n),
      .start       (accept),
      .step        (step),
      .words       (crossbar),
      .decoded_bit (decoded_bits[r])
    );

    lvd_trace_crc u_crc (
      .clk      (clk),
      .rst_n    (rst_n),
      .start    (accept),
      .shift    (step),
      .invert   (invert_pipe[2]),
      .data_bit (decoded_bits[r]),
      .pass     (passed[r])
    );
  end

  lvd_candidate_buffer #(
    .LIST_DEPTH (L)
  ) u_candidate_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .shift        (step),
    .decoded_bits (decoded_bits),
    .select_rank  (select_rank),
    .byte_index   (byte_index),
    .byte_data    (byte_data)
  );

  // Lowest passing rank
  always_comb begin
    pass_rank = '0;
    for (int r = L - 1; r >= 0; r--) begin
      if (passed[r]) begin
        pass_rank = RANK_WIDTH'(r);
      end
    end
  end

  // Selection
  // A frame that was cut short goes out as candidate 0, marked failed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_pending <= 1'b0;
    end else begin
      select_pending <= step && last_pipe[2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_rank <= '0;
      frame_fail <= 1'b0;
    end else if (select_pending) begin
      frame_fail <= frame_cut || passed == '0;
      if (frame_cut) begin
        select_rank <= '0;
      end else begin
        select_rank <= pass_rank;
      end
    end
  end

  lvd_output u_output (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (select_pending),
    .frame_fail    (frame_fail),
    .last_bit      (last_bit),
    .byte_data     (byte_data),
    .byte_index    (byte_index),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .count_pass    (count_pass),
    .count_fail    (count_fail),
    .done          (output_done)
  );

endmodule
