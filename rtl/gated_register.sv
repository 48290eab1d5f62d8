// Register behind clock gates

module gated_register #(
  parameter int WIDTH = 8,
  parameter logic [WIDTH-1:0] RESET = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Eight flops at most on one gate, within the cell's fanout
  localparam int GROUP = 8;
  localparam int GATES = (WIDTH + GROUP - 1) / GROUP;

  for (genvar g = 0; g < GATES; g++) begin : g_gate
    localparam int LOW = g * WIDTH / GATES;
    localparam int HIGH = (g + 1) * WIDTH / GATES - 1;

    logic                gclk;
    logic [HIGH-LOW:0]   bits_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        bits_q <= RESET[HIGH:LOW];
      end else begin
        bits_q <= d[HIGH:LOW];
      end
    end

    assign q[HIGH:LOW] = bits_q;
  end

endmodule
