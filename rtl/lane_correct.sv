// Lane correction pipeline

module lane_correct #(
  parameter int TAPS = 7,
  parameter int LANE = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [11:0]        adc_sample,
  input  logic               adc_valid,
  input  logic [11:0]        offset,
  output logic [11:0]        raw_sample,
  output logic               raw_valid,
  output logic [11:0]        src_sample,
  input  logic [95:0]        dist_in,
  input  logic               dist_valid,
  input  logic [TAPS*14-1:0] taps,
  output logic [13:0]        cor_sample,
  output logic               cor_valid,
  output logic               src_full_scale,
  output logic               cor_full_scale
);

  // Taps that read the previous frame (look-back), this frame (own) and the next (look-ahead)
  localparam int HALF = (TAPS - 1) / 2;
  localparam int BACK = (HALF > LANE) ? HALF - LANE : 0;
  localparam int AHEAD = (LANE + HALF > 7) ? LANE + HALF - 7 : 0;
  localparam int OWN = TAPS - BACK - AHEAD;

  // Seven words per product, six Booth rows and the completion bit of the last
  localparam int ROWS = 7;
  localparam int ROW_BITS = 26;
  localparam longint PRODUCT_MAX = 64'd44728320;
  localparam longint ROW_CONSTANT = 64'd22364160;

  // Unsigned sum of all rows, and the constant that makes it the signed sum modulo 2**WIDTH
  localparam int WIDTH = $clog2(TAPS * PRODUCT_MAX + 1);
  localparam logic [WIDTH-1:0] BIAS = WIDTH'(-(longint'(TAPS) * ROW_CONSTANT));

  // Bits below the rounding point, which S4 adds, and the bits of the rounded result
  localparam int LOW = 10;
  localparam int HIGH = WIDTH - LOW;
  localparam logic [HIGH-1:0] BIAS_HIGH = BIAS[WIDTH-1:LOW];

  // Own products are reduced in groups of up to four slots to carry-save pairs, and the
  // look-back pair takes the first slot. Lanes without look-ahead taps keep at least two
  // pairs, so that S4 adds.
  localparam int PAIR_SLOT = (BACK > 0) ? 1 : 0;
  localparam int SLOTS = OWN + PAIR_SLOT;
  localparam int MIN_GROUPS = (AHEAD == 0) ? 2 : 1;
  localparam int GROUPS = ((SLOTS + 3) / 4 > MIN_GROUPS) ? (SLOTS + 3) / 4 : MIN_GROUPS;

  function automatic int source_lane(int tap);
    return (LANE + tap - HALF + 8) % 8;
  endfunction

  function automatic bit reads_lane(int lane);
    for (int tap = 0; tap < TAPS; tap++) begin
      if (source_lane(tap) == lane) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Share the slots out evenly with the larger groups last, never leaving the pair alone
  function automatic int group_first(int group);
    int first;
    first = group * SLOTS / GROUPS;
    if (group == 1 && PAIR_SLOT > 0 && first < 2) begin
      first = 2;
    end
    return (group == 0) ? 0 : first;
  endfunction

  function automatic int group_end(int group);
    return (group == GROUPS - 1) ? SLOTS : group_first(group + 1);
  endfunction

  function automatic int group_products(int group);
    return group_end(group) - group_first(group) - ((group == 0) ? PAIR_SLOT : 0);
  endfunction

  function automatic int group_width(int group);
    longint products;
    products = longint'(group_products(group)) + ((group == 0) ? longint'(BACK) : 64'd0);
    return $clog2(products * PRODUCT_MAX + 1);
  endfunction

  // Bits that a Booth row can set
  function automatic logic [31:0] row_mask(int row);
    logic [31:0] mask;
    if (row == 6) begin
      mask = 32'd1 << 10;
    end else begin
      mask = 32'h7fff << (2 * row);
      if (row > 0) begin
        mask |= 32'd1 << (2 * row - 2);
      end
    end
    return mask;
  endfunction

  // A tree reads its pairs and the rows of its products in one of four orders: pairs
  // before or after the rows, and in the rows the six Booth rows of each product before or
  // after the completion words. Each tree takes the order that leaves the fewest bits of
  // its final pair that can be set. With 7 or 9 taps no register bit is then constant.
  function automatic int row_index(int products, int word, bit completion_first);
    if (!completion_first) begin
      return (word < 6 * products) ? ROWS * (word / 6) + word % 6 : ROWS * (word - 6 * products) + 6;
    end
    return (word < products) ? ROWS * word + 6 : ROWS * ((word - products) / 6) + (word - products) % 6;
  endfunction

  // Bits that the sum and carry of a tree can set, level by level as csa_tree builds it
  function automatic logic [63:0] reduce_masks(int pairs, logic [255:0] pair_masks, int products, int width,
                                               logic [1:0] order);
    logic [31:0] list [128];
    logic [31:0] next [128];
    logic [31:0] limit;
    int count;
    int groups;
    int first_pair;
    limit = (32'd1 << width) - 32'd1;
    first_pair = order[1] ? ROWS * products : 0;
    for (int p = 0; p < pairs; p++) begin
      list[first_pair+2*p] = pair_masks[64*p +: 32];
      list[first_pair+2*p+1] = pair_masks[64*p+32 +: 32];
    end
    for (int w = 0; w < ROWS * products; w++) begin
      list[(order[1] ? 0 : 2 * pairs) + w] = row_mask(row_index(products, w, order[0]) % ROWS);
    end
    count = 2 * pairs + ROWS * products;
    while (count > 2) begin
      groups = count / 3;
      for (int g = 0; g < groups; g++) begin
        next[2*g] = list[3*g] | list[3*g+1] | list[3*g+2];
        next[2*g+1] = (((list[3*g] & list[3*g+1]) | (list[3*g] & list[3*g+2]) |
                        (list[3*g+1] & list[3*g+2])) << 1) & limit;
      end
      for (int r = 0; r < count % 3; r++) begin
        next[2*groups+r] = list[3*groups+r];
      end
      count = 2 * groups + count % 3;
      for (int w = 0; w < count; w++) begin
        list[w] = next[w];
      end
    end
    return {list[1], list[0]};
  endfunction

  // Clamp a rounded result to 14 bits
  function automatic logic [13:0] saturate(logic [HIGH-1:0] value);
    if (value[HIGH-1:13] == {(HIGH-13){value[13]}}) begin
      return value[13:0];
    end
    return {value[HIGH-1], {13{~value[HIGH-1]}}};
  endfunction

  function automatic int bit_count(logic [63:0] value);
    int count;
    count = 0;
    for (int b = 0; b < 64; b++) begin
      count += int'(value[b]);
    end
    return count;
  endfunction

  // The order of a tree and the masks of its pair, as {order, carry mask, sum mask}
  function automatic logic [65:0] tree_plan(int pairs, logic [255:0] pair_masks, int products, int width);
    logic [65:0] best;
    logic [63:0] masks;
    best = {2'b00, reduce_masks(pairs, pair_masks, products, width, 2'b00)};
    for (int order = 1; order < 4; order++) begin
      if (pairs > 0 || order < 2) begin
        masks = reduce_masks(pairs, pair_masks, products, width, 2'(order));
        if (bit_count(masks) < bit_count(best[63:0])) begin
          best = {2'(order), masks};
        end
      end
    end
    return best;
  endfunction

  function automatic logic [65:0] back_plan();
    return tree_plan(0, 256'd0, BACK, $clog2(BACK * PRODUCT_MAX + 1));
  endfunction

  function automatic logic [65:0] group_plan(int group);
    if (group == 0 && BACK > 0) begin
      return tree_plan(1, 256'(back_plan()[63:0]), group_products(group), group_width(group));
    end
    return tree_plan(0, 256'd0, group_products(group), group_width(group));
  endfunction

  function automatic logic [65:0] ahead_plan();
    logic [255:0] masks;
    masks = '0;
    for (int g = 0; g < GROUPS; g++) begin
      masks[64*g +: 64] = group_plan(g)[63:0];
    end
    return tree_plan(GROUPS, masks, AHEAD, WIDTH);
  endfunction

  // S1: port capture. in_q takes every cycle, so the port registers sit on the ungated tree.
  logic [11:0] in_q_sample;
  logic        in_q_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_q_sample <= '0;
      in_q_valid <= 1'b0;
    end else begin
      in_q_sample <= adc_sample;
      in_q_valid <= adc_valid;
    end
  end

  assign raw_sample = in_q_sample;
  assign raw_valid = in_q_valid;

  // S2 at the source: subtract the offset and saturate to 12 bits
  logic [12:0] difference;

  assign difference = {in_q_sample[11], in_q_sample} - {offset[11], offset};
  assign src_sample = (difference[12] == difference[11]) ? difference[11:0]
                                                         : {difference[12], {11{~difference[12]}}};

  // S2 at the consumer: Booth-recode every sample that the window reads
  logic [8*18-1:0] dist_q_digits;

  for (genvar lane = 0; lane < 8; lane++) begin : g_source
    if (reads_lane(lane)) begin : g_read
      logic [17:0] digits;

      booth_recode u_recode (
        .sample (dist_in[12*lane +: 12]),
        .digits (digits)
      );

      gated_register #(.WIDTH(18)) u_dist_q (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (dist_valid),
        .d       (digits),
        .q       (dist_q_digits[18*lane +: 18])
      );
    end else begin : g_unread
      assign dist_q_digits[18*lane +: 18] = '0;
    end
  end

  // Valid bits of frames n-1, n and n+1 beside the partial sums of output frame n
  logic dist_q_valid;
  logic psum_q_prev_valid;
  logic psum_q_valid;
  logic tree_q_valid;
  logic cor_q_valid;
  logic psum_load;
  logic tree_load;

  assign psum_load = dist_q_valid & psum_q_prev_valid;
  assign tree_load = psum_q_valid & dist_q_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dist_q_valid <= 1'b0;
      psum_q_prev_valid <= 1'b0;
      psum_q_valid <= 1'b0;
      tree_q_valid <= 1'b0;
      cor_q_valid <= 1'b0;
    end else begin
      dist_q_valid <= dist_valid;
      psum_q_prev_valid <= dist_q_valid;
      psum_q_valid <= psum_load;
      tree_q_valid <= tree_load;
      cor_q_valid <= tree_q_valid;
    end
  end

  // Booth rows of every tap from the sample in dist_q
  logic [TAPS*ROWS*ROW_BITS-1:0] tap_rows;

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    booth_rows u_rows (
      .digits (dist_q_digits[18*source_lane(tap) +: 18]),
      .tap    (taps[14*tap +: 14]),
      .rows   (tap_rows[ROWS*ROW_BITS*tap +: ROWS*ROW_BITS])
    );
  end

  // S3: look-back products of this frame, held for the next output frame
  localparam int BACK_WIDTH = (BACK > 0) ? $clog2(BACK * PRODUCT_MAX + 1) : 1;
  localparam logic [65:0] BACK_PLAN = (BACK > 0) ? back_plan() : 66'd0;

  if (BACK > 0) begin : g_back
    logic [BACK*ROWS*BACK_WIDTH-1:0] words;
    logic [BACK_WIDTH-1:0]           sum;
    logic [BACK_WIDTH-1:0]           carry;
    logic [BACK_WIDTH-1:0]           psum_q_back_sum;
    logic [BACK_WIDTH-1:0]           psum_q_back_carry;

    for (genvar row = 0; row < BACK * ROWS; row++) begin : g_word
      assign words[BACK_WIDTH*row +: BACK_WIDTH] = BACK_WIDTH'(tap_rows[ROW_BITS*row_index(BACK, row, BACK_PLAN[64]) +: ROW_BITS]);
    end

    csa_tree #(.INPUTS(BACK * ROWS), .WIDTH(BACK_WIDTH)) u_tree (
      .words (words),
      .sum   (sum),
      .carry (carry)
    );

    masked_register #(.WIDTH(BACK_WIDTH), .MASK(BACK_PLAN[BACK_WIDTH-1:0])) u_psum_q_back_sum (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (dist_q_valid),
      .d       (sum),
      .q       (psum_q_back_sum)
    );

    masked_register #(.WIDTH(BACK_WIDTH), .MASK(BACK_PLAN[32 +: BACK_WIDTH])) u_psum_q_back_carry (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (dist_q_valid),
      .d       (carry),
      .q       (psum_q_back_carry)
    );
  end

  // S3: own products in groups, the first with the look-back pair of the previous frame
  logic [2*GROUPS*WIDTH-1:0] psum_words;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int PRODUCTS = group_products(group);
    localparam int PAIRS = (group == 0) ? PAIR_SLOT : 0;
    localparam int FIRST_TAP = BACK + group_first(group) - ((group == 0) ? 0 : PAIR_SLOT);
    localparam int GROUP_WIDTH = group_width(group);
    localparam logic [65:0] PLAN = group_plan(group);
    localparam int INPUTS = 2 * PAIRS + ROWS * PRODUCTS;
    localparam int PAIR_AT = PLAN[65] ? ROWS * PRODUCTS : 0;
    localparam int ROWS_AT = PLAN[65] ? 0 : 2 * PAIRS;

    logic [INPUTS*GROUP_WIDTH-1:0] words;
    logic [GROUP_WIDTH-1:0]        sum;
    logic [GROUP_WIDTH-1:0]        carry;
    logic [GROUP_WIDTH-1:0]        psum_q_sum;
    logic [GROUP_WIDTH-1:0]        psum_q_carry;

    if (PAIRS > 0) begin : g_pair
      assign words[GROUP_WIDTH*PAIR_AT +: GROUP_WIDTH] = GROUP_WIDTH'(g_back.psum_q_back_sum);
      assign words[GROUP_WIDTH*(PAIR_AT+1) +: GROUP_WIDTH] = GROUP_WIDTH'(g_back.psum_q_back_carry);
    end

    for (genvar row = 0; row < ROWS * PRODUCTS; row++) begin : g_word
      assign words[GROUP_WIDTH*(ROWS_AT+row) +: GROUP_WIDTH] =
        GROUP_WIDTH'(tap_rows[ROW_BITS*(ROWS*FIRST_TAP+row_index(PRODUCTS, row, PLAN[64])) +: ROW_BITS]);
    end

    csa_tree #(.INPUTS(INPUTS), .WIDTH(GROUP_WIDTH)) u_tree (
      .words (words),
      .sum   (sum),
      .carry (carry)
    );

    masked_register #(.WIDTH(GROUP_WIDTH), .MASK(PLAN[GROUP_WIDTH-1:0])) u_psum_q_sum (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (psum_load),
      .d       (sum),
      .q       (psum_q_sum)
    );

    masked_register #(.WIDTH(GROUP_WIDTH), .MASK(PLAN[32 +: GROUP_WIDTH])) u_psum_q_carry (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (psum_load),
      .d       (carry),
      .q       (psum_q_carry)
    );

    assign psum_words[WIDTH*(2*group) +: WIDTH] = WIDTH'(psum_q_sum);
    assign psum_words[WIDTH*(2*group+1) +: WIDTH] = WIDTH'(psum_q_carry);
  end

  // S4: look-ahead products of the next frame and the last carry-save levels
  localparam int TREE_INPUTS = 2 * GROUPS + ROWS * AHEAD;
  localparam logic [65:0] TREE_PLAN = ahead_plan();
  localparam int PSUM_AT = TREE_PLAN[65] ? ROWS * AHEAD : 0;
  localparam int AHEAD_AT = TREE_PLAN[65] ? 0 : 2 * GROUPS;

  logic [TREE_INPUTS*WIDTH-1:0] tree_words;
  logic [WIDTH-1:0]             tree_sum;
  logic [WIDTH-1:0]             tree_carry;
  logic [HIGH-1:0]              tree_q_sum;
  logic [HIGH-1:0]              tree_q_carry;
  logic                         tree_q_low_carry;
  logic                         tree_q_increment_positive;
  logic                         tree_q_increment_negative;

  assign tree_words[WIDTH*PSUM_AT +: 2*GROUPS*WIDTH] = psum_words;

  for (genvar row = 0; row < ROWS * AHEAD; row++) begin : g_ahead_word
    assign tree_words[WIDTH*(AHEAD_AT+row) +: WIDTH] =
      WIDTH'(tap_rows[ROW_BITS*(ROWS*(BACK+OWN)+row_index(AHEAD, row, TREE_PLAN[64])) +: ROW_BITS]);
  end

  csa_tree #(.INPUTS(TREE_INPUTS), .WIDTH(WIDTH)) u_tree (
    .words (tree_words),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  // S4: add the low bits of the pair. The row constant is a multiple of 2^10, so these bits
  // reach the result only through their carry and the two rounding increments.
  logic [LOW:0] low_total;
  logic         low_carry;
  logic         increment_positive;
  logic         increment_negative;

  assign low_total = {1'b0, tree_sum[LOW-1:0]} + {1'b0, tree_carry[LOW-1:0]};
  assign low_carry = low_total[LOW];
  assign increment_positive = low_total[LOW-1];
  assign increment_negative = low_total[LOW-1] & (|low_total[LOW-2:0]);

  masked_register #(.WIDTH(HIGH), .MASK(TREE_PLAN[WIDTH-1:LOW])) u_tree_q_sum (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (tree_load),
    .d       (tree_sum[WIDTH-1:LOW]),
    .q       (tree_q_sum)
  );

  masked_register #(.WIDTH(HIGH), .MASK(TREE_PLAN[32+LOW +: HIGH])) u_tree_q_carry (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (tree_load),
    .d       (tree_carry[WIDTH-1:LOW]),
    .q       (tree_q_carry)
  );

  gated_register #(.WIDTH(3)) u_tree_q_low (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (tree_load),
    .d       ({low_carry, increment_positive, increment_negative}),
    .q       ({tree_q_low_carry, tree_q_increment_positive, tree_q_increment_negative})
  );

  // S5: add the high bits with the row constant, once as they are and once plus one, and
  // pick by the rounding increment that the sign selects
  logic [HIGH-1:0] truncated;
  logic [HIGH-1:0] incremented;
  logic            increment;
  logic [13:0]     saturated;

  assign truncated = tree_q_sum + tree_q_carry + BIAS_HIGH + HIGH'(tree_q_low_carry);
  assign incremented = tree_q_sum + tree_q_carry + (BIAS_HIGH + 1'b1) + HIGH'(tree_q_low_carry);
  assign increment = truncated[HIGH-1] ? tree_q_increment_negative : tree_q_increment_positive;

  // Saturate both to 14 bits
  assign saturated = increment ? saturate(incremented) : saturate(truncated);

  gated_register #(.WIDTH(14)) u_cor_q (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (tree_q_valid),
    .d       (saturated),
    .q       (cor_sample)
  );

  assign cor_valid = cor_q_valid;

  // Full-scale flags for the register file
  // The own sample is read back from its Booth digits in dist_q, so the flag needs no copy of
  // the sample. It is at -2048 or +2047 when the digit signs 0 to 4 and the low bit of digit 0
  // all differ from the sign of digit 5, and the low bits of digits 1 to 5 are all zero.
  logic [17:0] own_digits;
  logic        own_sign;
  logic        src_full;
  logic        cor_full;
  logic        src_full_q;
  logic        cor_full_q;

  assign own_digits = dist_q_digits[18*LANE +: 18];
  assign own_sign = own_digits[15];
  assign src_full = dist_q_valid
                    & (own_digits[0] ^ own_sign) & (own_digits[3] ^ own_sign)
                    & (own_digits[6] ^ own_sign) & (own_digits[9] ^ own_sign)
                    & (own_digits[12] ^ own_sign) & (own_digits[1] ^ own_sign)
                    & ~(own_digits[4] | own_digits[7] | own_digits[10] | own_digits[13]
                        | own_digits[16]);
  assign cor_full = cor_q_valid & (cor_sample[12:0] == {13{~cor_sample[13]}});

  // Register the flags beside the lane
  // A flag then changes only at a clock edge or to zero at the lane's reset, so the long wire to
  // the register file never carries a glitch of the decode.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      src_full_q <= 1'b0;
      cor_full_q <= 1'b0;
    end else begin
      src_full_q <= src_full;
      cor_full_q <= cor_full;
    end
  end

  assign src_full_scale = src_full_q;
  assign cor_full_scale = cor_full_q;

endmodule
