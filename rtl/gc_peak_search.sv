// Largest |E| over runs of lags, kept as the main lag, the strongest block peaks or cluster strengths.
module gc_peak_search
  import gc_pkg::*;
#(
  parameter int CLUSTERS = NUM_CLUSTERS
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      clear,            // empties the peaks and strengths
  input  logic [31:0]               ghost_min,
  input  logic                      in_valid,
  input  logic [31:0]               in_value,
  input  logic [9:0]                in_lag,
  input  logic                      in_first,         // first lag of a run
  input  logic                      in_last,
  input  logic                      in_block,         // run is a candidate block
  input  logic                      in_span,          // run is the span of cluster in_cluster
  input  logic [2:0]                in_cluster,
  output logic                      idle,
  output logic [9:0]                main_lag,
  output logic [CLUSTERS-1:0]       peak_valid,
  output logic [CLUSTERS-1:0][31:0] peak_level,
  output logic [CLUSTERS-1:0][9:0]  peak_delay,
  output logic [CLUSTERS-1:0][31:0] strength
);

  // MAGNITUDE
  logic        mag_valid;
  logic [31:0] magnitude;
  logic [9:0]  mag_lag;
  logic        mag_first;
  logic        mag_last;
  logic        mag_block;
  logic        mag_span;
  logic [2:0]  mag_cluster;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mag_valid <= 1'b0;
      magnitude <= '0;
      mag_lag <= '0;
      mag_first <= 1'b0;
      mag_last <= 1'b0;
      mag_block <= 1'b0;
      mag_span <= 1'b0;
      mag_cluster <= '0;
    end else begin
      mag_valid <= in_valid;
      magnitude <= in_value[31] ? -in_value : in_value;
      mag_lag <= in_lag;
      mag_first <= in_first;
      mag_last <= in_last;
      mag_block <= in_block;
      mag_span <= in_span;
      mag_cluster <= in_cluster;
    end
  end

  // RUNNING MAXIMUM
  // A later lag replaces the maximum only when strictly larger, so ties go
  // to the lowest lag. The result registers are read only in the cycle
  // after a run ends, so they load without an enable.
  logic        higher;
  logic [31:0] run_level;
  logic [9:0]  run_lag;
  logic        result_valid;
  logic [31:0] result_level;
  logic [9:0]  result_lag;
  logic        result_block;
  logic        result_span;
  logic [2:0]  result_cluster;

  assign higher = mag_first | (magnitude > run_level);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_level <= '0;
      run_lag <= '0;
      result_valid <= 1'b0;
      result_level <= '0;
      result_lag <= '0;
      result_block <= 1'b0;
      result_span <= 1'b0;
      result_cluster <= '0;
    end else begin
      result_valid <= mag_valid & mag_last;
      if (mag_valid && higher) begin
        run_level <= magnitude;
        run_lag <= mag_lag;
      end
      result_level <= higher ? magnitude : run_level;
      result_lag <= higher ? mag_lag : run_lag;
      result_block <= mag_block;
      result_span <= mag_span;
      result_cluster <= mag_cluster;
    end
  end

  assign idle = ~mag_valid & ~result_valid;

  // STRONGEST PEAKS
  // The list stays sorted by level. A new peak goes behind every entry of
  // equal level, and blocks arrive in lag order, so ties keep the lower delay.
  logic [CLUSTERS-1:0]       ahead;
  logic [CLUSTERS-1:0]       ahead_before;
  logic [CLUSTERS-1:0]       shifted_valid;
  logic [CLUSTERS-1:0][31:0] shifted_level;
  logic [CLUSTERS-1:0][9:0]  shifted_delay;
  logic                      accept;
  logic [9:0]                result_delay;

  always_comb begin
    for (int k = 0; k < CLUSTERS; k++) begin
      ahead[k] = peak_valid[k] & (peak_level[k] >= result_level);
    end
  end

  assign ahead_before = {ahead[CLUSTERS-2:0], 1'b1};
  assign shifted_valid = {peak_valid[CLUSTERS-2:0], 1'b0};
  assign shifted_level = {peak_level[CLUSTERS-2:0], 32'd0};
  assign shifted_delay = {peak_delay[CLUSTERS-2:0], 10'd0};
  assign accept = result_valid & result_block & (result_level >= ghost_min);
  assign result_delay = result_lag - main_lag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_lag <= '0;
      peak_valid <= '0;
      peak_level <= '0;
      peak_delay <= '0;
      strength <= '0;
    end else if (clear) begin
      peak_valid <= '0;
      strength <= '0;
    end else if (result_valid) begin
      if (!result_block && !result_span) begin
        main_lag <= result_lag;
      end
      if (result_span) begin
        strength[result_cluster] <= result_level;
      end
      if (accept) begin
        for (int k = 0; k < CLUSTERS; k++) begin
          if (!ahead[k] && ahead_before[k]) begin
            peak_valid[k] <= 1'b1;
            peak_level[k] <= result_level;
            peak_delay[k] <= result_delay;
          end else if (!ahead[k]) begin
            peak_valid[k] <= shifted_valid[k];
            peak_level[k] <= shifted_level[k];
            peak_delay[k] <= shifted_delay[k];
          end
        end
      end
    end
  end

endmodule
