// Register file resets

module axil_reset (
  input  logic clk,
  input  logic s_axi_aclk,
  input  logic rst_clk_n,
  input  logic rst_axi_n,
  input  logic test_mode,
  output logic clk_down,
  output logic axi_down,
  output logic cross_rst_n,
  output logic config_rst_n
);

  // Watch each reset from the other clock
  // The reset enters the synchronizer inverted, so that its assertion is the synchronized
  // edge and arrives two edges late, while its release clears the view at once, one edge
  // after the domain itself left reset.
  reset_sync u_clk_view (
    .clk       (s_axi_aclk),
    .rst_in_n  (~rst_clk_n),
    .test_mode (test_mode),
    .rst_out_n (clk_down)
  );

  reset_sync u_axi_view (
    .clk       (clk),
    .rst_in_n  (~rst_axi_n),
    .test_mode (test_mode),
    .rst_out_n (axi_down)
  );

  // Clear both ends of the crossing once either view is up
  reset_sync u_cross_reset (
    .clk       (clk),
    .rst_in_n  (~(clk_down | axi_down)),
    .test_mode (test_mode),
    .rst_out_n (cross_rst_n)
  );

  // Clear the control registers once the clk domain sees the bus reset
  // Two registers without a clear pin carry the view, so that config_rst_n changes only at an
  // edge of clk. The control registers take it as a synchronous clear on a timed path, and the
  // pair synchronizes the view's release, which is asynchronous.
  logic config_sync_q;
  logic config_q;

  always_ff @(posedge clk) begin
    config_sync_q <= ~axi_down;
    config_q <= config_sync_q;
  end

  assign config_rst_n = config_q;

endmodule
