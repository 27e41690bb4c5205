// First stage of a signed 12 x 10 multiply: radix-4 Booth rows reduced to a registered sum and carry.
module gc_multiplier #(
  parameter int WIDTH = 28
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [11:0] tap,
  input  logic signed [9:0]  sample,
  output logic [WIDTH-1:0]   sum,
  output logic [WIDTH-1:0]   carry
);

  localparam int DIGITS = 5;

  // BOOTH ROWS
  // A negative digit takes the one's complement of its row, and the missing
  // one is added back through the last row.
  logic [10:0]                sample_bits;    // sample over a zero
  logic [DIGITS-1:0]          negative;
  logic [DIGITS:0][WIDTH-1:0] rows;
  logic [WIDTH-1:0]           ones;           // the ones that complete negative rows

  assign sample_bits = {sample, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic        one;
    logic        two;
    logic [12:0] magnitude;
    logic [12:0] row;

    assign one = sample_bits[2*digit+1] ^ sample_bits[2*digit];
    assign two = ~one & (sample_bits[2*digit+2] ^ sample_bits[2*digit+1]);
    assign negative[digit] = sample_bits[2*digit+2];
    assign magnitude = one ? {tap[11], tap} : (two ? {tap, 1'b0} : 13'd0);
    assign row = negative[digit] ? ~magnitude : magnitude;
    assign rows[digit] = {{(WIDTH-13){row[12]}}, row} << (2 * digit);
  end

  always_comb begin
    ones = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      ones[2*digit] = negative[digit];
    end
  end

  assign rows[DIGITS] = ones;

  // REDUCTION
  logic [WIDTH-1:0] row_sum;
  logic [WIDTH-1:0] row_carry;

  gc_csa_tree #(
    .INPUTS (DIGITS + 1),
    .WIDTH  (WIDTH)
  ) u_rows (
    .operands (rows),
    .sum      (row_sum),
    .carry    (row_carry)
  );

  // PRODUCT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
      carry <= '0;
    end else begin
      sum <= row_sum;
      carry <= row_carry;
    end
  end

endmodule
