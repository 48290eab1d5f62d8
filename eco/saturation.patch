Release 1.2 of radome_ical: the saturation flags (SAT_STATUS, IRQ_STATUS bit 5, CTRL bit 13, revision 0x02).
The build applies it with patch -p1 to a copy of rtl/ and tb/.

diff -ruN a/rtl/axil_regs.sv b/rtl/axil_regs.sv
--- a/rtl/axil_regs.sv	2026-12-25 00:09:04.599409485 +0000
+++ b/rtl/axil_regs.sv	2026-12-25 00:09:17.821802638 +0000
@@ -28,6 +28,7 @@
   output logic                   s_axi_rvalid,
   input  logic                   s_axi_rready,
   output logic                   irq,
+  input  logic [15:0]            full_scale,
 
   output logic                   sol_enable,
   output logic                   coef_source,
@@ -84,7 +85,7 @@
   input  logic                   sol_err
 );
 
-  localparam logic [31:0] ID_VALUE = {16'h5249, 8'h01, 8'(TAPS)};
+  localparam logic [31:0] ID_VALUE = {16'h5249, 8'h02, 8'(TAPS)};
 
   // Resets seen across the domains
   logic clk_down;
@@ -112,7 +113,7 @@
   logic        response_err;
   logic [31:0] response_rdata;
   logic        response_take;
-  logic [4:0]  event_seen;
+  logic [20:0] event_seen;
   logic        request_valid;
   logic        request_we;
   logic [15:2] request_addr;
@@ -121,10 +122,10 @@
   logic        reply;
   logic        reply_err;
   logic [31:0] reply_rdata;
-  logic [4:0]  event_pulse;
+  logic [20:0] event_pulse;
   logic [31:0] w_data_q;
 
-  axil_cross #(.EVENTS(5)) u_cross (
+  axil_cross #(.EVENTS(21)) u_cross (
     .clk            (clk),
     .s_axi_aclk     (s_axi_aclk),
     .cross_rst_n    (cross_rst_n),
@@ -165,7 +166,7 @@
     .reply             (reply),
     .reply_err         (reply_err),
     .reply_rdata       (reply_rdata),
-    .event_pulse       (event_pulse),
+    .event_pulse       (event_pulse[4:0]),
     .strap_master      (strap_master),
     .strap_die         (strap_die),
     .epoch_number      (epoch_number),
@@ -300,7 +301,7 @@
     if (word[15:8] == 8'h00) begin
       case (word[7:2])
         6'h00: classify = write ? CLASS_ERROR : CLASS_LOCAL;
-        6'h01, 6'h04, 6'h05, 6'h06, 6'h07, 6'h0C: classify = CLASS_LOCAL;
+        6'h01, 6'h04, 6'h05, 6'h06, 6'h07, 6'h0C, 6'h11: classify = CLASS_LOCAL;
         6'h02, 6'h03, 6'h08, 6'h09, 6'h0A, 6'h10: classify = write ? CLASS_ERROR : CLASS_CLOCKED;
         default: classify = CLASS_ERROR;
       endcase
@@ -416,7 +417,7 @@
   // reads them every cycle.
   logic        local_write;
   logic [2:0]  ctrl_bits;
-  logic [4:0]  irq_enable;
+  logic [5:0]  irq_enable;
   logic [3:0]  step_write;
 
   assign local_write = pick_write & execute_local;
@@ -430,12 +431,12 @@
     .q       (ctrl_bits)
   );
 
-  gated_register #(.WIDTH(5)) u_ctrl_irq (
+  gated_register #(.WIDTH(6)) u_ctrl_irq (
     .clk     (s_axi_aclk),
     .rst_n   (config_rst_n),
     .scan_en (scan_en),
     .enable  (local_write & (pick_addr[7:2] == 6'h01) & w_strb_q[1]),
-    .d       (w_data_q[12:8]),
+    .d       (w_data_q[13:8]),
     .q       (irq_enable)
   );
 
@@ -472,23 +473,43 @@
   assign step_delay = g_step[2].value;
   assign step_die = g_step[3].value;
 
+  // Full-scale events of the lanes, after the event stretchers
+  assign event_pulse[20:5] = full_scale;
+
   // Interrupt status, set by events and cleared by writing 1
-  logic [4:0] irq_status_q;
-  logic [4:0] irq_clear;
+  logic [5:0] irq_status_q;
+  logic [5:0] irq_clear;
   logic       irq_q;
 
-  assign irq_clear = (local_write & (pick_addr[7:2] == 6'h0C) & w_strb_q[0]) ? w_data_q[4:0] : 5'd0;
+  assign irq_clear = (local_write & (pick_addr[7:2] == 6'h0C) & w_strb_q[0]) ? w_data_q[5:0] : 6'd0;
 
   always_ff @(posedge s_axi_aclk or negedge rst_axi_n) begin
     if (!rst_axi_n) begin
       irq_status_q <= '0;
       irq_q <= 1'b0;
     end else begin
-      irq_status_q <= (irq_status_q & ~irq_clear) | event_seen;
+      irq_status_q <= (irq_status_q & ~irq_clear) | {|event_seen[20:5], event_seen[4:0]};
       irq_q <= |(irq_status_q & irq_enable);
     end
   end
 
+  // Saturation status, one bit for each lane and clamp, cleared by writing 1
+  logic [15:0] sat_status_q;
+  logic [15:0] sat_clear;
+  logic        sat_write;
+
+  assign sat_write = local_write & (pick_addr[7:2] == 6'h11);
+  assign sat_clear[7:0] = (sat_write & w_strb_q[0]) ? w_data_q[7:0] : 8'd0;
+  assign sat_clear[15:8] = (sat_write & w_strb_q[1]) ? w_data_q[15:8] : 8'd0;
+
+  always_ff @(posedge s_axi_aclk or negedge rst_axi_n) begin
+    if (!rst_axi_n) begin
+      sat_status_q <= '0;
+    end else begin
+      sat_status_q <= (sat_status_q & ~sat_clear) | event_seen[20:5];
+    end
+  end
+
   assign irq = irq_q;
 
   // Read data
@@ -498,12 +519,13 @@
   always_comb begin
     case (pick_addr[7:2])
       6'h00: local_rdata = ID_VALUE;
-      6'h01: local_rdata = {19'd0, irq_enable, 5'd0, ctrl_bits};
+      6'h01: local_rdata = {18'd0, irq_enable, 5'd0, ctrl_bits};
       6'h04: local_rdata = {20'd0, step_offset};
       6'h05: local_rdata = {20'd0, step_gain};
       6'h06: local_rdata = {20'd0, step_delay};
       6'h07: local_rdata = {20'd0, step_die};
-      6'h0C: local_rdata = {27'd0, irq_status_q};
+      6'h0C: local_rdata = {26'd0, irq_status_q};
+      6'h11: local_rdata = {16'd0, sat_status_q};
       default: local_rdata = '0;
     endcase
   end
diff -ruN a/rtl/lane_correct.sv b/rtl/lane_correct.sv
--- a/rtl/lane_correct.sv	2026-12-25 00:09:04.599577778 +0000
+++ b/rtl/lane_correct.sv	2026-12-25 00:16:43.695140001 +0000
@@ -17,7 +17,9 @@
   input  logic               dist_valid,
   input  logic [TAPS*14-1:0] taps,
   output logic [13:0]        cor_sample,
-  output logic               cor_valid
+  output logic               cor_valid,
+  output logic               src_full_scale,
+  output logic               cor_full_scale
 );
 
   // Taps that read the previous frame (look-back), this frame (own) and the next (look-ahead)
