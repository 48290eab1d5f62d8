// Register behind clock gates, cleared on its own clock

module cleared_register #(
  parameter int WIDTH = 8,
  parameter logic [WIDTH-1:0] RESET = '0
) (
  input  logic             clk,
  input  logic             clear_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // The clear is a synchronous input: the gate opens for it, and the registers have no clear
  // pin, so that the cleared value leaves them at a clock edge on a timed path.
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
      .enable      (enable | ~clear_n),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      bits_q <= clear_n ? d[HIGH:LOW] : RESET[HIGH:LOW];
    end

    assign q[HIGH:LOW] = bits_q;
  end

endmodule
