// Channel estimate from the accumulated GCR line and the reference, and placement of the IIR clusters.
module gc_correlator
  import gc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        corr_en,
  input  logic        ref_valid,
  input  logic [31:0] ghost_min,
  input  logic        seq_done,
  input  logic        seq_buffer,
  input  logic        adapter_busy,
  output logic        busy,
  output logic        placing,
  output logic [15:0] seq_count,
  output logic [9:0]  main_lag,
  output logic        acc_a_req,
  output logic [9:0]  acc_a_addr,
  input  logic        acc_a_gnt,
  input  logic [31:0] acc_a_rdata,
  output logic        acc_b_req,
  output logic [9:0]  acc_b_addr,
  input  logic        acc_b_gnt,
  input  logic [31:0] acc_b_rdata,
  output logic        ref_req,
  output logic [9:0]  ref_addr,
  input  logic        ref_gnt,
  input  logic [15:0] ref_rdata,
  output logic        est_req,
  output logic        est_we,
  output logic [9:0]  est_addr,
  output logic [31:0] est_wdata,
  input  logic        est_gnt,
  input  logic [31:0] est_rdata,
  output logic        taps_req,
  output logic        taps_we,
  output logic        taps_lock,
  output logic [7:0]  taps_addr,
  output logic [31:0] taps_wdata,
  input  logic        taps_gnt,
  input  logic [31:0] taps_rdata
);

  localparam int CLUSTERS = NUM_CLUSTERS;
  localparam int QUEUE = 4;                     // words per read queue

  function automatic logic [15:0] saturate_line(input logic [31:0] word);
    if (word[31] && word[30:15] != 16'hFFFF) begin
      return 16'h8000;
    end else if (!word[31] && word[30:15] != 16'h0000) begin
      return 16'h7FFF;
    end
    return word[15:0];
  endfunction

  function automatic logic [31:0] estimate(input logic [35:0] sum);
    if (sum[35:33] != {3{sum[35]}}) begin
      return sum[35] ? 32'h8000_0000 : 32'h7FFF_FFFF;
    end
    return sum[33:2];
  endfunction

  // CONTROL
  typedef enum logic [3:0] {
    IDLE,
    CORRELATE,
    CORRELATE_FLUSH,
    READ_DELAYS,
    SCAN_START,
    SCAN_BLOCKS,
    SCAN_NEXT_SPAN,
    SCAN_SPANS,
    SCAN_FLUSH,
    DECIDE,
    ACQUIRE,
    LOCK_READ,
    WRITE,
    FINISH
  } state_t;

  state_t state;
  logic   start;
  logic   correlating;
  logic   correlation_done;
  logic   search_idle;
  logic   delay_read_start;
  logic   delays_done;
  logic   mismatch_now;
  logic   blocks_exist;
  logic   blocks_done;
  logic   span_exists;
  logic   span_done;
  logic   scan_flushed;
  logic   select_start;
  logic   select_done;
  logic   settled;
  logic   acquired;
  logic   writes_done;
  logic [2:0] scan_cluster;
  logic [CLUSTERS-1:0] moved;

  assign start = (state == IDLE) & seq_done & corr_en & ref_valid;
  assign correlating = state == CORRELATE;
  assign busy = state != IDLE;
  assign acquired = (state == ACQUIRE) & settled & ~adapter_busy;
  assign delay_read_start = ((state == CORRELATE_FLUSH) & search_idle) | acquired;
  assign select_start = (state == SCAN_FLUSH) & scan_flushed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= CORRELATE;
          end
        end
        CORRELATE: begin
          if (correlation_done) begin
            state <= CORRELATE_FLUSH;
          end
        end
        CORRELATE_FLUSH: begin
          if (search_idle) begin
            state <= READ_DELAYS;
          end
        end
        READ_DELAYS: begin
          if (delays_done) begin
            state <= SCAN_START;
          end
        end
        SCAN_START: begin
          if (blocks_exist) begin
            state <= SCAN_BLOCKS;
          end else begin
            state <= SCAN_NEXT_SPAN;
          end
        end
        SCAN_BLOCKS: begin
          if (blocks_done) begin
            state <= SCAN_NEXT_SPAN;
          end
        end
        SCAN_NEXT_SPAN: begin
          if (scan_cluster == 3'(CLUSTERS)) begin
            state <= SCAN_FLUSH;
          end else if (span_exists) begin
            state <= SCAN_SPANS;
          end
        end
        SCAN_SPANS: begin
          if (span_done) begin
            state <= SCAN_NEXT_SPAN;
          end
        end
        SCAN_FLUSH: begin
          if (scan_flushed) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          if (select_done) begin
            state <= ACQUIRE;
          end
        end
        ACQUIRE: begin
          if (acquired) begin
            state <= LOCK_READ;
          end
        end
        LOCK_READ: begin
          if (delays_done && mismatch_now) begin
            state <= SCAN_START;
          end else if (delays_done && |moved) begin
            state <= WRITE;
          end else if (delays_done) begin
            state <= FINISH;
          end
        end
        WRITE: begin
          if (writes_done) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // CLOCK GATES
  logic mac_clk;
  logic search_clk;

  gc_clock_gate u_mac_gate (
    .clk       (clk),
    .enable    (correlating),
    .test_mode (test_mode),
    .gclk      (mac_clk)
  );

  gc_clock_gate u_search_gate (
    .clk       (clk),
    .enable    (busy),
    .test_mode (test_mode),
    .gclk      (search_clk)
  );

  // REFERENCE READS
  // Both read streams run ahead of the products into their own queues, so a
  // stall of any length on u_ref only holds the queue of the other stream.
  logic       ref_granted;
  logic [7:0] ref_group;
  logic       ref_more;
  logic       ref_more_next;
  logic       ref_last;
  logic [2:0] ref_outstanding;
  logic [2:0] ref_outstanding_next;
  logic [1:0] ref_return;
  logic       ref_take;
  logic       ref_ready;
  logic [9:0] ref_data;

  assign ref_granted = ref_req & ref_gnt;
  assign ref_last = ref_addr == ~{ref_group, 2'b00};
  assign ref_more_next = start | (ref_more & ~(ref_granted & ref_last & (ref_group == 8'd255)));
  assign ref_outstanding_next = ref_outstanding + 3'(ref_granted) - 3'(ref_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_req <= 1'b0;
      ref_addr <= '0;
      ref_group <= '0;
      ref_more <= 1'b0;
      ref_outstanding <= '0;
      ref_return <= '0;
    end else begin
      ref_return <= {ref_return[0], ref_granted};
      ref_outstanding <= ref_outstanding_next;
      ref_more <= ref_more_next;
      ref_req <= ref_more_next & (ref_outstanding_next < 3'(QUEUE));
      if (start) begin
        ref_addr <= '0;
        ref_group <= '0;
      end else if (ref_granted && ref_last) begin
        ref_addr <= '0;
        ref_group <= ref_group + 8'd1;
      end else if (ref_granted) begin
        ref_addr <= ref_addr + 10'd1;
      end
    end
  end

  gc_corr_fifo #(.BITS(10)) u_ref_queue (
    .clk       (mac_clk),
    .rst_n     (rst_n),
    .push      (ref_return[1]),
    .push_data (ref_rdata[9:0]),
    .pop       (ref_take),
    .ready     (ref_ready),
    .data      (ref_data)
  );

  // LINE READS
  logic       buffer_b;
  logic       buffer_next;
  logic [9:0] line_addr;
  logic       line_granted;
  logic [7:0] line_group;
  logic       line_more;
  logic       line_more_next;
  logic       line_last;
  logic       line_req_next;
  logic [2:0] line_outstanding;
  logic [2:0] line_outstanding_next;
  logic [1:0] line_return;
  logic       line_take;
  logic       line_ready;
  logic [15:0] line_data;
  logic [31:0] line_word;

  assign buffer_next = start ? seq_buffer : buffer_b;
  assign line_granted = (acc_a_req & acc_a_gnt) | (acc_b_req & acc_b_gnt);
  assign line_last = line_addr == 10'd1023;
  assign line_more_next = start | (line_more & ~(line_granted & line_last & (line_group == 8'd255)));
  assign line_outstanding_next = line_outstanding + 3'(line_granted) - 3'(line_take);
  assign line_req_next = line_more_next & (line_outstanding_next < 3'(QUEUE));
  assign line_word = buffer_b ? acc_b_rdata : acc_a_rdata;
  assign acc_a_addr = line_addr;
  assign acc_b_addr = line_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_b <= 1'b0;
      acc_a_req <= 1'b0;
      acc_b_req <= 1'b0;
      line_addr <= '0;
      line_group <= '0;
      line_more <= 1'b0;
      line_outstanding <= '0;
      line_return <= '0;
    end else begin
      buffer_b <= buffer_next;
      line_return <= {line_return[0], line_granted};
      line_outstanding <= line_outstanding_next;
      line_more <= line_more_next;
      acc_a_req <= line_req_next & ~buffer_next;
      acc_b_req <= line_req_next & buffer_next;
      if (start) begin
        line_addr <= '0;
        line_group <= '0;
      end else if (line_granted && line_last) begin
        line_addr <= {line_group + 8'd1, 2'b00};
        line_group <= line_group + 8'd1;
      end else if (line_granted) begin
        line_addr <= line_addr + 10'd1;
      end
    end
  end

  gc_corr_fifo #(.BITS(16)) u_line_queue (
    .clk       (mac_clk),
    .rst_n     (rst_n),
    .push      (line_return[1]),
    .push_data (saturate_line(line_word)),
    .pop       (line_take),
    .ready     (line_ready),
    .data      (line_data)
  );

  // PRODUCTS
  // Lags l0 to l0 + 3 take three line words to fill the window, then one
  // term per reference word, with zeros past the end of the line.
  logic [7:0]  term_group;
  logic [9:0]  term_base;
  logic [9:0]  term_index;
  logic [1:0]  fill_count;
  logic        term_more;
  logic        term_last;
  logic [10:0] term_reach;
  logic        term_needs_line;
  logic        fill_take;
  logic        group_open;                      // products of a group not yet written out
  logic        drain_finish;
  logic [3:0][35:0] sums;
  logic        mac_done;

  assign term_base = {term_group, 2'b00};
  assign term_last = term_index == ~term_base;
  assign term_reach = {1'b0, term_index} + {1'b0, term_base};
  assign term_needs_line = term_reach <= 11'd1020;
  assign fill_take = term_more & (fill_count != 2'd3) & line_ready;
  assign ref_take = term_more & (fill_count == 2'd3) & ref_ready & (line_ready | ~term_needs_line)
                  & ((term_index != 10'd0) | ~group_open);
  assign line_take = fill_take | (ref_take & term_needs_line);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_group <= '0;
      term_index <= '0;
      fill_count <= '0;
      term_more <= 1'b0;
      group_open <= 1'b0;
    end else begin
      if (start) begin
        term_group <= '0;
        term_index <= '0;
        fill_count <= '0;
        term_more <= 1'b1;
      end else if (ref_take && term_last) begin
        term_group <= term_group + 8'd1;
        term_index <= '0;
        fill_count <= '0;
        term_more <= term_group != 8'd255;
      end else if (ref_take) begin
        term_index <= term_index + 10'd1;
      end else if (fill_take) begin
        fill_count <= fill_count + 2'd1;
      end
      if (ref_take && term_last) begin
        group_open <= 1'b1;
      end else if (drain_finish) begin
        group_open <= 1'b0;
      end
    end
  end

  gc_corr_mac u_mac (
    .clk     (mac_clk),
    .rst_n   (rst_n),
    .shift   (fill_take | ref_take),
    .line_in (line_take ? line_data : 16'd0),
    .term    (ref_take),
    .ref_in  (ref_data),
    .first   (term_index == 10'd0),
    .last    (term_last),
    .sums    (sums),
    .done    (mac_done)
  );

  // ESTIMATE WRITES
  logic       drain_active;
  logic [2:0] drain_lane;
  logic [7:0] drain_group;
  logic       est_slot;

  assign est_slot = ~est_req | est_gnt;
  assign drain_finish = drain_active & est_slot & (drain_lane == 3'd4);
  assign correlation_done = drain_finish & (drain_group == 8'd255);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      drain_lane <= '0;
      drain_group <= '0;
    end else begin
      if (start) begin
        drain_group <= '0;
      end else if (drain_finish) begin
        drain_group <= drain_group + 8'd1;
      end
      if (mac_done) begin
        drain_active <= 1'b1;
        drain_lane <= '0;
      end else if (drain_finish) begin
        drain_active <= 1'b0;
      end else if (drain_active && est_slot) begin
        drain_lane <= drain_lane + 3'd1;
      end
    end
  end

  // ESTIMATE SCAN
  // Placement reads u_est in runs: the candidate blocks of 16 lags from
  // L0 + 47, then the span of every cluster.
  logic [9:0]  best_lag;
  logic [10:0] cand_low;
  logic [9:0]  cand_high;
  logic [10:0] span_low;
  logic [3:0]  scan_pos;
  logic        scan_granted;
  logic        scan_last;
  logic [CLUSTERS-1:0][DELAY_BITS-1:0] delay;
  logic [1:0]  tag_valid;
  logic [1:0][9:0] tag_lag;
  logic [1:0]  tag_first;
  logic [1:0]  tag_last;
  logic [1:0]  tag_block;
  logic [1:0][2:0] tag_cluster;

  assign cand_low = {1'b0, best_lag} + 11'd47;
  assign cand_high = (best_lag <= 10'd11) ? best_lag + 10'd1012 : 10'd1023;
  assign span_low = {1'b0, best_lag} + {1'b0, delay[scan_cluster]};
  assign blocks_exist = ~cand_low[10];
  assign span_exists = ~span_low[10];
  assign scan_granted = est_req & est_gnt & ~est_we;
  assign scan_last = (scan_pos == 4'd15) | (est_addr == ((state == SCAN_BLOCKS) ? cand_high : 10'd1023));
  assign blocks_done = (state == SCAN_BLOCKS) & scan_granted & (est_addr == cand_high);
  assign span_done = (state == SCAN_SPANS) & scan_granted & scan_last;
  assign scan_flushed = ~(|tag_valid) & search_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_pos <= '0;
      scan_cluster <= '0;
      tag_valid <= '0;
      tag_lag <= '0;
      tag_first <= '0;
      tag_last <= '0;
      tag_block <= '0;
      tag_cluster <= '0;
    end else begin
      tag_valid <= {tag_valid[0], scan_granted};
      tag_lag <= {tag_lag[0], est_addr};
      tag_first <= {tag_first[0], scan_pos == 4'd0};
      tag_last <= {tag_last[0], scan_last};
      tag_block <= {tag_block[0], state == SCAN_BLOCKS};
      tag_cluster <= {tag_cluster[0], scan_cluster};
      if (state == SCAN_START) begin
        scan_pos <= '0;
        scan_cluster <= '0;
      end else if (state == SCAN_NEXT_SPAN) begin
        scan_pos <= '0;
        if (scan_cluster != 3'(CLUSTERS) && !span_exists) begin
          scan_cluster <= scan_cluster + 3'd1;
        end
      end else if (span_done) begin
        scan_cluster <= scan_cluster + 3'd1;
      end else if (scan_granted) begin
        scan_pos <= scan_pos + 4'd1;
      end
    end
  end

  // ESTIMATE PORT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_req <= 1'b0;
      est_we <= 1'b0;
      est_addr <= '0;
      est_wdata <= '0;
    end else begin
      case (state)
        CORRELATE: begin
          if (drain_finish) begin
            est_req <= 1'b0;
          end else if (drain_active && est_slot) begin
            est_req <= 1'b1;
            est_we <= 1'b1;
            est_addr <= {drain_group, drain_lane[1:0]};
            est_wdata <= estimate(sums[drain_lane[1:0]]);
          end
        end
        SCAN_START: begin
          if (blocks_exist) begin
            est_req <= 1'b1;
            est_we <= 1'b0;
            est_addr <= cand_low[9:0];
          end
        end
        SCAN_NEXT_SPAN: begin
          if (scan_cluster != 3'(CLUSTERS) && span_exists) begin
            est_req <= 1'b1;
            est_we <= 1'b0;
            est_addr <= span_low[9:0];
          end
        end
        SCAN_BLOCKS, SCAN_SPANS: begin
          if (blocks_done || span_done) begin
            est_req <= 1'b0;
          end else if (scan_granted) begin
            est_addr <= est_addr + 10'd1;
          end
        end
      endcase
    end
  end

  // PEAKS AND STRENGTHS
  logic                      search_valid;
  logic [CLUSTERS-1:0]       peak_valid;
  logic [CLUSTERS-1:0][31:0] peak_level;
  logic [CLUSTERS-1:0][9:0]  peak_delay;
  logic [CLUSTERS-1:0][31:0] strength;
  logic [CLUSTERS-1:0][DELAY_BITS-1:0] new_delay;

  assign search_valid = (est_req & est_gnt & est_we) | tag_valid[1];

  gc_peak_search #(.CLUSTERS(CLUSTERS)) u_peak_search (
    .clk        (search_clk),
    .rst_n      (rst_n),
    .clear      (state == SCAN_START),
    .ghost_min  (ghost_min),
    .in_valid   (search_valid),
    .in_value   (tag_valid[1] ? est_rdata : est_wdata),
    .in_lag     (tag_valid[1] ? tag_lag[1] : est_addr),
    .in_first   (tag_valid[1] ? tag_first[1] : (est_addr == 10'd0)),
    .in_last    (tag_valid[1] ? tag_last[1] : (est_addr == 10'd1023)),
    .in_block   (tag_valid[1] & tag_block[1]),
    .in_span    (tag_valid[1] & ~tag_block[1]),
    .in_cluster (tag_cluster[1]),
    .idle       (search_idle),
    .main_lag   (best_lag),
    .peak_valid (peak_valid),
    .peak_level (peak_level),
    .peak_delay (peak_delay),
    .strength   (strength)
  );

  gc_cluster_select #(.CLUSTERS(CLUSTERS)) u_cluster_select (
    .clk        (search_clk),
    .rst_n      (rst_n),
    .start      (select_start),
    .peak_valid (peak_valid),
    .peak_level (peak_level),
    .peak_delay (peak_delay),
    .delay      (delay),
    .strength   (strength),
    .done       (select_done),
    .moved      (moved),
    .new_delay  (new_delay)
  );

  // DELAYS AND TAP WRITES
  // The delays are first read without the lock, for the strengths. The
  // decision stands only if a second read under the lock, just before the
  // writes, returns the same delays. Otherwise the scan is repeated with
  // them, so SPI is blocked only for the reads and writes themselves.
  logic            taps_granted;
  logic            taps_slot;
  logic [2:0]      taps_index;
  logic [1:0]      taps_return;
  logic [1:0][2:0] return_index;
  logic            mismatch;
  logic [DELAY_BITS-1:0] delay_read;
  logic [2:0]      write_cluster;
  logic [4:0]      write_word;
  logic            write_start;

  assign taps_granted = taps_req & taps_gnt;
  assign taps_slot = ~taps_req | taps_gnt;
  assign delay_read = taps_rdata[DELAY_BITS-1:0];
  assign delays_done = taps_return[1] & (return_index[1] == 3'(CLUSTERS - 1));
  assign mismatch_now = mismatch | (delay_read != delay[return_index[1]]);
  assign write_start = (state == LOCK_READ) & delays_done & ~mismatch_now & (|moved);
  assign writes_done = (state == WRITE) & taps_slot & (write_cluster == 3'(CLUSTERS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay <= '0;
      taps_return <= '0;
      return_index <= '0;
      mismatch <= 1'b0;
    end else begin
      taps_return <= {taps_return[0], taps_granted & ~taps_we};
      return_index <= {return_index[0], taps_index};
      if (delay_read_start) begin
        mismatch <= 1'b0;
      end else if (taps_return[1] && state == LOCK_READ && delay_read != delay[return_index[1]]) begin
        mismatch <= 1'b1;
      end
      if (taps_return[1]) begin
        delay[return_index[1]] <= delay_read;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taps_req <= 1'b0;
      taps_we <= 1'b0;
      taps_lock <= 1'b0;
      taps_addr <= '0;
      taps_wdata <= '0;
      taps_index <= '0;
      write_cluster <= '0;
      write_word <= '0;
    end else begin
      if (delay_read_start) begin
        taps_req <= 1'b1;
        taps_we <= 1'b0;
        taps_addr <= 8'(TAPS_DELAY_BASE);
        taps_index <= '0;
      end else if (taps_granted && !taps_we && taps_index == 3'(CLUSTERS - 1)) begin
        taps_req <= 1'b0;
      end else if (taps_granted && !taps_we) begin
        taps_addr <= taps_addr + 8'd1;
        taps_index <= taps_index + 3'd1;
      end else if (state == WRITE && taps_slot && write_cluster == 3'(CLUSTERS)) begin
        taps_req <= 1'b0;
      end else if (state == WRITE && taps_slot && !moved[write_cluster]) begin
        taps_req <= 1'b0;
        write_cluster <= write_cluster + 3'd1;
      end else if (state == WRITE && taps_slot) begin
        taps_req <= 1'b1;
        taps_we <= 1'b1;
        if (write_word == 5'd16) begin
          taps_addr <= 8'(TAPS_DELAY_BASE) + 8'(write_cluster);
          taps_wdata <= 32'(new_delay[write_cluster]);
          write_word <= '0;
          write_cluster <= write_cluster + 3'd1;
        end else begin
          taps_addr <= 8'(TAPS_IIR_BASE) + {1'b0, write_cluster, 4'b0000} + 8'(write_word);
          taps_wdata <= '0;
          write_word <= write_word + 5'd1;
        end
      end
      if (write_start) begin
        write_cluster <= '0;
        write_word <= '0;
      end
      if (acquired) begin
        taps_lock <= 1'b1;
      end else if ((state == LOCK_READ && delays_done && !write_start) || writes_done) begin
        taps_lock <= 1'b0;
      end
    end
  end

  // PLACEMENT HANDSHAKE
  // placing rises before adapter_busy is looked at, and a start that the
  // adapter made in the same cycle shows on adapter_busy one cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      placing <= 1'b0;
      settled <= 1'b0;
    end else begin
      settled <= state == ACQUIRE;
      if (state == DECIDE && select_done) begin
        placing <= 1'b1;
      end else if ((state == LOCK_READ && delays_done && mismatch_now) || state == FINISH) begin
        placing <= 1'b0;
      end
    end
  end

  // RESULTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_count <= '0;
      main_lag <= '0;
    end else if (state == FINISH) begin
      seq_count <= seq_count + 16'd1;
      main_lag <= best_lag;
    end
  end

endmodule
