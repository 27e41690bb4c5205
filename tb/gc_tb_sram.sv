// Behavioural single-port SRAM macros with a BIST port and a stuck-at fault for the testbench.

package gc_tb_fault_pkg;

  // PLANTED FAULT
  string fault_instance = "";             // e.g. "u_est"; empty for none
  int    fault_address = 0;
  int    fault_bit = 0;
  bit    fault_value = 1'b0;
  int    fault_serial = 0;                // raised whenever the fault changes

endpackage

module gc_tb_sram_array #(
  parameter int WORDS = 1024,
  parameter int BITS = 16,
  localparam int ADDR_BITS = $clog2(WORDS)
) (
  input  logic                 A_CLK,
  input  logic                 A_MEN,
  input  logic                 A_WEN,
  input  logic                 A_REN,
  input  logic [ADDR_BITS-1:0] A_ADDR,
  input  logic [BITS-1:0]      A_DIN,
  input  logic [BITS-1:0]      A_BM,
  output logic [BITS-1:0]      A_DOUT,
  input  logic                 A_BIST_CLK,
  input  logic                 A_BIST_EN,
  input  logic                 A_BIST_MEN,
  input  logic                 A_BIST_WEN,
  input  logic                 A_BIST_REN,
  input  logic [ADDR_BITS-1:0] A_BIST_ADDR,
  input  logic [BITS-1:0]      A_BIST_DIN,
  input  logic [BITS-1:0]      A_BIST_BM
);

  logic [BITS-1:0] memory [WORDS];
  string path;
  int    serial_seen = -1;
  bit    hit = 1'b0;

  // Power-up contents are not known, so no unit may rely on them.
  initial begin
    path = $sformatf("%m");
    for (int i = 0; i < WORDS; i++) begin
      memory[i] = BITS'({$urandom, $urandom});
    end
  end

  // The name is matched against this instance's path only when the fault
  // changes, because string work on every access slows BIST runs badly.
  function automatic bit faulty();
    string name;
    if (serial_seen == gc_tb_fault_pkg::fault_serial) begin
      return hit;
    end
    serial_seen = gc_tb_fault_pkg::fault_serial;
    hit = 1'b0;
    name = gc_tb_fault_pkg::fault_instance;
    for (int i = 0; name.len() > 0 && i + name.len() + 1 < path.len(); i++) begin
      if (path.substr(i, i + name.len() + 1) == {".", name, "."}) begin
        hit = 1'b1;
      end
    end
    return hit;
  endfunction

  task automatic access(input logic write, input logic read, input logic [ADDR_BITS-1:0] address,
                        input logic [BITS-1:0] data, input logic [BITS-1:0] mask);
    logic [BITS-1:0] word;
    if (write) begin
      word = (memory[address] & ~mask) | (data & mask);
      if (int'(address) == gc_tb_fault_pkg::fault_address && faulty()) begin
        word[gc_tb_fault_pkg::fault_bit] = gc_tb_fault_pkg::fault_value;
      end
      memory[address] <= word;
      if (read) begin
        A_DOUT <= word;
      end
    end else if (read) begin
      A_DOUT <= memory[address];
    end
  endtask

  // FUNCTION TABLE
  // One clock serves both ports in this design, so A_BIST_EN picks the port at each edge.
  always @(posedge A_CLK) begin
    if (!A_BIST_EN && A_MEN) begin
      access(A_WEN, A_REN, A_ADDR, A_DIN, A_BM);
    end
  end

  always @(posedge A_BIST_CLK) begin
    if (A_BIST_EN && A_BIST_MEN) begin
      access(A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM);
    end
  end

endmodule

module RM_IHPSG13_1P_1024x16_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [9:0]  A_ADDR,
  input  logic [15:0] A_DIN,
  input  logic        A_DLY,
  output logic [15:0] A_DOUT,
  input  logic [15:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [9:0]  A_BIST_ADDR,
  input  logic [15:0] A_BIST_DIN,
  input  logic [15:0] A_BIST_BM
);

  gc_tb_sram_array #(.WORDS(1024), .BITS(16)) u_array (.*);

endmodule

module RM_IHPSG13_1P_1024x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [9:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [9:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  gc_tb_sram_array #(.WORDS(1024), .BITS(32)) u_array (.*);

endmodule

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  gc_tb_sram_array #(.WORDS(256), .BITS(32)) u_array (.*);

endmodule
