// Fixed-priority arbiter in front of one SRAM, requester 0 first, with a lock for read-modify-write.
module gc_mem_arb #(
  parameter int REQUESTERS = 2,
  parameter int ADDR_BITS = 10,
  parameter int BITS = 16
) (
  input  logic [REQUESTERS-1:0]                req,
  input  logic [REQUESTERS-1:0]                we,
  input  logic [REQUESTERS-1:0][ADDR_BITS-1:0] addr,
  input  logic [REQUESTERS-1:0][BITS-1:0]      wdata,
  input  logic [REQUESTERS-1:0]                lock,     // holds the memory between a read and its write-back
  output logic [REQUESTERS-1:0]                gnt,
  output logic                                 mem_men,
  output logic                                 mem_wen,
  output logic [ADDR_BITS-1:0]                 mem_addr,
  output logic [BITS-1:0]                      mem_wdata
);

  logic [REQUESTERS-1:0] allowed;

  always_comb begin
    allowed = (|lock) ? lock : '1;
    gnt = '0;
    for (int i = REQUESTERS - 1; i >= 0; i--) begin
      if (req[i] && allowed[i]) begin
        gnt = '0;
        gnt[i] = 1'b1;
      end
    end
  end

  always_comb begin
    mem_men = 1'b0;
    mem_wen = 1'b0;
    mem_addr = '0;
    mem_wdata = '0;
    for (int i = 0; i < REQUESTERS; i++) begin
      if (gnt[i]) begin
        mem_men = 1'b1;
        mem_wen = we[i];
        mem_addr = addr[i];
        mem_wdata = wdata[i];
      end
    end
  end

endmodule
