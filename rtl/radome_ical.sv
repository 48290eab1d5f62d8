// Radome-ICAL top level

module radome_ical #(
  parameter int TAPS = 7
) (
  input  logic         clk,
  input  logic         s_axi_aclk,
  input  logic         rst_n,
  input  logic         s_axi_aresetn,

  input  logic [95:0]  adc_data,
  input  logic         adc_valid,
  output logic [111:0] cor_data,
  output logic         cor_valid,

  output logic [31:0]  lnk_tx_data,
  output logic         lnk_tx_valid,
  input  logic         lnk_tx_ready,
  input  logic [31:0]  lnk_rx_data,
  input  logic         lnk_rx_valid,
  output logic         lnk_rx_ready,

  input  logic         ref_pulse,
  input  logic         strap_master,
  input  logic [1:0]   strap_die,

  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [15:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic         irq,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int LANES = 8;
  localparam int STATS_W = 224;

  // Reset synchronizers
  logic rst_clk_n;
  logic rst_axi_n;

  reset_sync u_rst_clk (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_clk_n)
  );

  reset_sync u_rst_axi (
    .clk       (s_axi_aclk),
    .rst_in_n  (s_axi_aresetn),
    .test_mode (test_mode),
    .rst_out_n (rst_axi_n)
  );

  // Reset registers of the units
  // Every unit of the clk domain releases from a reset register of its own, one edge after
  // the synchronizer, so that the synchronizer drives a few registers and each register's
  // fanout stays inside its unit. The lanes have theirs below.
  logic rst_epoch_n;
  logic rst_link_n;
  logic rst_sign_n;
  logic rst_solver_n;
  logic rst_snapshot_n;
  logic rst_regs_n;

  reset_stage u_rst_epoch (
    .clk       (clk),
    .rst_in_n  (rst_clk_n),
    .test_mode (test_mode),
    .rst_out_n (rst_epoch_n)
  );

  reset_stage u_rst_link (
    .clk       (clk),
    .rst_in_n  (rst_clk_n),
    .test_mode (test_mode),
    .rst_out_n (rst_link_n)
  );

  reset_stage u_rst_sign (
    .clk       (clk),
    .rst_in_n  (rst_clk_n),
    .test_mode (test_mode),
    .rst_out_n (rst_sign_n)
  );

  reset_stage u_rst_solver (
    .clk       (clk),
    .rst_in_n  (rst_clk_n),
    .test_mode (test_mode),
    .rst_out_n (rst_solver_n)
  );

  reset_stage u_rst_snapshot (
    .clk       (clk),
    .rst_in_n  (rst_clk_n),
    .test_mode (test_mode),
    .rst_out_n (rst_snapshot_n)
  );

  reset_stage u_rst_regs (
    .clk       (clk),
    .rst_in_n  (rst_clk_n),
    .test_mode (test_mode),
    .rst_out_n (rst_regs_n)
  );

  // Strap registers
  // The straps are timed like any other port, so they are taken into registers at the west
  // pins before they fan out into the link, the solver and the register file. The registers
  // have no reset, so that they hold the straps while the rest of the block is still in reset.
  logic       strap_master_q;
  logic [1:0] strap_die_q;

  always_ff @(posedge clk) begin
    strap_master_q <= strap_master;
    strap_die_q <= strap_die;
  end

  // Epoch strobes and set tracking
  logic [15:0]          epoch_number;
  logic                 epoch_loaded;
  logic                 epoch_in;
  logic                 epoch_out;
  logic                 window_out;
  logic                 swap;
  logic                 capture;
  logic                 coef_load;
  logic [2:0]           coef_lane;
  logic [TAPS*14-1:0]   coef_taps;
  logic [11:0]          coef_offset;
  logic [7:0]           running_set;
  logic [7:0]           pending_set;
  logic [7:0]           held_mask;
  logic                 swapped_last;
  logic                 stats_usable;
  logic                 epoch_one_set;

  // Link delivery bus
  logic                 rx_dlv_valid;
  logic [3:0]           rx_dlv_type;
  logic [1:0]           rx_dlv_src;
  logic [3:0]           rx_dlv_lane;
  logic [15:0]          rx_dlv_epoch;
  logic [15:0]          rx_dlv_aux;
  logic [4:0]           rx_dlv_index;
  logic [31:0]          rx_dlv_data;
  logic                 rx_dlv_last;

  // Solver to link and epoch control
  logic                 sol_coef_req;
  logic [1:0]           sol_coef_dst;
  logic [2:0]           sol_coef_lane;
  logic [7:0]           sol_coef_set;
  logic [159:0]         sol_coef_payload;
  logic                 sol_coef_ack;
  logic                 sol_commit_valid;
  logic [7:0]           sol_commit_set;
  logic [15:0]          sol_commit_epoch;

  // Register bus toward clk-domain targets
  logic                 cfg_we;
  logic [15:0]          cfg_addr;
  logic [31:0]          cfg_wdata;
  logic                 snap_req;
  logic                 snap_ack;
  logic [31:0]          snap_rdata;
  logic                 snap_err;
  logic                 sol_req;
  logic                 sol_ack;
  logic [31:0]          sol_rdata;
  logic                 sol_err;
  logic                 reg_coef_load;
  logic [2:0]           reg_coef_lane;
  logic [3:0]           reg_coef_index;
  logic [13:0]          reg_coef_data;

  // Control from the register file
  logic                 sol_enable;
  logic [11:0]          step_offset;
  logic [11:0]          step_gain;
  logic [11:0]          step_delay;
  logic [11:0]          step_die;
  logic                 snap_hold;
  logic                 coef_source;

  // Lane buses
  logic [LANES*12-1:0]      dist_bus;
  logic [LANES*12-1:0]      raw_bus;
  logic [LANES-1:0]         raw_valid;
  logic [LANES*14-1:0]      cor_bus;
  logic [LANES-1:0]         cor_valid_lane;
  logic [2*LANES-1:0]       full_scale;
  logic [LANES*TAPS*14-1:0] active_taps_all;
  logic [LANES*12-1:0]      active_offset_all;
  logic [LANES*TAPS*14-1:0] shadow_taps_all;
  logic [LANES*12-1:0]      shadow_offset_all;
  logic [9*STATS_W-1:0]     stats_results;

  // Correction lanes
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    localparam int PREV = (k + LANES - 1) % LANES;

    // Each unit of a lane has its own reset register too, because one net cannot reach the
    // flops of every lane along the strip within a period.
    logic rst_coef_n;
    logic rst_correct_n;
    logic rst_stats_n;

    reset_stage u_rst_coef (
      .clk       (clk),
      .rst_in_n  (rst_clk_n),
      .test_mode (test_mode),
      .rst_out_n (rst_coef_n)
    );

    reset_stage u_rst_correct (
      .clk       (clk),
      .rst_in_n  (rst_clk_n),
      .test_mode (test_mode),
      .rst_out_n (rst_correct_n)
    );

    reset_stage u_rst_stats (
      .clk       (clk),
      .rst_in_n  (rst_clk_n),
      .test_mode (test_mode),
      .rst_out_n (rst_stats_n)
    );

    logic [47:0] sum_y;
    logic [47:0] sum_yy;
    logic [47:0] sum_ylag;
    logic [20:0] count;
    logic        incomplete;

    coef_bank #(.TAPS(TAPS), .LANE(k)) u_coef (
      .clk           (clk),
      .rst_n         (rst_coef_n),
      .scan_en       (scan_en),
      .swap          (swap),
      .link_load     (coef_load && coef_lane == k),
      .link_taps     (coef_taps),
      .link_offset   (coef_offset),
      .reg_load      (reg_coef_load && reg_coef_lane == k),
      .reg_index     (reg_coef_index),
      .reg_data      (reg_coef_data),
      .active_taps   (active_taps_all[k*TAPS*14 +: TAPS*14]),
      .active_offset (active_offset_all[k*12 +: 12]),
      .shadow_taps   (shadow_taps_all[k*TAPS*14 +: TAPS*14]),
      .shadow_offset (shadow_offset_all[k*12 +: 12])
    );

    lane_correct #(.TAPS(TAPS), .LANE(k)) u_correct (
      .clk            (clk),
      .rst_n          (rst_correct_n),
      .scan_en        (scan_en),
      .adc_sample     (adc_data[k*12 +: 12]),
      .adc_valid      (adc_valid),
      .offset         (active_offset_all[k*12 +: 12]),
      .raw_sample     (raw_bus[k*12 +: 12]),
      .raw_valid      (raw_valid[k]),
      .src_sample     (dist_bus[k*12 +: 12]),
      .dist_in        (dist_bus),
      .dist_valid     (raw_valid[0]),
      .taps           (active_taps_all[k*TAPS*14 +: TAPS*14]),
      .cor_sample     (cor_bus[k*14 +: 14]),
      .cor_valid      (cor_valid_lane[k]),
      .src_full_scale (full_scale[LANES+k]),
      .cor_full_scale (full_scale[k])
    );

    lane_stats #(.LANE(k)) u_stats (
      .clk          (clk),
      .rst_n        (rst_stats_n),
      .scan_en      (scan_en),
      .y            (cor_bus[k*14 +: 14]),
      .y_valid      (cor_valid_lane[k]),
      .y_prev       (cor_bus[PREV*14 +: 14]),
      .y_prev_valid (cor_valid_lane[PREV]),
      .epoch_out    (epoch_out),
      .sum_y        (sum_y),
      .sum_yy       (sum_yy),
      .sum_ylag     (sum_ylag),
      .count        (count),
      .incomplete   (incomplete)
    );

    assign stats_results[k*STATS_W +: STATS_W] = {incomplete, 10'd0, count,
                                                   {16{sum_ylag[47]}}, sum_ylag,
                                                   16'd0, sum_yy,
                                                   {16{sum_y[47]}}, sum_y};
    assign cor_data[k*14 +: 14] = cor_bus[k*14 +: 14];
  end

  assign cor_valid = cor_valid_lane[0];

  // Boundary sign correlation
  logic [47:0] sign_lag0;
  logic [47:0] sign_lag1;
  logic [8:0]  sign_count;
  logic        sign_incomplete;
  logic [511:0] sign_tx_bits;
  logic         sign_tx_ready;

  sign_corr u_sign_corr (
    .clk          (clk),
    .rst_n        (rst_sign_n),
    .scan_en      (scan_en),
    .lane0_sign   (cor_bus[13]),
    .lane0_valid  (cor_valid_lane[0]),
    .lane7_sign   (cor_bus[7*14+13]),
    .lane7_valid  (cor_valid_lane[7]),
    .window_out   (window_out),
    .epoch_out    (epoch_out),
    .epoch_number (epoch_number),
    .strap_die    (strap_die_q),
    .rx_dlv_valid (rx_dlv_valid),
    .rx_dlv_type  (rx_dlv_type),
    .rx_dlv_epoch (rx_dlv_epoch),
    .rx_dlv_index (rx_dlv_index),
    .rx_dlv_data  (rx_dlv_data),
    .rx_dlv_last  (rx_dlv_last),
    .lag0         (sign_lag0),
    .lag1         (sign_lag1),
    .count        (sign_count),
    .incomplete   (sign_incomplete),
    .tx_bits      (sign_tx_bits),
    .tx_ready     (sign_tx_ready)
  );

  assign stats_results[8*STATS_W +: STATS_W] = {sign_incomplete, 22'd0, sign_count,
                                                 64'd0,
                                                 {16{sign_lag1[47]}}, sign_lag1,
                                                 {16{sign_lag0[47]}}, sign_lag0};

  // Epoch control
  logic [1:0]  master_die;
  logic        epoch_req;
  logic [15:0] epoch_aux;
  logic [31:0] epoch_word;
  logic        stats_req;
  logic [15:0] stats_epoch;
  logic [15:0] stats_aux;
  logic        status_req;
  logic [15:0] status_aux;
  logic [31:0] status_word;

  epoch_ctrl #(.TAPS(TAPS)) u_epoch (
    .clk              (clk),
    .rst_n            (rst_epoch_n),
    .scan_en          (scan_en),
    .ref_pulse        (ref_pulse),
    .strap_master     (strap_master_q),
    .strap_die        (strap_die_q),
    .coef_source      (coef_source),
    .rx_dlv_valid     (rx_dlv_valid),
    .rx_dlv_type      (rx_dlv_type),
    .rx_dlv_src       (rx_dlv_src),
    .rx_dlv_lane      (rx_dlv_lane),
    .rx_dlv_aux       (rx_dlv_aux),
    .rx_dlv_index     (rx_dlv_index),
    .rx_dlv_data      (rx_dlv_data),
    .rx_dlv_last      (rx_dlv_last),
    .sol_commit_valid (sol_commit_valid),
    .sol_commit_set   (sol_commit_set),
    .sol_commit_epoch (sol_commit_epoch),
    .epoch_number     (epoch_number),
    .epoch_loaded     (epoch_loaded),
    .epoch_in         (epoch_in),
    .epoch_out        (epoch_out),
    .window_out       (window_out),
    .swap             (swap),
    .capture          (capture),
    .coef_load        (coef_load),
    .coef_lane        (coef_lane),
    .coef_taps        (coef_taps),
    .coef_offset      (coef_offset),
    .running_set      (running_set),
    .pending_set      (pending_set),
    .held_mask        (held_mask),
    .swapped_last     (swapped_last),
    .stats_usable     (stats_usable),
    .epoch_one_set    (epoch_one_set),
    .master_die       (master_die),
    .epoch_req        (epoch_req),
    .epoch_aux        (epoch_aux),
    .epoch_word       (epoch_word),
    .stats_req        (stats_req),
    .stats_epoch      (stats_epoch),
    .stats_aux        (stats_aux),
    .status_req       (status_req),
    .status_aux       (status_aux),
    .status_word      (status_word)
  );

  // Statistics link
  logic [15:0] crc_errors;
  logic [15:0] resyncs;

  stat_link u_link (
    .clk              (clk),
    .rst_n            (rst_link_n),
    .scan_en          (scan_en),
    .lnk_tx_data      (lnk_tx_data),
    .lnk_tx_valid     (lnk_tx_valid),
    .lnk_tx_ready     (lnk_tx_ready),
    .lnk_rx_data      (lnk_rx_data),
    .lnk_rx_valid     (lnk_rx_valid),
    .lnk_rx_ready     (lnk_rx_ready),
    .strap_master     (strap_master_q),
    .strap_die        (strap_die_q),
    .epoch_in         (epoch_in),
    .epoch_number     (epoch_number),
    .epoch_loaded     (epoch_loaded),
    .master_die       (master_die),
    .epoch_req        (epoch_req),
    .epoch_aux        (epoch_aux),
    .epoch_word       (epoch_word),
    .stats_req        (stats_req),
    .stats_epoch      (stats_epoch),
    .stats_aux        (stats_aux),
    .stats_results    (stats_results),
    .signs_req        (sign_tx_ready),
    .signs_bits       (sign_tx_bits),
    .status_req       (status_req),
    .status_aux       (status_aux),
    .status_word      (status_word),
    .sol_coef_req     (sol_coef_req),
    .sol_coef_dst     (sol_coef_dst),
    .sol_coef_lane    (sol_coef_lane),
    .sol_coef_set     (sol_coef_set),
    .sol_coef_payload (sol_coef_payload),
    .sol_coef_ack     (sol_coef_ack),
    .rx_dlv_valid     (rx_dlv_valid),
    .rx_dlv_type      (rx_dlv_type),
    .rx_dlv_src       (rx_dlv_src),
    .rx_dlv_lane      (rx_dlv_lane),
    .rx_dlv_epoch     (rx_dlv_epoch),
    .rx_dlv_aux       (rx_dlv_aux),
    .rx_dlv_index     (rx_dlv_index),
    .rx_dlv_data      (rx_dlv_data),
    .rx_dlv_last      (rx_dlv_last),
    .crc_errors       (crc_errors),
    .resyncs          (resyncs)
  );

  // Solver
  logic [15:0] sol_updates;
  logic        sol_busy;
  logic        sol_done_pulse;

  lms_solver #(.TAPS(TAPS)) u_solver (
    .clk              (clk),
    .rst_n            (rst_solver_n),
    .scan_en          (scan_en),
    .strap_master     (strap_master_q),
    .epoch_number     (epoch_number),
    .epoch_in         (epoch_in),
    .epoch_loaded     (epoch_loaded),
    .rx_dlv_valid     (rx_dlv_valid),
    .rx_dlv_type      (rx_dlv_type),
    .rx_dlv_src       (rx_dlv_src),
    .rx_dlv_lane      (rx_dlv_lane),
    .rx_dlv_epoch     (rx_dlv_epoch),
    .rx_dlv_aux       (rx_dlv_aux),
    .rx_dlv_index     (rx_dlv_index),
    .rx_dlv_data      (rx_dlv_data),
    .rx_dlv_last      (rx_dlv_last),
    .sol_coef_req     (sol_coef_req),
    .sol_coef_dst     (sol_coef_dst),
    .sol_coef_lane    (sol_coef_lane),
    .sol_coef_set     (sol_coef_set),
    .sol_coef_payload (sol_coef_payload),
    .sol_coef_ack     (sol_coef_ack),
    .sol_commit_valid (sol_commit_valid),
    .sol_commit_set   (sol_commit_set),
    .sol_commit_epoch (sol_commit_epoch),
    .sol_enable       (sol_enable),
    .step_offset      (step_offset),
    .step_gain        (step_gain),
    .step_delay       (step_delay),
    .step_die         (step_die),
    .sol_req          (sol_req),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .sol_ack          (sol_ack),
    .sol_rdata        (sol_rdata),
    .sol_err          (sol_err),
    .sol_updates      (sol_updates),
    .sol_busy         (sol_busy),
    .sol_done_pulse   (sol_done_pulse)
  );

  // Snapshot capture
  logic        snap_bank;
  logic [15:0] snap_epoch;
  logic [8:0]  snap_count;
  logic        snap_loaded;
  logic        snap_fresh;
  logic        snap_busy;
  logic        snap_done;

  snapshot u_snapshot (
    .clk          (clk),
    .rst_n        (rst_snapshot_n),
    .scan_en      (scan_en),
    .capture      (capture),
    .epoch_number (epoch_number),
    .raw_samples  (raw_bus),
    .raw_valid    (raw_valid[0]),
    .hold         (snap_hold),
    .snap_req     (snap_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .snap_ack     (snap_ack),
    .snap_rdata   (snap_rdata),
    .snap_err     (snap_err),
    .snap_bank    (snap_bank),
    .snap_epoch   (snap_epoch),
    .snap_count   (snap_count),
    .snap_loaded  (snap_loaded),
    .snap_fresh   (snap_fresh),
    .snap_busy    (snap_busy),
    .snap_done    (snap_done)
  );

  // Register file
  axil_regs #(.TAPS(TAPS)) u_regs (
    .clk               (clk),
    .rst_clk_n         (rst_regs_n),
    .s_axi_aclk        (s_axi_aclk),
    .rst_axi_n         (rst_axi_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .irq               (irq),
    .full_scale        (full_scale),
    .sol_enable        (sol_enable),
    .coef_source       (coef_source),
    .snap_hold         (snap_hold),
    .step_offset       (step_offset),
    .step_gain         (step_gain),
    .step_delay        (step_delay),
    .step_die          (step_die),
    .strap_master      (strap_master_q),
    .strap_die         (strap_die_q),
    .epoch_number      (epoch_number),
    .epoch_loaded      (epoch_loaded),
    .epoch_in          (epoch_in),
    .swap              (swap),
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

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
