// Expected solver updates and coefficient sets

`timescale 1ns/1ps

module solver_ref
  import radome_tb_pkg::*;
#(
  parameter int TAPS = 7
);

  localparam int HALF = (TAPS - 1) / 2;
  localparam longint GAIN_MAX = (64'sd1 <<< 21) - 1;
  localparam longint GAIN_RESET = 64'sd1 <<< 20;

  // Update state, as the solver keeps it in u_state_ram
  longint offset [DIES][LANES];
  longint gain [DIES][LANES];
  longint delay [DIES][LANES];
  longint die_delay [DIES];

  // Statistics of the epoch to solve, per die
  longint sum_y [DIES][LANES];
  longint sum_yy [DIES][LANES];
  longint sum_ylag [DIES][LANES];
  longint lag0 [DIES];
  longint lag1 [DIES];

  // Steps from the register file
  longint step_offset;
  longint step_gain;
  longint step_delay;
  longint step_die;

  int updates;

  initial begin
    clear();
    step_offset = 0;
    step_gain = 0;
    step_delay = 0;
    step_die = 0;
  end

  task automatic clear();
    for (int die = 0; die < DIES; die++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        offset[die][lane] = 0;
        gain[die][lane] = GAIN_RESET;
        delay[die][lane] = 0;
      end
      die_delay[die] = 0;
    end
    updates = 0;
  endtask

  function automatic int kernel(int tap);
    int kernel3 [3] = '{-2048, 0, 2048};
    int kernel5 [5] = '{512, -3072, 0, 3072, -512};
    int kernel7 [7] = '{-200, 1024, -3496, 0, 3496, -1024, 200};
    int kernel9 [9] = '{98, -472, 1340, -3705, 0, 3705, -1340, 472, -98};
    case (TAPS)
      3: return kernel3[tap];
      5: return kernel5[tap];
      9: return kernel9[tap];
      default: return kernel7[tap];
    endcase
  endfunction

  function automatic longint sign_of(longint value);
    return (value > 0) ? 1 : ((value < 0) ? -1 : 0);
  endfunction

  function automatic longint clamp(longint value, int bits);
    longint high;
    high = (64'sd1 <<< (bits - 1)) - 1;
    if (value > high)
      return high;
    if (value < -high - 1)
      return -high - 1;
    return value;
  endfunction

  function automatic longint round12(longint value);
    return (value + 2048 - ((value < 0) ? 1 : 0)) >>> 12;
  endfunction

  // The boundary correlation that matches the sender of the die's signs
  function automatic longint boundary(int die);
    return (die == 0) ? lag1[die] : lag0[die];
  endfunction

  // One sign-LMS update of every die
  task automatic update();
    longint power_sum;
    longint next_offset [DIES][LANES];
    longint next_gain [DIES][LANES];
    longint next_delay [DIES][LANES];
    longint next_die [DIES];
    longint gain_sign;
    longint delay_sign;
    power_sum = 0;
    for (int die = 0; die < DIES; die++)
      for (int lane = 0; lane < LANES; lane++)
        power_sum += sum_yy[die][lane];
    for (int die = 0; die < DIES; die++) begin
      if (die == 0)
        next_die[die] = die_delay[die];
      else
        next_die[die] = clamp(die_delay[die] - step_die * sign_of(boundary((die + 1) % DIES) - boundary(die)), 20);
      for (int lane = 0; lane < LANES; lane++) begin
        gain_sign = (die == 0 && lane == 0) ? 0 : sign_of(32 * sum_yy[die][lane] - power_sum);
        delay_sign = (lane == 0) ? 0 : sign_of(sum_ylag[die][(lane + 1) % LANES] - sum_ylag[die][lane]);
        next_offset[die][lane] = clamp(offset[die][lane] + step_offset * sign_of(sum_y[die][lane]), 20);
        next_gain[die][lane] = gain[die][lane] - step_gain * gain_sign;
        if (next_gain[die][lane] < 0)
          next_gain[die][lane] = 0;
        if (next_gain[die][lane] > GAIN_MAX)
          next_gain[die][lane] = GAIN_MAX;
        next_delay[die][lane] = clamp(delay[die][lane] - step_delay * delay_sign, 20);
      end
    end
    for (int die = 0; die < DIES; die++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        offset[die][lane] = next_offset[die][lane];
        gain[die][lane] = next_gain[die][lane];
        delay[die][lane] = next_delay[die][lane];
      end
      die_delay[die] = next_die[die];
    end
    updates++;
  endtask

  // Taps and offset of one lane from the state
  function automatic int lane_tap(int die, int lane, int tap);
    longint scaled_gain;
    longint total_delay;
    longint gain_delay;
    scaled_gain = gain[die][lane] >>> 8;
    total_delay = (delay[die][lane] >>> 8) + (die_delay[die] >>> 8);
    gain_delay = round12(scaled_gain * total_delay);
    if (tap >= TAPS)
      return 0;
    if (tap == HALF)
      return int'(scaled_gain);
    return int'(round12(gain_delay * kernel(tap)));
  endfunction

  function automatic int lane_offset(int die, int lane);
    return int'(offset[die][lane] >>> 8);
  endfunction

  // Payload words 2 to 6 of the lane's COEF frame
  function automatic logic [159:0] payload(int die, int lane);
    logic [13:0] tap [9];
    logic [11:0] offset_field;
    for (int index = 0; index < 9; index++)
      tap[index] = 14'(lane_tap(die, lane, index));
    offset_field = 12'(lane_offset(die, lane));
    return {4'b0, offset_field, 2'b0, tap[8], 2'b0, tap[7], 2'b0, tap[6], 2'b0, tap[5], 2'b0, tap[4],
            2'b0, tap[3], 2'b0, tap[2], 2'b0, tap[1], 2'b0, tap[0]};
  endfunction

  // Row of u_state_ram for a lane
  function automatic logic [63:0] state_row(int die, int lane);
    return {delay[die][lane][19:0], gain[die][lane][23:0], offset[die][lane][19:0]};
  endfunction

endmodule
