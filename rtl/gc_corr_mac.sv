// Four lag products of one reference sample against a sliding window of the accumulated line.
module gc_corr_mac (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   shift,          // a line word enters the window
  input  logic [15:0]            line_in,
  input  logic                   term,           // the window and ref_in form one term
  input  logic [9:0]             ref_in,
  input  logic                   first,
  input  logic                   last,
  output logic [3:0][35:0]       sums,
  output logic                   done            // sums hold a finished group of four lags
);

  // OPERANDS
  // Each lane has its own copy of the reference word, which keeps the fanout
  // of a multiplier input to one lane.
  logic signed [15:0] window [4];
  logic signed [9:0]  reference [4];
  logic               term_valid;
  logic               term_first;
  logic               term_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        window[i] <= '0;
        reference[i] <= '0;
      end
      term_valid <= 1'b0;
      term_first <= 1'b0;
      term_last <= 1'b0;
    end else begin
      if (shift) begin
        window[0] <= window[1];
        window[1] <= window[2];
        window[2] <= window[3];
        window[3] <= line_in;
      end
      if (term) begin
        for (int i = 0; i < 4; i++) begin
          reference[i] <= ref_in;
        end
      end
      term_valid <= term;
      term_first <= first;
      term_last <= last;
    end
  end

  // PARTIAL PRODUCTS
  // Each half of the 10 x 16 product is a sum of shifted window words, one
  // per reference bit, written out so that synthesis builds an adder tree.
  // Bit 9 of the reference carries a negative weight.
  logic signed [20:0] part_high [4];
  logic signed [20:0] part_low [4];
  logic               part_valid;
  logic               part_first;
  logic               part_last;

  function automatic logic signed [20:0] row(input logic bit_set, input logic signed [15:0] word, input int offset);
    return bit_set ? (21'(word) <<< offset) : 21'sd0;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        part_high[i] <= '0;
        part_low[i] <= '0;
      end
      part_valid <= 1'b0;
      part_first <= 1'b0;
      part_last <= 1'b0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        part_low[i] <= row(reference[i][0], window[i], 0) + row(reference[i][1], window[i], 1)
                     + row(reference[i][2], window[i], 2) + row(reference[i][3], window[i], 3)
                     + row(reference[i][4], window[i], 4);
        part_high[i] <= row(reference[i][5], window[i], 0) + row(reference[i][6], window[i], 1)
                      + row(reference[i][7], window[i], 2) + row(reference[i][8], window[i], 3)
                      - row(reference[i][9], window[i], 4);
      end
      part_valid <= term_valid;
      part_first <= term_first;
      part_last <= term_last;
    end
  end

  // PRODUCTS
  logic signed [25:0] product [4];
  logic               product_valid;
  logic               product_first;
  logic               product_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        product[i] <= '0;
      end
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        product[i] <= (26'(part_high[i]) <<< 5) + 26'(part_low[i]);
      end
      product_valid <= part_valid;
      product_first <= part_first;
      product_last <= part_last;
    end
  end

  // SUMS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sums <= '0;
      done <= 1'b0;
    end else begin
      done <= product_valid & product_last;
      if (product_valid && product_first) begin
        for (int i = 0; i < 4; i++) begin
          sums[i] <= 36'(product[i]);
        end
      end else if (product_valid) begin
        for (int i = 0; i < 4; i++) begin
          sums[i] <= sums[i] + 36'(product[i]);
        end
      end
    end
  end

endmodule
