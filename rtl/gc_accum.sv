// Signed sum of the GCR window over the eight-field sequence, with the sequence lock.
module gc_accum
  import gc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sample_valid,
  input  logic [9:0]  sample,
  input  logic        window_active,
  input  logic [9:0]  window_index,
  input  logic        window_end,
  input  logic [9:0]  adapt_first,
  output logic        locked,
  output logic [2:0]  seq_pos,
  output logic        field_ok,
  output logic        field_sign,
  output logic [9:0]  level,
  output logic        seq_done,
  output logic        seq_buffer,
  output logic        acc_a_req,
  output logic        acc_a_we,
  output logic [9:0]  acc_a_addr,
  output logic [31:0] acc_a_wdata,
  input  logic        acc_a_gnt,
  input  logic [31:0] acc_a_rdata,
  output logic        acc_b_req,
  output logic        acc_b_we,
  output logic [9:0]  acc_b_addr,
  output logic [31:0] acc_b_wdata,
  input  logic        acc_b_gnt,
  input  logic [31:0] acc_b_rdata
);

  localparam int SUM_BITS = 19;               // 512 samples of 10 bits
  localparam int TOTAL_BITS = SUM_BITS + 3;   // eight window sums

  // Polarity history that matches rotation k, newest window in bit 0. The
  // next window is then at position k + 1.
  function automatic logic [7:0] rotation(input int k);
    logic [7:0] pattern;
    for (int j = 0; j < SEQ_FIELDS; j++) begin
      pattern[j] = GCR_SIGNS[7 - ((k + 7 - j) % SEQ_FIELDS)];
    end
    return pattern;
  endfunction

  // SEQUENCE STATE
  logic       collecting;                     // active buffer holds this sequence from position 1
  logic       active_b;
  logic       accumulate;
  logic       overwrite;
  logic       minus;

  assign accumulate = locked & (seq_pos == 3'd0 | collecting);
  assign overwrite = seq_pos == 3'd0;
  assign minus = ~GCR_SIGNS[3'd7 - seq_pos];

  // WINDOW SUM
  logic signed [SUM_BITS-1:0] window_sum;
  logic                       window_open;
  logic [10:0]                range_offset;
  logic                       in_range;
  logic signed [SUM_BITS-1:0] sample_wide;

  assign range_offset = {1'b0, window_index} - {1'b0, adapt_first};
  assign in_range = ~range_offset[10] & ~range_offset[9];
  assign sample_wide = SUM_BITS'(signed'(sample));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open <= 1'b0;
      window_sum <= '0;
    end else if (sample_valid && window_active) begin
      window_open <= 1'b1;
      if (!window_open) begin
        window_sum <= in_range ? sample_wide : '0;
      end else if (in_range) begin
        window_sum <= window_sum + sample_wide;
      end
    end else if (window_end) begin
      window_open <= 1'b0;
    end
  end

  // READ-MODIFY-WRITE
  // Each window sample is written at position 1 and otherwise read, then
  // written back with the sum two cycles after the read grant.
  logic               take_sample;
  logic               access_we;
  logic [9:0]         access_addr;
  logic [31:0]        access_wdata;
  logic signed [10:0] term;
  logic signed [10:0] term_next;
  logic               granted;
  logic [1:0]         read_wait;
  logic [31:0]        read_word;
  logic               access_busy;

  assign take_sample = sample_valid & window_active & accumulate;
  assign term_next = minus ? -11'(signed'(sample)) : 11'(signed'(sample));
  assign granted = (acc_a_req & acc_a_gnt) | (acc_b_req & acc_b_gnt);
  assign read_word = active_b ? acc_b_rdata : acc_a_rdata;
  assign access_busy = acc_a_req | acc_b_req | (|read_wait);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_a_req <= 1'b0;
      acc_b_req <= 1'b0;
      access_we <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
      term <= '0;
      read_wait <= '0;
    end else begin
      read_wait <= {read_wait[0], granted & ~access_we};
      if (take_sample) begin
        assert (!access_busy)
          else $error("gc_accum: window sample while the previous access is open");
        acc_a_req <= ~active_b;
        acc_b_req <= active_b;
        access_we <= overwrite;
        access_addr <= window_index;
        access_wdata <= 32'(term_next);
        term <= term_next;
      end else if (read_wait[1]) begin
        acc_a_req <= ~active_b;
        acc_b_req <= active_b;
        access_we <= 1'b1;
        access_wdata <= read_word + 32'(term);
      end else if (granted) begin
        acc_a_req <= 1'b0;
        acc_b_req <= 1'b0;
      end
    end
  end

  assign acc_a_we = access_we;
  assign acc_a_addr = access_addr;
  assign acc_a_wdata = access_wdata;
  assign acc_b_we = access_we;
  assign acc_b_addr = access_addr;
  assign acc_b_wdata = access_wdata;

  // WINDOW HISTORY
  // The evaluation waits for the last write-back, so the buffers never swap
  // under an open access.
  logic                                eval_pending;
  logic                                eval_sum;
  logic                                eval_lock;
  logic [SEQ_FIELDS-1:0][SUM_BITS-1:0] sum_history;
  logic signed [TOTAL_BITS-1:0]        total;
  logic [3:0]                          windows_seen;   // saturates at 15

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eval_pending <= 1'b0;
      eval_sum <= 1'b0;
      eval_lock <= 1'b0;
    end else begin
      eval_sum <= eval_pending & ~access_busy;
      eval_lock <= eval_sum;
      if (window_end && window_open) begin
        eval_pending <= 1'b1;
      end else if (!access_busy) begin
        eval_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_history <= '0;
      total <= '0;
      windows_seen <= '0;
    end else if (eval_sum) begin
      sum_history <= {sum_history[SEQ_FIELDS-2:0], window_sum};
      total <= total + TOTAL_BITS'(window_sum) - TOTAL_BITS'(signed'(sum_history[SEQ_FIELDS-1]));
      if (windows_seen != 4'd15) begin
        windows_seen <= windows_seen + 4'd1;
      end
    end
  end

  // POLARITY AND LOCK
  // A window's polarity exists from the eighth window on, so the first
  // comparison with the sign sequence is made after the fifteenth.
  logic signed [TOTAL_BITS-1:0] scaled_sum;
  logic                         polarity;
  logic                         defined;
  logic                         history_full;
  logic [6:0]                   polarity_history;   // the seven windows before this one
  logic [7:0]                   history_next;
  logic                         expected;
  logic                         match;
  logic [2:0]                   match_pos;

  assign scaled_sum = {window_sum, 3'b000};
  assign polarity = scaled_sum > total;
  assign defined = windows_seen >= 4'd8;
  assign history_full = windows_seen == 4'd15;
  assign history_next = {polarity_history, polarity};
  assign expected = GCR_SIGNS[3'd7 - seq_pos];

  always_comb begin
    match = 1'b0;
    match_pos = '0;
    for (int k = 0; k < SEQ_FIELDS; k++) begin
      if (history_next == rotation(k)) begin
        match = 1'b1;
        match_pos = 3'(k);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      polarity_history <= '0;
      locked <= 1'b0;
      seq_pos <= '0;
      collecting <= 1'b0;
      active_b <= 1'b0;
      field_ok <= 1'b0;
      field_sign <= 1'b0;
      level <= '0;
      seq_done <= 1'b0;
      seq_buffer <= 1'b0;
    end else begin
      field_ok <= 1'b0;
      seq_done <= 1'b0;
      if (eval_lock && defined) begin
        polarity_history <= history_next[6:0];
        level <= total[TOTAL_BITS-1:TOTAL_BITS-10];
        if (locked && polarity == expected) begin
          field_ok <= 1'b1;
          field_sign <= ~polarity;
          seq_pos <= seq_pos + 3'd1;
          if (accumulate && seq_pos == 3'd7) begin
            seq_done <= 1'b1;
            seq_buffer <= active_b;
            active_b <= ~active_b;
            collecting <= 1'b0;
          end else if (accumulate) begin
            collecting <= 1'b1;
          end
        end else begin
          locked <= history_full & match;
          seq_pos <= (history_full & match) ? match_pos : 3'd0;
          collecting <= 1'b0;
        end
      end
    end
  end

endmodule
