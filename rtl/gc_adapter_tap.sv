// Tap update arithmetic on one shared adder.
module gc_adapter_tap (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,            // the tap word is on load_data, with load
  input  logic [20:0] gradient,         // G, held until ready
  input  logic [5:0]  step,
  input  logic        cluster,
  input  logic [4:0]  leak_shift,
  input  logic [11:0] iir_clamp,
  input  logic        load,             // tap word on load_data this cycle
  input  logic [23:0] load_data,
  output logic        ready,            // result is valid this cycle
  output logic [23:0] result            // also the write data of every taps write
);

  typedef enum logic [3:0] {
    TAP_IDLE,
    TAP_MULTIPLY,
    TAP_LEAK_TERM,
    TAP_LEAK,
    TAP_STEP,
    TAP_SATURATE,
    TAP_CLAMP_HIGH,
    TAP_CLAMP_LOW,
    TAP_APPLY_LOW,
    TAP_DONE
  } tap_state_t;

  tap_state_t  tap_state;
  logic [2:0]  step_bit;
  logic [26:0] product;               // G * STEP
  logic [23:0] tap;
  logic        overflow;              // last sum left the 24-bit range
  logic        negative;              // sign of that sum
  logic        above;                 // tap > clamp limit
  logic        below;                 // tap < -clamp limit

  // SHARED ADDER
  // G * STEP is formed by shift and add over six cycles, and the adder then
  // serves each later step in turn. Its inputs and carry all come from
  // registers, with a subtrahend stored inverted, so the adder has its cycle to itself.
  logic        multiplying;
  logic [26:0] operand;
  logic        carry;
  logic [26:0] sum;
  logic [7:0]  step_wide;             // reads 0 past bit 5
  logic [26:0] step_operand;
  logic [23:0] leak_term;
  logic [26:0] limit;

  assign sum = (multiplying ? {product[25:0], 1'b0} : {{3{tap[23]}}, tap}) + operand + {26'd0, carry};
  assign step_wide = {2'b00, step};
  assign step_operand = step_wide[step_bit - 3'd1] ? {{6{gradient[20]}}, gradient} : 27'd0;
  assign leak_term = $signed(tap) >>> leak_shift;
  assign limit = {3'b000, iir_clamp, 12'd0};

  // SEQUENCE
  // Leakage and the clamp apply to cluster taps only, and a LEAK_SHIFT of 0
  // means no leakage. The high clamp test forms tap - limit - 1, whose sign
  // alone tells whether the tap exceeds the limit.
  logic [11:0] clamp_negated;

  assign clamp_negated = -iir_clamp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_state <= TAP_IDLE;
      step_bit <= '0;
      product <= '0;
      operand <= '0;
      carry <= 1'b0;
      multiplying <= 1'b0;
      tap <= '0;
      overflow <= 1'b0;
      negative <= 1'b0;
      above <= 1'b0;
      below <= 1'b0;
    end else begin
      if (load) begin
        tap <= load_data;
      end
      case (tap_state)
        TAP_IDLE: begin
          if (start) begin
            product <= '0;
            operand <= step[5] ? {{6{gradient[20]}}, gradient} : 27'd0;
            carry <= 1'b0;
            multiplying <= 1'b1;
            step_bit <= 3'd5;
            tap_state <= TAP_MULTIPLY;
          end
        end
        TAP_MULTIPLY: begin
          product <= sum;
          operand <= step_operand;
          step_bit <= step_bit - 3'd1;
          if (step_bit == 3'd0) begin
            multiplying <= 1'b0;
            tap_state <= TAP_LEAK_TERM;
          end
        end
        TAP_LEAK_TERM: begin
          operand <= (cluster && leak_shift != 5'd0) ? ~{{3{leak_term[23]}}, leak_term} : '1;
          carry <= 1'b1;
          tap_state <= TAP_LEAK;
        end
        TAP_LEAK: begin
          tap <= sum[23:0];
          operand <= ~{{4{product[26]}}, product[26:4]};
          tap_state <= TAP_STEP;
        end
        TAP_STEP: begin
          tap <= sum[23:0];
          overflow <= sum[26:23] != 4'b0000 && sum[26:23] != 4'b1111;
          negative <= sum[26];
          operand <= ~limit;
          carry <= 1'b0;
          tap_state <= TAP_SATURATE;
        end
        TAP_SATURATE: begin
          if (overflow) begin
            tap <= {negative, {23{~negative}}};
          end
          if (cluster) begin
            tap_state <= TAP_CLAMP_HIGH;
          end else begin
            tap_state <= TAP_DONE;
          end
        end
        TAP_CLAMP_HIGH: begin
          above <= !sum[26];
          operand <= limit;
          tap_state <= TAP_CLAMP_LOW;
        end
        TAP_CLAMP_LOW: begin
          if (above) begin
            tap <= limit[23:0];
          end
          below <= sum[26];
          tap_state <= TAP_APPLY_LOW;
        end
        TAP_APPLY_LOW: begin
          if (below) begin
            tap <= {clamp_negated, 12'd0};
          end
          tap_state <= TAP_DONE;
        end
        TAP_DONE: begin
          tap_state <= TAP_IDLE;
        end
      endcase
    end
  end

  assign ready = tap_state == TAP_DONE;
  assign result = tap;

endmodule
