// Arithmetic of one tap update: step term, leakage, saturation and cluster clamp.
module gc_adapter_tap (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,            // the tap's read has been requested
  input  logic [19:0] gradient,         // G, held until ready
  input  logic [5:0]  step,
  input  logic        cluster,
  input  logic [4:0]  leak_shift,
  input  logic [11:0] iir_clamp,
  input  logic        read_valid,       // tap word on read_data this cycle
  input  logic [23:0] read_data,
  output logic        ready,            // result is valid this cycle
  output logic [31:0] result
);

  // STEP TERM
  // G * STEP is formed over six cycles, most significant step bit first,
  // while the tap word is being read.
  logic [2:0]  step_left;
  logic [25:0] product;
  logic [21:0] step_term;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_left <= '0;
      product <= '0;
    end else if (start) begin
      step_left <= 3'd6;
      product <= '0;
    end else if (step_left != 3'd0) begin
      step_left <= step_left - 3'd1;
      product <= {product[24:0], 1'b0} + (step[step_left - 3'd1] ? {{6{gradient[19]}}, gradient} : 26'd0);
    end
  end

  assign step_term = product[25:4];

  // TAP PIPELINE
  typedef enum logic [1:0] {
    TAP_IDLE,
    TAP_LEAK,
    TAP_STEP,
    TAP_CLAMP
  } tap_state_t;

  tap_state_t  tap_state;
  logic [23:0] tap;
  logic [23:0] leak_term;
  logic [23:0] leaked;
  logic [24:0] stepped;
  logic [23:0] saturated;
  logic [24:0] limit;
  logic [23:0] clamped;

  assign leak_term = $signed(tap) >>> leak_shift;
  assign leaked = (cluster && leak_shift != 5'd0) ? tap - leak_term : tap;
  assign stepped = {tap[23], tap} - {{3{step_term[21]}}, step_term};
  assign saturated = (stepped[24] == stepped[23]) ? stepped[23:0] : {stepped[24], {23{~stepped[24]}}};
  assign limit = {1'b0, iir_clamp, 12'd0};

  always_comb begin
    clamped = tap;
    if (cluster && $signed({tap[23], tap}) > $signed(limit)) begin
      clamped = limit[23:0];
    end else if (cluster && $signed({tap[23], tap}) < -$signed(limit)) begin
      clamped = -limit[23:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_state <= TAP_IDLE;
      tap <= '0;
    end else begin
      case (tap_state)
        TAP_IDLE: begin
          if (read_valid) begin
            tap <= read_data;
            tap_state <= TAP_LEAK;
          end
        end
        TAP_LEAK: begin
          tap <= leaked;
          tap_state <= TAP_STEP;
        end
        TAP_STEP: begin
          if (step_left == 3'd0) begin
            tap <= saturated;
            tap_state <= TAP_CLAMP;
          end
        end
        TAP_CLAMP: begin
          tap_state <= TAP_IDLE;
        end
      endcase
    end
  end

  assign ready = tap_state == TAP_CLAMP;
  assign result = {{8{clamped[23]}}, clamped};

endmodule
