// Reset distribution stage

module reset_stage (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage_q;

  // Assert at once, release one edge later
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage_q <= 1'b0;
    end else begin
      stage_q <= 1'b1;
    end
  end

  // Bypass in test mode
  assign rst_out_n = test_mode ? rst_in_n : stage_q;

endmodule
