// Lane statistics

module lane_stats #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [13:0] y,
  input  logic        y_valid,
  input  logic [13:0] y_prev,
  input  logic        y_prev_valid,
  input  logic        epoch_out,
  output logic [47:0] sum_y,
  output logic [47:0] sum_yy,
  output logic [47:0] sum_ylag,
  output logic [20:0] count,
  output logic        incomplete
);

  // Previous sample, for lane 0 lane 7 of the frame before
  logic [13:0] previous;
  logic        previous_valid;

  if (LANE == 0) begin : g_wrap
    logic previous_valid_q;

    gated_register #(.WIDTH(14)) u_previous_q (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (y_prev_valid),
      .d       (y_prev),
      .q       (previous)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        previous_valid_q <= 1'b0;
      end else begin
        previous_valid_q <= y_prev_valid;
      end
    end

    assign previous_valid = previous_valid_q;
  end else begin : g_neighbour
    assign previous = y_prev;
    assign previous_valid = y_prev_valid;
  end

  // Samples taken beside the multipliers
  // y and the previous sample come from cor_q of two lanes, up to a lane column apart, so they
  // are registered before the products to keep the wire out of the multiplier's cycle.
  logic [13:0] sample_y_q;
  logic [13:0] sample_previous_q;
  logic        sample_valid_q;
  logic        sample_previous_valid_q;
  logic        sample_close_q;

  gated_register #(.WIDTH(28)) u_sample_q (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (y_valid),
    .d       ({previous, y}),
    .q       ({sample_previous_q, sample_y_q})
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid_q <= 1'b0;
      sample_previous_valid_q <= 1'b0;
      sample_close_q <= 1'b0;
    end else begin
      sample_valid_q <= y_valid;
      sample_previous_valid_q <= previous_valid;
      sample_close_q <= epoch_out;
    end
  end

  // Products of the frame
  logic signed [27:0] square;
  logic signed [27:0] lag;
  logic [13:0]        product_y_q;
  logic [26:2]        product_square_q;
  logic [27:0]        product_lag_q;
  logic               product_valid_q;
  logic               product_lag_valid_q;
  logic               product_close_q;

  assign square = $signed(sample_y_q) * $signed(sample_y_q);
  assign lag = $signed(sample_y_q) * $signed(sample_previous_q);

  gated_register #(.WIDTH(14 + 25 + 28)) u_product_q (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (sample_valid_q),
    .d       ({lag, square[26:2], sample_y_q}),
    .q       ({product_lag_q, product_square_q, product_y_q})
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid_q <= 1'b0;
      product_lag_valid_q <= 1'b0;
      product_close_q <= 1'b0;
    end else begin
      product_valid_q <= sample_valid_q;
      product_lag_valid_q <= sample_valid_q & sample_previous_valid_q;
      product_close_q <= sample_close_q;
    end
  end

  // A square is y[0] in bit 0 and never has bit 1 set
  logic [26:0] product_square;

  assign product_square = {product_square_q, 1'b0, product_y_q[0]};

  // Accumulate up to 2**20 valid frames, restarting at frame 0 of an epoch
  logic [47:0] sum_y_q;
  logic [47:0] sum_yy_q;
  logic [47:0] sum_ylag_q;
  logic [20:0] count_q;
  logic        missing_q;
  logic        take;
  logic        take_lag;
  logic [47:0] sum_y_next;
  logic [47:0] sum_yy_next;
  logic [47:0] sum_ylag_next;
  logic [20:0] count_next;

  assign take = product_valid_q & (product_close_q | ~count_q[20]);
  assign take_lag = take & product_lag_valid_q;

  assign sum_y_next = (product_close_q ? 48'd0 : sum_y_q) + (take ? 48'($signed(product_y_q)) : 48'd0);
  assign sum_yy_next = (product_close_q ? 48'd0 : sum_yy_q) + (take ? 48'(product_square) : 48'd0);
  assign sum_ylag_next = (product_close_q ? 48'd0 : sum_ylag_q) + (take_lag ? 48'($signed(product_lag_q)) : 48'd0);
  assign count_next = (product_close_q ? 21'd0 : count_q) + 21'(take);

  gated_register #(.WIDTH(48 + 48 + 21)) u_sum_q (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (take | product_close_q),
    .d       ({count_next, sum_yy_next, sum_y_next}),
    .q       ({count_q, sum_yy_q, sum_y_q})
  );

  gated_register #(.WIDTH(48)) u_sum_lag_q (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (take_lag | product_close_q),
    .d       (sum_ylag_next),
    .q       (sum_ylag_q)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      missing_q <= 1'b0;
    end else begin
      missing_q <= (missing_q & ~product_close_q) | ~product_valid_q;
    end
  end

  // Results of the epoch just closed
  gated_register #(.WIDTH(48 + 48 + 48 + 21 + 1)) u_result_q (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (product_close_q),
    .d       ({missing_q | count_q[20], count_q, sum_ylag_q, sum_yy_q, sum_y_q}),
    .q       ({incomplete, count, sum_ylag, sum_yy, sum_y})
  );

endmodule
