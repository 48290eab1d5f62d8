// Radome-ICAL top-level testbench

`timescale 1ns/1ps

module radome_tb;
  import radome_tb_pkg::*;

  localparam int TAPS = 7;
  localparam int LATENCY = 5;
  localparam int WATCHDOG_CYCLES = 400000;

  // The clk period is a constant, because a delay read from a variable made every run about 1.7
  // times slower in Verilator
  localparam real PERIOD_NS = 6.25;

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

  // IRQ_STATUS bits
  localparam logic [31:0] IRQ_CRC = 32'h2;
  localparam logic [31:0] IRQ_RESYNC = 32'h4;
  localparam logic [31:0] IRQ_ALL = 32'h1F;

  // Response times in s_axi_aclk cycles
  localparam int FAST_CYCLES = 1;
  localparam int WINDOW_CYCLES = 3;
  localparam int SNAP_CYCLES = 5;
  localparam int SRAM_WRITE_CYCLES = 4;
  localparam int SRAM_READ_CYCLES = 5;

  // Minimum reset lengths
  localparam int CORE_RESET_CYCLES = 8;
  localparam int BUS_RESET_CYCLES = 4;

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

  radome_ical dut (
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
    if (!rst_n) begin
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
                           || s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1))
      fail("register bus offers a transfer while s_axi_aresetn is low");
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

  // Resets, asserted and released a quarter period after a clk edge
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
    if (data != {16'h5249, 8'h01, 8'(TAPS)})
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
    released = u_axi.edges;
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
    reg_expect(CTRL, COEF_SOURCE, 32'hFFFF_FFFF);
    reg_expect(STEP_OFFSET, 32'h123, 32'hFFFF_FFFF);
    reg_expect(STEP_GAIN, 32'h45, 32'hFFFF_FFFF);
    report_progress("rst_n alone done, no write repeated");

    // s_axi_aresetn alone after a write to a statistics row that the next STATS frame replaces
    after_pulse(100);
    check_first_statistics();
    row = 16'(36 * 1 + 4 * 0);
    after_pulse(600);
    reg_write(STATS_RAM + 8 * row, 32'h0BAD_F00D);
    after_pulse(u_ring.stats_delay + 400);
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
    clocks(600);
    report_progress("s_axi_aresetn alone done, no write invented");
  endtask

  // Minimum-length resets from a random state, alone, together and across one access
  task automatic run_reset_length();
    logic [31:0] data;
    logic [2:0] response;
    int fall;
    int value;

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

    // both resets together in each cycle of a read
    for (int offset = 0; offset < 12; offset += 3) begin
      fork
        u_axi.read(STATUS, data, response);
        begin
          clocks(offset);
          reset_all(CORE_RESET_CYCLES);
        end
      join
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

  // Correction with set A against the model, with gaps of several lengths
  task automatic run_correction();
    start_samples(0, 2047);
    pulses_on = 1;
    after_pulse(2);
    master_swap(0, 0, 8'd1, 1, 5, 6);
    play_vectors("correction", 2048, -1);
    check_id();
    expect_set(0);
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
    u_axi.write(CTRL, draw(state) & 32'h0000_1F06, response);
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
      "correction", "swap", "die_reset": return 1;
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
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;

    // Configure the helpers after their own initial blocks have run
    #1;
    u_check.enabled = 0;
    $readmemh("tests/cases/coefficient_sets.hex", set_words);
    check_crc_example();
    u_samples.seed(seed);
    u_ring.configure(die, seed);
    u_ring.verbose = $test$plusargs("verbose");
    $display("%s: die %0d, seed %0d, period %0.3f ns", test, die, seed, PERIOD_NS);

    // Reset twice, because a two-state simulator starts every flop at zero, and only a falling
    // internal reset loads the non-zero reset values of registers behind closed clock gates
    u_ring.u_port.strict = 0;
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
      "swap": run_swap();
      "slave": run_slave();
      "die_reset": run_die_reset();
      "solver": run_solver();
      "coef_resend": run_coef_resend();
      "link_reset": run_link_reset();
      "signs": run_signs();
      "reset_alone": run_reset_alone();
      "reset_length": run_reset_length();
      default: fail($sformatf("no run named %s", test));
    endcase
    report_progress("done");
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
