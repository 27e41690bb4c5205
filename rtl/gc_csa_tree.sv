// Carry-save adder tree that reduces a set of vectors to a sum and a carry vector.
module gc_csa_tree #(
  parameter int INPUTS = 6,
  parameter int WIDTH = 28
) (
  input  logic [INPUTS-1:0][WIDTH-1:0] operands,
  output logic [WIDTH-1:0]             sum,
  output logic [WIDTH-1:0]             carry
);

  // LEVEL SIZES
  // Every level turns each group of three vectors into two and passes the
  // rest through. All arithmetic is modulo 2^WIDTH.
  function automatic int vectors_after(int levels);
    int count;
    count = INPUTS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (vectors_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // LEVELS
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = vectors_after(level);

    logic [COUNT-1:0][WIDTH-1:0] vectors;

    if (level == 0) begin : g_inputs
      assign vectors = operands;
    end else begin : g_compress
      localparam int PREVIOUS = vectors_after(level - 1);
      localparam int GROUPS = PREVIOUS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        logic [WIDTH-1:0] majority;

        assign a = g_level[level-1].vectors[3*group];
        assign b = g_level[level-1].vectors[3*group+1];
        assign c = g_level[level-1].vectors[3*group+2];
        assign majority = (a & b) | (a & c) | (b & c);
        assign vectors[2*group] = a ^ b ^ c;
        assign vectors[2*group+1] = {majority[WIDTH-2:0], 1'b0};
      end

      for (genvar rest = 0; rest < PREVIOUS - 3 * GROUPS; rest++) begin : g_pass
        assign vectors[2*GROUPS+rest] = g_level[level-1].vectors[3*GROUPS+rest];
      end
    end
  end

  // OUTPUTS
  assign sum = g_level[LEVELS].vectors[0];
  assign carry = g_level[LEVELS].vectors[1];

endmodule
