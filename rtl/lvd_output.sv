// AXI4-Stream byte output of the selected candidate, with the frame counters' pulses
module lvd_output (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic       frame_fail,
  input  logic [7:0] last_bit,
  input  logic [7:0] byte_data,
  output logic [4:0] byte_index,
  output logic       m_axis_tvalid,
  input  logic       m_axis_tready,
  output logic [7:0] m_axis_tdata,
  output logic       m_axis_tlast,
  output logic       m_axis_tuser,
  output logic       count_pass,
  output logic       count_fail,
  output logic       done
);

  logic       active;
  logic       last_byte;
  logic       load;
  logic [7:0] byte_mask;

  assign last_byte = byte_index == last_bit[7:3];
  assign load = active && (!m_axis_tvalid || m_axis_tready);
  assign done = m_axis_tvalid && m_axis_tready && m_axis_tlast;

  // Padding of the last byte
  // The buffer still holds tail bits and bits of older frames past b(N-7).
  assign byte_mask = last_byte ? ~(8'h7F >> last_bit[2:0]) : 8'hFF;

  // Byte counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      byte_index <= '0;
    end else if (start) begin
      active <= 1'b1;
      byte_index <= '0;
    end else if (load) begin
      active <= !last_byte;
      byte_index <= byte_index + 5'd1;
    end
  end

  // Output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata <= '0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 1'b0;
    end else if (load) begin
      m_axis_tvalid <= 1'b1;
      m_axis_tdata <= byte_data & byte_mask;
      m_axis_tlast <= last_byte;
      m_axis_tuser <= frame_fail;
    end else if (m_axis_tready) begin
      m_axis_tvalid <= 1'b0;
    end
  end

  // Frame counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_pass <= 1'b0;
      count_fail <= 1'b0;
    end else begin
      count_pass <= done && !m_axis_tuser;
      count_fail <= done && m_axis_tuser;
    end
  end

endmodule
