// Carry-save adder tree

module csa_tree #(
  parameter int INPUTS = 3,
  parameter int WIDTH = 16
) (
  input  logic [INPUTS*WIDTH-1:0] words,
  output logic [WIDTH-1:0]        sum,
  output logic [WIDTH-1:0]        carry
);

  // Count the words left after each level of 3:2 counters
  function automatic int after_level(int count);
    return 2 * (count / 3) + count % 3;
  endfunction

  function automatic int level_count(int count);
    int levels;
    levels = 0;
    while (count > 2) begin
      count = after_level(count);
      levels++;
    end
    return levels;
  endfunction

  function automatic int words_at(int count, int level);
    for (int l = 0; l < level; l++) begin
      count = after_level(count);
    end
    return count;
  endfunction

  localparam int LEVELS = level_count(INPUTS);

  // Group each level in threes from the front, and pass the remainder on at the back. Every
  // word is unsigned and the total fits WIDTH, so the carry out of the top bit is zero.
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int COUNT = words_at(INPUTS, l);

    logic [COUNT*WIDTH-1:0] level_words;

    if (l == 0) begin : g_inputs
      assign level_words = words;
    end else begin : g_reduce
      localparam int BEFORE = words_at(INPUTS, l - 1);
      localparam int GROUPS = BEFORE / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_counter
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        logic [WIDTH-1:0] majority;

        assign a = g_level[l-1].level_words[(3*g)*WIDTH +: WIDTH];
        assign b = g_level[l-1].level_words[(3*g+1)*WIDTH +: WIDTH];
        assign c = g_level[l-1].level_words[(3*g+2)*WIDTH +: WIDTH];
        assign majority = (a & b) | (a & c) | (b & c);
        assign level_words[(2*g)*WIDTH +: WIDTH] = a ^ b ^ c;
        assign level_words[(2*g+1)*WIDTH +: WIDTH] = {majority[WIDTH-2:0], 1'b0};
      end

      if (BEFORE % 3 != 0) begin : g_pass
        assign level_words[COUNT*WIDTH-1 : 2*GROUPS*WIDTH] =
          g_level[l-1].level_words[BEFORE*WIDTH-1 : 3*GROUPS*WIDTH];
      end
    end
  end

  assign sum = g_level[LEVELS].level_words[WIDTH-1:0];
  assign carry = g_level[LEVELS].level_words[2*WIDTH-1:WIDTH];

endmodule
