// Scan shift through every chain
`timescale 1ns / 1ps

module scan_tb;

  localparam realtime HALF_PERIOD = 20ns;
  localparam int REPORT_LIMIT = 10;

  logic         clk = 1'b0;
  logic         s_axi_aclk = 1'b0;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  logic [111:0] cor_data;
  logic         cor_valid;
  logic [31:0]  lnk_tx_data;
  logic         lnk_tx_valid;
  logic         lnk_rx_ready;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         irq;

  // Hold every other input at rest, resets high
  radome_ical dut (
    .clk           (clk),
    .s_axi_aclk    (s_axi_aclk),
    .rst_n         (1'b1),
    .s_axi_aresetn (1'b1),
    .adc_data      (96'd0),
    .adc_valid     (1'b0),
    .cor_data      (cor_data),
    .cor_valid     (cor_valid),
    .lnk_tx_data   (lnk_tx_data),
    .lnk_tx_valid  (lnk_tx_valid),
    .lnk_tx_ready  (1'b0),
    .lnk_rx_data   (32'd0),
    .lnk_rx_valid  (1'b0),
    .lnk_rx_ready  (lnk_rx_ready),
    .ref_pulse     (1'b0),
    .strap_master  (1'b1),
    .strap_die     (2'd0),
    .s_axi_awaddr  (16'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (16'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Chain lengths and the flop of every chain position
  // The generated file defines CHAINS, LENGTH, OFFSET, TOTAL, MIN_LENGTH and MAX_LENGTH, and drives
  // probe[OFFSET[i] + p] from the Q pin of position p of chain i (0 is next to scan_in).
  `include "scan_chains.svh"

  localparam int SHIFTS = 2 * MAX_LENGTH + 16;

  // Tester clock on both clock ports
  initial begin
    forever begin
      #(HALF_PERIOD);
      clk = 1'b1;
      s_axi_aclk = 1'b1;
      #(HALF_PERIOD);
      clk = 1'b0;
      s_axi_aclk = 1'b0;
    end
  end

  // Pattern bits
  // Each chain gets its own 31-bit LFSR sequence, so no two chains and no two shifts of one
  // chain look alike for long.
  bit          pattern [CHAINS][SHIFTS];
  bit          observed [CHAINS][SHIFTS];
  logic        unknown [CHAINS][SHIFTS];

  initial begin
    for (int i = 0; i < CHAINS; i++) begin
      logic [30:0] lfsr;
      lfsr = 31'h1234567 + 31'(i) * 31'h9E3779B;
      if (lfsr == 0) begin
        lfsr = 31'd1;
      end
      for (int t = 0; t < SHIFTS; t++) begin
        lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
        pattern[i][t] = lfsr[0];
      end
    end
  end

  // Find the shift delay that explains a chain's output
  function automatic int measured_length(int chain);
    for (int d = 0; d < SHIFTS - 16; d++) begin
      bit fits;
      fits = 1'b1;
      for (int t = d; t < SHIFTS && fits; t++) begin
        if (unknown[chain][t] || observed[chain][t] != pattern[chain][t - d]) begin
          fits = 1'b0;
        end
      end
      if (fits) begin
        return d + 1;
      end
    end
    return 0;
  endfunction

  int failures = 0;

  initial begin
    $display("scan: %0d chains, %0d to %0d flops, %0d in all, %0d shifts", CHAINS, MIN_LENGTH,
             MAX_LENGTH, TOTAL, SHIFTS);

    // Shift the pattern in
    // Inputs change and outputs are read at the falling edge, halfway between rising edges.
    for (int t = 0; t < SHIFTS; t++) begin
      @(negedge clk);
      if (t > 0) begin
        for (int i = 0; i < CHAINS; i++) begin
          unknown[i][t - 1] = $isunknown(scan_out[i]);
          observed[i][t - 1] = scan_out[i];
        end
      end
      for (int i = 0; i < CHAINS; i++) begin
        scan_in[i] = pattern[i][t];
      end
      if (t % 256 == 0) begin
        $display("scan: shift %0d of %0d", t, SHIFTS);
      end
    end
    @(negedge clk);
    for (int i = 0; i < CHAINS; i++) begin
      unknown[i][SHIFTS - 1] = $isunknown(scan_out[i]);
      observed[i][SHIFTS - 1] = scan_out[i];
    end

    // Check the order inside every chain
    // After the last shift, position p holds the bit that entered p shifts before it.
    for (int i = 0; i < CHAINS; i++) begin
      int wrong;
      wrong = 0;
      for (int p = 0; p < LENGTH[i]; p++) begin
        logic value;
        value = probe[OFFSET[i] + p];
        if (value !== logic'(pattern[i][SHIFTS - 1 - p])) begin
          wrong++;
          if (wrong <= REPORT_LIMIT) begin
            $display("scan: chain %0d position %0d holds %b, expected %b", i, p, value,
                     pattern[i][SHIFTS - 1 - p]);
          end
        end
      end

      // Check the length at scan_out
      // Output bit t is the one that entered LENGTH shifts before it, once the chain is full.
      begin
        int length;
        int late;
        length = measured_length(i);
        late = 0;
        for (int t = LENGTH[i] - 1; t < SHIFTS; t++) begin
          if (unknown[i][t] || observed[i][t] != pattern[i][t - LENGTH[i] + 1]) begin
            late++;
          end
        end
        if (wrong == 0 && late == 0) begin
          $display("scan: chain %0d, %0d flops, order and length ok", i, LENGTH[i]);
        end else begin
          failures++;
          $display("scan: chain %0d of %0d flops: %0d positions hold the wrong bit, %0d output bits wrong, %s",
                 i, LENGTH[i], wrong, late,
                 length > 0 ? $sformatf("output fits a length of %0d", length)
                            : "output fits no length, the chain is broken");
        end
      end
    end

    if (failures == 0) begin
      $display("scan: PASS");
    end else begin
      $fatal(1, "scan: FAIL, %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
