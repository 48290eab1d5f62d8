// Booth partial products of one tap

module booth_rows (
  input  logic [17:0]    digits,
  input  logic [13:0]    tap,
  output logic [7*26-1:0] rows
);

  // Row i is digit i times the tap, placed at bit 2i, with its sign bit inverted so that
  // one constant per row replaces the sign extension. The +1 that completes a negative
  // row goes into a free bit of the next row, and that of row 5 into a word of its own.
  for (genvar i = 0; i < 6; i++) begin : g_row
    logic        negative;
    logic        one;
    logic        two;
    logic [14:0] tap_wide;
    logic [14:0] tap_twice;
    logic [14:0] multiple;
    logic [14:0] signed_multiple;
    logic [25:0] word;

    assign negative = digits[3*i];
    assign one = digits[3*i+1];
    assign two = digits[3*i+2];
    assign tap_wide = {tap[13], tap};
    assign tap_twice = {tap, 1'b0};
    assign multiple = ({15{one}} & tap_wide) | ({15{two}} & tap_twice);
    assign signed_multiple = multiple ^ {15{negative}};

    if (i == 0) begin : g_first
      assign word = {11'd0, ~signed_multiple[14], signed_multiple[13:0]};
    end else begin : g_next
      logic [25:0] shifted;
      logic [25:0] completion;

      assign shifted = 26'({~signed_multiple[14], signed_multiple[13:0]}) << (2 * i);
      assign completion = 26'(digits[3*(i-1)]) << (2 * i - 2);
      assign word = shifted | completion;
    end

    assign rows[26*i +: 26] = word;
  end

  assign rows[26*6 +: 26] = 26'(digits[15]) << 10;

endmodule
