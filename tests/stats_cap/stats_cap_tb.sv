// Statistics frame cap testbench

`timescale 1ns/1ps

module stats_cap_tb;

  localparam int LIMIT = 1 << 20;

  logic        clk;
  logic        rst_n;
  logic [13:0] y;
  logic [13:0] y_prev;
  logic        valid;
  logic        epoch_out;

  logic [47:0] sum_y [2];
  logic [47:0] sum_yy [2];
  logic [47:0] sum_ylag [2];
  logic [20:0] count [2];
  logic        incomplete [2];

  // Lane 0 takes its lag sample from the frame before, lane 3 from its own frame
  for (genvar k = 0; k < 2; k++) begin : g_lane
    lane_stats #(.LANE(3 * k)) u_stats (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (1'b0),
      .y            (y),
      .y_valid      (valid),
      .y_prev       (y_prev),
      .y_prev_valid (valid),
      .epoch_out    (epoch_out),
      .sum_y        (sum_y[k]),
      .sum_yy       (sum_yy[k]),
      .sum_ylag     (sum_ylag[k]),
      .count        (count[k]),
      .incomplete   (incomplete[k])
    );
  end

  // Expected sums of the open epoch, for lane 0 and lane 3
  int cap;
  longint open_y [2];
  longint open_yy [2];
  longint open_ylag [2];
  int open_count [2];
  bit open_missing;
  longint want_y [2];
  longint want_yy [2];
  longint want_ylag [2];
  int want_count [2];
  bit want_incomplete [2];
  logic [13:0] last_prev;
  bit last_prev_valid;
  logic [31:0] state;
  int errors;
  int checks;

  initial begin
    clk = 1'b0;
    forever #3.125 clk = ~clk;
  end

  // Mostly full-scale samples, so that the sums come close to their 48-bit bounds
  function automatic logic [13:0] sample(input logic [31:0] bits);
    case (bits[1:0])
      2'd0: return 14'h2000;
      2'd1: return 14'h1FFF;
      default: return bits[31:18];
    endcase
  endfunction

  // Close the open epoch into the expected results
  task automatic close_epoch();
    for (int k = 0; k < 2; k++) begin
      want_y[k] = open_y[k];
      want_yy[k] = open_yy[k];
      want_ylag[k] = open_ylag[k];
      want_count[k] = open_count[k];
      want_incomplete[k] = open_missing || open_count[k] >= cap;
      open_y[k] = 0;
      open_yy[k] = 0;
      open_ylag[k] = 0;
      open_count[k] = 0;
    end
    open_missing = 0;
  endtask

  // Add one output frame to the open epoch by the accumulation rule
  task automatic account(input logic [13:0] value, input logic [13:0] previous, input bit frame_valid);
    longint sample_y;
    longint sample_previous;
    sample_y = longint'($signed(value));
    if (!frame_valid)
      open_missing = 1;
    for (int k = 0; k < 2; k++) begin
      if (frame_valid && open_count[k] < cap) begin
        open_count[k]++;
        open_y[k] += sample_y;
        open_yy[k] += sample_y * sample_y;
        if (k == 1) begin
          sample_previous = longint'($signed(previous));
          open_ylag[k] += sample_y * sample_previous;
        end
        else if (last_prev_valid) begin
          sample_previous = longint'($signed(last_prev));
          open_ylag[k] += sample_y * sample_previous;
        end
      end
    end
    if (frame_valid)
      last_prev = previous;
    last_prev_valid = frame_valid;
  endtask

  // Drive one frame for the next edge and account for it
  task automatic frame(input bit frame_valid, input bit first);
    logic [13:0] value;
    logic [13:0] previous;
    @(negedge clk);
    state = radome_tb_pkg::shuffle(state);
    value = sample(state);
    state = radome_tb_pkg::shuffle(state);
    previous = sample(state);
    y = value;
    y_prev = previous;
    valid = frame_valid;
    epoch_out = first;
    if (first)
      close_epoch();
    account(value, previous, frame_valid);
  endtask

  // Compare both lanes with the results of the epoch last closed
  task automatic check_results(input string name);
    for (int k = 0; k < 2; k++) begin
      if (sum_y[k] !== 48'(want_y[k]) || sum_yy[k] !== 48'(want_yy[k]) || sum_ylag[k] !== 48'(want_ylag[k])
          || count[k] !== 21'(want_count[k]) || incomplete[k] !== want_incomplete[k]) begin
        $display("FAIL %s lane %0d: count %0d incomplete %0d sums 0x%012h 0x%012h 0x%012h", name, 3 * k,
                 count[k], incomplete[k], sum_y[k], sum_yy[k], sum_ylag[k]);
        $display("     expected count %0d incomplete %0d sums 0x%012h 0x%012h 0x%012h", want_count[k],
                 want_incomplete[k], 48'(want_y[k]), 48'(want_yy[k]), 48'(want_ylag[k]));
        errors++;
      end
    end
    checks++;
    $display("%s: count %0d incomplete %0d, sum_yy 0x%012h on lane 0", name, count[0], incomplete[0], sum_yy[0]);
  endtask

  // Run an epoch of valid frames, with gaps where asked, and check the epoch before it
  string previous_name;

  task automatic run_epoch(input string name, input int frames, input int gap_every);
    frame(1'b1, 1'b1);
    for (int index = 1; index < frames; index++) begin
      frame(gap_every == 0 || index % gap_every != 0, 1'b0);
      if (index == 4)
        check_results(previous_name);
      if (index % (1 << 18) == 0)
        $display("%s: %0d frames driven", name, index);
    end
    previous_name = name;
  endtask

  initial begin
    if (!$value$plusargs("cap=%d", cap))
      cap = LIMIT;
    state = 32'h2545_F491;
    errors = 0;
    checks = 0;
    rst_n = 1'b0;
    y = '0;
    y_prev = '0;
    valid = 1'b0;
    epoch_out = 1'b0;
    last_prev = '0;
    last_prev_valid = 0;
    for (int k = 0; k < 2; k++) begin
      open_y[k] = 0;
      open_yy[k] = 0;
      open_ylag[k] = 0;
      open_count[k] = 0;
    end
    $display("stats_cap: expecting a cap of %0d frames", cap);

    // Release the reset between edges and start with the frames of the reset epoch
    repeat (4)
      @(posedge clk);
    #1 rst_n = 1'b1;
    open_missing = 1;
    repeat (20)
      frame(1'b1, 1'b0);

    // Epochs over, under and at the cap, then a short one with gaps
    previous_name = "reset epoch";
    run_epoch("over the cap", LIMIT + 700, 0);
    run_epoch("one under the cap", LIMIT - 1, 0);
    run_epoch("at the cap", LIMIT, 0);
    run_epoch("with gaps", 3000, 97);
    run_epoch("last", 8, 0);

    if (errors == 0 && checks == 5)
      $display("PASS stats_cap, %0d epochs checked", checks);
    else
      $fatal(1, "FAIL stats_cap: %0d mismatches in %0d epochs checked", errors, checks);
    $finish;
  end

endmodule
