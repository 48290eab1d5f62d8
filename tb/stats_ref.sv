// Expected epoch statistics from the checked outputs

`timescale 1ns/1ps

module stats_ref
  import radome_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         out_valid,
  input  logic [111:0] out_data,
  input  int           out_frame
);

  localparam int COUNT_CAP = 1 << 20;

  // Sums of the epoch in progress
  longint sum_y [LANES];
  longint sum_yy [LANES];
  longint sum_ylag [LANES];
  int count;
  bit incomplete;
  bit started;
  logic [255:0] window_sign [2];
  logic [255:0] window_valid [2];

  // Sums of the last closed epoch
  longint closed_y [LANES];
  longint closed_yy [LANES];
  longint closed_ylag [LANES];
  int closed_count;
  bit closed_incomplete;
  bit closed_whole;
  bit closed_partial;
  bit after_reset;
  int closed_epochs;
  logic [255:0] closed_sign [2];
  logic [255:0] closed_sign_valid [2];

  // Lane 7 of the output frame before, the look-back sample of lane 0
  int previous_y;
  bit previous_valid;

  initial begin
    clear();
    started = 0;
    closed_epochs = 0;
    closed_whole = 0;
    closed_partial = 0;
    after_reset = 0;
    previous_valid = 0;
    previous_y = 0;
  end

  task automatic clear();
    for (int lane = 0; lane < LANES; lane++) begin
      sum_y[lane] = 0;
      sum_yy[lane] = 0;
      sum_ylag[lane] = 0;
    end
    count = 0;
    incomplete = 0;
    for (int side = 0; side < 2; side++) begin
      window_sign[side] = '0;
      window_valid[side] = '0;
    end
  endtask

  function automatic int lane_value(int lane);
    return signed_field({18'd0, out_data[14*lane +: 14]}, 14);
  endfunction

  // 48-bit two's complement words of a sum, low word first
  function automatic logic [31:0] low_word(longint value);
    return value[31:0];
  endfunction

  function automatic logic [31:0] high_word(longint value, bit signed_sum);
    logic [15:0] high;
    high = value[47:32];
    if (signed_sum)
      return {{16{high[15]}}, high};
    return {16'd0, high};
  endfunction

  // Payload word 2 + index of the closed epoch's STATS frame of a lane
  function automatic logic [31:0] result_word(int lane, int index);
    case (index)
      0: return low_word(closed_y[lane]);
      1: return high_word(closed_y[lane], 1);
      2: return low_word(closed_yy[lane]);
      3: return high_word(closed_yy[lane], 0);
      4: return low_word(closed_ylag[lane]);
      5: return high_word(closed_ylag[lane], 1);
      default: return {closed_incomplete, 10'd0, 21'(closed_count)};
    endcase
  endfunction

  // Add one valid output frame to the sums
  task automatic add_frame();
    int value;
    int lag_value;
    bit lag_valid;
    count++;
    if (count == COUNT_CAP)
      incomplete = 1;
    for (int lane = 0; lane < LANES; lane++) begin
      value = lane_value(lane);
      lag_value = (lane == 0) ? previous_y : lane_value(lane - 1);
      lag_valid = (lane == 0) ? previous_valid : 1'b1;
      sum_y[lane] += value;
      sum_yy[lane] += longint'(value) * value;
      if (lag_valid)
        sum_ylag[lane] += longint'(value) * lag_value;
    end
  endtask

  always @(posedge clk) begin
    if (out_frame == 0) begin
      if (started || after_reset) begin
        for (int lane = 0; lane < LANES; lane++) begin
          closed_y[lane] = sum_y[lane];
          closed_yy[lane] = sum_yy[lane];
          closed_ylag[lane] = sum_ylag[lane];
        end
        closed_count = count;
        closed_incomplete = incomplete;
        for (int side = 0; side < 2; side++) begin
          closed_sign[side] = window_sign[side];
          closed_sign_valid[side] = window_valid[side];
        end
        closed_whole = started;
        closed_partial = after_reset;
        closed_epochs++;
      end
      clear();
      started = 1;
      after_reset = 0;
    end
    if (after_reset && rst_n) begin
      if (!out_valid)
        incomplete = 1;
      if (out_valid)
        add_frame();
    end
    if (started && out_frame >= 0) begin
      if (!out_valid)
        incomplete = 1;
      if (out_valid && count < COUNT_CAP)
        add_frame();
      if (out_frame < 256) begin
        window_sign[0][out_frame] = out_data[13];
        window_valid[0][out_frame] = out_valid;
        window_sign[1][out_frame] = out_data[7*14 + 13];
        window_valid[1][out_frame] = out_valid;
      end
    end
    previous_y = lane_value(7);
    previous_valid = out_valid;
  end

  // An epoch cut by a reset is not closed whole, and the frames from the release to the next
  // frame 0 form the first results after the reset
  always @(negedge rst_n) begin
    started = 0;
    after_reset = 1;
    closed_whole = 0;
    closed_partial = 0;
    previous_valid = 0;
    clear();
  end

endmodule
