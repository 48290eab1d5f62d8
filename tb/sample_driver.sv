// ADC sample driver

`timescale 1ns/1ps

module sample_driver
  import radome_tb_pkg::*;
(
  input  logic        clk,
  output logic [95:0] adc_data,
  output logic        adc_valid,
  output int          adc_tag,
  output logic        vector_pulse
);

  localparam int VECTORS = 8192;

  // Sources of the samples
  localparam int SOURCE_RANDOM = 0;
  localparam int SOURCE_VECTORS = 1;
  localparam int SOURCE_TONE = 2;
  localparam int SOURCE_DIRECTED = 3;

  int source;
  int amplitude;
  int gap_per_mille;
  int forced_gaps;
  bit running;
  logic [31:0] state;

  logic [99:0] vectors [0:VECTORS-1];
  int vector_count;
  int vector_index;
  int pulse_tag;
  bit vectors_done;

  // Frames that a run places one by one, {valid, data}, and the frame between them
  logic [96:0] directed [$];
  logic [96:0] directed_idle;

  int frame;

  initial begin
    adc_data = '0;
    adc_valid = 1'b0;
    adc_tag = -1;
    vector_pulse = 1'b0;
    pulse_tag = -1;
    source = SOURCE_RANDOM;
    amplitude = 2047;
    gap_per_mille = 0;
    forced_gaps = 0;
    running = 0;
    state = 32'h1234_5678;
    vector_count = 0;
    vector_index = 0;
    vectors_done = 0;
    frame = 0;
    directed_idle = {1'b1, 96'd0};
  end

  task automatic seed(input int value);
    state = 32'h9E37_79B9 ^ value;
    if (state == 0)
      state = 1;
    state = shuffle(state);
  endtask

  task automatic load_vectors(input string path, input int count);
    $readmemh(path, vectors);
    vector_count = count;
    vector_index = 0;
    vectors_done = 0;
    $display("samples: %0d vector frames from %s", count, path);
  endtask

  function automatic logic [11:0] random_sample(input logic [31:0] bits);
    int value;
    value = int'(bits % (2 * amplitude + 1)) - amplitude;
    return value[11:0];
  endfunction

  // Lane k of a tone takes the slowly ramping phase of sample 8n+k
  function automatic logic [11:0] tone_sample(int index, logic [31:0] bits);
    int phase;
    int value;
    phase = index % 1024;
    if (phase < 512)
      value = (phase - 256) * amplitude / 256;
    else
      value = (768 - phase) * amplitude / 256;
    value = value + int'(bits % 9) - 4;
    return 12'(sat(value, 12));
  endfunction

  // Drive one frame per cycle
  always @(posedge clk) begin
    logic [95:0] data;
    logic valid;
    int tag;
    data = adc_data;
    valid = 1'b0;
    tag = -1;
    if (running) begin
      case (source)
        SOURCE_VECTORS: begin
          if (vector_index < vector_count) begin
            data = vectors[vector_index][95:0];
            valid = vectors[vector_index][96];
            tag = vector_index;
            vector_index++;
          end
          else begin
            vectors_done = 1;
          end
        end
        SOURCE_TONE: begin
          for (int lane = 0; lane < LANES; lane++) begin
            state = shuffle(state);
            data[12*lane +: 12] = tone_sample(8 * frame + lane, state);
          end
          valid = 1'b1;
        end
        SOURCE_DIRECTED: begin
          if (directed.size() > 0)
            {valid, data} = directed.pop_front();
          else
            {valid, data} = directed_idle;
        end
        default: begin
          for (int lane = 0; lane < LANES; lane++) begin
            state = shuffle(state);
            data[12*lane +: 12] = random_sample(state);
          end
          valid = 1'b1;
        end
      endcase
      if (source != SOURCE_VECTORS && source != SOURCE_DIRECTED) begin
        if (forced_gaps > 0) begin
          valid = 1'b0;
          forced_gaps--;
        end
        else if (gap_per_mille > 0) begin
          state = shuffle(state);
          if (int'(state % 1000) < gap_per_mille)
            valid = 1'b0;
        end
      end
      frame++;
    end
    adc_data <= data;
    adc_valid <= valid;
    adc_tag <= tag;
    vector_pulse <= (tag >= 0 && tag == pulse_tag);
  end

endmodule
