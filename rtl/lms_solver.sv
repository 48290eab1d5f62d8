// Sign-LMS solver

module lms_solver #(
  parameter int TAPS = 7
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         strap_master,

  input  logic [15:0]  epoch_number,
  input  logic         epoch_in,
  input  logic         epoch_loaded,

  input  logic         rx_dlv_valid,
  input  logic [3:0]   rx_dlv_type,
  input  logic [1:0]   rx_dlv_src,
  input  logic [3:0]   rx_dlv_lane,
  input  logic [15:0]  rx_dlv_epoch,
  input  logic [15:0]  rx_dlv_aux,
  input  logic [4:0]   rx_dlv_index,
  input  logic [31:0]  rx_dlv_data,
  input  logic         rx_dlv_last,

  output logic         sol_coef_req,
  output logic [1:0]   sol_coef_dst,
  output logic [2:0]   sol_coef_lane,
  output logic [7:0]   sol_coef_set,
  output logic [159:0] sol_coef_payload,
  input  logic         sol_coef_ack,

  output logic         sol_commit_valid,
  output logic [7:0]   sol_commit_set,
  output logic [15:0]  sol_commit_epoch,

  input  logic         sol_enable,
  input  logic [11:0]  step_offset,
  input  logic [11:0]  step_gain,
  input  logic [11:0]  step_delay,
  input  logic [11:0]  step_die,

  input  logic         sol_req,
  input  logic         cfg_we,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         sol_ack,
  output logic [31:0]  sol_rdata,
  output logic         sol_err,

  output logic [15:0]  sol_updates,
  output logic         sol_busy,
  output logic         sol_done_pulse
);

  // Keep the clock on from a register request until the cycle after its answer
  logic window_pending_q;
  logic solver_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_pending_q <= 1'b0;
    end else begin
      window_pending_q <= sol_req | (window_pending_q & ~sol_ack);
    end
  end

  clock_gate u_gate_solver (
    .clk         (clk),
    .enable      (strap_master | window_pending_q),
    .test_enable (scan_en),
    .gclk        (solver_clk)
  );

  // Start after reset with the reset state, later on each usable epoch, or form the
  // committed state again as a new set for a die that missed a swap
  logic       busy;
  logic       done;
  logic       init;
  logic       update;
  logic       init_pending_q;
  logic       start_init;
  logic       start_update;
  logic       start_repeat;
  logic       epoch_ready;
  logic       epoch_usable;
  logic       dist_idle;
  logic       repeat_request;
  logic [7:0] committed_set;
  logic       next_slot;
  logic       may_start;

  assign may_start    = sol_enable & dist_idle & ~busy & ~init_pending_q;
  assign start_init   = init_pending_q & strap_master & ~busy;
  assign start_update = epoch_ready & epoch_usable & may_start;
  assign start_repeat = repeat_request & may_start & ~start_update;

  always_ff @(posedge solver_clk or negedge rst_n) begin
    if (!rst_n) begin
      init_pending_q <= 1'b1;
      sol_updates    <= '0;
      sol_done_pulse <= 1'b0;
    end else begin
      if (start_init) begin
        init_pending_q <= 1'b0;
      end
      if (done && update) begin
        sol_updates <= sol_updates + 16'd1;
      end
      sol_done_pulse <= done & update;
    end
  end

  assign sol_busy = busy;

  // Engine clock, on only while an update runs
  logic engine_clk;

  clock_gate u_gate_engine (
    .clk         (solver_clk),
    .enable      (busy | start_init | start_update | start_repeat),
    .test_enable (scan_en),
    .gclk        (engine_clk)
  );

  // Control steps
  logic       stats_read;
  logic [7:0] stats_addr;
  logic       state_read;
  logic       state_write;
  logic [7:0] state_addr;
  logic       state_die_row;
  logic       coef_write;
  logic [7:0] coef_addr;
  logic [1:0] coef_row;
  logic       issue;
  logic [2:0] a_select;
  logic       use_product;
  logic [2:0] b_select;
  logic [3:0] c_select;
  logic       c_negate;
  logic       accumulate;
  logic [7:0] dest;
  logic [3:0] tap_select;
  logic       load_centre;
  logic       force_offset;
  logic       force_gain;
  logic       force_delay;
  logic       force_die;

  lms_sched #(.TAPS(TAPS)) u_sched (
    .clk           (engine_clk),
    .rst_n         (rst_n),
    .start         (start_update),
    .start_init    (start_init),
    .start_repeat  (start_repeat),
    .slot          (next_slot),
    .busy          (busy),
    .done          (done),
    .init          (init),
    .update        (update),
    .stats_read    (stats_read),
    .stats_addr    (stats_addr),
    .state_read    (state_read),
    .state_write   (state_write),
    .state_addr    (state_addr),
    .state_die_row (state_die_row),
    .coef_write    (coef_write),
    .coef_addr     (coef_addr),
    .coef_row      (coef_row),
    .issue         (issue),
    .a_select      (a_select),
    .use_product   (use_product),
    .b_select      (b_select),
    .c_select      (c_select),
    .c_negate      (c_negate),
    .accumulate    (accumulate),
    .dest          (dest),
    .tap_select    (tap_select),
    .load_centre   (load_centre),
    .force_offset  (force_offset),
    .force_gain    (force_gain),
    .force_delay   (force_delay),
    .force_die     (force_die)
  );

  // Multiply-accumulate unit and its operands
  logic signed [13:0] a_value;
  logic signed [12:0] b_value;
  logic signed [53:0] c_value;
  logic [3:0]         c_select_s1;
  logic signed [53:0] acc;
  logic [7:0]         dest_s3;
  logic [63:0]        stats_q;
  logic [63:0]        state_q;
  logic [63:0]        coef_q;
  logic [63:0]        lane_row;
  logic [63:0]        die_row;
  logic [63:0]        coef_row0;
  logic [63:0]        coef_row1;
  logic [63:0]        coef_row2;

  lms_mac u_mac (
    .clk         (engine_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .issue       (issue),
    .a_load      (issue & (a_select != 3'd0)),
    .a_value     (a_value),
    .use_product (use_product),
    .b_value     (b_value),
    .c_select    (c_select),
    .c_negate    (c_negate),
    .accumulate  (accumulate),
    .dest        (dest),
    .c_select_s1 (c_select_s1),
    .c_value     (c_value),
    .acc         (acc),
    .dest_s3     (dest_s3)
  );

  lms_path #(.TAPS(TAPS)) u_path (
    .clk          (engine_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .load_steps   (start_update),
    .step_offset  (step_offset),
    .step_gain    (step_gain),
    .step_delay   (step_delay),
    .step_die     (step_die),
    .a_select     (a_select),
    .b_select     (b_select),
    .tap_select   (tap_select),
    .a_value      (a_value),
    .b_value      (b_value),
    .c_select_s1  (c_select_s1),
    .init         (init),
    .stats_q      (stats_q[47:0]),
    .state_q      (state_q),
    .c_value      (c_value),
    .acc          (acc),
    .dest_s3      (dest_s3),
    .force_offset (force_offset),
    .force_gain   (force_gain),
    .force_delay  (force_delay),
    .force_die    (force_die),
    .load_centre  (load_centre),
    .lane_row     (lane_row),
    .die_row      (die_row),
    .coef_row0    (coef_row0),
    .coef_row1    (coef_row1),
    .coef_row2    (coef_row2)
  );

  // Statistics intake
  logic        intake_write;
  logic [7:0]  intake_addr;
  logic [63:0] intake_data;
  logic        intake_grant;

  lms_intake u_intake (
    .clk           (solver_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .epoch_in      (epoch_in),
    .rx_dlv_valid  (rx_dlv_valid),
    .rx_dlv_type   (rx_dlv_type),
    .rx_dlv_src    (rx_dlv_src),
    .rx_dlv_lane   (rx_dlv_lane),
    .rx_dlv_epoch  (rx_dlv_epoch),
    .rx_dlv_aux    (rx_dlv_aux),
    .rx_dlv_index  (rx_dlv_index),
    .rx_dlv_data   (rx_dlv_data),
    .rx_dlv_last   (rx_dlv_last),
    .row_write     (intake_write),
    .row_addr      (intake_addr),
    .row_data      (intake_data),
    .row_grant     (intake_grant),
    .committed_set (committed_set),
    .epoch_ready   (epoch_ready),
    .epoch_usable  (epoch_usable)
  );

  // Distribution and commit
  logic       dist_read;
  logic [7:0] dist_addr;
  logic       dist_grant;

  lms_dist u_dist (
    .clk              (solver_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .epoch_number     (epoch_number),
    .epoch_in         (epoch_in),
    .epoch_loaded     (epoch_loaded),
    .rx_dlv_valid     (rx_dlv_valid),
    .rx_dlv_type      (rx_dlv_type),
    .rx_dlv_src       (rx_dlv_src),
    .rx_dlv_epoch     (rx_dlv_epoch),
    .rx_dlv_aux       (rx_dlv_aux),
    .rx_dlv_data      (rx_dlv_data),
    .rx_dlv_last      (rx_dlv_last),
    .formed           (done & ~init),
    .idle             (dist_idle),
    .repeat_request   (repeat_request),
    .committed_set    (committed_set),
    .next_slot        (next_slot),
    .ram_read         (dist_read),
    .ram_addr         (dist_addr),
    .ram_grant        (dist_grant),
    .ram_q            (coef_q),
    .sol_coef_req     (sol_coef_req),
    .sol_coef_dst     (sol_coef_dst),
    .sol_coef_lane    (sol_coef_lane),
    .sol_coef_set     (sol_coef_set),
    .sol_coef_payload (sol_coef_payload),
    .sol_coef_ack     (sol_coef_ack),
    .sol_commit_valid (sol_commit_valid),
    .sol_commit_set   (sol_commit_set),
    .sol_commit_epoch (sol_commit_epoch)
  );

  // Register window
  logic [2:0]  window_read;
  logic [2:0]  window_write;
  logic [7:0]  window_addr;
  logic        window_high;
  logic [31:0] window_data;
  logic [2:0]  window_grant;

  lms_window u_window (
    .clk       (solver_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .pending   (window_pending_q),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr[15:2]),
    .cfg_wdata (cfg_wdata),
    .ram_read  (window_read),
    .ram_write (window_write),
    .ram_addr  (window_addr),
    .ram_high  (window_high),
    .ram_data  (window_data),
    .ram_grant (window_grant),
    .coef_q    (coef_q),
    .state_q   (state_q),
    .stats_q   (stats_q),
    .ack       (sol_ack),
    .rdata     (sol_rdata),
    .err       (sol_err)
  );

  // Coefficient SRAM: running and pending set of every die
  logic        coef_men;
  logic        coef_wen;
  logic        coef_ren;
  logic [7:0]  coef_pin_addr;
  logic [63:0] coef_din;
  logic [63:0] coef_bm;
  logic [63:0] coef_dout;
  logic [63:0] coef_data;

  always_comb begin
    case (coef_row)
      2'd0:    coef_data = coef_row0;
      2'd1:    coef_data = coef_row1;
      default: coef_data = coef_row2;
    endcase
  end

  lms_port u_coef_port (
    .clk       (solver_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .hold      (busy),
    .eng_read  (1'b0),
    .eng_write (coef_write),
    .eng_addr  (coef_addr),
    .eng_data  (coef_data),
    .aux_read  (dist_read),
    .aux_write (1'b0),
    .aux_addr  (dist_addr),
    .aux_data  (64'd0),
    .aux_grant (dist_grant),
    .win_read  (window_read[0]),
    .win_write (window_write[0]),
    .win_addr  (window_addr),
    .win_high  (window_high),
    .win_data  (window_data),
    .win_grant (window_grant[0]),
    .ram_men   (coef_men),
    .ram_wen   (coef_wen),
    .ram_ren   (coef_ren),
    .ram_addr  (coef_pin_addr),
    .ram_din   (coef_din),
    .ram_bm    (coef_bm),
    .ram_dout  (coef_dout),
    .q         (coef_q)
  );

  sram_256x64 u_coef_ram (
    .clk     (solver_clk),
    .scan_en (scan_en),
    .men     (coef_men),
    .wen     (coef_wen),
    .ren     (coef_ren),
    .addr    (coef_pin_addr),
    .din     (coef_din),
    .bm      (coef_bm),
    .dout    (coef_dout)
  );

  // State SRAM: offset, gain and delay of every lane, delay of every die
  logic        state_men;
  logic        state_wen;
  logic        state_ren;
  logic [7:0]  state_pin_addr;
  logic [63:0] state_din;
  logic [63:0] state_bm;
  logic [63:0] state_dout;

  lms_port u_state_port (
    .clk       (solver_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .hold      (busy),
    .eng_read  (state_read),
    .eng_write (state_write),
    .eng_addr  (state_addr),
    .eng_data  (state_die_row ? die_row : lane_row),
    .aux_read  (1'b0),
    .aux_write (1'b0),
    .aux_addr  (8'd0),
    .aux_data  (64'd0),
    .aux_grant (),
    .win_read  (window_read[1]),
    .win_write (window_write[1]),
    .win_addr  (window_addr),
    .win_high  (window_high),
    .win_data  (window_data),
    .win_grant (window_grant[1]),
    .ram_men   (state_men),
    .ram_wen   (state_wen),
    .ram_ren   (state_ren),
    .ram_addr  (state_pin_addr),
    .ram_din   (state_din),
    .ram_bm    (state_bm),
    .ram_dout  (state_dout),
    .q         (state_q)
  );

  sram_256x64 u_state_ram (
    .clk     (solver_clk),
    .scan_en (scan_en),
    .men     (state_men),
    .wen     (state_wen),
    .ren     (state_ren),
    .addr    (state_pin_addr),
    .din     (state_din),
    .bm      (state_bm),
    .dout    (state_dout)
  );

  // Statistics SRAM: the STATS frames of every die for one epoch
  logic        stats_men;
  logic        stats_wen;
  logic        stats_ren;
  logic [7:0]  stats_pin_addr;
  logic [63:0] stats_din;
  logic [63:0] stats_bm;
  logic [63:0] stats_dout;

  lms_port u_stats_port (
    .clk       (solver_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .hold      (busy),
    .eng_read  (stats_read),
    .eng_write (1'b0),
    .eng_addr  (stats_addr),
    .eng_data  (64'd0),
    .aux_read  (1'b0),
    .aux_write (intake_write),
    .aux_addr  (intake_addr),
    .aux_data  (intake_data),
    .aux_grant (intake_grant),
    .win_read  (window_read[2]),
    .win_write (window_write[2]),
    .win_addr  (window_addr),
    .win_high  (window_high),
    .win_data  (window_data),
    .win_grant (window_grant[2]),
    .ram_men   (stats_men),
    .ram_wen   (stats_wen),
    .ram_ren   (stats_ren),
    .ram_addr  (stats_pin_addr),
    .ram_din   (stats_din),
    .ram_bm    (stats_bm),
    .ram_dout  (stats_dout),
    .q         (stats_q)
  );

  sram_256x64 u_stats_ram (
    .clk     (solver_clk),
    .scan_en (scan_en),
    .men     (stats_men),
    .wen     (stats_wen),
    .ren     (stats_ren),
    .addr    (stats_pin_addr),
    .din     (stats_din),
    .bm      (stats_bm),
    .dout    (stats_dout)
  );

endmodule