@@ -478,4 +480,41 @@
 
   assign cor_valid = cor_q_valid;
 
+  // Full-scale flags for the register file
+  // The own sample is read back from its Booth digits in dist_q, so the flag needs no copy of
+  // the sample. It is at -2048 or +2047 when the digit signs 0 to 4 and the low bit of digit 0
+  // all differ from the sign of digit 5, and the low bits of digits 1 to 5 are all zero.
+  logic [17:0] own_digits;
+  logic        own_sign;
+  logic        src_full;
+  logic        cor_full;
+  logic        src_full_q;
+  logic        cor_full_q;
+
+  assign own_digits = dist_q_digits[18*LANE +: 18];
+  assign own_sign = own_digits[15];
+  assign src_full = dist_q_valid
+                    & (own_digits[0] ^ own_sign) & (own_digits[3] ^ own_sign)
+                    & (own_digits[6] ^ own_sign) & (own_digits[9] ^ own_sign)
+                    & (own_digits[12] ^ own_sign) & (own_digits[1] ^ own_sign)
+                    & ~(own_digits[4] | own_digits[7] | own_digits[10] | own_digits[13]
+                        | own_digits[16]);
+  assign cor_full = cor_q_valid & (cor_sample[12:0] == {13{~cor_sample[13]}});
+
+  // Register the flags beside the lane
+  // A flag then changes only at a clock edge or to zero at the lane's reset, so the long wire to
+  // the register file never carries a glitch of the decode.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      src_full_q <= 1'b0;
+      cor_full_q <= 1'b0;
+    end else begin
+      src_full_q <= src_full;
+      cor_full_q <= cor_full;
+    end
+  end
+
+  assign src_full_scale = src_full_q;
+  assign cor_full_scale = cor_full_q;
+
 endmodule
