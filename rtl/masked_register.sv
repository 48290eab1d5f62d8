// Register of the bits that a mask allows

module masked_register #(
  parameter int WIDTH = 8,
  parameter logic [WIDTH-1:0] MASK = '1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Count the allowed bits below a position
  function automatic int rank(int position);
    int count;
    count = 0;
    for (int b = 0; b < position; b++) begin
      count += int'(MASK[b]);
    end
    return count;
  endfunction

  localparam int COUNT = rank(WIDTH);

  logic [COUNT-1:0] packed_d;
  logic [COUNT-1:0] packed_q;

  for (genvar b = 0; b < WIDTH; b++) begin : g_bit
    if (MASK[b]) begin : g_kept
      assign packed_d[rank(b)] = d[b];
      assign q[b] = packed_q[rank(b)];
    end else begin : g_zero
      assign q[b] = 1'b0;
    end
  end

  gated_register #(.WIDTH(COUNT)) u_bits (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (enable),
    .d       (packed_d),
    .q       (packed_q)
  );

endmodule
