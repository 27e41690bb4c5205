// Four-entry queue for returned read data, with the two oldest entries visible.
module gc_adapter_fifo #(
  parameter int BITS = 16
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            push,
  input  logic [BITS-1:0] push_data,
  input  logic [1:0]      pop,              // entries taken this cycle, 0 to 2
  output logic [2:0]      count,
  output logic [BITS-1:0] head,
  output logic [BITS-1:0] next
);

  logic [3:0][BITS-1:0] entry;
  logic [1:0]           read_ptr;
  logic [1:0]           write_ptr;

  assign head = entry[read_ptr];
  assign next = entry[read_ptr + 2'd1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr <= '0;
      write_ptr <= '0;
      count <= '0;
    end else begin
      read_ptr <= read_ptr + pop;
      write_ptr <= write_ptr + {1'b0, push};
      count <= count + {2'b00, push} - {1'b0, pop};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry <= '0;
    end else if (push) begin
      entry[write_ptr] <= push_data;
    end
  end

  // Callers reserve an entry before they issue the read.
  always_ff @(posedge clk) begin
    assert (!rst_n || {1'b0, pop} <= count)
      else $error("gc_adapter_fifo: pop from an empty entry");
    assert (!rst_n || count != 3'd4 || !push || pop != 2'd0)
      else $error("gc_adapter_fifo: push into a full queue");
  end

endmodule
