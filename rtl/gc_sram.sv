// Single-port SRAM macro with its BIST port and a read data register at the pins.
module gc_sram #(
  parameter int WORDS = 1024,
  parameter int BITS = 16,
  localparam int ADDR_BITS = $clog2(WORDS)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 block,           // no access, BIST entry and exit
  input  logic                 men,
  input  logic                 wen,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [BITS-1:0]      wdata,
  output logic [BITS-1:0]      rdata,
  input  logic                 bist_en,
  input  logic                 bist_men,
  input  logic                 bist_wen,
  input  logic [ADDR_BITS-1:0] bist_addr,
  input  logic [BITS-1:0]      bist_wdata
);

  logic          macro_men;
  logic          macro_ren;
  logic          macro_bist_men;
  logic          macro_bist_ren;
  logic [BITS-1:0] macro_dout;
  logic [BITS-1:0] mask;

  assign macro_men = men & ~block & ~scan_en;
  assign macro_ren = ~wen;
  assign macro_bist_men = bist_men & ~scan_en;
  assign macro_bist_ren = ~bist_wen;
  assign mask = '1;

  // READ DATA REGISTER
  logic read_issued;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= (macro_men & ~wen & ~bist_en) | (macro_bist_men & ~bist_wen & bist_en);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else if (read_issued) begin
      rdata <= macro_dout;
    end
  end

  // MACRO
  generate
    if (WORDS == 1024 && BITS == 16) begin : g_1024x16
      RM_IHPSG13_1P_1024x16_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (macro_men),
        .A_WEN       (wen),
        .A_REN       (macro_ren),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        (mask),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (macro_bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (macro_bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_wdata),
        .A_BIST_BM   (mask)
      );
    end else if (WORDS == 1024 && BITS == 32) begin : g_1024x32
      RM_IHPSG13_1P_1024x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (macro_men),
        .A_WEN       (wen),
        .A_REN       (macro_ren),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        (mask),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (macro_bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (macro_bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_wdata),
        .A_BIST_BM   (mask)
      );
    end else begin : g_256x32
      RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (macro_men),
        .A_WEN       (wen),
        .A_REN       (macro_ren),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        (mask),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (macro_bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (macro_bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_wdata),
        .A_BIST_BM   (mask)
      );
    end
  endgenerate

  // BIST ENABLE RULE
  // The macro forbids any access in the cycle before, of and after an
  // A_BIST_EN change, and neither its model nor its Liberty checks that.
  logic access_now;
  logic access_1;
  logic access_2;
  logic bist_en_1;
  logic bist_en_2;

  assign access_now = macro_men | macro_bist_men;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_1 <= 1'b0;
      access_2 <= 1'b0;
      bist_en_1 <= 1'b0;
      bist_en_2 <= 1'b0;
    end else begin
      access_1 <= access_now;
      access_2 <= access_1;
      bist_en_1 <= bist_en;
      bist_en_2 <= bist_en_1;
      if (bist_en_1 != bist_en_2) begin
        assert (!(access_now || access_1 || access_2))
          else $error("gc_sram: access within one cycle of an A_BIST_EN change");
      end
    end
  end

endmodule
