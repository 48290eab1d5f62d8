// Boundary sign correlator

module sign_corr (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         lane0_sign,
  input  logic         lane0_valid,
  input  logic         lane7_sign,
  input  logic         lane7_valid,
  input  logic         window_out,
  input  logic         epoch_out,
  input  logic [15:0]  epoch_number,
  input  logic [1:0]   strap_die,

  input  logic         rx_dlv_valid,
  input  logic [3:0]   rx_dlv_type,
  input  logic [15:0]  rx_dlv_epoch,
  input  logic [4:0]   rx_dlv_index,
  input  logic [31:0]  rx_dlv_data,
  input  logic         rx_dlv_last,

  output logic [47:0]  lag0,
  output logic [47:0]  lag1,
  output logic [8:0]   count,
  output logic         incomplete,
  output logic [511:0] tx_bits,
  output logic         tx_ready
);

  localparam logic [3:0] SIGNS = 4'd4;

  // Windows of own signs, shifted in at the top so that bit i is window frame i
  logic [511:0] own_q;
  logic [511:0] send_q;
  logic         send_sign;
  logic         send_valid;

  assign send_sign = (strap_die == 2'd3) ? lane7_sign : lane0_sign;
  assign send_valid = (strap_die == 2'd3) ? lane7_valid : lane0_valid;

  gated_register #(.WIDTH(512)) u_own (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (window_out),
    .d       ({lane0_valid, own_q[511:257], lane0_sign, own_q[255:1]}),
    .q       (own_q)
  );

  gated_register #(.WIDTH(512)) u_send (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (window_out),
    .d       ({send_valid, send_q[511:257], send_sign, send_q[255:1]}),
    .q       (send_q)
  );

  // Offer the window to the link when it ends
  logic window_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_q <= 1'b0;
    end else begin
      window_q <= window_out;
    end
  end

  assign tx_ready = window_q && !window_out;
  assign tx_bits = send_q;

  // Accept a SIGNS frame of this epoch and keep its sign words
  logic        signs_word;
  logic        frame_ok_q;
  logic        use_word;
  logic [31:0] rx_sign_q [8];

  assign signs_word = rx_dlv_valid && rx_dlv_type == SIGNS;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_ok_q <= 1'b0;
    end else if (signs_word && rx_dlv_index == 5'd0) begin
      frame_ok_q <= rx_dlv_epoch == epoch_number;
    end
  end

  assign use_word = signs_word && (rx_dlv_index == 5'd0 ? rx_dlv_epoch == epoch_number : frame_ok_q);

  for (genvar w = 0; w < 8; w++) begin : g_rx_sign
    gated_register #(.WIDTH(32)) u_word (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (use_word && rx_dlv_index == 5'(w)),
      .d       (rx_dlv_data),
      .q       (rx_sign_q[w])
    );
  end

  // Pair each valid word with the own window and the stored signs
  logic [2:0]  word_index;
  logic        pair_word;
  logic [31:0] own_sign;
  logic [31:0] own_valid;
  logic [31:0] rx_sign;
  logic [31:0] rx_valid;
  logic        prev_sign;
  logic        prev_valid_q;
  logic [31:0] both0;
  logic [31:0] agree0;
  logic [31:0] both1;
  logic [31:0] agree1;
  logic [31:0] lag_sign;
  logic [31:0] lag_valid;

  assign word_index = rx_dlv_index[2:0];
  assign pair_word = use_word && rx_dlv_index[4:3] == 2'd1;
  assign own_sign = own_q[32 * word_index +: 32];
  assign own_valid = own_q[256 + 32 * word_index +: 32];
  assign rx_sign = rx_sign_q[word_index];
  assign rx_valid = rx_dlv_data;
  assign prev_sign = (word_index == 3'd0) ? 1'b0 : rx_sign_q[word_index - 3'd1][31];

  assign lag_sign = {rx_sign[30:0], prev_sign};
  assign lag_valid = {rx_valid[30:0], prev_valid_q && word_index != 3'd0};

  assign both0 = own_valid & rx_valid;
  assign agree0 = both0 & ~(own_sign ^ rx_sign);
  assign both1 = own_valid & lag_valid;
  assign agree1 = both1 & ~(own_sign ^ lag_sign);

  // Count the set bits of a word
  function automatic logic [5:0] ones(input logic [31:0] bits);
    logic [5:0] total;
    total = '0;
    for (int b = 0; b < 32; b++) begin
      total = total + {5'd0, bits[b]};
    end
    return total;
  endfunction

  logic       part_valid_q;
  logic       part_last_q;
  logic [5:0] both0_q;
  logic [5:0] agree0_q;
  logic [5:0] both1_q;
  logic [5:0] agree1_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_valid_q <= 1'b0;
      part_valid_q <= 1'b0;
      part_last_q <= 1'b0;
      both0_q <= '0;
      agree0_q <= '0;
      both1_q <= '0;
      agree1_q <= '0;
    end else begin
      part_valid_q <= pair_word;
      part_last_q <= pair_word && rx_dlv_last;
      if (pair_word) begin
        prev_valid_q <= rx_valid[31];
        both0_q <= ones(both0);
        agree0_q <= ones(agree0);
        both1_q <= ones(both1);
        agree1_q <= ones(agree1);
      end
    end
  end

  // Accumulate the frame, each agreement +1 and each difference -1
  logic       clear;
  logic [9:0] lag0_acc_q;
  logic [9:0] lag1_acc_q;
  logic [8:0] count_acc_q;
  logic       done_q;

  assign clear = use_word && rx_dlv_index == 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag0_acc_q <= '0;
      lag1_acc_q <= '0;
      count_acc_q <= '0;
      done_q <= 1'b0;
    end else if (clear) begin
      lag0_acc_q <= '0;
      lag1_acc_q <= '0;
      count_acc_q <= '0;
      done_q <= 1'b0;
    end else if (epoch_out) begin
      done_q <= 1'b0;
    end else if (part_valid_q) begin
      lag0_acc_q <= lag0_acc_q + {3'd0, agree0_q, 1'b0} - {4'd0, both0_q};
      lag1_acc_q <= lag1_acc_q + {3'd0, agree1_q, 1'b0} - {4'd0, both1_q};
      count_acc_q <= count_acc_q + {3'd0, both0_q};
      done_q <= part_last_q;
    end
  end

  // Close the epoch
  logic [9:0] lag0_q;
  logic [9:0] lag1_q;
  logic [8:0] count_q;
  logic       incomplete_q;

  gated_register #(.WIDTH(30)) u_result (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (epoch_out),
    .d       ({done_q ? lag0_acc_q : 10'd0, done_q ? lag1_acc_q : 10'd0,
               done_q ? count_acc_q : 9'd0, !(done_q && count_acc_q == 9'd256)}),
    .q       ({lag0_q, lag1_q, count_q, incomplete_q})
  );

  assign lag0 = {{38{lag0_q[9]}}, lag0_q};
  assign lag1 = {{38{lag1_q[9]}}, lag1_q};
  assign count = count_q;
  assign incomplete = incomplete_q;

endmodule
