// Coefficient bank

module coef_bank #(
  parameter int TAPS = 7,
  parameter int LANE = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               swap,
  input  logic               link_load,
  input  logic [TAPS*14-1:0] link_taps,
  input  logic [11:0]        link_offset,
  input  logic               reg_load,
  input  logic [3:0]         reg_index,
  input  logic [13:0]        reg_data,
  output logic [TAPS*14-1:0] active_taps,
  output logic [11:0]        active_offset,
  output logic [TAPS*14-1:0] shadow_taps,
  output logic [11:0]        shadow_offset
);

  // Taps in the order of their role: look-back, own frame, look-ahead
  localparam int HALF = (TAPS - 1) / 2;
  localparam int BACK = (HALF > LANE) ? HALF - LANE : 0;
  localparam int AHEAD = (LANE + HALF > 7) ? LANE + HALF - 7 : 0;
  localparam int OWN = TAPS - BACK - AHEAD;

  // Identity filter: centre tap 1.0 in Q2.12
  localparam logic [TAPS*14-1:0] IDENTITY = (TAPS*14)'(14'd4096) << (14 * HALF);

  // Shadow set, loaded by the link or one item at a time by the register file
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_shadow
    logic        load;
    logic [13:0] value;

    assign load = link_load | (reg_load & (reg_index == 4'(tap)));
    assign value = link_load ? link_taps[14*tap +: 14] : reg_data;

    gated_register #(.WIDTH(14), .RESET(IDENTITY[14*tap +: 14])) u_shadow_tap (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (load),
      .d       (value),
      .q       (shadow_taps[14*tap +: 14])
    );
  end

  logic        offset_load;
  logic [11:0] offset_value;

  assign offset_load = link_load | (reg_load & (reg_index == 4'd15));
  assign offset_value = link_load ? link_offset : reg_data[11:0];

  gated_register #(.WIDTH(12)) u_shadow_offset (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (offset_load),
    .d       (offset_value),
    .q       (shadow_offset)
  );

  // Swap strobes, one cycle apart. The look-back taps of an output frame multiply a sample
  // one cycle before its own-frame taps and the look-ahead taps one cycle after, so each
  // role loads one edge after the one before and every output frame sees one set.
  logic strobe_back_q;
  logic strobe_own_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_back_q <= 1'b0;
      strobe_own_q <= 1'b0;
    end else begin
      strobe_back_q <= swap;
      strobe_own_q <= strobe_back_q;
    end
  end

  // Offset with the look-back taps, so that the first input frame with new offsets is the
  // first output frame with new taps
  logic [12+14*BACK-1:0] back_value;

  if (BACK > 0) begin : g_back
    assign back_value = {shadow_taps[14*BACK-1:0], shadow_offset};
  end else begin : g_offset_only
    assign back_value = shadow_offset;
  end

  logic [12+14*BACK-1:0] back_active;

  gated_register #(.WIDTH(12 + 14 * BACK)) u_active_back (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (strobe_back_q),
    .d       (back_value),
    .q       (back_active)
  );

  assign active_offset = back_active[11:0];

  if (BACK > 0) begin : g_back_taps
    assign active_taps[14*BACK-1:0] = back_active[12 +: 14*BACK];
  end

  gated_register #(.WIDTH(14 * OWN), .RESET(IDENTITY[14*BACK +: 14*OWN])) u_active_own (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (strobe_own_q),
    .d       (shadow_taps[14*BACK +: 14*OWN]),
    .q       (active_taps[14*BACK +: 14*OWN])
  );

  if (AHEAD > 0) begin : g_ahead
    logic strobe_ahead_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        strobe_ahead_q <= 1'b0;
      end else begin
        strobe_ahead_q <= strobe_own_q;
      end
    end

    gated_register #(.WIDTH(14 * AHEAD)) u_active_ahead (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (strobe_ahead_q),
      .d       (shadow_taps[14*(BACK+OWN) +: 14*AHEAD]),
      .q       (active_taps[14*(BACK+OWN) +: 14*AHEAD])
    );
  end

endmodule
