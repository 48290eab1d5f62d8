// CRC-16 of one link word

module crc16 (
  input  logic [15:0] crc_in,
  input  logic [31:0] data,
  output logic [15:0] crc_out
);

  // Shift the word in MSB first, polynomial 0x1021
  always_comb begin
    crc_out = crc_in;
    for (int b = 31; b >= 0; b--) begin
      if (crc_out[15] ^ data[b]) begin
        crc_out = {crc_out[14:0], 1'b0} ^ 16'h1021;
      end else begin
        crc_out = {crc_out[14:0], 1'b0};
      end
    end
  end

endmodule
