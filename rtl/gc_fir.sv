// Input FIR of the canceller: 48 working taps, the sample delay line and six multipliers.
module gc_fir
  import gc_pkg::*;
#(
  parameter int WIDTH = 28
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic [2:0]                 phase,
  input  logic                       sample_valid,
  input  logic signed [9:0]          sample,
  input  logic                       tap_strobe,      // a pending load takes effect at this edge
  input  logic [7:0]                 tap_addr,
  input  logic [11:0]                tap_data,
  output logic [5:0][1:0][WIDTH-1:0] products         // carry-save pair per multiplier
);

  localparam int MULTIPLIERS = 6;
  localparam int PER_MULTIPLIER = FIR_TAPS / MULTIPLIERS;

  // WORKING TAPS
  logic signed [11:0] taps [FIR_TAPS];

  for (genvar k = 0; k < FIR_TAPS; k++) begin : g_tap
    localparam logic [11:0] RESET_VALUE = (k == MAIN_TAP) ? 12'd1024 : 12'd0;

    logic        tap_clk;
    logic [11:0] value;

    gc_clock_gate u_gate (
      .clk       (clk),
      .enable    (tap_strobe && tap_addr == 8'(TAPS_FIR_BASE + k)),
      .test_mode (test_mode),
      .gclk      (tap_clk)
    );

    always_ff @(posedge tap_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= RESET_VALUE;
      end else begin
        value <= tap_data;
      end
    end

    assign taps[k] = value;
  end

  // DELAY LINE
  // line[k] is x[n+1-k] while y[n] is formed. line[0] is the front end's own
  // register, which holds x[n+1] from phase 6 on, the cycle of its product.
  logic signed [9:0] delayed [FIR_TAPS-1];
  logic signed [9:0] line [FIR_TAPS];
  logic              line_clk;

  gc_clock_gate u_line_gate (
    .clk       (clk),
    .enable    (sample_valid),
    .test_mode (test_mode),
    .gclk      (line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < FIR_TAPS - 1; k++) begin
        delayed[k] <= '0;
      end
    end else begin
      delayed[0] <= sample;
      for (int k = 1; k < FIR_TAPS - 1; k++) begin
        delayed[k] <= delayed[k-1];
      end
    end
  end

  always_comb begin
    line[0] = sample;
    for (int k = 1; k < FIR_TAPS; k++) begin
      line[k] = delayed[k-1];
    end
  end

  // OPERAND SELECT
  // Multiplier m forms h[8m + p] * line[8m + p] in the cycle of phase 6 - p.
  // The one-hot select is loaded a cycle ahead, here beside the multiplexers,
  // so that the operand paths do not start at the shared phase counter.
  logic [7:0] select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select <= '0;
    end else begin
      select <= 8'd1 << (3'd5 - phase);
    end
  end

  // MULTIPLIERS
  for (genvar m = 0; m < MULTIPLIERS; m++) begin : g_multiplier
    logic signed [11:0] tap_operand;
    logic signed [9:0]  sample_operand;

    always_comb begin
      tap_operand = '0;
      sample_operand = '0;
      for (int p = 0; p < PER_MULTIPLIER; p++) begin
        tap_operand = tap_operand | (taps[PER_MULTIPLIER*m+p] & {12{select[p]}});
        sample_operand = sample_operand | (line[PER_MULTIPLIER*m+p] & {10{select[p]}});
      end
    end

    gc_multiplier #(
      .WIDTH (WIDTH)
    ) u_multiplier (
      .clk    (clk),
      .rst_n  (rst_n),
      .tap    (tap_operand),
      .sample (sample_operand),
      .sum    (products[m][0]),
      .carry  (products[m][1])
    );
  end

endmodule
