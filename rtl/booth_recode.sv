// Radix-4 Booth recoder

module booth_recode (
  input  logic [11:0] sample,
  output logic [17:0] digits
);

  // Recode sample bits 2i+1, 2i and 2i-1 into digit i, held as {two, one, negative}
  for (genvar i = 0; i < 6; i++) begin : g_digit
    logic high;
    logic middle;
    logic low;

    assign high = sample[2*i+1];
    assign middle = sample[2*i];
    if (i == 0) begin : g_first
      assign low = 1'b0;
    end else begin : g_next
      assign low = sample[2*i-1];
    end

    assign digits[3*i] = high;
    assign digits[3*i+1] = middle ^ low;
    assign digits[3*i+2] = (high & ~middle & ~low) | (~high & middle & low);
  end

endmodule
