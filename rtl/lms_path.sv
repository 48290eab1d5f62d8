// Solver operand sources and result registers

module lms_path #(
  parameter int TAPS = 7
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               load_steps,
  input  logic [11:0]        step_offset,
  input  logic [11:0]        step_gain,
  input  logic [11:0]        step_delay,
  input  logic [11:0]        step_die,

  input  logic [2:0]         a_select,
  input  logic [2:0]         b_select,
  input  logic [3:0]         tap_select,
  output logic signed [13:0] a_value,
  output logic signed [12:0] b_value,

  input  logic [3:0]         c_select_s1,
  input  logic               init,
  input  logic [47:0]        stats_q,
  input  logic [63:0]        state_q,
  output logic signed [53:0] c_value,

  input  logic signed [53:0] acc,
  input  logic [7:0]         dest_s3,
  input  logic               force_offset,
  input  logic               force_gain,
  input  logic               force_delay,
  input  logic               force_die,
  input  logic               load_centre,

  output logic [63:0]        lane_row,
  output logic [63:0]        die_row,
  output logic [63:0]        coef_row0,
  output logic [63:0]        coef_row1,
  output logic [63:0]        coef_row2
);

  localparam int H = (TAPS - 1) / 2;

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

  localparam logic signed [23:0] GAIN_RESET = 24'sd1048576;
  localparam logic signed [23:0] GAIN_MAX   = 24'sd2097151;

  // Fractional-delay kernel in Q2.12, one 13-bit field per tap index, zero past the taps
  function automatic logic [16*13-1:0] kernel_table(input int taps);
    case (taps)
      3:       kernel_table = 208'({13'sd2048, 13'sd0, -13'sd2048});
      5:       kernel_table = 208'({-13'sd512, 13'sd3072, 13'sd0, -13'sd3072, 13'sd512});
      7:       kernel_table = 208'({13'sd200, -13'sd1024, 13'sd3496, 13'sd0,
                                    -13'sd3496, 13'sd1024, -13'sd200});
      9:       kernel_table = 208'({-13'sd98, 13'sd472, -13'sd1340, 13'sd3705, 13'sd0,
                                    -13'sd3705, 13'sd1340, -13'sd472, 13'sd98});
      default: kernel_table = '0;
    endcase
  endfunction

  localparam logic [16*13-1:0] KERNEL = kernel_table(TAPS);

  // Step sizes, held for the whole update
  logic [11:0] step_offset_q;
  logic [11:0] step_gain_q;
  logic [11:0] step_delay_q;
  logic [11:0] step_die_q;
  logic        steps_clk;

  clock_gate u_gate_steps (
    .clk         (clk),
    .enable      (load_steps),
    .test_enable (scan_en),
    .gclk        (steps_clk)
  );

  always_ff @(posedge steps_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_offset_q <= '0;
      step_gain_q   <= '0;
      step_delay_q  <= '0;
      step_die_q    <= '0;
    end else begin
      step_offset_q <= step_offset;
      step_gain_q   <= step_gain;
      step_delay_q  <= step_delay;
      step_die_q    <= step_die;
    end
  end

  // Result registers
  logic [1:0]         sign_offset_q;
  logic [1:0]         sign_gain_q;
  logic [1:0]         sign_delay_q;
  logic [1:0]         sign_die_q;
  logic signed [19:0] offset_q;
  logic signed [23:0] gain_q;
  logic signed [19:0] delay_q;
  logic signed [19:0] die_delay_q;
  logic [52:0]        power_sum_q;
  logic [13:0]        tap_q [TAPS];
  logic [11:0]        coef_offset_q;

  // Operand A
  always_comb begin
    case (a_select)
      A_STEP_OFFSET: a_value = {2'b00, step_offset_q};
      A_STEP_GAIN:   a_value = {2'b00, step_gain_q};
      A_STEP_DELAY:  a_value = {2'b00, step_delay_q};
      A_STEP_DIE:    a_value = {2'b00, step_die_q};
      A_DIE_DELAY:   a_value = 14'($signed(die_delay_q[19:8]));
      A_GAIN:        a_value = {1'b0, gain_q[20:8]};
      A_GAIN_DELAY:  a_value = acc[25:12];
      default:       a_value = '0;
    endcase
  end

  // Operand B
  always_comb begin
    case (b_select)
      B_SIGN_OFFSET: b_value = 13'($signed(sign_offset_q));
      B_NEG_GAIN:    b_value = -13'($signed(sign_gain_q));
      B_NEG_DELAY:   b_value = -13'($signed(sign_delay_q));
      B_NEG_DIE:     b_value = -13'($signed(sign_die_q));
      B_ONE:         b_value = 13'sd1;
      B_DELAY_SUM:   b_value = acc[12:0];
      B_KERNEL:      b_value = KERNEL[tap_select * 13 +: 13];
      default:       b_value = '0;
    endcase
  end

  // Operand C; after reset the state rows are replaced by the reset state
  always_comb begin
    case (c_select_s1)
      C_STATS_SIGNED:  c_value = 54'($signed(stats_q[47:0]));
      C_STATS_POWER:   c_value = {6'd0, stats_q[47:0]};
      C_STATS_POWER32: c_value = {1'b0, stats_q[47:0], 5'd0};
      C_POWER_SUM:     c_value = {1'b0, power_sum_q};
      C_OFFSET:        c_value = init ? 54'sd0 : 54'($signed(state_q[19:0]));
      C_GAIN:          c_value = init ? 54'(GAIN_RESET) : 54'($signed(state_q[43:20]));
      C_DELAY:         c_value = init ? 54'sd0 : 54'($signed(state_q[63:44]));
      C_DIE_DELAY:     c_value = init ? 54'sd0 : 54'($signed(state_q[19:0]));
      C_NEW_DELAY:     c_value = 54'($signed(delay_q[19:8]));
      default:         c_value = '0;
    endcase
  end

  // Sign of the accumulator, 1, 0 or -1 in two bits
  logic [1:0] acc_sign;
  logic [3:0] dest_kind;
  logic [3:0] dest_tap;

  assign acc_sign  = acc[53] ? 2'b11 : {1'b0, |acc};
  assign dest_kind = dest_s3[3:0];
  assign dest_tap  = dest_s3[7:4];

  // Saturate the 21-bit sums of a 20-bit state and a step
  function automatic logic signed [19:0] saturate20(input logic signed [20:0] value);
    if (value[20] != value[19]) begin
      saturate20 = value[20] ? -20'sd524288 : 20'sd524287;
    end else begin
      saturate20 = value[19:0];
    end
  endfunction

  // Clamp a gain to 0 and 2^21 - 1; the sum of a 24-bit state and a step fits 25 bits
  function automatic logic signed [23:0] clamp_gain(input logic signed [24:0] value);
    if (value[24]) begin
      clamp_gain = 24'sd0;
    end else if (|value[23:21]) begin
      clamp_gain = GAIN_MAX;
    end else begin
      clamp_gain = value[23:0];
    end
  endfunction

  // Signs of the four error terms
  logic signs_clk;
  logic signs_load;

  assign signs_load = (dest_kind == D_SIGN_OFFSET) | (dest_kind == D_SIGN_GAIN)
                    | (dest_kind == D_SIGN_DELAY) | (dest_kind == D_SIGN_DIE);

  clock_gate u_gate_signs (
    .clk         (clk),
    .enable      (signs_load),
    .test_enable (scan_en),
    .gclk        (signs_clk)
  );

  always_ff @(posedge signs_clk or negedge rst_n) begin
    if (!rst_n) begin
      sign_offset_q <= '0;
      sign_gain_q   <= '0;
      sign_delay_q  <= '0;
      sign_die_q    <= '0;
    end else begin
      if (dest_kind == D_SIGN_OFFSET) begin
        sign_offset_q <= force_offset ? 2'b00 : acc_sign;
      end
      if (dest_kind == D_SIGN_GAIN) begin
        sign_gain_q <= force_gain ? 2'b00 : acc_sign;
      end
      if (dest_kind == D_SIGN_DELAY) begin
        sign_delay_q <= force_delay ? 2'b00 : acc_sign;
      end
      if (dest_kind == D_SIGN_DIE) begin
        sign_die_q <= force_die ? 2'b00 : acc_sign;
      end
    end
  end

  // New lane state
  logic offset_clk;
  logic gain_clk;
  logic delay_clk;
  logic die_clk;

  clock_gate u_gate_offset (
    .clk         (clk),
    .enable      (dest_kind == D_OFFSET),
    .test_enable (scan_en),
    .gclk        (offset_clk)
  );

  always_ff @(posedge offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_q <= '0;
    end else begin
      offset_q <= saturate20(acc[20:0]);
    end
  end

  clock_gate u_gate_gain (
    .clk         (clk),
    .enable      (dest_kind == D_GAIN),
    .test_enable (scan_en),
    .gclk        (gain_clk)
  );

  always_ff @(posedge gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_q <= '0;
    end else begin
      gain_q <= clamp_gain(acc[24:0]);
    end
  end

  clock_gate u_gate_delay (
    .clk         (clk),
    .enable      (dest_kind == D_DELAY),
    .test_enable (scan_en),
    .gclk        (delay_clk)
  );

  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_q <= '0;
    end else begin
      delay_q <= saturate20(acc[20:0]);
    end
  end

  // New die delay, held for the lanes of the die
  clock_gate u_gate_die (
    .clk         (clk),
    .enable      (dest_kind == D_DIE_DELAY),
    .test_enable (scan_en),
    .gclk        (die_clk)
  );

  always_ff @(posedge die_clk or negedge rst_n) begin
    if (!rst_n) begin
      die_delay_q <= '0;
    end else begin
      die_delay_q <= saturate20(acc[20:0]);
    end
  end

  // Sum of the 32 lane powers
  logic power_clk;

  clock_gate u_gate_power (
    .clk         (clk),
    .enable      (dest_kind == D_POWER_SUM),
    .test_enable (scan_en),
    .gclk        (power_clk)
  );

  always_ff @(posedge power_clk or negedge rst_n) begin
    if (!rst_n) begin
      power_sum_q <= '0;
    end else begin
      power_sum_q <= acc[52:0];
    end
  end

  // Taps; the centre tap is the gain itself
  for (genvar j = 0; j < TAPS; j++) begin : g_tap
    logic tap_clk;
    logic tap_load;

    if (j == H) begin : g_centre
      assign tap_load = load_centre;
    end else begin : g_side
      assign tap_load = (dest_kind == D_TAP) && (dest_tap == 4'(j));
    end

    clock_gate u_gate_tap (
      .clk         (clk),
      .enable      (tap_load),
      .test_enable (scan_en),
      .gclk        (tap_clk)
    );

    logic [13:0] value_q;

    always_ff @(posedge tap_clk or negedge rst_n) begin
      if (!rst_n) begin
        value_q <= '0;
      end else if (j == H) begin
        value_q <= {1'b0, gain_q[20:8]};
      end else begin
        value_q <= acc[25:12];
      end
    end

    assign tap_q[j] = value_q;
  end

  logic coef_offset_clk;

  clock_gate u_gate_coef_offset (
    .clk         (clk),
    .enable      (load_centre),
    .test_enable (scan_en),
    .gclk        (coef_offset_clk)
  );

  always_ff @(posedge coef_offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_offset_q <= '0;
    end else begin
      coef_offset_q <= offset_q[19:8];
    end
  end

  // Rows for the state and coefficient SRAMs, taps at or above TAPS read as zero
  logic [13:0] tap_field [9];

  for (genvar j = 0; j < 9; j++) begin : g_field
    if (j < TAPS) begin : g_used
      assign tap_field[j] = tap_q[j];
    end else begin : g_unused
      assign tap_field[j] = '0;
    end
  end

  assign lane_row  = {delay_q, gain_q, offset_q};
  assign die_row   = {44'd0, die_delay_q};
  assign coef_row0 = {2'b00, tap_field[3], 2'b00, tap_field[2], 2'b00, tap_field[1], 2'b00, tap_field[0]};
  assign coef_row1 = {2'b00, tap_field[7], 2'b00, tap_field[6], 2'b00, tap_field[5], 2'b00, tap_field[4]};
  assign coef_row2 = {32'd0, 4'd0, coef_offset_q, 2'b00, tap_field[8]};

endmodule
