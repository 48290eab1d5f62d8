// Snapshot capture

module snapshot (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        capture,
  input  logic [15:0] epoch_number,
  input  logic [95:0] raw_samples,
  input  logic        raw_valid,
  input  logic        hold,
  input  logic        snap_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  output logic        snap_ack,
  output logic [31:0] snap_rdata,
  output logic        snap_err,
  output logic        snap_bank,
  output logic [15:0] snap_epoch,
  output logic [8:0]  snap_count,
  output logic        snap_loaded,
  output logic        snap_fresh,
  output logic        snap_busy,
  output logic        snap_done
);

  // Bank state
  // A capture always writes the bank that is not readable, and the readable bank changes
  // only at the end of a capture or while none runs, so a read never meets a write.
  logic       read_bank_q;
  logic       busy_q;
  logic       fresh_q;
  logic       done_q;
  logic [1:0] loaded_q;
  logic [7:0] row_q;
  logic       start;
  logic       capture_end;
  logic       release_switch;
  logic       writing;

  assign start = capture & ~busy_q;
  assign writing = start | busy_q;
  assign capture_end = busy_q & (row_q == 8'd255);
  assign release_switch = ~hold & fresh_q & ~writing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bank_q <= 1'b0;
      busy_q <= 1'b0;
      fresh_q <= 1'b0;
      done_q <= 1'b0;
      loaded_q <= 2'b00;
    end else begin
      done_q <= capture_end;

      if (start) begin
        busy_q <= 1'b1;
      end else if (capture_end) begin
        busy_q <= 1'b0;
      end

      if (start) begin
        loaded_q[~read_bank_q] <= 1'b0;
      end else if (capture_end) begin
        loaded_q[~read_bank_q] <= 1'b1;
      end

      if ((capture_end && !hold) || release_switch) begin
        read_bank_q <= ~read_bank_q;
      end

      if (capture_end) begin
        fresh_q <= hold;
      end else if (start || release_switch) begin
        fresh_q <= 1'b0;
      end
    end
  end

  // Count rows during a capture
  gated_register #(.WIDTH(8)) u_row (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (writing),
    .d       (busy_q ? row_q + 8'd1 : 8'd1),
    .q       (row_q)
  );

  // Epoch and valid frames of each bank
  logic [15:0] bank_epoch [2];
  logic [8:0]  bank_count [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic written;

    assign written = writing & (read_bank_q != 1'(b));

    gated_register #(.WIDTH(16)) u_epoch (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (start & written),
      .d       (epoch_number),
      .q       (bank_epoch[b])
    );

    gated_register #(.WIDTH(9)) u_count (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (written),
      .d       ((busy_q ? bank_count[b] : 9'd0) + {8'd0, raw_valid}),
      .q       (bank_count[b])
    );
  end

  assign snap_bank = read_bank_q;
  assign snap_epoch = bank_epoch[read_bank_q];
  assign snap_count = bank_count[read_bank_q];
  assign snap_loaded = loaded_q[read_bank_q];
  assign snap_fresh = fresh_q;
  assign snap_busy = busy_q;
  assign snap_done = done_q;

  // Read pipeline: take, read the SRAMs, register their outputs, answer
  logic       pending_q;
  logic       issued_q;
  logic       captured_q;
  logic       ack_q;
  logic       error_q;
  logic       issued_bank_q;
  logic       issued_loaded_q;
  logic [1:0] hi_upper_q;
  logic [1:0] hi_lower_q;
  logic [7:0] read_row_q;
  logic [1:0] read_word_q;
  logic       issue;
  logic       need_lo;
  logic       need_hi;

  gated_register #(.WIDTH(11)) u_read_addr (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (snap_req),
    .d       ({cfg_we | (cfg_addr[3:2] == 2'd3), cfg_addr[11:4], cfg_addr[3:2]}),
    .q       ({error_q, read_row_q, read_word_q})
  );

  assign issue = pending_q & ~error_q & loaded_q[read_bank_q];
  assign need_lo = read_word_q != 2'd2;
  assign need_hi = read_word_q != 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      issued_q <= 1'b0;
      captured_q <= 1'b0;
      ack_q <= 1'b0;
      issued_bank_q <= 1'b0;
      issued_loaded_q <= 1'b0;
      hi_upper_q <= 2'b00;
      hi_lower_q <= 2'b00;
    end else begin
      pending_q <= snap_req;
      issued_q <= pending_q;
      captured_q <= issued_q;
      ack_q <= captured_q;
      if (pending_q) begin
        issued_bank_q <= read_bank_q;
        issued_loaded_q <= issue;
      end
      if (issued_q) begin
        for (int b = 0; b < 2; b++) begin
          hi_upper_q[b] <= issued_loaded_q & (issued_bank_q == 1'(b)) & (read_word_q == 2'd2);
          hi_lower_q[b] <= issued_loaded_q & (issued_bank_q == 1'(b)) & (read_word_q == 2'd1);
        end
      end
    end
  end

  // SRAM ports, lanes 0 to 3 in lo and 4 to 7 in hi
  logic [1:0]  bank_write;
  logic [1:0]  read_lo;
  logic [1:0]  read_hi;
  logic [7:0]  write_row;
  logic [7:0]  bank_addr [2];
  logic [47:0] dout_lo [2];
  logic [47:0] dout_hi [2];
  logic [47:0] dout_lo_q [2];
  logic [47:0] dout_hi_q [2];

  assign write_row = busy_q ? row_q : 8'd0;

  for (genvar b = 0; b < 2; b++) begin : g_port
    assign bank_write[b] = g_bank[b].written;
    assign read_lo[b] = issue & need_lo & (read_bank_q == 1'(b));
    assign read_hi[b] = issue & need_hi & (read_bank_q == 1'(b));
    assign bank_addr[b] = bank_write[b] ? write_row : read_row_q;

    // Register each macro output at its pins
    gated_register #(.WIDTH(48)) u_lo_q (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (issued_q & issued_loaded_q & (issued_bank_q == 1'(b)) & need_lo),
      .d       (dout_lo[b]),
      .q       (dout_lo_q[b])
    );

    gated_register #(.WIDTH(48)) u_hi_q (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (issued_q & issued_loaded_q & (issued_bank_q == 1'(b)) & need_hi),
      .d       (dout_hi[b]),
      .q       (dout_hi_q[b])
    );
  end

  sram_256x48 u_snap_ram_b0_lo (
    .clk     (clk),
    .scan_en (scan_en),
    .men     (bank_write[0] | read_lo[0]),
    .wen     (bank_write[0]),
    .ren     (read_lo[0]),
    .addr    (bank_addr[0]),
    .din     (raw_samples[47:0]),
    .dout    (dout_lo[0])
  );

  sram_256x48 u_snap_ram_b0_hi (
    .clk     (clk),
    .scan_en (scan_en),
    .men     (bank_write[0] | read_hi[0]),
    .wen     (bank_write[0]),
    .ren     (read_hi[0]),
    .addr    (bank_addr[0]),
    .din     (raw_samples[95:48]),
    .dout    (dout_hi[0])
  );

  sram_256x48 u_snap_ram_b1_lo (
    .clk     (clk),
    .scan_en (scan_en),
    .men     (bank_write[1] | read_lo[1]),
    .wen     (bank_write[1]),
    .ren     (read_lo[1]),
    .addr    (bank_addr[1]),
    .din     (raw_samples[47:0]),
    .dout    (dout_lo[1])
  );

  sram_256x48 u_snap_ram_b1_hi (
    .clk     (clk),
    .scan_en (scan_en),
    .men     (bank_write[1] | read_hi[1]),
    .wen     (bank_write[1]),
    .ren     (read_hi[1]),
    .addr    (bank_addr[1]),
    .din     (raw_samples[95:48]),
    .dout    (dout_hi[1])
  );

  // Pick the word and answer
  // The hi macros sit at the far end of the strip. Their half of the answer multiplexer takes
  // its selects from registers loaded while the macros are read, so that it is placed beside
  // them and only the chosen bits cross the strip.
  logic [31:0] hi_part;
  logic [47:0] lo_frame;
  logic [31:0] lo_part;
  logic [31:0] word;
  logic [31:0] rdata_q;
  logic        err_q;

  logic [31:0] hi_upper;
  logic [15:0] hi_lower;

  assign hi_upper = ({32{hi_upper_q[0]}} & dout_hi_q[0][47:16]) | ({32{hi_upper_q[1]}} & dout_hi_q[1][47:16]);
  assign hi_lower = ({16{hi_lower_q[0]}} & dout_hi_q[0][15:0]) | ({16{hi_lower_q[1]}} & dout_hi_q[1][15:0]);
  assign hi_part = hi_upper | {hi_lower, 16'd0};

  assign lo_frame = dout_lo_q[issued_bank_q];

  always_comb begin
    case (read_word_q)
      2'd0: lo_part = lo_frame[31:0];
      2'd1: lo_part = {16'd0, lo_frame[47:32]};
      default: lo_part = '0;
    endcase
    if (!issued_loaded_q) begin
      lo_part = '0;
    end
  end

  assign word = hi_part | lo_part;

  gated_register #(.WIDTH(33)) u_answer (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (captured_q),
    .d       ({error_q, word}),
    .q       ({err_q, rdata_q})
  );

  assign snap_ack = ack_q;
  assign snap_rdata = rdata_q;
  assign snap_err = err_q;

endmodule
