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
  logic signed [15:0] window [4];
  logic signed [9:0]  reference;
  logic               term_valid;
  logic               term_first;
  logic               term_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        window[i] <= '0;
      end
      reference <= '0;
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
        reference <= ref_in;
      end
      term_valid <= term;
      term_first <= first;
      term_last <= last;
    end
  end

  // PARTIAL PRODUCTS
  // The reference is split into a signed upper and an unsigned lower half so
  // that the 10 x 16 product spans two register stages.
  logic signed [4:0]  ref_high;
  logic signed [5:0]  ref_low;
  logic signed [20:0] part_high [4];
  logic signed [20:0] part_low [4];
  logic               part_valid;
  logic               part_first;
  logic               part_last;

  assign ref_high = reference[9:5];
  assign ref_low = {1'b0, reference[4:0]};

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
        part_high[i] <= 21'(ref_high * window[i]);
        part_low[i] <= 21'(ref_low * window[i]);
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
      if (product_valid) begin
        for (int i = 0; i < 4; i++) begin
          sums[i] <= (product_first ? 36'sd0 : signed'(sums[i])) + 36'(product[i]);
        end
      end
    end
  end

endmodule
