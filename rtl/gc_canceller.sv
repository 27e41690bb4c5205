// Ghost canceller: input FIR plus recursive clusters on the output history, with saturation.
module gc_canceller
  import gc_pkg::*;
#(
  parameter int CLUSTERS = NUM_CLUSTERS
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   test_mode,
  input  logic [2:0]                             phase,
  input  logic                                   sample_valid,
  input  logic signed [9:0]                      sample,
  input  logic                                   sample_line,
  input  logic                                   window_active,
  input  logic [9:0]                             window_index,
  input  logic                                   load_valid,
  input  logic [7:0]                             load_addr,
  input  logic [OFFSET_BITS-1:0]                 load_data,
  output logic                                   load_ack,
  output logic                                   hist_req,
  output logic                                   hist_we,
  output logic [9:0]                             hist_addr,
  output logic [15:0]                            hist_wdata,
  input  logic                                   hist_gnt,
  input  logic [15:0]                            hist_rdata,
  output logic                                   cap_out_req,
  output logic [9:0]                             cap_out_addr,
  output logic [15:0]                            cap_out_wdata,
  input  logic                                   cap_out_gnt,
  output logic [9:0]                             vid_data,
  output logic                                   vid_line,
  output logic [MAX_CLUSTERS-1:0][DELAY_BITS-1:0] cluster_delay
);

  // SLOT SCHEDULE
  // y[n] is formed over the eight cycles from phase 7 of slot n to phase 6 of
  // slot n+1. Every multiplier issues one product per cycle and the product
  // with the newest sample last, in phase 6, when the front end has just
  // presented x[n+1]. An entry happens in the cycle of that phase, and a
  // register "loads in phase p" on the edge that ends it.
  //
  //   phase  u_hist         datapath                      other
  //   7      read c0        taps 7, 15 of each group      load_ack
  //   0      read c1        accumulator restarts          y_out and y_hold load
  //   1      read c2                                      cap_out write of y_out
  //   2      read c3
  //   3      read c4                                      vid_data, vid_line load
  //   4      write y_out
  //   5                                                   pending delay loads
  //   6                     taps 0, 8 (h[0] on x[n+1])    pending tap loads, shifts
  //
  // Cluster c reads y[n-D] in phase 7 + c and loads it in phase 1 + c. y[n]
  // reaches y_out in phase 0 of slot n+2, u_hist in phase 4 of slot n+2 and
  // vid_data in phase 3 of slot n+3, so y[n-2] is in u_hist three cycles
  // before the first read that needs it.

  localparam int PRODUCTS = FIR_TAPS + CLUSTER_TAPS * CLUSTERS;
  localparam int ACC_BITS = 21 + $clog2(PRODUCTS + 9);     // |product| <= 2^20, |offset| <= 2^23, plus rounding
  localparam int FIR_VECTORS = 2 * 6;
  localparam int CLUSTER_VECTORS = 2 * 2 * CLUSTERS;
  localparam int VECTORS = FIR_VECTORS + CLUSTER_VECTORS + 2;
  localparam logic [ACC_BITS-1:0] ROUNDING = ACC_BITS'(512);

  // TAP LOADS
  // A load is taken in phase 6 and acknowledged in phase 7 of slot s-1. It
  // waits in the pending register and takes effect at the end of phase 6 of
  // slot s, between the last product of y[s-1] and the first of y[s].
  // Delays change one cycle earlier so that the reads for y[s] use them.
  logic        take;
  logic        pending_valid;
  logic        pending_clk;
  logic [7:0]  pending_addr;
  logic [OFFSET_BITS-1:0] pending_data;
  logic        tap_strobe;
  logic        delay_strobe;

  assign take = load_valid && phase == 3'd6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_ack <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      load_ack <= take;
      if (phase == 3'd6) begin
        pending_valid <= take;
      end
    end
  end

  gc_clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (take),
    .test_mode (test_mode),
    .gclk      (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_addr <= '0;
      pending_data <= '0;
    end else begin
      pending_addr <= load_addr;
      pending_data <= load_data;
    end
  end

  assign tap_strobe = pending_valid && phase == 3'd6;
  assign delay_strobe = pending_valid && phase == 3'd5;

  // FIR
  logic [5:0][1:0][ACC_BITS-1:0] fir_products;

  gc_fir #(
    .WIDTH (ACC_BITS)
  ) u_fir (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .phase        (phase),
    .sample_valid (sample_valid),
    .sample       (sample),
    .tap_strobe   (tap_strobe),
    .tap_addr     (pending_addr),
    .tap_data     (pending_data[11:0]),
    .products     (fir_products)
  );

  // CLUSTERS
  logic                                        hist_valid;
  logic [CLUSTERS-1:0][DELAY_BITS-1:0]         delays;
  logic [CLUSTERS-1:0][1:0][1:0][ACC_BITS-1:0] cluster_products;

  for (genvar c = 0; c < CLUSTERS; c++) begin : g_cluster
    gc_cluster #(
      .INDEX (c),
      .WIDTH (ACC_BITS)
    ) u_cluster (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_mode    (test_mode),
      .phase        (phase),
      .tap_strobe   (tap_strobe),
      .delay_strobe (delay_strobe),
      .load_addr    (pending_addr),
      .load_data    (pending_data[11:0]),
      .hist_valid   (hist_valid),
      .hist_data    (hist_rdata[9:0]),
      .delay        (delays[c]),
      .products     (cluster_products[c])
    );
  end

  always_comb begin
    cluster_delay = '0;
    for (int c = 0; c < CLUSTERS; c++) begin
      cluster_delay[c] = delays[c];
    end
  end

  // LEVEL OFFSET
  // The offset changes on the same edge as the taps, so it is first used for
  // the same output.
  logic                   offset_clk;
  logic [OFFSET_BITS-1:0] offset;

  gc_clock_gate u_offset_gate (
    .clk       (clk),
    .enable    (tap_strobe && pending_addr == 8'(LOAD_OFFSET)),
    .test_mode (test_mode),
    .gclk      (offset_clk)
  );

  always_ff @(posedge offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= '0;
    end else begin
      offset <= pending_data;
    end
  end

  // ACCUMULATOR
  // Products stay in carry-save form up to the final adder. The accumulator
  // restarts in phase 0, when the first products of the next output arrive.
  // The rounding constant then takes the place of the sum vector and the
  // level offset that of the carry vector, which adds no adder to the
  // recursive path.
  logic                              restart;        // phase 0, set a cycle ahead
  logic [VECTORS-1:0][ACC_BITS-1:0]  tree_operands;
  logic [ACC_BITS-1:0]               tree_sum;
  logic [ACC_BITS-1:0]               tree_carry;
  logic [ACC_BITS-1:0]               acc_sum;
  logic [ACC_BITS-1:0]               acc_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart <= 1'b0;
    end else begin
      restart <= phase == 3'd7;
    end
  end

  assign tree_operands = {cluster_products,
                          fir_products,
                          restart ? ROUNDING : acc_sum,
                          restart ? ACC_BITS'(signed'(offset)) : acc_carry};

  gc_csa_tree #(
    .INPUTS (VECTORS),
    .WIDTH  (ACC_BITS)
  ) u_tree (
    .operands (tree_operands),
    .sum      (tree_sum),
    .carry    (tree_carry)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_sum <= '0;
      acc_carry <= '0;
    end else begin
      acc_sum <= tree_sum;
      acc_carry <= tree_carry;
    end
  end

  // SATURATION
  logic [ACC_BITS-1:0] total;
  logic                in_range;
  logic [9:0]          saturated;

  assign total = acc_sum + acc_carry;
  assign in_range = (&total[ACC_BITS-1:19]) || !(|total[ACC_BITS-1:19]);
  assign saturated = in_range ? total[19:10] : {total[ACC_BITS-1], {9{!total[ACC_BITS-1]}}};

  // OUTPUT REGISTERS
  // y_out holds y[n] for one slot from phase 1 of slot n+2, y_hold for the
  // slot after, which covers the drive in phase 3 of slot n+3.
  logic [9:0] y_out;
  logic [9:0] y_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_out <= '0;
      y_hold <= '0;
      vid_data <= 10'h200;
    end else begin
      if (phase == 3'd0) begin
        y_out <= saturated;
        y_hold <= y_out;
      end
      if (phase == 3'd3) begin
        vid_data <= {!y_hold[9], y_hold[8:0]};
      end
    end
  end

  // LINE FLAG AND CAPTURE INDEX
  // The front end holds x[n] from phase 6 of slot n to phase 5 of slot n+1.
  // Its flags are taken in phase 3 of slot n+1 and travel with y[n].
  logic [1:0] line_delay;
  logic       capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_delay <= '0;
      vid_line <= 1'b0;
      capture <= 1'b0;
      cap_out_addr <= '0;
      cap_out_req <= 1'b0;
    end else begin
      if (phase == 3'd3) begin
        line_delay <= {line_delay[0], sample_line};
        vid_line <= line_delay[1];
        capture <= window_active;
        cap_out_addr <= window_index;
      end
      cap_out_req <= capture && phase == 3'd0;
    end
  end

  assign cap_out_wdata = {2'b00, {4{y_out[9]}}, y_out};

  // HISTORY
  // write_addr counts the outputs written since reset, and wrapped marks that
  // it has passed 1,024. Writing starts with y[0], once two samples are in.
  // While the reads for y[n] are set up, write_addr is n - 1.
  logic [1:0]            samples_in;
  logic [9:0]            write_addr;
  logic                  wrapped;
  logic [2:0]            reader;
  logic [DELAY_BITS-1:0] reader_delay;
  logic [10:0]           read_offset;
  logic                  read_next;
  logic                  write_next;
  logic [1:0]            read_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      samples_in <= '0;
    end else if (sample_valid && samples_in != 2'd2) begin
      samples_in <= samples_in + 2'd1;
    end
  end

  // Cluster c is set up in phase 6 + c for its read in the next cycle.
  assign reader = phase + 3'd2;

  always_comb begin
    reader_delay = '0;
    for (int c = 0; c < CLUSTERS; c++) begin
      if (reader == 3'(c)) begin
        reader_delay = delays[c];
      end
    end
  end

  assign read_offset = {1'b0, write_addr} + 11'd1 - {1'b0, reader_delay};
  assign read_next = reader < 3'(CLUSTERS) && (wrapped || !read_offset[10]);
  assign write_next = phase == 3'd3 && samples_in == 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_req <= 1'b0;
      hist_we <= 1'b0;
      hist_addr <= '0;
      write_addr <= '0;
      wrapped <= 1'b0;
      read_pipe <= '0;
    end else begin
      hist_req <= read_next || write_next;
      hist_we <= write_next;
      hist_addr <= write_next ? write_addr : read_offset[9:0];
      read_pipe <= {read_pipe[0], hist_req && !hist_we};
      // The canceller is first on u_hist and u_cap_out, so the fixed
      // schedule never waits for a grant.
      assert (!hist_req || hist_gnt)
        else $error("gc_canceller: u_hist request not granted");
      assert (!cap_out_req || cap_out_gnt)
        else $error("gc_canceller: u_cap_out request not granted");
      if (hist_req && hist_we) begin
        write_addr <= write_addr + 10'd1;
        if (write_addr == 10'd1023) begin
          wrapped <= 1'b1;
        end
      end
    end
  end

  assign hist_valid = read_pipe[1];
  assign hist_wdata = {{6{y_out[9]}}, y_out};

endmodule
