// Testbench constants and helpers

`timescale 1ns/1ps

package radome_tb_pkg;

  localparam int LANES = 8;

  bit failed = 0;

  // Outputs are judged from the first assertion of the resets on
  bit judging = 0;

  // Report the first failure only, since the simulator ends the time step after $finish
  task automatic bench_fail(input string message);
    if (!failed)
      $display("BENCH FAIL %s", message);
    failed = 1;
    $finish;
  endtask

  localparam int DIES = 4;

  // link frame types and lengths
  localparam logic [15:0] SYNC = 16'hC5A3;
  localparam logic [3:0] TYPE_EPOCH = 4'd1;
  localparam logic [3:0] TYPE_STATS = 4'd2;
  localparam logic [3:0] TYPE_COEF = 4'd3;
  localparam logic [3:0] TYPE_SIGNS = 4'd4;
  localparam logic [3:0] TYPE_STATUS = 4'd5;

  localparam int MAX_FRAME = 19;

  // A frame travels as one packed vector, word i at bits 32i+31..32i
  typedef logic [MAX_FRAME*32-1:0] frame_t;

  function automatic int frame_length(logic [3:0] kind);
    case (kind)
      TYPE_EPOCH: return 4;
      TYPE_STATS: return 10;
      TYPE_COEF: return 8;
      TYPE_SIGNS: return 19;
      TYPE_STATUS: return 4;
      default: return 0;
    endcase
  endfunction

  function automatic logic [31:0] header(logic [3:0] kind, logic [1:0] source, logic [1:0] destination,
                                         logic [3:0] lane);
    return {SYNC, kind, source, destination, lane, 4'd0};
  endfunction

  function automatic logic [31:0] word_of(frame_t frame, int index);
    return frame[32*index +: 32];
  endfunction

  function automatic logic [3:0] kind_of(frame_t frame);
    return frame[15:12];
  endfunction

  function automatic logic [1:0] source_of(frame_t frame);
    return frame[11:10];
  endfunction

  function automatic logic [1:0] destination_of(frame_t frame);
    return frame[9:8];
  endfunction

  function automatic logic [3:0] lane_field(frame_t frame);
    return frame[7:4];
  endfunction

  function automatic logic [15:0] epoch_of(frame_t frame);
    return frame[63:48];
  endfunction

  function automatic logic [15:0] aux_of(frame_t frame);
    return frame[47:32];
  endfunction

  // Start a frame with its header and epoch word
  function automatic frame_t new_frame(logic [3:0] kind, logic [1:0] source, logic [1:0] destination,
                                       logic [3:0] lane, logic [15:0] epoch, logic [15:0] aux);
    frame_t frame;
    frame = '0;
    frame[31:0] = header(kind, source, destination, lane);
    frame[63:32] = {epoch, aux};
    return frame;
  endfunction

  // CRC-16/CCITT over one word, most significant bit first
  function automatic logic [15:0] crc_word(logic [15:0] crc, logic [31:0] word);
    logic feedback;
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      feedback = crc[15] ^ word[bit_index];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  function automatic logic [15:0] frame_crc(frame_t frame);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int index = 0; index < frame_length(kind_of(frame)) - 1; index++)
      crc = crc_word(crc, word_of(frame, index));
    return crc;
  endfunction

  // Fill in the CRC word
  function automatic frame_t seal(frame_t frame);
    int last;
    last = frame_length(kind_of(frame)) - 1;
    frame[32*last +: 32] = {16'd0, frame_crc(frame)};
    return frame;
  endfunction

  function automatic bit crc_good(frame_t frame);
    int last;
    last = frame_length(kind_of(frame)) - 1;
    return word_of(frame, last) == {16'd0, frame_crc(frame)};
  endfunction

  function automatic string frame_name(frame_t frame);
    string kinds [6] = '{"?", "EPOCH", "STATS", "COEF", "SIGNS", "STATUS"};
    int kind;
    kind = int'(kind_of(frame));
    return $sformatf("%s %0d->%0d lane %0d epoch %0d aux 0x%04h", (kind <= 5) ? kinds[kind] : "?",
                     source_of(frame), destination_of(frame), lane_field(frame), epoch_of(frame),
                     aux_of(frame));
  endfunction

  // Saturation and rounding of the correction
  function automatic int sat(longint value, int width);
    longint high;
    longint low;
    high = (64'sd1 <<< (width - 1)) - 1;
    low = -(64'sd1 <<< (width - 1));
    if (value > high)
      return int'(high);
    if (value < low)
      return int'(low);
    return int'(value);
  endfunction

  function automatic longint round_shift(longint value, int shift);
    longint half;
    half = 64'sd1 <<< (shift - 1);
    if (value >= 0)
      return (value + half) >>> shift;
    return -((-value + half) >>> shift);
  endfunction

  function automatic int signed_field(logic [31:0] value, int width);
    logic [31:0] shifted;
    shifted = value << (32 - width);
    return $signed(shifted) >>> (32 - width);
  endfunction

  // Step a xorshift generator, so every simulator sees one sequence
  function automatic logic [31:0] shuffle(input logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // Draw from a generator held in a local variable
  // Generators held in module variables step with shuffle in the calling statement. A large
  // build in one simulator was seen to lose the write of an inout argument there, which froze
  // every random sample at one value.
  function automatic logic [31:0] draw(inout logic [31:0] state);
    state = shuffle(state);
    return state;
  endfunction

endpackage