diff -ruN a/rtl/radome_ical.sv b/rtl/radome_ical.sv
--- a/rtl/radome_ical.sv	2026-12-25 00:09:04.599873078 +0000
+++ b/rtl/radome_ical.sv	2026-12-25 00:09:10.738682190 +0000
@@ -208,6 +208,7 @@
   logic [LANES-1:0]         raw_valid;
   logic [LANES*14-1:0]      cor_bus;
   logic [LANES-1:0]         cor_valid_lane;
+  logic [2*LANES-1:0]       full_scale;
   logic [LANES*TAPS*14-1:0] active_taps_all;
   logic [LANES*12-1:0]      active_offset_all;
   logic [LANES*TAPS*14-1:0] shadow_taps_all;
@@ -269,20 +270,22 @@
     );
 
     lane_correct #(.TAPS(TAPS), .LANE(k)) u_correct (
-      .clk        (clk),
-      .rst_n      (rst_correct_n),
-      .scan_en    (scan_en),
-      .adc_sample (adc_data[k*12 +: 12]),
-      .adc_valid  (adc_valid),
-      .offset     (active_offset_all[k*12 +: 12]),
-      .raw_sample (raw_bus[k*12 +: 12]),
-      .raw_valid  (raw_valid[k]),
-      .src_sample (dist_bus[k*12 +: 12]),
-      .dist_in    (dist_bus),
-      .dist_valid (raw_valid[0]),
-      .taps       (active_taps_all[k*TAPS*14 +: TAPS*14]),
-      .cor_sample (cor_bus[k*14 +: 14]),
-      .cor_valid  (cor_valid_lane[k])
+      .clk            (clk),
+      .rst_n          (rst_correct_n),
+      .scan_en        (scan_en),
+      .adc_sample     (adc_data[k*12 +: 12]),
+      .adc_valid      (adc_valid),
+      .offset         (active_offset_all[k*12 +: 12]),
+      .raw_sample     (raw_bus[k*12 +: 12]),
+      .raw_valid      (raw_valid[k]),
+      .src_sample     (dist_bus[k*12 +: 12]),
+      .dist_in        (dist_bus),
+      .dist_valid     (raw_valid[0]),
+      .taps           (active_taps_all[k*TAPS*14 +: TAPS*14]),
+      .cor_sample     (cor_bus[k*14 +: 14]),
+      .cor_valid      (cor_valid_lane[k]),
+      .src_full_scale (full_scale[LANES+k]),
+      .cor_full_scale (full_scale[k])
     );
 
     lane_stats #(.LANE(k)) u_stats (
@@ -567,6 +570,7 @@
     .s_axi_rvalid      (s_axi_rvalid),
     .s_axi_rready      (s_axi_rready),
     .irq               (irq),
+    .full_scale        (full_scale),
     .sol_enable        (sol_enable),
     .coef_source       (coef_source),
     .snap_hold         (snap_hold),
