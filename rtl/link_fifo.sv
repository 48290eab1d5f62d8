// Link forwarding FIFO

module link_fifo #(
  parameter int DEPTH = 20
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        wr_en,
  input  logic [31:0] wr_data,
  input  logic        commit,
  input  logic        abort,

  input  logic        rd_en,
  output logic [31:0] rd_data,
  output logic [4:0]  readable,
  output logic [4:0]  used
);

  logic [4:0]  wr_ptr_q;
  logic [4:0]  commit_ptr_q;
  logic [4:0]  rd_ptr_q;
  logic [4:0]  pending_q;
  logic [4:0]  readable_q;
  logic [4:0]  wr_ptr_step;
  logic [4:0]  rd_ptr_step;
  logic [31:0] word_q [DEPTH];

  // The read below serves exactly 20 words
  if (DEPTH != 20) begin : g_depth_check
    $error("link_fifo: the read select is written for 20 words");
  end

  // Step a pointer round the ring
  assign wr_ptr_step = (wr_ptr_q == 5'(DEPTH - 1)) ? 5'd0 : wr_ptr_q + 5'd1;
  assign rd_ptr_step = (rd_ptr_q == 5'(DEPTH - 1)) ? 5'd0 : rd_ptr_q + 5'd1;

  // Keep the words of a frame until its CRC is known
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr_q <= '0;
      commit_ptr_q <= '0;
      rd_ptr_q <= '0;
      pending_q <= '0;
      readable_q <= '0;
    end else begin
      if (abort) begin
        wr_ptr_q <= commit_ptr_q;
        pending_q <= '0;
      end else if (commit) begin
        wr_ptr_q <= wr_ptr_step;
        commit_ptr_q <= wr_ptr_step;
        pending_q <= '0;
      end else if (wr_en) begin
        wr_ptr_q <= wr_ptr_step;
        pending_q <= pending_q + 5'd1;
      end
      if (rd_en) begin
        rd_ptr_q <= rd_ptr_step;
      end
      readable_q <= readable_q + (commit ? pending_q + 5'd1 : 5'd0) - {4'd0, rd_en};
    end
  end

  // Store each word behind its own clock gates
  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    gated_register #(.WIDTH(32)) u_word (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (wr_en && wr_ptr_q == 5'(i)),
      .d       (wr_data),
      .q       (word_q[i])
    );
  end

  // Read words 16 to 19 by the pointer's low bits
  // The 5-bit pointer could name 12 words that do not exist. Above 15 only its two low bits select,
  // so every pointer value reads a kept word and the read is defined without a wider mux.
  assign rd_data = rd_ptr_q[4] ? word_q[5'd16 + {3'd0, rd_ptr_q[1:0]}] : word_q[{1'b0, rd_ptr_q[3:0]}];
  assign readable = readable_q;
  assign used = pending_q + readable_q;

  // Check the pointers against overflow and underflow
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(wr_en && used == 5'(DEPTH)))
        else $error("link_fifo: write into a full FIFO");
      assert (!(rd_en && readable_q == 5'd0))
        else $error("link_fifo: read of a word that is not kept");
      assert (!(commit && !wr_en))
        else $error("link_fifo: commit without its CRC word");
    end
  end

endmodule
