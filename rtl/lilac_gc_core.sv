// Ghost-cancel core: units, memory arbitration, the eight SRAMs and the scan output mux.
module lilac_gc_core
  import gc_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [9:0] adc_data,
  output logic       adc_clk,
  output logic       vid_clk,
  output logic [9:0] vid_data,
  output logic       vid_line,
  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       spi_miso_oe,
  input  logic       bist_start,
  output logic       bist_done,
  output logic       bist_fail
);

  // CLOCKS AND RESETS
  logic       rst_core_n;             // chip reset, synchronized
  logic       rst_dp_n;               // datapath reset: chip, core_reset bit or BIST
  logic [2:0] phase;
  logic       core_reset;
  logic       bist_hold;

  gc_clkrst u_clkrst (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .core_reset (core_reset),
    .bist_hold  (bist_hold),
    .rst_core_n (rst_core_n),
    .rst_dp_n   (rst_dp_n),
    .phase      (phase),
    .adc_clk    (adc_clk),
    .vid_clk    (vid_clk)
  );

  // CONFIGURATION AND STATUS
  logic        adapt_en;
  logic        corr_en;
  logic        ref_valid;
  logic        load_taps;
  logic        bist_run;
  logic [9:0]  sync_level;
  logic [9:0]  gcr_line;
  logic [9:0]  gcr_offset;
  logic [9:0]  adapt_first;
  logic [5:0]  step;
  logic [4:0]  leak_shift;
  logic [11:0] iir_clamp;
  logic [31:0] ghost_min;
  logic        locked;
  logic        adapter_busy;
  logic        corr_busy;
  logic        corr_placing;
  logic        bist_busy;
  logic [7:0]  bist_fail_map;
  logic [2:0]  seq_pos;
  logic [15:0] field_count;
  logic [15:0] update_count;
  logic [15:0] seq_count;
  logic [9:0]  main_lag;
  logic [9:0]  level;
  logic [MAX_CLUSTERS-1:0][DELAY_BITS-1:0] cluster_delay;

  // VIDEO OUTPUT AND SCAN TAILS
  logic [9:0] vid_data_func;
  logic [3:0] scan_out;

  // SAMPLE STREAM
  logic       sample_valid;           // one cycle, after the capture edge
  logic [9:0] sample;                 // signed, adc_data - 512
  logic       sample_line;            // sample ends a horizontal sync pulse
  logic       window_active;          // sample lies in the GCR window
  logic [9:0] window_index;
  logic       window_end;             // one cycle, after the last window sample
  logic       field_start;

  // ACCUMULATOR TO ADAPTER AND CORRELATOR
  logic       field_ok;               // one cycle: this GCR field is locked and its sign confirmed
  logic       field_sign;             // 1 for a minus field
  logic       seq_done;               // one cycle: an 8-field sum is complete
  logic       seq_buffer;             // 0 for acc_a, 1 for acc_b

  // TAP LOAD INTO THE CANCELLER
  logic        load_valid;
  logic [7:0]  load_addr;
  logic [23:0] load_data;
  logic        load_ack;

  // SPI REQUESTS
  logic        spi_req;
  logic        spi_write;
  logic [3:0]  spi_target;
  logic [15:0] spi_addr;
  logic [31:0] spi_wdata;
  logic        spi_resp;
  logic [31:0] spi_rdata;

  // MEMORY PORTS
  // Each requester drives req, we, addr and wdata from registers and holds
  // them until gnt. Read data appears on the memory's rdata two cycles after
  // the cycle in which the read was granted.
  logic        hist_can_req, hist_can_we, hist_can_gnt;
  logic [9:0]  hist_can_addr;
  logic [15:0] hist_can_wdata;
  logic        hist_spi_req, hist_spi_we, hist_spi_gnt;
  logic [9:0]  hist_spi_addr;
  logic [15:0] hist_spi_wdata;
  logic [15:0] hist_rdata;

  logic        ref_spi_req, ref_spi_we, ref_spi_gnt;
  logic [9:0]  ref_spi_addr;
  logic [15:0] ref_spi_wdata;
  logic        ref_ada_req, ref_ada_gnt;
  logic [9:0]  ref_ada_addr;
  logic        ref_cor_req, ref_cor_gnt;
  logic [9:0]  ref_cor_addr;
  logic [15:0] ref_rdata;

  logic        cap_in_fe_req, cap_in_fe_gnt;
  logic [9:0]  cap_in_fe_addr;
  logic [15:0] cap_in_fe_wdata;
  logic        cap_in_ada_req, cap_in_ada_gnt;
  logic [9:0]  cap_in_ada_addr;
  logic        cap_in_spi_req, cap_in_spi_we, cap_in_spi_gnt;
  logic [9:0]  cap_in_spi_addr;
  logic [15:0] cap_in_spi_wdata;
  logic [15:0] cap_in_rdata;

  logic        cap_out_can_req, cap_out_can_gnt;
  logic [9:0]  cap_out_can_addr;
  logic [15:0] cap_out_can_wdata;
  logic        cap_out_ada_req, cap_out_ada_we, cap_out_ada_gnt;
  logic [9:0]  cap_out_ada_addr;
  logic [15:0] cap_out_ada_wdata;
  logic        cap_out_spi_req, cap_out_spi_we, cap_out_spi_gnt;
  logic [9:0]  cap_out_spi_addr;
  logic [15:0] cap_out_spi_wdata;
  logic [15:0] cap_out_rdata;

  logic        acc_a_acc_req, acc_a_acc_we, acc_a_acc_gnt;
  logic [9:0]  acc_a_acc_addr;
  logic [31:0] acc_a_acc_wdata;
  logic        acc_a_cor_req, acc_a_cor_gnt;
  logic [9:0]  acc_a_cor_addr;
  logic        acc_a_spi_req, acc_a_spi_we, acc_a_spi_gnt;
  logic [9:0]  acc_a_spi_addr;
  logic [31:0] acc_a_spi_wdata;
  logic [31:0] acc_a_rdata;

  logic        acc_b_acc_req, acc_b_acc_we, acc_b_acc_gnt;
  logic [9:0]  acc_b_acc_addr;
  logic [31:0] acc_b_acc_wdata;
  logic        acc_b_cor_req, acc_b_cor_gnt;
  logic [9:0]  acc_b_cor_addr;
  logic        acc_b_spi_req, acc_b_spi_we, acc_b_spi_gnt;
  logic [9:0]  acc_b_spi_addr;
  logic [31:0] acc_b_spi_wdata;
  logic [31:0] acc_b_rdata;

  logic        est_cor_req, est_cor_we, est_cor_gnt;
  logic [9:0]  est_cor_addr;
  logic [31:0] est_cor_wdata;
  logic        est_spi_req, est_spi_we, est_spi_gnt;
  logic [9:0]  est_spi_addr;
  logic [31:0] est_spi_wdata;
  logic [31:0] est_rdata;

  logic        taps_ada_req, taps_ada_we, taps_ada_lock, taps_ada_gnt;
  logic [7:0]  taps_ada_addr;
  logic [31:0] taps_ada_wdata;
  logic        taps_spi_req, taps_spi_we, taps_spi_gnt;
  logic [7:0]  taps_spi_addr;
  logic [31:0] taps_spi_wdata;
  logic        taps_cor_req, taps_cor_we, taps_cor_lock, taps_cor_gnt;
  logic [7:0]  taps_cor_addr;
  logic [31:0] taps_cor_wdata;
  logic [31:0] taps_rdata;

  // FRONT END
  gc_frontend u_frontend (
    .clk            (clk),
    .rst_n          (rst_dp_n),
    .phase          (phase),
    .adc_data       (adc_data),
    .sync_level     (sync_level),
    .gcr_line       (gcr_line),
    .gcr_offset     (gcr_offset),
    .sample_valid   (sample_valid),
    .sample         (sample),
    .sample_line    (sample_line),
    .window_active  (window_active),
    .window_index   (window_index),
    .window_end     (window_end),
    .field_start    (field_start),
    .field_count    (field_count),
    .cap_in_req     (cap_in_fe_req),
    .cap_in_addr    (cap_in_fe_addr),
    .cap_in_wdata   (cap_in_fe_wdata),
    .cap_in_gnt     (cap_in_fe_gnt)
  );

  // ACCUMULATOR
  gc_accum u_accum (
    .clk            (clk),
    .rst_n          (rst_dp_n),
    .sample_valid   (sample_valid),
    .sample         (sample),
    .window_active  (window_active),
    .window_index   (window_index),
    .window_end     (window_end),
    .adapt_first    (adapt_first),
    .locked         (locked),
    .seq_pos        (seq_pos),
    .field_ok       (field_ok),
    .field_sign     (field_sign),
    .level          (level),
    .seq_done       (seq_done),
    .seq_buffer     (seq_buffer),
    .acc_a_req      (acc_a_acc_req),
    .acc_a_we       (acc_a_acc_we),
    .acc_a_addr     (acc_a_acc_addr),
    .acc_a_wdata    (acc_a_acc_wdata),
    .acc_a_gnt      (acc_a_acc_gnt),
    .acc_a_rdata    (acc_a_rdata),
    .acc_b_req      (acc_b_acc_req),
    .acc_b_we       (acc_b_acc_we),
    .acc_b_addr     (acc_b_acc_addr),
    .acc_b_wdata    (acc_b_acc_wdata),
    .acc_b_gnt      (acc_b_acc_gnt),
    .acc_b_rdata    (acc_b_rdata)
  );

  // CANCELLER
  gc_canceller u_canceller (
    .clk            (clk),
    .rst_n          (rst_dp_n),
    .test_mode      (test_mode),
    .phase          (phase),
    .sample_valid   (sample_valid),
    .sample         (sample),
    .sample_line    (sample_line),
    .window_active  (window_active),
    .window_index   (window_index),
    .load_valid     (load_valid),
    .load_addr      (load_addr),
    .load_data      (load_data),
    .load_ack       (load_ack),
    .hist_req       (hist_can_req),
    .hist_we        (hist_can_we),
    .hist_addr      (hist_can_addr),
    .hist_wdata     (hist_can_wdata),
    .hist_gnt       (hist_can_gnt),
    .hist_rdata     (hist_rdata),
    .cap_out_req    (cap_out_can_req),
    .cap_out_addr   (cap_out_can_addr),
    .cap_out_wdata  (cap_out_can_wdata),
    .cap_out_gnt    (cap_out_can_gnt),
    .vid_data       (vid_data_func),
    .vid_line       (vid_line),
    .cluster_delay  (cluster_delay)
  );

  // ADAPTER
  gc_adapter u_adapter (
    .clk            (clk),
    .rst_n          (rst_dp_n),
    .test_mode      (test_mode),
    .adapt_en       (adapt_en),
    .ref_valid      (ref_valid),
    .load_taps      (load_taps),
    .adapt_first    (adapt_first),
    .step           (step),
    .leak_shift     (leak_shift),
    .iir_clamp      (iir_clamp),
    .field_ok       (field_ok),
    .field_sign     (field_sign),
    .level          (level),
    .corr_placing   (corr_placing),
    .busy           (adapter_busy),
    .update_count   (update_count),
    .load_valid     (load_valid),
    .load_addr      (load_addr),
    .load_data      (load_data),
    .load_ack       (load_ack),
    .cap_in_req     (cap_in_ada_req),
    .cap_in_addr    (cap_in_ada_addr),
    .cap_in_gnt     (cap_in_ada_gnt),
    .cap_in_rdata   (cap_in_rdata),
    .cap_out_req    (cap_out_ada_req),
    .cap_out_we     (cap_out_ada_we),
    .cap_out_addr   (cap_out_ada_addr),
    .cap_out_wdata  (cap_out_ada_wdata),
    .cap_out_gnt    (cap_out_ada_gnt),
    .cap_out_rdata  (cap_out_rdata),
    .ref_req        (ref_ada_req),
    .ref_addr       (ref_ada_addr),
    .ref_gnt        (ref_ada_gnt),
    .ref_rdata      (ref_rdata),
    .taps_req       (taps_ada_req),
    .taps_we        (taps_ada_we),
    .taps_lock      (taps_ada_lock),
    .taps_addr      (taps_ada_addr),
    .taps_wdata     (taps_ada_wdata),
    .taps_gnt       (taps_ada_gnt),
    .taps_rdata     (taps_rdata)
  );

  // CORRELATOR
  gc_correlator u_correlator (
    .clk            (clk),
    .rst_n          (rst_dp_n),
    .test_mode      (test_mode),
    .corr_en        (corr_en),
    .ref_valid      (ref_valid),
    .ghost_min      (ghost_min),
    .seq_done       (seq_done),
    .seq_buffer     (seq_buffer),
    .adapter_busy   (adapter_busy),
    .busy           (corr_busy),
    .placing        (corr_placing),
    .seq_count      (seq_count),
    .main_lag       (main_lag),
    .acc_a_req      (acc_a_cor_req),
    .acc_a_addr     (acc_a_cor_addr),
    .acc_a_gnt      (acc_a_cor_gnt),
    .acc_a_rdata    (acc_a_rdata),
    .acc_b_req      (acc_b_cor_req),
    .acc_b_addr     (acc_b_cor_addr),
    .acc_b_gnt      (acc_b_cor_gnt),
    .acc_b_rdata    (acc_b_rdata),
    .ref_req        (ref_cor_req),
    .ref_addr       (ref_cor_addr),
    .ref_gnt        (ref_cor_gnt),
    .ref_rdata      (ref_rdata),
    .est_req        (est_cor_req),
    .est_we         (est_cor_we),
    .est_addr       (est_cor_addr),
    .est_wdata      (est_cor_wdata),
    .est_gnt        (est_cor_gnt),
    .est_rdata      (est_rdata),
    .taps_req       (taps_cor_req),
    .taps_we        (taps_cor_we),
    .taps_lock      (taps_cor_lock),
    .taps_addr      (taps_cor_addr),
    .taps_wdata     (taps_cor_wdata),
    .taps_gnt       (taps_cor_gnt),
    .taps_rdata     (taps_rdata)
  );

  // SPI SLAVE
  gc_spi u_spi (
    .spi_sck        (spi_sck),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .spi_miso_oe    (spi_miso_oe),
    .rst_n          (rst_n),
    .clk            (clk),
    .rst_core_n     (rst_core_n),
    .req            (spi_req),
    .req_write      (spi_write),
    .req_target     (spi_target),
    .req_addr       (spi_addr),
    .req_wdata      (spi_wdata),
    .resp           (spi_resp),
    .resp_rdata     (spi_rdata)
  );

  // REGISTERS AND SPI MEMORY ACCESS
  gc_regs u_regs (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .req               (spi_req),
    .req_write         (spi_write),
    .req_target        (spi_target),
    .req_addr          (spi_addr),
    .req_wdata         (spi_wdata),
    .resp              (spi_resp),
    .resp_rdata        (spi_rdata),
    .adapt_en          (adapt_en),
    .corr_en           (corr_en),
    .ref_valid         (ref_valid),
    .core_reset        (core_reset),
    .load_taps         (load_taps),
    .bist_run          (bist_run),
    .sync_level        (sync_level),
    .gcr_line          (gcr_line),
    .gcr_offset        (gcr_offset),
    .adapt_first       (adapt_first),
    .step              (step),
    .leak_shift        (leak_shift),
    .iir_clamp         (iir_clamp),
    .ghost_min         (ghost_min),
    .locked            (locked),
    .seq_pos           (seq_pos),
    .adapter_busy      (adapter_busy),
    .corr_busy         (corr_busy),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_fail_map     (bist_fail_map),
    .field_count       (field_count),
    .update_count      (update_count),
    .seq_count         (seq_count),
    .main_lag          (main_lag),
    .level             (level),
    .cluster_delay     (cluster_delay),
    .hist_req          (hist_spi_req),
    .hist_we           (hist_spi_we),
    .hist_addr         (hist_spi_addr),
    .hist_wdata        (hist_spi_wdata),
    .hist_gnt          (hist_spi_gnt),
    .hist_rdata        (hist_rdata),
    .ref_req           (ref_spi_req),
    .ref_we            (ref_spi_we),
    .ref_addr          (ref_spi_addr),
    .ref_wdata         (ref_spi_wdata),
    .ref_gnt           (ref_spi_gnt),
    .ref_rdata         (ref_rdata),
    .cap_in_req        (cap_in_spi_req),
    .cap_in_we         (cap_in_spi_we),
    .cap_in_addr       (cap_in_spi_addr),
    .cap_in_wdata      (cap_in_spi_wdata),
    .cap_in_gnt        (cap_in_spi_gnt),
    .cap_in_rdata      (cap_in_rdata),
    .cap_out_req       (cap_out_spi_req),
    .cap_out_we        (cap_out_spi_we),
    .cap_out_addr      (cap_out_spi_addr),
    .cap_out_wdata     (cap_out_spi_wdata),
    .cap_out_gnt       (cap_out_spi_gnt),
    .cap_out_rdata     (cap_out_rdata),
    .acc_a_req         (acc_a_spi_req),
    .acc_a_we          (acc_a_spi_we),
    .acc_a_addr        (acc_a_spi_addr),
    .acc_a_wdata       (acc_a_spi_wdata),
    .acc_a_gnt         (acc_a_spi_gnt),
    .acc_a_rdata       (acc_a_rdata),
    .acc_b_req         (acc_b_spi_req),
    .acc_b_we          (acc_b_spi_we),
    .acc_b_addr        (acc_b_spi_addr),
    .acc_b_wdata       (acc_b_spi_wdata),
    .acc_b_gnt         (acc_b_spi_gnt),
    .acc_b_rdata       (acc_b_rdata),
    .est_req           (est_spi_req),
    .est_we            (est_spi_we),
    .est_addr          (est_spi_addr),
    .est_wdata         (est_spi_wdata),
    .est_gnt           (est_spi_gnt),
    .est_rdata         (est_rdata),
    .taps_req          (taps_spi_req),
    .taps_we           (taps_spi_we),
    .taps_addr         (taps_spi_addr),
    .taps_wdata        (taps_spi_wdata),
    .taps_gnt          (taps_spi_gnt),
    .taps_rdata        (taps_rdata)
  );

  // MEMORY BIST
  logic        bist_en;
  logic        bist_block;
  logic        bist_men;
  logic        bist_wen;
  logic [9:0]  bist_addr;
  logic        bist_data;             // background, replicated over the word
  logic [7:0]  bist_sel;              // macros taking part in this access

  gc_mbist u_mbist (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .bist_start     (bist_start),
    .bist_run       (bist_run),
    .hold           (bist_hold),
    .busy           (bist_busy),
    .done           (bist_done),
    .fail           (bist_fail),
    .fail_map       (bist_fail_map),
    .bist_en        (bist_en),
    .block          (bist_block),
    .men            (bist_men),
    .wen            (bist_wen),
    .addr           (bist_addr),
    .data           (bist_data),
    .sel            (bist_sel),
    .hist_rdata     (hist_rdata),
    .ref_rdata      (ref_rdata),
    .cap_in_rdata   (cap_in_rdata),
    .cap_out_rdata  (cap_out_rdata),
    .acc_a_rdata    (acc_a_rdata),
    .acc_b_rdata    (acc_b_rdata),
    .est_rdata      (est_rdata),
    .taps_rdata     (taps_rdata)
  );

  // ARBITERS AND MACROS
  logic        hist_men, hist_wen;
  logic [9:0]  hist_addr;
  logic [15:0] hist_wdata;

  gc_mem_arb #(.REQUESTERS(2), .ADDR_BITS(10), .BITS(16)) u_hist_arb (
    .req       ({hist_spi_req, hist_can_req}),
    .we        ({hist_spi_we, hist_can_we}),
    .addr      ({hist_spi_addr, hist_can_addr}),
    .wdata     ({hist_spi_wdata, hist_can_wdata}),
    .lock      (2'b00),
    .gnt       ({hist_spi_gnt, hist_can_gnt}),
    .mem_men   (hist_men),
    .mem_wen   (hist_wen),
    .mem_addr  (hist_addr),
    .mem_wdata (hist_wdata)
  );

  gc_sram #(.WORDS(1024), .BITS(16)) u_hist (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .scan_en    (scan_en),
    .block      (bist_block),
    .men        (hist_men),
    .wen        (hist_wen),
    .addr       (hist_addr),
    .wdata      (hist_wdata),
    .rdata      (hist_rdata),
    .bist_en    (bist_en),
    .bist_men   (bist_men & bist_sel[0]),
    .bist_wen   (bist_wen),
    .bist_addr  (bist_addr),
    .bist_wdata ({16{bist_data}})
  );

  logic        ref_men, ref_wen;
  logic [9:0]  ref_addr;
  logic [15:0] ref_wdata;

  gc_mem_arb #(.REQUESTERS(3), .ADDR_BITS(10), .BITS(16)) u_ref_arb (
    .req       ({ref_cor_req, ref_ada_req, ref_spi_req}),
    .we        ({1'b0, 1'b0, ref_spi_we}),
    .addr      ({ref_cor_addr, ref_ada_addr, ref_spi_addr}),
    .wdata     ({16'h0000, 16'h0000, ref_spi_wdata}),
    .lock      (3'b000),
    .gnt       ({ref_cor_gnt, ref_ada_gnt, ref_spi_gnt}),
    .mem_men   (ref_men),
    .mem_wen   (ref_wen),
    .mem_addr  (ref_addr),
    .mem_wdata (ref_wdata)
  );

  gc_sram #(.WORDS(1024), .BITS(16)) u_ref (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .scan_en    (scan_en),
    .block      (bist_block),
    .men        (ref_men),
    .wen        (ref_wen),
    .addr       (ref_addr),
    .wdata      (ref_wdata),
    .rdata      (ref_rdata),
    .bist_en    (bist_en),
    .bist_men   (bist_men & bist_sel[1]),
    .bist_wen   (bist_wen),
    .bist_addr  (bist_addr),
    .bist_wdata ({16{bist_data}})
  );

  logic        cap_in_men, cap_in_wen;
  logic [9:0]  cap_in_addr;
  logic [15:0] cap_in_wdata;

  gc_mem_arb #(.REQUESTERS(3), .ADDR_BITS(10), .BITS(16)) u_cap_in_arb (
    .req       ({cap_in_spi_req, cap_in_ada_req, cap_in_fe_req}),
    .we        ({cap_in_spi_we, 1'b0, 1'b1}),
    .addr      ({cap_in_spi_addr, cap_in_ada_addr, cap_in_fe_addr}),
    .wdata     ({cap_in_spi_wdata, 16'h0000, cap_in_fe_wdata}),
    .lock      (3'b000),
    .gnt       ({cap_in_spi_gnt, cap_in_ada_gnt, cap_in_fe_gnt}),
    .mem_men   (cap_in_men),
    .mem_wen   (cap_in_wen),
    .mem_addr  (cap_in_addr),
    .mem_wdata (cap_in_wdata)
  );

  gc_sram #(.WORDS(1024), .BITS(16)) u_cap_in (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .scan_en    (scan_en),
    .block      (bist_block),
    .men        (cap_in_men),
    .wen        (cap_in_wen),
    .addr       (cap_in_addr),
    .wdata      (cap_in_wdata),
    .rdata      (cap_in_rdata),
    .bist_en    (bist_en),
    .bist_men   (bist_men & bist_sel[2]),
    .bist_wen   (bist_wen),
    .bist_addr  (bist_addr),
    .bist_wdata ({16{bist_data}})
  );

  logic        cap_out_men, cap_out_wen;
  logic [9:0]  cap_out_addr;
  logic [15:0] cap_out_wdata;

  gc_mem_arb #(.REQUESTERS(3), .ADDR_BITS(10), .BITS(16)) u_cap_out_arb (
    .req       ({cap_out_spi_req, cap_out_ada_req, cap_out_can_req}),
    .we        ({cap_out_spi_we, cap_out_ada_we, 1'b1}),
    .addr      ({cap_out_spi_addr, cap_out_ada_addr, cap_out_can_addr}),
    .wdata     ({cap_out_spi_wdata, cap_out_ada_wdata, cap_out_can_wdata}),
    .lock      (3'b000),
    .gnt       ({cap_out_spi_gnt, cap_out_ada_gnt, cap_out_can_gnt}),
    .mem_men   (cap_out_men),
    .mem_wen   (cap_out_wen),
    .mem_addr  (cap_out_addr),
    .mem_wdata (cap_out_wdata)
  );

  gc_sram #(.WORDS(1024), .BITS(16)) u_cap_out (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .scan_en    (scan_en),
    .block      (bist_block),
    .men        (cap_out_men),
    .wen        (cap_out_wen),
    .addr       (cap_out_addr),
    .wdata      (cap_out_wdata),
    .rdata      (cap_out_rdata),
    .bist_en    (bist_en),
    .bist_men   (bist_men & bist_sel[3]),
    .bist_wen   (bist_wen),
    .bist_addr  (bist_addr),
    .bist_wdata ({16{bist_data}})
  );

  logic        acc_a_men, acc_a_wen;
  logic [9:0]  acc_a_addr;
  logic [31:0] acc_a_wdata;

  gc_mem_arb #(.REQUESTERS(3), .ADDR_BITS(10), .BITS(32)) u_acc_a_arb (
    .req       ({acc_a_spi_req, acc_a_cor_req, acc_a_acc_req}),
    .we        ({acc_a_spi_we, 1'b0, acc_a_acc_we}),
    .addr      ({acc_a_spi_addr, acc_a_cor_addr, acc_a_acc_addr}),
    .wdata     ({acc_a_spi_wdata, 32'h0, acc_a_acc_wdata}),
    .lock      (3'b000),
    .gnt       ({acc_a_spi_gnt, acc_a_cor_gnt, acc_a_acc_gnt}),
    .mem_men   (acc_a_men),
    .mem_wen   (acc_a_wen),
    .mem_addr  (acc_a_addr),
    .mem_wdata (acc_a_wdata)
  );

  gc_sram #(.WORDS(1024), .BITS(32)) u_acc_a (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .scan_en    (scan_en),
    .block      (bist_block),
    .men        (acc_a_men),
    .wen        (acc_a_wen),
    .addr       (acc_a_addr),
    .wdata      (acc_a_wdata),
    .rdata      (acc_a_rdata),
    .bist_en    (bist_en),
    .bist_men   (bist_men & bist_sel[4]),
    .bist_wen   (bist_wen),
    .bist_addr  (bist_addr),
    .bist_wdata ({32{bist_data}})
  );

  logic        acc_b_men, acc_b_wen;
  logic [9:0]  acc_b_addr;
  logic [31:0] acc_b_wdata;

  gc_mem_arb #(.REQUESTERS(3), .ADDR_BITS(10), .BITS(32)) u_acc_b_arb (
    .req       ({acc_b_spi_req, acc_b_cor_req, acc_b_acc_req}),
    .we        ({acc_b_spi_we, 1'b0, acc_b_acc_we}),
    .addr      ({acc_b_spi_addr, acc_b_cor_addr, acc_b_acc_addr}),
    .wdata     ({acc_b_spi_wdata, 32'h0, acc_b_acc_wdata}),
    .lock      (3'b000),
    .gnt       ({acc_b_spi_gnt, acc_b_cor_gnt, acc_b_acc_gnt}),
    .mem_men   (acc_b_men),
    .mem_wen   (acc_b_wen),
    .mem_addr  (acc_b_addr),
    .mem_wdata (acc_b_wdata)
  );

  gc_sram #(.WORDS(1024), .BITS(32)) u_acc_b (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .scan_en    (scan_en),
    .block      (bist_block),
    .men        (acc_b_men),
    .wen        (acc_b_wen),
    .addr       (acc_b_addr),
    .wdata      (acc_b_wdata),
    .rdata      (acc_b_rdata),
    .bist_en    (bist_en),
    .bist_men   (bist_men & bist_sel[5]),
    .bist_wen   (bist_wen),
    .bist_addr  (bist_addr),
    .bist_wdata ({32{bist_data}})
  );

  logic        est_men, est_wen;
  logic [9:0]  est_addr;
  logic [31:0] est_wdata;

  gc_mem_arb #(.REQUESTERS(2), .ADDR_BITS(10), .BITS(32)) u_est_arb (
    .req       ({est_spi_req, est_cor_req}),
    .we        ({est_spi_we, est_cor_we}),
    .addr      ({est_spi_addr, est_cor_addr}),
    .wdata     ({est_spi_wdata, est_cor_wdata}),
    .lock      (2'b00),
    .gnt       ({est_spi_gnt, est_cor_gnt}),
    .mem_men   (est_men),
    .mem_wen   (est_wen),
    .mem_addr  (est_addr),
    .mem_wdata (est_wdata)
  );

  gc_sram #(.WORDS(1024), .BITS(32)) u_est (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .scan_en    (scan_en),
    .block      (bist_block),
    .men        (est_men),
    .wen        (est_wen),
    .addr       (est_addr),
    .wdata      (est_wdata),
    .rdata      (est_rdata),
    .bist_en    (bist_en),
    .bist_men   (bist_men & bist_sel[6]),
    .bist_wen   (bist_wen),
    .bist_addr  (bist_addr),
    .bist_wdata ({32{bist_data}})
  );

  logic        taps_men, taps_wen;
  logic [7:0]  taps_addr;
  logic [31:0] taps_wdata;

  gc_mem_arb #(.REQUESTERS(3), .ADDR_BITS(8), .BITS(32)) u_taps_arb (
    .req       ({taps_cor_req, taps_spi_req, taps_ada_req}),
    .we        ({taps_cor_we, taps_spi_we, taps_ada_we}),
    .addr      ({taps_cor_addr, taps_spi_addr, taps_ada_addr}),
    .wdata     ({taps_cor_wdata, taps_spi_wdata, taps_ada_wdata}),
    .lock      ({taps_cor_lock, 1'b0, taps_ada_lock}),
    .gnt       ({taps_cor_gnt, taps_spi_gnt, taps_ada_gnt}),
    .mem_men   (taps_men),
    .mem_wen   (taps_wen),
    .mem_addr  (taps_addr),
    .mem_wdata (taps_wdata)
  );

  gc_sram #(.WORDS(256), .BITS(32)) u_taps (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .scan_en    (scan_en),
    .block      (bist_block),
    .men        (taps_men),
    .wen        (taps_wen),
    .addr       (taps_addr),
    .wdata      (taps_wdata),
    .rdata      (taps_rdata),
    .bist_en    (bist_en),
    .bist_men   (bist_men & bist_sel[7]),
    .bist_wen   (bist_wen),
    .bist_addr  (bist_addr[7:0]),
    .bist_wdata ({32{bist_data}})
  );

  // SCAN OUTPUT MUX
  // The four chain tails leave on vid_data[3:0] in test mode. Scan insertion
  // connects each tail to scan_out; until then the tails read 0.
  assign scan_out = 4'b0000;
  assign vid_data = {vid_data_func[9:4], test_mode ? scan_out : vid_data_func[3:0]};

endmodule
