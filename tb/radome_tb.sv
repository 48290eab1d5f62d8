// Radome-ICAL top-level testbench

`timescale 1ns/1ps

module radome_tb;
  import radome_tb_pkg::*;

  localparam int LATENCY = 5;
  localparam int WATCHDOG_CYCLES = 400000;

  // Taps of the design, 7 unless the build defines BENCH_TAPS
  // A netlist has no TAPS parameter, so only a build with BENCH_TAPS names it on the instance.
`ifdef BENCH_TAPS
  localparam int TAPS = `BENCH_TAPS;
`else
  localparam int TAPS = 7;
`endif

  // The clk period is a constant, because a delay read from a variable made every run about 1.7
  // times slower in Verilator
  localparam real PERIOD_NS = 6.25;

  // Revision in ID, 0x04 since CTRL and the steps clear at an s_axi_aclk edge
  localparam logic [7:0] REVISION = 8'h04;

  // Register map
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CTRL = 16'h0004;
  localparam logic [15:0] STATUS = 16'h0008;
  localparam logic [15:0] SETS = 16'h000C;
  localparam logic [15:0] STEP_OFFSET = 16'h0010;
  localparam logic [15:0] STEP_GAIN = 16'h0014;
  localparam logic [15:0] STEP_DELAY = 16'h0018;
  localparam logic [15:0] STEP_DIE = 16'h001C;
  localparam logic [15:0] CRC_ERRORS = 16'h0020;
  localparam logic [15:0] RESYNCS = 16'h0024;
  localparam logic [15:0] SOL_UPDATES = 16'h0028;
  localparam logic [15:0] IRQ_STATUS = 16'h0030;
  localparam logic [15:0] SNAP_STATUS = 16'h0040;
  localparam logic [15:0] SAT_STATUS = 16'h0044;
  localparam logic [15:0] UNUSED_STATUS = 16'h0048;
  localparam logic [15:0] STATS_BASE = 16'h0400;
  localparam logic [15:0] COEF_BASE = 16'h0800;
  localparam logic [15:0] SNAP_BASE = 16'h1000;
  localparam logic [15:0] COEF_RAM = 16'h2000;
  localparam logic [15:0] STATE_RAM = 16'h2800;
  localparam logic [15:0] STATS_RAM = 16'h3000;

  // CTRL bits
  localparam logic [31:0] SOL_ENABLE = 32'h1;
  localparam logic [31:0] COEF_SOURCE = 32'h2;
  localparam logic [31:0] SNAP_HOLD = 32'h4;
  localparam logic [31:0] CRC_IRQ_ENABLE = 32'h200;
  localparam logic [31:0] SAT_IRQ_ENABLE = 32'h2000;

  // IRQ_STATUS bits
  localparam logic [31:0] IRQ_CRC = 32'h2;
  localparam logic [31:0] IRQ_RESYNC = 32'h4;
  localparam logic [31:0] IRQ_SATURATION = 32'h20;
  localparam logic [31:0] IRQ_ALL = 32'h3F;

  // Response times in s_axi_aclk cycles
  localparam int FAST_CYCLES = 1;
  localparam int WINDOW_CYCLES = 3;
  localparam int SNAP_CYCLES = 5;
  localparam int SRAM_WRITE_CYCLES = 4;
  localparam int SRAM_READ_CYCLES = 5;

  // Sample sources
  localparam int SOURCE_RANDOM = 0;
  localparam int SOURCE_DIRECTED = 3;

  // Minimum reset lengths
  localparam int CORE_RESET_CYCLES = 8;
  localparam int BUS_RESET_CYCLES = 4;

  // Directed checks, each run by a process of its own
  localparam int CHECK_NONE = 0;
  localparam int CHECK_MAP = 1;
  localparam int CHECK_IRQ = 2;
  localparam int CHECK_VALUES = 3;
  localparam int CHECK_TIMING = 4;
  localparam int CHECK_PATTERNS = 5;
  localparam int CHECK_INVALID = 6;
  localparam int CHECK_EVERY_LANE = 7;
  localparam int CHECK_KEPT = 8;
  localparam int CHECK_CLEARED = 9;
  localparam int CHECK_WINDOWS = 10;
  localparam int CHECK_RELEASE = 11;
  localparam int CHECK_CORE_FALL = 12;
  localparam int CHECK_HELD = 13;
  localparam int CHECK_REARM = 14;
  localparam int CHECK_MEET_OWN = 15;
  localparam int CHECK_MEET_IRQ = 16;
  localparam int CHECK_TWO_LANES = 17;
  localparam int CHECK_SAT_RESETS = 18;
  localparam int CHECK_HANDLER = 19;
  localparam int CHECK_WRONG_ORDER = 20;
  localparam int CHECK_ID_TERM = 21;

  // Clocks and resets
  logic clk;
  logic s_axi_aclk;
  logic rst_n;
  logic s_axi_aresetn;
  bit aclk_phase;
  int cycle;

  // Design ports
  logic [95:0]  adc_data;
  logic         adc_valid;
  logic [111:0] cor_data;
  logic         cor_valid;
  logic [31:0]  lnk_tx_data;
  logic         lnk_tx_valid;
  logic         lnk_tx_ready;
  logic [31:0]  lnk_rx_data;
  logic         lnk_rx_valid;
  logic         lnk_rx_ready;
  wire          ref_pulse;
  logic         strap_master;
  logic [1:0]   strap_die;
  logic [15:0]  s_axi_awaddr;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [15:0]  s_axi_araddr;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic         irq;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  int adc_tag;
  logic vector_pulse;

  // Inputs as the design sees them
  logic [95:0]  adc_data_pin;
  logic         adc_valid_pin;
  logic         ref_pulse_pin;
  logic         lnk_tx_ready_pin;
  logic [31:0]  lnk_rx_data_pin;
  logic         lnk_rx_valid_pin;
  logic [15:0]  s_axi_awaddr_pin;
  logic         s_axi_awvalid_pin;
  logic [31:0]  s_axi_wdata_pin;
  logic [3:0]   s_axi_wstrb_pin;
  logic         s_axi_wvalid_pin;
  logic         s_axi_bready_pin;
  logic [15:0]  s_axi_araddr_pin;
  logic         s_axi_arvalid_pin;
  logic         s_axi_rready_pin;

  // Run settings
  string test;
  int seed;
  int die;

`ifdef BENCH_TAPS
  radome_ical #(.TAPS(TAPS)) dut (
