// Chip and datapath resets, the sample phase and the two sample clock outputs.
module gc_clkrst (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       core_reset,
  input  logic       bist_hold,
  output logic       rst_core_n,
  output logic       rst_dp_n,
  output logic [2:0] phase,
  output logic       adc_clk,
  output logic       vid_clk
);

  // CHIP RESET
  gc_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_core_n)
  );

  // SAMPLE PHASE
  // The counter resets to 7, so the first edge after the release starts
  // phase 0 and the sample clocks never give a short first pulse.
  logic [2:0] next_phase;

  assign next_phase = phase + 3'd1;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      phase <= 3'd7;
    end else begin
      phase <= next_phase;
    end
  end

  // DATAPATH RESET
  // Applied and released only at the edge that starts phase 4, the edge on
  // which the output register loads, so vid_data changes on no other edge.
  logic dp_release;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      dp_release <= 1'b0;
    end else if (phase == 3'd3) begin
      dp_release <= ~(core_reset | bist_hold);
    end
  end

  // In test mode the datapath reset comes from the pin, because dp_release
  // sits on a scan chain and a shifted 0 would clear the chains.
  assign rst_dp_n = test_mode ? rst_n : dp_release;

  // SAMPLE CLOCKS
  // Both are high in phases 0 to 3. Each has its own flop, placed at its
  // pad, and keep stops synthesis from merging the two.
  logic adc_clk_q;
  logic vid_clk_q;

  (* keep *)
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      adc_clk_q <= 1'b0;
    end else begin
      adc_clk_q <= ~next_phase[2];
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      vid_clk_q <= 1'b0;
    end else begin
      vid_clk_q <= ~next_phase[2];
    end
  end

  assign adc_clk = adc_clk_q;
  assign vid_clk = vid_clk_q;

endmodule
