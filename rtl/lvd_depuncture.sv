// Framing and depuncturing of the beats at the head of the symbol FIFO.
// A sym_first beat opens a frame and latches its descriptor from the length and rate
// that the beat carries from the pins, and beats outside a frame
// are dropped. We pop a beat only when the next step lacks symbols, which keeps the
// frame's beats and the next frame's apart. A sym_first beat that arrives while the open
// frame still lacks symbols cuts it, and its remaining steps run with punctured symbols.
module lvd_depuncture (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       head_valid,
  input  logic [7:0] head_data,
  input  logic       head_first,
  input  logic [8:0] head_length,
  input  logic [2:0] head_rate,
  output logic       head_pop,
  output logic       step_ready,
  input  logic       step_take,
  output logic [3:0] first_symbol,
  output logic [3:0] second_symbol,
  output logic       first_kept,
  output logic       second_kept,
  output logic       invert,
  output logic [7:0] step_index,
  output logic       step_final,
  output logic       frame_half,
  output logic [8:0] frame_length,
  output logic       frame_cut
);

  // Frame descriptor
  logic       frame_open;
  logic [2:0] frame_rate;
  logic [7:0] final_index;
  logic       next_half;

  // Pattern position
  logic [2:0] phase;
  logic [2:0] final_phase;
  logic       keep_first;
  logic       keep_second;

  always_comb begin
    keep_first = 1'b1;
    keep_second = 1'b1;
    final_phase = 3'd0;
    case (frame_rate)
      3'd1: begin
        final_phase = 3'd1;
        keep_first = phase == 3'd0;
      end
      3'd2: begin
        final_phase = 3'd2;
        keep_first = phase != 3'd1;
        keep_second = phase != 3'd2;
      end
      3'd3: begin
        final_phase = 3'd4;
        keep_first = phase == 3'd0 || phase == 3'd2 || phase == 3'd4;
        keep_second = phase == 3'd0 || phase == 3'd1 || phase == 3'd3;
      end
      3'd4: begin
        final_phase = 3'd6;
        keep_first = phase == 3'd0 || phase == 3'd4 || phase == 3'd6;
        keep_second = phase != 3'd4 && phase != 3'd6;
      end
      default: begin
      end
    endcase
  end

  // Symbol buffer
  logic [2:0][3:0] symbol;
  logic [1:0]      symbol_count;
  logic [1:0]      need;
  logic            short;

  assign need = {1'b0, keep_first} + {1'b0, keep_second};
  assign short = symbol_count < need;

  // Frame control
  logic open_frame;
  logic drop_beat;
  logic fill;
  logic cut;

  assign open_frame = !frame_open && head_valid && head_first;
  assign drop_beat = !frame_open && head_valid && !head_first;
  assign fill = frame_open && !frame_cut && short && head_valid && !head_first;
  assign cut = frame_open && !frame_cut && short && head_valid && head_first;
  assign head_pop = open_frame | drop_beat | fill;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      frame_rate <= '0;
      frame_length <= '0;
      final_index <= '0;
      frame_half <= 1'b0;
      next_half <= 1'b0;
      frame_cut <= 1'b0;
    end else if (open_frame) begin
      frame_open <= 1'b1;
      frame_rate <= head_rate;
      frame_length <= head_length;
      final_index <= 8'(head_length - 9'd1);
      frame_half <= next_half;
      next_half <= !next_half;
      frame_cut <= 1'b0;
    end else if (cut) begin
      frame_cut <= 1'b1;
    end else if (step_take && step_final) begin
      frame_open <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_index <= '0;
      phase <= '0;
    end else if (open_frame) begin
      step_index <= '0;
      phase <= '0;
    end else if (step_take) begin
      step_index <= step_index + 8'd1;
      phase <= phase == final_phase ? 3'd0 : phase + 3'd1;
    end
  end

  // Opening a frame overwrites the buffer, which drops the unused second symbol of the
  // last beat when the previous frame has an odd symbol count.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol <= '0;
      symbol_count <= '0;
    end else if (open_frame) begin
      symbol[0] <= head_data[3:0];
      symbol[1] <= head_data[7:4];
      symbol_count <= 2'd2;
    end else if (fill) begin
      if (symbol_count == 2'd0) begin
        symbol[0] <= head_data[3:0];
        symbol[1] <= head_data[7:4];
      end else begin
        symbol[1] <= head_data[3:0];
        symbol[2] <= head_data[7:4];
      end
      symbol_count <= symbol_count + 2'd2;
    end else if (step_take) begin
      if (need == 2'd2) begin
        symbol[0] <= symbol[2];
      end else begin
        symbol[0] <= symbol[1];
        symbol[1] <= symbol[2];
      end
      symbol_count <= short ? 2'd0 : symbol_count - need;
    end
  end

  // Step symbols
  // After a cut the symbols that never arrived count as punctured.
  assign step_ready = frame_open && (frame_cut || !short);
  assign step_final = step_index == final_index;
  assign invert = frame_rate == 3'd0;
  assign first_symbol = symbol[0];
  assign second_symbol = keep_first ? symbol[1] : symbol[0];
  assign first_kept = keep_first && symbol_count != 2'd0;
  assign second_kept = keep_second && symbol_count > {1'b0, keep_first};

endmodule
