// Solver distribution and commit

module lms_dist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [15:0]  epoch_number,
  input  logic         epoch_in,
  input  logic         epoch_loaded,

  input  logic         rx_dlv_valid,
  input  logic [3:0]   rx_dlv_type,
  input  logic [1:0]   rx_dlv_src,
  input  logic [15:0]  rx_dlv_epoch,
  input  logic [15:0]  rx_dlv_aux,
  input  logic [31:0]  rx_dlv_data,
  input  logic         rx_dlv_last,

  input  logic         formed,
  output logic         idle,
  output logic         repeat_request,
  output logic [7:0]   committed_set,
  output logic         next_slot,

  output logic         ram_read,
  output logic [7:0]   ram_addr,
  input  logic         ram_grant,
  input  logic [63:0]  ram_q,

  output logic         sol_coef_req,
  output logic [1:0]   sol_coef_dst,
  output logic [2:0]   sol_coef_lane,
  output logic [7:0]   sol_coef_set,
  output logic [159:0] sol_coef_payload,
  input  logic         sol_coef_ack,

  output logic         sol_commit_valid,
  output logic [7:0]   sol_commit_set,
  output logic [15:0]  sol_commit_epoch
);

  localparam logic [3:0] TYPE_EPOCH  = 4'd1;
  localparam logic [3:0] TYPE_STATUS = 4'd5;

  localparam logic [1:0] IDLE   = 2'd0;
  localparam logic [1:0] DIST   = 2'd1;
  localparam logic [1:0] COMMIT = 2'd2;

  // Cycle of the epoch, t = 0 at epoch_in
  logic [11:0] cycle_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_q <= '0;
    end else if (epoch_in) begin
      cycle_q <= 12'd1;
    end else if (cycle_q != 12'hFFF) begin
      cycle_q <= cycle_q + 12'd1;
    end
  end

  // STATUS frames of this epoch, one record per die
  logic       status_frame;
  logic [3:0] seen;
  logic [3:0] loaded;
  logic [7:0] running [4];
  logic [7:0] pending [4];
  logic [7:0] held [4];

  assign status_frame = rx_dlv_valid & rx_dlv_last & (rx_dlv_type == TYPE_STATUS)
                      & (rx_dlv_epoch == epoch_number);

  for (genvar d = 0; d < 4; d++) begin : g_status
    logic       take;
    logic       status_clk;
    logic       seen_q;
    logic       loaded_q;
    logic [7:0] running_q;
    logic [7:0] pending_q;
    logic [7:0] held_q;

    assign take = status_frame & (rx_dlv_src == 2'(d));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        seen_q <= 1'b0;
      end else if (epoch_in) begin
        seen_q <= 1'b0;
      end else if (take) begin
        seen_q <= 1'b1;
      end
    end

    clock_gate u_gate_status (
      .clk         (clk),
      .enable      (take),
      .test_enable (scan_en),
      .gclk        (status_clk)
    );

    always_ff @(posedge status_clk or negedge rst_n) begin
      if (!rst_n) begin
        loaded_q  <= 1'b0;
        running_q <= '0;
        pending_q <= '0;
        held_q    <= '0;
      end else begin
        loaded_q  <= rx_dlv_data[31];
        running_q <= rx_dlv_aux[7:0];
        pending_q <= rx_dlv_data[23:16];
        held_q    <= rx_dlv_data[7:0];
      end
    end

    assign seen[d]    = seen_q;
    assign loaded[d]  = loaded_q;
    assign running[d] = running_q;
    assign pending[d] = pending_q;
    assign held[d]    = held_q;
  end

  // Judge the STATUS frames of the epoch that ends
  logic [1:0]  phase_q;
  logic [7:0]  set_q;
  logic        slot_q;
  logic [15:0] swap_epoch_q;
  logic        confirmed_q;
  logic [31:0] need_q;
  logic [31:0] resend;
  logic [3:0]  holds_set;
  logic [3:0]  behind;
  logic        all_hold;
  logic        any_behind;

  for (genvar d = 0; d < 4; d++) begin : g_judge
    assign holds_set[d]      = seen[d] & loaded[d] & (pending[d] == set_q) & (held[d] == 8'hFF);
    assign behind[d]         = seen[d] & loaded[d] & (running[d] != committed_set);
    assign resend[8*d +: 8]  = ~seen[d] ? 8'h00 : (pending[d] != set_q) ? 8'hFF : ~held[d];
  end

  assign all_hold   = &holds_set;
  assign any_behind = |behind;

  // The commit comes back round the ring in an EPOCH frame
  logic commit_returned;

  assign commit_returned = rx_dlv_valid & rx_dlv_last & (rx_dlv_type == TYPE_EPOCH)
                         & (rx_dlv_data == {1'b1, 7'd0, set_q, swap_epoch_q});

  // COEF frame in the link's hands
  logic        sent;
  logic [4:0]  current_q;

  assign sent = sol_coef_req & sol_coef_ack;

  // One set pending, committed four epochs ahead, postponed until a commit returns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q          <= IDLE;
      set_q            <= '0;
      slot_q           <= 1'b0;
      committed_set    <= '0;
      swap_epoch_q     <= '0;
      confirmed_q      <= 1'b0;
      repeat_request   <= 1'b0;
      need_q           <= '0;
      sol_commit_valid <= 1'b0;
    end else begin
      if (sent) begin
        need_q[current_q] <= 1'b0;
      end
      case (phase_q)
        IDLE: begin
          if (formed) begin
            phase_q        <= DIST;
            set_q          <= (set_q == 8'hFF) ? 8'h01 : set_q + 8'h01;
            need_q         <= '1;
            repeat_request <= 1'b0;
          end else if (epoch_in && any_behind) begin
            repeat_request <= 1'b1;
          end
        end
        DIST: begin
          if (epoch_in && all_hold) begin
            phase_q          <= COMMIT;
            committed_set    <= set_q;
            swap_epoch_q     <= epoch_number + 16'd4;
            confirmed_q      <= 1'b0;
            need_q           <= '0;
            sol_commit_valid <= 1'b1;
          end else if (epoch_in) begin
            need_q <= (sent ? need_q & ~(32'd1 << current_q) : need_q) | resend;
          end
        end
        default: begin
          if (epoch_in && confirmed_q && epoch_number == swap_epoch_q) begin
            phase_q          <= IDLE;
            slot_q           <= ~slot_q;
            sol_commit_valid <= 1'b0;
          end else if (epoch_in && !confirmed_q) begin
            swap_epoch_q <= epoch_number + 16'd4;
          end else if (commit_returned) begin
            confirmed_q <= 1'b1;
          end
        end
      endcase
    end
  end

  assign idle             = phase_q == IDLE;
  assign next_slot        = ~slot_q;
  assign sol_commit_set   = set_q;
  assign sol_commit_epoch = swap_epoch_q;

  // Requests start after t = 16 and rise by t = 2560; a frame that the link was sending at
  // the pulse is finished by t = 72 (8 words and 64 cycles of stall), so its payload is held
  // until its acknowledge or t = 128
  localparam logic [11:0] SEND_FIRST = 12'd17;
  localparam logic [11:0] SEND_LAST  = 12'd2559;
  localparam logic [11:0] HOLD_LAST  = 12'd128;

  logic window_open;

  assign window_open = epoch_loaded & (phase_q == DIST) & (cycle_q >= SEND_FIRST)
                     & (cycle_q <= SEND_LAST) & ~epoch_in;

  // Prefetch the lowest lane still needed, other than the one being sent
  logic [31:0] candidates;
  logic [4:0]  first_need;
  logic        fetching_q;
  logic        next_valid_q;
  logic [4:0]  next_q;
  logic [1:0]  row_q;
  logic [2:0]  capture_q;
  logic [1:0]  capture_row_q [3];
  logic        fetch;

  assign candidates = need_q & ~(sol_coef_req ? 32'd1 << current_q : 32'd0);

  always_comb begin
    first_need = '0;
    for (int i = 31; i >= 0; i--) begin
      if (candidates[i]) begin
        first_need = 5'(i);
      end
    end
  end

  assign fetch    = window_open & ~fetching_q & ~next_valid_q & (|candidates);
  assign ram_read = fetching_q & (row_q != 2'd3);
  assign ram_addr = (slot_q ? 8'd0 : 8'd96) + 8'(next_q[4:3]) * 8'd24
                  + 8'(next_q[2:0]) * 8'd3 + 8'(row_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetching_q       <= 1'b0;
      next_q           <= '0;
      row_q            <= '0;
      capture_q        <= '0;
      capture_row_q[0] <= '0;
      capture_row_q[1] <= '0;
      capture_row_q[2] <= '0;
    end else begin
      capture_q        <= {capture_q[1:0], ram_read & ram_grant};
      capture_row_q[0] <= row_q;
      capture_row_q[1] <= capture_row_q[0];
      capture_row_q[2] <= capture_row_q[1];
      if (epoch_in) begin
        fetching_q <= 1'b0;
      end else if (fetch) begin
        fetching_q <= 1'b1;
        next_q     <= first_need;
        row_q      <= '0;
      end else if (ram_read && ram_grant) begin
        row_q <= row_q + 2'd1;
      end else if (fetching_q && row_q == 2'd3 && capture_q == 3'b000) begin
        fetching_q <= 1'b0;
      end
    end
  end

  // Rows arrive three cycles after their grants
  logic [159:0] next_payload;

  for (genvar r = 0; r < 3; r++) begin : g_next
    localparam int WIDTH = (r == 2) ? 32 : 64;

    logic             load;
    logic             row_clk;
    logic [WIDTH-1:0] value_q;

    assign load = capture_q[2] & (capture_row_q[2] == 2'(r));

    clock_gate u_gate_row (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gclk        (row_clk)
    );

    always_ff @(posedge row_clk or negedge rst_n) begin
      if (!rst_n) begin
        value_q <= '0;
      end else begin
        value_q <= ram_q[WIDTH-1:0];
      end
    end

    assign next_payload[64*r +: WIDTH] = value_q;
  end

  // Hand the prefetched frame to the link, back to back with the one that it acknowledges
  logic fetched;
  logic withdrawn_q;
  logic promote;

  assign fetched = fetching_q & (row_q == 2'd3) & (capture_q == 3'b000);
  assign promote = next_valid_q & window_open & ~withdrawn_q & (~sol_coef_req | sol_coef_ack);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid_q <= 1'b0;
      withdrawn_q  <= 1'b0;
      sol_coef_req <= 1'b0;
      current_q    <= '0;
    end else begin
      if (epoch_in) begin
        next_valid_q <= 1'b0;
        withdrawn_q  <= sol_coef_req & ~sol_coef_ack;
        sol_coef_req <= 1'b0;
      end else begin
        if (sol_coef_ack || cycle_q == HOLD_LAST) begin
          withdrawn_q <= 1'b0;
        end
        if (promote) begin
          next_valid_q <= 1'b0;
          sol_coef_req <= 1'b1;
          current_q    <= next_q;
        end else begin
          if (fetched) begin
            next_valid_q <= 1'b1;
          end
          if (sol_coef_ack) begin
            sol_coef_req <= 1'b0;
          end
        end
      end
    end
  end

  logic payload_clk;

  clock_gate u_gate_payload (
    .clk         (clk),
    .enable      (promote),
    .test_enable (scan_en),
    .gclk        (payload_clk)
  );

  always_ff @(posedge payload_clk or negedge rst_n) begin
    if (!rst_n) begin
      sol_coef_payload <= '0;
    end else begin
      sol_coef_payload <= next_payload;
    end
  end

  assign sol_coef_dst  = current_q[4:3];
  assign sol_coef_lane = current_q[2:0];
  assign sol_coef_set  = set_q;

endmodule
