// Link word streams of the emulated neighbours

`timescale 1ns/1ps

module link_port
  import radome_tb_pkg::*;
(
  input  logic        clk,
  input  logic        design_in_reset,

  // toward the receiver of the design
  output logic [31:0] send_data,
  output logic        send_valid,
  input  logic        send_ready,

  // from the transmitter of the design
  input  logic [31:0] take_data,
  input  logic        take_valid,
  output logic        take_ready
);

  // Frames waiting to be sent, each with the word at which it is cut (-1 for none)
  frame_t send_queue [$];
  int cut_queue [$];

  frame_t current;
  int current_length;
  int current_index;
  int current_cut;
  bit busy;
  int sender_hold;
  int sender_hold_after_cut;
  int stall_at;
  int stall_cycles;

  int receiver_hold;
  int valid_gap_per_mille;
  int ready_gap_per_mille;
  logic [31:0] state;

  // Receive side hunting buffer and delivered frames
  logic [31:0] hunt [$];
  frame_t received [$];

  int sent_frames;
  int sent_words;
  int taken_words;
  int received_frames;
  int bad_crc;
  int discarded_words;
  int strict;

  logic [31:0] held_data;
  bit held;

  // Word positions of the last edge, read by the bench between edges
  int sent_word;
  int taken_word;
  int take_position;
  int take_length;

  initial begin
    send_data = '0;
    send_valid = 1'b0;
    take_ready = 1'b0;
    busy = 0;
    sender_hold = 0;
    sender_hold_after_cut = 8;
    stall_at = -1;
    stall_cycles = 0;
    receiver_hold = 0;
    valid_gap_per_mille = 0;
    ready_gap_per_mille = 0;
    state = 32'h2545_F491;
    sent_frames = 0;
    sent_words = 0;
    taken_words = 0;
    received_frames = 0;
    bad_crc = 0;
    discarded_words = 0;
    strict = 1;
    held = 0;
    sent_word = -1;
    taken_word = -1;
    take_position = 0;
    take_length = 0;
  end

  task automatic seed(input int value);
    state = 32'h85EB_CA6B ^ value;
    if (state == 0)
      state = 1;
  endtask

  task automatic send(input frame_t frame);
    send_queue.push_back(frame);
    cut_queue.push_back(-1);
  endtask

  // Send only the first words, then hold valid low as a sender in reset would
  task automatic send_cut(input frame_t frame, input int words);
    send_queue.push_back(frame);
    cut_queue.push_back(words);
  endtask

  // Stall the PHY after some words of the next frame, holding the rest of it
  task automatic stall_after(input int words, input int cycles);
    stall_at = words;
    stall_cycles = cycles;
  endtask

  // Put the receiver of the emulated neighbour into reset for a while
  task automatic reset_receiver(input int cycles);
    hunt.delete();
    receiver_hold = cycles;
  endtask

  function automatic bit idle();
    return !busy && send_queue.size() == 0;
  endfunction

  task automatic clear_counts();
    bad_crc = 0;
    discarded_words = 0;
  endtask

  // Take words in the way the receiver of a die must
  task automatic parse();
    logic [31:0] word;
    int length;
    frame_t frame;
    while (hunt.size() > 0) begin
      word = hunt[0];
      length = frame_length(word[15:12]);
      if (word[31:16] != SYNC || length == 0) begin
        void'(hunt.pop_front());
        discarded_words++;
        continue;
      end
      if (hunt.size() < length)
        break;
      frame = '0;
      for (int index = 0; index < length; index++)
        frame[32*index +: 32] = hunt[index];
      if (crc_good(frame)) begin
        for (int index = 0; index < length; index++)
          void'(hunt.pop_front());
        received.push_back(frame);
        received_frames++;
      end
      else begin
        bad_crc++;
        void'(hunt.pop_front());
        discarded_words++;
      end
    end
  endtask

  // Move words both ways
  always @(posedge clk) begin
    bit gap;

    // send side
    sent_word = -1;
    taken_word = -1;
    if (send_valid && send_ready) begin
      sent_word = current_index;
      current_index++;
      sent_words++;
      if (current_index == current_length) begin
        busy = 0;
        sent_frames++;
      end
      else if (current_index == current_cut) begin
        busy = 0;
        sender_hold = sender_hold_after_cut;
      end
      else if (current_index == stall_at) begin
        sender_hold = stall_cycles;
        stall_at = -1;
      end
    end
    if (sender_hold > 0)
      sender_hold--;
    if (!busy && send_queue.size() > 0 && sender_hold == 0) begin
      current = send_queue.pop_front();
      current_cut = cut_queue.pop_front();
      current_length = frame_length(kind_of(current));
      current_index = 0;
      busy = 1;
    end
    // never drop a word that waits for ready
    gap = 0;
    if (!(send_valid && !send_ready) && valid_gap_per_mille > 0) begin
      state = shuffle(state);
      gap = int'(state % 1000) < valid_gap_per_mille;
    end
    if (busy && !gap && sender_hold == 0) begin
      send_valid <= 1'b1;
      send_data <= current[32*current_index +: 32];
    end
    else begin
      send_valid <= 1'b0;
    end

    // receive side
    if (take_valid && take_ready) begin
      if (take_position >= take_length && take_data[31:16] == SYNC && frame_length(take_data[15:12]) > 0) begin
        take_position = 0;
        take_length = frame_length(take_data[15:12]);
      end
      taken_word = take_position;
      take_position++;
      hunt.push_back(take_data);
      taken_words++;
      parse();
    end
    if (strict && !design_in_reset && held && !(take_valid && take_data == held_data)) begin
      bench_fail("link: transmitter changed or dropped a word before it was taken");
    end
    held = take_valid && !take_ready && !design_in_reset;
    held_data = take_data;
    if (receiver_hold > 0) begin
      receiver_hold--;
      take_ready <= 1'b0;
    end
    else if (ready_gap_per_mille > 0) begin
      state = shuffle(state);
      take_ready <= !(int'(state % 1000) < ready_gap_per_mille);
    end
    else begin
      take_ready <= 1'b1;
    end
  end

endmodule
