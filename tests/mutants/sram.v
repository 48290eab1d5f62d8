// Solver and snapshot SRAMs for the mutant proofs

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  // Any word may come out of a read, and the output holds between reads
  wire [63:0] read_word;
  reg  [63:0] dout_q;

  always @(posedge A_CLK) begin
    if (A_MEN && A_REN) begin
      dout_q <= read_word;
    end
  end

  // Record each enabled edge and the pins that count at it
  reg          access_q;
  reg  [137:0] pins_q;

  always @(posedge A_CLK) begin
    if (A_MEN) begin
      access_q <= ~access_q;
      pins_q <= {A_WEN, A_REN, (A_WEN || A_REN) ? A_ADDR : 8'd0,
                 A_WEN ? A_BM : 64'd0, A_WEN ? A_DIN & A_BM : 64'd0};
    end
  end

  assign A_DOUT = dout_q;

endmodule

module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [47:0] A_DIN,
  input         A_DLY,
  output [47:0] A_DOUT,
  input  [47:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [47:0] A_BIST_DIN,
  input  [47:0] A_BIST_BM
);

  wire [47:0] read_word;
  reg  [47:0] dout_q;

  always @(posedge A_CLK) begin
    if (A_MEN && A_REN) begin
      dout_q <= read_word;
    end
  end

  // Record each enabled edge and the pins that count at it
  reg          access_q;
  reg  [105:0] pins_q;

  always @(posedge A_CLK) begin
    if (A_MEN) begin
      access_q <= ~access_q;
      pins_q <= {A_WEN, A_REN, (A_WEN || A_REN) ? A_ADDR : 8'd0,
                 A_WEN ? A_BM : 48'd0, A_WEN ? A_DIN & A_BM : 48'd0};
    end
  end

  assign A_DOUT = dout_q;

endmodule
