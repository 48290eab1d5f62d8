// Corrected sample checker

`timescale 1ns/1ps

module cor_checker
  import radome_tb_pkg::*;
#(
  parameter int TAPS = 7,
  parameter int LATENCY = 5,
  parameter int OFFSET_FRAME = 0,
  parameter int TAPS_FRAME = 0,
  parameter int RELEASE_EDGES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ref_pulse,
  input  logic [95:0]  adc_data,
  input  logic         adc_valid,
  input  int           adc_tag,
  input  logic [111:0] cor_data,
  input  logic         cor_valid,

  // output frame of the last edge, for statistics and windows
  output logic [111:0] out_data,
  output logic         out_valid,
  output int           out_frame
);

  localparam int HALF = (TAPS - 1) / 2;
  localparam int DEPTH = 64;
  localparam int SEARCH = 12;
  localparam int VECTORS = 8192;

  // States of a captured frame
  localparam int DROPPED = 0;
  localparam int ACCEPTED = 1;
  localparam int UNSURE = 2;

  // Coefficient sets of the design as the bench knows them
  int active_taps [LANES][9];
  int active_offset [LANES];
  int shadow_taps [LANES][9];
  int shadow_offset [LANES];
  int pending_taps [LANES][9];
  int pending_offset [LANES];
  bit offset_armed;
  bit swap_next;
  int watch_tag;
  int watched_frame;
  bit taps_armed;
  int offset_edge;
  int taps_edge;
  int active_offset_now [LANES];

  // Frame history, indexed by capture edge
  logic [95:0] raw [DEPTH];
  bit valid_history [DEPTH];
  int state_history [DEPTH];
  int corrected [DEPTH][LANES];
  int tag_history [DEPTH];
  int epoch_frame [DEPTH];

  // Expected outputs of the model vectors
  logic [115:0] expected [0:VECTORS-1];
  int expected_count;

  int edge_count;
  logic [111:0] previous_data;
  bit hold_check;
  bit hold_primed;
  int release_edge;
  int pulse_edge;
  int latency;
  bit enabled;

  // Counts for the report
  int checked_frames;
  int valid_frames;
  int vector_frames;
  int invalid_seen;


  initial begin
    edge_count = 0;
    release_edge = -1;
    pulse_edge = -1000000;
    latency = -1;
    enabled = 1;
    hold_check = 1;
    hold_primed = 1;
    watch_tag = -1;
    watched_frame = -1;
    previous_data = '0;
    expected_count = 0;
    checked_frames = 0;
    valid_frames = 0;
    vector_frames = 0;
    invalid_seen = 0;
    out_valid = 0;
    out_frame = -1;
    out_data = '0;
    identity();
    for (int slot = 0; slot < DEPTH; slot++) begin
      state_history[slot] = DROPPED;
      valid_history[slot] = 0;
      tag_history[slot] = -1;
      epoch_frame[slot] = -1;
    end
  end

  task automatic fail(input string message);
    bench_fail($sformatf("output: %s (edge %0d, %0t)", message, edge_count, $time));
  endtask

  // Set both sets to the identity filter, as reset does
  task automatic identity();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int tap = 0; tap < 9; tap++) begin
        active_taps[lane][tap] = (tap == HALF) ? 4096 : 0;
        shadow_taps[lane][tap] = active_taps[lane][tap];
      end
      active_offset[lane] = 0;
      active_offset_now[lane] = 0;
      shadow_offset[lane] = 0;
    end
    offset_armed = 0;
    taps_armed = 0;
    swap_next = 0;
  endtask

  task automatic load_shadow(input int lane, input int taps [9], input int offset);
    for (int tap = 0; tap < 9; tap++)
      shadow_taps[lane][tap] = (tap < TAPS) ? taps[tap] : 0;
    shadow_offset[lane] = offset;
  endtask

  task automatic load_shadow_tap(input int lane, input int index, input int value);
    if (index == 15)
      shadow_offset[lane] = value;
    else if (index < TAPS)
      shadow_taps[lane][index] = value;
  endtask

  // Arm a swap of the epoch whose pulse is sampled at pulse
  task automatic arm_swap(input int pulse);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int tap = 0; tap < 9; tap++)
        pending_taps[lane][tap] = shadow_taps[lane][tap];
      pending_offset[lane] = shadow_offset[lane];
    end
    offset_edge = pulse + OFFSET_FRAME;
    taps_edge = pulse + TAPS_FRAME;
    offset_armed = 1;
    taps_armed = 1;
    $display("checker: swap armed, first new offsets at edge %0d, first new taps at edge %0d", offset_edge,
             taps_edge);
  endtask

  // Arm a swap at the next pulse the design samples
  task automatic arm_swap_next();
    swap_next = 1;
  endtask


  task automatic load_expected(input string path, input int count);
    $readmemh(path, expected);
    expected_count = count;
    $display("checker: %0d expected frames from %s", count, path);
  endtask

  // Expected lane output of the frame captured at capture
  function automatic int expected_lane(int capture, int lane);
    longint sum;
    int sample;
    int frame_offset;
    int source_lane;
    sum = 0;
    for (int tap = 0; tap < TAPS; tap++) begin
      sample = lane + tap - HALF;
      frame_offset = (sample < 0) ? -1 : ((sample >= LANES) ? 1 : 0);
      source_lane = sample - LANES * frame_offset;
      sum += longint'(tap_of(capture, lane, tap)) * longint'(corrected[(capture + frame_offset) % DEPTH][source_lane]);
    end
    return sat(round_shift(sum, 10), 14);
  endfunction

  function automatic int tap_of(int capture, int lane, int tap);
    if (taps_armed && capture >= taps_edge)
      return pending_taps[lane][tap];
    return active_taps[lane][tap];
  endfunction

  function automatic int lane_of(logic [111:0] data, int lane);
    return signed_field({18'd0, data[14*lane +: 14]}, 14);
  endfunction

  // Expected valid: 0 never, 1 always, 2 either
  function automatic int expected_valid(int capture);
    int result;
    result = 1;
    for (int frame = capture - 1; frame <= capture + 1; frame++) begin
      if (frame < 0 || state_history[frame % DEPTH] == DROPPED || !valid_history[frame % DEPTH])
        return 0;
      if (state_history[frame % DEPTH] == UNSURE)
        result = 2;
    end
    return result;
  endfunction

  // Frames as captured, for the full-scale flags of the sources
  function automatic bit frame_taken(int capture);
    return state_history[capture % DEPTH] != DROPPED && valid_history[capture % DEPTH];
  endfunction

  function automatic bit frame_unsure(int capture);
    return state_history[capture % DEPTH] == UNSURE;
  endfunction

  function automatic int source_sample(int capture, int lane);
    return corrected[capture % DEPTH][lane];
  endfunction

  function automatic bit frame_matches(int capture);
    for (int lane = 0; lane < LANES; lane++)
      if (lane_of(cor_data, lane) != expected_lane(capture, lane))
        return 0;
    return 1;
  endfunction

  // Find the latency of the first valid output and hold every lane to it
  task automatic lock_latency();
    int found [LANES];
    // Try the specified latency first, since a run of equal samples at the start matches
    // several candidates. Every later frame is compared at the latency locked here.
    for (int lane = 0; lane < LANES; lane++) begin
      found[lane] = -1;
      if (edge_count - LATENCY >= 1 && expected_valid(edge_count - LATENCY) != 0
          && lane_of(cor_data, lane) == expected_lane(edge_count - LATENCY, lane))
        found[lane] = LATENCY;
      for (int candidate = 1; candidate <= SEARCH && found[lane] < 0; candidate++)
        if (edge_count - candidate >= 1 && expected_valid(edge_count - candidate) != 0
            && lane_of(cor_data, lane) == expected_lane(edge_count - candidate, lane))
          found[lane] = candidate;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (found[lane] != found[0])
        fail($sformatf("latency differs by lane: lane 0 %0d cycles, lane %0d %0d cycles", found[0], lane,
                       found[lane]));
    end
    if (found[0] < 0) begin
      for (int lane = 0; lane < LANES; lane++)
        $display("checker: lane %0d is %0d, at %0d cycles it would be %0d", lane, lane_of(cor_data, lane), LATENCY,
                 expected_lane(edge_count - LATENCY, lane));
      fail("first valid output matches no input frame within 12 cycles");
    end
    if (found[0] != LATENCY)
      fail($sformatf("latency is %0d cycles on every lane, the specification gives %0d", found[0], LATENCY));
    latency = found[0];
    $display("checker: latency %0d cycles on all %0d lanes", latency, LANES);
  endtask

  task automatic diagnose(int capture);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_of(cor_data, lane) != expected_lane(capture, lane)) begin
        for (int candidate = 1; candidate <= SEARCH; candidate++)
          if (candidate != latency && edge_count - candidate >= 1
              && lane_of(cor_data, lane) == expected_lane(edge_count - candidate, lane))
            $display("checker: lane %0d matches a latency of %0d cycles", lane, candidate);
        fail($sformatf("lane %0d of frame %0d (epoch frame %0d) is %0d, expected %0d", lane, capture,
                       epoch_frame[capture % DEPTH], lane_of(cor_data, lane), expected_lane(capture, lane)));
      end
    end
  endtask

  // Compare with the model vector of the frame
  task automatic check_vector(int capture);
    int tag;
    logic [115:0] want;
    tag = tag_history[capture % DEPTH];
    if (tag < 0 || tag >= expected_count)
      return;
    if (state_history[capture % DEPTH] != ACCEPTED)
      return;
    want = expected[tag];
    if (cor_valid !== want[112])
      fail($sformatf("vector %0d: cor_valid %0b, the model gives %0b", tag, cor_valid, want[112]));
    if (cor_valid && cor_data !== want[111:0]) begin
      for (int lane = 0; lane < LANES; lane++)
        if (cor_data[14*lane +: 14] !== want[14*lane +: 14])
          $display("checker: vector %0d lane %0d is %0d, the model gives %0d", tag, lane, lane_of(cor_data, lane),
                   lane_of(want[111:0], lane));
      fail($sformatf("vector %0d differs from the model", tag));
    end
    vector_frames++;
  endtask

  // Capture the input frame and check the output frame of this edge
  always @(posedge clk) begin
    int slot;
    int capture;
    int want;
    edge_count++;
    slot = edge_count % DEPTH;

    if (rst_n && release_edge < 0)
      release_edge = edge_count;
    if (ref_pulse) begin
      pulse_edge = edge_count;
      if (swap_next && rst_n) begin
        swap_next = 0;
        arm_swap(edge_count);
      end
    end

    // apply new offsets from their first frame
    if (offset_armed && edge_count >= offset_edge) begin
      for (int lane = 0; lane < LANES; lane++)
        active_offset_now[lane] = pending_offset[lane];
      offset_armed = 0;
    end

    raw[slot] = adc_data;
    valid_history[slot] = adc_valid;
    tag_history[slot] = adc_tag;
    epoch_frame[slot] = edge_count - pulse_edge;
    if (adc_tag >= 0 && adc_tag == watch_tag)
      watched_frame = epoch_frame[slot];
    if (!rst_n)
      state_history[slot] = DROPPED;
    else if (edge_count < release_edge + RELEASE_EDGES)
      state_history[slot] = UNSURE;
    else
      state_history[slot] = ACCEPTED;
    for (int lane = 0; lane < LANES; lane++)
      corrected[slot][lane] = sat(longint'(signed_field({20'd0, adc_data[12*lane +: 12]}, 12))
                                  - longint'(active_offset_now[lane]), 12);

    // pass the output frame on, numbered by the specified latency
    capture = edge_count - LATENCY;
    out_valid <= rst_n && cor_valid;
    out_data <= cor_data;
    out_frame <= (rst_n && capture >= 1) ? epoch_frame[capture % DEPTH] : -1;

    if (enabled && rst_n) begin
      if (latency < 0) begin
        if (cor_valid)
          lock_latency();
      end
      if (latency > 0 && edge_count - latency >= 2) begin
        capture = edge_count - latency;
        want = expected_valid(capture);
        if (want == 0 && cor_valid)
          fail($sformatf("cor_valid high for frame %0d (epoch frame %0d), whose neighbours were not all valid",
                         capture, epoch_frame[capture % DEPTH]));
        if (want == 1 && !cor_valid)
          fail($sformatf("cor_valid low for frame %0d (epoch frame %0d), with frames %0d to %0d valid", capture,
                         epoch_frame[capture % DEPTH], capture - 1, capture + 1));
        if (cor_valid && !frame_matches(capture))
          diagnose(capture);
        if (!cor_valid && hold_check && hold_primed && cor_data !== previous_data)
          fail($sformatf("cor_data changed to 0x%028h with cor_valid low", cor_data));
        check_vector(capture);
        checked_frames++;
        if (cor_valid)
          valid_frames++;
        else
          invalid_seen++;
        previous_data = cor_data;
        hold_primed = 1;

        // move to the new taps once their first frame has left
        if (taps_armed && capture >= taps_edge) begin
          for (int lane = 0; lane < LANES; lane++)
            for (int tap = 0; tap < 9; tap++)
              active_taps[lane][tap] = pending_taps[lane][tap];
          taps_armed = 0;
        end
      end
    end
  end

  // Clear everything the reset clears
  always @(negedge rst_n) begin
    for (int slot = 0; slot < DEPTH; slot++)
      state_history[slot] = DROPPED;
    identity();
    release_edge = -1;
    previous_data = '0;
    hold_primed = 1;
  end

endmodule
