// Epoch control

module epoch_ctrl #(
  parameter int TAPS = 7
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 ref_pulse,
  input  logic                 strap_master,
  input  logic [1:0]           strap_die,
  input  logic                 coef_source,

  input  logic                 rx_dlv_valid,
  input  logic [3:0]           rx_dlv_type,
  input  logic [1:0]           rx_dlv_src,
  input  logic [3:0]           rx_dlv_lane,
  input  logic [15:0]          rx_dlv_aux,
  input  logic [4:0]           rx_dlv_index,
  input  logic [31:0]          rx_dlv_data,
  input  logic                 rx_dlv_last,

  input  logic                 sol_commit_valid,
  input  logic [7:0]           sol_commit_set,
  input  logic [15:0]          sol_commit_epoch,

  output logic [15:0]          epoch_number,
  output logic                 epoch_loaded,
  output logic                 epoch_in,
  output logic                 epoch_out,
  output logic                 window_out,
  output logic                 swap,
  output logic                 capture,

  output logic                 coef_load,
  output logic [2:0]           coef_lane,
  output logic [TAPS*14-1:0]   coef_taps,
  output logic [11:0]          coef_offset,

  output logic [7:0]           running_set,
  output logic [7:0]           pending_set,
  output logic [7:0]           held_mask,
  output logic                 swapped_last,
  output logic                 stats_usable,
  output logic                 epoch_one_set,
  output logic [1:0]           master_die,

  output logic                 epoch_req,
  output logic [15:0]          epoch_aux,
  output logic [31:0]          epoch_word,
  output logic                 stats_req,
  output logic [15:0]          stats_epoch,
  output logic [15:0]          stats_aux,
  output logic                 status_req,
  output logic [15:0]          status_aux,
  output logic [31:0]          status_word
);

  localparam logic [3:0] EPOCH = 4'd1;
  localparam logic [3:0] COEF = 4'd3;

  localparam logic [11:0] T_EPOCH = 12'd16;
  localparam logic [11:0] T_STATS = 12'd64;
  localparam logic [11:0] T_STATUS = 12'd3072;

  // Pulse at the port, taken on its rising edge
  logic ref_q;
  logic pulse;

  assign pulse = ref_pulse && !ref_q;

  // Epoch state
  logic [15:0] number_q;
  logic        loaded_q;
  logic        heard_q;
  logic [15:0] heard_aux_q;
  logic [1:0]  master_q;
  logic        record_q;
  logic [7:0]  record_set_q;
  logic [15:0] record_epoch_q;
  logic [7:0]  running_q;
  logic [7:0]  pending_q;
  logic [7:0]  mask_q;
  logic        swapped_last_q;
  logic        started_loaded_q;
  logic        swapped_start_q;
  logic        usable_q;
  logic        one_set_q;
  logic [15:0] closed_epoch_q;
  logic [7:0]  closed_set_q;

  // Strobes
  logic        epoch_in_q;
  logic        swap_q;
  logic [3:0]  out_delay_q;
  logic        window_q;
  logic [7:0]  window_count_q;
  logic [11:0] cycle_q;

  // Frame requests
  logic        epoch_req_q;
  logic        stats_req_q;
  logic        status_req_q;

  // Number and swap that the next pulse gives
  logic [15:0] next_number;
  logic        next_loaded;
  logic [15:0] record_ahead;
  logic        record_due;
  logic        record_late;
  logic        holds_set;
  logic        take;
  logic        counted;

  // Keep the number plus one in a register, off the path of the swap decision
  logic [15:0] number_up_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      number_up_q <= 16'd1;
    end else begin
      number_up_q <= number_q + 16'd1;
    end
  end

  assign next_number = (heard_q && !strap_master) ? heard_aux_q :
                       (loaded_q || strap_master) ? number_up_q : 16'd0;
  assign next_loaded = strap_master || loaded_q || heard_q;
  assign counted = next_number == number_up_q;

  assign record_ahead = record_epoch_q - next_number;
  assign record_due = record_q && record_epoch_q == next_number;
  assign record_late = record_q && record_ahead[15];
  assign holds_set = (pending_q == record_set_q && mask_q == 8'hFF) || coef_source;
  assign take = record_due && loaded_q && holds_set;

  // Deliveries, of which a frame ending in the last cycle of an epoch is not used
  logic dlv_end;
  logic epoch_dlv;
  logic coef_dlv;

  assign dlv_end = rx_dlv_valid && rx_dlv_last && !pulse;
  assign epoch_dlv = dlv_end && rx_dlv_type == EPOCH;
  assign coef_dlv = dlv_end && rx_dlv_type == COEF && !coef_source;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_q <= 1'b0;
      epoch_in_q <= 1'b0;
      swap_q <= 1'b0;
    end else begin
      ref_q <= ref_pulse;
      epoch_in_q <= pulse;
      swap_q <= pulse && take;
    end
  end

  // Load the number, use the commit record and close the epoch at each pulse
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      number_q <= '0;
      loaded_q <= 1'b0;
      heard_q <= 1'b0;
      heard_aux_q <= '0;
      master_q <= '0;
      record_q <= 1'b0;
      record_set_q <= '0;
      record_epoch_q <= '0;
      running_q <= '0;
      swapped_last_q <= 1'b0;
      started_loaded_q <= 1'b0;
      swapped_start_q <= 1'b0;
      usable_q <= 1'b0;
      one_set_q <= 1'b0;
      closed_epoch_q <= '0;
      closed_set_q <= '0;
    end else if (pulse) begin
      number_q <= next_number;
      loaded_q <= next_loaded;
      heard_q <= 1'b0;
      if (record_due || record_late) begin
        record_q <= 1'b0;
      end
      if (record_due) begin
        swapped_last_q <= take;
      end
      if (take) begin
        running_q <= record_set_q;
      end
      usable_q <= started_loaded_q && counted;
      one_set_q <= !swapped_start_q;
      closed_epoch_q <= number_q;
      closed_set_q <= running_q;
      started_loaded_q <= loaded_q;
      swapped_start_q <= take;
    end else if (epoch_dlv) begin
      heard_q <= 1'b1;
      heard_aux_q <= rx_dlv_aux;
      master_q <= rx_dlv_src;
      record_q <= rx_dlv_data[31];
      record_set_q <= rx_dlv_data[23:16];
      record_epoch_q <= rx_dlv_data[15:0];
    end
  end

  // Strobes along the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_delay_q <= '0;
      window_q <= 1'b0;
      window_count_q <= '0;
    end else begin
      out_delay_q <= {out_delay_q[2:0], epoch_in_q};
      if (out_delay_q[2]) begin
        window_q <= 1'b1;
        window_count_q <= '0;
      end else if (window_q) begin
        window_q <= window_count_q != 8'd255;
        window_count_q <= window_count_q + 8'd1;
      end
    end
  end

  // Count the cycles of the epoch and request the frames of the schedule
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_q <= 12'hFFF;
      epoch_req_q <= 1'b0;
      stats_req_q <= 1'b0;
      status_req_q <= 1'b0;
    end else begin
      if (pulse) begin
        cycle_q <= '0;
      end else if (cycle_q != 12'hFFF) begin
        cycle_q <= cycle_q + 12'd1;
      end
      epoch_req_q <= cycle_q == T_EPOCH - 12'd1 && strap_master && loaded_q;
      stats_req_q <= cycle_q == T_STATS - 12'd1 && usable_q;
      status_req_q <= cycle_q == T_STATUS - 12'd1 && loaded_q;
    end
  end

  // Take the solver's commit into the EPOCH frame while its swap epoch is ahead
  logic [15:0] commit_ahead;
  logic        commit_open;
  logic [31:0] commit_word;

  assign commit_ahead = sol_commit_epoch - number_q - 16'd1;
  assign commit_open = sol_commit_valid && !commit_ahead[15];
  assign commit_word = commit_open ? {1'b1, 7'd0, sol_commit_set, sol_commit_epoch} : 32'd0;

  gated_register #(.WIDTH(48)) u_epoch_frame (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (cycle_q == T_EPOCH - 12'd1),
    .d       ({number_q + 16'd1, commit_word}),
    .q       ({epoch_aux, epoch_word})
  );

  // Follow the pending set from the COEF frames for this die
  // A frame is judged against coef_source once, in its delivery cycle. The lane load follows that
  // decision a cycle later and is not gated again, so the lane and the pending set agree.
  logic coef_load_q;
  logic [2:0] coef_lane_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= '0;
      mask_q <= '0;
      coef_load_q <= 1'b0;
      coef_lane_q <= '0;
    end else begin
      coef_load_q <= coef_dlv;
      if (coef_dlv) begin
        coef_lane_q <= rx_dlv_lane[2:0];
      end
      if (coef_source) begin
        mask_q <= '0;
      end else if (coef_dlv && rx_dlv_aux[7:0] != pending_q) begin
        pending_q <= rx_dlv_aux[7:0];
        mask_q <= 8'(1) << rx_dlv_lane[2:0];
      end else if (coef_dlv) begin
        mask_q <= mask_q | (8'(1) << rx_dlv_lane[2:0]);
      end
    end
  end

  // Stage the taps and offset of a COEF frame, two taps a word
  logic [9*14-1:0] stage_taps;
  logic [11:0]     stage_offset;

  for (genvar w = 0; w < 5; w++) begin : g_stage
    localparam int LOW = 2 * w;
    localparam int COUNT = (w == 4) ? 1 : 2;

    logic stage_load;

    assign stage_load = rx_dlv_valid && rx_dlv_type == COEF && rx_dlv_index == 5'(w);

    for (genvar j = 0; j < COUNT; j++) begin : g_tap
      if (LOW + j < TAPS) begin : g_used
        gated_register #(.WIDTH(14)) u_tap (
          .clk     (clk),
          .rst_n   (rst_n),
          .scan_en (scan_en),
          .enable  (stage_load),
          .d       (rx_dlv_data[16*j +: 14]),
          .q       (stage_taps[14*(LOW+j) +: 14])
        );
      end else begin : g_unused
        assign stage_taps[14*(LOW+j) +: 14] = '0;
      end
    end

    if (w == 4) begin : g_offset
      gated_register #(.WIDTH(12)) u_offset (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (stage_load),
        .d       (rx_dlv_data[27:16]),
        .q       (stage_offset)
      );
    end
  end

  // Outputs
  assign epoch_number = number_q;
  assign epoch_loaded = loaded_q;
  assign epoch_in = epoch_in_q;
  assign capture = epoch_in_q;
  assign swap = swap_q;
  assign epoch_out = out_delay_q[3];
  assign window_out = window_q;

  assign coef_load = coef_load_q;
  assign coef_lane = coef_lane_q;
  assign coef_taps = stage_taps[TAPS*14-1:0];
  assign coef_offset = stage_offset;

  assign running_set = running_q;
  assign pending_set = pending_q;
  assign held_mask = mask_q;
  assign swapped_last = swapped_last_q;
  assign stats_usable = usable_q;
  assign epoch_one_set = one_set_q;
  assign master_die = strap_master ? strap_die : master_q;

  assign epoch_req = epoch_req_q;
  assign stats_req = stats_req_q;
  assign stats_epoch = closed_epoch_q;
  assign stats_aux = {7'd0, one_set_q, closed_set_q};
  assign status_req = status_req_q;
  assign status_aux = {8'd0, running_q};
  assign status_word = {loaded_q, swapped_last_q, 6'd0, pending_q, 8'd0, mask_q};

endmodule
