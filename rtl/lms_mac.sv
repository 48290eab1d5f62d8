// Shared multiply-accumulate unit

module lms_mac (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               issue,
  input  logic               a_load,
  input  logic signed [13:0] a_value,
  input  logic               use_product,
  input  logic signed [12:0] b_value,
  input  logic [3:0]         c_select,
  input  logic               c_negate,
  input  logic               accumulate,
  input  logic [7:0]         dest,

  output logic [3:0]         c_select_s1,
  input  logic signed [53:0] c_value,

  output logic signed [53:0] acc,
  output logic [7:0]         dest_s3
);

  localparam logic [3:0] C_ROUND = 4'd10;

  // Operand registers, loaded at issue
  logic signed [13:0] a_q;
  logic signed [12:0] b_q;
  logic               a_clk;
  logic               b_clk;

  clock_gate u_gate_a (
    .clk         (clk),
    .enable      (a_load),
    .test_enable (scan_en),
    .gclk        (a_clk)
  );

  always_ff @(posedge a_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_q <= '0;
    end else begin
      a_q <= a_value;
    end
  end

  clock_gate u_gate_b (
    .clk         (clk),
    .enable      (issue & use_product),
    .test_enable (scan_en),
    .gclk        (b_clk)
  );

  always_ff @(posedge b_clk or negedge rst_n) begin
    if (!rst_n) begin
      b_q <= '0;
    end else begin
      b_q <= b_value;
    end
  end

  // Operation control, one register per stage
  logic       valid_s1;
  logic       product_s1;
  logic       negate_s1;
  logic       accumulate_s1;
  logic [7:0] dest_s1;
  logic       valid_s2;
  logic       product_s2;
  logic       negate_s2;
  logic       accumulate_s2;
  logic [7:0] dest_s2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s1      <= 1'b0;
      product_s1    <= 1'b0;
      c_select_s1   <= '0;
      negate_s1     <= 1'b0;
      accumulate_s1 <= 1'b0;
      dest_s1       <= '0;
      valid_s2      <= 1'b0;
      product_s2    <= 1'b0;
      negate_s2     <= 1'b0;
      accumulate_s2 <= 1'b0;
      dest_s2       <= '0;
      dest_s3       <= '0;
    end else begin
      valid_s1      <= issue;
      product_s1    <= issue & use_product;
      c_select_s1   <= issue ? c_select : 4'd0;
      negate_s1     <= c_negate;
      accumulate_s1 <= accumulate;
      dest_s1       <= issue ? dest : 8'd0;
      valid_s2      <= valid_s1;
      product_s2    <= product_s1;
      negate_s2     <= negate_s1;
      accumulate_s2 <= accumulate_s1;
      dest_s2       <= dest_s1;
      dest_s3       <= dest_s2;
    end
  end

  // Multiply stage
  logic signed [26:0] product_q;
  logic               product_clk;

  clock_gate u_gate_product (
    .clk         (clk),
    .enable      (product_s1),
    .test_enable (scan_en),
    .gclk        (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_q <= '0;
    end else begin
      product_q <= a_q * b_q;
    end
  end

  // Take the addend, or the rounding constant that makes the shift round ties away from zero
  logic signed [53:0] addend;
  logic signed [53:0] c_q;
  logic               c_clk;

  always_comb begin
    if (c_select_s1 == C_ROUND) begin
      addend = 54'sd2048 - {53'd0, a_q[13] ^ b_q[12]};
    end else begin
      addend = c_value;
    end
  end

  clock_gate u_gate_c (
    .clk         (clk),
    .enable      (valid_s1),
    .test_enable (scan_en),
    .gclk        (c_clk)
  );

  always_ff @(posedge c_clk or negedge rst_n) begin
    if (!rst_n) begin
      c_q <= '0;
    end else begin
      c_q <= addend;
    end
  end

  // Accumulate stage, with the negation's increment as carry in
  logic signed [53:0] base;
  logic signed [53:0] term;
  logic signed [53:0] product_term;
  logic               acc_clk;

  assign base         = accumulate_s2 ? acc : 54'sd0;
  assign term         = negate_s2 ? ~c_q : c_q;
  assign product_term = product_s2 ? 54'(product_q) : 54'sd0;

  clock_gate u_gate_acc (
    .clk         (clk),
    .enable      (valid_s2),
    .test_enable (scan_en),
    .gclk        (acc_clk)
  );

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc <= '0;
    end else begin
      acc <= base + term + product_term + 54'(negate_s2);
    end
  end

endmodule
