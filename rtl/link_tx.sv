// Link transmit port

module link_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic [31:0] push_data,
  output logic        can_push,

  output logic [31:0] lnk_tx_data,
  output logic        lnk_tx_valid,
  input  logic        lnk_tx_ready
);

  logic        out_valid_q;
  logic        skid_valid_q;
  logic [31:0] skid_q;
  logic        out_free;
  logic        out_load;
  logic [31:0] out_next;
  logic        skid_load;

  // The port register moves on when the PHY takes its word or it is empty
  assign out_free = !out_valid_q || lnk_tx_ready;
  assign out_load = out_free && (skid_valid_q || push);
  assign out_next = skid_valid_q ? skid_q : push_data;
  assign skid_load = push && (skid_valid_q || !out_free);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid_q <= skid_valid_q || push;
      end
      if (out_free) begin
        skid_valid_q <= skid_valid_q && push;
      end else if (push) begin
        skid_valid_q <= 1'b1;
      end
    end
  end

  gated_register #(.WIDTH(32)) u_out (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (out_load),
    .d       (out_next),
    .q       (lnk_tx_data)
  );

  gated_register #(.WIDTH(32)) u_skid (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (skid_load),
    .d       (push_data),
    .q       (skid_q)
  );

  assign lnk_tx_valid = out_valid_q;
  assign can_push = !skid_valid_q;

  // Check that no push meets a full buffer
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && skid_valid_q && !out_free))
        else $error("link_tx: push while the skid register is full");
    end
  end

endmodule
