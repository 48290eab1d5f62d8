// Register bus crossing

module axil_cross #(
  parameter int EVENTS = 5
) (
  input  logic              clk,
  input  logic              s_axi_aclk,
  input  logic              cross_rst_n,
  input  logic              scan_en,
  input  logic              clk_down,
  input  logic              axi_down,

  input  logic              launch,
  input  logic              launch_we,
  input  logic [15:2]       launch_addr,
  input  logic [31:0]       launch_wdata,
  output logic              response_valid,
  output logic              response_err,
  output logic [31:0]       response_rdata,
  input  logic              response_take,
  output logic [EVENTS-1:0] event_seen,

  output logic              request_valid,
  output logic              request_we,
  output logic [15:2]       request_addr,
  output logic [31:0]       request_wdata,
  input  logic              request_take,
  input  logic              reply,
  input  logic              reply_err,
  input  logic [31:0]       reply_rdata,
  input  logic [EVENTS-1:0] event_pulse
);

  logic request_toggle_q;
  logic request_seen_q;
  logic reply_toggle_q;
  logic reply_seen_q;

  // Launch a request from s_axi_aclk
  always_ff @(posedge s_axi_aclk or negedge cross_rst_n) begin
    if (!cross_rst_n) begin
      request_toggle_q <= 1'b0;
    end else if (launch) begin
      request_toggle_q <= ~request_toggle_q;
    end
  end

  gated_register #(.WIDTH(47)) u_request (
    .clk     (s_axi_aclk),
    .rst_n   (cross_rst_n),
    .scan_en (scan_en),
    .enable  (launch),
    .d       ({launch_we, launch_addr, launch_wdata}),
    .q       ({request_we, request_addr, request_wdata})
  );

  // Take it in clk, unless the bus is seen in reset
  always_ff @(posedge clk or negedge cross_rst_n) begin
    if (!cross_rst_n) begin
      request_seen_q <= 1'b0;
    end else if (request_take) begin
      request_seen_q <= request_toggle_q;
    end
  end

  assign request_valid = (request_toggle_q ^ request_seen_q) & ~axi_down;

  // Reply from clk
  always_ff @(posedge clk or negedge cross_rst_n) begin
    if (!cross_rst_n) begin
      reply_toggle_q <= 1'b0;
    end else if (reply) begin
      reply_toggle_q <= ~reply_toggle_q;
    end
  end

  gated_register #(.WIDTH(33)) u_reply (
    .clk     (clk),
    .rst_n   (cross_rst_n),
    .scan_en (scan_en),
    .enable  (reply),
    .d       ({reply_err, reply_rdata}),
    .q       ({response_err, response_rdata})
  );

  // Take the reply in s_axi_aclk, unless clk is seen in reset
  always_ff @(posedge s_axi_aclk or negedge cross_rst_n) begin
    if (!cross_rst_n) begin
      reply_seen_q <= 1'b0;
    end else if (response_take) begin
      reply_seen_q <= reply_toggle_q;
    end
  end

  assign response_valid = (reply_toggle_q ^ reply_seen_q) & ~clk_down;

  // Stretch each event to two clk cycles
  // A pulse of two cycles always spans exactly one s_axi_aclk edge, whatever the phase.
  logic [EVENTS-1:0] event_now_q;
  logic [EVENTS-1:0] event_last_q;

  always_ff @(posedge clk or negedge cross_rst_n) begin
    if (!cross_rst_n) begin
      event_now_q <= '0;
      event_last_q <= '0;
    end else begin
      event_now_q <= event_pulse;
      event_last_q <= event_now_q;
    end
  end

  assign event_seen = event_now_q | event_last_q;

endmodule
