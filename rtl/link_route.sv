// Link frame router

module link_route (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [1:0]  strap_die,
  input  logic        epoch_in,

  input  logic [31:0] head,
  input  logic [4:0]  readable,
  output logic        rd_en,

  input  logic        tx_taken,
  input  logic        dlv_taken,
  output logic        uses_tx,
  output logic        uses_dlv,
  output logic        start_tx,
  output logic        start_dlv,

  output logic        tx_push,
  input  logic        tx_can_push,

  output logic        dlv_header,
  output logic        dlv_epoch,
  output logic        dlv_word,
  output logic [4:0]  dlv_index,
  output logic        dlv_last,
  output logic        frame_end
);

  logic       active_q;
  logic       fwd_q;
  logic       dlv_q;
  logic [4:0] index_q;
  logic [4:0] last_q;
  logic [4:0] drop_q;

  logic [3:0] kind;
  logic [1:0] src;
  logic [1:0] dst;
  logic [4:0] last_index;
  logic       to_die;
  logic       want_fwd;
  logic       want_dlv;
  logic       ready;
  logic       start;
  logic       step;
  logic [4:0] remaining;

  // Decode the frame at the head of the FIFO
  assign kind = head[15:12];
  assign src = head[11:10];
  assign dst = head[9:8];

  always_comb begin
    case (kind)
      4'd2: last_index = 5'd9;
      4'd3: last_index = 5'd7;
      4'd4: last_index = 5'd18;
      default: last_index = 5'd3;
    endcase
  end

  // Deliver frames for this die and EPOCH frames, forward the rest, drop a frame back at its source
  assign to_die = dst == strap_die;
  assign want_dlv = to_die || kind == 4'd1;
  assign want_fwd = !to_die && (kind == 4'd1 || src != strap_die);

  // Start a frame only when every resource it needs is free, never at the pulse
  assign ready = !active_q && readable != 5'd0 && drop_q == 5'd0 && !epoch_in;
  assign start = ready && !(want_fwd && tx_taken) && !(want_dlv && dlv_taken);
  assign step = active_q && (!fwd_q || tx_can_push);

  assign start_tx = start && want_fwd;
  assign start_dlv = start && want_dlv;

  // Count the words of the current frame that are still in the FIFO
  assign remaining = last_q - index_q + 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      fwd_q <= 1'b0;
      dlv_q <= 1'b0;
      index_q <= '0;
      last_q <= '0;
      drop_q <= '0;
    end else begin
      if (start) begin
        active_q <= 1'b1;
        fwd_q <= want_fwd;
        dlv_q <= want_dlv;
        index_q <= '0;
        last_q <= last_index;
      end else if (step && index_q == last_q) begin
        active_q <= 1'b0;
        fwd_q <= 1'b0;
        dlv_q <= 1'b0;
      end else if (step) begin
        index_q <= index_q + 5'd1;
      end

      // Drop at the pulse every kept frame that has not started to leave
      if (epoch_in) begin
        drop_q <= readable - (active_q ? remaining : 5'd0) - {4'd0, drop_q != 5'd0 && !active_q};
      end else if (drop_q != 5'd0 && !active_q) begin
        drop_q <= drop_q - 5'd1;
      end
    end
  end

  assign rd_en = step || (drop_q != 5'd0 && !active_q);
  assign uses_tx = fwd_q;
  assign uses_dlv = dlv_q;

  assign tx_push = step && fwd_q;
  assign dlv_header = step && dlv_q && index_q == 5'd0;
  assign dlv_epoch = step && dlv_q && index_q == 5'd1;
  assign dlv_word = step && dlv_q && index_q >= 5'd2 && index_q != last_q;
  assign dlv_index = index_q - 5'd2;
  assign dlv_last = index_q == last_q - 5'd1;
  assign frame_end = step && index_q == last_q;

endmodule
