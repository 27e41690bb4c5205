// Choice of the clusters that stay and of those that move to stronger ghosts.
module gc_cluster_select
  import gc_pkg::*;
#(
  parameter int CLUSTERS = NUM_CLUSTERS
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              start,
  input  logic [CLUSTERS-1:0]               peak_valid,     // strongest first
  input  logic [CLUSTERS-1:0][31:0]         peak_level,
  input  logic [CLUSTERS-1:0][9:0]          peak_delay,
  input  logic [CLUSTERS-1:0][DELAY_BITS-1:0] delay,
  input  logic [CLUSTERS-1:0][31:0]         strength,
  output logic                              done,
  output logic [CLUSTERS-1:0]               moved,
  output logic [CLUSTERS-1:0][DELAY_BITS-1:0] new_delay
);

  // One peak and one cluster are looked at per cycle. The first pass marks
  // the clusters that cover a peak. The second looks for the weakest free
  // cluster of each remaining peak and for a cluster already moved in this
  // pass that covers it, then decides in one extra cycle.
  logic                running;
  logic                moving;
  logic [2:0]          peak;
  logic [2:0]          cluster;
  logic [CLUSTERS-1:0] held;
  logic [CLUSTERS-1:0] dropped;
  logic                best_valid;
  logic [2:0]          best_cluster;
  logic [31:0]         best_strength;
  logic                covered;         // a cluster moved in this pass covers the peak

  // COMPARISONS
  logic [9:0]  delay_now;
  logic [9:0]  span_start;
  logic [10:0] span_end;
  logic        covers;
  logic        free_peak;
  logic        weaker;
  logic        stronger;

  assign delay_now = peak_delay[peak];
  assign span_start = moving ? new_delay[cluster] : delay[cluster];
  assign span_end = {1'b0, span_start} + 11'd15;
  assign covers = (delay_now >= span_start) & ({1'b0, delay_now} <= span_end);
  assign free_peak = peak_valid[peak] & ~dropped[peak];
  assign weaker = ~held[cluster] & (~best_valid | (strength[cluster] < best_strength));
  assign stronger = {1'b0, peak_level[peak]} > {best_strength, 1'b0};

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      moving <= 1'b0;
      peak <= '0;
      cluster <= '0;
      held <= '0;
      dropped <= '0;
      best_valid <= 1'b0;
      best_cluster <= '0;
      best_strength <= '0;
      covered <= 1'b0;
      done <= 1'b0;
      moved <= '0;
      new_delay <= '0;
    end else if (start) begin
      running <= 1'b1;
      moving <= 1'b0;
      peak <= '0;
      cluster <= '0;
      held <= '0;
      dropped <= '0;
      best_valid <= 1'b0;
      covered <= 1'b0;
      done <= 1'b0;
      moved <= '0;
    end else if (running && !moving) begin
      if (free_peak && covers) begin
        held[cluster] <= 1'b1;
        dropped[peak] <= 1'b1;
      end
      if (cluster != 3'(CLUSTERS - 1)) begin
        cluster <= cluster + 3'd1;
      end else if (peak != 3'(CLUSTERS - 1)) begin
        cluster <= '0;
        peak <= peak + 3'd1;
      end else begin
        cluster <= '0;
        peak <= '0;
        moving <= 1'b1;
      end
    end else if (running && cluster != 3'(CLUSTERS)) begin
      if (weaker) begin
        best_valid <= 1'b1;
        best_cluster <= cluster;
        best_strength <= strength[cluster];
      end
      if (moved[cluster] && covers) begin
        covered <= 1'b1;
      end
      cluster <= cluster + 3'd1;
    end else if (running) begin
      // The candidate lags put d - 4 within 43 to 1008, so the clamp of the
      // new delay to the legal range never acts.
      if (free_peak && !covered && best_valid && stronger) begin
        assert (delay_now >= 10'(DELAY_MIN + 4) && delay_now <= 10'(DELAY_MAX + 4))
          else $error("gc_cluster_select: peak delay outside the candidate range");
        moved[best_cluster] <= 1'b1;
        held[best_cluster] <= 1'b1;
        new_delay[best_cluster] <= delay_now - 10'd4;
      end
      best_valid <= 1'b0;
      covered <= 1'b0;
      cluster <= '0;
      if (peak != 3'(CLUSTERS - 1)) begin
        peak <= peak + 3'd1;
      end else begin
        running <= 1'b0;
        done <= 1'b1;
      end
    end
  end

endmodule
