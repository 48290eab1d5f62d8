// Statistics link

module stat_link (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  output logic [31:0]   lnk_tx_data,
  output logic          lnk_tx_valid,
  input  logic          lnk_tx_ready,
  input  logic [31:0]   lnk_rx_data,
  input  logic          lnk_rx_valid,
  output logic          lnk_rx_ready,

  input  logic          strap_master,
  input  logic [1:0]    strap_die,

  input  logic          epoch_in,
  input  logic [15:0]   epoch_number,
  input  logic          epoch_loaded,
  input  logic [1:0]    master_die,

  input  logic          epoch_req,
  input  logic [15:0]   epoch_aux,
  input  logic [31:0]   epoch_word,
  input  logic          stats_req,
  input  logic [15:0]   stats_epoch,
  input  logic [15:0]   stats_aux,
  input  logic [2015:0] stats_results,
  input  logic          signs_req,
  input  logic [511:0]  signs_bits,
  input  logic          status_req,
  input  logic [15:0]   status_aux,
  input  logic [31:0]   status_word,

  input  logic          sol_coef_req,
  input  logic [1:0]    sol_coef_dst,
  input  logic [2:0]    sol_coef_lane,
  input  logic [7:0]    sol_coef_set,
  input  logic [159:0]  sol_coef_payload,
  output logic          sol_coef_ack,

  output logic          rx_dlv_valid,
  output logic [3:0]    rx_dlv_type,
  output logic [1:0]    rx_dlv_src,
  output logic [3:0]    rx_dlv_lane,
  output logic [15:0]   rx_dlv_epoch,
  output logic [15:0]   rx_dlv_aux,
  output logic [4:0]    rx_dlv_index,
  output logic [31:0]   rx_dlv_data,
  output logic          rx_dlv_last,

  output logic [15:0]   crc_errors,
  output logic [15:0]   resyncs
);

  localparam int DEPTH = 20;

  // Receiver and FIFO
  logic        wr_en;
  logic [31:0] wr_data;
  logic        commit;
  logic        abort;
  logic        rd_en;
  logic [31:0] head;
  logic [4:0]  readable;
  logic [4:0]  used;

  link_rx #(.DEPTH(DEPTH)) u_rx (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .lnk_rx_data  (lnk_rx_data),
    .lnk_rx_valid (lnk_rx_valid),
    .lnk_rx_ready (lnk_rx_ready),
    .epoch_in     (epoch_in),
    .fifo_used    (used),
    .wr_en        (wr_en),
    .wr_data      (wr_data),
    .commit       (commit),
    .abort        (abort),
    .crc_errors   (crc_errors),
    .resyncs      (resyncs)
  );

  link_fifo #(.DEPTH(DEPTH)) u_fifo (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .wr_en    (wr_en),
    .wr_data  (wr_data),
    .commit   (commit),
    .abort    (abort),
    .rd_en    (rd_en),
    .rd_data  (head),
    .readable (readable),
    .used     (used)
  );

  // Router of received frames, which wins the transmitter and the delivery bus
  logic       route_tx;
  logic       route_dlv;
  logic       route_start_tx;
  logic       route_start_dlv;
  logic       route_push;
  logic       route_header;
  logic       route_epoch;
  logic       route_word;
  logic [4:0] route_index;
  logic       route_last;
  logic       route_end;

  // Builder of own frames
  logic        frame_tx;
  logic        frame_dlv;
  logic        frame_push;
  logic [31:0] frame_data;
  logic        frame_header;
  logic        frame_word;
  logic [4:0]  frame_index;
  logic        frame_last;
  logic [31:0] frame_payload;
  logic [3:0]  frame_type;
  logic [1:0]  frame_src;
  logic [3:0]  frame_lane;
  logic [15:0] frame_epoch;
  logic [15:0] frame_aux;

  logic        tx_can_push;

  link_route u_route (
    .clk         (clk),
    .rst_n       (rst_n),
    .strap_die   (strap_die),
    .epoch_in    (epoch_in),
    .head        (head),
    .readable    (readable),
    .rd_en       (rd_en),
    .tx_taken    (frame_tx),
    .dlv_taken   (frame_dlv),
    .uses_tx     (route_tx),
    .uses_dlv    (route_dlv),
    .start_tx    (route_start_tx),
    .start_dlv   (route_start_dlv),
    .tx_push     (route_push),
    .tx_can_push (tx_can_push),
    .dlv_header  (route_header),
    .dlv_epoch   (route_epoch),
    .dlv_word    (route_word),
    .dlv_index   (route_index),
    .dlv_last    (route_last),
    .frame_end   (route_end)
  );

  link_frame u_frame (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .strap_die        (strap_die),
    .master_die       (master_die),
    .epoch_in         (epoch_in),
    .epoch_number     (epoch_number),
    .epoch_req        (epoch_req && strap_master),
    .epoch_aux        (epoch_aux),
    .epoch_word       (epoch_word),
    .stats_req        (stats_req),
    .stats_epoch      (stats_epoch),
    .stats_aux        (stats_aux),
    .stats_results    (stats_results),
    .signs_req        (signs_req && epoch_loaded),
    .signs_bits       (signs_bits),
    .status_req       (status_req),
    .status_aux       (status_aux),
    .status_word      (status_word),
    .sol_coef_req     (sol_coef_req && strap_master),
    .sol_coef_dst     (sol_coef_dst),
    .sol_coef_lane    (sol_coef_lane),
    .sol_coef_set     (sol_coef_set),
    .sol_coef_payload (sol_coef_payload),
    .sol_coef_ack     (sol_coef_ack),
    .tx_taken         (route_tx || route_start_tx),
    .dlv_taken        (route_dlv || route_start_dlv),
    .uses_tx          (frame_tx),
    .uses_dlv         (frame_dlv),
    .tx_push          (frame_push),
    .tx_data          (frame_data),
    .tx_can_push      (tx_can_push),
    .dlv_header       (frame_header),
    .dlv_word         (frame_word),
    .dlv_index        (frame_index),
    .dlv_last         (frame_last),
    .dlv_data         (frame_payload),
    .frame_type       (frame_type),
    .frame_src        (frame_src),
    .frame_lane       (frame_lane),
    .frame_epoch      (frame_epoch),
    .frame_aux        (frame_aux)
  );

  // Transmitter, fed by whichever source holds it
  link_tx u_tx (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push         (route_push || frame_push),
    .push_data    (route_tx ? head : frame_data),
    .can_push     (tx_can_push),
    .lnk_tx_data  (lnk_tx_data),
    .lnk_tx_valid (lnk_tx_valid),
    .lnk_tx_ready (lnk_tx_ready)
  );

  // Cut a delivery that is in progress at the pulse
  logic cut_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_q <= 1'b0;
    end else if (epoch_in) begin
      cut_q <= route_dlv && !route_end;
    end else if (route_end) begin
      cut_q <= 1'b0;
    end
  end

  // Delivery bus registers
  logic        dlv_valid_q;
  logic        dlv_last_q;
  logic [4:0]  dlv_index_q;
  logic        field_load;
  logic        epoch_load;
  logic        word_load;
  logic [9:0]  field_d;
  logic [9:0]  field_q;
  logic [31:0] epoch_d;
  logic [31:0] epoch_q;
  logic [31:0] data_d;

  assign field_load = route_header || frame_header;
  assign field_d = route_header ? {head[15:12], head[11:10], head[7:4]} : {frame_type, frame_src, frame_lane};
  assign epoch_load = route_epoch || frame_header;
  assign epoch_d = route_epoch ? head : {frame_epoch, frame_aux};
  assign word_load = (route_word && !cut_q) || frame_word;
  assign data_d = route_dlv ? head : frame_payload;

  gated_register #(.WIDTH(10)) u_field (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (field_load),
    .d       (field_d),
    .q       (field_q)
  );

  gated_register #(.WIDTH(32)) u_epoch (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (epoch_load),
    .d       (epoch_d),
    .q       (epoch_q)
  );

  gated_register #(.WIDTH(32)) u_data (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (word_load),
    .d       (data_d),
    .q       (rx_dlv_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dlv_valid_q <= 1'b0;
      dlv_last_q <= 1'b0;
      dlv_index_q <= '0;
    end else begin
      dlv_valid_q <= word_load && !epoch_in;
      dlv_last_q <= route_dlv ? route_last : frame_last;
      dlv_index_q <= route_dlv ? route_index : frame_index;
    end
  end

  // No word is delivered in the cycle of the pulse
  assign rx_dlv_valid = dlv_valid_q && !epoch_in;
  assign rx_dlv_last = dlv_last_q;
  assign rx_dlv_index = dlv_index_q;
  assign rx_dlv_type = field_q[9:6];
  assign rx_dlv_src = field_q[5:4];
  assign rx_dlv_lane = field_q[3:0];
  assign rx_dlv_epoch = epoch_q[31:16];
  assign rx_dlv_aux = epoch_q[15:0];

  // Check that the two sources never hold one resource together
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(route_tx && frame_tx))
        else $error("stat_link: router and builder both hold the transmitter");
      assert (!(route_dlv && frame_dlv))
        else $error("stat_link: router and builder both hold the delivery bus");
    end
  end

endmodule