`else
  radome_ical dut (
`endif
    .clk           (clk),
    .s_axi_aclk    (s_axi_aclk),
    .rst_n         (rst_n),
    .s_axi_aresetn (s_axi_aresetn),
    .adc_data      (adc_data_pin),
    .adc_valid     (adc_valid_pin),
    .cor_data      (cor_data),
    .cor_valid     (cor_valid),
    .lnk_tx_data   (lnk_tx_data),
    .lnk_tx_valid  (lnk_tx_valid),
    .lnk_tx_ready  (lnk_tx_ready_pin),
    .lnk_rx_data   (lnk_rx_data_pin),
    .lnk_rx_valid  (lnk_rx_valid_pin),
    .lnk_rx_ready  (lnk_rx_ready),
    .ref_pulse     (ref_pulse_pin),
    .strap_master  (strap_master),
    .strap_die     (strap_die),
    .s_axi_awaddr  (s_axi_awaddr_pin),
    .s_axi_awvalid (s_axi_awvalid_pin),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata_pin),
    .s_axi_wstrb   (s_axi_wstrb_pin),
    .s_axi_wvalid  (s_axi_wvalid_pin),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready_pin),
    .s_axi_araddr  (s_axi_araddr_pin),
    .s_axi_arvalid (s_axi_arvalid_pin),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready_pin),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  axil_master u_axi (
    .aclk    (s_axi_aclk),
    .aresetn (s_axi_aresetn),
    .awaddr  (s_axi_awaddr),
    .awvalid (s_axi_awvalid),
    .awready (s_axi_awready),
    .wdata   (s_axi_wdata),
    .wstrb   (s_axi_wstrb),
    .wvalid  (s_axi_wvalid),
    .wready  (s_axi_wready),
    .bresp   (s_axi_bresp),
    .bvalid  (s_axi_bvalid),
    .bready  (s_axi_bready),
    .araddr  (s_axi_araddr),
    .arvalid (s_axi_arvalid),
    .arready (s_axi_arready),
    .rdata   (s_axi_rdata),
    .rresp   (s_axi_rresp),
    .rvalid  (s_axi_rvalid),
    .rready  (s_axi_rready)
  );

  sample_driver u_samples (
    .clk          (clk),
    .adc_data     (adc_data),
    .adc_valid    (adc_valid),
    .adc_tag      (adc_tag),
    .vector_pulse (vector_pulse)
  );

  logic [111:0] out_data;
  logic         out_valid;
  int           out_frame;

  cor_checker #(
    .TAPS         (TAPS),
    .LATENCY      (LATENCY),
    .OFFSET_FRAME  (2),
    .TAPS_FRAME    (2),
    .RELEASE_EDGES (3)
  ) u_check (
    .clk       (clk),
    .rst_n     (rst_n),
    .ref_pulse (ref_pulse),
    .adc_data  (adc_data),
    .adc_valid (adc_valid),
    .adc_tag   (adc_tag),
    .cor_data  (cor_data),
    .cor_valid (cor_valid),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_frame (out_frame)
  );

  stats_ref u_stats (
    .clk       (clk),
    .rst_n     (rst_n),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_frame (out_frame)
  );

  solver_ref #(
    .TAPS (TAPS)
  ) u_solver ();

  snapshot_ref u_snap (
    .clk       (clk),
    .rst_n     (rst_n),
    .ref_pulse (ref_pulse),
    .adc_data  (adc_data),
    .adc_valid (adc_valid)
  );

  die_emulator u_ring (
    .clk          (clk),
    .rst_n        (rst_n),
    .ref_pulse    (ref_pulse),
    .lnk_tx_data  (lnk_tx_data),
    .lnk_tx_valid (lnk_tx_valid),
    .lnk_tx_ready (lnk_tx_ready),
    .lnk_rx_data  (lnk_rx_data),
    .lnk_rx_valid (lnk_rx_valid),
    .lnk_rx_ready (lnk_rx_ready)
  );

  // Generate clk and s_axi_aclk from one source, so their rising edges coincide
  initial begin
    clk = 1'b0;
    s_axi_aclk = 1'b0;
    aclk_phase = 0;
    cycle = 0;
    #(PERIOD_NS);
    forever begin
      aclk_phase = !aclk_phase;
      if (aclk_phase)
        u_axi.edges++;
      clk = 1'b1;
      s_axi_aclk = aclk_phase;
      cycle++;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
      #(PERIOD_NS / 2.0);
    end
  end

  // Present the inputs at the falling edge of clk
  // The helpers set them at the rising edge. A register behind a clock gate takes that edge one
  // simulator step late, and an input that changed at the edge could reach it already.
  always @(negedge clk) begin
    adc_data_pin <= adc_data;
    adc_valid_pin <= adc_valid;
    ref_pulse_pin <= ref_pulse;
    lnk_tx_ready_pin <= lnk_tx_ready;
    lnk_rx_data_pin <= lnk_rx_data;
    lnk_rx_valid_pin <= lnk_rx_valid;
    s_axi_awaddr_pin <= s_axi_awaddr;
    s_axi_awvalid_pin <= s_axi_awvalid;
    s_axi_wdata_pin <= s_axi_wdata;
    s_axi_wstrb_pin <= s_axi_wstrb;
    s_axi_wvalid_pin <= s_axi_wvalid;
    s_axi_bready_pin <= s_axi_bready;
    s_axi_araddr_pin <= s_axi_araddr;
    s_axi_arvalid_pin <= s_axi_arvalid;
    s_axi_rready_pin <= s_axi_rready;
  end

  // Pulse the shared reference every epoch_length cycles while pulses are on
  bit pulses_on;
  bit pulse_held;
  int epoch_length;
  int pulse_countdown;
  int pulse_count;
  int pulse_edge;
  logic timed_pulse;

  assign ref_pulse = timed_pulse | vector_pulse;

  initial begin
    timed_pulse = 1'b0;
    pulses_on = 0;
    pulse_held = 0;
    epoch_length = 4096;
    pulse_countdown = 0;
    pulse_count = 0;
    pulse_edge = 0;
  end

  // A pulse that the model vectors carry replaces the timed one and restarts the count
  always @(posedge clk) begin
    if (ref_pulse) begin
      pulse_count++;
      pulse_edge = cycle;
    end
    if (vector_pulse) begin
      pulse_countdown = epoch_length - 1;
      pulse_held = 0;
    end
    if (pulses_on && !pulse_held && pulse_countdown <= 1) begin
      timed_pulse <= 1'b1;
      pulse_countdown = epoch_length;
    end
    else begin
      timed_pulse <= 1'b0;
      if (pulses_on && pulse_countdown > 1)
        pulse_countdown--;
    end
  end

  // Stop a run that hangs
  initial begin
    int limit;
    if (!$value$plusargs("watchdog=%d", limit))
      limit = WATCHDOG_CYCLES;
    wait (cycle >= limit);
    bench_fail($sformatf("watchdog: run still going after %0d cycles", limit));
  end

  // Hold ports of logic in reset to no transfer
  always @(posedge clk) begin
    if (!rst_n && (lnk_tx_valid === 1'b1 || lnk_rx_ready === 1'b1))
      fail("link port offers a transfer while rst_n is low");
    if (!rst_n && cor_valid === 1'b1)
      fail("cor_valid high while rst_n is low");
  end

  // Hold the link word until it moves, and the last one while none is offered
  logic [31:0] tx_offered;
  logic        tx_waiting;
  logic [31:0] tx_moved;

  always @(posedge clk) begin
    if (!rst_n || !judging) begin
      tx_waiting <= 1'b0;
      tx_moved <= '0;
    end else begin
      if (tx_waiting && (lnk_tx_valid !== 1'b1 || lnk_tx_data !== tx_offered))
        fail("lnk_tx_valid or lnk_tx_data changed before the word moved");
      if (lnk_tx_valid !== 1'b1 && lnk_tx_data !== tx_moved)
        fail($sformatf("lnk_tx_data is %h with lnk_tx_valid low, not the last word %h", lnk_tx_data, tx_moved));
      tx_waiting <= lnk_tx_valid === 1'b1 && lnk_tx_ready !== 1'b1;
      tx_offered <= lnk_tx_data;
      if (lnk_tx_valid === 1'b1 && lnk_tx_ready === 1'b1)
        tx_moved <= lnk_tx_data;
    end
  end

  always @(posedge s_axi_aclk) begin
    if (!s_axi_aresetn && (s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_arready === 1'b1
                           || s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1 || irq === 1'b1))
      fail("register bus offers a transfer or irq while s_axi_aresetn is low");
  end

  task automatic fail(input string message);
    bench_fail($sformatf("%s: %s (cycle %0d)", test, message, cycle));
  endtask

  // Wait for clk edges, leaving the caller just after the last one
  task automatic clocks(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic aclocks(input int count);
    repeat (count) @(posedge s_axi_aclk);
  endtask

  // Check every frame that the design sends against the bench's own results
  int signs_mode;
  int frames_checked;
  int stats_frames_checked;
  int signs_frames_checked;
  int status_frames_checked;
  bit check_frames;

  initial begin
    frames_checked = 0;
    stats_frames_checked = 0;
    signs_frames_checked = 0;
    status_frames_checked = 0;
    check_frames = 1;
  end

  task automatic check_design_frame(input frame_t frame);
    int lane;
    int side;
    logic [255:0] signs;
    logic [255:0] valid;
    lane = int'(lane_field(frame));
    if (frame[3:0] != 0 || word_of(frame, frame_length(kind_of(frame)) - 1) >> 16 != 0)
      fail($sformatf("reserved bits set in %s", frame_name(frame)));
    frames_checked++;
    if (source_of(frame) != 2'(die))
      return;
    case (kind_of(frame))
      TYPE_SIGNS: begin
        side = (die == 3) ? 1 : 0;
        if (lane != ((die == 3) ? 7 : 0) || destination_of(frame) != 2'((die + 1) % DIES))
          fail($sformatf("die %0d sent %s", die, frame_name(frame)));
        for (int word = 0; word < 8; word++) begin
          signs[32*word +: 32] = word_of(frame, 2 + word);
          valid[32*word +: 32] = word_of(frame, 10 + word);
        end
        if (u_stats.started && valid !== u_stats.window_valid[side])
          fail($sformatf("SIGNS valid bits 0x%064h, outputs give 0x%064h", valid, u_stats.window_valid[side]));
        if (u_stats.started && (signs & valid) !== (u_stats.window_sign[side] & valid))
          fail($sformatf("SIGNS sign bits 0x%064h, outputs give 0x%064h", signs & valid,
                         u_stats.window_sign[side] & valid));
        signs_frames_checked++;
      end
      TYPE_STATS: begin
        if (die != 0 && epoch_of(frame) != u_ring.master_epoch - 16'd1)
          fail($sformatf("%s does not name the epoch just closed, %0d", frame_name(frame),
                         u_ring.master_epoch - 16'd1));
        if (lane == 8 && signs_mode >= 0 && u_stats.closed_whole) begin
          for (int index = 0; index < 7; index++)
            if (word_of(frame, 2 + index) !== expected_sign_word(epoch_of(frame), index))
              fail($sformatf("%s word %0d is 0x%08h, the signs give 0x%08h", frame_name(frame), index + 2,
                             word_of(frame, 2 + index), expected_sign_word(epoch_of(frame), index)));
          stats_frames_checked++;
        end
        if (lane < LANES && u_stats.closed_whole) begin
          for (int index = 0; index < 7; index++)
            if (word_of(frame, 2 + index) !== u_stats.result_word(lane, index))
              fail($sformatf("%s word %0d is 0x%08h, outputs give 0x%08h", frame_name(frame), index + 2,
                             word_of(frame, 2 + index), u_stats.result_word(lane, index)));
          stats_frames_checked++;
        end
      end
      TYPE_STATUS: begin
        if (die == 0 || !frame[32*2 + 31] || epoch_of(frame) != u_ring.master_epoch || destination_of(frame) != 0)
          fail($sformatf("%s with word 2 0x%08h, master epoch %0d", frame_name(frame), word_of(frame, 2),
                         u_ring.master_epoch));
        status_frames_checked++;
      end
      default: begin
      end
    endcase
  endtask

  always @(negedge clk) begin
    while (check_frames && frames_checked < u_ring.design_frames.size())
      check_design_frame(u_ring.design_frames[frames_checked]);
  end

  // Boundary sign correlation of the sign section, signs counted as +1 for bit 0
  function automatic void sign_expect(input logic [255:0] own, input logic [255:0] own_valid,
                                      input logic [255:0] received, input logic [255:0] received_valid,
                                      input bit used, output longint lag0, output longint lag1, output int count,
                                      output bit incomplete);
    lag0 = 0;
    lag1 = 0;
    count = 0;
    if (used) begin
      for (int index = 0; index < 256; index++) begin
        if (own_valid[index] && received_valid[index]) begin
          lag0 += (own[index] == received[index]) ? 1 : -1;
          count++;
        end
        if (index > 0 && own_valid[index] && received_valid[index - 1])
          lag1 += (own[index] == received[index - 1]) ? 1 : -1;
      end
    end
    incomplete = !used || count != 256;
  endfunction

  // Words 2 to 8 of lane 8 for a correlation
  function automatic logic [31:0] sign_word(input longint lag0, input longint lag1, input int count,
                                            input bit incomplete, input int index);
    case (index)
      0: return lag0[31:0];
      1: return {{16{lag0[47]}}, lag0[47:32]};
      2: return lag1[31:0];
      3: return {{16{lag1[47]}}, lag1[47:32]};
      4, 5: return 32'd0;
      default: return {incomplete, 22'd0, 9'(count)};
    endcase
  endfunction

  // Signs that the emulated neighbour sends to the design, by epoch modulo 4
  logic [255:0] signs_sent [4];
  logic [255:0] signs_sent_valid [4];
  bit signs_used [4];
  logic [15:0] signs_epoch [4];

  initial begin
    signs_mode = -1;
    for (int slot = 0; slot < 4; slot++) begin
      signs_used[slot] = 0;
      signs_epoch[slot] = 16'hFFFF;
    end
  end

  // Give the neighbour its signs of every epoch once the design's window is complete
  initial begin
    forever begin
      @(posedge clk);
      if (ref_pulse && signs_mode >= 0) begin
        clocks(280);
        prepare_signs(u_ring.epoch[(die + DIES - 1) % DIES], signs_mode);
      end
    end
  end

  // Expected lane 8 of an epoch whose window the bench has closed
  function automatic logic [31:0] expected_sign_word(input logic [15:0] epoch_number, input int index);
    longint lag0;
    longint lag1;
    int count;
    bit incomplete;
    int slot;
    slot = epoch_number % 4;
    sign_expect(u_stats.closed_sign[0], u_stats.closed_sign_valid[0], signs_sent[slot], signs_sent_valid[slot],
                signs_used[slot] && signs_epoch[slot] == epoch_number, lag0, lag1, count, incomplete);
    return sign_word(lag0, lag1, count, incomplete, index);
  endfunction

  // Set the neighbour's signs of this epoch from the design's own window once it is complete
  task automatic prepare_signs(input logic [15:0] epoch_number, input int mode);
    int sender;
    int side;
    logic [255:0] own;
    logic [255:0] bits;
    logic [255:0] valid;
    sender = (die + DIES - 1) % DIES;
    side = 0;
    own = u_stats.window_sign[side];
    case (mode)
      1: bits = own >> 1;
      2: bits = ~own;
      default: begin
        for (int word = 7; word >= 0; word--)
          u_ring.draw_word(bits[32*word +: 32]);
      end
    endcase
    valid = '1;
    if (mode == 0)
      valid[40 +: 8] = 8'h00;
    u_ring.sign_bits[sender] = bits;
    u_ring.sign_valid[sender] = valid;
    signs_sent[epoch_number % 4] = bits;
    signs_sent_valid[epoch_number % 4] = valid;
    signs_used[epoch_number % 4] = u_ring.send_signs && u_ring.loaded[sender];
    signs_epoch[epoch_number % 4] = epoch_number;
  endtask

  // Register access helpers
  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [2:0] response;
    u_axi.write(address, data, response);
    if (response != 3'd0)
      fail($sformatf("write of 0x%08h to 0x%04h answered %0d", data, address, response));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    logic [2:0] response;
    u_axi.read(address, data, response);
    if (response != 3'd0)
      fail($sformatf("read of 0x%04h answered %0d", address, response));
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] want, input logic [31:0] mask);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (want & mask))
      fail($sformatf("register 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h", address, data, want,
                     mask));
  endtask

  // Read and hold the access to its specified response time
  task automatic reg_read_timed(input logic [15:0] address, output logic [31:0] data, input int cycles);
    reg_read(address, data);
    if (u_axi.last_latency != cycles)
      fail($sformatf("read of 0x%04h answered after %0d cycles, specified %0d", address, u_axi.last_latency,
                     cycles));
  endtask

  task automatic reg_write_timed(input logic [15:0] address, input logic [31:0] data, input int cycles);
    reg_write(address, data);
    if (u_axi.last_latency != cycles)
      fail($sformatf("write to 0x%04h answered after %0d cycles, specified %0d", address, u_axi.last_latency,
                     cycles));
  endtask

  task automatic read_error(input logic [15:0] address);
    logic [31:0] data;
    logic [2:0] response;
    u_axi.read(address, data, response);
    if (response != 3'd2 || data != 0)
      fail($sformatf("read of 0x%04h answered %0d with 0x%08h, expected SLVERR and zero", address, response,
                     data));
  endtask

  task automatic write_error(input logic [15:0] address, input logic [31:0] data);
    logic [2:0] response;
    u_axi.write(address, data, response);
    if (response != 3'd2)
      fail($sformatf("write to 0x%04h answered %0d, expected SLVERR", address, response));
  endtask

  // Watch irq through a reset that must keep it
  bit irq_watch;
  bit irq_dropped;

  initial begin
    irq_watch = 0;
    irq_dropped = 0;
  end

  always @(posedge clk)
    if (irq_watch && irq !== 1'b1)
      irq_dropped = 1;

  // Full-scale events, and SAT_STATUS and IRQ_STATUS bit 5 as the ports give them
  // Each event is kept as the clk cycle of the s_axi_aclk edge at which the interface says that
  // its bit reads 1, and index 16 stands for IRQ_STATUS bit 5. Events near a reset are kept as
  // undecided where the interface lets the crossing drop them. Every read of the two registers
  // is held to the events, and every write to them clears at the edge at which its bvalid rises.
  // The history holds one entry for each s_axi_aclk edge, because bit 5 takes up to 16 events
  // at one edge and a history of single events lost them before the read.
  // From revision 0x03 bit 5 is set at an edge only by an event on a SAT_STATUS bit that read 0
  // before the edge, or that a write of 1 clears at that edge. Whether an edge sets bit 5 is
  // therefore decided one s_axi_aclk edge later, once the write that cleared at it is known,
  // by following each SAT_STATUS bit as 0, 1 or undecided (sat_step).
  localparam int SAT_IRQ = 16;
  localparam int SAT_HISTORY = 32;
  localparam int SAT_BLIND_CYCLES = 12;
  localparam int COR_DELAY = 3;
  localparam int SRC_DELAY = 4;

  // Edges after the sample that rst_n must let pass for an event to be recorded
  localparam int COR_KEEP_EDGES = 2;
  localparam int SRC_KEEP_EDGES = 3;

  int sat_sure [SAT_IRQ+1][SAT_HISTORY];
  int sat_maybe [SAT_IRQ+1][SAT_HISTORY];
  int sat_sure_next [SAT_IRQ+1];
  int sat_maybe_next [SAT_IRQ+1];
  int sat_cleared [SAT_IRQ+1];
  int sat_blind_until;
  int sat_recorded_from;
  bit sat_resetting;
  bit sat_record;
  int sat_reads;
  int cor_seen [LANES][int];
  int src_seen [LANES][int];

  // Sure events still in flight, with the first edge after which a fall of rst_n keeps them
  int flight_index [$];
  int flight_due [$];
  int flight_kept_after [$];
  int core_fell_after;

  always @(negedge rst_n)
    core_fell_after = cycle;

  initial begin
    for (int index = 0; index <= SAT_IRQ; index++) begin
      sat_cleared[index] = 0;
      sat_sure_next[index] = 0;
      sat_maybe_next[index] = 0;
      for (int position = 0; position < SAT_HISTORY; position++) begin
        sat_sure[index][position] = -1;
        sat_maybe[index][position] = -1;
      end
    end
    sat_blind_until = 0;
    sat_recorded_from = 0;
    sat_resetting = 0;
    sat_record = 0;
    sat_reads = 0;
  end

  // s_axi_aclk rises on the odd clk cycles
  function automatic int bus_edge_from(input int from);
    return (from % 2 == 1) ? from : from + 1;
  endfunction

  // Add an edge to a history unless its last entry already holds it
  function automatic void sat_maybe_at(input int index, input int due);
    if (sat_maybe[index][(sat_maybe_next[index] + SAT_HISTORY - 1) % SAT_HISTORY] == due)
      return;
    sat_maybe[index][sat_maybe_next[index]] = due;
    sat_maybe_next[index] = (sat_maybe_next[index] + 1) % SAT_HISTORY;
  endfunction

  function automatic void sat_sure_at(input int index, input int due);
    if (sat_sure[index][(sat_sure_next[index] + SAT_HISTORY - 1) % SAT_HISTORY] == due)
      return;
    sat_sure[index][sat_sure_next[index]] = due;
    sat_sure_next[index] = (sat_sure_next[index] + 1) % SAT_HISTORY;
  endfunction

  // Keep an event of a sample at a clk cycle, due after the delay of the interface
  // Events from the third s_axi_aclk edge after the release of s_axi_aresetn on are recorded,
  // and earlier ones may be lost. An event whose sample came before a fall of rst_n that it
  // could not outlast is lost.
  function automatic void sat_event(input int index, input int sample, input int delay, input int keep,
                                    input bit unsure);
    int due;
    due = bus_edge_from(sample + delay);
    if (rst_n !== 1'b1 && s_axi_aresetn === 1'b1 && core_fell_after < sample + keep)
      return;
    if (unsure || s_axi_aresetn !== 1'b1 || sample < sat_recorded_from || due <= sat_blind_until)
      sat_maybe_at(index, due);
    else begin
      sat_sure_at(index, due);
      flight_index.push_back(index);
      flight_due.push_back(due);
      flight_kept_after.push_back(sample + keep);
    end
  endfunction

  // Drop the sure events in flight at a fall of rst_n alone that fell too early to be kept
  function automatic void sat_core_fall();
    for (int entry = 0; entry < flight_due.size(); entry++)
      for (int position = 0; position < SAT_HISTORY; position++)
        if (sat_sure[flight_index[entry]][position] == flight_due[entry])
          sat_sure[flight_index[entry]][position] = -1;
    for (int entry = 0; entry < flight_due.size(); entry++)
      if (core_fell_after >= flight_kept_after[entry])
        sat_sure_at(flight_index[entry], flight_due[entry]);
  endfunction

  // Find the third s_axi_aclk edge after each release of s_axi_aresetn
  function automatic int third_bus_edge_after(input int released);
    return bus_edge_from(released + 1) + 4;
  endfunction

  always @(posedge s_axi_aresetn)
    sat_recorded_from = third_bus_edge_after(cycle);

  always @(negedge clk) begin
    int value;

    // forget the events that have landed
    while (flight_due.size() > 0 && flight_due[0] <= cycle) begin
      void'(flight_index.pop_front());
      void'(flight_due.pop_front());
      void'(flight_kept_after.pop_front());
    end

    // hold the events in flight to the window of rst_n when it falls alone, undecide them when
    // s_axi_aresetn falls, which drops them all
    if (!rst_n || !s_axi_aresetn) begin
      if (!sat_resetting && s_axi_aresetn)
        sat_core_fall();
      else if (!sat_resetting) begin
        for (int index = 0; index <= SAT_IRQ; index++)
          for (int position = 0; position < SAT_HISTORY; position++)
            if (sat_sure[index][position] > cycle) begin
              sat_maybe_at(index, sat_sure[index][position]);
              sat_sure[index][position] = -1;
            end
      end
      if (!s_axi_aresetn)
        for (int index = 0; index <= SAT_IRQ; index++)
          sat_cleared[index] = cycle + 1;
      if (!rst_n)
        sat_blind_until = cycle + SAT_BLIND_CYCLES;
      sat_resetting = 1;
    end
    else begin
      sat_resetting = 0;
    end

    // corrected samples that appeared at this edge
    if (cor_valid === 1'b1) begin
      for (int lane = 0; lane < LANES; lane++) begin
        value = signed_field({18'd0, cor_data[14*lane +: 14]}, 14);
        if (sat_record)
          cor_seen[lane][value] = cycle;
        if (value == 8191 || value == -8192)
          sat_event(lane, cycle, COR_DELAY, COR_KEEP_EDGES, 0);
      end
    end

    // samples less their offsets of the frame captured at this edge
    if (u_check.frame_taken(cycle)) begin
      for (int lane = 0; lane < LANES; lane++) begin
        value = u_check.source_sample(cycle, lane);
        if (sat_record)
          src_seen[lane][value] = cycle;
        if (value == 2047 || value == -2048)
          sat_event(LANES + lane, cycle, SRC_DELAY, SRC_KEEP_EDGES, u_check.frame_unsure(cycle));
      end
    end
  end

  // Bits that a read executed at the s_axi_aclk edge of a cycle must and may return
  function automatic void sat_expect(input int at, output logic [SAT_IRQ:0] sure, output logic [SAT_IRQ:0] maybe);
    sure = '0;
    maybe = '0;
    for (int index = 0; index <= SAT_IRQ; index++) begin
      for (int position = 0; position < SAT_HISTORY; position++) begin
        if (sat_sure[index][position] >= sat_cleared[index] && sat_sure[index][position] <= at)
          sure[index] = 1'b1;
        if (sat_maybe[index][position] >= sat_cleared[index] && sat_maybe[index][position] <= at)
          maybe[index] = 1'b1;
      end
    end
  endfunction

  function automatic bit sat_due(input int index, input int at);
    for (int position = 0; position < SAT_HISTORY; position++)
      if (sat_sure[index][position] == at)
        return 1;
    return 0;
  endfunction

  function automatic bit sat_may_be_due(input int index, input int at);
    for (int position = 0; position < SAT_HISTORY; position++)
      if (sat_maybe[index][position] == at)
        return 1;
    return 0;
  endfunction

  // Each SAT_STATUS bit after the last edge that sat_step took: sat_must_be_set for 1,
  // sat_may_be_set for 1 or undecided
  logic [2*LANES-1:0] sat_must_be_set;
  logic [2*LANES-1:0] sat_may_be_set;
  int sat_stepped;

  initial begin
    sat_must_be_set = '0;
    sat_may_be_set = '0;
    sat_stepped = 0;
  end

  // Take the events of one s_axi_aclk edge into bit 5 under the rule of revision 0x03
  // An event sets bit 5 where its SAT_STATUS bit read 0 before the edge or a write of 1 clears
  // it at the edge; s_axi_aresetn counts as such a clear. The edge is added to the history of
  // bit 5 as sure where a sure event meets a bit that surely read 0 or is cleared, and as
  // undecided where any event may meet a bit that may have read 0.
  function automatic void sat_step(input int edge_cycle);
    bit sure_new;
    bit maybe_new;
    bit event_sure;
    bit event_maybe;
    bit cleared;
    if (edge_cycle <= sat_stepped)
      return;
    sat_stepped = edge_cycle;
    sure_new = 0;
    maybe_new = 0;
    for (int index = 0; index < 2 * LANES; index++) begin
      event_sure = sat_due(index, edge_cycle);
      event_maybe = sat_may_be_due(index, edge_cycle);
      cleared = sat_cleared[index] >= edge_cycle;
      if (event_sure && (cleared || !sat_may_be_set[index]))
        sure_new = 1;
      if ((event_sure || event_maybe) && (cleared || !sat_must_be_set[index]))
        maybe_new = 1;
      sat_must_be_set[index] = (sat_must_be_set[index] && !cleared) || event_sure;
      sat_may_be_set[index] = (sat_may_be_set[index] && !cleared) || event_sure || event_maybe;
    end
    if (sure_new)
      sat_sure_at(SAT_IRQ, edge_cycle);
    else if (maybe_new)
      sat_maybe_at(SAT_IRQ, edge_cycle);
  endfunction

  // Follow the writes and reads of SAT_STATUS and IRQ_STATUS on the bus
  logic [15:2] bus_write_address;
  logic [31:0] bus_write_data;
  logic [3:0]  bus_write_strobe;
  logic [15:2] bus_read_address;
  bit          bus_bvalid_seen;
  bit          bus_rvalid_seen;

  // +no_sat_model leaves the reads unchecked by the model, so that only a run's own checks judge
  bit          sat_model_reads;

  initial
    sat_model_reads = !$test$plusargs("no_sat_model");

  always @(posedge s_axi_aclk) begin
    logic [SAT_IRQ:0] sure;
    logic [SAT_IRQ:0] maybe;
    if (!s_axi_aresetn || !judging) begin
      bus_bvalid_seen = 0;
      bus_rvalid_seen = 0;
      sat_step(cycle - 2);
    end
    else begin
      if (s_axi_awvalid_pin && s_axi_awready === 1'b1)
        bus_write_address = s_axi_awaddr_pin[15:2];
      if (s_axi_wvalid_pin && s_axi_wready === 1'b1) begin
        bus_write_data = s_axi_wdata_pin;
        bus_write_strobe = s_axi_wstrb_pin;
      end
      if (s_axi_arvalid_pin && s_axi_arready === 1'b1)
        bus_read_address = s_axi_araddr_pin[15:2];

      // a write clears at the edge at which its bvalid rose, two clk cycles ago
      if (s_axi_bvalid === 1'b1 && !bus_bvalid_seen && s_axi_bresp == 2'b00) begin
        if (bus_write_address == SAT_STATUS[15:2])
          for (int index = 0; index < 2 * LANES; index++)
            if (bus_write_data[index] && bus_write_strobe[index / 8])
              sat_cleared[index] = cycle - 2;
        if (bus_write_address == IRQ_STATUS[15:2] && bus_write_data[5] && bus_write_strobe[0])
          sat_cleared[SAT_IRQ] = cycle - 2;
      end
      bus_bvalid_seen = s_axi_bvalid === 1'b1;

      // bit 5 at the edge of that write, now that its clears are known
      sat_step(cycle - 2);

      // a read returns the register as it was one s_axi_aclk edge before its rvalid rose
      if (s_axi_rvalid === 1'b1 && !bus_rvalid_seen && s_axi_rresp == 2'b00 && sat_model_reads) begin
        sat_expect(cycle - 4, sure, maybe);
        if (bus_read_address == SAT_STATUS[15:2]) begin
          sat_reads++;
          if (s_axi_rdata[31:16] != 0 || (s_axi_rdata[15:0] & sure[15:0]) != sure[15:0]
              || (s_axi_rdata[15:0] & ~(sure[15:0] | maybe[15:0])) != 0)
            fail($sformatf("SAT_STATUS reads 0x%08h at cycle %0d, the samples give 0x%04h and leave 0x%04h open",
                           s_axi_rdata, cycle - 4, sure[15:0], maybe[15:0]));
        end
        if (bus_read_address == IRQ_STATUS[15:2]
            && (s_axi_rdata[31:6] != 0 || (sure[SAT_IRQ] && !s_axi_rdata[5])
                || (s_axi_rdata[5] && !sure[SAT_IRQ] && !maybe[SAT_IRQ])))
          fail($sformatf("IRQ_STATUS reads 0x%08h at cycle %0d, the samples give SATURATION %s", s_axi_rdata,
                         cycle - 4, sure[SAT_IRQ] ? "1" : (maybe[SAT_IRQ] ? "0 or 1" : "0")));
      end
      bus_rvalid_seen = s_axi_rvalid === 1'b1;
    end
  end

  // Write IRQ_STATUS or SAT_STATUS with byte strobes
  task automatic write_status(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [2:0] response;
    u_axi.write(address, data, response, strobe);
    if (response != 3'd0)
      fail($sformatf("write of 0x%08h to 0x%04h answered %0d", data, address, response));
    if (u_axi.last_latency != FAST_CYCLES)
      fail($sformatf("write to 0x%04h answered after %0d cycles, specified %0d", address, u_axi.last_latency,
                     FAST_CYCLES));
  endtask

  // Resets, asserted and released a quarter period after a clk edge
  int bus_released_edges;

  task automatic reset_all(input int cycles);
    @(posedge clk);
    #(PERIOD_NS / 4.0);
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    u_axi.idle();
    clocks(cycles);
    #(PERIOD_NS / 4.0);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    bus_released_edges = u_axi.edges;
    @(posedge s_axi_aclk);
  endtask

  task automatic reset_core(input int cycles);
    #(PERIOD_NS / 4.0);
    rst_n = 1'b0;
    clocks(cycles);
    #(PERIOD_NS / 4.0);
    rst_n = 1'b1;
  endtask

  task automatic reset_bus(input int cycles);
    #(PERIOD_NS / 4.0);
    s_axi_aresetn = 1'b0;
    aclocks(cycles);
    #(PERIOD_NS / 4.0);
    s_axi_aresetn = 1'b1;
    bus_released_edges = u_axi.edges;
  endtask

  // Coefficients through the register file
  logic [31:0] set_words [0:159];

  function automatic int set_tap(int set, int lane, int index);
    return int'($signed(set_words[set * 80 + lane * 10 + index]));
  endfunction

  function automatic logic [15:0] coef_address(int lane, bit shadow, int index);
    return COEF_BASE + 16'(lane * 'h80) + (shadow ? 16'h40 : 16'h0) + ((index == 15) ? 16'h3C : 16'(4 * index));
  endfunction

  task automatic write_shadow(input int lane, input int index, input int value);
    reg_write(coef_address(lane, 1, index), value);
    u_check.load_shadow_tap(lane, index, (index == 15) ? sat(value, 12) : value);
  endtask

  task automatic load_file_set(input int set);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int tap = 0; tap < TAPS; tap++)
        write_shadow(lane, tap, set_tap(set, lane, tap));
      write_shadow(lane, 15, set_tap(set, lane, 9));
    end
  endtask

  // Compare a whole set in the window with what the checker holds
  task automatic expect_set(input bit shadow);
    int want;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index <= TAPS; index++) begin
        if (index == TAPS)
          want = shadow ? u_check.shadow_offset[lane] : u_check.active_offset_now[lane];
        else
          want = shadow ? u_check.shadow_taps[lane][index] : u_check.active_taps[lane][index];
        reg_expect(coef_address(lane, shadow, (index == TAPS) ? 15 : index), want, 32'hFFFF_FFFF);
      end
    end
  endtask

  // Compare one lane of a set, every tap and the offset
  task automatic expect_lane(input int lane, input bit shadow);
    int want;
    for (int index = 0; index <= TAPS; index++) begin
      if (index == TAPS)
        want = shadow ? u_check.shadow_offset[lane] : u_check.active_offset_now[lane];
      else
        want = shadow ? u_check.shadow_taps[lane][index] : u_check.active_taps[lane][index];
      reg_expect(coef_address(lane, shadow, (index == TAPS) ? 15 : index), want, 32'hFFFF_FFFF);
    end
  endtask

  task automatic check_id();
    logic [31:0] data;
    reg_read_timed(ID, data, FAST_CYCLES);
    if (data != {16'h5249, REVISION, 8'(TAPS)})
      fail($sformatf("ID reads 0x%08h", data));
  endtask

  // Compare the statistics window with the sums of the last closed epoch
  task automatic check_statistics();
    logic [31:0] data;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < 7; index++) begin
        reg_read(STATS_BASE + 16'(lane * 'h40 + 4 * index), data);
        if (data !== u_stats.result_word(lane, index))
          fail($sformatf("statistics lane %0d word %0d reads 0x%08h, expected 0x%08h", lane, index + 2, data,
                         u_stats.result_word(lane, index)));
      end
    end
    $display("%s: statistics of %0d valid frames match on all lanes", test, u_stats.closed_count);
  endtask

  // Compare the results of the frames from a reset to the next pulse
  // The die is not loaded until that pulse and uses no SIGNS frame, so lane 8 must hold no sums
  // of a frame that the epoch cut by the reset had used.
  task automatic check_first_statistics();
    logic [31:0] data;
    if (!u_stats.closed_partial)
      fail("the last closed epoch did not start at a reset");
    check_statistics();
    for (int index = 0; index < 7; index++) begin
      reg_read(STATS_BASE + 16'(8 * 'h40 + 4 * index), data);
      if (data !== sign_word(0, 0, 0, 1, index))
        fail($sformatf("lane 8 word %0d of the first results after a reset reads 0x%08h, expected 0x%08h", index + 2,
                       data, sign_word(0, 0, 0, 1, index)));
    end
  endtask

  task automatic start_samples(input int source, input int amplitude);
    u_samples.source = source;
    u_samples.amplitude = amplitude;
    u_samples.running = 1;
  endtask

  task automatic report_progress(input string step);
    $display("%s: %s at cycle %0d, %0d frames checked, %0d valid", test, step, cycle, u_check.checked_frames,
             u_check.valid_frames);
  endtask

  // Wait until the edge that samples the next pulse, plus some cycles
  task automatic after_pulse(input int cycles);
    int seen;
    seen = pulse_count;
    wait (pulse_count > seen);
    clocks(cycles);
  endtask

  // Sustained samples over a steady window, with the link, the solver and the register bus busy
  task automatic run_workload();
    int window;
    int valid_cycles;
    realtime start_time;
    realtime stop_time;
    real throughput;
    start_samples(0, 2047);
    clocks(500);
    pulses_on = 1;
    signs_mode = 0;
    after_pulse(100);
    check_first_statistics();
    wait_solver_idle();
    set_steps(64, 256, 128, 64);
    reg_write(CTRL, SOL_ENABLE);
    after_pulse(100);
    after_pulse(100);
    window = 3 * epoch_length;
    valid_cycles = 0;
    start_time = $realtime;
    fork
      begin
        for (int index = 0; index < window; index++) begin
          @(posedge clk);
          if (cor_valid)
            valid_cycles++;
        end
      end
      begin
        after_pulse(200);
        check_statistics();
        after_pulse(200);
        check_statistics();
      end
    join
    stop_time = $realtime;
    throughput = 8.0 * valid_cycles / ((stop_time - start_time) / 1000.0);
    report_progress("steady window done");
    $display("FIGURE throughput_msps %0.1f", throughput);
    $display("FIGURE latency_cycles %0d", u_check.latency);
    if (valid_cycles != window)
      fail($sformatf("cor_valid low in %0d of %0d cycles of continuous samples", window - valid_cycles, window));
    reg_write(CTRL, 0);
  endtask

  // Snapshot capture, read and hold
  task automatic check_snapshot_frames(input int pulse, input int frames [$]);
    logic [31:0] data;
    foreach (frames[index]) begin
      for (int part = 0; part < 3; part++) begin
        reg_read_timed(SNAP_BASE + 16'(16 * frames[index] + 4 * part), data, SNAP_CYCLES);
        if (data !== u_snap.word(pulse, frames[index], part))
          fail($sformatf("snapshot frame %0d word %0d reads 0x%08h, capture of pulse %0d holds 0x%08h",
                         frames[index], part, data, pulse, u_snap.word(pulse, frames[index], part)));
      end
    end
  endtask

  task automatic run_snapshot();
    logic [31:0] data;
    logic [31:0] status;
    logic [15:0] epoch;
    int first;
    int bank;
    int frames [$];
    frames = '{0, 1, 2, 85, 127, 128, 200, 254, 255};

    // read an empty bank
    reg_read_timed(SNAP_STATUS, status, WINDOW_CYCLES);
    if (status[29])
      fail($sformatf("SNAP_STATUS 0x%08h reports a capture before any pulse", status));
    reg_expect(SNAP_BASE + 16'h0100, 0, 32'hFFFF_FFFF);
    read_error(SNAP_BASE + 16'h000C);
    write_error(SNAP_BASE, 32'h1);

    // capture the first epoch with a gap of five frames
    start_samples(0, 2047);
    pulses_on = 1;
    wait (ref_pulse);
    u_samples.forced_gaps = 0;
    @(posedge clk);
    first = pulse_count + 1;
    clocks(20);
    u_samples.forced_gaps = 5;
    clocks(300);
    reg_read(STATUS, data);
    epoch = data[15:0];
    reg_read(SNAP_STATUS, status);
    $display("%s: SNAP_STATUS 0x%08h after the first capture", test, status);
    if (!status[29] || status[31] || status[30] || status[15:0] != epoch || status[24:16] != 9'(u_snap.valid_frames[first % 4]))
      fail($sformatf("SNAP_STATUS 0x%08h, expected epoch %0d, %0d valid frames, loaded", status, epoch,
                     u_snap.valid_frames[first % 4]));
    bank = status[28];
    check_snapshot_frames(first, frames);
    report_progress("first capture read");

    // hold the bank through the next capture
    reg_write(CTRL, SNAP_HOLD);
    after_pulse(4);
    reg_read(SNAP_STATUS, status);
    if (!status[31] || status[28] != bank || status[15:0] != epoch)
      fail($sformatf("SNAP_STATUS 0x%08h while the held capture runs", status));
    check_snapshot_frames(first, '{3, 250});
    clocks(300);
    reg_read(SNAP_STATUS, status);
    if (status[31] || !status[30] || status[28] != bank || status[15:0] != epoch)
      fail($sformatf("SNAP_STATUS 0x%08h after a capture under hold, expected FRESH and bank %0d", status, bank));
    check_snapshot_frames(first, frames);
    report_progress("held bank kept");

    // release the hold and read the newer capture
    reg_write(CTRL, 0);
    reg_read(SNAP_STATUS, status);
    if (status[30] || status[28] == bank || status[15:0] != epoch + 16'd1)
      fail($sformatf("SNAP_STATUS 0x%08h after the hold was released", status));
    check_snapshot_frames(first + 1, frames);
    report_progress("released bank read");

    // read the next capture, which goes back to the first bank
    after_pulse(300);
    reg_read(SNAP_STATUS, status);
    if (status[30] || status[28] != bank || status[15:0] != epoch + 16'd2)
      fail($sformatf("SNAP_STATUS 0x%08h after the capture that followed the release", status));
    check_snapshot_frames(first + 2, frames);
    report_progress("next capture read");
  endtask

  // Read a clk-domain register after a reset, taking SLVERR until the crossing is clear
  task automatic read_after_reset(input logic [15:0] address, output logic [31:0] data);
    logic [2:0] response;
    for (int attempt = 0; attempt < 4; attempt++) begin
      u_axi.read(address, data, response);
      if (response == 3'd0)
        return;
      if (response != 3'd2 || data != 0)
        fail($sformatf("read of 0x%04h after a reset answered %0d with 0x%08h", address, response, data));
    end
    fail($sformatf("read of 0x%04h still answers SLVERR four accesses after the reset", address));
  endtask

  // Count s_axi_aclk edges from the release of s_axi_aresetn to the handshake of the first access
  task automatic first_access_after_bus_reset(input logic [15:0] address, output logic [31:0] data);
    int released;
    logic [2:0] response;
    released = bus_released_edges;
    u_axi.read(address, data, response);
    if (response != 3'd0)
      fail($sformatf("first read after s_axi_aresetn answered %0d", response));
    if (u_axi.last_start_edge - released < 4)
      fail($sformatf("first read after s_axi_aresetn taken at edge %0d after the release, specified 4 or later",
                     u_axi.last_start_edge - released));
    $display("%s: first read after s_axi_aresetn taken at edge %0d", test, u_axi.last_start_edge - released);
  endtask

  // Start the traffic that every reset must cut into
  task automatic start_traffic();
    start_samples(0, 2047);
    u_samples.gap_per_mille = 5;
    pulses_on = 1;
  endtask

  // Each reset alone in mid-traffic, with an access in the first cycle after it
  task automatic run_reset_alone();
    logic [31:0] data;
    logic [15:0] row;

    start_traffic();
    u_samples.gap_per_mille = 0;
    reg_write(CTRL, COEF_SOURCE);
    reg_write(STEP_OFFSET, 32'h123);
    reg_write(STEP_GAIN, 32'h45);
    after_pulse(600);
    write_shadow(2, 1, 1000);
    reg_expect(coef_address(2, 1, 1), 1000, 32'hFFFF_FFFF);
    for (int lane = 0; lane < LANES; lane++) begin
      write_shadow(lane, (lane + 4) % TAPS, 700 + 3 * lane);
      expect_lane(lane, 1);
    end
    write_shadow(6, 15, 321);
    expect_lane(6, 1);
    report_progress("single shadow writes read back on every tap");
    run_check(CHECK_EVERY_LANE);

    // rst_n alone after a completed write to a state row, which the reset pass rewrites, late in
    // an epoch whose SIGNS frame the die has used
    after_pulse(u_ring.signs_delay + 100);
    wait_solver_idle();
    reg_write(STATE_RAM + 16'(8 * 5), 32'hDEAD_BEEF);
    aclocks(3);
    reset_core(CORE_RESET_CYCLES + 3);
    read_after_reset(coef_address(2, 1, 1), data);
    if (data != 0)
      fail($sformatf("shadow tap reads %0d after rst_n alone, the identity filter has 0", data));
    wait_solver_idle();
    reg_expect(STATE_RAM + 16'(8 * 5), 0, 32'hFFFF_FFFF);
    reg_expect(STATE_RAM + 16'(8 * 5 + 4), 32'h100, 32'hFFFF_FFFF);
    expect_set(1);
    expect_set(0);
    reg_expect(CTRL, COEF_SOURCE | SAT_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(STEP_OFFSET, 32'h123, 32'hFFFF_FFFF);
    reg_expect(STEP_GAIN, 32'h45, 32'hFFFF_FFFF);
    run_check(CHECK_KEPT);
    report_progress("rst_n alone done, no write repeated");

    // s_axi_aresetn alone after a write to a statistics row that the next STATS frame replaces
    after_pulse(100);
    check_first_statistics();
    row = 16'(36 * 1 + 4 * 0);
    after_pulse(600);
    reg_write(STATS_RAM + 8 * row, 32'h0BAD_F00D);
    after_pulse(u_ring.stats_delay + 400);
    u_samples.source = SOURCE_DIRECTED;
    write_shadow(5, 2, 777);
    u_axi.write_address_only(coef_address(5, 1, 4));
    reset_bus(BUS_RESET_CYCLES + 1);
    first_access_after_bus_reset(STATS_RAM + 8 * row, data);
    if (data != u_ring.stats_words[1][0][0])
      fail($sformatf("statistics row reads 0x%08h after s_axi_aresetn alone, the last frame gave 0x%08h", data,
                     u_ring.stats_words[1][0][0]));
    reg_expect(coef_address(5, 1, 2), 777, 32'hFFFF_FFFF);
    reg_expect(coef_address(5, 1, 4), 0, 32'hFFFF_FFFF);
    reg_expect(CTRL, 0, 32'hFFFF_FFFF);
    reg_expect(STEP_OFFSET, 0, 32'hFFFF_FFFF);
    write_error(coef_address(5, 1, 4), 5);
    run_check(CHECK_CLEARED);
    run_check(CHECK_RELEASE);
    clocks(600);
    report_progress("s_axi_aresetn alone done, no write invented");
  endtask

  // Minimum-length resets from a random state, alone, together and across one access
  task automatic run_reset_length();
    logic [31:0] data;
    logic [2:0] response;
    int fall;
    int value;
    int part;

    // +sat_part=N runs part N of the saturation interrupt's checks alone (0: all of them)
    if ($value$plusargs("sat_part=%d", part)) begin
      saturation_interrupt(part);
      return;
    end

    // both resets together at their minimum length, then each alone
    check_id();
    reg_expect(CTRL, 0, 32'hFFFF_FFFF);
    expect_set(0);
    start_traffic();
    after_pulse(300);
    reset_core(CORE_RESET_CYCLES);
    read_after_reset(STATUS, data);
    clocks(100);
    reset_bus(BUS_RESET_CYCLES);
    first_access_after_bus_reset(ID, data);
    report_progress("minimum-length resets done");

    // rst_n in each clk cycle of a shadow read and of a shadow write
    for (int offset = 0; offset < 14; offset++) begin
      reg_write(CTRL, COEF_SOURCE);
      value = 100 + offset;
      write_shadow(offset % LANES, 0, value);
      fork
        u_axi.read(coef_address(offset % LANES, 1, 0), data, response);
        begin
          clocks(offset);
          fall = u_axi.edges;
          reset_core(CORE_RESET_CYCLES);
        end
      join
      if (response == 3'd0 && (data != value || u_axi.last_done_edge - fall > 3))
        fail($sformatf("read cut by rst_n at cycle %0d answered OKAY with %0d", offset, data));
      if (response != 3'd0 && (response != 3'd2 || data != 0))
        fail($sformatf("read cut by rst_n at cycle %0d answered %0d with 0x%08h", offset, response, data));
      read_after_reset(coef_address(offset % LANES, 1, 0), data);
      if (data != 0)
        fail($sformatf("shadow tap 0 reads %0d after rst_n", data));

      fork
        u_axi.write(coef_address(offset % LANES, 1, 1), value, response);
        begin
          clocks(offset);
          fall = u_axi.edges;
          reset_core(CORE_RESET_CYCLES);
        end
      join
      if (response == 3'd0 && u_axi.last_done_edge - fall > 3)
        fail($sformatf("write cut by rst_n at cycle %0d answered OKAY late", offset));
      read_after_reset(coef_address(offset % LANES, 1, 1), data);
      if (data != 0)
        fail($sformatf("shadow tap 1 reads %0d after rst_n cut its write at cycle %0d, reset gives 0", data,
                       offset));
    end
    report_progress("rst_n swept across an access");

    // s_axi_aresetn in each clk cycle of a shadow write
    for (int offset = 0; offset < 14; offset++) begin
      reg_write(CTRL, COEF_SOURCE);
      value = 200 + offset;
      fork
        u_axi.write(coef_address(offset % LANES, 1, 2), value, response);
        begin
          clocks(offset);
          reset_bus(BUS_RESET_CYCLES);
        end
      join
      first_access_after_bus_reset(coef_address(offset % LANES, 1, 2), data);
      if (data != 0 && !(u_axi.last_write_taken && data == value))
        fail($sformatf("shadow tap reads %0d after s_axi_aresetn at cycle %0d of its write", data, offset));
      if (data == value)
        u_check.load_shadow_tap(offset % LANES, 2, value);
      reg_write(CTRL, COEF_SOURCE);
      write_shadow(offset % LANES, 2, 0);
    end
    report_progress("s_axi_aresetn swept across an access");

    // s_axi_aresetn in each clk cycle of a shadow read, which it aborts or lets answer OKAY
    for (int offset = 0; offset < 14; offset++) begin
      reg_write(CTRL, COEF_SOURCE);
      value = 300 + offset;
      write_shadow(offset % LANES, 5, value);
      fork
        u_axi.read(coef_address(offset % LANES, 1, 5), data, response);
        begin
          clocks(offset);
          reset_bus(BUS_RESET_CYCLES);
        end
      join
      if (response != 3'b100 && (response != 3'd0 || data != value))
        fail($sformatf("read cut by s_axi_aresetn at cycle %0d answered %0d with %0d", offset, response, data));
      first_access_after_bus_reset(coef_address(offset % LANES, 1, 5), data);
      if (data != value)
        fail($sformatf("shadow tap reads %0d after s_axi_aresetn at cycle %0d of its read, written %0d", data,
                       offset, value));
      reg_write(CTRL, COEF_SOURCE);
      write_shadow(offset % LANES, 5, 0);
    end
    report_progress("s_axi_aresetn swept across a read");

    // both resets together in each cycle of a read, with an access at the first edge allowed
    for (int offset = 0; offset < 14; offset++) begin
      fork
        u_axi.read(STATUS, data, response);
        begin
          clocks(offset);
          reset_all(CORE_RESET_CYCLES);
        end
      join
      first_access_after_bus_reset(ID, data);
      if (data != {16'h5249, REVISION, 8'(TAPS)})
        fail($sformatf("ID reads 0x%08h after both resets", data));
      check_id();
      reg_expect(CTRL, 0, 32'hFFFF_FFFF);
    end
    expect_set(1);
    clocks(500);
    report_progress("both resets swept across a read");

    // test mode passes rst_n straight to both domains
    test_mode = 1'b1;
    clocks(4);
    reg_read(STATUS, data);
    if (data[21:20] != 2'(die))
      fail($sformatf("STATUS reads 0x%08h in test mode", data));
    reg_write(CTRL, COEF_SOURCE);
    write_shadow(4, 2, 555);
    reg_expect(coef_address(4, 1, 2), 555, 32'hFFFF_FFFF);
    #(PERIOD_NS / 4.0);
    rst_n = 1'b0;
    clocks(2);
    read_error(coef_address(4, 1, 2));
    read_error(STATUS);
    clocks(CORE_RESET_CYCLES);
    #(PERIOD_NS / 4.0);
    rst_n = 1'b1;
    read_after_reset(coef_address(4, 1, 2), data);
    if (data != 0)
      fail($sformatf("shadow tap reads %0d after rst_n in test mode, reset gives 0", data));
    reg_expect(CTRL, COEF_SOURCE, 32'hFFFF_FFFF);
    test_mode = 1'b0;
    clocks(16);
    check_id();
    expect_set(1);
    report_progress("rst_n in test mode");
    run_check(CHECK_CORE_FALL);
    saturation_interrupt(0);
  endtask

  // Solver state through the register file
  logic [63:0] state_rows [0:35];

  task automatic wait_solver_idle();
    logic [31:0] data;
    for (int attempt = 0; attempt < 400; attempt++) begin
      reg_read(STATUS, data);
      if (!data[18])
        return;
      aclocks(20);
    end
    fail("SOL_BUSY still high after 8000 cycles");
  endtask

  task automatic load_state(input string path);
    $readmemh(path, state_rows);
    wait_solver_idle();
    for (int row = 0; row < 36; row++) begin
      reg_write(STATE_RAM + 16'(8 * row), state_rows[row][31:0]);
      reg_write(STATE_RAM + 16'(8 * row + 4), state_rows[row][63:32]);
    end
    for (int die_index = 0; die_index < DIES; die_index++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        u_solver.offset[die_index][lane] = signed_field({12'd0, state_rows[8 * die_index + lane][19:0]}, 20);
        u_solver.gain[die_index][lane] = signed_field({8'd0, state_rows[8 * die_index + lane][43:20]}, 24);
        u_solver.delay[die_index][lane] = signed_field({12'd0, state_rows[8 * die_index + lane][63:44]}, 20);
      end
      u_solver.die_delay[die_index] = signed_field({12'd0, state_rows[32 + die_index][19:0]}, 20);
    end
    $display("%s: solver state loaded from %s", test, path);
  endtask

  task automatic set_steps(input int offset, input int gain, input int delay, input int die_step);
    reg_write(STEP_OFFSET, offset);
    reg_write(STEP_GAIN, gain);
    reg_write(STEP_DELAY, delay);
    reg_write(STEP_DIE, die_step);
    u_solver.step_offset = offset;
    u_solver.step_gain = gain;
    u_solver.step_delay = delay;
    u_solver.step_die = die_step;
  endtask

  // Wait for the master to commit a set, within a number of epochs
  task automatic wait_commit(input logic [7:0] set, input int epochs, output logic [15:0] swap_epoch);
    frame_t frame;
    int deadline;
    deadline = pulse_count + epochs;
    forever begin
      @(negedge clk);
      frame = u_ring.last_epoch_frame;
      if (frame[32*2 + 31] && frame[32*2 + 16 +: 8] == set)
        break;
      if (pulse_count > deadline)
        fail($sformatf("no commit of set %0d within %0d epochs", set, epochs));
    end
    swap_epoch = frame[32*2 +: 16];
    $display("%s: master committed set %0d for epoch %0d in epoch %0d", test, set, swap_epoch, epoch_of(frame));
    if (swap_epoch - epoch_of(frame) < 4)
      fail($sformatf("commit for epoch %0d made in epoch %0d, less than four epochs ahead", swap_epoch,
                     epoch_of(frame)));
  endtask

  // Hold every die's coefficient frames and die 0's shadow set to the solver reference
  task automatic check_distributed_set(input logic [7:0] set);
    for (int die_index = 1; die_index < DIES; die_index++)
      for (int lane = 0; lane < LANES; lane++) begin
        if (u_ring.coef_set_seen[die_index][lane] != set)
          fail($sformatf("die %0d lane %0d last got set %0d, expected set %0d", die_index, lane,
                         u_ring.coef_set_seen[die_index][lane], set));
        if (u_ring.coef_seen[die_index][lane] != u_solver.payload(die_index, lane))
          fail($sformatf("COEF frame of set %0d for die %0d lane %0d is 0x%040h, expected 0x%040h", set, die_index,
                         lane, u_ring.coef_seen[die_index][lane], u_solver.payload(die_index, lane)));
      end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int tap = 0; tap < TAPS; tap++)
        u_check.shadow_taps[lane][tap] = u_solver.lane_tap(0, lane, tap);
      u_check.shadow_offset[lane] = u_solver.lane_offset(0, lane);
    end
    expect_set(1);
    $display("%s: set %0d matches the solver reference on every die and lane", test, set);
  endtask

  // Follow a commit through any postponement until the epoch frame before its swap epoch
  task automatic follow_commit(input logic [7:0] set, inout logic [15:0] swap_epoch);
    frame_t frame;
    int deadline;
    deadline = pulse_count + 12;
    forever begin
      @(negedge clk);
      frame = u_ring.last_epoch_frame;
      if (frame[32*2 + 31] && frame[32*2 + 16 +: 8] == set && frame[32*2 +: 16] != swap_epoch) begin
        $display("%s: commit of set %0d moved to epoch %0d", test, set, frame[32*2 +: 16]);
        swap_epoch = frame[32*2 +: 16];
      end
      if (frame[32*2 + 31] && epoch_of(frame) == swap_epoch - 16'd1)
        break;
      if (pulse_count > deadline)
        fail($sformatf("commit of set %0d never reached the epoch before its swap", set));
    end
  endtask

  // Play model vectors; align puts a vector on frame 0 of the next epoch
  task automatic play_vectors(input string name, input int count, input int align);
    u_samples.load_vectors({"tests/cases/", name, "_input.hex"}, count);
    u_check.load_expected({"tests/cases/", name, "_expected.hex"}, count);
    u_check.watch_tag = align;
    u_check.watched_frame = -1;
    u_samples.pulse_tag = align;
    if (align >= 0) begin
      pulse_held = 1;
      wait (pulse_countdown == align - 16);
      @(negedge clk);
    end
    u_samples.source = 1;
    u_samples.vector_index = 0;
    if (align >= 0) begin
      wait (u_check.watched_frame != -1);
      if (u_check.watched_frame != 0)
        fail($sformatf("vector %0d was captured as epoch frame %0d, not 0", align, u_check.watched_frame));
    end
    wait (u_samples.vectors_done);
    clocks(8);
    if (align >= 0 && u_check.watched_frame != 0)
      fail($sformatf("vector %0d was captured as epoch frame %0d, not 0", align, u_check.watched_frame));
    if (u_check.vector_frames < count - 2)
      fail($sformatf("only %0d of %0d vector frames were compared", u_check.vector_frames, count));
    $display("%s: %0d frames of %s compared with the model", test, u_check.vector_frames, name);
    u_samples.source = 0;
  endtask

  // Directed frames between frames of zeros
  task automatic start_directed();
    u_samples.directed.delete();
    u_samples.source = SOURCE_DIRECTED;
    clocks(8);
  endtask

  function automatic logic [96:0] frame_of(input int raw [LANES], input bit valid);
    logic [95:0] data;
    for (int lane = 0; lane < LANES; lane++)
      data[12*lane +: 12] = 12'(raw[lane]);
    return {valid, data};
  endfunction

  // Place frames so that the first is captured at the clk edge of a cycle
  task automatic frames_at(input int capture, input logic [96:0] frames [$]);
    if (cycle > capture - 2 || u_samples.directed.size() != 0)
      fail($sformatf("frames for the edge of cycle %0d placed too late", capture));
    while (cycle < capture - 2)
      @(posedge clk);
    @(negedge clk);
    if (cycle != capture - 2)
      fail($sformatf("frames for the edge of cycle %0d placed too late", capture));
    foreach (frames[index])
      u_samples.directed.push_back(frames[index]);
  endtask

  // Place one frame, captured at an edge of the given parity a few cycles ahead
  task automatic lone_frame(input logic [96:0] frame, input int parity, output int capture);
    logic [96:0] frames [$];
    frames.push_back(frame);
    capture = cycle + 6;
    if (capture % 2 != parity)
      capture++;
    frames_at(capture, frames);
  endtask

  task automatic wait_cycle(input int target);
    while (cycle < target)
      @(posedge clk);
  endtask

  // Start an access at the s_axi_aclk edge of a cycle, which is called two clk edges before
  task automatic wait_start(input int start);
    if (start % 2 == 0 || cycle > start - 2)
      fail($sformatf("an access cannot start at cycle %0d any more", start));
    wait_cycle(start - 2);
  endtask

  task automatic check_start(input int start);
    if (2 * u_axi.last_start_edge - 1 != start)
      fail($sformatf("access started at cycle %0d, not %0d", 2 * u_axi.last_start_edge - 1, start));
  endtask

  // Let the last events land, then clear SAT_STATUS and IRQ_STATUS bit 5
  task automatic clear_sat();
    clocks(12);
    write_status(SAT_STATUS, 32'h0000_FFFF, 4'hF);
    write_status(IRQ_STATUS, IRQ_SATURATION, 4'hF);
  endtask

  // Corrected sample of a lane, before its clamp, for a frame between frames of zeros
  function automatic longint lone_sum(input int lane, input int raw [LANES]);
    longint sum;
    int position;
    int value;
    sum = 0;
    for (int tap = 0; tap < TAPS; tap++) begin
      position = lane + tap - (TAPS - 1) / 2;
      value = (position >= 0 && position < LANES) ? raw[position] : 0;
      sum += longint'(u_check.active_taps[lane][tap])
             * longint'(sat(longint'(value) - u_check.active_offset_now[(position + LANES) % LANES], 12));
    end
    return round_shift(sum, 10);
  endfunction

  // Find a lone frame that gives a lane exactly a corrected sample without its clamp, from its
  // own sample and a neighbour's, with the active set
  task automatic find_output(input int lane, input int target, output int raw [LANES]);
    int neighbour;
    int nudge;
    int guess;
    int centre;
    centre = u_check.active_taps[lane][(TAPS - 1) / 2];
    neighbour = (lane < LANES - 1) ? lane + 1 : lane - 1;
    if (centre == 0)
      fail($sformatf("lane %0d has no centre tap", lane));
    for (int step = 0; step <= 2048; step++) begin
      nudge = (step % 2 == 0) ? step / 2 : -(step + 1) / 2;
      foreach (raw[index])
        raw[index] = 0;
      raw[neighbour] = nudge;
      raw[lane] = u_check.active_offset_now[lane];
      guess = raw[lane] + int'((longint'(target) - lone_sum(lane, raw)) * 1024 / centre);
      for (int own = guess - 2; own <= guess + 2; own++) begin
        if (own < -2048 || own > 2047)
          continue;
        raw[lane] = own;
        if (lone_sum(lane, raw) == target)
          return;
      end
    end
    fail($sformatf("no lone frame gives lane %0d the corrected sample %0d (centre %0d, offset %0d)", lane, target,
                   centre, u_check.active_offset_now[lane]));
  endtask

  // A frame of zeros with one lane at a raw value
  function automatic void one_lane(input int lane, input int value, output int raw [LANES]);
    foreach (raw[index])
      raw[index] = 0;
    raw[lane] = value;
  endfunction

  // The end of the range that the offset of a lane lets a clamped sample reach
  function automatic int clamp_end(input int lane);
    return (u_check.active_offset_now[lane] < 0) ? 2047 : -2048;
  endfunction

  // Hold one lone frame to its bit: the flag seen on the ports, then SAT_STATUS
  task automatic expect_lone(input int lane, input bit cor, input int value, input int raw [LANES], input string what);
    logic [31:0] data;
    int capture;
    int index;
    bit want;
    index = cor ? lane : LANES + lane;
    want = cor ? (value == 8191 || value == -8192) : (value == 2047 || value == -2048);
    clear_sat();
    lone_frame(frame_of(raw, 1), 0, capture);
    wait_cycle(capture + 12);
    if (cor && !(cor_seen[lane].exists(value) && cor_seen[lane][value] == capture + LATENCY - 1))
      fail($sformatf("lane %0d gave no corrected sample %0d for %s", lane, value, what));
    if (!cor && !(src_seen[lane].exists(value) && src_seen[lane][value] == capture))
      fail($sformatf("lane %0d took no sample %0d less its offset for %s", lane, value, what));
    reg_read_timed(SAT_STATUS, data, FAST_CYCLES);
    if (data[index] != want)
      fail($sformatf("SAT_STATUS bit %0d reads %0b after %s on lane %0d", index, data[index], what, lane));
  endtask

  // Full scale at the clamps of a lane, reached exactly and through the clamp, and one LSB inside
  task automatic full_scale_values(input int lane);
    int raw [LANES];
    int offset;
    int full;
    int near;
    bit cor;
    int value;
    string what;
    offset = u_check.active_offset_now[lane];
    full = clamp_end(lane);
    near = (full > 0) ? full - 1 : full + 1;
    if (offset == 0)
      fail($sformatf("lane %0d has no offset, so no sample reaches full scale through its clamp", lane));
    for (int step = 0; step < 8; step++) begin
      cor = step >= 3;
      case (step)
        0: begin
          value = full;
          one_lane(lane, full + offset, raw);
          what = "an unclamped source sample at full scale";
        end
        1: begin
          value = near;
          one_lane(lane, near + offset, raw);
          what = "a source sample one LSB inside full scale";
        end
        2, 3: begin
          value = (step == 2) ? full : ((full > 0) ? 8191 : -8192);
          one_lane(lane, full, raw);
          what = (step == 2) ? "a source sample clamped to full scale" : "a corrected sample clamped to full scale";
          if (step == 3 && lone_sum(lane, raw) >= -8192 && lone_sum(lane, raw) <= 8191)
            fail($sformatf("lane %0d reaches only %0d from a clamped sample, not beyond full scale", lane,
                           lone_sum(lane, raw)));
        end
        default: begin
          value = (step == 4) ? 8191 : ((step == 5) ? -8192 : ((step == 6) ? 8190 : -8191));
          find_output(lane, value, raw);
          what = $sformatf("an exact corrected sample of %0d", value);
        end
      endcase
      expect_lone(lane, cor, value, raw, what);
    end
    report_progress($sformatf("full-scale values on lane %0d", lane));
  endtask

  // The edge at which a lone event sets its bits, in both clk phases, and that it sets them once
  task automatic full_scale_timing(input int lane);
    logic [31:0] data;
    int raw [LANES];
    logic [96:0] frame;
    int index;
    int delay;
    int capture;
    int due;
    int start;
    int want;
    for (int cor = 0; cor < 2; cor++) begin
      index = cor ? lane : LANES + lane;
      delay = cor ? LATENCY - 1 + COR_DELAY : SRC_DELAY;
      if (cor)
        find_output(lane, (clamp_end(lane) > 0) ? 8191 : -8192, raw);
      else
        one_lane(lane, clamp_end(lane), raw);
      frame = frame_of(raw, 1);
      for (int parity = 0; parity < 2; parity++) begin

        // read SAT_STATUS, then IRQ_STATUS, at the edge before, the edge of the interface and the next edge
        for (int probe = 0; probe < 6; probe++) begin
          clear_sat();
          lone_frame(frame, parity, capture);
          due = bus_edge_from(capture + delay);
          start = due + 2 * (probe % 3) - 2;
          want = (probe % 3 == 0) ? 0 : 1;
          wait_start(start);
          reg_read_timed((probe < 3) ? SAT_STATUS : IRQ_STATUS, data, FAST_CYCLES);
          check_start(start);
          if (data[(probe < 3) ? index : 5] != want)
            fail($sformatf("%s bit %0d reads %0b at cycle %0d, for an event of the frame captured at cycle %0d",
                           (probe < 3) ? "SAT_STATUS" : "IRQ_STATUS", (probe < 3) ? index : 5, want == 0, start,
                           capture));
          if (!sat_due(index, due))
            fail($sformatf("the ports give the event of the frame captured at cycle %0d another edge than %0d",
                           capture, due));
        end

        // clear at the edge of the event, which keeps the bit, and at the next edge, which clears it
        for (int shift = 0; shift <= 2; shift += 2) begin
          clear_sat();
          lone_frame(frame, parity, capture);
          due = bus_edge_from(capture + delay);
          wait_start(due + shift - 2);
          write_status(SAT_STATUS, 32'(1) << index, 4'hF);
          check_start(due + shift - 2);
          reg_read_timed(SAT_STATUS, data, FAST_CYCLES);
          if (data[index] != (shift == 0))
            fail($sformatf("SAT_STATUS bit %0d reads %0b after a clear at cycle %0d and an event at cycle %0d",
                           index, data[index], due + shift, due));
        end
      end
    end
    report_progress($sformatf("full-scale events in both phases on lane %0d", lane));
  endtask

  // Samples and corrected samples one bit away from full scale set no bit
  task automatic full_scale_patterns();
    logic [31:0] data;
    logic [96:0] frames [$];
    int raw [LANES];
    int value;
    int capture;
    int ends [2];
    int targets [$];
    int covered;
    ends = '{0, LANES - 1};

    // source samples, on every lane whose offset lets them through
    clear_sat();
    for (int flip = 0; flip < 11; flip++)
      for (int sign = 0; sign < 2; sign++) begin
        value = sign ? (-2048 ^ (1 << flip)) : (2047 ^ (1 << flip));
        foreach (raw[lane]) begin
          raw[lane] = value + u_check.active_offset_now[lane];
          if (raw[lane] < -2048 || raw[lane] > 2047)
            raw[lane] = 0;
        end
        frames.push_back(frame_of(raw, 1));
      end
    capture = cycle + 6;
    frames_at(capture, frames);
    wait_cycle(capture + frames.size() + 12);
    reg_read_timed(SAT_STATUS, data, FAST_CYCLES);
    if (data[15:8] != 0)
      fail($sformatf("SAT_STATUS reads 0x%08h after source samples one bit from full scale", data));
    for (int flip = 0; flip < 11; flip++)
      for (int sign = 0; sign < 2; sign++) begin
        value = sign ? (-2048 ^ (1 << flip)) : (2047 ^ (1 << flip));
        covered = 0;
        foreach (ends[position])
          if (src_seen[ends[position]].exists(value) && src_seen[ends[position]][value] >= capture)
            covered++;
        if (covered == 0)
          fail($sformatf("no lane at the ends of the strip took the sample %0d less its offset", value));
      end

    // corrected samples on both end lanes, each between frames of zeros
    clear_sat();
    frames = {};
    foreach (ends[position])
      for (int flip = 0; flip < 13; flip++)
        for (int sign = 0; sign < 2; sign++) begin
          value = sign ? (-8192 ^ (1 << flip)) : (8191 ^ (1 << flip));
          find_output(ends[position], value, raw);
          frames.push_back(frame_of(raw, 1));
          frames.push_back({1'b1, 96'd0});
          targets.push_back(value);
        end
    capture = cycle + 6;
    frames_at(capture, frames);
    wait_cycle(capture + frames.size() + 12);
    reg_read_timed(SAT_STATUS, data, FAST_CYCLES);
    if (data[0] || data[LANES - 1])
      fail($sformatf("SAT_STATUS reads 0x%08h after corrected samples one bit from full scale", data));
    foreach (targets[position])
      if (!(cor_seen[ends[position / 26]].exists(targets[position])
            && cor_seen[ends[position / 26]][targets[position]] >= capture))
        fail($sformatf("lane %0d gave no corrected sample %0d", ends[position / 26], targets[position]));
    report_progress("samples one bit from full scale set no bit");
  endtask

  // Full-scale samples in frames that are not valid, and held registers, set no bit
  task automatic full_scale_invalid();
    logic [31:0] data;
    logic [96:0] frames [$];
    int raw [LANES];
    int capture;
    one_lane(0, clamp_end(0), raw);
    raw[LANES - 1] = clamp_end(LANES - 1);

    // two valid frames, then the same frame with adc_valid low, which keeps both flags' registers
    clear_sat();
    frames = {};
    frames.push_back(frame_of(raw, 1));
    frames.push_back(frame_of(raw, 1));
    for (int index = 0; index < 48; index++)
      frames.push_back(frame_of(raw, 0));
    capture = cycle + 6;
    frames_at(capture, frames);
    wait_cycle(capture + 12);
    if (cor_valid !== 1'b0 || signed_field({18'd0, cor_data[13:0]}, 14) != ((clamp_end(0) > 0) ? 8191 : -8192))
      fail($sformatf("cor_data holds 0x%028h with cor_valid %b, not the full-scale sample", cor_data, cor_valid));
    write_status(SAT_STATUS, 32'h0000_FFFF, 4'hF);
    write_status(IRQ_STATUS, IRQ_SATURATION, 4'hF);
    reg_read_timed(SAT_STATUS, data, FAST_CYCLES);
    if (data != 0)
      fail($sformatf("SAT_STATUS reads 0x%08h while full-scale samples come with adc_valid low", data));
    reg_read_timed(IRQ_STATUS, data, FAST_CYCLES);
    if (data[5])
      fail("IRQ_STATUS bit 5 set while full-scale samples come with adc_valid low");
    if (cycle >= capture + frames.size())
      fail("the frames with adc_valid low ended before the read");

    // a lone invalid frame between valid frames of zeros
    wait_cycle(capture + frames.size());
    clear_sat();
    lone_frame(frame_of(raw, 0), 1, capture);
    wait_cycle(capture + 12);
    reg_read_timed(SAT_STATUS, data, FAST_CYCLES);
    if (data != 0)
      fail($sformatf("SAT_STATUS reads 0x%08h after a full-scale frame with adc_valid low", data));
    report_progress("full-scale samples without adc_valid or cor_valid set no bit");
  endtask

  // Byte strobes and write-1-to-clear of SAT_STATUS
  task automatic sat_strobes();
    logic [31:0] data;
    int raw [LANES];
    int capture;
    logic [31:0] writes [8];
    logic [3:0] strobes [8];
    logic [31:0] left [8];
    writes = '{32'h0000_0000, 32'hFFFF_FFFF, 32'h0000_00FF, 32'h0000_FF00, 32'h0000_0080, 32'h0000_8000,
               32'hFFFF_FFFF, 32'hFFFF_FFFF};
    strobes = '{4'b1111, 4'b1100, 4'b1110, 4'b1101, 4'b0001, 4'b0010, 4'b0010, 4'b0001};
    left = '{32'h8181, 32'h8181, 32'h8181, 32'h8181, 32'h8101, 32'h0101, 32'h0001, 32'h0000};
    one_lane(0, clamp_end(0), raw);
    raw[LANES - 1] = clamp_end(LANES - 1);
    clear_sat();
    lone_frame(frame_of(raw, 1), 0, capture);
    wait_cycle(capture + 12);
    reg_read_timed(SAT_STATUS, data, FAST_CYCLES);
    if (data != 32'h8181)
      fail($sformatf("SAT_STATUS reads 0x%08h after full-scale samples on lanes 0 and 7", data));
    foreach (writes[step]) begin
      write_status(SAT_STATUS, writes[step], strobes[step]);
      reg_read_timed(SAT_STATUS, data, FAST_CYCLES);
      if (data != left[step])
        fail($sformatf("SAT_STATUS reads 0x%08h after a write of 0x%08h with strobes %b, expected 0x%08h", data,
                       writes[step], strobes[step], left[step]));
    end
    report_progress("SAT_STATUS cleared byte by byte");
  endtask

  // IRQ_STATUS bit 5, CTRL bit 13 and irq, between the capture and the next pulse
  task automatic check_saturation_irq();
    logic [31:0] data;
    logic [31:0] others;
    logic [2:0] response;
    int raw [LANES];
    int capture;
    int due;
    one_lane(0, clamp_end(0), raw);
    if (pulse_countdown < 1500)
      after_pulse(400);
    wait_cycle(pulse_edge + 400);
    reg_write(CTRL, 32'hFFFF_E000);
    reg_expect(CTRL, SAT_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_write(CTRL, 0);
    clear_sat();
    reg_read_timed(IRQ_STATUS, data, FAST_CYCLES);
    others = data & 32'h1F;
    if (others == 0)
      fail("no other IRQ_STATUS bit is set to hold against bit 5");

    // an event with its enable low sets bit 5 alone and leaves irq low
    lone_frame(frame_of(raw, 1), 0, capture);
    expect_irq(0, 16);
    reg_read_timed(IRQ_STATUS, data, FAST_CYCLES);
    if (data != (others | IRQ_SATURATION))
      fail($sformatf("IRQ_STATUS reads 0x%08h after a full-scale event, expected 0x%08h", data,
                     others | IRQ_SATURATION));
    reg_write(IRQ_STATUS, others);
    reg_read_timed(IRQ_STATUS, data, FAST_CYCLES);
    if (data != IRQ_SATURATION)
      fail($sformatf("IRQ_STATUS reads 0x%08h after its other bits were cleared", data));
    write_status(IRQ_STATUS, IRQ_SATURATION, 4'b1110);
    reg_read_timed(IRQ_STATUS, data, FAST_CYCLES);
    if (data != IRQ_SATURATION)
      fail($sformatf("IRQ_STATUS reads 0x%08h after a write of bit 5 without strobe 0", data));

    // irq follows the enable and the bit
    reg_write(CTRL, SAT_IRQ_ENABLE);
    clocks(2);
    expect_irq(1, 8);
    u_axi.write(CTRL, 0, response, 4'b1101);
    if (response != 3'd0)
      fail($sformatf("write to CTRL without strobe 1 answered %0d", response));
    reg_expect(CTRL, SAT_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_irq(1, 4);
    reg_write(CTRL, 0);
    clocks(2);
    expect_irq(0, 8);
    reg_write(CTRL, SAT_IRQ_ENABLE);
    clocks(2);
    expect_irq(1, 8);
    reg_write(IRQ_STATUS, IRQ_SATURATION);
    clocks(2);
    expect_irq(0, 8);

    // irq rises one s_axi_aclk cycle after the edge that sets bit 5, in both clk phases
    for (int parity = 0; parity < 2; parity++) begin
      clear_sat();
      lone_frame(frame_of(raw, 1), parity, capture);
      due = bus_edge_from(capture + SRC_DELAY);
      do begin
        @(negedge clk);
        if ((cycle < due + 2 && irq !== 1'b0) || (cycle >= due + 2 && irq !== 1'b1))
          fail($sformatf("irq is %b at cycle %0d, bit 5 is set at cycle %0d", irq, cycle, due));
      end while (cycle < due + 4);
    end
    reg_write(IRQ_STATUS, IRQ_SATURATION);
    reg_write(CTRL, 0);
    clocks(2);
    expect_irq(0, 4);
    report_progress("IRQ_STATUS bit 5 and irq under CTRL bit 13");
  endtask

  // Full-scale samples of both signs on every lane, with the identity filter and no offsets
  task automatic saturate_every_lane();
    logic [31:0] data;
    logic [96:0] frames [$];
    int capture;
    foreach (u_check.active_offset_now[lane])
      if (u_check.active_offset_now[lane] != 0 || u_check.active_taps[lane][(TAPS - 1) / 2] != 4096)
        fail($sformatf("lane %0d does not run the identity filter", lane));
    start_directed();
    clear_sat();
    frames.push_back({1'b1, {LANES{12'h800}}});
    frames.push_back({1'b1, 96'd0});
    frames.push_back({1'b1, {LANES{12'h7FF}}});
    capture = cycle + 6;
    frames_at(capture, frames);
    wait_cycle(capture + 14);
    reg_read_timed(SAT_STATUS, data, FAST_CYCLES);
    if (data != 32'h0000_FFFF)
      fail($sformatf("SAT_STATUS reads 0x%08h after samples of -2048 and 2047 on every lane", data));
    reg_read_timed(IRQ_STATUS, data, FAST_CYCLES);
    if (!data[5])
      fail($sformatf("IRQ_STATUS reads 0x%08h after samples of -2048 and 2047 on every lane", data));
    u_samples.source = SOURCE_RANDOM;
  endtask

  // SAT_STATUS at 0x044 between SNAP_STATUS and an address that the map leaves free
  task automatic check_status_map();
    logic [31:0] data;
    logic [2:0] response;
    reg_read_timed(SAT_STATUS, data, FAST_CYCLES);
    write_status(SAT_STATUS, 32'h0000_FFFF, 4'hF);
    u_axi.read(SAT_STATUS + 16'd3, data, response);
    if (response != 3'd0 || data[31:16] != 0)
      fail($sformatf("read of 0x%04h answered %0d with 0x%08h", SAT_STATUS + 16'd3, response, data));
    reg_read_timed(SNAP_STATUS, data, WINDOW_CYCLES);
    write_error(SNAP_STATUS, 32'h0);
    read_error(UNUSED_STATUS);
    write_error(UNUSED_STATUS, 32'hFFFF_FFFF);
    check_id();
    report_progress("SAT_STATUS answers at 0x044, its neighbours as before");
  endtask

  // Full-scale events of random samples, in windows of 1 to 128 cycles
  task automatic sat_windows();
    logic [31:0] data;
    logic [31:0] union_bits;
    union_bits = 0;
    for (int window = 0; window < 8; window++) begin
      write_status(SAT_STATUS, 32'h0000_FFFF, 4'hF);
      write_status(IRQ_STATUS, IRQ_SATURATION, 4'hF);
      clocks(1 << window);
      reg_read_timed(SAT_STATUS, data, FAST_CYCLES);
      union_bits |= data;
      reg_read_timed(IRQ_STATUS, data, FAST_CYCLES);
    end
    $display("%s: SAT_STATUS matched the samples in eight windows, bits 0x%04h seen", test, union_bits[15:0]);
  endtask

  // SAT_STATUS, IRQ_STATUS bit 5 and irq after rst_n alone, which keeps them
  task automatic check_sat_kept();
    logic [31:0] data;
    irq_watch = 0;
    if (irq_dropped)
      fail("irq fell through rst_n alone");
    reg_read_timed(SAT_STATUS, data, FAST_CYCLES);
    if (data != 32'h0000_FFFF)
      fail($sformatf("SAT_STATUS reads 0x%08h after rst_n alone", data));
    reg_read_timed(IRQ_STATUS, data, FAST_CYCLES);
    if (!data[5])
      fail($sformatf("IRQ_STATUS reads 0x%08h after rst_n alone", data));
  endtask

  // The same after s_axi_aresetn alone, which clears them
  task automatic check_sat_cleared();
    logic [31:0] data;
    reg_read_timed(SAT_STATUS, data, FAST_CYCLES);
    if (data != 0)
      fail($sformatf("SAT_STATUS reads 0x%08h after s_axi_aresetn alone", data));
    reg_read_timed(IRQ_STATUS, data, FAST_CYCLES);
    if (data[5])
      fail($sformatf("IRQ_STATUS reads 0x%08h after s_axi_aresetn alone", data));
    expect_irq(0, 4);
    u_samples.source = SOURCE_RANDOM;
    report_progress("SAT_STATUS and irq cleared by s_axi_aresetn alone");
  endtask

  task automatic check_identity();
    foreach (u_check.active_offset_now[lane])
      for (int tap = 0; tap < TAPS; tap++)
        if (u_check.active_offset_now[lane] != 0
            || u_check.active_taps[lane][tap] != ((tap == (TAPS - 1) / 2) ? 4096 : 0))
          fail($sformatf("lane %0d does not run the identity filter", lane));
  endtask

  // Full-scale events in every clk cycle around the release of s_axi_aresetn
  // Each trial resets the bus alone for its minimum length, released after a clk edge with
  // (phase 1) or without (phase 0) an s_axi_aclk edge, and places one lone frame on one lane.
  // With the identity filter, -2048 gives a source event and a corrected one four cycles later,
  // and +2047 a source event alone.
  localparam int RELEASE_LEAD = 4;
  localparam int RELEASE_TAIL = 3;

  task automatic release_events();
    logic [31:0] status;
    logic [31:0] interrupts;
    logic [31:0] allowed;
    logic [96:0] frames [$];
    int raw [LANES];
    int trials;
    int fall;
    int released;
    int released_edges;
    int recorded_from;
    int capture;
    int lane;
    int samples [2];
    int indexes [2];
    int kept_from [2][2];
    int lost_until [2][2];

    check_identity();
    start_directed();
    sat_record = 1;
    trials = 0;
    for (int phase = 0; phase < 2; phase++) begin
      for (int kind = 0; kind < 2; kind++) begin
        kept_from[phase][kind] = WATCHDOG_CYCLES;
        lost_until[phase][kind] = -WATCHDOG_CYCLES;
      end
      for (int negative = 0; negative < 2; negative++) begin
        for (int step = -RELEASE_LEAD; ; step++) begin

          // place the frame, then fall and release in the chosen phase
          fall = cycle + RELEASE_LEAD + 4;
          if (fall % 2 != phase)
            fall++;
          released = fall + 2 * BUS_RESET_CYCLES;
          recorded_from = third_bus_edge_after(released);
          capture = fall + step;
          if (capture > recorded_from + RELEASE_TAIL)
            break;
          lane = trials % LANES;
          one_lane(lane, negative ? -2048 : 2047, raw);
          frames = {};
          frames.push_back(frame_of(raw, 1));
          fork
            frames_at(capture, frames);
            begin
              wait_cycle(fall);
              #(PERIOD_NS / 4.0);
              s_axi_aresetn = 1'b0;
              wait_cycle(released);
              #(PERIOD_NS / 4.0);
              s_axi_aresetn = 1'b1;
              released_edges = u_axi.edges;
            end
          join

          // read both registers once every event has landed
          samples = '{capture, capture + LATENCY - 1};
          indexes = '{LANES + lane, lane};
          wait_cycle(samples[1] + COR_DELAY + 4);
          reg_read_timed(SAT_STATUS, status, FAST_CYCLES);
          if (u_axi.last_start_edge - released_edges < 4)
            fail($sformatf("read after s_axi_aresetn taken at edge %0d after the release, specified 4 or later",
                           u_axi.last_start_edge - released_edges));
          reg_read_timed(IRQ_STATUS, interrupts, FAST_CYCLES);
          if (src_seen[lane][raw[lane]] != samples[0]
              || (negative && cor_seen[lane][-8192] != samples[1]))
            fail($sformatf("the frame for lane %0d was not taken at cycle %0d", lane, capture));

          // hold each bit to the third edge after the release
          allowed = '0;
          for (int kind = 0; kind < 1 + negative; kind++) begin
            allowed[indexes[kind]] = 1'b1;
            if (status[indexes[kind]]) begin
              if (samples[kind] - recorded_from < kept_from[phase][kind])
                kept_from[phase][kind] = samples[kind] - recorded_from;
            end
            else begin
              if (samples[kind] - recorded_from > lost_until[phase][kind])
                lost_until[phase][kind] = samples[kind] - recorded_from;
              if (samples[kind] >= recorded_from)
                fail($sformatf("SAT_STATUS reads 0x%08h without bit %0d, whose sample came at cycle %0d, %0d cycles after the third s_axi_aclk edge after s_axi_aresetn rose",
                               status, indexes[kind], samples[kind], samples[kind] - recorded_from));
            end
          end
          if ((status & ~allowed) != 0)
            fail($sformatf("SAT_STATUS reads 0x%08h after one full-scale frame on lane %0d", status, lane));
          if (interrupts[5] != (status != 0))
            fail($sformatf("IRQ_STATUS reads 0x%08h with SAT_STATUS 0x%08h after s_axi_aresetn", interrupts,
                           status));
          trials++;
        end
      end
      $display("%s: s_axi_aresetn released in phase %0d: source events kept from cycle %0d and lost up to %0d, corrected events kept from %0d and lost up to %0d, counted from the third s_axi_aclk edge",
               test, phase, kept_from[phase][0], lost_until[phase][0], kept_from[phase][1], lost_until[phase][1]);
    end
    sat_record = 0;
    u_samples.source = SOURCE_RANDOM;
    report_progress($sformatf("events around the release of s_axi_aresetn in %0d trials", trials));
  endtask

  // Full-scale events in every clk cycle around a fall of rst_n alone
  // Each trial places one lone frame on one lane, captured at an edge of either parity, and lets
  // rst_n fall at its minimum length after an edge from one cycle before the capture to one
  // cycle past the last edge that loses the corrected event. The interface gives the loss
  // exactly, so every bit is held to it both ways. A frame or sample that the fall follows at
  // once is not seen by the bench, since the checker drops the frames in flight at the fall and
  // cor_valid falls with rst_n.
  localparam int FALL_LAST_STEP = LATENCY - 1 + COR_KEEP_EDGES + 1;

  task automatic core_fall_events();
    logic [31:0] status;
    logic [31:0] interrupts;
    logic [31:0] expected;
    logic [96:0] frames [$];
    int raw [LANES];
    int trials;
    int capture;
    int lane;

    check_identity();
    start_directed();
    sat_record = 1;
    trials = 0;
    for (int negative = 0; negative < 2; negative++)
      for (int parity = 0; parity < 2; parity++)
        for (int step = -1; step <= FALL_LAST_STEP; step++) begin

          // place the frame, then let rst_n fall after the chosen edge
          clear_sat();
          capture = cycle + 6;
          if (capture % 2 != parity)
            capture++;
          lane = trials % LANES;
          one_lane(lane, negative ? -2048 : 2047, raw);
          frames = {};
          frames.push_back(frame_of(raw, 1));
          frames_at(capture, frames);
          wait_cycle(capture + step);
          reset_core(CORE_RESET_CYCLES);
          wait_cycle(capture + LATENCY - 1 + COR_DELAY + 4);

          // read both registers of the s_axi_aclk domain, which rst_n keeps
          reg_read_timed(SAT_STATUS, status, FAST_CYCLES);
          reg_read_timed(IRQ_STATUS, interrupts, FAST_CYCLES);
          if (step >= 1 && src_seen[lane][raw[lane]] != capture)
            fail($sformatf("the frame for lane %0d was not taken at cycle %0d", lane, capture));
          if (negative && step >= LATENCY && cor_seen[lane][-8192] != capture + LATENCY - 1)
            fail($sformatf("lane %0d gave no corrected sample -8192 at cycle %0d", lane, capture + LATENCY - 1));
          expected = '0;
          expected[LANES + lane] = step >= SRC_KEEP_EDGES;
          expected[lane] = negative && step >= LATENCY - 1 + COR_KEEP_EDGES;
          if (status != expected)
            fail($sformatf("SAT_STATUS reads 0x%08h, not 0x%08h, after rst_n fell %0d cycles after lane %0d took its frame",
                           status, expected, step, lane));
          if (interrupts[5] != (status != 0))
            fail($sformatf("IRQ_STATUS reads 0x%08h with SAT_STATUS 0x%08h after rst_n alone", interrupts, status));
          trials++;
        end
    sat_record = 0;
    u_samples.source = SOURCE_RANDOM;
    report_progress($sformatf("events around a fall of rst_n in %0d trials", trials));
  endtask

  // Saturation interrupt of revision 0x03
  // SATURATION is set only by an event on a SAT_STATUS bit that read 0 before the edge, or that
  // a write of 1 clears at that edge (the interface document, section Control and status
  // registers). Every expectation below follows from that rule. With the identity filter,
  // +2047 on lane k gives a source event alone (bit 8+k), and -2048 a source event and, four
  // cycles later, a corrected one (bit k).

  // Hold a frame on adc_data from the edge of a capture on, until release_hold
  task automatic hold_frame(input logic [96:0] frame, output int capture);
    logic [96:0] frames [$];
    frames.push_back(frame);
    capture = cycle + 6;
    frames_at(capture, frames);
    u_samples.directed_idle = frame;
  endtask

  task automatic release_hold();
    u_samples.directed_idle = {1'b1, 96'd0};
    clocks(16);
  endtask

  // A frame of zeros with lanes at full scale, +2047 for the lanes of plus, -2048 for those of minus
  function automatic logic [96:0] full_frame(input logic [LANES-1:0] plus, input logic [LANES-1:0] minus);
    int raw [LANES];
    foreach (raw[lane])
      raw[lane] = minus[lane] ? -2048 : (plus[lane] ? 2047 : 0);
    return frame_of(raw, 1);
  endfunction

  // The edges at which a frame captured at a cycle sets its source and corrected bits
  function automatic int src_due(input int capture);
    return bus_edge_from(capture + SRC_DELAY);
  endfunction

  function automatic int cor_due(input int capture);
    return bus_edge_from(capture + LATENCY - 1 + COR_DELAY);
  endfunction

  // Read both registers and hold them to the rule's outcome
  task automatic expect_outcome(input logic [15:0] want_sat, input bit want_saturation, input string what);
    logic [31:0] data;
    reg_read_timed(SAT_STATUS, data, FAST_CYCLES);
    if (data != {16'd0, want_sat})
      fail($sformatf("SAT_STATUS reads 0x%08h %s, the rule gives 0x%04h", data, what, want_sat));
    reg_read_timed(IRQ_STATUS, data, FAST_CYCLES);
    if (data[5] != want_saturation)
      fail($sformatf("IRQ_STATUS reads 0x%08h %s, the rule gives SATURATION %0d", data, what, want_saturation));
  endtask

  // A write to IRQ_STATUS or SAT_STATUS that clears at the s_axi_aclk edge of a cycle
  task automatic write_at(input int edge_cycle, input logic [15:0] address, input logic [31:0] data,
                          input logic [3:0] strobe);
    wait_start(edge_cycle - 2);
    write_status(address, data, strobe);
    check_start(edge_cycle - 2);
  endtask

  // Hold irq low before a cycle and high from it on, up to a later cycle
  task automatic irq_rises_at(input int rise, input int last, input string what);
    do begin
      @(negedge clk);
      if ((cycle < rise && irq !== 1'b0) || (cycle >= rise && irq !== 1'b1))
        fail($sformatf("irq is %b at cycle %0d %s, it should rise at cycle %0d", irq, cycle, what, rise));
    end while (cycle < last);
  endtask

  // The handler: read SATURATION set with irq high, clear it, and hold irq low for some cycles
  task automatic handler_clear(input int quiet, input string what);
    logic [31:0] data;
    int cleared;
    reg_read_timed(IRQ_STATUS, data, FAST_CYCLES);
    if (!data[5] || irq !== 1'b1)
      fail($sformatf("IRQ_STATUS reads 0x%08h with irq %b %s, before the handler clears it", data, irq, what));
    write_status(IRQ_STATUS, IRQ_SATURATION, 4'hF);
    cleared = 2 * u_axi.last_start_edge + 1;
    do begin
      @(negedge clk);
      if ((cycle < cleared + 2 && irq !== 1'b1) || (cycle >= cleared + 2 && irq !== 1'b0))
        fail($sformatf("irq is %b at cycle %0d %s, the handler cleared SATURATION at cycle %0d", irq, cycle, what,
                       cleared));
    end while (cycle < cleared + quiet);
  endtask

  // A held lane's events reach its bit in every s_axi_aclk cycle
  task automatic expect_held(input int index, input string what);
    for (int back = 0; back < 4; back++)
      if (!sat_due(index, bus_edge_from(cycle - 2) - 2 * back))
        fail($sformatf("no event on bit %0d at cycle %0d %s", index, bus_edge_from(cycle - 2) - 2 * back, what));
  endtask

  // Set some SAT_STATUS bits from cleared registers with one lone frame, then clear SATURATION
  // unless it is to stay set
  task automatic prepare_bits(input logic [96:0] frame, input bit saturation);
    int capture;
    clear_sat();
    if (frame[95:0] != 0) begin
      lone_frame(frame, 0, capture);
      wait_cycle(cor_due(capture) + 4);
    end
    if (!saturation)
      write_status(IRQ_STATUS, IRQ_SATURATION, 4'hF);
  endtask

  // One SATURATION for each new bit while lanes stay at full scale, with irq under CTRL bit 13
  task automatic sat_held();
    int capture;
    int due;
    clear_sat();
    reg_write(CTRL, SAT_IRQ_ENABLE);
    expect_irq(0, 4);

    // lane 2 at +2047 sets bit 10 once, and irq stays low after the handler
    hold_frame(full_frame(8'h04, 8'h00), capture);
    due = src_due(capture);
    irq_rises_at(due + 2, due + 8, "with lane 2 held at full scale");
    handler_clear(300, "with lane 2 held at full scale");
    expect_held(10, "with lane 2 held");
    expect_outcome(16'h0400, 0, "after the handler, with lane 2 held at full scale");
    expect_irq(0, 40);

    // lane 6 joins: its new bit 14 sets SATURATION once more
    hold_frame(full_frame(8'h44, 8'h00), capture);
    due = src_due(capture);
    irq_rises_at(due + 2, due + 8, "when lane 6 joins lane 2 at full scale");
    handler_clear(300, "with lanes 2 and 6 held");
    expect_held(10, "with lanes 2 and 6 held");
    expect_held(14, "with lanes 2 and 6 held");
    expect_outcome(16'h4400, 0, "after the handler, with lanes 2 and 6 held");

    // lane 5 joins at -2048: bit 13 and, one or two edges later, bit 5 are new, and a clear of
    // SATURATION at the edge of the first corrected event keeps it set
    hold_frame(full_frame(8'h44, 8'h20), capture);
    write_at(cor_due(capture), IRQ_STATUS, IRQ_SATURATION, 4'hF);
    wait_cycle(cor_due(capture) + 6);
    expect_outcome(16'h6420, 1, "after a clear of SATURATION at the edge of the first corrected event of lane 5");
    handler_clear(400, "with lanes 2, 5 and 6 held");
    expect_held(5, "with lanes 2, 5 and 6 held");
    expect_outcome(16'h6420, 0, "after the handler, with lanes 2, 5 and 6 held");

    // a write of 1 to SAT_STATUS bit 13 re-arms it: the held lane's event at that edge meets the
    // clear and sets SATURATION, and the bit stays set
    write_status(SAT_STATUS, 32'h0000_2000, 4'hF);
    due = 2 * u_axi.last_start_edge + 1;
    irq_rises_at(due + 2, due + 6, "after a write of 1 to SAT_STATUS bit 13 with lane 5 held");
    expect_outcome(16'h6420, 1, "after a write of 1 to bit 13 with lane 5 held at full scale");
    handler_clear(200, "after the re-arm of bit 13, with lanes 2, 5 and 6 held");
    release_hold();
    reg_write(CTRL, 0);
    report_progress("SATURATION once for each new bit of lanes held at full scale, irq quiet after the handler");
  endtask

  // A write of 1 to a SAT_STATUS bit re-arms it for the next event, and only a write that clears it
  task automatic sat_rearm();
    int capture;
    prepare_bits(full_frame(8'h02, 8'h00), 0);
    expect_outcome(16'h0200, 0, "after an event on lane 1 and a clear of SATURATION");

    // the next event meets a bit that stays set
    lone_frame(full_frame(8'h02, 8'h00), 1, capture);
    wait_cycle(src_due(capture) + 6);
    expect_outcome(16'h0200, 0, "after a second event on lane 1, whose bit 9 stayed set");

    // a write of 1 without strobe 1, or to another bit, does not clear bit 9 and does not re-arm it
    write_status(SAT_STATUS, 32'h0000_0200, 4'b1101);
    write_status(SAT_STATUS, 32'h0000_FDFF, 4'hF);
    lone_frame(full_frame(8'h02, 8'h00), 0, capture);
    wait_cycle(src_due(capture) + 6);
    expect_outcome(16'h0200, 0, "after writes that leave bit 9 and an event on lane 1");

    // a write of 1 to bit 9 clears it and does not set SATURATION, and the next event sets both
    write_status(SAT_STATUS, 32'h0000_0200, 4'hF);
    expect_outcome(16'h0000, 0, "after a write of 1 to bit 9");
    lone_frame(full_frame(8'h02, 8'h00), 1, capture);
    wait_cycle(src_due(capture) + 6);
    expect_outcome(16'h0200, 1, "after the event on lane 1 that follows the write of 1 to bit 9");
    report_progress("a write of 1 to a SAT_STATUS bit re-arms it");
  endtask

  // An event and a write of 1 to its own SAT_STATUS bit at one edge, and one edge apart
  task automatic sat_meet_own();
    logic [96:0] frame;
    logic [15:0] earlier;
    int capture;
    int due;
    int index;
    logic [15:0] want;
    for (int cor = 0; cor < 2; cor++)
      for (int parity = 0; parity < 2; parity++)
        for (int shift = -2; shift <= 2; shift += 2) begin
          frame = cor ? full_frame(8'h00, 8'h40) : full_frame(8'h02, 8'h00);
          earlier = cor ? 16'h4040 : 16'h0200;
          index = cor ? 6 : 9;
          prepare_bits(frame, 0);
          lone_frame(frame, parity, capture);
          due = cor ? cor_due(capture) : src_due(capture);
          write_at(due + shift, SAT_STATUS, 32'(1) << index, 4'hF);
          wait_cycle(due + 6);
          want = earlier;
          want[index] = shift <= 0;
          expect_outcome(want, shift <= 0, $sformatf("after an event on bit %0d at cycle %0d and a write of 1 to it at cycle %0d",
                                                     index, due, due + shift));
        end

    // a write of 1 to another bit at the edge of the event does not re-arm bit 9
    prepare_bits(full_frame(8'h0A, 8'h00), 0);
    lone_frame(full_frame(8'h02, 8'h00), 1, capture);
    due = src_due(capture);
    write_at(due, SAT_STATUS, 32'h0000_0800, 4'hF);
    wait_cycle(due + 6);
    expect_outcome(16'h0200, 0, "after an event on bit 9 and a write of 1 to bit 11 at one edge");

    // nor does a write of 1 to bit 9 without strobe 1
    prepare_bits(full_frame(8'h02, 8'h00), 0);
    lone_frame(full_frame(8'h02, 8'h00), 0, capture);
    due = src_due(capture);
    write_at(due, SAT_STATUS, 32'h0000_0200, 4'b1101);
    wait_cycle(due + 6);
    expect_outcome(16'h0200, 0, "after an event on bit 9 and a write of 1 to it without strobe 1 at one edge");
    report_progress("events meeting a write of 1 to their own SAT_STATUS bit");
  endtask

  // An event and a write of 1 to IRQ_STATUS.SATURATION at one edge, and one edge apart
  task automatic sat_meet_irq();
    int capture;
    int due;
    for (int staying = 0; staying < 2; staying++)
      for (int parity = 0; parity < 2; parity++)
        for (int shift = -2; shift <= 2; shift += 2) begin
          // bit 11 set, SATURATION set, and bit 12 set too when its event is to meet a set bit
          prepare_bits(full_frame(staying ? 8'h18 : 8'h08, 8'h00), 1);
          lone_frame(full_frame(8'h10, 8'h00), parity, capture);
          due = src_due(capture);
          write_at(due + shift, IRQ_STATUS, IRQ_SATURATION, 4'hF);
          wait_cycle(due + 6);
          expect_outcome(16'h1800, !staying && shift <= 0,
                         $sformatf("after an event on %s bit 12 at cycle %0d and a write of 1 to SATURATION at cycle %0d",
                                   staying ? "the set" : "the new", due, due + shift));
        end
    report_progress("events meeting a write of 1 to IRQ_STATUS.SATURATION");
  endtask

  // Events of two lanes in one cycle
  task automatic sat_two_lanes();
    int capture;
    int due;

    // both bits new, in both phases
    for (int parity = 0; parity < 2; parity++) begin
      prepare_bits(96'd0, 0);
      expect_outcome(16'h0000, 0, "after SAT_STATUS and SATURATION were cleared");
      lone_frame(full_frame(8'h18, 8'h00), parity, capture);
      wait_cycle(src_due(capture) + 6);
      expect_outcome(16'h1800, 1, "after events on the new bits 11 and 12 in one cycle");

      // both bits set
      write_status(IRQ_STATUS, IRQ_SATURATION, 4'hF);
      lone_frame(full_frame(8'h18, 8'h00), parity, capture);
      wait_cycle(src_due(capture) + 6);
      expect_outcome(16'h1800, 0, "after events on the set bits 11 and 12 in one cycle");
    end

    // one bit set and one new
    write_status(SAT_STATUS, 32'h0000_1000, 4'hF);
    lone_frame(full_frame(8'h18, 8'h00), 0, capture);
    wait_cycle(src_due(capture) + 6);
    expect_outcome(16'h1800, 1, "after events on the set bit 11 and the new bit 12 in one cycle");

    // one bit set and one that meets its own clear
    write_status(IRQ_STATUS, IRQ_SATURATION, 4'hF);
    lone_frame(full_frame(8'h18, 8'h00), 1, capture);
    due = src_due(capture);
    write_at(due, SAT_STATUS, 32'h0000_0800, 4'hF);
    wait_cycle(due + 6);
    expect_outcome(16'h1800, 1, "after events on bits 11 and 12 in one cycle with a write of 1 to bit 11 at that edge");

    // one bit set and one new, with a write of 1 to SATURATION at that edge
    write_status(SAT_STATUS, 32'h0000_0800, 4'hF);
    lone_frame(full_frame(8'h18, 8'h00), 0, capture);
    due = src_due(capture);
    write_at(due, IRQ_STATUS, IRQ_SATURATION, 4'hF);
    wait_cycle(due + 6);
    expect_outcome(16'h1800, 1, "after events on the set bit 12 and the new bit 11 with a write of 1 to SATURATION at that edge");

    // all sixteen bits set, then a frame at -2048 on every lane
    write_status(IRQ_STATUS, IRQ_SATURATION, 4'hF);
    lone_frame(full_frame(8'h00, 8'hFF), 1, capture);
    wait_cycle(cor_due(capture) + 6);
    expect_outcome(16'hFFFF, 1, "after a frame of -2048 on every lane with bits 11 and 12 set");
    write_status(IRQ_STATUS, IRQ_SATURATION, 4'hF);
    lone_frame(full_frame(8'h00, 8'hFF), 0, capture);
    wait_cycle(cor_due(capture) + 6);
    expect_outcome(16'hFFFF, 0, "after a frame of -2048 on every lane with every bit set");
    report_progress("events of two lanes and of every lane in one cycle");
  endtask

  // A lane held at full scale through each reset alone: rst_n keeps SAT_STATUS, so its events
  // after the reset meet a set bit, and s_axi_aresetn clears both registers, so its first
  // recorded event after the release is new
  task automatic sat_resets();
    int capture;
    int fall;
    clear_sat();
    reg_write(CTRL, SAT_IRQ_ENABLE);
    hold_frame(full_frame(8'h00, 8'h08), capture);
    irq_rises_at(src_due(capture) + 2, src_due(capture) + 4, "with lane 3 held at -2048");
    wait_cycle(cor_due(capture) + 4);
    handler_clear(100, "with lane 3 held at -2048");

    // rst_n alone: irq low throughout, the bits kept, no SATURATION from the events after it
    fall = cycle;
    fork
      reset_core(CORE_RESET_CYCLES);
      begin
        do begin
          @(negedge clk);
          if (irq !== 1'b0)
            fail($sformatf("irq is %b at cycle %0d, %0d cycles after rst_n fell with lane 3 held", irq, cycle,
                           cycle - fall));
        end while (cycle < fall + 2 * CORE_RESET_CYCLES + 300);
      end
    join
    if (!(src_seen[3].exists(-2048) && src_seen[3][-2048] > fall + CORE_RESET_CYCLES + 100))
      fail("lane 3 took no sample of -2048 after rst_n");
    expect_held(11, "after rst_n with lane 3 held");
    expect_held(3, "after rst_n with lane 3 held");
    expect_outcome(16'h0808, 0, "after rst_n alone with lane 3 held at -2048");
    reg_expect(CTRL, SAT_IRQ_ENABLE, 32'hFFFF_FFFF);

    // s_axi_aresetn alone: both registers and CTRL cleared, then the held lane's bits are new
    reset_bus(BUS_RESET_CYCLES);
    aclocks(16);
    expect_held(11, "after s_axi_aresetn with lane 3 held");
    expect_outcome(16'h0808, 1, "after s_axi_aresetn alone with lane 3 held at -2048");
    reg_expect(CTRL, 0, 32'hFFFF_FFFF);
    expect_irq(0, 8);
    reg_write(CTRL, SAT_IRQ_ENABLE);
    clocks(2);
    expect_irq(1, 8);
    handler_clear(300, "after s_axi_aresetn, with lane 3 held at -2048");
    expect_outcome(16'h0808, 0, "after the handler, with lane 3 held at -2048");
    release_hold();
    reg_write(CTRL, 0);
    clear_sat();
    report_progress("lane held at full scale through rst_n and s_axi_aresetn");
  endtask

  // Handler order
  // A handler's three steps fall at the edges of cycles first, first + 8 and first + 16. The
  // order of the interface document (section Control and status registers) clears SATURATION,
  // reads SAT_STATUS and writes back the bits read. The wrong order reads, writes back and clears
  // SATURATION last.
  localparam int HANDLER_STEP = 8;
  localparam logic [96:0] IDLE_FRAME = {1'b1, 96'd0};

  // SATURATION after the s_axi_aclk edge of a cycle, set before the handler, cleared by it and
  // set again by the event on a new bit that arrives at or after the clear
  function automatic bit saturation_after(input int at, input int clear, input int arrival);
    return at < clear || (arrival >= clear && at >= arrival);
  endfunction

  // Hold irq one s_axi_aclk cycle behind that level from now up to a cycle
  task automatic irq_follows(input int clear, input int arrival, input int last, input string what);
    int level_edge;
    do begin
      @(negedge clk);
      level_edge = bus_edge_from(cycle - 3);
      if (irq !== saturation_after(level_edge, clear, arrival))
        fail($sformatf("irq is %b at cycle %0d %s, SATURATION cleared at cycle %0d and set again at cycle %0d",
                       irq, cycle, what, clear, arrival));
    end while (cycle < last);
  endtask

  // Read SAT_STATUS with its rvalid rising at the s_axi_aclk edge of a cycle
  task automatic read_at(input int edge_cycle, output logic [31:0] data);
    wait_start(edge_cycle - 2);
    reg_read_timed(SAT_STATUS, data, FAST_CYCLES);
    check_start(edge_cycle - 2);
  endtask

  // Take the three steps in either order, the write-back with the bits read
  task automatic handler_steps(input bit documented, input int first, output logic [31:0] seen);
    int clear;
    int read_edge;
    clear = documented ? first : first + 2 * HANDLER_STEP;
    read_edge = documented ? first + HANDLER_STEP : first;
    seen = '0;
    for (int step = 0; step < 3; step++) begin
      if (first + step * HANDLER_STEP == clear)
        write_at(clear, IRQ_STATUS, IRQ_SATURATION, 4'hF);
      else if (first + step * HANDLER_STEP == read_edge)
        read_at(read_edge, seen);
      else
        write_at(first + step * HANDLER_STEP, SAT_STATUS, seen, 4'hF);
    end
  endtask

  // One handler with bit 9 and SATURATION set, and a first event on bit 10 (lane 2 at +2047) at
  // an offset from the handler's first step, in the clk phase that the offset picks
  task automatic handler_trial(input bit documented, input int offset);
    logic [96:0] frames [$];
    logic [31:0] seen;
    int first;
    int clear;
    int read_edge;
    int arrival;
    int capture;
    int start;
    string order;
    string what;
    prepare_bits(full_frame(8'h02, 8'h00), 1);
    first = bus_edge_from(cycle + 24);
    clear = documented ? first : first + 2 * HANDLER_STEP;
    read_edge = documented ? first + HANDLER_STEP : first;
    arrival = first + offset;
    capture = arrival - SRC_DELAY - ((offset + 2) / 2) % 2;
    order = documented ? "documented" : "wrong";
    what = $sformatf("in the %s order with an event on bit 10 at cycle %0d and the first step at cycle %0d", order,
                     arrival, first);

    // place the event's frame behind idle frames, so that the steps need not wait for it
    start = first - 12;
    while (start + frames.size() < capture)
      frames.push_back(IDLE_FRAME);
    frames.push_back(full_frame(8'h04, 8'h00));
    frames_at(start, frames);
    if (src_due(capture) != arrival)
      fail($sformatf("event placed for cycle %0d lands at cycle %0d", arrival, src_due(capture)));

    fork
      handler_steps(documented, first, seen);
      irq_follows(clear, arrival, first + 2 * HANDLER_STEP + 12, what);
    join
    if (seen != ((arrival < read_edge) ? 32'h0000_0600 : 32'h0000_0200))
      fail($sformatf("SAT_STATUS reads 0x%08h %s", seen, what));
    expect_outcome((arrival >= read_edge) ? 16'h0400 : 16'h0000, arrival >= clear, {"after the handler ", what});

    // a bit lost to the wrong order raises nothing at its next event either
    if (arrival >= read_edge && arrival < clear) begin
      lone_frame(full_frame(8'h04, 8'h00), offset % 4 == 0, capture);
      do begin
        @(negedge clk);
        if (irq !== 1'b0)
          fail($sformatf("irq is %b at cycle %0d after a second event on bit 10 at cycle %0d %s", irq, cycle,
                         src_due(capture), what));
      end while (cycle < src_due(capture) + 12);
      expect_outcome(16'h0400, 0, $sformatf("after a second event on bit 10 %s", what));
    end
  endtask

  // A lane held at full scale through the handler: its bit, written back at step 3, is set again
  // with SATURATION by the event at that edge
  task automatic handler_held();
    logic [31:0] seen;
    int capture;
    int first;
    clear_sat();
    reg_write(CTRL, SAT_IRQ_ENABLE);
    hold_frame(full_frame(8'h02, 8'h00), capture);
    irq_rises_at(src_due(capture) + 2, src_due(capture) + 4, "with lane 1 held at full scale");
    for (int pass = 0; pass < 2; pass++) begin
      first = bus_edge_from(cycle + 8);
      fork
        handler_steps(1, first, seen);
        irq_follows(first, first + 2 * HANDLER_STEP, first + 2 * HANDLER_STEP + 12,
                    $sformatf("in handler %0d with lane 1 held at full scale", pass + 1));
      join
      if (seen != 32'h0000_0200)
        fail($sformatf("SAT_STATUS reads 0x%08h in handler %0d with lane 1 held at full scale", seen, pass + 1));
      expect_held(9, "through the handler");
      expect_outcome(16'h0200, 1, $sformatf("after handler %0d with lane 1 held at full scale", pass + 1));
    end
    release_hold();
    write_status(IRQ_STATUS, IRQ_SATURATION, 4'hF);
  endtask

  // The documented order, with the event before, at and between its steps and after it
  task automatic sat_handler();
    reg_write(CTRL, SAT_IRQ_ENABLE);
    for (int offset = -2; offset <= 2 * HANDLER_STEP + 2; offset += 2)
      handler_trial(1, offset);
    handler_held();
    reg_write(CTRL, 0);
    clear_sat();
    report_progress("handler in the documented order, an event at every edge of it");
  endtask

  // The wrong order loses the first event on a new bit from its read up to its clear
  task automatic sat_wrong_order();
    reg_write(CTRL, SAT_IRQ_ENABLE);
    for (int offset = -2; offset <= 2 * HANDLER_STEP + 2; offset += 2)
      handler_trial(0, offset);
    reg_write(CTRL, 0);
    clear_sat();
    report_progress("handler that clears SATURATION last, an event at every edge of it");
  endtask

  // Hold a read to a known value under a mask that holds bit 8
  task automatic expect_bit8(input logic [15:0] address, input logic [31:0] data, input logic [31:0] want,
                             input logic [31:0] mask, input string what);
    if ((data & mask) !== want)
      fail($sformatf("register 0x%04h reads 0x%08h with bit 8 %b, %s gives 0x%08h under mask 0x%08h", address,
                     data, data[8], what, want, mask));
  endtask

  // Read data bit 8 around the ID term
  // Release 2.2 adds ID's read term into read data bit 8. A CTRL read is held with rready low
  // while the slave executes a write to ID, and every register is read once with bit 8 known.
  task automatic id_term_reads();
    logic [31:0] held;
    logic [31:0] data;
    logic [2:0] response;
    bit written;
    int capture;
    for (int enable = 0; enable < 2; enable++) begin
      reg_write(CTRL, enable ? 32'h0000_0100 : 32'h0);
      u_axi.read_held(CTRL);
      do
        @(negedge s_axi_aclk);
      while (s_axi_rvalid !== 1'b1);
      held = s_axi_rdata;
      written = 0;
      fork
        begin
          write_error(ID, 32'hFFFF_FFFF);
          aclocks(4);
          written = 1;
        end
        do begin
          @(negedge s_axi_aclk);
          if (s_axi_rvalid !== 1'b1 || s_axi_rdata !== held)
            fail($sformatf("CTRL read held with rready low shows rvalid %b and 0x%08h, first 0x%08h", s_axi_rvalid,
                           s_axi_rdata, held));
        end while (!written);
      join
      u_axi.read_release(data, response);
      if (response != 3'd0 || data != (enable ? 32'h0000_0100 : 32'h0))
        fail($sformatf("CTRL read held across a write to ID answered %0d with 0x%08h, IRQ_ENABLE bit 0 is %0d",
                       response, data, enable));
    end
    reg_write(CTRL, 0);
    check_id();
    report_progress("CTRL read held with rready low across a write to ID, IRQ_ENABLE bit 0 at 0 and 1");

    // clk-domain registers just after rst_n, which clears them, so bit 8 reads 0
    reset_core(CORE_RESET_CYCLES);
    read_after_reset(STATUS, data);
    expect_bit8(STATUS, data, 0, 32'h0000_0100, "STATUS after rst_n");
    reg_read_timed(SETS, data, WINDOW_CYCLES);
    expect_bit8(SETS, data, 0, 32'h0000_0100, "SETS after rst_n");
    reg_read_timed(CRC_ERRORS, data, WINDOW_CYCLES);
    expect_bit8(CRC_ERRORS, data, 0, 32'h0000_0100, "CRC_ERRORS after rst_n");
    reg_read_timed(RESYNCS, data, WINDOW_CYCLES);
    expect_bit8(RESYNCS, data, 0, 32'h0000_0100, "RESYNCS after rst_n");
    reg_read_timed(SOL_UPDATES, data, WINDOW_CYCLES);
    expect_bit8(SOL_UPDATES, data, 0, 32'h0000_0100, "SOL_UPDATES after rst_n");
    reg_read_timed(SNAP_STATUS, data, WINDOW_CYCLES);
    expect_bit8(SNAP_STATUS, data, 0, 32'h0000_0100, "SNAP_STATUS after rst_n");

    // registers that the bench sets, every bit but bit 8 where it can
    reg_write(CTRL, 32'h0000_3E00);
    reg_read_timed(CTRL, data, FAST_CYCLES);
    expect_bit8(CTRL, data, 32'h0000_3E00, 32'hFFFF_FFFF, "CTRL written 0x00003E00");
    reg_write(CTRL, 0);
    for (int step = 0; step < 4; step++) begin
      logic [15:0] address;
      logic [31:0] kept;
      address = STEP_OFFSET + 16'(4 * step);
      reg_read_timed(address, kept, FAST_CYCLES);
      reg_write(address, 32'h0000_0EFF);
      reg_read_timed(address, data, FAST_CYCLES);
      expect_bit8(address, data, 32'h0000_0EFF, 32'hFFFF_FFFF, "a step register written 0x00000EFF");
      reg_write(address, kept);
    end
    reg_read_timed(IRQ_STATUS, data, FAST_CYCLES);
    expect_bit8(IRQ_STATUS, data, 0, 32'hFFFF_FFC0, "IRQ_STATUS, whose bits above 5 read 0");
    clear_sat();
    lone_frame(full_frame(8'h00, 8'hFE), 0, capture);
    wait_cycle(cor_due(capture) + 4);
    reg_read_timed(SAT_STATUS, data, FAST_CYCLES);
    expect_bit8(SAT_STATUS, data, 32'h0000_FEFE, 32'hFFFF_FFFF, "SAT_STATUS after -2048 on lanes 1 to 7");
    clear_sat();

    // addresses that share bits [7:2] with ID: a tap of the identity filter, and SLVERR's zero data
    reg_read_timed(coef_address(0, 0, 0), data, WINDOW_CYCLES);
    expect_bit8(coef_address(0, 0, 0), data, 0, 32'hFFFF_FFFF, "active tap 0 of lane 0 under the identity filter");
    read_error(16'h0100);
    check_id();
    report_progress("read data bit 8 set by ID alone");
  endtask

  // Run the saturation interrupt's checks, or only the part numbered CHECK_HELD to
  // CHECK_ID_TERM, with the identity filter that test=reset_length leaves
  task automatic saturation_interrupt(input int part);
    check_identity();
    start_directed();
    sat_record = 1;
    for (int number = CHECK_HELD; number <= CHECK_ID_TERM; number++)
      if (part == 0 || part == number)
        run_check(number);
    sat_record = 0;
    u_samples.source = SOURCE_RANDOM;
    clocks(100);
  endtask

  // Directed checks of the full-scale flags, each in a process of its own
  // The simulator builds every process as one function, and the main sequence is already the
  // largest to compile, so a run asks for a check by its number and waits until it is done.
  int check_asked;

  initial
    check_asked = CHECK_NONE;

  task automatic run_check(input int number);
    check_asked = number;
    wait (check_asked == CHECK_NONE);
  endtask

  initial forever begin
    wait (check_asked == CHECK_MAP);
    check_status_map();
    check_asked = CHECK_NONE;
  end

  initial forever begin
    logic [31:0] data;
    wait (check_asked == CHECK_IRQ);
    start_directed();
    sat_record = 1;
    clear_sat();
    reg_read_timed(SAT_STATUS, data, FAST_CYCLES);
    if (data != 0)
      fail($sformatf("SAT_STATUS reads 0x%08h after it was cleared with samples of zero", data));
    check_saturation_irq();
    check_asked = CHECK_NONE;
  end

  initial forever begin
    int ends [2];
    wait (check_asked == CHECK_VALUES);
    ends = '{0, LANES - 1};
    foreach (ends[position])
      full_scale_values(ends[position]);
    check_asked = CHECK_NONE;
  end

  initial forever begin
    int ends [2];
    wait (check_asked == CHECK_TIMING);
    ends = '{0, LANES - 1};
    foreach (ends[position])
      full_scale_timing(ends[position]);
    check_asked = CHECK_NONE;
  end

  initial forever begin
    wait (check_asked == CHECK_PATTERNS);
    full_scale_patterns();
    check_asked = CHECK_NONE;
  end

  initial forever begin
    wait (check_asked == CHECK_INVALID);
    full_scale_invalid();
    sat_strobes();
    sat_record = 0;
    u_samples.source = SOURCE_RANDOM;
    check_asked = CHECK_NONE;
  end

  initial forever begin
    wait (check_asked == CHECK_EVERY_LANE);
    saturate_every_lane();
    reg_write(CTRL, COEF_SOURCE | SAT_IRQ_ENABLE);
    clocks(2);
    expect_irq(1, 8);
    irq_dropped = 0;
    irq_watch = 1;
    report_progress("SAT_STATUS set on every lane");
    check_asked = CHECK_NONE;
  end

  initial forever begin
    wait (check_asked == CHECK_KEPT);
    check_sat_kept();
    check_asked = CHECK_NONE;
  end

  initial forever begin
    wait (check_asked == CHECK_CLEARED);
    check_sat_cleared();
    check_asked = CHECK_NONE;
  end

  initial forever begin
    wait (check_asked == CHECK_WINDOWS);
    sat_windows();
    check_asked = CHECK_NONE;
  end

  initial forever begin
    wait (check_asked == CHECK_RELEASE);
    release_events();
    check_asked = CHECK_NONE;
  end

  initial forever begin
    wait (check_asked == CHECK_CORE_FALL);
    core_fall_events();
    check_asked = CHECK_NONE;
  end

  initial forever begin
    wait (check_asked == CHECK_HELD);
    sat_held();
    check_asked = CHECK_NONE;
  end

  initial forever begin
    wait (check_asked == CHECK_REARM);
    sat_rearm();
    check_asked = CHECK_NONE;
  end

  initial forever begin
    wait (check_asked == CHECK_MEET_OWN);
    sat_meet_own();
    check_asked = CHECK_NONE;
  end

  initial forever begin
    wait (check_asked == CHECK_MEET_IRQ);
    sat_meet_irq();
    check_asked = CHECK_NONE;
  end

  initial forever begin
    wait (check_asked == CHECK_TWO_LANES);
    sat_two_lanes();
    check_asked = CHECK_NONE;
  end

  initial forever begin
    wait (check_asked == CHECK_SAT_RESETS);
    sat_resets();
    check_asked = CHECK_NONE;
  end

  initial forever begin
    wait (check_asked == CHECK_HANDLER);
    sat_handler();
    check_asked = CHECK_NONE;
  end

  initial forever begin
    wait (check_asked == CHECK_WRONG_ORDER);
    sat_wrong_order();
    check_asked = CHECK_NONE;
  end

  initial forever begin
    wait (check_asked == CHECK_ID_TERM);
    id_term_reads();
    check_asked = CHECK_NONE;
  end

  // Correction with set A against the model, with gaps of several lengths
  task automatic run_correction();
    start_samples(0, 2047);
    pulses_on = 1;
    after_pulse(2);
    master_swap(0, 0, 8'd1, 1, 5, 6);
    play_vectors("correction", 2048, -1);
    check_id();
    expect_set(0);

    // lone full-scale frames with set A, then frames near full scale
    for (int number = CHECK_IRQ; number <= CHECK_INVALID; number++)
      run_check(number);
  endtask

  // Swap from set A to the very different set B with every output compared
  task automatic run_swap();
    logic [15:0] swap_epoch;
    start_samples(0, 2047);
    pulses_on = 1;
    after_pulse(2);
    master_swap(0, 0, 8'd1, 2, 7, 4);
    for (int lane = 0; lane < LANES; lane++) begin
      master_send_lane(1, 1, 8'd2, lane);
    end
    clocks(400);
    reg_expect(SETS, {8'd0, 8'hFF, 8'd2, 8'd1}, 32'h00FF_FFFF);
    expect_set(1);
    swap_epoch = u_ring.master_epoch + 16'd3;
    u_ring.master_commit_swap(8'd2, swap_epoch);
    wait (u_ring.master_epoch == swap_epoch - 16'd1);
    @(negedge clk);
    u_check.arm_swap_next();
    u_check.vector_frames = 0;
    play_vectors("swap", 512, 128);
    reg_expect(SETS, {8'd0, 8'hFF, 8'd2, 8'd2}, 32'h00FF_FFFF);
    expect_set(0);
  endtask

  // Write one shadow item so that its load would fall in cycle 1 or 2 of the next swap
  // The load of a shadow write falls in the fourth clk cycle after its start edge, and the
  // swap strobe is high in the cycle after the edge that samples the pulse. A load due in
  // cycle 1 must wait two clk cycles, one s_axi_aclk cycle, so its response is one late.
  task automatic write_across_swap(input int swap_cycle, input int lane, input int index);
    int swap_edge;
    int start_edge;
    int old_value;
    int value;
    int latency;
    logic [2:0] response;

    // place the pulse so that the write starts on an s_axi_aclk edge
    swap_edge = pulse_edge + epoch_length;
    start_edge = swap_edge + swap_cycle - 3;
    if (start_edge % 2 == 0) begin
      pulse_countdown++;
      swap_edge++;
      start_edge++;
    end

    old_value = (index == 15) ? u_check.shadow_offset[lane] : u_check.shadow_taps[lane][index];
    value = (old_value >= 0) ? old_value - 1500 : old_value + 1500;
    while (cycle < start_edge - 2)
      @(posedge clk);
    u_axi.write(coef_address(lane, 1, index), value, response);
    if (response != 3'd0)
      fail($sformatf("shadow write in cycle %0d of a swap answered %0d", swap_cycle, response));
    if (2 * u_axi.last_start_edge - 1 != start_edge || pulse_edge != swap_edge)
      fail($sformatf("shadow write started at edge %0d with the pulse at edge %0d, not %0d and %0d",
                     2 * u_axi.last_start_edge - 1, pulse_edge, start_edge, swap_edge));
    latency = u_axi.last_latency;
    u_check.load_shadow_tap(lane, index, value);

    // check that the swap took none of the write and the shadow set kept it
    while (cycle < swap_edge + 8)
      @(posedge clk);
    reg_expect(coef_address(lane, 0, index), old_value, 32'hFFFF_FFFF);
    reg_expect(coef_address(lane, 1, index), value, 32'hFFFF_FFFF);

    // check the delay in the response
    if (latency != WINDOW_CYCLES + 1 && (swap_cycle == 1 || latency != WINDOW_CYCLES))
      fail($sformatf("shadow write due in cycle %0d of a swap answered after %0d cycles", swap_cycle, latency));
    $display("%s: shadow write due in cycle %0d of the swap answered after %0d cycles and stayed in the shadow set",
             test, swap_cycle, latency);
  endtask

  // Send one lane of a file set from the emulated master, and tell the checker
  task automatic master_send_lane(input int set_index, input int offset_index, input logic [7:0] set,
                                  input int lane);
    int taps [9];
    for (int tap = 0; tap < 9; tap++)
      taps[tap] = (tap < TAPS) ? set_tap(set_index, lane, tap) : 0;
    u_ring.master_send(die, lane, set, taps, set_tap(offset_index, lane, 9));
    u_check.load_shadow(lane, taps, set_tap(offset_index, lane, 9));
  endtask

  // Send a file set to the design from the emulated master and follow it to the swap
  // The register file owns the shadow sets from the commit, so the die takes the swap with
  // its held mask at zero, and one item of write_lane is written across the swap.
  task automatic master_swap(input int set_index, input int offset_index, input logic [7:0] set,
                             input int swap_cycle, input int write_lane, input int write_index);
    logic [15:0] swap_epoch;
    for (int lane = 0; lane < LANES; lane++) begin
      master_send_lane(set_index, offset_index, set, lane);
    end
    clocks(400);
    reg_expect(SETS, {8'd0, 8'hFF, set, 8'd0}, 32'h00FF_FF00);
    expect_set(1);
    swap_epoch = u_ring.master_epoch + 16'd3;
    u_ring.master_commit_swap(set, swap_epoch);
    reg_write(CTRL, COEF_SOURCE);
    wait (u_ring.master_epoch == swap_epoch - 16'd1);
    @(negedge clk);
    u_check.arm_swap_next();
    write_across_swap(swap_cycle, write_lane, write_index);
    reg_write(CTRL, 0);
    reg_expect(SETS, {24'd0, set}, 32'h0000_00FF);
    report_progress($sformatf("swapped to set %0d from the emulated master", set));
  endtask

  // Send a set without one lane and commit it, which the die must not take
  task automatic master_partial(input int set_index, input logic [7:0] set, input int missing);
    logic [15:0] swap_epoch;
    logic [7:0] mask;
    frame_t status;
    mask = 8'hFF & ~(8'd1 << missing);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane == missing)
        continue;
      master_send_lane(set_index, set_index, set, lane);
    end
    clocks(400);
    reg_expect(SETS, {8'd0, mask, set, 8'd0}, 32'h00FF_FF00);
    expect_set(1);
    swap_epoch = u_ring.master_epoch + 16'd3;
    u_ring.master_commit_swap(set, swap_epoch);
    wait (u_ring.master_epoch == swap_epoch - 16'd1);
    after_pulse(u_ring.status_delay + 300);
    reg_expect(STATUS, 0, 32'h0002_0000);
    reg_expect(SETS, {8'd0, mask, set, 8'd0}, 32'h00FF_FF00);
    status = u_ring.last_status(die);
    if (epoch_of(status) != swap_epoch || status[32*2 + 30] || status[32*2 + 16 +: 8] != set
        || status[32*2 +: 8] != mask)
      fail($sformatf("STATUS frame of epoch %0d with word 2 0x%08h after a commit of set %0d without lane %0d",
                     epoch_of(status), word_of(status, 2), set, missing));
    report_progress($sformatf("set %0d without lane %0d committed and not taken", set, missing));
  endtask

  // Distinct words for state rows 7, 16, 25 and 34
  function automatic logic [31:0] window_word(int row, bit high);
    return high ? 32'h0123_4567 ^ (32'h2222_2222 * row) : 32'h89AB_CDEF ^ (32'h1111_1111 * row);
  endfunction

  // A slave die: loading, forwarding, its own frames and the solver SRAM windows
  task automatic run_slave();
    logic [31:0] data;
    start_samples(0, 2047);
    pulses_on = 1;
    signs_mode = 0;
    after_pulse(2);
    run_check(CHECK_MAP);

    // a set without lane 5, then the taps of set B with the small offsets of set A, so that
    // full-scale samples reach every tap
    master_partial(0, 8'd2, 5);
    reg_read(STATUS, data);
    if (!data[16] || data[15:0] != u_ring.master_epoch || data[19] || data[21:20] != 2'(die))
      fail($sformatf("STATUS reads 0x%08h, master epoch %0d", data, u_ring.master_epoch));

    // solver SRAM windows complete on a slave die, state rows at the times of a free SRAM
    for (int row = 0; row < 4; row++) begin
      reg_write_timed(STATE_RAM + 16'(72 * row + 56), window_word(row, 0), SRAM_WRITE_CYCLES);
      reg_write_timed(STATE_RAM + 16'(72 * row + 60), window_word(row, 1), SRAM_WRITE_CYCLES);
    end
    for (int row = 3; row >= 0; row--) begin
      reg_read_timed(STATE_RAM + 16'(72 * row + 56), data, SRAM_READ_CYCLES);
      if (data != window_word(row, 0))
        fail($sformatf("low word of state row %0d reads 0x%08h", 9 * row + 7, data));
    end
    for (int row = 0; row < 4; row++) begin
      reg_read_timed(STATE_RAM + 16'(72 * row + 60), data, SRAM_READ_CYCLES);
      if (data != window_word(row, 1))
        fail($sformatf("high word of state row %0d reads 0x%08h", 9 * row + 7, data));
    end
    reg_write(COEF_RAM + 16'(8 * 200), 32'h1357_9BDF);
    reg_write(STATS_RAM + 16'(8 * 150 + 4), 32'h2468_ACE0);
    reg_expect(COEF_RAM + 16'(8 * 200), 32'h1357_9BDF, 32'hFFFF_FFFF);
    reg_expect(STATS_RAM + 16'(8 * 150 + 4), 32'h2468_ACE0, 32'hFFFF_FFFF);
    read_error(16'h3800);
    report_progress("solver SRAM windows answered");
    master_swap(1, 0, 8'd1, 1, 3, 3);
    reg_expect(STATUS, 32'h0002_0000, 32'h0002_0000);
    after_pulse(u_ring.stats_delay + 300);
    if (stats_frames_checked < 8 || signs_frames_checked < 2)
      fail($sformatf("only %0d STATS and %0d SIGNS frames of the design were checked", stats_frames_checked,
                     signs_frames_checked));
    if (u_ring.forwarded == 0)
      fail("the design forwarded no frame");
    $display("%s: %0d frames forwarded intact, %0d STATS and %0d SIGNS frames checked", test, u_ring.forwarded,
             stats_frames_checked, signs_frames_checked);
    run_check(CHECK_WINDOWS);
  endtask

  // Release rst_n alone so that it rises a given number of cycles before the next pulse sample
  task automatic reset_before_pulse(input int lead);
    wait (pulse_countdown == lead + CORE_RESET_CYCLES + 2);
    @(posedge clk);
    reset_core(CORE_RESET_CYCLES);
  endtask

  task automatic expect_loaded(input bit loaded);
    logic [31:0] data;
    read_after_reset(STATUS, data);
    if (data[16] != loaded)
      fail($sformatf("STATUS 0x%08h, EPOCH_LOADED expected %0d", data, loaded));
    if (loaded && data[15:0] != u_ring.master_epoch)
      fail($sformatf("die runs epoch %0d, the master %0d", data[15:0], u_ring.master_epoch));
  endtask

  // A die reset alone, its reload from the master and its first unused epoch
  task automatic run_die_reset();
    int stats_before;
    logic [15:0] swap_epoch;
    frame_t cut;
    start_samples(0, 2047);
    pulses_on = 1;
    after_pulse(2);

    // give the die a whole set, and commit it once the die is loaded
    for (int lane = 0; lane < LANES; lane++) begin
      master_send_lane(0, 0, 8'd1, lane);
    end
    clocks(400);
    reg_expect(SETS, {8'd0, 8'hFF, 8'd1, 8'd0}, 32'h00FF_FFFF);
    after_pulse(100);
    expect_loaded(1);
    swap_epoch = u_ring.master_epoch + 16'd4;
    u_ring.master_commit_swap(8'd1, swap_epoch);

    // reset the die while it receives the first EPOCH frame that carries the commit
    after_pulse(0);
    wait_sent_word(2);
    cut = u_ring.u_port.current;
    if (kind_of(cut) != TYPE_EPOCH || !cut[32*2 + 31])
      fail($sformatf("the die was receiving %s, not the first EPOCH frame of the commit", frame_name(cut)));
    reset_core(CORE_RESET_CYCLES + 12);
    forgive(cut);
    expect_loaded(0);
    reg_expect(SETS, 0, 32'h00FF_FFFF);
    stats_before = design_stats_count();
    after_pulse(200);
    expect_loaded(0);
    after_pulse(8);
    expect_loaded(1);

    // the die lost its set with the reset, so it must not swap at the committed epoch
    after_pulse(u_ring.stats_delay + 300);
    if (u_ring.master_epoch != swap_epoch)
      fail($sformatf("master epoch %0d, the swap epoch was %0d", u_ring.master_epoch, swap_epoch));
    reg_expect(SETS, 0, 32'h00FF_FFFF);
    reg_expect(STATUS, 0, 32'h0002_0000);
    if (design_stats_count() != stats_before)
      fail("the design sent statistics of an epoch that it did not run loaded from its start");
    report_progress("commit frame cut by the reset, swap not taken");
    after_pulse(u_ring.stats_delay + 300);
    if (design_stats_count() != stats_before + 9)
      fail($sformatf("the design sent %0d STATS frames in its second loaded epoch, expected 9",
                     design_stats_count() - stats_before));
    report_progress("reset in the commit frame realigned");

    // releases one cycle before and one cycle after the pulse sample
    // Either release loads the die at the first pulse after an EPOCH frame, so the pulse
    // just after an early release is skipped.
    for (int lead = -1; lead <= 1; lead += 2) begin
      if (lead > 0) begin
        reset_before_pulse(lead);
        after_pulse(8);
      end
      else begin
        wait (pulse_countdown == epoch_length - 2);
        reset_core(CORE_RESET_CYCLES);
      end
      after_pulse(8);
      expect_loaded(1);
    end
    report_progress("releases around a pulse realigned");
    run_stale_commit();
  endtask

  // A commit that is not ahead of the number that its EPOCH frame gives must be cleared
  // Only the swap that a kept record would take when the number comes round shows the
  // difference, so pulses two cycles apart count the number through 2^15 epochs and its wrap.
  localparam logic [15:0] JUMP_EPOCH = 16'hBFF0;
  localparam int PAST_STALE = 64;

  task automatic run_stale_commit();
    logic [15:0] stale;

    // give the die a whole set, which a kept record would swap to
    for (int lane = 0; lane < LANES; lane++)
      master_send_lane(0, 0, 8'd3, lane);
    clocks(400);
    reg_expect(SETS, {8'd0, 8'hFF, 8'd3, 8'd0}, 32'h00FF_FFFF);

    // move the master near the wrap and commit half the number range behind the next epoch
    after_pulse(2);
    u_ring.master_epoch = JUMP_EPOCH;
    u_ring.epoch[0] = JUMP_EPOCH;
    stale = JUMP_EPOCH + 16'd1 + 16'h8000;
    u_ring.master_commit_swap(8'd3, stale);
    wait (u_ring.since_pulse == u_ring.epoch_delay + 40);
    u_ring.master_commit = 0;
    if (u_ring.last_epoch_frame[32*2 +: 32] != {1'b1, 7'd0, 8'd3, stale})
      fail($sformatf("the design forwarded word 2 0x%08h of the stale commit", word_of(u_ring.last_epoch_frame, 2)));

    // count the number round with no EPOCH frame, past the stale swap epoch
    u_samples.running = 0;
    epoch_length = 2;
    pulse_countdown = 1;
    wait (u_ring.master_epoch == stale + 16'(PAST_STALE));
    epoch_length = 4096;
    pulse_countdown = epoch_length;
    expect_loaded(1);
    reg_expect(STATUS, 0, 32'h0002_0000);
    reg_expect(SETS, {8'd0, 8'hFF, 8'd3, 8'd0}, 32'h00FF_FFFF);
    report_progress($sformatf("no swap at epoch %0d of the stale commit, after the wrap", stale));
  endtask

  function automatic int design_stats_count();
    int count;
    count = 0;
    foreach (u_ring.design_frames[index])
      if (kind_of(u_ring.design_frames[index]) == TYPE_STATS)
        count++;
    return count;
  endfunction

  // Statistics of each closed epoch as the solver will see them, by epoch modulo 4
  longint epoch_y [4][LANES];
  longint epoch_yy [4][LANES];
  longint epoch_ylag [4][LANES];
  longint epoch_lag0 [4];
  longint epoch_lag1 [4];

  function automatic longint sum48(logic [31:0] low, logic [31:0] high, bit signed_sum);
    logic [47:0] bits;
    bits = {high[15:0], low};
    if (signed_sum)
      return longint'($signed(bits));
    return longint'({16'd0, bits});
  endfunction

  // Record die 0's results of the epoch that just closed, from the checked outputs and lane 8
  task automatic record_epoch(input logic [15:0] epoch_number);
    logic [31:0] words [4];
    int slot;
    slot = epoch_number % 4;
    for (int lane = 0; lane < LANES; lane++) begin
      epoch_y[slot][lane] = u_stats.closed_y[lane];
      epoch_yy[slot][lane] = u_stats.closed_yy[lane];
      epoch_ylag[slot][lane] = u_stats.closed_ylag[lane];
    end
    for (int index = 0; index < 4; index++)
      reg_read(STATS_BASE + 16'(8 * 'h40 + 4 * index), words[index]);
    epoch_lag0[slot] = sum48(words[0], words[1], 1);
    epoch_lag1[slot] = sum48(words[2], words[3], 1);
  endtask

  // Load the solver reference with the statistics of one epoch of all four dies
  task automatic solver_inputs(input logic [15:0] epoch_number);
    int slot;
    slot = epoch_number % 4;
    for (int lane = 0; lane < LANES; lane++) begin
      u_solver.sum_y[0][lane] = epoch_y[slot][lane];
      u_solver.sum_yy[0][lane] = epoch_yy[slot][lane];
      u_solver.sum_ylag[0][lane] = epoch_ylag[slot][lane];
    end
    u_solver.lag0[0] = epoch_lag0[slot];
    u_solver.lag1[0] = epoch_lag1[slot];
    for (int die_index = 1; die_index < DIES; die_index++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        u_solver.sum_y[die_index][lane] = sum48(u_ring.sent_stats[slot][die_index][lane][0],
                                                u_ring.sent_stats[slot][die_index][lane][1], 1);
        u_solver.sum_yy[die_index][lane] = sum48(u_ring.sent_stats[slot][die_index][lane][2],
                                                 u_ring.sent_stats[slot][die_index][lane][3], 0);
        u_solver.sum_ylag[die_index][lane] = sum48(u_ring.sent_stats[slot][die_index][lane][4],
                                                   u_ring.sent_stats[slot][die_index][lane][5], 1);
      end
      u_solver.lag0[die_index] = sum48(u_ring.sent_stats[slot][die_index][8][0],
                                       u_ring.sent_stats[slot][die_index][8][1], 1);
      u_solver.lag1[die_index] = sum48(u_ring.sent_stats[slot][die_index][8][2],
                                       u_ring.sent_stats[slot][die_index][8][3], 1);
    end
  endtask

  task automatic check_state_rows();
    logic [31:0] low;
    logic [31:0] high;
    for (int die_index = 0; die_index < DIES; die_index++)
      for (int lane = 0; lane < LANES; lane++) begin
        reg_read(STATE_RAM + 16'(8 * (8 * die_index + lane)), low);
        reg_read(STATE_RAM + 16'(8 * (8 * die_index + lane) + 4), high);
        if ({high, low} !== u_solver.state_row(die_index, lane))
          fail($sformatf("state row of die %0d lane %0d is 0x%016h, expected 0x%016h", die_index, lane, {high, low},
                         u_solver.state_row(die_index, lane)));
      end
  endtask

  // A read of a state row while an update runs waits for its end and returns the new row
  localparam int BUSY_READ_AT = 1000;
  localparam int BUSY_ROW = 10;
  localparam int UPDATE_CYCLES = 1082;

  // Follow epochs until the master sends a new set, then check it against the reference
  task automatic next_update(input logic [7:0] set, input int epochs, input int flag_epoch);
    logic [31:0] data;
    logic [31:0] busy_word;
    bit busy_read;
    int mark;
    logic [15:0] closed;
    int seen;
    logic [15:0] swap_epoch;
    frame_t frame;
    busy_read = 0;
    seen = u_ring.coef_frames_seen;
    for (int count = 0; count < epochs; count++) begin
      after_pulse(30);
      reg_read(STATUS, data);
      closed = data[15:0] - 16'd1;
      record_epoch(closed);
      if (count == flag_epoch) begin
        u_ring.incomplete[2] = 1;
        after_pulse(u_ring.stats_delay + 10);
        u_ring.incomplete[2] = 0;
        reg_read(STATUS, data);
        closed = data[15:0] - 16'd1;
        record_epoch(closed);
        $display("%s: die 2 flagged epoch %0d incomplete", test, closed);
        clocks(3000);
        if (u_ring.coef_frames_seen != seen)
          fail($sformatf("the master sent a set from epoch %0d, which die 2 flagged incomplete", closed));
        continue;
      end
      mark = cycle;
      if (!busy_read) begin
        wait (cycle >= pulse_edge + BUSY_READ_AT);
        reg_read(STATUS, data);
        if (data[18]) begin
          reg_read(STATE_RAM + 16'(8 * BUSY_ROW + 4), busy_word);
          if (u_axi.last_latency <= SRAM_READ_CYCLES || u_axi.last_latency > WINDOW_CYCLES + UPDATE_CYCLES / 2)
            fail($sformatf("state read during an update answered after %0d cycles", u_axi.last_latency));
          $display("%s: state read during an update answered after %0d cycles", test, u_axi.last_latency);
          busy_read = 1;
        end
      end
      wait (cycle >= mark + 2500);
      if (u_ring.coef_frames_seen >= seen + 24)
        break;
    end
    if (u_ring.coef_frames_seen < seen + 24)
      fail($sformatf("no set %0d within %0d epochs", set, epochs));
    solver_inputs(closed);
    u_solver.update();
    $display("%s: set %0d came from epoch %0d", test, set, closed);
    check_distributed_set(set);
    check_state_rows();
    if (!busy_read)
      fail("SOL_BUSY never seen high during the update");
    if (busy_word != u_solver.state_row(BUSY_ROW / 8, BUSY_ROW % 8) >> 32)
      fail($sformatf("state row %0d read during the update has high word 0x%08h, expected 0x%08h", BUSY_ROW,
                     busy_word, u_solver.state_row(BUSY_ROW / 8, BUSY_ROW % 8) >> 32));
    reg_expect(SOL_UPDATES, u_solver.updates, 32'h0000_FFFF);
    wait_commit(set, 8, swap_epoch);
    follow_commit(set, swap_epoch);
    u_check.arm_swap_next();
    after_pulse(8);
    report_progress($sformatf("swapped to set %0d", set));
  endtask

  // Solver updates, a flagged epoch discarded, and no set overwritten while pending
  task automatic run_solver();
    start_samples(0, 2047);
    pulses_on = 1;
    load_state("tests/cases/solver_state_b.hex");
    set_steps(300, 900, 2000, 1500);
    reg_write(CTRL, SOL_ENABLE);
    next_update(8'd1, 6, -1);
    next_update(8'd2, 6, 0);
    reg_write(CTRL, 0);
  endtask

  // Hold each epoch frame to the commit rules of the master until the swap epoch
  // Until a frame with the commit has come back, each epoch frame must move the swap epoch to
  // its own epoch plus four, and the master's die must not swap at an epoch given earlier.
  task automatic expect_postponed(input logic [7:0] set, input bit returned, inout logic [15:0] swap_epoch);
    frame_t frame;
    logic [31:0] data;
    logic [15:0] first_epoch;
    logic [15:0] expected;
    int frames;
    int lost;
    first_epoch = swap_epoch;
    forever begin
      frames = u_ring.epoch_frames_seen;
      lost = u_ring.lost;
      wait (u_ring.epoch_frames_seen > frames);
      @(negedge clk);
      frame = u_ring.last_epoch_frame;
      expected = returned ? swap_epoch : epoch_of(frame) + 16'd4;
      if (!frame[32*2 + 31] || frame[32*2 + 16 +: 8] != set || frame[32*2 +: 16] != expected)
        fail($sformatf("epoch frame %0d carries word 2 0x%08h, expected a commit of set %0d for epoch %0d",
                       epoch_of(frame), word_of(frame, 2), set, expected));
      if (expected != swap_epoch)
        $display("%s: commit of set %0d moved to epoch %0d", test, set, expected);
      swap_epoch = expected;
      returned = returned || u_ring.lost == lost;

      // check the master's die at the swap epoch that was given first
      if (epoch_of(frame) == first_epoch && first_epoch != swap_epoch) begin
        reg_read(SETS, data);
        if (data[7:0] == set || data[15:8] != set || data[23:16] != 8'hFF)
          fail($sformatf("SETS reads 0x%08h at epoch %0d, whose swap was postponed", data, first_epoch));
        report_progress($sformatf("no swap at epoch %0d without a returned commit", first_epoch));
      end
      if (epoch_of(frame) == swap_epoch - 16'd1)
        break;
    end
  endtask

  // A lost coefficient frame and its resend, and lost epoch frames around the commit
  task automatic run_coef_resend();
    logic [15:0] swap_epoch;
    logic [31:0] data;
    int lost_before;
    start_samples(0, 2047);
    pulses_on = 1;
    load_state("tests/cases/solver_state_a.hex");
    set_steps(0, 0, 0, 0);
    u_ring.lose_at = 2;
    u_ring.lose_kind = TYPE_COEF;
    u_ring.lose_destination = 3;
    u_ring.lose_lane = 5;
    u_ring.lose_count = 1;
    reg_write(CTRL, SOL_ENABLE);
    fork
      wait (u_ring.lost == 1);
      begin
        repeat (8)
          after_pulse(0);
        fail("the master sent no COEF frame for die 3 lane 5 within 8 epochs");
      end
    join_any
    disable fork;
    report_progress("coefficient frame for die 3 lane 5 lost");

    // lose the first two epoch frames that carry the commit on the hop into die 2, while
    // the STATS frames of the emulated dies carry the commit word as a sum
    lost_before = u_ring.lost;
    u_ring.lose_kind = TYPE_EPOCH;
    u_ring.lose_destination = -1;
    u_ring.lose_lane = -1;
    u_ring.lose_commit_only = 1;
    u_ring.lose_count = 2;
    u_ring.commit_decoy = 1;
    wait_commit(8'd1, 12, swap_epoch);
    if (u_ring.held_mask[3] != 8'hFF)
      fail($sformatf("commit made while die 3 holds lanes 0x%02h of the set", u_ring.held_mask[3]));
    check_distributed_set(8'd1);
    expect_postponed(8'd1, u_ring.lost == lost_before, swap_epoch);
    u_ring.commit_decoy = 0;
    if (u_ring.lost != lost_before + 2)
      fail($sformatf("%0d epoch frames with the commit lost, expected 2", u_ring.lost - lost_before));
    u_check.arm_swap_next();
    after_pulse(8);
    for (int die_index = 1; die_index < DIES; die_index++)
      if (u_ring.running_set[die_index] != 8'd1)
        fail($sformatf("die %0d runs set %0d after the swap", die_index, u_ring.running_set[die_index]));
    reg_expect(STATUS, 32'h0002_0000, 32'h0002_0000);
    reg_expect(SETS, {24'd0, 8'd1}, 32'h0000_00FF);
    reg_write(CTRL, 0);
    report_progress("every die swapped to the resent set");
  endtask

  // COEF_SOURCE against a COEF frame of lane 1 in delivery
  // Each trial gives the lane its own taps from the register file and its own frame, so that
  // a stale lane shows. Offsets count clk cycles from the cycle that ends with the CRC word.
  localparam int COEF_LANE = 1;
  localparam int FIRST_OFFSET = -8;
  localparam int LAST_OFFSET = 22;

  // Cycles of an epoch in which a trial's frame can start with no other frame for die 1
  localparam int QUIET_FROM = 400;
  localparam int QUIET_TO = 3500;

  int coef_trial;

  initial coef_trial = 0;

  function automatic string offset_name(int offset);
    return $sformatf("c %s %0d", (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset);
  endfunction

  function automatic int old_tap(int trial, int index);
    return (index == 15) ? 5 * trial + 3 : 37 * trial + 11 * index + 1;
  endfunction

  function automatic int new_tap(int trial, int index);
    return (index == 15) ? -(5 * trial + 900) : -(37 * trial + 11 * index + 2000);
  endfunction

  // Give lane 1 known taps through the register file, then set CTRL
  task automatic prepare_lane(input logic [31:0] ctrl_before, output logic [31:0] sets_before);
    coef_trial++;
    reg_write(CTRL, COEF_SOURCE);
    for (int index = 0; index < TAPS; index++)
      write_shadow(COEF_LANE, index, old_tap(coef_trial, index));
    write_shadow(COEF_LANE, 15, old_tap(coef_trial, 15));
    if (ctrl_before != COEF_SOURCE)
      reg_write(CTRL, ctrl_before);
    reg_read(SETS, sets_before);
  endtask

  // Wait for a stretch of the epoch with no other frame for the design
  task automatic wait_quiet_link();
    if (u_ring.since_pulse < QUIET_FROM || u_ring.since_pulse > QUIET_TO)
      after_pulse(QUIET_FROM);
    if (!u_ring.u_port.idle())
      fail("the link to the design is still busy in the quiet part of the epoch");
  endtask

  // Send the trial's frame so that its CRC word moves at the end of cycle crc_cycle
  // The emulated neighbour takes a queued frame at the next edge and sends a word a cycle.
  task automatic send_coef_at(input int crc_cycle);
    int taps [9];
    int last_word;
    for (int tap = 0; tap < 9; tap++)
      taps[tap] = (tap < TAPS) ? new_tap(coef_trial, tap) : 0;
    if (cycle > crc_cycle - 8)
      fail($sformatf("a COEF frame cannot end at cycle %0d any more", crc_cycle));
    wait_cycle(crc_cycle - 8);
    @(negedge clk);
    u_ring.master_send(die, COEF_LANE, 8'(33 + coef_trial), taps, new_tap(coef_trial, 15));
    last_word = frame_length(TYPE_COEF) - 1;
    wait_cycle(crc_cycle + 1);
    @(negedge clk);
    if (u_ring.u_port.sent_word != last_word)
      fail($sformatf("word %0d of the COEF frame moved at the end of cycle %0d, not word %0d",
                     u_ring.u_port.sent_word, crc_cycle, last_word));
  endtask

  // Read lane 1 and SETS, and return whether the frame was loaded and recorded
  task automatic judge_lane(input logic [31:0] sets_before, input bit link_source, output bit loaded,
                            input string what);
    logic [31:0] data;
    logic [31:0] sets;
    logic [7:0] set;
    logic [7:0] want_mask;
    bit old_lane;
    bit new_lane;
    int taps [9];
    int index;

    old_lane = 1;
    new_lane = 1;
    for (int item = 0; item <= TAPS; item++) begin
      index = (item == TAPS) ? 15 : item;
      reg_read(coef_address(COEF_LANE, 1, index), data);
      old_lane &= int'(data) == old_tap(coef_trial, index);
      new_lane &= int'(data) == new_tap(coef_trial, index);
    end
    reg_read(SETS, sets);
    set = 8'(33 + coef_trial);

    // loaded and recorded, or neither
    if (!old_lane && !new_lane)
      fail($sformatf("lane %0d holds neither its written taps nor those of set %0d %s", COEF_LANE, set, what));
    if (new_lane && sets[15:8] != set)
      fail($sformatf("lane %0d holds set %0d but SETS reads 0x%08h %s", COEF_LANE, set, sets, what));
    if (old_lane && sets[15:8] != sets_before[15:8])
      fail($sformatf("SETS reads 0x%08h but lane %0d kept its written taps %s, SETS was 0x%08h", sets, COEF_LANE,
                     what, sets_before));
    want_mask = (new_lane && link_source) ? 8'(1) << COEF_LANE : 8'd0;
    if (sets[23:16] != want_mask || sets[7:0] != sets_before[7:0])
      fail($sformatf("SETS reads 0x%08h %s, held mask 0x%02h and running set %0d expected", sets, what, want_mask,
                     sets_before[7:0]));
    loaded = new_lane;

    // keep the checker's shadow set
    if (loaded) begin
      for (int tap = 0; tap < 9; tap++)
        taps[tap] = (tap < TAPS) ? new_tap(coef_trial, tap) : 0;
      u_check.load_shadow(COEF_LANE, taps, new_tap(coef_trial, 15));
    end
  endtask

  // Write CTRL at each offset across the frame, from one source to the other
  // The write's handshakes end cycle c + offset and its s_axi_bvalid rises two clk cycles later.
  task automatic coef_write_sweep(input bit to_link, output int switch_offset);
    logic [31:0] ctrl_before;
    logic [31:0] ctrl_after;
    logic [31:0] sets_before;
    bit loaded;
    bit old_applied [FIRST_OFFSET:LAST_OFFSET];
    int crc_cycle;
    string what;

    ctrl_before = to_link ? COEF_SOURCE : 0;
    ctrl_after = to_link ? 0 : COEF_SOURCE;
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      prepare_lane(ctrl_before, sets_before);
      wait_quiet_link();

      // plan the frame so that the write can start on an s_axi_aclk edge
      crc_cycle = cycle + 30;
      if ((crc_cycle + offset) % 2 != 0)
        crc_cycle++;
      fork
        send_coef_at(crc_cycle);
        begin
          wait_start(crc_cycle + offset + 1);
          reg_write_timed(CTRL, ctrl_after, FAST_CYCLES);
          check_start(crc_cycle + offset + 1);
        end
      join
      wait_cycle(crc_cycle + 24);

      what = $sformatf("after COEF_SOURCE %0d -> %0d written at %s", to_link, !to_link, offset_name(offset));
      judge_lane(sets_before, to_link, loaded, what);
      old_applied[offset] = (loaded == !to_link);
      $display("%s: COEF_SOURCE %0d -> %0d written at %s, frame of set %0d %s", test, to_link, !to_link,
               offset_name(offset), 33 + coef_trial, loaded ? "loaded and recorded" : "neither loaded nor recorded");
    end

    // the new source early, the old one late, one change between
    if (old_applied[FIRST_OFFSET] || !old_applied[LAST_OFFSET])
      fail($sformatf("COEF_SOURCE %0d -> %0d: the frame follows the %s source at %s and the %s one at %s",
                     to_link, !to_link, old_applied[FIRST_OFFSET] ? "old" : "new", offset_name(FIRST_OFFSET),
                     old_applied[LAST_OFFSET] ? "old" : "new", offset_name(LAST_OFFSET)));
    switch_offset = LAST_OFFSET;
    while (switch_offset > FIRST_OFFSET && old_applied[switch_offset - 1])
      switch_offset--;
    for (int offset = FIRST_OFFSET; offset < switch_offset; offset++)
      if (old_applied[offset])
        fail($sformatf("COEF_SOURCE %0d -> %0d: the frame follows the old source at %s and from %s, the new one between",
                       to_link, !to_link, offset_name(offset), offset_name(switch_offset)));
    report_progress($sformatf("COEF_SOURCE %0d -> %0d swept, the old source kept from a write at %s", to_link,
                              !to_link, offset_name(switch_offset)));
  endtask

  // Fall of s_axi_aresetn alone with COEF_SOURCE at 1, at each distance before the cycle that
  // judges the frame, in both phases of s_axi_aclk
  // CTRL must clear at the third rising edge of s_axi_aclk after the fall, the fifth rising edge
  // of clk when the first edge after the fall is one of s_axi_aclk, the sixth otherwise. The
  // frame then follows the link when that edge starts the judging cycle or an earlier one.
  task automatic coef_reset_sweep(input int judge_after_crc);
    logic [31:0] sets_before;
    logic [31:0] data;
    bit loaded;
    int fall;
    int clear;
    int crc_cycle;
    string what;

    for (int phase = 0; phase < 2; phase++) begin
      clear = 5 + phase;
      for (int distance = 3; distance <= 8; distance++) begin
        prepare_lane(COEF_SOURCE, sets_before);
        wait_quiet_link();

        // the first edge after the fall is one of s_axi_aclk when the fall follows an even cycle
        fall = cycle + 30;
        if (fall % 2 != phase)
          fall++;
        crc_cycle = fall + distance - judge_after_crc;
        fork
          send_coef_at(crc_cycle);
          begin
            if (cycle > fall)
              fail($sformatf("s_axi_aresetn cannot fall after cycle %0d any more", fall));
            wait_cycle(fall);
            reset_bus(BUS_RESET_CYCLES);
          end
        join
        first_access_after_bus_reset(CTRL, data);
        if (data != 0)
          fail($sformatf("CTRL reads 0x%08h after s_axi_aresetn alone", data));

        what = $sformatf("after s_axi_aresetn fell after edge %0d, the frame judged in cycle %0d", fall,
                         fall + distance);
        judge_lane(sets_before, 1, loaded, what);
        $display("%s: s_axi_aresetn after edge %0d, %s s_axi_aclk edge next, frame judged in cycle %0d %s", test,
                 fall, phase ? "no" : "an", fall + distance, loaded ? "loaded" : "not loaded");
        if (loaded != (distance >= clear))
          fail($sformatf("the frame judged in cycle %0d was %s after s_axi_aresetn fell after edge %0d, CTRL must clear at edge %0d",
                         fall + distance, loaded ? "loaded" : "not loaded", fall, fall + clear));
      end
    end
    report_progress("s_axi_aresetn swept across a frame, CTRL cleared at the third s_axi_aclk edge");
  endtask

  // Die 1, loaded, takes COEF frames across writes of CTRL and across falls of s_axi_aresetn
  task automatic run_coef_source();
    logic [31:0] data;
    int switch_to_register;
    int switch_to_link;

    // the design's taps are the bench's, whatever the revision
    reg_expect(ID, TAPS, 32'h0000_00FF);

    pulses_on = 1;
    after_pulse(100);
    after_pulse(100);
    reg_read(STATUS, data);
    if (!data[16])
      fail($sformatf("STATUS reads 0x%08h, die %0d not loaded", data, die));
    report_progress("die loaded");

    coef_write_sweep(0, switch_to_register);
    coef_write_sweep(1, switch_to_link);
    if (switch_to_register != switch_to_link)
      fail($sformatf("the old source holds from a write at %s toward the register file and at %s toward the link",
                     offset_name(switch_to_register), offset_name(switch_to_link)));

    // judge the reset against the last cycle that an earlier write reaches
    coef_reset_sweep(switch_to_link + 2);
  endtask

  // Frames that the design must forward, and those it may lose around a fault
  function automatic bit still_expected(input frame_t frame);
    foreach (u_ring.expected_forward[index])
      if (u_ring.expected_forward[index] == frame)
        return 1;
    return 0;
  endfunction

  task automatic forgive(input frame_t frame);
    foreach (u_ring.expected_forward[index])
      if (u_ring.expected_forward[index] == frame) begin
        u_ring.expected_forward.delete(index);
        return;
      end
  endtask

  // A STATS frame of die 1 for the master, which the design at position 2 must forward
  function automatic frame_t probe(input int number);
    frame_t frame;
    frame = new_frame(TYPE_STATS, 2'd1, 2'd0, 4'(number % 9), 16'(number), 16'h0100);
    for (int word = 2; word < 9; word++)
      frame[32*word +: 32] = 32'(number) * 32'h0101_0101 ^ 32'(word);
    return seal(frame);
  endfunction

  // Send a probe through the design and wait until it comes out
  task automatic expect_forwarded(input int number);
    frame_t frame;
    frame = probe(number);
    u_ring.route(frame, 1);
    for (int wait_cycles = 0; wait_cycles < 400 && still_expected(frame); wait_cycles++)
      @(negedge clk);
    if (still_expected(frame))
      fail($sformatf("probe %0d was not forwarded", number));
  endtask

  // Wait for a word position on one of the link streams, between edges
  task automatic wait_sent_word(input int word);
    do
      @(negedge clk);
    while (u_ring.u_port.sent_word != word);
  endtask

  task automatic wait_taken_word(input int word);
    do
      @(negedge clk);
    while (u_ring.u_port.taken_word != word);
  endtask

  // Hold irq at one level for some clk cycles
  task automatic expect_irq(input logic level, input int cycles);
    repeat (cycles) begin
      @(posedge clk);
      if (irq !== level)
        fail($sformatf("irq is %b, expected %b", irq, level));
    end
  endtask

  // A receiver reset in a frame hunts through its rest without counting it
  task automatic expect_quiet_receiver();
    logic [31:0] data;
    read_after_reset(RESYNCS, data);
    if (data[15:0] != 0)
      fail($sformatf("RESYNCS reads %0d after rst_n cut a frame", data[15:0]));
    reg_expect(CRC_ERRORS, 0, 32'h0000_FFFF);
  endtask

  // Resets at every word of a frame on both sides of the design, bad CRCs, and recovery
  task automatic run_link_reset();
    logic [31:0] data;
    logic [31:0] errors_before;
    logic [31:0] resyncs_before;
    int number;
    frame_t cut;
    start_samples(0, 2047);
    pulses_on = 1;
    repeat (2)
      after_pulse(2);
    expect_loaded(1);
    clocks(400);
    pulses_on = 0;
    number = 1;
    expect_forwarded(number++);

    // a bad CRC is dropped, counted and not forwarded, and raises the interrupt
    reg_expect(CRC_ERRORS, 0, 32'h0000_FFFF);
    reg_expect(RESYNCS, 0, 32'h0000_FFFF);
    reg_write(IRQ_STATUS, IRQ_ALL);
    reg_write(CTRL, CRC_IRQ_ENABLE);
    reg_expect(IRQ_STATUS, 0, IRQ_CRC | IRQ_RESYNC);
    expect_irq(0, 64);
    for (int errors = 1; errors <= 2; errors++) begin
      u_ring.corrupt_next[TYPE_STATS] = 1;
      u_ring.route(probe(number++), 1);
      expect_forwarded(number++);
      reg_expect(CRC_ERRORS, errors, 32'h0000_FFFF);
      reg_expect(RESYNCS, errors, 32'h0000_FFFF);
      reg_expect(IRQ_STATUS, IRQ_CRC | IRQ_RESYNC, IRQ_CRC | IRQ_RESYNC);
      expect_irq(1, 16);
      reg_write(IRQ_STATUS, IRQ_CRC);
      reg_expect(IRQ_STATUS, IRQ_RESYNC, IRQ_CRC | IRQ_RESYNC);
      reg_expect(IRQ_STATUS, IRQ_RESYNC, IRQ_CRC | IRQ_RESYNC);
      expect_irq(0, 64);
      reg_write(IRQ_STATUS, IRQ_RESYNC);
      reg_expect(IRQ_STATUS, 0, IRQ_CRC | IRQ_RESYNC);
    end
    reg_write(CTRL, 0);
    reg_write(IRQ_STATUS, IRQ_ALL);
    if (u_ring.expected_forward.size() != 0)
      fail("a frame with a bad CRC was forwarded or a good one lost");
    report_progress("bad CRC dropped, counted and signalled");

    // the emulated sender resets in each word of a frame
    for (int word = 1; word < 10; word++) begin
      u_ring.cut_word = word;
      u_ring.cut_next[TYPE_STATS] = 1;
      u_ring.route(probe(number++), 1);
      cut = probe(number++);
      u_ring.route(cut, 1);
      expect_forwarded(number++);
      forgive(cut);
    end
    report_progress("sender reset in every word");

    // the design's receiver resets in each word of a frame
    for (int word = 0; word < 10; word++) begin
      cut = probe(number++);
      u_ring.route(cut, 1);
      wait_sent_word(word);
      reset_core(CORE_RESET_CYCLES);
      clocks(4);
      forgive(cut);
      expect_forwarded(number++);
      expect_quiet_receiver();
    end
    report_progress("receiver reset in every word");

    // the design's transmitter resets in each word of a frame
    for (int word = 0; word < 10; word++) begin
      cut = probe(number++);
      u_ring.route(cut, 1);
      wait_taken_word(word);
      reset_core(CORE_RESET_CYCLES);
      clocks(4);
      forgive(cut);
      expect_forwarded(number++);
      expect_quiet_receiver();
    end
    report_progress("transmitter reset in every word");

    // the emulated receiver resets in each word of a frame from the design
    for (int word = 0; word < 10; word++) begin
      cut = probe(number++);
      u_ring.route(cut, 1);
      wait_taken_word(word);
      u_ring.u_port.reset_receiver(6);
      clocks(20);
      forgive(cut);
      expect_forwarded(number++);
    end
    report_progress("next receiver reset in every word");

    // back to epochs: the design loads again and sends statistics
    pulses_on = 1;
    repeat (2)
      after_pulse(u_ring.stats_delay + 400);
    expect_loaded(1);

    // a STATUS frame that a PHY stall holds across the pulse is dropped and not counted
    reg_read(CRC_ERRORS, errors_before);
    reg_read(RESYNCS, resyncs_before);
    wait (u_ring.since_pulse == u_ring.status_delay - 8);
    @(negedge clk);
    if (!u_ring.u_port.idle())
      fail("the link into the design is busy before the STATUS frame of die 1");
    u_ring.u_port.stall_after(2, 1600);
    wait (u_ring.since_pulse == u_ring.status_delay + 2);
    @(negedge clk);
    cut = u_ring.u_port.current;
    if (kind_of(cut) != TYPE_STATUS || source_of(cut) != 2'd1 || !still_expected(cut))
      fail($sformatf("the stalled frame is %s, not the STATUS frame of die 1", frame_name(cut)));
    forgive(cut);
    after_pulse(800);
    if (u_ring.u_port.sender_hold > 0 || u_ring.u_port.stall_at >= 0)
      fail("the stalled STATUS frame has not ended");
    reg_expect(CRC_ERRORS, errors_before, 32'h0000_FFFF);
    reg_expect(RESYNCS, resyncs_before, 32'h0000_FFFF);
    report_progress("STATUS frame across a pulse dropped");
    after_pulse(u_ring.stats_delay + 400);
    expect_loaded(1);
    if (u_ring.expected_forward.size() > 2)
      fail($sformatf("%0d frames given to the design were never forwarded", u_ring.expected_forward.size()));
  endtask

  // Drive the design into an arbitrary state with random traffic, then reset both domains at minimum length
  task automatic random_start();
    frame_t noise;
    logic [31:0] state;
    logic [2:0] response;
    reset_all(4 * CORE_RESET_CYCLES);
    u_ring.active = 1;
    u_check.enabled = 1;
    state = 32'h3C6E_F372 ^ seed;
    start_samples(0, 2047);
    u_samples.gap_per_mille = 300;
    pulse_countdown = 50 + seed % 100;
    pulses_on = 1;
    for (int index = 0; index < 6; index++) begin
      noise = '0;
      for (int word = 0; word < MAX_FRAME; word++)
        noise[32*word +: 32] = draw(state);
      noise[31:0] = header(4'(1 + index % 5), 2'(index), 2'(index + 1), 4'd0);
      u_ring.u_port.send_cut(noise, 1 + index);
    end
    u_axi.write(CTRL, draw(state) & 32'h0000_3F06, response);
    u_axi.write(STEP_GAIN, draw(state), response);
    u_axi.write(coef_address(3, 1, 2), draw(state), response);
    u_axi.write(STATS_RAM + 16'(8 * 210), draw(state), response);
    clocks(600 + seed % 300);
    pulses_on = 0;
    u_samples.gap_per_mille = 0;
    reset_all(CORE_RESET_CYCLES);
    u_ring.u_port.hunt.delete();
    u_ring.u_port.received.delete();
    u_ring.expected_forward.delete();
    report_progress("random state reset");
  endtask

  // Compare lane 8 of the statistics window with the signs of an epoch
  task automatic check_sign_window(input logic [15:0] epoch_number);
    logic [31:0] data;
    for (int index = 0; index < 7; index++) begin
      reg_read(STATS_BASE + 16'(8 * 'h40 + 4 * index), data);
      if (data !== expected_sign_word(epoch_number, index))
        fail($sformatf("lane 8 word %0d of epoch %0d reads 0x%08h, the signs give 0x%08h", index + 2, epoch_number,
                       data, expected_sign_word(epoch_number, index)));
    end
  endtask

  // The sign window, its SIGNS frame and the boundary correlation at both lags
  task automatic run_signs();
    logic [31:0] data;
    logic [15:0] closed;
    start_samples(0, 2047);
    pulses_on = 1;
    for (int count = 0; count < 6; count++) begin
      signs_mode = (count < 3) ? count % 3 : (count == 5 ? 0 : 1);
      u_ring.send_signs = (count != 4);
      after_pulse(40);
      reg_read(STATUS, data);
      closed = data[15:0] - 16'd1;
      if (count > 0) begin
        check_sign_window(closed);
        reg_read(STATS_BASE + 16'(8 * 'h40), data);
        $display("%s: epoch %0d lag-0 sum %0d", test, closed, $signed(data));
      end
    end
    if (signs_frames_checked < 4)
      fail($sformatf("only %0d SIGNS frames of the design were checked", signs_frames_checked));
    check_statistics();
  endtask

  // Hold the frame CRC to the example of the link section
  task automatic check_crc_example();
    frame_t frame;
    frame = '0;
    frame[31:0] = 32'hC5A3_1000;
    frame[63:32] = 32'h0001_0002;
    if (frame_crc(frame) != 16'hCEE7)
      fail($sformatf("CRC of the example EPOCH frame is 0x%04h, the specification gives 0xCEE7", frame_crc(frame)));
  endtask

  // Strap of each run, the master unless a run needs another position in the ring
  function automatic int default_die(input string name);
    case (name)
      "slave": return 3;
      "link_reset": return 2;
      "correction", "swap", "die_reset", "coef_source": return 1;
      default: return 0;
    endcase
  endfunction

  // Choose the run and the straps at time 0
  initial begin
    real asked_ns;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("die=%d", die))
      die = default_die(test);
    strap_die = die[1:0];
    strap_master = (die == 0);
    if ($value$plusargs("period_ns=%f", asked_ns) && (asked_ns < PERIOD_NS - 0.001 || asked_ns > PERIOD_NS + 0.001))
      bench_fail($sformatf("+period_ns=%0.3f asked, but the bench runs clk at %0.3f ns only", asked_ns, PERIOD_NS));
  end

  // Run the test named by +test
  initial begin
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;

    // Keep the design's assertions off until the resets are asserted, since they read the
    // unknown or random state of power-up
    $assertoff(0);

    // Configure the helpers after their own initial blocks have run
    #1;
    u_check.enabled = 0;
    $readmemh("tests/cases/coefficient_sets.hex", set_words);
    check_crc_example();
    u_samples.seed(seed);
    u_ring.configure(die, seed);
    u_ring.verbose = $test$plusargs("verbose");
    $display("%s: die %0d, seed %0d, period %0.3f ns", test, die, seed, PERIOD_NS);

    // Reset twice, because a two-state simulator starts every flop at zero or at random, and only a
    // falling internal reset loads the non-zero reset values of registers behind closed clock
    // gates. The resets stay high for three s_axi_aclk cycles first, so that the synchronizers
    // are released and their outputs fall at the first assertion.
    u_ring.u_port.strict = 0;
    clocks(6);
    #(PERIOD_NS / 4.0);
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    judging = 1;
    $asserton(0);
    clocks(CORE_RESET_CYCLES);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    clocks(4);
    reset_all(CORE_RESET_CYCLES);
    u_ring.u_port.strict = 1;
    u_ring.active = 1;
    u_check.enabled = 1;
    if (test == "reset_length")
      random_start();
    case (test)
      "workload": run_workload();
      "snapshot": run_snapshot();
      "correction": run_correction();
      "swap": begin
        run_swap();
        run_coef_source();
      end
      "slave": run_slave();
      "die_reset": run_die_reset();
      "solver": run_solver();
      "coef_resend": run_coef_resend();
      "link_reset": run_link_reset();
      "signs": run_signs();
      "reset_alone": run_reset_alone();
      "reset_length": run_reset_length();
      "coef_source": run_coef_source();
      default: fail($sformatf("no run named %s", test));
    endcase
    report_progress("done");
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
