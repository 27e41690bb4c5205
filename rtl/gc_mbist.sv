// March C- memory BIST over the eight macros through their BIST ports.
module gc_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_start,
  input  logic        bist_run,
  output logic        hold,
  output logic        busy,
  output logic        done,
  output logic        fail,
  output logic [7:0]  fail_map,
  output logic        bist_en,
  output logic        block,
  output logic        men,
  output logic        wen,
  output logic [9:0]  addr,
  output logic        data,
  output logic [7:0]  sel,
  input  logic [15:0] hist_rdata,
  input  logic [15:0] ref_rdata,
  input  logic [15:0] cap_in_rdata,
  input  logic [15:0] cap_out_rdata,
  input  logic [31:0] acc_a_rdata,
  input  logic [31:0] acc_b_rdata,
  input  logic [31:0] est_rdata,
  input  logic [31:0] taps_rdata
);

  // START
  // The synchronizer and the edge flop reset to 0, so a pin that is already
  // high when the reset ends counts as a rising edge and starts one run.
  logic start_sync;
  logic start_sync_1;
  logic start;

  gc_sync u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_start),
    .q     (start_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_sync_1 <= 1'b0;
    end else begin
      start_sync_1 <= start_sync;
    end
  end

  // SEQUENCE
  // HOLD lasts eight cycles, so the datapath (whose reset is applied only at
  // the edge that starts phase 4) and any SPI access have stopped before the
  // macros are blocked. The macros allow no access in the cycle before, of
  // or after an A_BIST_EN change, hence the idle states on both sides of
  // ENABLE and DISABLE.
  typedef enum logic [3:0] {
    IDLE,
    HOLD,
    BLOCK,
    ENABLE,
    SETTLE,
    MARCH,
    DRAIN,
    DISABLE,
    CLOSE
  } state_t;

  state_t     state;
  state_t     next_state;
  logic [2:0] hold_count;
  logic       last_op;

  assign start = (state == IDLE) & ((start_sync & ~start_sync_1) | bist_run);

  always_comb begin
    next_state = state;
    case (state)
      IDLE: if (start) next_state = HOLD;
      HOLD: if (hold_count == 3'd7) next_state = BLOCK;
      BLOCK: next_state = ENABLE;
      ENABLE: next_state = SETTLE;
      SETTLE: next_state = MARCH;
      MARCH: if (last_op) next_state = DRAIN;
      DRAIN: next_state = DISABLE;
      DISABLE: next_state = CLOSE;
      CLOSE: next_state = IDLE;
      default: next_state = IDLE;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      hold_count <= 3'd0;
      busy <= 1'b0;
      block <= 1'b0;
      bist_en <= 1'b0;
      men <= 1'b0;
      done <= 1'b0;
    end else begin
      state <= next_state;
      hold_count <= (state == HOLD) ? hold_count + 3'd1 : 3'd0;
      busy <= (next_state != IDLE);
      block <= (next_state != IDLE) && (next_state != HOLD);
      bist_en <= (next_state == ENABLE) || (next_state == SETTLE) || (next_state == MARCH) || (next_state == DRAIN);
      men <= (next_state == MARCH);
      if (start) begin
        done <= 1'b0;
      end else if (state == CLOSE) begin
        done <= 1'b1;
      end
    end
  end

  assign hold = busy;

  // MARCH ELEMENTS
  // 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0).
  // element, wen, addr and data describe the access issued in this cycle.
  logic [2:0] element;
  logic [2:0] next_element;
  logic       next_write;
  logic [9:0] next_addr;
  logic       next_data;
  logic       taps_select;
  logic       down;
  logic       paired;
  logic       element_end;

  assign down = (element == 3'd3) || (element == 3'd4);
  assign paired = (element != 3'd0) && (element != 3'd5);
  assign element_end = down ? (addr == 10'd0) : (addr == 10'd1023);
  assign last_op = (element == 3'd5) && element_end;

  always_comb begin
    next_element = element;
    next_write = 1'b0;
    next_addr = addr;
    if (paired && !wen) begin
      next_write = 1'b1;
    end else if (element_end) begin
      next_element = element + 3'd1;
      next_addr = (element == 3'd2 || element == 3'd3) ? 10'd1023 : 10'd0;
    end else begin
      next_write = (element == 3'd0);
      next_addr = down ? addr - 10'd1 : addr + 10'd1;
    end
  end

  // Elements 2 and 4 read 1 and write 0, elements 1 and 3 the reverse.
  assign next_data = (next_element != 3'd0) & (((next_element == 3'd2) || (next_element == 3'd4)) ^ next_write);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element <= 3'd0;
      wen <= 1'b0;
      addr <= 10'd0;
      data <= 1'b0;
      taps_select <= 1'b0;
    end else if (start) begin
      element <= 3'd0;
      wen <= 1'b1;
      addr <= 10'd0;
      data <= 1'b0;
      taps_select <= 1'b1;
    end else if (state == MARCH && !last_op) begin
      element <= next_element;
      wen <= next_write;
      addr <= next_addr;
      data <= next_data;
      taps_select <= (next_addr[9:8] == 2'd0);
    end
  end

  // u_taps has 256 words and takes part only in the lowest quarter.
  assign sel = {taps_select, 7'b111_1111};

  // COMPARE
  // A read issued in cycle t is in the wrappers' read data registers in
  // cycle t + 2.
  logic       read_1;
  logic       read_2;
  logic       expect_1;
  logic       expect_2;
  logic       taps_1;
  logic       taps_2;
  logic [7:0] mismatch;
  logic [7:0] next_fail_map;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_1 <= 1'b0;
      read_2 <= 1'b0;
      expect_1 <= 1'b0;
      expect_2 <= 1'b0;
      taps_1 <= 1'b0;
      taps_2 <= 1'b0;
    end else begin
      read_1 <= men & ~wen;
      read_2 <= read_1;
      expect_1 <= data;
      expect_2 <= expect_1;
      taps_1 <= taps_select;
      taps_2 <= taps_1;
    end
  end

  assign mismatch[0] = (hist_rdata != {16{expect_2}});
  assign mismatch[1] = (ref_rdata != {16{expect_2}});
  assign mismatch[2] = (cap_in_rdata != {16{expect_2}});
  assign mismatch[3] = (cap_out_rdata != {16{expect_2}});
  assign mismatch[4] = (acc_a_rdata != {32{expect_2}});
  assign mismatch[5] = (acc_b_rdata != {32{expect_2}});
  assign mismatch[6] = (est_rdata != {32{expect_2}});
  assign mismatch[7] = taps_2 & (taps_rdata != {32{expect_2}});

  assign next_fail_map = fail_map | (read_2 ? mismatch : 8'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_map <= 8'd0;
      fail <= 1'b0;
    end else if (start) begin
      fail_map <= 8'd0;
      fail <= 1'b0;
    end else begin
      fail_map <= next_fail_map;
      fail <= |next_fail_map;
    end
  end

endmodule
