// Solver control steps

module lms_sched #(
  parameter int TAPS = 7
) (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       start,
  input  logic       start_init,
  input  logic       start_repeat,
  input  logic       slot,
  output logic       busy,
  output logic       done,
  output logic       init,
  output logic       update,

  output logic       stats_read,
  output logic [7:0] stats_addr,
  output logic       state_read,
  output logic       state_write,
  output logic [7:0] state_addr,
  output logic       state_die_row,
  output logic       coef_write,
  output logic [7:0] coef_addr,
  output logic [1:0] coef_row,

  output logic       issue,
  output logic [2:0] a_select,
  output logic       use_product,
  output logic [2:0] b_select,
  output logic [3:0] c_select,
  output logic       c_negate,
  output logic       accumulate,
  output logic [7:0] dest,
  output logic [3:0] tap_select,
  output logic       load_centre,

  output logic       force_offset,
  output logic       force_gain,
  output logic       force_delay,
  output logic       force_die
);

  localparam int H          = (TAPS - 1) / 2;
  localparam int POWER_LAST = 36;
  localparam int DIE_LAST   = 11;
  localparam int LANE_LAST  = 23 + TAPS;
  localparam int TAP_FIRST  = 19;
  localparam int TAP_LAST   = 17 + TAPS;
  localparam int ROW_FIRST  = 21 + TAPS;

  localparam logic [2:0] IDLE  = 3'd0;
  localparam logic [2:0] POWER = 3'd1;
  localparam logic [2:0] DIE   = 3'd2;
  localparam logic [2:0] LANE  = 3'd3;
  localparam logic [2:0] DONE  = 3'd4;

  localparam logic [2:0] A_HOLD        = 3'd0;
  localparam logic [2:0] A_STEP_OFFSET = 3'd1;
  localparam logic [2:0] A_STEP_GAIN   = 3'd2;
  localparam logic [2:0] A_STEP_DELAY  = 3'd3;
  localparam logic [2:0] A_STEP_DIE    = 3'd4;
  localparam logic [2:0] A_DIE_DELAY   = 3'd5;
  localparam logic [2:0] A_GAIN        = 3'd6;
  localparam logic [2:0] A_GAIN_DELAY  = 3'd7;

  localparam logic [2:0] B_SIGN_OFFSET = 3'd0;
  localparam logic [2:0] B_NEG_GAIN    = 3'd1;
  localparam logic [2:0] B_NEG_DELAY   = 3'd2;
  localparam logic [2:0] B_NEG_DIE     = 3'd3;
  localparam logic [2:0] B_ONE         = 3'd4;
  localparam logic [2:0] B_DELAY_SUM   = 3'd5;
  localparam logic [2:0] B_KERNEL      = 3'd6;

  localparam logic [3:0] C_STATS_SIGNED  = 4'd1;
  localparam logic [3:0] C_STATS_POWER   = 4'd2;
  localparam logic [3:0] C_STATS_POWER32 = 4'd3;
  localparam logic [3:0] C_POWER_SUM     = 4'd4;
  localparam logic [3:0] C_OFFSET        = 4'd5;
  localparam logic [3:0] C_GAIN          = 4'd6;
  localparam logic [3:0] C_DELAY         = 4'd7;
  localparam logic [3:0] C_DIE_DELAY     = 4'd8;
  localparam logic [3:0] C_NEW_DELAY     = 4'd9;
  localparam logic [3:0] C_ROUND         = 4'd10;

  localparam logic [3:0] D_NONE        = 4'd0;
  localparam logic [3:0] D_SIGN_OFFSET = 4'd1;
  localparam logic [3:0] D_SIGN_GAIN   = 4'd2;
  localparam logic [3:0] D_SIGN_DELAY  = 4'd3;
  localparam logic [3:0] D_SIGN_DIE    = 4'd4;
  localparam logic [3:0] D_OFFSET      = 4'd5;
  localparam logic [3:0] D_GAIN        = 4'd6;
  localparam logic [3:0] D_DELAY       = 4'd7;
  localparam logic [3:0] D_DIE_DELAY   = 4'd8;
  localparam logic [3:0] D_POWER_SUM   = 4'd9;
  localparam logic [3:0] D_TAP         = 4'd10;

  logic [2:0] phase_q;
  logic [5:0] step_q;
  logic [1:0] die_q;
  logic [2:0] lane_q;
  logic       init_q;
  logic       update_q;
  logic       slot_q;

  // Advance through the power sum, then each die's delay and its eight lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= IDLE;
      step_q  <= '0;
      die_q   <= '0;
      lane_q  <= '0;
      init_q   <= 1'b0;
      update_q <= 1'b0;
      slot_q   <= 1'b0;
    end else begin
      case (phase_q)
        IDLE: begin
          if (start | start_init | start_repeat) begin
            phase_q  <= start ? POWER : DIE;
            step_q   <= '0;
            die_q    <= '0;
            lane_q   <= '0;
            init_q   <= start_init;
            update_q <= start;
            slot_q   <= ~start_init & slot;
          end
        end
        POWER: begin
          if (step_q == 6'(POWER_LAST)) begin
            phase_q <= DIE;
            step_q  <= '0;
          end else begin
            step_q <= step_q + 6'd1;
          end
        end
        DIE: begin
          if (step_q == 6'(DIE_LAST)) begin
            phase_q <= LANE;
            step_q  <= '0;
          end else begin
            step_q <= step_q + 6'd1;
          end
        end
        LANE: begin
          if (step_q != 6'(LANE_LAST)) begin
            step_q <= step_q + 6'd1;
          end else begin
            step_q <= '0;
            lane_q <= lane_q + 3'd1;
            if (lane_q == 3'd7) begin
              die_q   <= die_q + 2'd1;
              phase_q <= (die_q == 2'd3) ? DONE : DIE;
            end
          end
        end
        default: begin
          phase_q  <= IDLE;
          init_q   <= 1'b0;
          update_q <= 1'b0;
        end
      endcase
    end
  end

  assign busy   = phase_q != IDLE;
  assign done   = phase_q == DONE;
  assign init   = init_q;
  assign update = update_q;

  // Reference lanes keep their gain and delay; a pass that is no update steps nothing
  assign force_offset = ~update_q;
  assign force_gain   = ~update_q | (die_q == 2'd0 && lane_q == 3'd0);
  assign force_delay  = ~update_q | (lane_q == 3'd0);
  assign force_die    = ~update_q | (die_q == 2'd0);

  // Row numbers in the statistics SRAM: 36 per die, 4 per lane
  logic [1:0] next_die;
  logic [2:0] next_lane;
  logic [7:0] die_stats_base;
  logic [7:0] next_die_stats_base;
  logic [7:0] lane_stats_base;
  logic [7:0] next_lane_stats_base;
  logic [4:0] power_index;
  logic [7:0] power_row;

  assign next_die             = die_q + 2'd1;
  assign next_lane            = lane_q + 3'd1;
  assign die_stats_base       = 8'(die_q) * 8'd36;
  assign next_die_stats_base  = 8'(next_die) * 8'd36;
  assign lane_stats_base      = die_stats_base + {3'd0, lane_q, 2'd0};
  assign next_lane_stats_base = die_stats_base + {3'd0, next_lane, 2'd0};
  assign power_index          = step_q[4:0];
  assign power_row            = 8'(power_index[4:3]) * 8'd36 + {3'd0, power_index[2:0], 2'd1};

  // Die 0 measures its boundary at lag 1 (second row of lane 8), the others at lag 0
  logic [7:0] boundary_after_row;
  logic [7:0] boundary_before_row;

  assign boundary_after_row  = next_die_stats_base + 8'd32 + {7'd0, next_die == 2'd0};
  assign boundary_before_row = die_stats_base + 8'd32 + {7'd0, die_q == 2'd0};

  // Tap ops skip the centre tap
  logic [5:0] tap_index;
  logic [3:0] tap_of_op;

  assign tap_index = step_q - 6'(TAP_FIRST);
  assign tap_of_op = (tap_index < 6'(H)) ? tap_index[3:0] : tap_index[3:0] + 4'd1;

  // Decode the control step
  always_comb begin
    stats_read    = 1'b0;
    stats_addr    = '0;
    state_read    = 1'b0;
    state_write   = 1'b0;
    state_addr    = '0;
    state_die_row = 1'b0;
    coef_write    = 1'b0;
    coef_addr     = '0;
    coef_row      = '0;
    issue         = 1'b0;
    a_select      = A_HOLD;
    use_product   = 1'b0;
    b_select      = B_ONE;
    c_select      = C_STATS_SIGNED;
    c_negate      = 1'b0;
    accumulate    = 1'b0;
    dest          = {4'd0, D_NONE};
    tap_select    = '0;
    load_centre   = 1'b0;

    case (phase_q)
      POWER: begin
        if (step_q <= 6'd31) begin
          stats_read = 1'b1;
          stats_addr = power_row;
        end
        if (step_q >= 6'd2 && step_q <= 6'd33) begin
          issue      = 1'b1;
          c_select   = C_STATS_POWER;
          accumulate = step_q != 6'd2;
          dest       = {4'd0, (step_q == 6'd33) ? D_POWER_SUM : D_NONE};
        end
      end

      DIE: begin
        state_addr    = 8'd32 + 8'(die_q);
        state_die_row = 1'b1;
        case (step_q)
          6'd0: begin
            stats_read = 1'b1;
            stats_addr = boundary_after_row;
            state_read = 1'b1;
          end
          6'd1: begin
            stats_read = 1'b1;
            stats_addr = boundary_before_row;
          end
          6'd2: begin
            issue    = 1'b1;
            c_select = C_STATS_SIGNED;
          end
          6'd3: begin
            issue      = 1'b1;
            c_select   = C_STATS_SIGNED;
            c_negate   = 1'b1;
            accumulate = 1'b1;
            dest       = {4'd0, D_SIGN_DIE};
          end
          6'd7: begin
            issue       = 1'b1;
            a_select    = A_STEP_DIE;
            use_product = 1'b1;
            b_select    = B_NEG_DIE;
            c_select    = C_DIE_DELAY;
            dest        = {4'd0, D_DIE_DELAY};
          end
          6'd11: begin
            state_write = 1'b1;
          end
          default: begin
          end
        endcase
      end

      LANE: begin
        state_addr = {3'd0, die_q, lane_q};
        coef_addr  = 8'(slot_q) * 8'd96 + 8'(die_q) * 8'd24 + 8'(lane_q) * 8'd3
                   + 8'(step_q - 6'(ROW_FIRST));
        coef_row   = 2'(step_q - 6'(ROW_FIRST));
        case (step_q)
          6'd0: begin
            stats_read = 1'b1;
            stats_addr = lane_stats_base;
            state_read = 1'b1;
          end
          6'd2: begin
            stats_read = 1'b1;
            stats_addr = lane_stats_base + 8'd1;
            issue      = 1'b1;
            c_select   = C_STATS_SIGNED;
            dest       = {4'd0, D_SIGN_OFFSET};
          end
          6'd3: begin
            stats_read = 1'b1;
            stats_addr = next_lane_stats_base + 8'd2;
            issue      = 1'b1;
            c_select   = C_POWER_SUM;
            c_negate   = 1'b1;
          end
          6'd4: begin
            stats_read = 1'b1;
            stats_addr = lane_stats_base + 8'd2;
            issue      = 1'b1;
            c_select   = C_STATS_POWER32;
            accumulate = 1'b1;
            dest       = {4'd0, D_SIGN_GAIN};
          end
          6'd5: begin
            issue    = 1'b1;
            c_select = C_STATS_SIGNED;
          end
          6'd6: begin
            issue      = 1'b1;
            c_select   = C_STATS_SIGNED;
            c_negate   = 1'b1;
            accumulate = 1'b1;
            dest       = {4'd0, D_SIGN_DELAY};
          end
          6'd7: begin
            issue       = 1'b1;
            a_select    = A_STEP_OFFSET;
            use_product = 1'b1;
            b_select    = B_SIGN_OFFSET;
            c_select    = C_OFFSET;
            dest        = {4'd0, D_OFFSET};
          end
          6'd8: begin
            issue       = 1'b1;
            a_select    = A_STEP_GAIN;
            use_product = 1'b1;
            b_select    = B_NEG_GAIN;
            c_select    = C_GAIN;
            dest        = {4'd0, D_GAIN};
          end
          6'd10: begin
            issue       = 1'b1;
            a_select    = A_STEP_DELAY;
            use_product = 1'b1;
            b_select    = B_NEG_DELAY;
            c_select    = C_DELAY;
            dest        = {4'd0, D_DELAY};
          end
          6'd13: begin
            issue       = 1'b1;
            a_select    = A_DIE_DELAY;
            use_product = 1'b1;
            b_select    = B_ONE;
            c_select    = C_NEW_DELAY;
          end
          6'd14: begin
            state_write = 1'b1;
          end
          6'd16: begin
            issue       = 1'b1;
            a_select    = A_GAIN;
            use_product = 1'b1;
            b_select    = B_DELAY_SUM;
            c_select    = C_ROUND;
            load_centre = 1'b1;
          end
          default: begin
          end
        endcase
        if (step_q >= 6'(TAP_FIRST) && step_q <= 6'(TAP_LAST)) begin
          issue       = 1'b1;
          a_select    = (step_q == 6'(TAP_FIRST)) ? A_GAIN_DELAY : A_HOLD;
          use_product = 1'b1;
          b_select    = B_KERNEL;
          tap_select  = tap_of_op;
          c_select    = C_ROUND;
          dest        = {tap_of_op, D_TAP};
        end
        if (step_q >= 6'(ROW_FIRST)) begin
          coef_write = 1'b1;
        end
      end

      default: begin
      end
    endcase
  end

endmodule
