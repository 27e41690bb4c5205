// One recursive cluster of the canceller: 16 working taps on a window of the output history.
module gc_cluster
  import gc_pkg::*;
#(
  parameter int INDEX = 0,
  parameter int WIDTH = 28
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic [2:0]                 phase,
  input  logic                       tap_strobe,      // pending tap load takes effect
  input  logic                       delay_strobe,    // pending delay load takes effect
  input  logic [7:0]                 load_addr,
  input  logic [11:0]                load_data,
  input  logic                       hist_valid,      // a history read returns in this cycle
  input  logic [9:0]                 hist_data,
  output logic [DELAY_BITS-1:0]      delay,
  output logic [1:0][1:0][WIDTH-1:0] products         // carry-save pair per multiplier
);

  localparam logic [7:0] TAP_BASE = 8'(TAPS_IIR_BASE + CLUSTER_TAPS * INDEX);
  localparam logic [7:0] DELAY_ADDR = 8'(TAPS_DELAY_BASE + INDEX);
  localparam logic [DELAY_BITS-1:0] DELAY_RESET = DELAY_BITS'(100 + 200 * INDEX);
  localparam logic [2:0] READ_RETURN = 3'(1 + INDEX);

  // DELAY
  // A changed delay is taken at the end of phase 5, before the reads for the
  // next output are set up. Its taps are cleared at the end of phase 6, the
  // boundary between two outputs.
  logic delay_write;
  logic delay_clk;
  logic moved;

  assign delay_write = delay_strobe && load_addr == DELAY_ADDR;

  gc_clock_gate u_delay_gate (
    .clk       (clk),
    .enable    (delay_write),
    .test_mode (test_mode),
    .gclk      (delay_clk)
  );

  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay <= DELAY_RESET;
    end else begin
      delay <= load_data[DELAY_BITS-1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      moved <= 1'b0;
    end else begin
      moved <= delay_write && load_data[DELAY_BITS-1:0] != delay;
    end
  end

  // REFILL COUNT
  // The cluster is silent for the 16 outputs after a move.
  logic [4:0] refill;
  logic       active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refill <= '0;
    end else if (moved) begin
      refill <= 5'(CLUSTER_TAPS);
    end else if (phase == 3'd6 && refill != '0) begin
      refill <= refill - 5'd1;
    end
  end

  assign active = (refill == '0);

  // WORKING TAPS
  logic signed [11:0] taps [CLUSTER_TAPS];

  for (genvar j = 0; j < CLUSTER_TAPS; j++) begin : g_tap
    logic        tap_clk;
    logic [11:0] value;

    gc_clock_gate u_gate (
      .clk       (clk),
      .enable    (moved || (tap_strobe && load_addr == TAP_BASE + 8'(j))),
      .test_mode (test_mode),
      .gclk      (tap_clk)
    );

    always_ff @(posedge tap_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else if (moved) begin
        value <= '0;
      end else begin
        value <= load_data;
      end
    end

    assign taps[j] = value;
  end

  // NEWEST SAMPLE
  // y[n-D] comes from this cluster's own history read, two cycles after it.
  // For n < D no read is made and the sample is 0.
  logic              newest_clk;
  logic signed [9:0] newest;

  gc_clock_gate u_newest_gate (
    .clk       (clk),
    .enable    (phase == READ_RETURN),
    .test_mode (test_mode),
    .gclk      (newest_clk)
  );

  always_ff @(posedge newest_clk or negedge rst_n) begin
    if (!rst_n) begin
      newest <= '0;
    end else if (hist_valid) begin
      newest <= hist_data;
    end else begin
      newest <= '0;
    end
  end

  // WINDOW
  // older[j] is y[n-D-j] while y[n] is formed. A move does not clear it: the
  // cluster is off for the next 16 outputs, by which time every entry comes
  // from the new delay.
  logic              window_clk;
  logic signed [9:0] older [1:CLUSTER_TAPS-1];
  logic signed [9:0] window [CLUSTER_TAPS];

  gc_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (phase == 3'd6),
    .test_mode (test_mode),
    .gclk      (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 1; j < CLUSTER_TAPS; j++) begin
        older[j] <= '0;
      end
    end else begin
      older[1] <= newest;
      for (int j = 2; j < CLUSTER_TAPS; j++) begin
        older[j] <= older[j-1];
      end
    end
  end

  always_comb begin
    window[0] = newest;
    for (int j = 1; j < CLUSTER_TAPS; j++) begin
      window[j] = older[j];
    end
  end

  // OPERAND SELECT
  // Multiplier 0 takes taps 0 to 7 and multiplier 1 taps 8 to 15, tap p and
  // 8 + p in the cycle of phase 6 - p, so the newest sample comes last. The
  // one-hot select is loaded a cycle ahead, beside the multiplexers.
  logic [7:0] select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select <= '0;
    end else begin
      select <= 8'd1 << (3'd5 - phase);
    end
  end

  // MULTIPLIERS
  for (genvar m = 0; m < 2; m++) begin : g_multiplier
    logic signed [11:0] tap_operand;
    logic signed [9:0]  sample_operand;

    always_comb begin
      tap_operand = '0;
      sample_operand = '0;
      for (int p = 0; p < 8; p++) begin
        tap_operand = tap_operand | (taps[8*m+p] & {12{select[p]}});
        sample_operand = sample_operand | (window[8*m+p] & {10{select[p] && active}});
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
