// AXI4-Lite register file

module axil_regs #(
  parameter int TAPS = 7
) (
  input  logic                   clk,
  input  logic                   rst_clk_n,
  input  logic                   s_axi_aclk,
  input  logic                   rst_axi_n,
  input  logic                   test_mode,
  input  logic                   scan_en,

  input  logic [15:0]            s_axi_awaddr,
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  output logic [1:0]             s_axi_bresp,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  input  logic [15:0]            s_axi_araddr,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,
  output logic                   irq,
  input  logic [15:0]            full_scale,

  output logic                   sol_enable,
  output logic                   coef_source,
  output logic                   snap_hold,
  output logic [11:0]            step_offset,
  output logic [11:0]            step_gain,
  output logic [11:0]            step_delay,
  output logic [11:0]            step_die,

  input  logic                   strap_master,
  input  logic [1:0]             strap_die,
  input  logic [15:0]            epoch_number,
  input  logic                   epoch_loaded,
  input  logic                   epoch_in,
  input  logic                   swap,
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

  localparam logic [31:0] ID_VALUE = {16'h5249, 8'h04, 8'(TAPS)};

  // Resets seen across the domains
  logic clk_down;
  logic axi_down;
  logic cross_rst_n;
  logic config_rst_n;

  axil_reset u_reset (
    .clk          (clk),
    .s_axi_aclk   (s_axi_aclk),
    .rst_clk_n    (rst_clk_n),
    .rst_axi_n    (rst_axi_n),
    .test_mode    (test_mode),
    .clk_down     (clk_down),
    .axi_down     (axi_down),
    .cross_rst_n  (cross_rst_n),
    .config_rst_n (config_rst_n)
  );

  // Crossing toward the clk domain
  logic        launch;
  logic        launch_we;
  logic [15:2] launch_addr;
  logic        response_valid;
  logic        response_err;
  logic [31:0] response_rdata;
  logic        response_take;
  logic [20:0] event_seen;
  logic        request_valid;
  logic        request_we;
  logic [15:2] request_addr;
  logic [31:0] request_wdata;
  logic        request_take;
  logic        reply;
  logic        reply_err;
  logic [31:0] reply_rdata;
  logic [20:0] event_pulse;
  logic [31:0] w_data_q;

  axil_cross #(.EVENTS(21)) u_cross (
    .clk            (clk),
    .s_axi_aclk     (s_axi_aclk),
    .cross_rst_n    (cross_rst_n),
    .scan_en        (scan_en),
    .clk_down       (clk_down),
    .axi_down       (axi_down),
    .launch         (launch),
    .launch_we      (launch_we),
    .launch_addr    (launch_addr),
    .launch_wdata   (w_data_q),
    .response_valid (response_valid),
    .response_err   (response_err),
    .response_rdata (response_rdata),
    .response_take  (response_take),
    .event_seen     (event_seen),
    .request_valid  (request_valid),
    .request_we     (request_we),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .request_take   (request_take),
    .reply          (reply),
    .reply_err      (reply_err),
    .reply_rdata    (reply_rdata),
    .event_pulse    (event_pulse)
  );

  axil_access #(.TAPS(TAPS)) u_access (
    .clk               (clk),
    .rst_n             (rst_clk_n),
    .scan_en           (scan_en),
    .axi_down          (axi_down),
    .swap              (swap),
    .request_valid     (request_valid),
    .request_we        (request_we),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .request_take      (request_take),
    .reply             (reply),
    .reply_err         (reply_err),
    .reply_rdata       (reply_rdata),
    .event_pulse       (event_pulse[4:0]),
    .strap_master      (strap_master),
    .strap_die         (strap_die),
    .epoch_number      (epoch_number),
    .epoch_loaded      (epoch_loaded),
    .epoch_in          (epoch_in),
    .swapped_last      (swapped_last),
    .running_set       (running_set),
    .pending_set       (pending_set),
    .held_mask         (held_mask),
    .sol_busy          (sol_busy),
    .sol_updates       (sol_updates),
    .sol_done_pulse    (sol_done_pulse),
    .crc_errors        (crc_errors),
    .resyncs           (resyncs),
    .snap_bank         (snap_bank),
    .snap_epoch        (snap_epoch),
    .snap_count        (snap_count),
    .snap_loaded       (snap_loaded),
    .snap_fresh        (snap_fresh),
    .snap_busy         (snap_busy),
    .snap_done         (snap_done),
    .stats_results     (stats_results),
    .active_taps_all   (active_taps_all),
    .active_offset_all (active_offset_all),
    .shadow_taps_all   (shadow_taps_all),
    .shadow_offset_all (shadow_offset_all),
    .reg_coef_load     (reg_coef_load),
    .reg_coef_lane     (reg_coef_lane),
    .reg_coef_index    (reg_coef_index),
    .reg_coef_data     (reg_coef_data),
    .cfg_we            (cfg_we),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .snap_req          (snap_req),
    .snap_ack          (snap_ack),
    .snap_rdata        (snap_rdata),
    .snap_err          (snap_err),
    .sol_req           (sol_req),
    .sol_ack           (sol_ack),
    .sol_rdata         (sol_rdata),
    .sol_err           (sol_err)
  );

  // AXI channel holding registers
  logic        ready_q;
  logic        aw_held_q;
  logic        w_held_q;
  logic        ar_held_q;
  logic [15:2] aw_addr_q;
  logic [3:0]  w_strb_q;
  logic [15:2] ar_addr_q;
  logic        b_valid_q;
  logic        b_err_q;
  logic        r_valid_q;
  logic        r_err_q;
  logic [31:0] r_data_q;
  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        b_done;
  logic        r_done;

  assign s_axi_awready = ready_q & ~aw_held_q;
  assign s_axi_wready = ready_q & ~w_held_q;
  assign s_axi_arready = ready_q & ~ar_held_q;
  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take = s_axi_wvalid & s_axi_wready;
  assign ar_take = s_axi_arvalid & s_axi_arready;
  assign b_done = b_valid_q & s_axi_bready;
  assign r_done = r_valid_q & s_axi_rready;

  gated_register #(.WIDTH(14)) u_aw_addr (
    .clk     (s_axi_aclk),
    .rst_n   (rst_axi_n),
    .scan_en (scan_en),
    .enable  (aw_take),
    .d       (s_axi_awaddr[15:2]),
    .q       (aw_addr_q)
  );

  gated_register #(.WIDTH(36)) u_w_data (
    .clk     (s_axi_aclk),
    .rst_n   (rst_axi_n),
    .scan_en (scan_en),
    .enable  (w_take),
    .d       ({s_axi_wstrb, s_axi_wdata}),
    .q       ({w_strb_q, w_data_q})
  );

  gated_register #(.WIDTH(14)) u_ar_addr (
    .clk     (s_axi_aclk),
    .rst_n   (rst_axi_n),
    .scan_en (scan_en),
    .enable  (ar_take),
    .d       (s_axi_araddr[15:2]),
    .q       (ar_addr_q)
  );

  // Pick one access, the write first
  typedef enum logic [1:0] {
    CLASS_LOCAL,
    CLASS_CLOCKED,
    CLASS_ERROR
  } access_class_t;

  logic          crossing_q;
  logic          crossing_write_q;
  logic          write_waiting;
  logic          read_waiting;
  logic          pick_write;
  logic          pick_read;
  logic [15:2]   pick_addr;
  access_class_t pick_class;

  assign write_waiting = aw_held_q & w_held_q & ~b_valid_q;
  assign read_waiting = ar_held_q & ~r_valid_q;
  assign pick_write = ~crossing_q & write_waiting;
  assign pick_read = ~crossing_q & ~write_waiting & read_waiting;
  assign pick_addr = pick_write ? aw_addr_q : ar_addr_q;

  // Decode the address for the access type
  function automatic access_class_t classify(input logic [15:2] word,
                                             input logic        write,
                                             input logic        full,
                                             input logic        register_source);
    logic [3:0] item;
    logic       tap_or_offset;

    item = word[5:2];
    tap_or_offset = (item < 4'(TAPS)) || (item == 4'hF);
    classify = CLASS_ERROR;
    if (word[15:8] == 8'h00) begin
      case (word[7:2])
        6'h00: classify = write ? CLASS_ERROR : CLASS_LOCAL;
        6'h01, 6'h04, 6'h05, 6'h06, 6'h07, 6'h0C, 6'h11: classify = CLASS_LOCAL;
        6'h02, 6'h03, 6'h08, 6'h09, 6'h0A, 6'h10: classify = write ? CLASS_ERROR : CLASS_CLOCKED;
        default: classify = CLASS_ERROR;
      endcase
    end else if (word[15:10] == 6'b000001) begin
      if (!write && word[9:6] <= 4'd8 && word[5:2] <= 4'd6) begin
        classify = CLASS_CLOCKED;
      end
    end else if (word[15:10] == 6'b000010) begin
      if (tap_or_offset && (!write || (word[6] && register_source && full))) begin
        classify = CLASS_CLOCKED;
      end
    end else if (word[15:12] == 4'h1 || (word[15:13] == 3'b001 && word[12:11] != 2'b11)) begin
      if (!write || full) begin
        classify = CLASS_CLOCKED;
      end
    end
    return classify;
  endfunction

  assign pick_class = classify(pick_addr, pick_write, &w_strb_q, coef_source);

  // Execute or launch the picked access
  logic picked;
  logic execute_local;
  logic execute_error;
  logic crossing_abort;
  logic crossing_done;
  logic write_finish;
  logic read_finish;
  logic finish_err;

  assign picked = pick_write | pick_read;
  assign execute_local = picked & (pick_class == CLASS_LOCAL);
  assign execute_error = picked & ((pick_class == CLASS_ERROR) |
                                   ((pick_class == CLASS_CLOCKED) & clk_down));
  assign launch = picked & (pick_class == CLASS_CLOCKED) & ~clk_down & cross_rst_n;
  assign launch_we = pick_write;
  assign launch_addr = pick_addr;
  assign crossing_abort = crossing_q & clk_down;
  assign crossing_done = crossing_q & ~clk_down & response_valid;
  assign response_take = crossing_done;

  assign write_finish = (pick_write & (execute_local | execute_error)) |
                        ((crossing_abort | crossing_done) & crossing_write_q);
  assign read_finish = (pick_read & (execute_local | execute_error)) |
                       ((crossing_abort | crossing_done) & ~crossing_write_q);
  assign finish_err = execute_error | crossing_abort | (crossing_done & response_err);

  always_ff @(posedge s_axi_aclk or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      ready_q <= 1'b0;
      aw_held_q <= 1'b0;
      w_held_q <= 1'b0;
      ar_held_q <= 1'b0;
      b_valid_q <= 1'b0;
      b_err_q <= 1'b0;
      r_valid_q <= 1'b0;
      r_err_q <= 1'b0;
      crossing_q <= 1'b0;
      crossing_write_q <= 1'b0;
    end else begin
      ready_q <= config_rst_n;

      if (aw_take) begin
        aw_held_q <= 1'b1;
      end else if (b_done) begin
        aw_held_q <= 1'b0;
      end

      if (w_take) begin
        w_held_q <= 1'b1;
      end else if (b_done) begin
        w_held_q <= 1'b0;
      end

      if (ar_take) begin
        ar_held_q <= 1'b1;
      end else if (r_done) begin
        ar_held_q <= 1'b0;
      end

      if (write_finish) begin
        b_valid_q <= 1'b1;
        b_err_q <= finish_err;
      end else if (b_done) begin
        b_valid_q <= 1'b0;
      end

      if (read_finish) begin
        r_valid_q <= 1'b1;
        r_err_q <= finish_err;
      end else if (r_done) begin
        r_valid_q <= 1'b0;
      end

      if (launch) begin
        crossing_q <= 1'b1;
        crossing_write_q <= pick_write;
      end else if (crossing_abort || crossing_done) begin
        crossing_q <= 1'b0;
      end
    end
  end

  assign s_axi_bvalid = b_valid_q;
  assign s_axi_bresp = {b_err_q, 1'b0};
  assign s_axi_rvalid = r_valid_q;
  assign s_axi_rresp = {r_err_q, 1'b0};
  assign s_axi_rdata = r_data_q;

  // Control and step registers
  // They clear only when the clk domain has seen the bus reset, and at an edge of their own
  // clock, because clk-domain logic reads them every cycle.
  logic        local_write;
  logic [2:0]  ctrl_bits;
  logic [5:0]  irq_enable;
  logic [3:0]  step_write;

  assign local_write = pick_write & execute_local;

  cleared_register #(.WIDTH(3)) u_ctrl_low (
    .clk     (s_axi_aclk),
    .clear_n (config_rst_n),
    .scan_en (scan_en),
    .enable  (local_write & (pick_addr[7:2] == 6'h01) & w_strb_q[0]),
    .d       (w_data_q[2:0]),
    .q       (ctrl_bits)
  );

  cleared_register #(.WIDTH(6)) u_ctrl_irq (
    .clk     (s_axi_aclk),
    .clear_n (config_rst_n),
    .scan_en (scan_en),
    .enable  (local_write & (pick_addr[7:2] == 6'h01) & w_strb_q[1]),
    .d       (w_data_q[13:8]),
    .q       (irq_enable)
  );

  assign sol_enable = ctrl_bits[0];
  assign coef_source = ctrl_bits[1];
  assign snap_hold = ctrl_bits[2];

  for (genvar s = 0; s < 4; s++) begin : g_step
    logic [11:0] value;

    assign step_write[s] = local_write & (pick_addr[7:2] == 6'(4 + s));

    cleared_register #(.WIDTH(8)) u_low (
      .clk     (s_axi_aclk),
      .clear_n (config_rst_n),
      .scan_en (scan_en),
      .enable  (step_write[s] & w_strb_q[0]),
      .d       (w_data_q[7:0]),
      .q       (value[7:0])
    );

    cleared_register #(.WIDTH(4)) u_high (
      .clk     (s_axi_aclk),
      .clear_n (config_rst_n),
      .scan_en (scan_en),
      .enable  (step_write[s] & w_strb_q[1]),
      .d       (w_data_q[11:8]),
      .q       (value[11:8])
    );
  end

  assign step_offset = g_step[0].value;
  assign step_gain = g_step[1].value;
  assign step_delay = g_step[2].value;
  assign step_die = g_step[3].value;

  // Full-scale events of the lanes, after the event stretchers
  assign event_pulse[20:5] = full_scale;

  // Interrupt status, set by events and cleared by writing 1
  // SATURATION is set only by an event on a SAT_STATUS bit that read 0 before the edge, or that
  // a write of 1 clears at that edge, so a lane that stays at full scale sets it once.
  logic [5:0] irq_status_q;
  logic [5:0] irq_clear;
  logic       irq_q;

  // SAT_STATUS and its clears, declared here because SATURATION reads them
  logic [15:0] sat_status_q;
  logic [15:0] sat_clear;

  assign irq_clear = (local_write & (pick_addr[7:2] == 6'h0C) & w_strb_q[0]) ? w_data_q[5:0] : 6'd0;

  always_ff @(posedge s_axi_aclk or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      irq_status_q <= '0;
      irq_q <= 1'b0;
    end else begin
      irq_status_q <= (irq_status_q & ~irq_clear)
                      | {|(event_seen[20:5] & ~(sat_status_q & ~sat_clear)), event_seen[4:0]};
      irq_q <= |(irq_status_q & irq_enable);
    end
  end

  // Saturation status, one bit for each lane and clamp, cleared by writing 1
  logic        sat_write;

  assign sat_write = local_write & (pick_addr[7:2] == 6'h11);
  assign sat_clear[7:0] = (sat_write & w_strb_q[0]) ? w_data_q[7:0] : 8'd0;
  assign sat_clear[15:8] = (sat_write & w_strb_q[1]) ? w_data_q[15:8] : 8'd0;

  always_ff @(posedge s_axi_aclk or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      sat_status_q <= '0;
    end else begin
      sat_status_q <= (sat_status_q & ~sat_clear) | event_seen[20:5];
    end
  end

  assign irq = irq_q;

  // Read data
  logic [31:0] local_rdata;
  logic [31:0] read_value;

  always_comb begin
    case (pick_addr[7:2])
      6'h00: local_rdata = ID_VALUE;
      6'h01: local_rdata = {18'd0, irq_enable, 5'd0, ctrl_bits};
      6'h04: local_rdata = {20'd0, step_offset};
      6'h05: local_rdata = {20'd0, step_gain};
      6'h06: local_rdata = {20'd0, step_delay};
      6'h07: local_rdata = {20'd0, step_die};
      6'h0C: local_rdata = {26'd0, irq_status_q};
      6'h11: local_rdata = {16'd0, sat_status_q};
      default: local_rdata = '0;
    endcase
  end

  always_comb begin
    if (crossing_done) begin
      read_value = response_err ? 32'd0 : response_rdata;
    end else if (execute_local) begin
      read_value = local_rdata;
    end else begin
      read_value = '0;
    end
  end

  gated_register #(.WIDTH(32)) u_r_data (
    .clk     (s_axi_aclk),
    .rst_n   (rst_axi_n),
    .scan_en (scan_en),
    .enable  (read_finish),
    .d       (read_value),
    .q       (r_data_q)
  );

endmodule
