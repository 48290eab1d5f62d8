Release 2.2 of radome_ical: IRQ_STATUS.SATURATION set only by an event on a SAT_STATUS bit that
read 0 before the edge or that a write of 1 clears at that edge, and revision 0x03 in ID.
The build applies it with patch -p1 to a copy of rtl/ and tb/ (make eco_src).

diff -ruN a/rtl/axil_regs.sv b/rtl/axil_regs.sv
--- a/rtl/axil_regs.sv	2026-12-26 01:28:55.287621298 +0000
+++ b/rtl/axil_regs.sv	2026-12-26 01:28:55.294919740 +0000
@@ -85,7 +85,7 @@
   input  logic                   sol_err
 );
 
-  localparam logic [31:0] ID_VALUE = {16'h5249, 8'h02, 8'(TAPS)};
+  localparam logic [31:0] ID_VALUE = {16'h5249, 8'h03, 8'(TAPS)};
 
   // Resets seen across the domains
   logic clk_down;
@@ -477,10 +477,16 @@
   assign event_pulse[20:5] = full_scale;
 
   // Interrupt status, set by events and cleared by writing 1
+  // SATURATION is set only by an event on a SAT_STATUS bit that read 0 before the edge, or that
+  // a write of 1 clears at that edge, so a lane that stays at full scale sets it once.
   logic [5:0] irq_status_q;
   logic [5:0] irq_clear;
   logic       irq_q;
 
+  // SAT_STATUS and its clears, declared here because SATURATION reads them
+  logic [15:0] sat_status_q;
+  logic [15:0] sat_clear;
+
   assign irq_clear = (local_write & (pick_addr[7:2] == 6'h0C) & w_strb_q[0]) ? w_data_q[5:0] : 6'd0;
 
   always_ff @(posedge s_axi_aclk or negedge rst_axi_n) begin
@@ -488,14 +494,13 @@
       irq_status_q <= '0;
       irq_q <= 1'b0;
     end else begin
-      irq_status_q <= (irq_status_q & ~irq_clear) | {|event_seen[20:5], event_seen[4:0]};
+      irq_status_q <= (irq_status_q & ~irq_clear)
+                      | {|(event_seen[20:5] & ~(sat_status_q & ~sat_clear)), event_seen[4:0]};
       irq_q <= |(irq_status_q & irq_enable);
     end
   end
 
   // Saturation status, one bit for each lane and clamp, cleared by writing 1
-  logic [15:0] sat_status_q;
-  logic [15:0] sat_clear;
   logic        sat_write;
 
   assign sat_write = local_write & (pick_addr[7:2] == 6'h11);
diff -ruN a/tb/axil_master.sv b/tb/axil_master.sv
--- a/tb/axil_master.sv	2026-12-26 01:28:55.288647520 +0000
+++ b/tb/axil_master.sv	2026-12-26 01:29:59.954911604 +0000
@@ -202,6 +202,62 @@
     end
   endtask
 
+  // Read with rready held low: read_held returns once the address is taken, and read_release
+  // raises rready and takes the data, so that rvalid stays high in between
+  task automatic read_held(input logic [15:0] address);
+    int cycles;
+    accesses++;
+    read_open = 1;
+    araddr <= address;
+    arvalid <= 1'b1;
+    rready <= 1'b0;
+    cycles = 0;
+    forever begin
+      @(negedge aclk);
+      if (!aresetn) begin
+        idle();
+        return;
+      end
+      if (arready) begin
+        last_start_edge = edges + 1;
+        @(posedge aclk);
+        arvalid <= 1'b0;
+        return;
+      end
+      cycles++;
+      if (cycles > TIMEOUT)
+        hang("read", address);
+    end
+  endtask
+
+  task automatic read_release(output logic [31:0] data, output logic [2:0] response);
+    int cycles;
+    cycles = 0;
+    response = ABORTED;
+    data = '0;
+    @(negedge aclk);
+    rready <= 1'b1;
+    forever begin
+      if (!aresetn) begin
+        idle();
+        return;
+      end
+      if (rvalid) begin
+        data = rdata;
+        response = {1'b0, rresp};
+        last_done_edge = edges + 1;
+        @(posedge aclk);
+        rready <= 1'b0;
+        read_open = 0;
+        return;
+      end
+      cycles++;
+      if (cycles > TIMEOUT)
+        hang("read data", araddr);
+      @(negedge aclk);
+    end
+  endtask
+
   // Offer a write address alone and return once it is taken
   task automatic write_address_only(input logic [15:0] address);
     int cycles;
diff -ruN a/tb/radome_tb.sv b/tb/radome_tb.sv
--- a/tb/radome_tb.sv	2026-12-26 01:28:55.288778022 +0000
+++ b/tb/radome_tb.sv	2026-12-26 01:44:18.898243469 +0000
@@ -13,6 +13,9 @@
   // times slower in Verilator
   localparam real PERIOD_NS = 6.25;
 
+  // Revision in ID, 0x03 from release 2.2
+  localparam logic [7:0] REVISION = 8'h03;
+
   // Register map
   localparam logic [15:0] ID = 16'h0000;
   localparam logic [15:0] CTRL = 16'h0004;
@@ -78,6 +81,15 @@
   localparam int CHECK_WINDOWS = 10;
   localparam int CHECK_RELEASE = 11;
   localparam int CHECK_CORE_FALL = 12;
+  localparam int CHECK_HELD = 13;
+  localparam int CHECK_REARM = 14;
+  localparam int CHECK_MEET_OWN = 15;
+  localparam int CHECK_MEET_IRQ = 16;
+  localparam int CHECK_TWO_LANES = 17;
+  localparam int CHECK_SAT_RESETS = 18;
+  localparam int CHECK_HANDLER = 19;
+  localparam int CHECK_WRONG_ORDER = 20;
+  localparam int CHECK_ID_TERM = 21;
 
   // Clocks and resets
   logic clk;
@@ -670,6 +682,10 @@
   // is held to the events, and every write to them clears at the edge at which its bvalid rises.
   // The history holds one entry for each s_axi_aclk edge, because bit 5 takes up to 16 events
   // at one edge and a history of single events lost them before the read.
+  // From revision 0x03 bit 5 is set at an edge only by an event on a SAT_STATUS bit that read 0
+  // before the edge, or that a write of 1 clears at that edge. Whether an edge sets bit 5 is
+  // therefore decided one s_axi_aclk edge later, once the write that cleared at it is known,
+  // by following each SAT_STATUS bit as 0, 1 or undecided (sat_step).
   localparam int SAT_IRQ = 16;
   localparam int SAT_HISTORY = 32;
   localparam int SAT_BLIND_CYCLES = 12;
@@ -818,10 +834,8 @@
         value = signed_field({18'd0, cor_data[14*lane +: 14]}, 14);
         if (sat_record)
           cor_seen[lane][value] = cycle;
-        if (value == 8191 || value == -8192) begin
+        if (value == 8191 || value == -8192)
           sat_event(lane, cycle, COR_DELAY, COR_KEEP_EDGES, 0);
-          sat_event(SAT_IRQ, cycle, COR_DELAY, COR_KEEP_EDGES, 0);
-        end
       end
     end
 
@@ -831,10 +845,8 @@
         value = u_check.source_sample(cycle, lane);
         if (sat_record)
           src_seen[lane][value] = cycle;
-        if (value == 2047 || value == -2048) begin
+        if (value == 2047 || value == -2048)
           sat_event(LANES + lane, cycle, SRC_DELAY, SRC_KEEP_EDGES, u_check.frame_unsure(cycle));
-          sat_event(SAT_IRQ, cycle, SRC_DELAY, SRC_KEEP_EDGES, u_check.frame_unsure(cycle));
-        end
       end
     end
   end
@@ -860,6 +872,58 @@
     return 0;
   endfunction
 
+  function automatic bit sat_may_be_due(input int index, input int at);
+    for (int position = 0; position < SAT_HISTORY; position++)
+      if (sat_maybe[index][position] == at)
+        return 1;
+    return 0;
+  endfunction
+
+  // Each SAT_STATUS bit after the last edge that sat_step took: sat_must_be_set for 1,
+  // sat_may_be_set for 1 or undecided
+  logic [2*LANES-1:0] sat_must_be_set;
+  logic [2*LANES-1:0] sat_may_be_set;
+  int sat_stepped;
+
+  initial begin
+    sat_must_be_set = '0;
+    sat_may_be_set = '0;
+    sat_stepped = 0;
+  end
+
+  // Take the events of one s_axi_aclk edge into bit 5 under the rule of revision 0x03
+  // An event sets bit 5 where its SAT_STATUS bit read 0 before the edge or a write of 1 clears
+  // it at the edge; s_axi_aresetn counts as such a clear. The edge is added to the history of
+  // bit 5 as sure where a sure event meets a bit that surely read 0 or is cleared, and as
+  // undecided where any event may meet a bit that may have read 0.
+  function automatic void sat_step(input int edge_cycle);
+    bit sure_new;
+    bit maybe_new;
+    bit event_sure;
+    bit event_maybe;
+    bit cleared;
+    if (edge_cycle <= sat_stepped)
+      return;
+    sat_stepped = edge_cycle;
+    sure_new = 0;
+    maybe_new = 0;
+    for (int index = 0; index < 2 * LANES; index++) begin
+      event_sure = sat_due(index, edge_cycle);
+      event_maybe = sat_may_be_due(index, edge_cycle);
+      cleared = sat_cleared[index] >= edge_cycle;
+      if (event_sure && (cleared || !sat_may_be_set[index]))
+        sure_new = 1;
+      if ((event_sure || event_maybe) && (cleared || !sat_must_be_set[index]))
+        maybe_new = 1;
+      sat_must_be_set[index] = (sat_must_be_set[index] && !cleared) || event_sure;
+      sat_may_be_set[index] = (sat_may_be_set[index] && !cleared) || event_sure || event_maybe;
+    end
+    if (sure_new)
+      sat_sure_at(SAT_IRQ, edge_cycle);
+    else if (maybe_new)
+      sat_maybe_at(SAT_IRQ, edge_cycle);
+  endfunction
+
   // Follow the writes and reads of SAT_STATUS and IRQ_STATUS on the bus
   logic [15:2] bus_write_address;
   logic [31:0] bus_write_data;
@@ -868,12 +932,19 @@
   bit          bus_bvalid_seen;
   bit          bus_rvalid_seen;
 
+  // +no_sat_model leaves the reads unchecked by the model, so that only a run's own checks judge
+  bit          sat_model_reads;
+
+  initial
+    sat_model_reads = !$test$plusargs("no_sat_model");
+
   always @(posedge s_axi_aclk) begin
     logic [SAT_IRQ:0] sure;
     logic [SAT_IRQ:0] maybe;
     if (!s_axi_aresetn || !judging) begin
       bus_bvalid_seen = 0;
       bus_rvalid_seen = 0;
+      sat_step(cycle - 2);
     end
     else begin
       if (s_axi_awvalid_pin && s_axi_awready === 1'b1)
@@ -896,8 +967,11 @@
       end
       bus_bvalid_seen = s_axi_bvalid === 1'b1;
 
+      // bit 5 at the edge of that write, now that its clears are known
+      sat_step(cycle - 2);
+
       // a read returns the register as it was one s_axi_aclk edge before its rvalid rose
-      if (s_axi_rvalid === 1'b1 && !bus_rvalid_seen && s_axi_rresp == 2'b00) begin
+      if (s_axi_rvalid === 1'b1 && !bus_rvalid_seen && s_axi_rresp == 2'b00 && sat_model_reads) begin
         sat_expect(cycle - 4, sure, maybe);
         if (bus_read_address == SAT_STATUS[15:2]) begin
           sat_reads++;
@@ -1014,7 +1088,7 @@
   task automatic check_id();
     logic [31:0] data;
     reg_read_timed(ID, data, FAST_CYCLES);
-    if (data != {16'h5249, 8'h02, 8'(TAPS)})
+    if (data != {16'h5249, REVISION, 8'(TAPS)})
       fail($sformatf("ID reads 0x%08h", data));
   endtask
 
@@ -1304,6 +1378,13 @@
     logic [2:0] response;
     int fall;
     int value;
+    int part;
+
+    // +sat_part=N runs part N of the saturation interrupt's checks alone (0: all of them)
+    if ($value$plusargs("sat_part=%d", part)) begin
+      saturation_interrupt(part);
+      return;
+    end
 
     // both resets together at their minimum length, then each alone
     check_id();
@@ -1410,7 +1491,7 @@
         end
       join
       first_access_after_bus_reset(ID, data);
-      if (data != {16'h5249, 8'h02, 8'(TAPS)})
+      if (data != {16'h5249, REVISION, 8'(TAPS)})
         fail($sformatf("ID reads 0x%08h after both resets", data));
       check_id();
       reg_expect(CTRL, 0, 32'hFFFF_FFFF);
@@ -1446,6 +1527,7 @@
     expect_set(1);
     report_progress("rst_n in test mode");
     run_check(CHECK_CORE_FALL);
+    saturation_interrupt(0);
   endtask
 
   // Solver state through the register file
@@ -2300,6 +2382,610 @@
     report_progress($sformatf("events around a fall of rst_n in %0d trials", trials));
   endtask
 
+  // Saturation interrupt of revision 0x03
+  // SATURATION is set only by an event on a SAT_STATUS bit that read 0 before the edge, or that
+  // a write of 1 clears at that edge (the interface document, section Control and status
+  // registers). Every expectation below follows from that rule. With the identity filter,
+  // +2047 on lane k gives a source event alone (bit 8+k), and -2048 a source event and, four
+  // cycles later, a corrected one (bit k).
+
+  // Hold a frame on adc_data from the edge of a capture on, until release_hold
+  task automatic hold_frame(input logic [96:0] frame, output int capture);
+    logic [96:0] frames [$];
+    frames.push_back(frame);
+    capture = cycle + 6;
+    frames_at(capture, frames);
+    u_samples.directed_idle = frame;
+  endtask
+
+  task automatic release_hold();
+    u_samples.directed_idle = {1'b1, 96'd0};
+    clocks(16);
+  endtask
+
+  // A frame of zeros with lanes at full scale, +2047 for the lanes of plus, -2048 for those of minus
+  function automatic logic [96:0] full_frame(input logic [LANES-1:0] plus, input logic [LANES-1:0] minus);
+    int raw [LANES];
+    foreach (raw[lane])
+      raw[lane] = minus[lane] ? -2048 : (plus[lane] ? 2047 : 0);
+    return frame_of(raw, 1);
+  endfunction
+
+  // The edges at which a frame captured at a cycle sets its source and corrected bits
+  function automatic int src_due(input int capture);
+    return bus_edge_from(capture + SRC_DELAY);
+  endfunction
+
+  function automatic int cor_due(input int capture);
+    return bus_edge_from(capture + LATENCY - 1 + COR_DELAY);
+  endfunction
+
+  // Read both registers and hold them to the rule's outcome
+  task automatic expect_outcome(input logic [15:0] want_sat, input bit want_saturation, input string what);
+    logic [31:0] data;
+    reg_read_timed(SAT_STATUS, data, FAST_CYCLES);
+    if (data != {16'd0, want_sat})
+      fail($sformatf("SAT_STATUS reads 0x%08h %s, the rule gives 0x%04h", data, what, want_sat));
+    reg_read_timed(IRQ_STATUS, data, FAST_CYCLES);
+    if (data[5] != want_saturation)
+      fail($sformatf("IRQ_STATUS reads 0x%08h %s, the rule gives SATURATION %0d", data, what, want_saturation));
+  endtask
+
+  // A write to IRQ_STATUS or SAT_STATUS that clears at the s_axi_aclk edge of a cycle
+  task automatic write_at(input int edge_cycle, input logic [15:0] address, input logic [31:0] data,
+                          input logic [3:0] strobe);
+    wait_start(edge_cycle - 2);
+    write_status(address, data, strobe);
+    check_start(edge_cycle - 2);
+  endtask
+
+  // Hold irq low before a cycle and high from it on, up to a later cycle
+  task automatic irq_rises_at(input int rise, input int last, input string what);
+    do begin
+      @(negedge clk);
+      if ((cycle < rise && irq !== 1'b0) || (cycle >= rise && irq !== 1'b1))
+        fail($sformatf("irq is %b at cycle %0d %s, it should rise at cycle %0d", irq, cycle, what, rise));
+    end while (cycle < last);
+  endtask
+
+  // The handler: read SATURATION set with irq high, clear it, and hold irq low for some cycles
+  task automatic handler_clear(input int quiet, input string what);
+    logic [31:0] data;
+    int cleared;
+    reg_read_timed(IRQ_STATUS, data, FAST_CYCLES);
+    if (!data[5] || irq !== 1'b1)
+      fail($sformatf("IRQ_STATUS reads 0x%08h with irq %b %s, before the handler clears it", data, irq, what));
+    write_status(IRQ_STATUS, IRQ_SATURATION, 4'hF);
+    cleared = 2 * u_axi.last_start_edge + 1;
+    do begin
+      @(negedge clk);
+      if ((cycle < cleared + 2 && irq !== 1'b1) || (cycle >= cleared + 2 && irq !== 1'b0))
+        fail($sformatf("irq is %b at cycle %0d %s, the handler cleared SATURATION at cycle %0d", irq, cycle, what,
+                       cleared));
+    end while (cycle < cleared + quiet);
+  endtask
+
+  // A held lane's events reach its bit in every s_axi_aclk cycle
+  task automatic expect_held(input int index, input string what);
+    for (int back = 0; back < 4; back++)
+      if (!sat_due(index, bus_edge_from(cycle - 2) - 2 * back))
+        fail($sformatf("no event on bit %0d at cycle %0d %s", index, bus_edge_from(cycle - 2) - 2 * back, what));
+  endtask
+
+  // Set some SAT_STATUS bits from cleared registers with one lone frame, then clear SATURATION
+  // unless it is to stay set
+  task automatic prepare_bits(input logic [96:0] frame, input bit saturation);
+    int capture;
+    clear_sat();
+    if (frame[95:0] != 0) begin
+      lone_frame(frame, 0, capture);
+      wait_cycle(cor_due(capture) + 4);
+    end
+    if (!saturation)
+      write_status(IRQ_STATUS, IRQ_SATURATION, 4'hF);
+  endtask
+
+  // One SATURATION for each new bit while lanes stay at full scale, with irq under CTRL bit 13
+  task automatic sat_held();
+    int capture;
+    int due;
+    clear_sat();
+    reg_write(CTRL, SAT_IRQ_ENABLE);
+    expect_irq(0, 4);
+
+    // lane 2 at +2047 sets bit 10 once, and irq stays low after the handler
+    hold_frame(full_frame(8'h04, 8'h00), capture);
+    due = src_due(capture);
+    irq_rises_at(due + 2, due + 8, "with lane 2 held at full scale");
+    handler_clear(300, "with lane 2 held at full scale");
+    expect_held(10, "with lane 2 held");
+    expect_outcome(16'h0400, 0, "after the handler, with lane 2 held at full scale");
+    expect_irq(0, 40);
+
+    // lane 6 joins: its new bit 14 sets SATURATION once more
+    hold_frame(full_frame(8'h44, 8'h00), capture);
+    due = src_due(capture);
+    irq_rises_at(due + 2, due + 8, "when lane 6 joins lane 2 at full scale");
+    handler_clear(300, "with lanes 2 and 6 held");
+    expect_held(10, "with lanes 2 and 6 held");
+    expect_held(14, "with lanes 2 and 6 held");
+    expect_outcome(16'h4400, 0, "after the handler, with lanes 2 and 6 held");
+
+    // lane 5 joins at -2048: bit 13 and, one or two edges later, bit 5 are new, and a clear of
+    // SATURATION at the edge of the first corrected event keeps it set
+    hold_frame(full_frame(8'h44, 8'h20), capture);
+    write_at(cor_due(capture), IRQ_STATUS, IRQ_SATURATION, 4'hF);
+    wait_cycle(cor_due(capture) + 6);
+    expect_outcome(16'h6420, 1, "after a clear of SATURATION at the edge of the first corrected event of lane 5");
+    handler_clear(400, "with lanes 2, 5 and 6 held");
+    expect_held(5, "with lanes 2, 5 and 6 held");
+    expect_outcome(16'h6420, 0, "after the handler, with lanes 2, 5 and 6 held");
+
+    // a write of 1 to SAT_STATUS bit 13 re-arms it: the held lane's event at that edge meets the
+    // clear and sets SATURATION, and the bit stays set
+    write_status(SAT_STATUS, 32'h0000_2000, 4'hF);
+    due = 2 * u_axi.last_start_edge + 1;
+    irq_rises_at(due + 2, due + 6, "after a write of 1 to SAT_STATUS bit 13 with lane 5 held");
+    expect_outcome(16'h6420, 1, "after a write of 1 to bit 13 with lane 5 held at full scale");
+    handler_clear(200, "after the re-arm of bit 13, with lanes 2, 5 and 6 held");
+    release_hold();
+    reg_write(CTRL, 0);
+    report_progress("SATURATION once for each new bit of lanes held at full scale, irq quiet after the handler");
+  endtask
+
+  // A write of 1 to a SAT_STATUS bit re-arms it for the next event, and only a write that clears it
+  task automatic sat_rearm();
+    int capture;
+    prepare_bits(full_frame(8'h02, 8'h00), 0);
+    expect_outcome(16'h0200, 0, "after an event on lane 1 and a clear of SATURATION");
+
+    // the next event meets a bit that stays set
+    lone_frame(full_frame(8'h02, 8'h00), 1, capture);
+    wait_cycle(src_due(capture) + 6);
+    expect_outcome(16'h0200, 0, "after a second event on lane 1, whose bit 9 stayed set");
+
+    // a write of 1 without strobe 1, or to another bit, does not clear bit 9 and does not re-arm it
+    write_status(SAT_STATUS, 32'h0000_0200, 4'b1101);
+    write_status(SAT_STATUS, 32'h0000_FDFF, 4'hF);
+    lone_frame(full_frame(8'h02, 8'h00), 0, capture);
+    wait_cycle(src_due(capture) + 6);
+    expect_outcome(16'h0200, 0, "after writes that leave bit 9 and an event on lane 1");
+
+    // a write of 1 to bit 9 clears it and does not set SATURATION, and the next event sets both
+    write_status(SAT_STATUS, 32'h0000_0200, 4'hF);
+    expect_outcome(16'h0000, 0, "after a write of 1 to bit 9");
+    lone_frame(full_frame(8'h02, 8'h00), 1, capture);
+    wait_cycle(src_due(capture) + 6);
+    expect_outcome(16'h0200, 1, "after the event on lane 1 that follows the write of 1 to bit 9");
+    report_progress("a write of 1 to a SAT_STATUS bit re-arms it");
+  endtask
+
+  // An event and a write of 1 to its own SAT_STATUS bit at one edge, and one edge apart
+  task automatic sat_meet_own();
+    logic [96:0] frame;
+    logic [15:0] earlier;
+    int capture;
+    int due;
+    int index;
+    logic [15:0] want;
+    for (int cor = 0; cor < 2; cor++)
+      for (int parity = 0; parity < 2; parity++)
+        for (int shift = -2; shift <= 2; shift += 2) begin
+          frame = cor ? full_frame(8'h00, 8'h40) : full_frame(8'h02, 8'h00);
+          earlier = cor ? 16'h4040 : 16'h0200;
+          index = cor ? 6 : 9;
+          prepare_bits(frame, 0);
+          lone_frame(frame, parity, capture);
+          due = cor ? cor_due(capture) : src_due(capture);
+          write_at(due + shift, SAT_STATUS, 32'(1) << index, 4'hF);
+          wait_cycle(due + 6);
+          want = earlier;
+          want[index] = shift <= 0;
+          expect_outcome(want, shift <= 0, $sformatf("after an event on bit %0d at cycle %0d and a write of 1 to it at cycle %0d",
+                                                     index, due, due + shift));
+        end
+
+    // a write of 1 to another bit at the edge of the event does not re-arm bit 9
+    prepare_bits(full_frame(8'h0A, 8'h00), 0);
+    lone_frame(full_frame(8'h02, 8'h00), 1, capture);
+    due = src_due(capture);
+    write_at(due, SAT_STATUS, 32'h0000_0800, 4'hF);
+    wait_cycle(due + 6);
+    expect_outcome(16'h0200, 0, "after an event on bit 9 and a write of 1 to bit 11 at one edge");
+
+    // nor does a write of 1 to bit 9 without strobe 1
+    prepare_bits(full_frame(8'h02, 8'h00), 0);
+    lone_frame(full_frame(8'h02, 8'h00), 0, capture);
+    due = src_due(capture);
+    write_at(due, SAT_STATUS, 32'h0000_0200, 4'b1101);
+    wait_cycle(due + 6);
+    expect_outcome(16'h0200, 0, "after an event on bit 9 and a write of 1 to it without strobe 1 at one edge");
+    report_progress("events meeting a write of 1 to their own SAT_STATUS bit");
+  endtask
+
+  // An event and a write of 1 to IRQ_STATUS.SATURATION at one edge, and one edge apart
+  task automatic sat_meet_irq();
+    int capture;
+    int due;
+    for (int staying = 0; staying < 2; staying++)
+      for (int parity = 0; parity < 2; parity++)
+        for (int shift = -2; shift <= 2; shift += 2) begin
+          // bit 11 set, SATURATION set, and bit 12 set too when its event is to meet a set bit
+          prepare_bits(full_frame(staying ? 8'h18 : 8'h08, 8'h00), 1);
+          lone_frame(full_frame(8'h10, 8'h00), parity, capture);
+          due = src_due(capture);
+          write_at(due + shift, IRQ_STATUS, IRQ_SATURATION, 4'hF);
+          wait_cycle(due + 6);
+          expect_outcome(16'h1800, !staying && shift <= 0,
+                         $sformatf("after an event on %s bit 12 at cycle %0d and a write of 1 to SATURATION at cycle %0d",
+                                   staying ? "the set" : "the new", due, due + shift));
+        end
+    report_progress("events meeting a write of 1 to IRQ_STATUS.SATURATION");
+  endtask
+
+  // Events of two lanes in one cycle
+  task automatic sat_two_lanes();
+    int capture;
+    int due;
+
+    // both bits new, in both phases
+    for (int parity = 0; parity < 2; parity++) begin
+      prepare_bits(96'd0, 0);
+      expect_outcome(16'h0000, 0, "after SAT_STATUS and SATURATION were cleared");
+      lone_frame(full_frame(8'h18, 8'h00), parity, capture);
+      wait_cycle(src_due(capture) + 6);
+      expect_outcome(16'h1800, 1, "after events on the new bits 11 and 12 in one cycle");
+
+      // both bits set
+      write_status(IRQ_STATUS, IRQ_SATURATION, 4'hF);
+      lone_frame(full_frame(8'h18, 8'h00), parity, capture);
+      wait_cycle(src_due(capture) + 6);
+      expect_outcome(16'h1800, 0, "after events on the set bits 11 and 12 in one cycle");
+    end
+
+    // one bit set and one new
+    write_status(SAT_STATUS, 32'h0000_1000, 4'hF);
+    lone_frame(full_frame(8'h18, 8'h00), 0, capture);
+    wait_cycle(src_due(capture) + 6);
+    expect_outcome(16'h1800, 1, "after events on the set bit 11 and the new bit 12 in one cycle");
+
+    // one bit set and one that meets its own clear
+    write_status(IRQ_STATUS, IRQ_SATURATION, 4'hF);
+    lone_frame(full_frame(8'h18, 8'h00), 1, capture);
+    due = src_due(capture);
+    write_at(due, SAT_STATUS, 32'h0000_0800, 4'hF);
+    wait_cycle(due + 6);
+    expect_outcome(16'h1800, 1, "after events on bits 11 and 12 in one cycle with a write of 1 to bit 11 at that edge");
+
+    // one bit set and one new, with a write of 1 to SATURATION at that edge
+    write_status(SAT_STATUS, 32'h0000_0800, 4'hF);
+    lone_frame(full_frame(8'h18, 8'h00), 0, capture);
+    due = src_due(capture);
+    write_at(due, IRQ_STATUS, IRQ_SATURATION, 4'hF);
+    wait_cycle(due + 6);
+    expect_outcome(16'h1800, 1, "after events on the set bit 12 and the new bit 11 with a write of 1 to SATURATION at that edge");
+
+    // all sixteen bits set, then a frame at -2048 on every lane
+    write_status(IRQ_STATUS, IRQ_SATURATION, 4'hF);
+    lone_frame(full_frame(8'h00, 8'hFF), 1, capture);
+    wait_cycle(cor_due(capture) + 6);
+    expect_outcome(16'hFFFF, 1, "after a frame of -2048 on every lane with bits 11 and 12 set");
+    write_status(IRQ_STATUS, IRQ_SATURATION, 4'hF);
+    lone_frame(full_frame(8'h00, 8'hFF), 0, capture);
+    wait_cycle(cor_due(capture) + 6);
+    expect_outcome(16'hFFFF, 0, "after a frame of -2048 on every lane with every bit set");
+    report_progress("events of two lanes and of every lane in one cycle");
+  endtask
+
+  // A lane held at full scale through each reset alone: rst_n keeps SAT_STATUS, so its events
+  // after the reset meet a set bit, and s_axi_aresetn clears both registers, so its first
+  // recorded event after the release is new
+  task automatic sat_resets();
+    int capture;
+    int fall;
+    clear_sat();
+    reg_write(CTRL, SAT_IRQ_ENABLE);
+    hold_frame(full_frame(8'h00, 8'h08), capture);
+    irq_rises_at(src_due(capture) + 2, src_due(capture) + 4, "with lane 3 held at -2048");
+    wait_cycle(cor_due(capture) + 4);
+    handler_clear(100, "with lane 3 held at -2048");
+
+    // rst_n alone: irq low throughout, the bits kept, no SATURATION from the events after it
+    fall = cycle;
+    fork
+      reset_core(CORE_RESET_CYCLES);
+      begin
+        do begin
+          @(negedge clk);
+          if (irq !== 1'b0)
+            fail($sformatf("irq is %b at cycle %0d, %0d cycles after rst_n fell with lane 3 held", irq, cycle,
+                           cycle - fall));
+        end while (cycle < fall + 2 * CORE_RESET_CYCLES + 300);
+      end
+    join
+    if (!(src_seen[3].exists(-2048) && src_seen[3][-2048] > fall + CORE_RESET_CYCLES + 100))
+      fail("lane 3 took no sample of -2048 after rst_n");
+    expect_held(11, "after rst_n with lane 3 held");
+    expect_held(3, "after rst_n with lane 3 held");
+    expect_outcome(16'h0808, 0, "after rst_n alone with lane 3 held at -2048");
+    reg_expect(CTRL, SAT_IRQ_ENABLE, 32'hFFFF_FFFF);
+
+    // s_axi_aresetn alone: both registers and CTRL cleared, then the held lane's bits are new
+    reset_bus(BUS_RESET_CYCLES);
+    aclocks(16);
+    expect_held(11, "after s_axi_aresetn with lane 3 held");
+    expect_outcome(16'h0808, 1, "after s_axi_aresetn alone with lane 3 held at -2048");
+    reg_expect(CTRL, 0, 32'hFFFF_FFFF);
+    expect_irq(0, 8);
+    reg_write(CTRL, SAT_IRQ_ENABLE);
+    clocks(2);
+    expect_irq(1, 8);
+    handler_clear(300, "after s_axi_aresetn, with lane 3 held at -2048");
+    expect_outcome(16'h0808, 0, "after the handler, with lane 3 held at -2048");
+    release_hold();
+    reg_write(CTRL, 0);
+    clear_sat();
+    report_progress("lane held at full scale through rst_n and s_axi_aresetn");
+  endtask
+
+  // Handler order
+  // A handler's three steps fall at the edges of cycles first, first + 8 and first + 16. The
+  // order of the interface document (section Control and status registers) clears SATURATION,
+  // reads SAT_STATUS and writes back the bits read. The wrong order reads, writes back and clears
+  // SATURATION last.
+  localparam int HANDLER_STEP = 8;
+  localparam logic [96:0] IDLE_FRAME = {1'b1, 96'd0};
+
+  // SATURATION after the s_axi_aclk edge of a cycle, set before the handler, cleared by it and
+  // set again by the event on a new bit that arrives at or after the clear
+  function automatic bit saturation_after(input int at, input int clear, input int arrival);
+    return at < clear || (arrival >= clear && at >= arrival);
+  endfunction
+
+  // Hold irq one s_axi_aclk cycle behind that level from now up to a cycle
+  task automatic irq_follows(input int clear, input int arrival, input int last, input string what);
+    int level_edge;
+    do begin
+      @(negedge clk);
+      level_edge = bus_edge_from(cycle - 3);
+      if (irq !== saturation_after(level_edge, clear, arrival))
+        fail($sformatf("irq is %b at cycle %0d %s, SATURATION cleared at cycle %0d and set again at cycle %0d",
+                       irq, cycle, what, clear, arrival));
+    end while (cycle < last);
+  endtask
+
+  // Read SAT_STATUS with its rvalid rising at the s_axi_aclk edge of a cycle
+  task automatic read_at(input int edge_cycle, output logic [31:0] data);
+    wait_start(edge_cycle - 2);
+    reg_read_timed(SAT_STATUS, data, FAST_CYCLES);
+    check_start(edge_cycle - 2);
+  endtask
+
+  // Take the three steps in either order, the write-back with the bits read
+  task automatic handler_steps(input bit documented, input int first, output logic [31:0] seen);
+    int clear;
+    int read_edge;
+    clear = documented ? first : first + 2 * HANDLER_STEP;
+    read_edge = documented ? first + HANDLER_STEP : first;
+    seen = '0;
+    for (int step = 0; step < 3; step++) begin
+      if (first + step * HANDLER_STEP == clear)
+        write_at(clear, IRQ_STATUS, IRQ_SATURATION, 4'hF);
+      else if (first + step * HANDLER_STEP == read_edge)
+        read_at(read_edge, seen);
+      else
+        write_at(first + step * HANDLER_STEP, SAT_STATUS, seen, 4'hF);
+    end
+  endtask
+
+  // One handler with bit 9 and SATURATION set, and a first event on bit 10 (lane 2 at +2047) at
+  // an offset from the handler's first step, in the clk phase that the offset picks
+  task automatic handler_trial(input bit documented, input int offset);
+    logic [96:0] frames [$];
+    logic [31:0] seen;
+    int first;
+    int clear;
+    int read_edge;
+    int arrival;
+    int capture;
+    int start;
+    string order;
+    string what;
+    prepare_bits(full_frame(8'h02, 8'h00), 1);
+    first = bus_edge_from(cycle + 24);
+    clear = documented ? first : first + 2 * HANDLER_STEP;
+    read_edge = documented ? first + HANDLER_STEP : first;
+    arrival = first + offset;
+    capture = arrival - SRC_DELAY - ((offset + 2) / 2) % 2;
+    order = documented ? "documented" : "wrong";
+    what = $sformatf("in the %s order with an event on bit 10 at cycle %0d and the first step at cycle %0d", order,
+                     arrival, first);
+
+    // place the event's frame behind idle frames, so that the steps need not wait for it
+    start = first - 12;
+    while (start + frames.size() < capture)
+      frames.push_back(IDLE_FRAME);
+    frames.push_back(full_frame(8'h04, 8'h00));
+    frames_at(start, frames);
+    if (src_due(capture) != arrival)
+      fail($sformatf("event placed for cycle %0d lands at cycle %0d", arrival, src_due(capture)));
+
+    fork
+      handler_steps(documented, first, seen);
+      irq_follows(clear, arrival, first + 2 * HANDLER_STEP + 12, what);
+    join
+    if (seen != ((arrival < read_edge) ? 32'h0000_0600 : 32'h0000_0200))
+      fail($sformatf("SAT_STATUS reads 0x%08h %s", seen, what));
+    expect_outcome((arrival >= read_edge) ? 16'h0400 : 16'h0000, arrival >= clear, {"after the handler ", what});
+
+    // a bit lost to the wrong order raises nothing at its next event either
+    if (arrival >= read_edge && arrival < clear) begin
+      lone_frame(full_frame(8'h04, 8'h00), offset % 4 == 0, capture);
+      do begin
+        @(negedge clk);
+        if (irq !== 1'b0)
+          fail($sformatf("irq is %b at cycle %0d after a second event on bit 10 at cycle %0d %s", irq, cycle,
+                         src_due(capture), what));
+      end while (cycle < src_due(capture) + 12);
+      expect_outcome(16'h0400, 0, $sformatf("after a second event on bit 10 %s", what));
+    end
+  endtask
+
+  // A lane held at full scale through the handler: its bit, written back at step 3, is set again
+  // with SATURATION by the event at that edge
+  task automatic handler_held();
+    logic [31:0] seen;
+    int capture;
+    int first;
+    clear_sat();
+    reg_write(CTRL, SAT_IRQ_ENABLE);
+    hold_frame(full_frame(8'h02, 8'h00), capture);
+    irq_rises_at(src_due(capture) + 2, src_due(capture) + 4, "with lane 1 held at full scale");
+    for (int pass = 0; pass < 2; pass++) begin
+      first = bus_edge_from(cycle + 8);
+      fork
+        handler_steps(1, first, seen);
+        irq_follows(first, first + 2 * HANDLER_STEP, first + 2 * HANDLER_STEP + 12,
+                    $sformatf("in handler %0d with lane 1 held at full scale", pass + 1));
+      join
+      if (seen != 32'h0000_0200)
+        fail($sformatf("SAT_STATUS reads 0x%08h in handler %0d with lane 1 held at full scale", seen, pass + 1));
+      expect_held(9, "through the handler");
+      expect_outcome(16'h0200, 1, $sformatf("after handler %0d with lane 1 held at full scale", pass + 1));
+    end
+    release_hold();
+    write_status(IRQ_STATUS, IRQ_SATURATION, 4'hF);
+  endtask
+
+  // The documented order, with the event before, at and between its steps and after it
+  task automatic sat_handler();
+    reg_write(CTRL, SAT_IRQ_ENABLE);
+    for (int offset = -2; offset <= 2 * HANDLER_STEP + 2; offset += 2)
+      handler_trial(1, offset);
+    handler_held();
+    reg_write(CTRL, 0);
+    clear_sat();
+    report_progress("handler in the documented order, an event at every edge of it");
+  endtask
+
+  // The wrong order loses the first event on a new bit from its read up to its clear
+  task automatic sat_wrong_order();
+    reg_write(CTRL, SAT_IRQ_ENABLE);
+    for (int offset = -2; offset <= 2 * HANDLER_STEP + 2; offset += 2)
+      handler_trial(0, offset);
+    reg_write(CTRL, 0);
+    clear_sat();
+    report_progress("handler that clears SATURATION last, an event at every edge of it");
+  endtask
+
+  // Hold a read to a known value under a mask that holds bit 8
+  task automatic expect_bit8(input logic [15:0] address, input logic [31:0] data, input logic [31:0] want,
+                             input logic [31:0] mask, input string what);
+    if ((data & mask) !== want)
+      fail($sformatf("register 0x%04h reads 0x%08h with bit 8 %b, %s gives 0x%08h under mask 0x%08h", address,
+                     data, data[8], what, want, mask));
+  endtask
+
+  // Read data bit 8 around the ID term
+  // Release 2.2 adds ID's read term into read data bit 8. A CTRL read is held with rready low
+  // while the slave executes a write to ID, and every register is read once with bit 8 known.
+  task automatic id_term_reads();
+    logic [31:0] held;
+    logic [31:0] data;
+    logic [2:0] response;
+    bit written;
+    int capture;
+    for (int enable = 0; enable < 2; enable++) begin
+      reg_write(CTRL, enable ? 32'h0000_0100 : 32'h0);
+      u_axi.read_held(CTRL);
+      do
+        @(negedge s_axi_aclk);
+      while (s_axi_rvalid !== 1'b1);
+      held = s_axi_rdata;
+      written = 0;
+      fork
+        begin
+          write_error(ID, 32'hFFFF_FFFF);
+          aclocks(4);
+          written = 1;
+        end
+        do begin
+          @(negedge s_axi_aclk);
+          if (s_axi_rvalid !== 1'b1 || s_axi_rdata !== held)
+            fail($sformatf("CTRL read held with rready low shows rvalid %b and 0x%08h, first 0x%08h", s_axi_rvalid,
+                           s_axi_rdata, held));
+        end while (!written);
+      join
+      u_axi.read_release(data, response);
+      if (response != 3'd0 || data != (enable ? 32'h0000_0100 : 32'h0))
+        fail($sformatf("CTRL read held across a write to ID answered %0d with 0x%08h, IRQ_ENABLE bit 0 is %0d",
+                       response, data, enable));
+    end
+    reg_write(CTRL, 0);
+    check_id();
+    report_progress("CTRL read held with rready low across a write to ID, IRQ_ENABLE bit 0 at 0 and 1");
+
+    // clk-domain registers just after rst_n, which clears them, so bit 8 reads 0
+    reset_core(CORE_RESET_CYCLES);
+    read_after_reset(STATUS, data);
+    expect_bit8(STATUS, data, 0, 32'h0000_0100, "STATUS after rst_n");
+    reg_read_timed(SETS, data, WINDOW_CYCLES);
+    expect_bit8(SETS, data, 0, 32'h0000_0100, "SETS after rst_n");
+    reg_read_timed(CRC_ERRORS, data, WINDOW_CYCLES);
+    expect_bit8(CRC_ERRORS, data, 0, 32'h0000_0100, "CRC_ERRORS after rst_n");
+    reg_read_timed(RESYNCS, data, WINDOW_CYCLES);
+    expect_bit8(RESYNCS, data, 0, 32'h0000_0100, "RESYNCS after rst_n");
+    reg_read_timed(SOL_UPDATES, data, WINDOW_CYCLES);
+    expect_bit8(SOL_UPDATES, data, 0, 32'h0000_0100, "SOL_UPDATES after rst_n");
+    reg_read_timed(SNAP_STATUS, data, WINDOW_CYCLES);
+    expect_bit8(SNAP_STATUS, data, 0, 32'h0000_0100, "SNAP_STATUS after rst_n");
+
+    // registers that the bench sets, every bit but bit 8 where it can
+    reg_write(CTRL, 32'h0000_3E00);
+    reg_read_timed(CTRL, data, FAST_CYCLES);
+    expect_bit8(CTRL, data, 32'h0000_3E00, 32'hFFFF_FFFF, "CTRL written 0x00003E00");
+    reg_write(CTRL, 0);
+    for (int step = 0; step < 4; step++) begin
+      logic [15:0] address;
+      logic [31:0] kept;
+      address = STEP_OFFSET + 16'(4 * step);
+      reg_read_timed(address, kept, FAST_CYCLES);
+      reg_write(address, 32'h0000_0EFF);
+      reg_read_timed(address, data, FAST_CYCLES);
+      expect_bit8(address, data, 32'h0000_0EFF, 32'hFFFF_FFFF, "a step register written 0x00000EFF");
+      reg_write(address, kept);
+    end
+    reg_read_timed(IRQ_STATUS, data, FAST_CYCLES);
+    expect_bit8(IRQ_STATUS, data, 0, 32'hFFFF_FFC0, "IRQ_STATUS, whose bits above 5 read 0");
+    clear_sat();
+    lone_frame(full_frame(8'h00, 8'hFE), 0, capture);
+    wait_cycle(cor_due(capture) + 4);
+    reg_read_timed(SAT_STATUS, data, FAST_CYCLES);
+    expect_bit8(SAT_STATUS, data, 32'h0000_FEFE, 32'hFFFF_FFFF, "SAT_STATUS after -2048 on lanes 1 to 7");
+    clear_sat();
+
+    // addresses that share bits [7:2] with ID: a tap of the identity filter, and SLVERR's zero data
+    reg_read_timed(coef_address(0, 0, 0), data, WINDOW_CYCLES);
+    expect_bit8(coef_address(0, 0, 0), data, 0, 32'hFFFF_FFFF, "active tap 0 of lane 0 under the identity filter");
+    read_error(16'h0100);
+    check_id();
+    report_progress("read data bit 8 set by ID alone");
+  endtask
+
+  // Run the saturation interrupt's checks, or only the part numbered CHECK_HELD to
+  // CHECK_ID_TERM, with the identity filter that test=reset_length leaves
+  task automatic saturation_interrupt(input int part);
+    check_identity();
+    start_directed();
+    sat_record = 1;
+    for (int number = CHECK_HELD; number <= CHECK_ID_TERM; number++)
+      if (part == 0 || part == number)
+        run_check(number);
+    sat_record = 0;
+    u_samples.source = SOURCE_RANDOM;
+    clocks(100);
+  endtask
+
   // Directed checks of the full-scale flags, each in a process of its own
   // The simulator builds every process as one function, and the main sequence is already the
   // largest to compile, so a run asks for a check by its number and waits until it is done.
@@ -2407,6 +3093,60 @@
     check_asked = CHECK_NONE;
   end
 
+  initial forever begin
+    wait (check_asked == CHECK_HELD);
+    sat_held();
+    check_asked = CHECK_NONE;
+  end
+
+  initial forever begin
+    wait (check_asked == CHECK_REARM);
+    sat_rearm();
+    check_asked = CHECK_NONE;
+  end
+
+  initial forever begin
+    wait (check_asked == CHECK_MEET_OWN);
+    sat_meet_own();
+    check_asked = CHECK_NONE;
+  end
+
+  initial forever begin
+    wait (check_asked == CHECK_MEET_IRQ);
+    sat_meet_irq();
+    check_asked = CHECK_NONE;
+  end
+
+  initial forever begin
+    wait (check_asked == CHECK_TWO_LANES);
+    sat_two_lanes();
+    check_asked = CHECK_NONE;
+  end
+
+  initial forever begin
+    wait (check_asked == CHECK_SAT_RESETS);
+    sat_resets();
+    check_asked = CHECK_NONE;
+  end
+
+  initial forever begin
+    wait (check_asked == CHECK_HANDLER);
+    sat_handler();
+    check_asked = CHECK_NONE;
+  end
+
+  initial forever begin
+    wait (check_asked == CHECK_WRONG_ORDER);
+    sat_wrong_order();
+    check_asked = CHECK_NONE;
+  end
+
+  initial forever begin
+    wait (check_asked == CHECK_ID_TERM);
+    id_term_reads();
+    check_asked = CHECK_NONE;
+  end
+
   // Correction with set A against the model, with gaps of several lengths
   task automatic run_correction();
     start_samples(0, 2047);
