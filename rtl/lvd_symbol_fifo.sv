// Input register at the symbol pins and the 16-beat FIFO behind it.
// A beat taken at the pins waits one cycle in the input register and then enters the
// FIFO. We raise sym_ready only while the FIFO has room for two more beats, so the beat
// in the input register and the one taken in the same cycle always find a place. Each
// beat carries the frame length and rate in force when it was taken, since a sym_first
// beat can reach the head long after a configuration write.
module lvd_symbol_fifo (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       cfg_valid,
  input  logic [8:0] cfg_length,
  input  logic [2:0] cfg_rate,
  input  logic       sym_valid,
  output logic       sym_ready,
  input  logic [7:0] sym_data,
  input  logic       sym_first,
  output logic       head_valid,
  output logic [7:0] head_data,
  output logic       head_first,
  output logic [8:0] head_length,
  output logic [2:0] head_rate,
  input  logic       head_pop
);

  // Input register
  localparam int WIDTH = 21;

  logic             input_valid;
  logic [WIDTH-1:0] input_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_beat <= '0;
    end else begin
      input_valid <= sym_valid & sym_ready;
      if (sym_valid & sym_ready) begin
        input_beat <= {cfg_rate, cfg_length, sym_first, sym_data};
      end
    end
  end

  // Beat storage
  // The head register keeps a copy of the oldest entry, and fetch_pointer points at the
  // entry behind it. We refill the head from there on a pop, so the wide read multiplexer
  // ends in a register and stays off the pop path.
  logic [15:0][WIDTH-1:0] entry;
  logic [3:0]             write_pointer;
  logic [3:0]             fetch_pointer;
  logic [4:0]             count;
  logic [4:0]             count_next;
  logic                   pop;

  assign pop = head_pop & head_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry <= '0;
      write_pointer <= '0;
    end else if (input_valid) begin
      entry[write_pointer] <= input_beat;
      write_pointer <= write_pointer + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_pointer <= 4'd1;
    end else if (pop) begin
      fetch_pointer <= fetch_pointer + 4'd1;
    end
  end

  // Head register
  logic [WIDTH-1:0] head;
  logic [WIDTH-1:0] fetched;

  assign fetched = count == 5'd1 ? input_beat : entry[fetch_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
    end else if (pop) begin
      head <= fetched;
    end else if (count == 5'd0) begin
      head <= input_beat;
    end
  end

  assign {head_rate, head_length, head_first, head_data} = head;

  // Occupancy and ready
  assign count_next = count + {4'd0, input_valid} - {4'd0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      head_valid <= 1'b0;
      sym_ready <= 1'b0;
    end else begin
      count <= count_next;
      head_valid <= count_next != 5'd0;
      sym_ready <= cfg_valid & (count_next <= 5'd14);
    end
  end

endmodule
