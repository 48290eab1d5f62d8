// Link receiver

module link_rx #(
  parameter int DEPTH = 20
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [31:0] lnk_rx_data,
  input  logic        lnk_rx_valid,
  output logic        lnk_rx_ready,

  input  logic        epoch_in,
  input  logic [4:0]  fifo_used,

  output logic        wr_en,
  output logic [31:0] wr_data,
  output logic        commit,
  output logic        abort,

  output logic [15:0] crc_errors,
  output logic [15:0] resyncs
);

  logic [31:0] word_q;
  logic        word_valid_q;
  logic        ready_q;
  logic        accept;

  logic        in_frame_q;
  logic        hunting_q;
  logic        stale_q;
  logic [4:0]  index_q;
  logic [4:0]  last_q;
  logic [15:0] crc_q;
  logic [15:0] crc_errors_q;
  logic [15:0] resyncs_q;

  logic [3:0]  kind;
  logic [3:0]  lane;
  logic        lane_ok;
  logic        is_header;
  logic [4:0]  last_index;
  logic [15:0] crc_seed;
  logic [15:0] crc_next;
  logic        at_crc;
  logic        crc_good;
  logic        crc_bad;
  logic        header_bad;

  // Capture the port, with ready from a register
  assign accept = lnk_rx_valid && ready_q;

  gated_register #(.WIDTH(32)) u_word (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (accept),
    .d       (lnk_rx_data),
    .q       (word_q)
  );

  // Leave room for the word in the port register and one more in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      word_valid_q <= accept;
      ready_q <= fifo_used + {4'd0, word_valid_q} < 5'(DEPTH - 1);
    end
  end

  // Check a word as the start of a frame
  assign kind = word_q[15:12];
  assign lane = word_q[7:4];

  always_comb begin
    lane_ok = 1'b0;
    last_index = 5'd0;
    case (kind)
      4'd1: begin
        lane_ok = lane == 4'd0;
        last_index = 5'd3;
      end
      4'd2: begin
        lane_ok = lane <= 4'd8;
        last_index = 5'd9;
      end
      4'd3: begin
        lane_ok = lane <= 4'd7;
        last_index = 5'd7;
      end
      4'd4: begin
        lane_ok = lane == 4'd0 || lane == 4'd7;
        last_index = 5'd18;
      end
      4'd5: begin
        lane_ok = lane == 4'd0;
        last_index = 5'd3;
      end
      default: begin
        lane_ok = 1'b0;
        last_index = 5'd0;
      end
    endcase
  end

  assign is_header = word_q[31:16] == 16'hC5A3 && word_q[3:0] == 4'd0 && lane_ok;

  // Accumulate the CRC over every word before the CRC word
  assign crc_seed = in_frame_q ? crc_q : 16'hFFFF;

  crc16 u_crc (
    .crc_in  (crc_seed),
    .data    (word_q),
    .crc_out (crc_next)
  );

  assign at_crc = in_frame_q && index_q == last_q;
  assign crc_good = word_q == {16'd0, crc_q};
  assign crc_bad = word_valid_q && at_crc && !crc_good;
  assign header_bad = word_valid_q && !in_frame_q && !is_header && !hunting_q;

  // Keep a frame only if it is good and lies wholly within one epoch
  assign wr_en = word_valid_q && (in_frame_q || is_header);
  assign wr_data = word_q;
  assign commit = word_valid_q && at_crc && crc_good && !stale_q && !epoch_in;
  assign abort = word_valid_q && at_crc && !commit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame_q <= 1'b0;
      hunting_q <= 1'b1;
      stale_q <= 1'b0;
      index_q <= '0;
      last_q <= '0;
      crc_q <= 16'hFFFF;
    end else begin
      if (word_valid_q && !in_frame_q) begin
        in_frame_q <= is_header;
        hunting_q <= hunting_q || !is_header;
        stale_q <= epoch_in;
        index_q <= 5'd1;
        last_q <= last_index;
        crc_q <= crc_next;
      end else if (word_valid_q && at_crc) begin
        in_frame_q <= 1'b0;
        hunting_q <= !crc_good;
      end else if (word_valid_q) begin
        stale_q <= stale_q || epoch_in;
        index_q <= index_q + 5'd1;
        crc_q <= crc_next;
      end else begin
        stale_q <= stale_q || epoch_in;
      end
    end
  end

  // Count bad frames, and those after which the receiver hunts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_errors_q <= '0;
      resyncs_q <= '0;
    end else begin
      crc_errors_q <= crc_errors_q + {15'd0, (crc_bad || header_bad) && !(&crc_errors_q)};
      resyncs_q <= resyncs_q + {15'd0, (crc_bad || header_bad) && !hunting_q && !(&resyncs_q)};
    end
  end

  assign lnk_rx_ready = ready_q;
  assign crc_errors = crc_errors_q;
  assign resyncs = resyncs_q;

endmodule
