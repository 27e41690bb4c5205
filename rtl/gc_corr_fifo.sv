// Four-word queue for read data that arrives ahead of its partner stream.
module gc_corr_fifo #(
  parameter int BITS = 16
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            push,
  input  logic [BITS-1:0] push_data,
  input  logic            pop,
  output logic            ready,            // holds at least one word
  output logic [BITS-1:0] data
);

  logic [3:0][BITS-1:0] words;
  logic [1:0]           write_ptr;
  logic [1:0]           read_ptr;
  logic [2:0]           count;

  assign ready = count != 3'd0;
  assign data = words[read_ptr];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words <= '0;
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      assert (!(push && !pop && count == 3'd4))
        else $error("gc_corr_fifo: push into a full queue");
      assert (!(pop && !ready))
        else $error("gc_corr_fifo: pop from an empty queue");
      if (push) begin
        words[write_ptr] <= push_data;
        write_ptr <= write_ptr + 2'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

endmodule
