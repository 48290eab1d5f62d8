// Expected snapshot captures

`timescale 1ns/1ps

module snapshot_ref
  import radome_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ref_pulse,
  input  logic [95:0] adc_data,
  input  logic        adc_valid
);

  localparam int KEPT = 4;

  // Raw frames 0 to 255 of the last few epochs, by pulse number
  logic [95:0] frames [KEPT][256];
  int valid_frames [KEPT];
  int frame;
  int pulses;

  initial begin
    frame = 256;
    pulses = 0;
  end

  // Record what in_q captures at each edge, counting from the edge that samples the pulse
  always @(posedge clk) begin
    if (ref_pulse && rst_n) begin
      pulses++;
      frame = 0;
      valid_frames[pulses % KEPT] = 0;
    end
    if (frame < 256) begin
      frames[pulses % KEPT][frame] = adc_data;
      if (adc_valid)
        valid_frames[pulses % KEPT]++;
      frame++;
    end
  end

  function automatic logic [31:0] word(int pulse, int index, int part);
    logic [95:0] value;
    value = frames[pulse % KEPT][index];
    return value[32*part +: 32];
  endfunction

endmodule
