// Register bus accesses in the clk domain

module axil_access #(
  parameter int TAPS = 7
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   axi_down,
  input  logic                   swap,

  input  logic                   request_valid,
  input  logic                   request_we,
  input  logic [15:2]            request_addr,
  input  logic [31:0]            request_wdata,
  output logic                   request_take,
  output logic                   reply,
  output logic                   reply_err,
  output logic [31:0]            reply_rdata,
  output logic [4:0]             event_pulse,

  input  logic                   strap_master,
  input  logic [1:0]             strap_die,
  input  logic [15:0]            epoch_number,
  input  logic                   epoch_loaded,
  input  logic                   epoch_in,
  input  logic                   swapped_last,
  input  logic [7:0]             running_set,
  input  logic [7:0]             pending_set,
  input  logic [7:0]             held_mask,
  input  logic                   sol_busy,
  input  logic [15:0]            sol_updates,
  input  logic                   sol_done_pulse,
  input  logic [15:0]            crc_errors,
  input  logic [15:0]            resyncs,
  input  logic                   snap_bank,
  input  logic [15:0]            snap_epoch,
  input  logic [8:0]             snap_count,
  input  logic                   snap_loaded,
  input  logic                   snap_fresh,
  input  logic                   snap_busy,
  input  logic                   snap_done,

  input  logic [9*224-1:0]       stats_results,
  input  logic [8*TAPS*14-1:0]   active_taps_all,
  input  logic [8*12-1:0]        active_offset_all,
  input  logic [8*TAPS*14-1:0]   shadow_taps_all,
  input  logic [8*12-1:0]        shadow_offset_all,

  output logic                   reg_coef_load,
  output logic [2:0]             reg_coef_lane,
  output logic [3:0]             reg_coef_index,
  output logic [13:0]            reg_coef_data,

  output logic                   cfg_we,
  output logic [15:0]            cfg_addr,
  output logic [31:0]            cfg_wdata,
  output logic                   snap_req,
  input  logic                   snap_ack,
  input  logic [31:0]            snap_rdata,
  input  logic                   snap_err,
  output logic                   sol_req,
  input  logic                   sol_ack,
  input  logic [31:0]            sol_rdata,
  input  logic                   sol_err
);

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_SELECT,
    ACCESS_REPLY,
    ACCESS_TARGET
  } access_state_t;

  access_state_t state_q;
  logic          orphan_q;
  logic          target_snap_q;
  logic          snap_req_q;
  logic          sol_req_q;
  logic          coef_write_q;
  logic          swap_one_q;
  logic          swap_two_q;
  logic          coef_blocked;

  // Classify the request by target
  logic to_snap;
  logic to_sol;
  logic to_coef;

  assign request_take = request_valid & (state_q == ACCESS_IDLE);
  assign to_snap = request_addr[15:12] == 4'h1;
  assign to_sol = request_addr[15:13] == 3'b001;
  assign to_coef = request_we & (request_addr[15:11] == 5'b00001);

  // Hold the access for the targets
  logic [15:2] cfg_word;

  gated_register #(.WIDTH(47)) u_cfg (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (request_take),
    .d       ({request_we, request_addr, request_wdata}),
    .q       ({cfg_we, cfg_word, cfg_wdata})
  );

  assign cfg_addr = {cfg_word, 2'b00};

  // Copy of the address for the local read mux
  // cfg_addr runs to every target, so the lanes' selects come from a register of their own
  // to keep that load off their path.
  logic [15:2] select_word;

  gated_register #(.WIDTH(14)) u_select (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (request_take),
    .d       (request_addr[15:2]),
    .q       (select_word)
  );

  // Step through one access
  logic target_done;

  assign target_done = target_snap_q ? snap_ack : sol_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= ACCESS_IDLE;
      orphan_q <= 1'b0;
      target_snap_q <= 1'b0;
      snap_req_q <= 1'b0;
      sol_req_q <= 1'b0;
      coef_write_q <= 1'b0;
      swap_one_q <= 1'b0;
      swap_two_q <= 1'b0;
    end else begin
      snap_req_q <= request_take & to_snap;
      sol_req_q <= request_take & to_sol;
      swap_one_q <= swap;
      swap_two_q <= swap_one_q;

      if (request_take) begin
        target_snap_q <= to_snap;
        coef_write_q <= to_coef;
        orphan_q <= 1'b0;
      end else if (axi_down && state_q != ACCESS_IDLE) begin
        orphan_q <= 1'b1;
      end

      case (state_q)
        ACCESS_IDLE: begin
          if (request_take) begin
            state_q <= (to_snap || to_sol) ? ACCESS_TARGET : ACCESS_SELECT;
          end
        end
        ACCESS_SELECT: begin
          if (!coef_blocked) begin
            state_q <= ACCESS_REPLY;
          end
        end
        ACCESS_REPLY: begin
          state_q <= ACCESS_IDLE;
        end
        default: begin
          if (target_done) begin
            state_q <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  assign snap_req = snap_req_q;
  assign sol_req = sol_req_q;

  // Load one shadow coefficient, never in cycles 1 and 2 of a swap
  // The swap copies the shadow set into the active set by tap role over three edges, so a
  // load between them would reach some roles and not others.
  assign coef_blocked = coef_write_q & (swap_one_q | swap_two_q);
  assign reg_coef_load = (state_q == ACCESS_SELECT) & coef_write_q & ~coef_blocked;
  assign reg_coef_lane = cfg_addr[9:7];
  assign reg_coef_index = cfg_addr[5:2];
  assign reg_coef_data = cfg_wdata[13:0];

  // First select stage, one register for each lane
  // The statistics and coefficient buses come from every lane along the strip. Each lane's
  // word is selected and registered in the select cycle, so that the placer can put the
  // register beside its lane, and the reply cycle picks one of the nine registered words on
  // its way to the crossing. The wire across the strip is thus split over the two cycles that
  // a local read already takes.
  logic        window_coef;
  logic        lane_load;
  logic [31:0] lane_word [9];
  logic [31:0] lane_word_q [9];

  assign window_coef = select_word[15:11] == 5'b00001;
  assign lane_load = (state_q == ACCESS_SELECT) & ~cfg_we;

  for (genvar k = 0; k < 9; k++) begin : g_lane_select
    logic [223:0] stats_lane;
    logic [31:0]  stats_word;

    assign stats_lane = stats_results[k*224 +: 224];

    always_comb begin
      stats_word = stats_lane[31:0];
      for (int w = 1; w < 7; w++) begin
        if (select_word[4:2] == 3'(w)) begin
          stats_word = stats_lane[w*32 +: 32];
        end
      end
    end

    if (k < 8) begin : g_coef
      logic [TAPS*14-1:0] coef_taps;
      logic [11:0]        coef_offset;
      logic [31:0]        coef_word;

      assign coef_taps = select_word[6] ? shadow_taps_all[k*TAPS*14 +: TAPS*14]
                                        : active_taps_all[k*TAPS*14 +: TAPS*14];
      assign coef_offset = select_word[6] ? shadow_offset_all[k*12 +: 12]
                                          : active_offset_all[k*12 +: 12];

      always_comb begin
        coef_word = {{20{coef_offset[11]}}, coef_offset};
        for (int j = 0; j < TAPS; j++) begin
          if (select_word[5:2] == 4'(j)) begin
            coef_word = {{18{coef_taps[j*14+13]}}, coef_taps[j*14 +: 14]};
          end
        end
      end

      assign lane_word[k] = window_coef ? coef_word : stats_word;
    end else begin : g_stats_only
      assign lane_word[k] = stats_word;
    end

    gated_register #(.WIDTH(32)) u_lane_word (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (lane_load),
      .d       (lane_word[k]),
      .q       (lane_word_q[k])
    );
  end

  // Second select stage
  logic [31:0] stats_word;
  logic [31:0] coef_word;

  always_comb begin
    stats_word = lane_word_q[0];
    for (int k = 1; k < 9; k++) begin
      if (select_word[9:6] == 4'(k)) begin
        stats_word = lane_word_q[k];
      end
    end
  end

  always_comb begin
    coef_word = lane_word_q[0];
    for (int k = 1; k < 8; k++) begin
      if (select_word[9:7] == 3'(k)) begin
        coef_word = lane_word_q[k];
      end
    end
  end

  // Read status registers
  logic [31:0] status_word;

  always_comb begin
    case (select_word[7:2])
      6'h02: status_word = {10'd0, strap_die, strap_master, sol_busy, swapped_last,
                            epoch_loaded, epoch_number};
      6'h03: status_word = {8'd0, held_mask, pending_set, running_set};
      6'h08: status_word = {16'd0, crc_errors};
      6'h09: status_word = {16'd0, resyncs};
      6'h0A: status_word = {16'd0, sol_updates};
      6'h10: status_word = {snap_busy, snap_fresh, snap_loaded, snap_bank, 3'd0, snap_count,
                            snap_epoch};
      default: status_word = '0;
    endcase
  end

  logic [31:0] status_word_q;

  gated_register #(.WIDTH(32)) u_status (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (lane_load),
    .d       (status_word),
    .q       (status_word_q)
  );

  // Pick the reply word
  logic [31:0] local_rdata;

  always_comb begin
    if (window_coef) begin
      local_rdata = coef_word;
    end else if (select_word[15:10] == 6'b000001) begin
      local_rdata = stats_word;
    end else begin
      local_rdata = status_word_q;
    end
  end

  // Reply unless the bus went into reset meanwhile
  logic done;

  assign done = (state_q == ACCESS_REPLY) | ((state_q == ACCESS_TARGET) & target_done);
  assign reply = done & ~orphan_q & ~axi_down;

  always_comb begin
    if (state_q == ACCESS_TARGET) begin
      reply_err = target_snap_q ? snap_err : sol_err;
      reply_rdata = target_snap_q ? snap_rdata : sol_rdata;
    end else begin
      reply_err = 1'b0;
      reply_rdata = cfg_we ? 32'd0 : local_rdata;
    end
  end

  // Turn counter steps into events
  logic crc_parity_q;
  logic resync_parity_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_parity_q <= 1'b0;
      resync_parity_q <= 1'b0;
    end else begin
      crc_parity_q <= crc_errors[0];
      resync_parity_q <= resyncs[0];
    end
  end

  assign event_pulse = {epoch_in,
                        snap_done,
                        resyncs[0] ^ resync_parity_q,
                        crc_errors[0] ^ crc_parity_q,
                        sol_done_pulse};

endmodule
