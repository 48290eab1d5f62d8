// Emulated dies of the ring

`timescale 1ns/1ps

module die_emulator
  import radome_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ref_pulse,

  input  logic [31:0] lnk_tx_data,
  input  logic        lnk_tx_valid,
  output logic        lnk_tx_ready,
  output logic [31:0] lnk_rx_data,
  output logic        lnk_rx_valid,
  input  logic        lnk_rx_ready
);

  link_port u_port (
    .clk             (clk),
    .design_in_reset (!rst_n),
    .send_data       (lnk_rx_data),
    .send_valid      (lnk_rx_valid),
    .send_ready      (lnk_rx_ready),
    .take_data       (lnk_tx_data),
    .take_valid      (lnk_tx_valid),
    .take_ready      (lnk_tx_ready)
  );

  // Ring position of the design
  int design_die;
  bit design_master;
  bit active;

  // Epoch state of every die as the protocol keeps it
  bit loaded [DIES];
  bit load_pending [DIES];
  bit measured [DIES];
  int epochs_loaded [DIES];
  logic [7:0] measured_set [DIES];
  bit measured_one_set [DIES];
  logic [15:0] epoch [DIES];
  logic [15:0] next_epoch [DIES];
  bit committed [DIES];
  logic [7:0] commit_set [DIES];
  logic [15:0] commit_epoch [DIES];

  // Coefficient sets held by every die
  logic [7:0] running_set [DIES];
  logic [7:0] pending_set [DIES];
  logic [7:0] held_mask [DIES];
  bit swapped_last [DIES];
  bit ran_one_set [DIES];
  logic [159:0] pending_payload [DIES][LANES];
  logic [159:0] running_payload [DIES][LANES];

  // Payloads the emulated dies report
  logic [31:0] stats_words [DIES][9][7];
  logic [255:0] sign_bits [DIES];
  logic [255:0] sign_valid [DIES];
  bit send_stats;
  bit vary_stats;
  logic [31:0] sent_stats [4][DIES][9][7];
  logic [31:0] stats_state;
  bit send_status;
  bit send_signs;
  bit incomplete [DIES];
  bit commit_decoy;

  // Master emulation when the design is a slave
  logic [15:0] master_epoch;
  bit master_commit;
  logic [7:0] master_commit_set;
  logic [15:0] master_commit_epoch;
  bit send_epoch_frames;

  // Timing of the emulated sends after each pulse
  int epoch_delay;
  int stats_delay;
  int status_delay;
  int signs_delay;
  int since_pulse;

  // What the design sent, and what reached each emulated die
  frame_t design_frames [$];
  frame_t master_frames [$];
  frame_t expected_forward [$];
  int forwarded;
  int consumed [DIES];
  int drop_next [16];
  int corrupt_next [16];
  int cut_next [16];
  int cut_word;

  // Frames of the design that tests look at
  frame_t last_epoch_frame;
  int epoch_frames_seen;
  int coef_frames_seen;
  logic [159:0] coef_seen [DIES][LANES];
  logic [7:0] coef_set_seen [DIES][LANES];
  bit pending_open [DIES];
  bit check_overwrite;

  // Frames lost on the hop into one emulated die
  int lose_at;
  logic [3:0] lose_kind;
  int lose_destination;
  int lose_lane;
  bit lose_commit_only;
  int lose_count;
  int lost;

  int pulses;
  bit verbose;

  initial begin
    active = 0;
    design_die = 0;
    design_master = 1;
    epoch_delay = 16;
    stats_delay = 64;
    status_delay = 3072;
    signs_delay = 300;
    since_pulse = -1;
    send_stats = 1;
    vary_stats = 1;
    stats_state = 32'h1B87_3593;
    send_status = 1;
    send_signs = 1;
    commit_decoy = 0;
    send_epoch_frames = 1;
    master_epoch = 0;
    master_commit = 0;
    master_commit_set = 0;
    master_commit_epoch = 0;
    forwarded = 0;
    pulses = 0;
    verbose = 0;
    lose_at = -1;
    lose_kind = 0;
    lose_destination = -1;
    lose_lane = -1;
    lose_commit_only = 0;
    lose_count = 0;
    lost = 0;
    epoch_frames_seen = 0;
    coef_frames_seen = 0;
    last_epoch_frame = '0;
    check_overwrite = 1;
    cut_word = 0;
    for (int kind = 0; kind < 16; kind++) begin
      drop_next[kind] = 0;
      corrupt_next[kind] = 0;
      cut_next[kind] = 0;
    end
    for (int index = 0; index < DIES; index++) begin
      clear_die(index);
      consumed[index] = 0;
    end
  end

  task automatic fail(input string message);
    bench_fail($sformatf("ring: %s (%0t)", message, $time));
  endtask

  task automatic clear_die(input int index);
    loaded[index] = 0;
    load_pending[index] = 0;
    measured[index] = 0;
    epochs_loaded[index] = 0;
    measured_set[index] = 0;
    measured_one_set[index] = 1;
    epoch[index] = 0;
    next_epoch[index] = 0;
    committed[index] = 0;
    commit_set[index] = 0;
    commit_epoch[index] = 0;
    running_set[index] = 0;
    pending_set[index] = 0;
    held_mask[index] = 0;
    swapped_last[index] = 0;
    ran_one_set[index] = 1;
    incomplete[index] = 0;
    pending_open[index] = 0;
  endtask

  task automatic configure(input int die_index, input int seed_value);
    logic [31:0] state;
    design_die = die_index;
    design_master = (die_index == 0);
    u_port.seed(seed_value);
    state = 32'hC2B2_AE35 ^ seed_value;
    stats_state = state ^ 32'h5555_AAAA;
    for (int index = 0; index < DIES; index++) begin
      draw_stats(index);
      for (int word = 7; word >= 0; word--) begin
        state = shuffle(state);
        sign_bits[index][32*word +: 32] = state;
      end
      sign_valid[index] = '1;
    end
  endtask

  // 48-bit sums packed as a STATS frame carries them
  function automatic logic [63:0] pack48(longint value, bit signed_sum);
    logic [47:0] bits;
    bits = value[47:0];
    return {signed_sum ? {16{bits[47]}} : 16'd0, bits};
  endfunction

  // Draw plausible statistics of one epoch for an emulated die
  task automatic draw_stats(input int index);
    longint value;
    logic [63:0] packed_sum;
    for (int lane = 0; lane < LANES; lane++) begin
      stats_state = shuffle(stats_state);
      value = longint'(stats_state % 2000001) - 1000000;
      packed_sum = pack48(value, 1);
      stats_words[index][lane][0] = packed_sum[31:0];
      stats_words[index][lane][1] = packed_sum[63:32];
      stats_state = shuffle(stats_state);
      value = 64'd45_000_000_000 + longint'(stats_state) * 21;
      packed_sum = pack48(value, 0);
      stats_words[index][lane][2] = packed_sum[31:0];
      stats_words[index][lane][3] = packed_sum[63:32];
      stats_state = shuffle(stats_state);
      value = longint'(stats_state) - 64'sd2147483648;
      value = value * 4;
      packed_sum = pack48(value, 1);
      stats_words[index][lane][4] = packed_sum[31:0];
      stats_words[index][lane][5] = packed_sum[63:32];
      stats_words[index][lane][6] = 32'd4096;
    end
    stats_state = shuffle(stats_state);
    value = longint'(stats_state % 401) - 200;
    packed_sum = pack48(value, 1);
    stats_words[index][8][0] = packed_sum[31:0];
    stats_words[index][8][1] = packed_sum[63:32];
    stats_state = shuffle(stats_state);
    value = longint'(stats_state % 401) - 200;
    packed_sum = pack48(value, 1);
    stats_words[index][8][2] = packed_sum[31:0];
    stats_words[index][8][3] = packed_sum[63:32];
    stats_words[index][8][4] = 0;
    stats_words[index][8][5] = 0;
    stats_words[index][8][6] = 32'd256;
  endtask

  task automatic draw_word(output logic [31:0] word);
    stats_state = shuffle(stats_state);
    word = stats_state;
  endtask

  function automatic bit emulated(int index);
    return index != design_die;
  endfunction

  // Build the frames an emulated die sends
  function automatic frame_t stats_frame(int source, int lane);
    frame_t frame;
    logic [15:0] aux;
    aux = {7'd0, measured_one_set[source], measured_set[source]};
    frame = new_frame(TYPE_STATS, source[1:0], 2'd0, lane[3:0], epoch[source] - 16'd1, aux);
    for (int word = 0; word < 7; word++)
      frame[32*(word + 2) +: 32] = stats_words[source][lane][word];
    if (incomplete[source])
      frame[32*8 + 31] = 1'b1;
    return seal(frame);
  endfunction

  function automatic frame_t status_frame(int source);
    frame_t frame;
    frame = new_frame(TYPE_STATUS, source[1:0], 2'd0, 4'd0, epoch[source], {8'd0, running_set[source]});
    frame[32*2 +: 32] = {loaded[source], swapped_last[source], 6'd0, pending_set[source], 8'd0,
                         held_mask[source]};
    return seal(frame);
  endfunction

  function automatic frame_t signs_frame(int source);
    frame_t frame;
    int lane;
    lane = (source == 3) ? 7 : 0;
    frame = new_frame(TYPE_SIGNS, source[1:0], 2'((source + 1) % DIES), lane[3:0], epoch[source], 16'd0);
    for (int word = 0; word < 8; word++) begin
      frame[32*(word + 2) +: 32] = sign_bits[source][32*word +: 32];
      frame[32*(word + 10) +: 32] = sign_valid[source][32*word +: 32];
    end
    return seal(frame);
  endfunction

  function automatic frame_t epoch_frame();
    frame_t frame;
    frame = new_frame(TYPE_EPOCH, 2'd0, 2'd0, 4'd0, master_epoch, master_epoch + 16'd1);
    frame[32*2 +: 32] = {master_commit, 7'd0, master_commit_set, master_commit_epoch};
    return seal(frame);
  endfunction

  function automatic frame_t coef_frame(int destination, int lane, logic [7:0] set, logic [159:0] payload);
    frame_t frame;
    frame = new_frame(TYPE_COEF, 2'd0, destination[1:0], lane[3:0], master_epoch, {8'd0, set});
    frame[32*2 +: 160] = payload;
    return seal(frame);
  endfunction

  // Pack taps and offset as a coefficient frame carries them
  function automatic logic [159:0] coef_payload(int taps [9], int offset);
    logic [159:0] payload;
    logic [13:0] tap [9];
    for (int index = 0; index < 9; index++)
      tap[index] = taps[index][13:0];
    payload[31:0] = {2'b0, tap[1], 2'b0, tap[0]};
    payload[63:32] = {2'b0, tap[3], 2'b0, tap[2]};
    payload[95:64] = {2'b0, tap[5], 2'b0, tap[4]};
    payload[127:96] = {2'b0, tap[7], 2'b0, tap[6]};
    payload[159:128] = {4'b0, offset[11:0], 2'b0, tap[8]};
    return payload;
  endfunction

  // Send one lane of a set from the emulated master
  task automatic master_send(input int destination, input int lane, input logic [7:0] set, input int taps [9],
                             input int offset);
    route(coef_frame(destination, lane, set, coef_payload(taps, offset)), 0);
  endtask

  // Commit a swap epoch that every following epoch frame repeats
  task automatic master_commit_swap(input logic [7:0] set, input logic [15:0] swap_epoch);
    master_commit = 1;
    master_commit_set = set;
    master_commit_epoch = swap_epoch;
    $display("ring: master commits set %0d for epoch %0d", set, swap_epoch);
  endtask

  // Last status frame that the master got from a die, or zero
  function automatic frame_t last_status(int source);
    for (int index = master_frames.size() - 1; index >= 0; index--)
      if (kind_of(master_frames[index]) == TYPE_STATUS && source_of(master_frames[index]) == source[1:0])
        return master_frames[index];
    return '0;
  endfunction

  // Hand a frame to the ring after the die that sent it
  task automatic route(input frame_t frame, input int source);
    int at;
    bit ended;
    at = (source + 1) % DIES;
    forever begin
      if (at == design_die) begin
        to_design(frame);
        return;
      end
      if (lose_count > 0 && at == lose_at && kind_of(frame) == lose_kind
          && (lose_destination < 0 || destination_of(frame) == 2'(lose_destination))
          && (lose_lane < 0 || lane_field(frame) == 4'(lose_lane))
          && (!lose_commit_only || frame[32*2 + 31])) begin
        lose_count--;
        lost++;
        $display("ring: lost %s on the hop into die %0d", frame_name(frame), at);
        return;
      end
      take(frame, at, ended);
      if (ended)
        return;
      at = (at + 1) % DIES;
    end
  endtask

  // Send to the design, unless a test asked to lose or spoil this type
  task automatic to_design(input frame_t frame);
    int kind;
    kind = int'(kind_of(frame));
    if (drop_next[kind] > 0) begin
      drop_next[kind]--;
      $display("ring: dropped %s", frame_name(frame));
      return;
    end
    if (corrupt_next[kind] > 0) begin
      corrupt_next[kind]--;
      frame[32*(frame_length(kind_of(frame)) - 1)] = ~frame[32*(frame_length(kind_of(frame)) - 1)];
      $display("ring: bad CRC on %s", frame_name(frame));
      u_port.send(frame);
      return;
    end
    if (cut_next[kind] > 0) begin
      cut_next[kind]--;
      $display("ring: sender reset in word %0d of %s", cut_word, frame_name(frame));
      u_port.send_cut(frame, cut_word);
      return;
    end
    if (destination_of(frame) != design_die[1:0] || (kind == int'(TYPE_EPOCH) && !design_master))
      expected_forward.push_back(frame);
    u_port.send(frame);
  endtask

  // Let emulated die at use a frame; ended tells that the frame stops there
  task automatic take(input frame_t frame, input int at, output bit ended);
    logic [3:0] kind;
    int lane;
    kind = kind_of(frame);
    lane = int'(lane_field(frame)) % LANES;
    ended = 0;
    if (kind == TYPE_EPOCH) begin
      ended = (at == 0);
      if (!ended) begin
        next_epoch[at] = aux_of(frame);
        load_pending[at] = 1;
        committed[at] = frame[32*2 + 31];
        commit_set[at] = frame[32*2 + 16 +: 8];
        commit_epoch[at] = frame[32*2 +: 16];
      end
      return;
    end
    if (destination_of(frame) != at[1:0])
      return;
    ended = 1;
    consumed[at]++;
    case (kind)
      TYPE_COEF: begin
        if (check_overwrite && pending_open[at] && frame[32 +: 8] != pending_set[at])
          fail($sformatf("set %0d reaches die %0d while set %0d is pending there", frame[32 +: 8], at,
                         pending_set[at]));
        pending_open[at] = 1;
        if (frame[32 +: 8] != pending_set[at] || held_mask[at] == 0) begin
          pending_set[at] = frame[32 +: 8];
          held_mask[at] = 0;
        end
        held_mask[at][lane] = 1'b1;
        pending_payload[at][lane] = frame[32*2 +: 160];
      end
      TYPE_STATS, TYPE_STATUS: begin
        if (at == 0)
          master_frames.push_back(frame);
      end
      default: begin
      end
    endcase
  endtask

  // Take the frames the design sends
  always @(posedge clk) begin
    frame_t frame;
    int index;
    bit found;
    while (u_port.received.size() > 0) begin
      frame = u_port.received.pop_front();
      if (!active)
        continue;
      design_frames.push_back(frame);
      if (kind_of(frame) == TYPE_EPOCH) begin
        last_epoch_frame = frame;
        epoch_frames_seen++;
      end
      if (kind_of(frame) == TYPE_COEF) begin
        coef_seen[destination_of(frame)][lane_field(frame) % LANES] = frame[32*2 +: 160];
        coef_set_seen[destination_of(frame)][lane_field(frame) % LANES] = frame[32 +: 8];
        coef_frames_seen++;
      end
      if (verbose)
        $display("ring: design sent %s", frame_name(frame));
      found = 0;
      for (index = 0; index < expected_forward.size() && !found; index++) begin
        if (expected_forward[index] == frame) begin
          expected_forward.delete(index);
          forwarded++;
          found = 1;
        end
      end
      if (!found && source_of(frame) != design_die[1:0])
        fail($sformatf("design sent a frame of die %0d that it was never given: %s", source_of(frame),
                       frame_name(frame)));
      route(frame, design_die);
    end
  end

  // Step every emulated die at each pulse and send on schedule
  always @(posedge clk) begin
    bit was_loaded;
    if (ref_pulse && active) begin
      pulses++;
      if (verbose)
        $display("ring: pulse %0d, master epoch %0d", pulses, master_epoch);
      since_pulse = 0;
      for (int index = 0; index < DIES; index++) begin
        if (!emulated(index))
          continue;
        was_loaded = loaded[index];
        if (loaded[index])
          epochs_loaded[index]++;
        measured[index] = epochs_loaded[index] >= 2;
        measured_set[index] = running_set[index];
        measured_one_set[index] = ran_one_set[index];
        if (index == 0) begin
          master_epoch = master_epoch + 16'd1;
          epoch[0] = master_epoch;
          loaded[0] = 1;
          if (master_commit && master_epoch == master_commit_epoch) begin
            running_set[0] = master_commit_set;
            master_commit = 0;
          end
        end
        else if (load_pending[index]) begin
          epoch[index] = next_epoch[index];
          if (!loaded[index])
            epochs_loaded[index] = 0;
          loaded[index] = 1;
          load_pending[index] = 0;
        end
        else if (loaded[index]) begin
          epoch[index] = epoch[index] + 16'd1;
        end
        ran_one_set[index] = 1;
        if (committed[index] && epoch[index] == commit_epoch[index]) begin
          swapped_last[index] = was_loaded && pending_set[index] == commit_set[index] && held_mask[index] == 8'hFF;
          if (swapped_last[index]) begin
            running_set[index] = commit_set[index];
            for (int lane = 0; lane < LANES; lane++)
              running_payload[index][lane] = pending_payload[index][lane];
            pending_open[index] = 0;
            ran_one_set[index] = 0;
          end
          committed[index] = 0;
        end
        else if (committed[index] && (commit_epoch[index] - epoch[index]) >= 16'h8000) begin
          committed[index] = 0;
        end
      end
    end
    else if (since_pulse >= 0) begin
      since_pulse++;
    end

    if (active && since_pulse >= 0) begin
      for (int index = 0; index < DIES; index++) begin
        if (!emulated(index))
          continue;
        if (index == 0 && since_pulse == epoch_delay && send_epoch_frames)
          route(epoch_frame(), 0);
        if (since_pulse == stats_delay && send_stats && index != 0 && loaded[index] && measured[index]) begin
          if (vary_stats)
            draw_stats(index);

          // Copy the design's commit word into the lane-0 sum, which must not confirm it
          if (commit_decoy && last_epoch_frame[32*2 + 31])
            stats_words[index][0][0] = word_of(last_epoch_frame, 2);

          for (int lane = 0; lane < 9; lane++) begin
            for (int word = 0; word < 7; word++)
              sent_stats[(epoch[index] - 16'd1) % 4][index][lane][word] = stats_words[index][lane][word];
            route(stats_frame(index, lane), index);
          end
        end
        if (since_pulse == status_delay && send_status && index != 0 && loaded[index])
          route(status_frame(index), index);
        if (since_pulse == signs_delay && send_signs && loaded[index])
          route(signs_frame(index), index);
      end
    end
  end

endmodule
