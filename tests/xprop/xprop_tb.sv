// Unknown outputs after reset
`timescale 1ns / 1ps

module xprop_tb;

  localparam realtime CLK_HALF = 3.125ns;
  localparam int RST_CLK_CYCLES = 8;
  localparam int RST_AXI_CYCLES = 4;
  localparam realtime AXI_RESET_TIME = 4 * CLK_HALF * RST_AXI_CYCLES;
  localparam int RUN_CYCLES = 400;
  localparam int PULSE_CYCLE = 40;
  localparam int AXI_TIMEOUT = 200;
  localparam int REPORT_LIMIT = 20;

  logic         clk = 1'b0;
  logic         s_axi_aclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         s_axi_aresetn = 1'b1;

  logic [95:0]  adc_data = '0;
  logic         adc_valid = 1'b0;
  logic [111:0] cor_data;
  logic         cor_valid;

  logic [31:0]  lnk_tx_data;
  logic         lnk_tx_valid;
  logic         lnk_tx_ready = 1'b1;
  logic [31:0]  lnk_rx_data = '0;
  logic         lnk_rx_valid = 1'b0;
  logic         lnk_rx_ready;

  logic         ref_pulse = 1'b0;
  logic         strap_master = 1'b1;
  logic [1:0]   strap_die = 2'd0;

  logic [15:0]  s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b1;
  logic [15:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b1;
  logic         irq;

  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  radome_ical dut (
    .clk           (clk),
    .s_axi_aclk    (s_axi_aclk),
    .rst_n         (rst_n),
    .s_axi_aresetn (s_axi_aresetn),
    .adc_data      (adc_data),
    .adc_valid     (adc_valid),
    .cor_data      (cor_data),
    .cor_valid     (cor_valid),
    .lnk_tx_data   (lnk_tx_data),
    .lnk_tx_valid  (lnk_tx_valid),
    .lnk_tx_ready  (lnk_tx_ready),
    .lnk_rx_data   (lnk_rx_data),
    .lnk_rx_valid  (lnk_rx_valid),
    .lnk_rx_ready  (lnk_rx_ready),
    .ref_pulse     (ref_pulse),
    .strap_master  (strap_master),
    .strap_die     (strap_die),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clocks
  // Both clocks change in one process, so every s_axi_aclk edge falls on a clk rising edge
  // with no delta cycle between them.
  initial begin
    forever begin
      #(CLK_HALF);
      clk = 1'b1;
      s_axi_aclk = ~s_axi_aclk;
      #(CLK_HALF);
      clk = 1'b0;
    end
  end

  // Cycle count
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Sample data
  // A 16-bit LFSR per lane keeps the samples known but changing.
  logic [15:0] lfsr [8];

  initial begin
    for (int k = 0; k < 8; k++) begin
      lfsr[k] = 16'hACE1 ^ (16'(k) << 4);
    end
  end

  task automatic next_samples();
    for (int k = 0; k < 8; k++) begin
      lfsr[k] = {lfsr[k][14:0], lfsr[k][15] ^ lfsr[k][13] ^ lfsr[k][12] ^ lfsr[k][10]};
      adc_data[12*k +: 12] = lfsr[k][11:0];
    end
  endtask

  // Output check
  // Every input changes at a falling edge of clk, where no clock rises, so the outputs are
  // sampled there too.
  bit checking = 1'b0;
  int failures = 0;
  int checks = 0;

  task automatic expect_known(input string name, input logic [127:0] value, input int width);
    logic [127:0] mask;
    mask = (width >= 128) ? '1 : ((128'd1 << width) - 1);
    checks++;
    if ($isunknown(value & mask)) begin
      failures++;
      if (failures <= REPORT_LIMIT) begin
        $error("xprop: %s is unknown (%0h) at cycle %0d, %0t", name, value & mask, cycle, $realtime);
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      expect_known("cor_valid", 128'(cor_valid), 1);
      expect_known("lnk_tx_valid", 128'(lnk_tx_valid), 1);
      expect_known("lnk_rx_ready", 128'(lnk_rx_ready), 1);
      expect_known("s_axi_awready", 128'(s_axi_awready), 1);
      expect_known("s_axi_wready", 128'(s_axi_wready), 1);
      expect_known("s_axi_bvalid", 128'(s_axi_bvalid), 1);
      expect_known("s_axi_arready", 128'(s_axi_arready), 1);
      expect_known("s_axi_rvalid", 128'(s_axi_rvalid), 1);
      expect_known("irq", 128'(irq), 1);
      if (cor_valid === 1'b1) begin
        expect_known("cor_data", 128'(cor_data), 112);
      end
      if (lnk_tx_valid === 1'b1) begin
        expect_known("lnk_tx_data", 128'(lnk_tx_data), 32);
      end
      if (s_axi_bvalid === 1'b1) begin
        expect_known("s_axi_bresp", 128'(s_axi_bresp), 2);
      end
      if (s_axi_rvalid === 1'b1) begin
        expect_known("s_axi_rdata", 128'(s_axi_rdata), 32);
        expect_known("s_axi_rresp", 128'(s_axi_rresp), 2);
      end
    end
  end

  // Latency of the identity filter
  // After reset every lane runs the identity filter, so each valid output lane is four times
  // the sample that the lane took LATENCY cycles before. The first valid output names the
  // latency that it matches, and every valid output is held to the specified one.
  int latency_expected = 5;
  int latency_found = 0;
  int latency_checks = 0;
  logic [95:0] taken [12];

  initial begin
    void'($value$plusargs("latency=%d", latency_expected));
  end

  always @(posedge clk) begin
    taken[0] <= adc_data;
    for (int i = 1; i < 12; i++) begin
      taken[i] <= taken[i-1];
    end
  end

  function automatic bit output_matches(input int latency);
    for (int k = 0; k < 8; k++) begin
      if (cor_data[14*k +: 14] !== {taken[latency-1][12*k +: 12], 2'b00}) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  always @(negedge clk) begin
    if (checking && rst_n && cor_valid === 1'b1) begin
      if (latency_found == 0) begin
        latency_found = -1;
        for (int latency = 1; latency <= 12; latency++) begin
          if (latency_found < 0 && output_matches(latency)) begin
            latency_found = latency;
          end
        end
        $display("xprop: first valid output at cycle %0d, latency %0d cycles", cycle, latency_found);
      end
      latency_checks++;
      if (!output_matches(latency_expected)) begin
        failures++;
        if (failures <= REPORT_LIMIT) begin
          $error("xprop: cor_data %h at cycle %0d is not the identity filter at %0d cycles", cor_data,
                 cycle, latency_expected);
        end
      end
    end
  end

  // Register bus points
  // Inputs change at the falling edge of clk inside the high half of s_axi_aclk, and a
  // handshake is read at the falling edge of clk before the next rising edge of s_axi_aclk.
  task automatic axi_drive_point();
    do @(negedge clk); while (s_axi_aclk !== 1'b1);
  endtask

  task automatic axi_sample_point();
    do @(negedge clk); while (s_axi_aclk !== 1'b0);
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    bit address_done;
    bit data_done;
    int wait_cycles;
    address_done = 1'b0;
    data_done = 1'b0;
    axi_drive_point();
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    for (wait_cycles = 0; !(address_done && data_done); wait_cycles++) begin
      if (wait_cycles == AXI_TIMEOUT) begin
        $fatal(1, "xprop: write to %04h never accepted", address);
      end
      axi_sample_point();
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        address_done = 1'b1;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
        data_done = 1'b1;
      end
      axi_drive_point();
      if (address_done) begin
        s_axi_awvalid = 1'b0;
      end
      if (data_done) begin
        s_axi_wvalid = 1'b0;
      end
    end
    wait_cycles = 0;
    while (s_axi_bvalid !== 1'b1) begin
      if (wait_cycles++ == AXI_TIMEOUT) begin
        $fatal(1, "xprop: write to %04h got no response", address);
      end
      axi_sample_point();
    end
    $display("xprop: write %04h = %08h, response %b at cycle %0d", address, data, s_axi_bresp, cycle);
    axi_drive_point();
  endtask

  task automatic axi_read(input logic [15:0] address);
    int wait_cycles;
    axi_drive_point();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    wait_cycles = 0;
    do begin
      if (wait_cycles++ == AXI_TIMEOUT) begin
        $fatal(1, "xprop: read of %04h never accepted", address);
      end
      axi_sample_point();
    end while (s_axi_arready !== 1'b1);
    axi_drive_point();
    s_axi_arvalid = 1'b0;
    wait_cycles = 0;
    do begin
      if (wait_cycles++ == AXI_TIMEOUT) begin
        $fatal(1, "xprop: read of %04h got no response", address);
      end
      axi_sample_point();
    end while (s_axi_rvalid !== 1'b1);
    $display("xprop: read %04h = %08h, response %b at cycle %0d", address, s_axi_rdata, s_axi_rresp,
             cycle);
    axi_drive_point();
  endtask

  // Watchdog
  initial begin
    #(2 * CLK_HALF * (RUN_CYCLES + 4 * AXI_TIMEOUT + 200));
    $fatal(1, "xprop: watchdog expired at cycle %0d", cycle);
  end

  // Stimulus
  int start_cycle;

  initial begin
    $display("xprop: four-state run, rst_n low %0d clk cycles, s_axi_aresetn low %0d s_axi_aclk cycles",
             RST_CLK_CYCLES, RST_AXI_CYCLES);

    // Run both clocks before the resets fall
    // A reset that is low from time zero has no falling edge, so both clocks run three
    // s_axi_aclk cycles first.
    // The design's assertions are off until then, since they would read the unknown state.
    $assertoff(0);
    repeat (6) @(negedge clk);
    adc_valid = 1'b1;
    next_samples();

    // Assert both resets for their minimum length
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    @(negedge clk);
    $asserton(0);
    checking = 1'b1;
    $display("xprop: resets asserted at cycle %0d, checking outputs from here", cycle);
    fork
      begin
        #(AXI_RESET_TIME - 2 * CLK_HALF);
        s_axi_aresetn = 1'b1;
        $display("xprop: s_axi_aresetn released at cycle %0d", cycle);
      end
      begin
        repeat (RST_CLK_CYCLES - 1) begin
          @(negedge clk);
          next_samples();
        end
        rst_n = 1'b1;
        $display("xprop: rst_n released at cycle %0d", cycle);
      end
    join
    start_cycle = cycle;

    // Keep samples flowing with one reference pulse
    fork
      begin
        while (cycle < start_cycle + RUN_CYCLES) begin
          @(negedge clk);
          next_samples();
          ref_pulse = (cycle == start_cycle + PULSE_CYCLE);
        end
      end

      // Make a few register accesses
      begin
        repeat (8) @(negedge clk);
        axi_read(16'h0000);
        axi_write(16'h0010, 32'h0000_0123);
        axi_read(16'h0010);
        axi_read(16'h0008);
        axi_write(16'h0004, 32'h0000_1F00);
        axi_read(16'h0400);
        axi_read(16'h0800);
        axi_read(16'h1000);
        axi_read(16'h0100);
      end
    join

    $display("xprop: %0d cycles after reset, %0d checks, %0d valid outputs at %0d cycles of latency, %0d failures",
             cycle - start_cycle, checks, latency_checks, latency_expected, failures);
    if (latency_checks == 0) begin
      failures++;
      $error("xprop: no valid output frame");
    end
    if (failures == 0) begin
      $display("xprop: PASS");
    end else begin
      $display("xprop: FAIL");
    end
    $finish;
  end

endmodule
