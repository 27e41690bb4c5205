// Control and status registers, and SPI access to the eight memories.
module gc_regs
  import gc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req,
  input  logic        req_write,
  input  logic [3:0]  req_target,
  input  logic [15:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        resp,
  output logic [31:0] resp_rdata,
  output logic        adapt_en,
  output logic        corr_en,
  output logic        ref_valid,
  output logic        core_reset,
  output logic        load_taps,
  output logic        bist_run,
  output logic [9:0]  sync_level,
  output logic [9:0]  gcr_line,
  output logic [9:0]  gcr_offset,
  output logic [9:0]  adapt_first,
  output logic [5:0]  step,
  output logic [4:0]  leak_shift,
  output logic [11:0] iir_clamp,
  output logic [31:0] ghost_min,
  input  logic        locked,
  input  logic [2:0]  seq_pos,
  input  logic        adapter_busy,
  input  logic        corr_busy,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [7:0]  bist_fail_map,
  input  logic [15:0] field_count,
  input  logic [15:0] update_count,
  input  logic [15:0] seq_count,
  input  logic [9:0]  main_lag,
  input  logic [9:0]  level,
  input  logic [MAX_CLUSTERS-1:0][DELAY_BITS-1:0] cluster_delay,
  output logic        hist_req,
  output logic        hist_we,
  output logic [9:0]  hist_addr,
  output logic [15:0] hist_wdata,
  input  logic        hist_gnt,
  input  logic [15:0] hist_rdata,
  output logic        ref_req,
  output logic        ref_we,
  output logic [9:0]  ref_addr,
  output logic [15:0] ref_wdata,
  input  logic        ref_gnt,
  input  logic [15:0] ref_rdata,
  output logic        cap_in_req,
  output logic        cap_in_we,
  output logic [9:0]  cap_in_addr,
  output logic [15:0] cap_in_wdata,
  input  logic        cap_in_gnt,
  input  logic [15:0] cap_in_rdata,
  output logic        cap_out_req,
  output logic        cap_out_we,
  output logic [9:0]  cap_out_addr,
  output logic [15:0] cap_out_wdata,
  input  logic        cap_out_gnt,
  input  logic [15:0] cap_out_rdata,
  output logic        acc_a_req,
  output logic        acc_a_we,
  output logic [9:0]  acc_a_addr,
  output logic [31:0] acc_a_wdata,
  input  logic        acc_a_gnt,
  input  logic [31:0] acc_a_rdata,
  output logic        acc_b_req,
  output logic        acc_b_we,
  output logic [9:0]  acc_b_addr,
  output logic [31:0] acc_b_wdata,
  input  logic        acc_b_gnt,
  input  logic [31:0] acc_b_rdata,
  output logic        est_req,
  output logic        est_we,
  output logic [9:0]  est_addr,
  output logic [31:0] est_wdata,
  input  logic        est_gnt,
  input  logic [31:0] est_rdata,
  output logic        taps_req,
  output logic        taps_we,
  output logic [7:0]  taps_addr,
  output logic [31:0] taps_wdata,
  input  logic        taps_gnt,
  input  logic [31:0] taps_rdata
);

  // REQUEST DECODE
  // Memory bits run from 0 (u_hist, target 1) to 7 (u_taps, target 8).
  logic [7:0] target_memory;
  logic       register_write;
  logic       register_read;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      target_memory[i] = (req_target == 4'(i + 1));
    end
  end

  assign register_write = req & req_write & (req_target == TGT_REGS);
  assign register_read = ~req_write & (req_target == TGT_REGS);

  // CONTROL AND CONFIGURATION
  logic bist_busy_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adapt_en <= 1'b0;
      corr_en <= 1'b0;
      ref_valid <= 1'b0;
      core_reset <= 1'b0;
      load_taps <= 1'b0;
      bist_run <= 1'b0;
      sync_level <= SYNC_LEVEL_RESET;
      gcr_line <= GCR_LINE_RESET;
      gcr_offset <= GCR_OFFSET_RESET;
      adapt_first <= ADAPT_FIRST_RESET;
      step <= STEP_RESET;
      leak_shift <= LEAK_SHIFT_RESET;
      iir_clamp <= IIR_CLAMP_RESET;
      ghost_min <= GHOST_MIN_RESET;
      bist_busy_1 <= 1'b0;
    end else begin
      load_taps <= 1'b0;
      bist_run <= 1'b0;
      bist_busy_1 <= bist_busy;
      if (register_write) begin
        case (req_addr[4:0])
          REG_CTRL[4:0]: begin
            adapt_en <= req_wdata[0];
            corr_en <= req_wdata[1];
            ref_valid <= req_wdata[2];
            core_reset <= req_wdata[3];
            load_taps <= req_wdata[4];
            bist_run <= req_wdata[5];
          end
          REG_SYNC_LEVEL[4:0]: sync_level <= req_wdata[9:0];
          REG_GCR_LINE[4:0]: gcr_line <= req_wdata[9:0];
          REG_GCR_OFFSET[4:0]: gcr_offset <= req_wdata[9:0];
          REG_ADAPT_FIRST[4:0]: adapt_first <= req_wdata[9:0];
          REG_STEP[4:0]: step <= req_wdata[5:0];
          REG_LEAK_SHIFT[4:0]: leak_shift <= req_wdata[4:0];
          REG_IIR_CLAMP[4:0]: iir_clamp <= req_wdata[11:0];
          REG_GHOST_MIN[4:0]: ghost_min <= req_wdata;
          default: ;
        endcase
      end
      if (bist_busy && !bist_busy_1) begin
        ref_valid <= 1'b0;
      end
    end
  end

  // REGISTER READ
  logic [31:0] register_rdata;

  always_comb begin
    register_rdata = 32'd0;
    case (req_addr[4:0])
      REG_ID[4:0]: register_rdata = CHIP_ID;
      REG_CTRL[4:0]: register_rdata[3:0] = {core_reset, ref_valid, corr_en, adapt_en};
      REG_STATUS[4:0]: begin
        register_rdata[0] = locked;
        register_rdata[1] = adapter_busy;
        register_rdata[2] = corr_busy;
        register_rdata[3] = bist_busy;
        register_rdata[4] = bist_done;
        register_rdata[5] = |bist_fail_map;
        register_rdata[10:8] = seq_pos;
        register_rdata[23:16] = bist_fail_map;
      end
      REG_SYNC_LEVEL[4:0]: register_rdata[9:0] = sync_level;
      REG_GCR_LINE[4:0]: register_rdata[9:0] = gcr_line;
      REG_GCR_OFFSET[4:0]: register_rdata[9:0] = gcr_offset;
      REG_ADAPT_FIRST[4:0]: register_rdata[9:0] = adapt_first;
      REG_STEP[4:0]: register_rdata[5:0] = step;
      REG_LEAK_SHIFT[4:0]: register_rdata[4:0] = leak_shift;
      REG_IIR_CLAMP[4:0]: register_rdata[11:0] = iir_clamp;
      REG_GHOST_MIN[4:0]: register_rdata = ghost_min;
      REG_FIELD_COUNT[4:0]: register_rdata[15:0] = field_count;
      REG_UPDATE_COUNT[4:0]: register_rdata[15:0] = update_count;
      REG_SEQ_COUNT[4:0]: register_rdata[15:0] = seq_count;
      REG_MAIN_LAG[4:0]: register_rdata[9:0] = main_lag;
      REG_LEVEL[4:0]: register_rdata[9:0] = level;
      default: begin
        for (int c = 0; c < MAX_CLUSTERS; c++) begin
          if (req_addr[4:0] == REG_DELAY0[4:0] + 5'(c)) begin
            register_rdata[DELAY_BITS-1:0] = cluster_delay[c];
          end
        end
      end
    endcase
  end

  // MEMORY ACCESS
  // One memory access at a time. A memory request replaces an access that
  // is still in progress, and a register request replaces a read but lets
  // a write go on. Either happens only when a memory was not granted for a
  // whole frame. A read left behind must never reach resp_rdata, because
  // the SPI side may be taking it for a later frame.
  logic        replace;
  logic [7:0]  access_memory;
  logic        access_write;
  logic [9:0]  access_addr;
  logic [31:0] access_wdata;
  logic [7:0]  mem_req;               // requested, not yet granted
  logic [7:0]  mem_gnt;
  logic        granted;
  logic        read_1;                // read granted in the previous cycle
  logic        read_2;                // its data is on the memory's rdata

  assign mem_gnt = {taps_gnt, est_gnt, acc_b_gnt, acc_a_gnt, cap_out_gnt, cap_in_gnt, ref_gnt, hist_gnt};
  assign granted = |(mem_req & mem_gnt);
  assign replace = req & ((|target_memory) | ~access_write);

  // While BIST is busy a memory access is dropped, so a write has no effect
  // and a read is not answered in its frame and returns 0. The BIST entry
  // raises busy before it blocks the macros, so an access granted in the
  // first busy cycle is completed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_memory <= 8'd0;
      access_write <= 1'b0;
      access_addr <= 10'd0;
      access_wdata <= 32'd0;
      mem_req <= 8'd0;
      read_1 <= 1'b0;
      read_2 <= 1'b0;
    end else if (replace) begin
      access_memory <= target_memory;
      access_write <= req_write;
      access_addr <= req_addr[9:0];
      access_wdata <= req_wdata;
      mem_req <= bist_busy ? 8'd0 : target_memory;
      read_1 <= 1'b0;
      read_2 <= 1'b0;
    end else begin
      read_1 <= granted & ~access_write;
      read_2 <= read_1;
      if (granted || bist_busy) begin
        mem_req <= 8'd0;
      end
    end
  end

  assign hist_req = mem_req[0];
  assign ref_req = mem_req[1];
  assign cap_in_req = mem_req[2];
  assign cap_out_req = mem_req[3];
  assign acc_a_req = mem_req[4];
  assign acc_b_req = mem_req[5];
  assign est_req = mem_req[6];
  assign taps_req = mem_req[7];

  assign hist_we = access_write;
  assign ref_we = access_write;
  assign cap_in_we = access_write;
  assign cap_out_we = access_write;
  assign acc_a_we = access_write;
  assign acc_b_we = access_write;
  assign est_we = access_write;
  assign taps_we = access_write;

  assign hist_addr = access_addr;
  assign ref_addr = access_addr;
  assign cap_in_addr = access_addr;
  assign cap_out_addr = access_addr;
  assign acc_a_addr = access_addr;
  assign acc_b_addr = access_addr;
  assign est_addr = access_addr;
  assign taps_addr = access_addr[7:0];

  assign hist_wdata = access_wdata[15:0];
  assign ref_wdata = access_wdata[15:0];
  assign cap_in_wdata = access_wdata[15:0];
  assign cap_out_wdata = access_wdata[15:0];
  assign acc_a_wdata = access_wdata;
  assign acc_b_wdata = access_wdata;
  assign est_wdata = access_wdata;
  assign taps_wdata = access_wdata;

  // MEMORY READ DATA
  logic [31:0] memory_rdata;

  always_comb begin
    memory_rdata = 32'd0;
    if (access_memory[0]) memory_rdata = memory_rdata | {16'd0, hist_rdata};
    if (access_memory[1]) memory_rdata = memory_rdata | {16'd0, ref_rdata};
    if (access_memory[2]) memory_rdata = memory_rdata | {16'd0, cap_in_rdata};
    if (access_memory[3]) memory_rdata = memory_rdata | {16'd0, cap_out_rdata};
    if (access_memory[4]) memory_rdata = memory_rdata | acc_a_rdata;
    if (access_memory[5]) memory_rdata = memory_rdata | acc_b_rdata;
    if (access_memory[6]) memory_rdata = memory_rdata | est_rdata;
    if (access_memory[7]) memory_rdata = memory_rdata | taps_rdata;
  end

  // RESPONSE
  // resp_rdata changes only together with resp, and gc_spi hands it to
  // spi_sck only after it has seen the response. An access that is replaced
  // gives no response, since gc_spi would take it for the new request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resp <= 1'b0;
      resp_rdata <= 32'd0;
    end else begin
      resp <= 1'b0;
      if (req && !(|target_memory)) begin
        resp <= 1'b1;
        if (!req_write) begin
          resp_rdata <= register_read ? register_rdata : 32'd0;
        end
      end
      if (granted && access_write && !replace) begin
        resp <= 1'b1;
      end
      if (read_2 && !replace) begin
        resp <= 1'b1;
        resp_rdata <= memory_rdata;
      end
    end
  end

endmodule
