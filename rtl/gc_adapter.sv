// Sign-error LMS adapter that updates the taps once per confirmed GCR field and loads them.
module gc_adapter
  import gc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        adapt_en,
  input  logic        ref_valid,
  input  logic        load_taps,
  input  logic [9:0]  adapt_first,
  input  logic [5:0]  step,
  input  logic [4:0]  leak_shift,
  input  logic [11:0] iir_clamp,
  input  logic        field_ok,
  input  logic        field_sign,
  input  logic [9:0]  level,
  input  logic        corr_placing,
  output logic        busy,
  output logic [15:0] update_count,
  output logic        load_valid,
  output logic [7:0]  load_addr,
  output logic [OFFSET_BITS-1:0] load_data,
  input  logic        load_ack,
  output logic        cap_in_req,
  output logic [9:0]  cap_in_addr,
  input  logic        cap_in_gnt,
  input  logic [15:0] cap_in_rdata,
  output logic        cap_out_req,
  output logic        cap_out_we,
  output logic [9:0]  cap_out_addr,
  output logic [15:0] cap_out_wdata,
  input  logic        cap_out_gnt,
  input  logic [15:0] cap_out_rdata,
  output logic        ref_req,
  output logic [9:0]  ref_addr,
  input  logic        ref_gnt,
  input  logic [15:0] ref_rdata,
  output logic        taps_req,
  output logic        taps_we,
  output logic        taps_lock,
  output logic [7:0]  taps_addr,
  output logic [31:0] taps_wdata,
  input  logic        taps_gnt,
  input  logic [31:0] taps_rdata
);

  localparam int TAP_WORDS = FIR_TAPS + CLUSTER_TAPS * NUM_CLUSTERS;
  localparam int GROUPS = TAP_WORDS / 4;
  localparam int FIR_GROUPS = FIR_TAPS / 4;
  localparam logic [9:0] STREAM_LEN = 10'(ADAPT_LEN + 3);
  localparam logic [9:0] SIGN_LEN = 10'(ADAPT_LEN);
  localparam logic [7:0] FIRST_DELAY = 8'(TAPS_DELAY_BASE);
  localparam logic [7:0] LAST_DELAY = 8'(TAPS_DELAY_BASE + NUM_CLUSTERS - 1);
  localparam logic [7:0] LAST_TAP = 8'(TAP_WORDS - 1);
  localparam logic [7:0] OFFSET_ADDR = 8'(LOAD_OFFSET);
  localparam logic [4:0] LAST_GROUP = 5'(GROUPS - 1);

  typedef enum logic [4:0] {
    ST_INIT,
    ST_IDLE,
    ST_START,
    ST_LEVEL,
    ST_SIGN,
    ST_DRAIN,
    ST_DELAY_READ,
    ST_DELAY_WAIT,
    ST_GROUP,
    ST_STREAM,
    ST_TAP_READ,
    ST_TAP_WAIT,
    ST_TAP_WRITE,
    ST_LOAD_READ,
    ST_LOAD_WAIT,
    ST_LOAD_HOLD,
    ST_OFFSET
  } state_t;

  state_t state;
  state_t state_next;

  // DATAPATH CLOCK
  // Everything but the job control runs on a clock that stops while the
  // adapter is idle. busy is exactly state != ST_IDLE.
  logic gclk;

  gc_clock_gate u_gate (
    .clk       (clk),
    .enable    (busy),
    .test_mode (test_mode),
    .gclk      (gclk)
  );

  // MEMORY PORT STATUS
  logic       cap_in_free;
  logic       cap_out_free;
  logic       ref_free;
  logic       taps_free;
  logic [1:0] cap_in_back;            // bit 1: our read data is on cap_in_rdata
  logic [1:0] cap_out_back;
  logic [1:0] ref_back;
  logic [1:0] taps_back;

  assign cap_in_free = !cap_in_req || cap_in_gnt;
  assign cap_out_free = !cap_out_req || cap_out_gnt;
  assign ref_free = !ref_req || ref_gnt;
  assign taps_free = !taps_req || taps_gnt;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      cap_in_back <= '0;
      cap_out_back <= '0;
      ref_back <= '0;
      taps_back <= '0;
    end else begin
      cap_in_back <= {cap_in_back[0], cap_in_req && cap_in_gnt};
      cap_out_back <= {cap_out_back[0], cap_out_req && cap_out_gnt && !cap_out_we};
      ref_back <= {ref_back[0], ref_req && ref_gnt};
      taps_back <= {taps_back[0], taps_req && taps_gnt && !taps_we};
    end
  end

  // JOB REQUESTS
  // field_ok and load_taps are ignored while busy. A request taken while the
  // correlator places waits for it.
  logic       is_update;              // the job is an update, not a plain load
  logic       load_begin;
  logic       sign_minus;
  logic [9:0] level_q;
  logic       pending_update;
  logic       pending_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_update <= 1'b0;
      sign_minus <= 1'b0;
      level_q <= '0;
    end else if (!adapt_en || !ref_valid) begin
      pending_update <= 1'b0;
    end else if (field_ok && !busy) begin
      pending_update <= 1'b1;
      sign_minus <= field_sign;
      level_q <= level;
    end else if (state == ST_IDLE && state_next == ST_START) begin
      pending_update <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_load <= 1'b0;
    end else begin
      pending_load <= (load_taps && !busy) || (pending_load && !load_begin);
    end
  end

  // SETTINGS OF THE RUNNING UPDATE
  logic [9:0]  first_q;
  logic [5:0]  step_q;
  logic [4:0]  leak_q;
  logic [11:0] clamp_q;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      first_q <= '0;
      step_q <= '0;
      leak_q <= '0;
      clamp_q <= '0;
    end else if (state == ST_START) begin
      first_q <= adapt_first;
      step_q <= step;
      leak_q <= leak_shift;
      clamp_q <= iir_clamp;
    end
  end

  // STREAM POSITION
  // A group of four taps reads ADAPT_LEN + 3 regressor samples, starting
  // three before the first one that the group's tap 0 needs. Samples outside
  // 0 to 1023 are not read and count as zero.
  logic [4:0]  group;
  logic [1:0]  lane;
  logic [7:0]  word;
  logic        fir_group;
  logic [11:0] issue_index;           // next regressor sample, or next ref word in the sign pass
  logic [9:0]  issue_count;
  logic        issue_sign;            // IIR stream: this slot carries a sign read
  logic [9:0]  sign_addr;
  logic [9:0]  sign_count;
  logic [11:0] use_index;
  logic [9:0]  use_count;
  logic [NUM_CLUSTERS-1:0][9:0] delay;
  logic [2:0]  cluster;
  logic [11:0] group_start;

  assign fir_group = group < 5'(FIR_GROUPS);
  assign cluster = 3'((group - 5'(FIR_GROUPS)) >> 2);

  always_comb begin
    if (fir_group) begin
      group_start = {2'b00, first_q} - {5'd0, group, 2'b10};
    end else begin
      group_start = {2'b00, first_q} - {2'b00, delay[cluster]} - {8'd0, group[1:0], 2'b11};
    end
  end

  // READ QUEUES
  logic [1:0]  pop_out;
  logic        pop_in;
  logic [2:0]  out_count;
  logic [2:0]  in_count;
  logic [15:0] out_head;
  logic [15:0] out_next;
  logic [9:0]  in_head;

  gc_adapter_fifo #(.BITS(16)) u_out_queue (
    .clk       (gclk),
    .rst_n     (rst_n),
    .push      (cap_out_back[1]),
    .push_data (cap_out_rdata),
    .pop       (pop_out),
    .count     (out_count),
    .head      (out_head),
    .next      (out_next)
  );

  gc_adapter_fifo #(.BITS(10)) u_in_queue (
    .clk       (gclk),
    .rst_n     (rst_n),
    .push      (cap_in_back[1] || ref_back[1]),
    .push_data (cap_in_back[1] ? cap_in_rdata[9:0] : ref_rdata[9:0]),
    .pop       ({1'b0, pop_in}),
    .count     (in_count),
    .head      (in_head),
    .next      ()
  );

  // OUTPUT LEVEL
  // The first pass sums y - s * r over the adapt range. The sum fits 20 bits
  // and L_out is its top 11. Each term is registered before it is added, to
  // keep the queue read and both adders out of one cycle. The last term is
  // added in the first cycle of the sign pass, well before its first sign.
  logic        pair_ready;
  logic        level_take;
  logic [10:0] sample_term;           // y - s * r
  logic        term_valid;
  logic [10:0] level_term;
  logic [19:0] level_sum;
  logic [10:0] output_level;

  assign pair_ready = use_count != SIGN_LEN && out_count != 3'd0 && in_count != 3'd0;
  assign level_take = state == ST_LEVEL && pair_ready;
  assign sample_term = {out_head[9], out_head[9:0]} + (sign_minus ? {in_head[9], in_head} : -{in_head[9], in_head});
  assign output_level = level_sum[19:9];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      level_term <= '0;
    end else begin
      term_valid <= level_take;
      if (level_take) begin
        level_term <= sample_term;
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      level_sum <= '0;
    end else if (state == ST_START) begin
      level_sum <= '0;
    end else if (term_valid) begin
      level_sum <= level_sum + {{9{level_term[10]}}, level_term};
    end
  end

  // CONSUME
  // In an IIR group each sample in range is followed by its sign word in
  // the same queue, so up to two entries are taken at once.
  logic        use_in_range;
  logic        use_sign;
  logic [1:0]  use_needs;
  logic        use_ready;
  logic        sign_wanted;
  logic        sign_ready;
  logic [9:0]  use_word;
  logic [10:0] use_level;
  logic [11:0] use_sample;            // regressor relative to its level
  logic [1:0]  use_code;

  assign use_in_range = use_index[11:10] == 2'b00;
  assign use_sign = use_count >= 10'd3;
  assign use_needs = {1'b0, use_in_range} + {1'b0, use_sign};

  always_comb begin
    if (fir_group) begin
      use_ready = (!use_in_range || in_count != 3'd0) && (!use_sign || out_count != 3'd0);
      use_word = in_head;
      use_code = out_head[15:14];
    end else begin
      use_ready = out_count >= {1'b0, use_needs};
      use_word = out_head[9:0];
      use_code = use_in_range ? out_next[15:14] : out_head[15:14];
    end
    use_ready = use_ready && state == ST_STREAM && use_count != STREAM_LEN;
  end

  // Regressor levels
  assign use_level = fir_group ? {level_q[9], level_q} : output_level;
  assign use_sample = use_in_range ? {{2{use_word[9]}}, use_word} - {use_level[10], use_level} : 12'd0;

  // Sign pass write-back
  assign sign_wanted = state == ST_SIGN && pair_ready;
  assign sign_ready = sign_wanted && cap_out_free;

  always_comb begin
    pop_out = 2'd0;
    pop_in = 1'b0;
    if (state == ST_DRAIN) begin
      pop_out = {1'b0, out_count != 3'd0};
      pop_in = in_count != 3'd0;
    end else if (sign_ready || level_take) begin
      pop_out = 2'd1;
      pop_in = 1'b1;
    end else if (use_ready && fir_group) begin
      pop_out = {1'b0, use_sign};
      pop_in = use_in_range;
    end else if (use_ready) begin
      pop_out = use_needs;
    end
  end

  // ISSUE
  // A queue entry is reserved when its read is requested. A stream or level
  // pass pop frees its entry in the same cycle, which sustains one read per
  // cycle. A sign pass pop depends on a grant, so its entry is freed a cycle
  // later to keep the grants off the long paths.
  logic       issue_in_range;
  logic       issue_left;
  logic       iir_wanted;
  logic       room_out;
  logic       room_in;
  logic       fir_sample_load;
  logic       fir_advance;
  logic       iir_load;
  logic       iir_advance;
  logic       out_read_load;
  logic       ref_load;
  logic [2:0] reserved_out;
  logic [2:0] reserved_in;

  assign issue_in_range = issue_index[11:10] == 2'b00;
  assign issue_left = issue_count != STREAM_LEN;
  assign iir_wanted = issue_sign ? issue_count >= 10'd3 : issue_in_range;
  assign room_out = reserved_out != 3'd4 || level_take || (use_ready && use_sign) || (use_ready && !fir_group && use_in_range);
  assign room_in = reserved_in != 3'd4 || level_take || (use_ready && fir_group && use_in_range);

  assign fir_sample_load = state == ST_STREAM && fir_group && issue_left && issue_in_range
                           && cap_in_free && room_in;
  assign fir_advance = state == ST_STREAM && fir_group && issue_left
                       && (fir_sample_load || !issue_in_range);
  assign iir_load = state == ST_STREAM && !fir_group && issue_left && iir_wanted
                    && cap_out_free && room_out;
  assign iir_advance = state == ST_STREAM && !fir_group && issue_left && (iir_load || !iir_wanted);
  assign ref_load = (state == ST_LEVEL || state == ST_SIGN) && issue_count != SIGN_LEN && ref_free && room_in;

  always_comb begin
    out_read_load = iir_load;
    if (state == ST_LEVEL || (state == ST_SIGN && !sign_wanted) || (state == ST_STREAM && fir_group)) begin
      out_read_load = sign_count != SIGN_LEN && cap_out_free && room_out;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      reserved_out <= '0;
      reserved_in <= '0;
    end else begin
      reserved_out <= reserved_out + {2'b00, out_read_load} - {1'b0, pop_out};
      reserved_in <= reserved_in + {2'b00, fir_sample_load || ref_load} - {2'b00, pop_in};
    end
  end

  // ERROR SIGN
  logic [11:0] error;
  logic [1:0]  error_code;

  assign error = {sample_term[10], sample_term} - {output_level[10], output_level};
  assign error_code = (error == 12'd0) ? 2'b00 : {error[11], 1'b1};

  // GRADIENTS
  // Lane i of the group takes the sample i places back in the stream, so one
  // read feeds all four taps.
  logic        acc_valid;
  logic [11:0] acc_sample;
  logic [1:0]  acc_code;              // 00 for the three samples before the first sign
  logic [2:0][11:0] history;
  logic [3:0][11:0] lane_sample;
  logic [3:0][20:0] gradient;         // 512 terms of up to 1535 about L_out

  assign lane_sample = {history, acc_sample};

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
      acc_sample <= '0;
      acc_code <= '0;
    end else begin
      acc_valid <= use_ready;
      if (use_ready) begin
        acc_sample <= use_sample;
        acc_code <= use_sign ? use_code : 2'b00;
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
    end else if (acc_valid) begin
      history <= lane_sample[2:0];
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_lane
    logic [20:0] sum;
    logic [20:0] term;

    assign term = {{9{lane_sample[i][11]}}, lane_sample[i]};
    assign gradient[i] = sum;

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        sum <= '0;
      end else if (state == ST_GROUP) begin
        sum <= '0;
      end else if (acc_valid && acc_code[0]) begin
        sum <= acc_code[1] ? sum - term : sum + term;
      end
    end
  end

  // TAP UPDATE
  // The tap register of u_tap also holds the initial words, so it drives
  // taps_wdata for every write. Every tap word fits 24 bits.
  logic        init_load;
  logic [23:0] init_data;
  logic        tap_ready;
  logic [23:0] tap_result;

  gc_adapter_tap u_tap (
    .clk        (gclk),
    .rst_n      (rst_n),
    .start      (state == ST_TAP_WAIT && taps_back[1]),
    .gradient   (gradient[lane]),
    .step       (step_q),
    .cluster    (!fir_group),
    .leak_shift (leak_q),
    .iir_clamp  (clamp_q),
    .load       (init_load || (state == ST_TAP_WAIT && taps_back[1])),
    .load_data  (init_load ? init_data : taps_rdata[23:0]),
    .ready      (tap_ready),
    .result     (tap_result)
  );

  assign taps_wdata = {{8{tap_result[23]}}, tap_result};

  // CONTROL
  // The correlator starts placing only while busy is low, and busy rises one
  // cycle after the decision to start. A placement that began in that same
  // cycle is therefore seen in ST_START, which waits for it to end.
  logic init_done;
  logic level_done;
  logic sign_done;
  logic stream_done;
  logic offset_done;

  assign init_done = word == LAST_DELAY + 8'd1 && taps_free;
  assign level_done = use_count == SIGN_LEN;
  assign sign_done = use_count == SIGN_LEN && cap_out_free;
  assign stream_done = use_count == STREAM_LEN && !acc_valid;
  assign load_begin = state_next == ST_LOAD_READ
                      && (state == ST_START || state == ST_TAP_WRITE || state == ST_INIT);

  always_comb begin
    state_next = state;
    case (state)
      ST_INIT: begin
        if (init_done) begin
          state_next = ST_LOAD_READ;
        end
      end
      ST_IDLE: begin
        if (!corr_placing && (pending_update || pending_load)) begin
          state_next = ST_START;
        end
      end
      ST_START: begin
        if (!corr_placing) begin
          if (is_update) begin
            state_next = ST_LEVEL;
          end else begin
            state_next = ST_LOAD_READ;
          end
        end
      end
      ST_LEVEL: begin
        if (!adapt_en || !ref_valid) begin
          state_next = ST_DRAIN;
        end else if (level_done) begin
          state_next = ST_SIGN;
        end
      end
      ST_SIGN: begin
        if (!adapt_en || !ref_valid) begin
          state_next = ST_DRAIN;
        end else if (sign_done) begin
          state_next = ST_DELAY_READ;
        end
      end
      ST_DRAIN: begin
        if (reserved_out == 3'd0 && reserved_in == 3'd0 && cap_out_free) begin
          state_next = ST_IDLE;
        end
      end
      ST_DELAY_READ: begin
        state_next = ST_DELAY_WAIT;
      end
      ST_DELAY_WAIT: begin
        if (taps_back[1]) begin
          if (word == LAST_DELAY) begin
            state_next = ST_GROUP;
          end else begin
            state_next = ST_DELAY_READ;
          end
        end
      end
      ST_GROUP: begin
        state_next = ST_STREAM;
      end
      ST_STREAM: begin
        if (stream_done) begin
          state_next = ST_TAP_READ;
        end
      end
      ST_TAP_READ: begin
        state_next = ST_TAP_WAIT;
      end
      ST_TAP_WAIT: begin
        if (tap_ready) begin
          state_next = ST_TAP_WRITE;
        end
      end
      ST_TAP_WRITE: begin
        if (taps_gnt) begin
          if (lane != 2'd3) begin
            state_next = ST_TAP_READ;
          end else if (group != LAST_GROUP) begin
            state_next = ST_GROUP;
          end else begin
            state_next = ST_LOAD_READ;
          end
        end
      end
      ST_LOAD_READ: begin
        state_next = ST_LOAD_WAIT;
      end
      ST_LOAD_WAIT: begin
        if (taps_back[1]) begin
          state_next = ST_LOAD_HOLD;
        end
      end
      ST_LOAD_HOLD: begin
        if (load_ack && word == OFFSET_ADDR) begin
          state_next = ST_IDLE;
        end else if (load_ack && word == LAST_TAP) begin
          state_next = ST_OFFSET;
        end else if (load_ack) begin
          state_next = ST_LOAD_READ;
        end
      end
      ST_OFFSET: begin
        if (offset_done) begin
          state_next = ST_LOAD_HOLD;
        end
      end
    endcase
  end

  // busy resets high because the initial tap writes start at once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ST_INIT;
      busy <= 1'b1;
      is_update <= 1'b0;
      update_count <= '0;
    end else begin
      state <= state_next;
      busy <= state_next != ST_IDLE;
      if (state == ST_IDLE && state_next == ST_START) begin
        is_update <= pending_update;
      end
      if (state == ST_LOAD_HOLD && state_next == ST_IDLE && is_update) begin
        update_count <= update_count + 16'd1;
      end
    end
  end

  // COUNTERS
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      group <= '0;
      lane <= '0;
      word <= '0;
    end else begin
      if (init_load) begin
        word <= (word == LAST_TAP) ? FIRST_DELAY : word + 8'd1;
      end
      if (load_begin || (state == ST_SIGN && state_next == ST_DELAY_READ)) begin
        word <= FIRST_DELAY;
      end
      if (state == ST_DELAY_WAIT && taps_back[1]) begin
        word <= word + 8'd1;
      end
      if (state == ST_LOAD_HOLD && load_ack) begin
        if (word == LAST_DELAY) begin
          word <= 8'd0;
        end else if (word == LAST_TAP) begin
          word <= OFFSET_ADDR;
        end else begin
          word <= word + 8'd1;
        end
      end
      if (state == ST_DELAY_WAIT && state_next == ST_GROUP) begin
        group <= '0;
      end
      if (state == ST_TAP_WRITE && taps_gnt) begin
        lane <= lane + 2'd1;
        if (lane == 2'd3) begin
          group <= group + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      delay <= '0;
    end else if (state == ST_DELAY_WAIT && taps_back[1]) begin
      delay[word[2:0]] <= taps_rdata[9:0];
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      issue_index <= '0;
      issue_count <= '0;
      issue_sign <= 1'b0;
      sign_addr <= '0;
      sign_count <= '0;
      use_index <= '0;
      use_count <= '0;
    end else if (state == ST_START) begin
      issue_index <= {2'b00, adapt_first};
      issue_count <= '0;
      sign_addr <= adapt_first;
      sign_count <= '0;
      use_index <= {2'b00, adapt_first};
      use_count <= '0;
    end else if (state == ST_LEVEL && level_done) begin
      issue_index <= {2'b00, first_q};
      issue_count <= '0;
      sign_addr <= first_q;
      sign_count <= '0;
      use_index <= {2'b00, first_q};
      use_count <= '0;
    end else if (state == ST_GROUP) begin
      issue_index <= group_start;
      issue_count <= '0;
      issue_sign <= 1'b0;
      sign_addr <= first_q;
      sign_count <= '0;
      use_index <= group_start;
      use_count <= '0;
    end else begin
      if (ref_load || fir_advance || (iir_advance && issue_sign)) begin
        issue_index <= issue_index + 12'd1;
        issue_count <= issue_count + 10'd1;
      end
      if (iir_advance) begin
        issue_sign <= !issue_sign;
      end
      if (out_read_load && (state == ST_LEVEL || state == ST_SIGN || fir_group || issue_sign)) begin
        sign_addr <= sign_addr + 10'd1;
        sign_count <= sign_count + 10'd1;
      end
      if (level_take || sign_ready || use_ready) begin
        use_index <= use_index + 12'd1;
        use_count <= use_count + 10'd1;
      end
    end
  end

  // MEMORY REQUESTS
  // cap_in and ref never stream at the same time, so they share one address register.
  logic [9:0] in_addr;

  assign cap_in_addr = in_addr;
  assign ref_addr = in_addr;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      in_addr <= '0;
    end else if (fir_sample_load || ref_load) begin
      in_addr <= issue_index[9:0];
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      cap_in_req <= 1'b0;
    end else if (fir_sample_load) begin
      cap_in_req <= 1'b1;
    end else if (cap_in_gnt) begin
      cap_in_req <= 1'b0;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      ref_req <= 1'b0;
    end else if (ref_load) begin
      ref_req <= 1'b1;
    end else if (ref_gnt) begin
      ref_req <= 1'b0;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      cap_out_req <= 1'b0;
      cap_out_we <= 1'b0;
      cap_out_addr <= '0;
      cap_out_wdata <= '0;
    end else if (out_read_load) begin
      cap_out_req <= 1'b1;
      cap_out_we <= 1'b0;
      cap_out_addr <= (state == ST_STREAM && !fir_group && !issue_sign) ? issue_index[9:0] : sign_addr;
    end else if (sign_ready) begin
      cap_out_req <= 1'b1;
      cap_out_we <= 1'b1;
      cap_out_addr <= use_index[9:0];
      cap_out_wdata <= {error_code, out_head[13:0]};
    end else if (cap_out_gnt) begin
      cap_out_req <= 1'b0;
    end
  end

  // INITIAL TAPS
  assign init_load = state == ST_INIT && taps_free && word != LAST_DELAY + 8'd1;

  always_comb begin
    init_data = '0;
    if (word == 8'(TAPS_FIR_BASE + MAIN_TAP)) begin
      init_data = 24'h40_0000;                // main tap, 1.0
    end else if (word[7]) begin
      init_data = 24'd100 + {14'd0, word[2:0], 7'd0} + {15'd0, word[2:0], 6'd0} + {18'd0, word[2:0], 3'd0};  // 100 + 200 c
    end
  end

  // The lock is raised with a tap's read and dropped when its write-back is
  // granted, so no SPI write lands between the two.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      taps_req <= 1'b0;
      taps_we <= 1'b0;
      taps_lock <= 1'b0;
      taps_addr <= '0;
    end else begin
      case (state)
        ST_INIT: begin
          if (init_load) begin
            taps_req <= 1'b1;
            taps_we <= 1'b1;
            taps_addr <= word;
          end else if (taps_gnt) begin
            taps_req <= 1'b0;
          end
        end
        ST_DELAY_READ, ST_LOAD_READ: begin
          taps_req <= 1'b1;
          taps_we <= 1'b0;
          taps_addr <= word;
        end
        ST_TAP_READ: begin
          taps_req <= 1'b1;
          taps_we <= 1'b0;
          taps_lock <= 1'b1;
          taps_addr <= {1'b0, group, lane};
        end
        ST_TAP_WAIT: begin
          if (tap_ready) begin
            taps_req <= 1'b1;
            taps_we <= 1'b1;
          end else if (taps_gnt) begin
            taps_req <= 1'b0;
          end
        end
        default: begin
          if (taps_gnt) begin
            taps_req <= 1'b0;
            taps_lock <= 1'b0;
          end
        end
      endcase
    end
  end

  // LEVEL OFFSET
  // remainder starts at 1024 and drops by each working tap as it is
  // acknowledged, so it ends at 1024 - S. The product of the level and
  // remainder is then formed one level bit a cycle, least significant first,
  // with the level's sign bit weighted -2^9.
  logic [18:0] remainder;             // |1024 - S| < 2^18
  logic [29:0] product;               // partial product above, unused level bits below
  logic [3:0]  multiply_step;
  logic [19:0] addend;
  logic [19:0] partial;
  logic        offset_in_range;
  logic [OFFSET_BITS-1:0] offset;

  assign addend = !product[0] ? 20'd0
                : (multiply_step == 4'd9) ? -{remainder[18], remainder}
                : {remainder[18], remainder};
  assign partial = product[29:10] + addend;
  assign offset_done = multiply_step == 4'd10;
  assign offset_in_range = (&product[29:23]) || !(|product[29:23]);
  assign offset = offset_in_range ? product[23:0] : {product[29], {23{!product[29]}}};

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      product <= '0;
      multiply_step <= '0;
    end else if (load_begin) begin
      remainder <= 19'd1024;
      product <= {20'd0, level};
      multiply_step <= '0;
    end else if (state == ST_LOAD_HOLD && load_ack && !word[7]) begin
      remainder <= remainder - {{7{load_data[11]}}, load_data[11:0]};
    end else if (state == ST_OFFSET && !offset_done) begin
      product <= {partial[19], partial, product[9:1]};
      multiply_step <= multiply_step + 4'd1;
    end
  end

  // LOAD
  assign load_addr = word;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
      load_data <= '0;
    end else if (state == ST_LOAD_WAIT && taps_back[1]) begin
      load_valid <= 1'b1;
      load_data <= word[7] ? {14'd0, taps_rdata[9:0]} : {12'd0, taps_rdata[23:12]};
    end else if (state == ST_OFFSET && offset_done) begin
      load_valid <= 1'b1;
      load_data <= offset;
    end else if (load_ack) begin
      load_valid <= 1'b0;
    end
  end

endmodule
