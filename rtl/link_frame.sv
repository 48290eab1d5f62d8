// Link frame builder

module link_frame (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic [1:0]    strap_die,
  input  logic [1:0]    master_die,
  input  logic          epoch_in,
  input  logic [15:0]   epoch_number,

  input  logic          epoch_req,
  input  logic [15:0]   epoch_aux,
  input  logic [31:0]   epoch_word,
  input  logic          stats_req,
  input  logic [15:0]   stats_epoch,
  input  logic [15:0]   stats_aux,
  input  logic [2015:0] stats_results,
  input  logic          signs_req,
  input  logic [511:0]  signs_bits,
  input  logic          status_req,
  input  logic [15:0]   status_aux,
  input  logic [31:0]   status_word,
  input  logic          sol_coef_req,
  input  logic [1:0]    sol_coef_dst,
  input  logic [2:0]    sol_coef_lane,
  input  logic [7:0]    sol_coef_set,
  input  logic [159:0]  sol_coef_payload,
  output logic          sol_coef_ack,

  input  logic          tx_taken,
  input  logic          dlv_taken,
  output logic          uses_tx,
  output logic          uses_dlv,

  output logic          tx_push,
  output logic [31:0]   tx_data,
  input  logic          tx_can_push,

  output logic          dlv_header,
  output logic          dlv_word,
  output logic [4:0]    dlv_index,
  output logic          dlv_last,
  output logic [31:0]   dlv_data,
  output logic [3:0]    frame_type,
  output logic [1:0]    frame_src,
  output logic [3:0]    frame_lane,
  output logic [15:0]   frame_epoch,
  output logic [15:0]   frame_aux
);

  localparam logic [3:0] EPOCH = 4'd1;
  localparam logic [3:0] STATS = 4'd2;
  localparam logic [3:0] COEF = 4'd3;
  localparam logic [3:0] SIGNS = 4'd4;
  localparam logic [3:0] STATUS = 4'd5;

  logic         epoch_pend_q;
  logic         stats_pend_q;
  logic [3:0]   stats_lane_q;
  logic         signs_pend_q;
  logic         status_pend_q;

  logic         active_q;
  logic         local_q;
  logic [3:0]   kind_q;
  logic [1:0]   dst_q;
  logic [3:0]   lane_q;
  logic [4:0]   index_q;
  logic [4:0]   last_q;
  logic [15:0]  crc_q;
  logic         held_q;
  logic [31:0]  sent_q;

  logic [3:0]   sel_kind;
  logic [1:0]   sel_dst;
  logic [3:0]   sel_lane;
  logic         sel_local;
  logic [4:0]   sel_last;
  logic         start;
  logic         step;
  logic [4:0]   payload_index;
  logic [223:0] stats_lane_words;
  logic [31:0]  stats_word;
  logic [31:0]  signs_word;
  logic [31:0]  coef_word;
  logic [31:0]  payload;
  logic [31:0]  word;
  logic [15:0]  crc_next;

  // Choose the next own frame by priority
  always_comb begin
    sel_kind = 4'd0;
    sel_dst = master_die;
    sel_lane = 4'd0;
    sel_last = 5'd3;
    if (epoch_pend_q) begin
      sel_kind = EPOCH;
      sel_dst = strap_die;
    end else if (status_pend_q) begin
      sel_kind = STATUS;
    end else if (signs_pend_q) begin
      sel_kind = SIGNS;
      sel_dst = strap_die + 2'd1;
      sel_lane = (strap_die == 2'd3) ? 4'd7 : 4'd0;
      sel_last = 5'd18;
    end else if (stats_pend_q) begin
      sel_kind = STATS;
      sel_lane = stats_lane_q;
      sel_last = 5'd9;
    end else if (sol_coef_req) begin
      sel_kind = COEF;
      sel_dst = sol_coef_dst;
      sel_lane = {1'b0, sol_coef_lane};
      sel_last = 5'd7;
    end
  end

  // Deliver a frame for this die locally, never on the wire
  assign sel_local = sel_kind != EPOCH && sel_kind != SIGNS && sel_dst == strap_die;
  assign start = !active_q && sel_kind != 4'd0 && !epoch_in && !(sel_local ? dlv_taken : tx_taken);
  assign step = active_q && (local_q || tx_can_push);

  // Hold the requests of this epoch until their frames start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_pend_q <= 1'b0;
      stats_pend_q <= 1'b0;
      stats_lane_q <= '0;
      signs_pend_q <= 1'b0;
      status_pend_q <= 1'b0;
    end else if (epoch_in) begin
      epoch_pend_q <= 1'b0;
      stats_pend_q <= 1'b0;
      signs_pend_q <= 1'b0;
      status_pend_q <= 1'b0;
    end else begin
      epoch_pend_q <= epoch_req || (epoch_pend_q && !(start && sel_kind == EPOCH));
      status_pend_q <= status_req || (status_pend_q && !(start && sel_kind == STATUS));
      signs_pend_q <= signs_req || (signs_pend_q && !(start && sel_kind == SIGNS));
      if (stats_req) begin
        stats_pend_q <= 1'b1;
        stats_lane_q <= '0;
      end else if (start && sel_kind == STATS) begin
        stats_pend_q <= stats_lane_q != 4'd8;
        stats_lane_q <= stats_lane_q + 4'd1;
      end
    end
  end

  // Send the frame word by word, a local frame from its epoch word without the CRC
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      local_q <= 1'b0;
      kind_q <= '0;
      dst_q <= '0;
      lane_q <= '0;
      index_q <= '0;
      last_q <= '0;
      crc_q <= 16'hFFFF;
      held_q <= 1'b0;
    end else begin
      if (start) begin
        active_q <= 1'b1;
        local_q <= sel_local;
        kind_q <= sel_kind;
        dst_q <= sel_dst;
        lane_q <= sel_lane;
        index_q <= sel_local ? 5'd1 : 5'd0;
        last_q <= sel_local ? sel_last - 5'd1 : sel_last;
        crc_q <= 16'hFFFF;
        held_q <= 1'b0;
      end else if (epoch_in && local_q) begin
        active_q <= 1'b0;
      end else if (step && index_q == last_q) begin
        active_q <= 1'b0;
      end else if (step) begin
        index_q <= index_q + 5'd1;
        held_q <= 1'b1;
        if (held_q) begin
          crc_q <= crc_next;
        end
      end
    end
  end

  // Select the payload word
  // Each select names only the lanes and words that exist, and gives zero past them: the header
  // words count as payload words 30 and 31, a local SIGNS frame's last word as word 16, and lane_q
  // reaches 15 where the statistics hold 9 lanes.
  assign payload_index = index_q - 5'd2;

  always_comb begin
    stats_lane_words = '0;
    for (int lane = 0; lane < 9; lane++) begin
      if (lane_q == 4'(lane)) stats_lane_words = stats_results[lane * 224 +: 224];
    end
  end

  always_comb begin
    stats_word = '0;
    signs_word = '0;
    coef_word = '0;
    for (int index = 0; index < 16; index++) begin
      if (payload_index == 5'(index)) begin
        signs_word = signs_bits[index * 32 +: 32];
        if (index < 7) stats_word = stats_lane_words[index * 32 +: 32];
        if (index < 5) coef_word = sol_coef_payload[index * 32 +: 32];
      end
    end
  end

  always_comb begin
    case (kind_q)
      EPOCH: payload = epoch_word;
      STATS: payload = stats_word;
      SIGNS: payload = signs_word;
      COEF: payload = coef_word;
      default: payload = status_word;
    endcase
  end

  always_comb begin
    case (kind_q)
      EPOCH: frame_aux = epoch_aux;
      STATS: frame_aux = stats_aux;
      SIGNS: frame_aux = 16'd0;
      COEF: frame_aux = {8'd0, sol_coef_set};
      default: frame_aux = status_aux;
    endcase
  end

  assign frame_epoch = (kind_q == STATS) ? stats_epoch : epoch_number;
  assign frame_type = kind_q;
  assign frame_src = strap_die;
  assign frame_lane = lane_q;

  always_comb begin
    if (index_q == 5'd0) begin
      word = {16'hC5A3, kind_q, strap_die, dst_q, lane_q, 4'd0};
    end else if (index_q == 5'd1) begin
      word = {frame_epoch, frame_aux};
    end else if (index_q == last_q && !local_q) begin
      word = {16'd0, crc_next};
    end else begin
      word = payload;
    end
  end

  // Add each word to the CRC a cycle after it was sent, off the path of the word select
  gated_register #(.WIDTH(32)) u_sent (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (step),
    .d       (word),
    .q       (sent_q)
  );

  crc16 u_crc (
    .crc_in  (crc_q),
    .data    (sent_q),
    .crc_out (crc_next)
  );

  assign uses_tx = active_q && !local_q;
  assign uses_dlv = active_q && local_q;

  assign tx_push = step && !local_q;
  assign tx_data = word;

  assign dlv_header = step && local_q && index_q == 5'd1;
  assign dlv_word = step && local_q && index_q != 5'd1;
  assign dlv_index = payload_index;
  assign dlv_last = index_q == last_q;
  assign dlv_data = payload;

  // A local frame cut at the pulse is not acknowledged, so the solver sends it again
  assign sol_coef_ack = step && index_q == last_q && kind_q == COEF && !(local_q && epoch_in);

endmodule
