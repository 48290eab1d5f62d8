// Solver statistics intake

module lms_intake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        epoch_in,

  input  logic        rx_dlv_valid,
  input  logic [3:0]  rx_dlv_type,
  input  logic [1:0]  rx_dlv_src,
  input  logic [3:0]  rx_dlv_lane,
  input  logic [15:0] rx_dlv_epoch,
  input  logic [15:0] rx_dlv_aux,
  input  logic [4:0]  rx_dlv_index,
  input  logic [31:0] rx_dlv_data,
  input  logic        rx_dlv_last,

  output logic        row_write,
  output logic [7:0]  row_addr,
  output logic [63:0] row_data,
  input  logic        row_grant,

  input  logic [7:0]  committed_set,
  output logic        epoch_ready,
  output logic        epoch_usable
);

  localparam logic [3:0] TYPE_STATS = 4'd2;
  localparam logic [8:0] ALL_LANES  = 9'h1FF;

  // Payload words of STATS frames for lanes 0 to 8, numbered from 0 (frame word 2)
  logic stats_word;
  logic low_word;
  logic row_word;
  logic last_word;

  assign stats_word = rx_dlv_valid & (rx_dlv_type == TYPE_STATS) & (rx_dlv_lane <= 4'd8);
  assign low_word   = stats_word & ~rx_dlv_last & ~rx_dlv_index[0];
  assign row_word   = stats_word & (rx_dlv_index[0] | rx_dlv_last);
  assign last_word  = rx_dlv_last;

  // Hold the low word of each sum until its high word arrives
  logic [31:0] low_q;
  logic        low_clk;

  clock_gate u_gate_low (
    .clk         (clk),
    .enable      (low_word),
    .test_enable (scan_en),
    .gclk        (low_clk)
  );

  always_ff @(posedge low_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_q <= '0;
    end else begin
      low_q <= rx_dlv_data;
    end
  end

  // Build one row per pair of words, and the row of count, aux and epoch at the last word
  logic [1:0] row_number;
  logic [7:0] next_addr;
  logic       final_q;
  logic [1:0] source_q;
  logic [3:0] lane_q;
  logic       row_clk;

  assign row_number = last_word ? 2'd3 : rx_dlv_index[2:1];
  assign next_addr  = 8'(rx_dlv_src) * 8'd36 + {2'd0, rx_dlv_lane, row_number};

  clock_gate u_gate_row (
    .clk         (clk),
    .enable      (row_word),
    .test_enable (scan_en),
    .gclk        (row_clk)
  );

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_addr <= '0;
      row_data <= '0;
      final_q  <= 1'b0;
      source_q <= '0;
      lane_q   <= '0;
    end else begin
      row_addr <= next_addr;
      row_data <= last_word ? {rx_dlv_epoch, rx_dlv_aux, rx_dlv_data} : {rx_dlv_data, low_q};
      final_q  <= last_word;
      source_q <= rx_dlv_src;
      lane_q   <= rx_dlv_lane;
    end
  end

  // A frame counts only if its first word came in this epoch and every one of its rows was stored
  logic frame_ok_q;
  logic frame_end;
  logic frame_stored;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_write  <= 1'b0;
      frame_ok_q <= 1'b0;
    end else begin
      row_write <= row_word;
      if (stats_word && rx_dlv_index == 5'd0) begin
        frame_ok_q <= 1'b1;
      end else if (epoch_in || (row_write && !row_grant)) begin
        frame_ok_q <= 1'b0;
      end
    end
  end

  assign frame_end    = row_write & final_q;
  assign frame_stored = frame_end & frame_ok_q & row_grant;

  // Per-die record of the epoch being collected
  logic [15:0] frame_epoch;
  logic [7:0]  frame_set;
  logic        frame_bad;
  logic [15:0] record_epoch [4];
  logic [8:0]  record_mask [4];
  logic        record_bad [4];
  logic [7:0]  record_set [4];
  logic        complete;
  logic        same_epoch;
  logic        all_good;

  assign frame_epoch = row_data[63:48];
  assign frame_set   = row_data[39:32];
  assign frame_bad   = row_data[31] | ~row_data[40];

  for (genvar d = 0; d < 4; d++) begin : g_record
    logic update;
    logic restart;
    logic record_clk;

    assign update  = frame_stored & (source_q == 2'(d));
    assign restart = (record_mask[d] == 9'd0) | (record_epoch[d] != frame_epoch);

    clock_gate u_gate_record (
      .clk         (clk),
      .enable      (update | complete),
      .test_enable (scan_en),
      .gclk        (record_clk)
    );

    logic [15:0] epoch_q;
    logic [8:0]  mask_q;
    logic        bad_q;
    logic [7:0]  set_q;

    always_ff @(posedge record_clk or negedge rst_n) begin
      if (!rst_n) begin
        epoch_q <= '0;
        mask_q  <= '0;
        bad_q   <= 1'b0;
        set_q   <= '0;
      end else if (complete) begin
        mask_q <= '0;
      end else if (restart) begin
        epoch_q <= frame_epoch;
        mask_q  <= 9'd1 << lane_q;
        bad_q   <= frame_bad;
        set_q   <= frame_set;
      end else begin
        mask_q <= mask_q | (9'd1 << lane_q);
        bad_q  <= bad_q | frame_bad | (frame_set != set_q);
      end
    end

    assign record_epoch[d] = epoch_q;
    assign record_mask[d]  = mask_q;
    assign record_bad[d]   = bad_q;
    assign record_set[d]   = set_q;
  end

  // All 36 frames of one epoch are in; a full record of an older epoch waits for its die
  assign same_epoch = (record_epoch[0] == record_epoch[1]) & (record_epoch[0] == record_epoch[2])
                    & (record_epoch[0] == record_epoch[3]);
  assign complete   = (record_mask[0] == ALL_LANES) & (record_mask[1] == ALL_LANES)
                    & (record_mask[2] == ALL_LANES) & (record_mask[3] == ALL_LANES) & same_epoch;
  assign all_good = ~record_bad[0] & ~record_bad[1] & ~record_bad[2] & ~record_bad[3]
                  & (record_set[0] == committed_set) & (record_set[1] == committed_set)
                  & (record_set[2] == committed_set) & (record_set[3] == committed_set);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_ready  <= 1'b0;
      epoch_usable <= 1'b0;
    end else begin
      epoch_ready  <= complete;
      epoch_usable <= all_good;
    end
  end

endmodule
