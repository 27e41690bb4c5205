// ADC capture, sync slicer, line and field counts and the GCR window.
module gc_frontend (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  phase,
  input  logic [9:0]  adc_data,
  input  logic [9:0]  sync_level,
  input  logic [9:0]  gcr_line,
  input  logic [9:0]  gcr_offset,
  output logic        sample_valid,
  output logic [9:0]  sample,
  output logic        sample_line,
  output logic        window_active,
  output logic [9:0]  window_index,
  output logic        window_end,
  output logic        field_start,
  output logic [15:0] field_count,
  output logic        cap_in_req,
  output logic [9:0]  cap_in_addr,
  output logic [15:0] cap_in_wdata,
  input  logic        cap_in_gnt
);

  // SLOT TIMING
  // The slot that begins on the edge releasing rst_n is not slot 0, because
  // the reset is still seen on that edge. Slot 0 starts after the first phase 7.
  logic running;
  logic capture;                      // edge at the end of this cycle starts phase 5
  logic update;                       // edge at the end of this cycle starts phase 6

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      capture <= 1'b0;
      update <= 1'b0;
    end else begin
      running <= running || phase == 3'd7;
      capture <= running && phase == 3'd3;
      update <= running && phase == 3'd4;
    end
  end

  // ADC CAPTURE
  // Loaded straight from the pads, with only its load enable in front.
  logic [9:0] adc_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adc_q <= '0;
    end else if (capture) begin
      adc_q <= adc_data;
      // The ADC input budget is timed as a multicycle path to this edge.
      assert (phase == 3'd4)
        else $error("gc_frontend: ADC capture outside the edge that starts phase 5");
    end
  end

  // SYNC SLICER
  logic       low;
  logic [9:0] run_length;
  logic       hsync_end;
  logic       broad_end;
  logic       field_begin;
  logic [9:0] line_count;
  logic [9:0] line_next;

  assign low = adc_q < sync_level;
  assign hsync_end = !low && run_length >= 10'd48 && run_length <= 10'd127;
  assign broad_end = !low && run_length >= 10'd256;
  assign field_begin = broad_end && line_count >= 10'd4;
  assign line_next = (line_count == 10'd1023) ? line_count : line_count + 10'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_length <= '0;
    end else if (update) begin
      if (!low) begin
        run_length <= '0;
      end else if (run_length != 10'd1023) begin
        run_length <= run_length + 10'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_count <= '0;
      field_count <= '0;
    end else if (update) begin
      if (hsync_end) begin
        line_count <= line_next;
      end else if (field_begin) begin
        line_count <= '0;
        field_count <= field_count + 16'd1;
      end
    end
  end

  // GCR WINDOW
  // The window starts gcr_offset samples after the first low sample of the
  // pulse, which lies run_length samples before the sample that ends it.
  logic       gcr_match;
  logic       window_arm;
  logic       window_taken;           // this field has had its window
  logic       window_pending;
  logic [9:0] window_wait;
  logic       window_open;            // the window continues into this sample
  logic       window_first;           // this sample is window sample 0
  logic       window_in;

  assign gcr_match = hsync_end && line_next == gcr_line;
  assign window_open = window_active && window_index != 10'd1023;
  assign window_first = window_pending && window_wait == 10'd0;
  assign window_in = window_first || window_open;
  assign window_arm = gcr_match && !window_taken && !window_pending && !window_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_taken <= 1'b0;
    end else if (update) begin
      if (field_begin) begin
        window_taken <= 1'b0;
      end else if (window_arm) begin
        window_taken <= 1'b1;
      end
    end
  end

  // A match while the previous field's window is still pending or open is
  // dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_pending <= 1'b0;
      window_wait <= '0;
    end else if (update) begin
      if (window_pending) begin
        window_pending <= !window_first;
        window_wait <= window_wait - 10'd1;
      end else if (window_arm) begin
        window_pending <= 1'b1;
        window_wait <= gcr_offset - run_length - 10'd1;
      end
    end
  end

  // SAMPLE OUTPUTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= '0;
      sample_line <= 1'b0;
      window_active <= 1'b0;
      window_index <= '0;
    end else if (update) begin
      sample <= {~adc_q[9], adc_q[8:0]};
      sample_line <= hsync_end;
      window_active <= window_in;
      if (window_first) begin
        window_index <= '0;
      end else if (window_open) begin
        window_index <= window_index + 10'd1;
      end
    end
  end

  // window_end is high in the phase 6 cycle of the slot after window sample
  // 1023, together with sample_valid of the next sample.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      window_end <= 1'b0;
      field_start <= 1'b0;
    end else begin
      sample_valid <= update;
      window_end <= update && window_active && window_index == 10'd1023;
      field_start <= update && field_begin;
    end
  end

  // CAPTURED INPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_in_req <= 1'b0;
      cap_in_addr <= '0;
      cap_in_wdata <= '0;
    end else if (update && window_in) begin
      cap_in_req <= 1'b1;
      cap_in_addr <= window_first ? 10'd0 : window_index + 10'd1;
      cap_in_wdata <= {{6{~adc_q[9]}}, ~adc_q[9], adc_q[8:0]};
    end else if (cap_in_gnt) begin
      cap_in_req <= 1'b0;
    end
  end

endmodule
