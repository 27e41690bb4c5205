// Self-checking testbench of the Lilac-GC chip at its pins, driven by the reference model's vectors.
`timescale 1ns/1ps

module lilac_gc_tb;

  // PINS
  logic       clk_core = 1'b0;
  logic       rst_n = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic       adc_clk;
  logic [9:0] adc_data = 10'd512;
  logic       vid_clk;
  logic [9:0] vid_data;
  logic       vid_line;
  logic       spi_sck = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  wire        spi_miso;
  logic       bist_start = 1'b0;
  logic       bist_done;
  logic       bist_fail;

  lilac_gc dut (.*);

  // RUN SETTINGS
  localparam int LINE = 858;
  localparam int POOL_WORDS = 1 << 17;
  localparam int MAX_LINES = 1 << 12;
  localparam int HISTORY = 1 << 16;
  localparam real SPI_HALF_NS = 50.0;
  localparam real SPI_SETTLE_NS = 20.0;
  localparam real ADC_VALID_NS = 33.0;

  real   period_ns = 9.259;
  string test = "workload";
  string case_dir;
  int    errors = 0;
  int    reported = 0;

  // VECTORS
  // adc.hex and expect.hex hold distinct lines of 858 samples, and lines.hex
  // names the adc line (bits 31:16) and the expect line (bits 15:0) of every
  // line of the stream. An expect word holds vid_data in bits 9:0, vid_line in
  // bit 10, and a flag for a sample that is not checked (bit 11), one that may
  // still be 512 before a datapath reset ends (bit 12), or one that may be 512
  // already because a datapath reset begins (bit 13).
  logic [9:0]  adc_pool [POOL_WORDS];
  logic [15:0] expect_pool [POOL_WORDS];
  logic [31:0] line_map [MAX_LINES];
  int          stream_lines = 0;

  function automatic logic [9:0] adc_at(int index);
    logic [31:0] entry;
    entry = line_map[index / LINE];
    return adc_pool[int'(entry[31:16]) * LINE + index % LINE];
  endfunction

  function automatic logic [15:0] expect_at(int index);
    logic [31:0] entry;
    entry = line_map[index / LINE];
    return expect_pool[int'(entry[15:0]) * LINE + index % LINE];
  endfunction

  task automatic fail(input string message);
    errors++;
    if (reported < 40) begin
      $display("BENCH ERROR at %0d ns: %s", $time, message);
      reported++;
    end
  endtask

  // CORE CLOCK
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk_core = ~clk_core;
    end
  end

  longint cycle = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // SAMPLE CLOCKS
  // Both clocks rise at the start of every slot and are high in phases 0 to 3.
  longint adc_rise_cycle = -1;
  longint vid_rise_cycle = -1;
  longint vid_gap_max = 0;
  bit     clocks_seen = 1'b0;

  always @(posedge adc_clk) begin
    if (clocks_seen && rst_n && cycle - adc_rise_cycle != 8) begin
      fail($sformatf("adc_clk period of %0d cycles", cycle - adc_rise_cycle));
    end
    adc_rise_cycle = cycle;
    clocks_seen = 1'b1;
  end

  always @(negedge adc_clk) begin
    if (rst_n && adc_rise_cycle >= 0 && cycle - adc_rise_cycle != 4) begin
      fail($sformatf("adc_clk high for %0d cycles", cycle - adc_rise_cycle));
    end
  end

  always @(negedge vid_clk) begin
    if (rst_n && clocks_seen && (adc_rise_cycle != vid_rise_cycle || adc_clk !== 1'b0)) begin
      fail("adc_clk and vid_clk differ");
    end
  end

  // ADC MODEL
  // The ADC presents a new code 33 ns after each adc_clk rise and holds it
  // until the next rise. In between the bus carries another code, so a capture
  // outside the valid window shows up as a wrong sample.
  int          slot = -1;
  int          presented [HISTORY];        // stream index, or -1 when idle
  longint      presented_cycle [HISTORY];
  bit          streaming = 1'b0;
  int          stream_index = 0;
  logic [9:0]  idle_code = 10'd512;
  bit          idle_quiet = 1'b0;          // idle output must read 512

  always @(posedge adc_clk) begin
    logic [9:0] code;
    slot++;
    if (streaming && stream_index < stream_lines * LINE) begin
      code = adc_at(stream_index);
      presented[slot % HISTORY] = stream_index;
      stream_index++;
    end else begin
      streaming = 1'b0;
      code = idle_code;
      presented[slot % HISTORY] = idle_quiet ? -2 : -1;
    end
    presented_cycle[slot % HISTORY] = cycle;
    fork
      begin
        #1 adc_data = ~code ^ 10'h155;
        #(ADC_VALID_NS - 1.0) adc_data = code;
      end
    join_none
  end

  // DECODER MODEL
  int     vid_slot = -1;
  bit     release_seen = 1'b0;
  bit     entry_seen = 1'b0;
  int     release_index = -1;
  longint latency_min = 1 << 30;
  longint latency_max = -1;
  int     checked = 0;

  always @(posedge vid_clk) begin
    logic [9:0]  data;
    logic        line;
    int          source;
    logic [15:0] expected;
    data = vid_data;
    line = vid_line;
    vid_slot++;
    if (vid_rise_cycle >= 0 && rst_n && cycle - vid_rise_cycle > vid_gap_max && streaming) begin
      vid_gap_max = cycle - vid_rise_cycle;
    end
    vid_rise_cycle = cycle;

    if (vid_slot >= 4) begin
      source = presented[(vid_slot - 4) % HISTORY];
      if (source == -2 && (data !== 10'd512 || line !== 1'b0)) begin
        fail($sformatf("vid_data %0d vid_line %0d for a quiet input", data, line));
      end
      if (source >= 0) begin
        expected = expect_at(source);
        check_sample(source, expected, data, line);
      end
    end

    // Latency is measured from content: the nearest earlier sample that ends a
    // sync pulse is the one that this vid_line flag belongs to.
    if (line === 1'b1) begin
      for (int back = 0; back <= 12 && vid_slot - back >= 0; back++) begin
        int candidate;
        candidate = presented[(vid_slot - back) % HISTORY];
        if (candidate >= 0) begin
          logic [15:0] word;
          word = expect_at(candidate);
          if (word[10] && !word[11]) begin
            longint latency;
            latency = cycle - presented_cycle[(vid_slot - back) % HISTORY];
            if (latency < latency_min) latency_min = latency;
            if (latency > latency_max) latency_max = latency;
            break;
          end
        end
      end
    end
  end

  task automatic check_sample(input int source, input logic [15:0] expected, input logic [9:0] data,
                              input logic line);
    bit agree;
    agree = data === expected[9:0] && line === expected[10];
    if (expected[11]) begin
      return;
    end
    if (expected[12] && !release_seen) begin
      if (agree && !(data == 10'd512 && line == 1'b0)) begin
        release_seen = 1'b1;
        release_index = source;
      end else if (!(data === 10'd512 && line === 1'b0)) begin
        fail($sformatf("sample %0d: vid_data %0d vid_line %0d, expected 512 or %0d before the datapath starts",
                       source, data, line, expected[9:0]));
      end
      return;
    end
    if (expected[13]) begin
      if (entry_seen || (data === 10'd512 && line === 1'b0 && !agree)) begin
        entry_seen = 1'b1;
        if (!(data === 10'd512 && line === 1'b0)) begin
          fail($sformatf("sample %0d: vid_data %0d after the datapath reset began", source, data));
        end
        return;
      end
    end
    checked++;
    if (!agree) begin
      fail($sformatf("sample %0d (line %0d, %0d): vid_data %0d vid_line %0d, expected %0d %0d",
                     source, source / LINE, source % LINE, data, line, expected[9:0], expected[10]));
    end
  endtask

  // OUTPUT PHASE
  // The output register loads on the core edge that starts phase 4.
  // In test mode vid_data[3:0] carries the scan chains, so it is not checked.
  always @(vid_data or vid_line) begin
    if (rst_n && !test_mode && vid_rise_cycle >= 0 && $time > 0 && cycle - vid_rise_cycle != 4) begin
      fail($sformatf("vid_data changed %0d cycles after the vid_clk rise", cycle - vid_rise_cycle));
    end
  end

  // PINS IN RESET
  always @(negedge rst_n) begin
    #1;
    while (!rst_n) begin
      if (adc_clk !== 1'b0 || vid_clk !== 1'b0 || vid_data[9:4] !== 6'b100000 || vid_line !== 1'b0 ||
          (!test_mode && vid_data[3:0] !== 4'b0000) ||
          bist_done !== 1'b0 || bist_fail !== 1'b0 || spi_miso !== 1'bz) begin
        fail("a pin is not at its reset level while rst_n is low");
        break;
      end
      #(period_ns);
    end
  end

  // BIST DURATION
  // From the bist_start rise to the bist_done rise: the busy time, and up to
  // four cycles for the pin's synchronizer and edge detector.
  localparam int BIST_BUSY_CYCLES = 10254;
  localparam int BIST_SYNC_CYCLES = 4;
  longint bist_start_cycle = -1;
  int     bist_runs = 0;

  always @(posedge bist_start) begin
    bist_start_cycle = rst_n ? cycle : -1;
  end

  // A netlist's random start can raise bist_done before the reset clears
  // it, which is no BIST run.
  always @(posedge bist_done) begin
    longint taken;
    if (rst_n) begin
      bist_runs++;
    end
    if (bist_start_cycle >= 0) begin
      taken = cycle - bist_start_cycle;
      $display("bist_start to bist_done %0d cycles", taken);
      if (taken < BIST_BUSY_CYCLES || taken > BIST_BUSY_CYCLES + BIST_SYNC_CYCLES) begin
        fail($sformatf("bist_done rose %0d cycles after bist_start, expected %0d to %0d", taken, BIST_BUSY_CYCLES,
                       BIST_BUSY_CYCLES + BIST_SYNC_CYCLES));
      end
    end
    bist_start_cycle = -1;
  end

  // The pad is released well within the SPI budget of 20 ns.
  always @(posedge spi_cs_n) begin
    #(SPI_SETTLE_NS);
    if (spi_cs_n && spi_miso !== 1'bz) begin
      fail("spi_miso is driven while spi_cs_n is high");
    end
  end

  // SPI MASTER
  // Mode 0 at 10 MHz: MOSI changes 20 ns after the falling edge and is taken on
  // the rising edge, where MISO is sampled too. spi_cs_n leads the first rising
  // edge and trails the last falling edge by a full period, so no check rests
  // on how fast the select reaches the pads.
  bit          spi_busy = 1'b0;

  // Command bits 6:4 are ignored by the chip and are sent as the case gives them.
  // With edge24_cycle given, rising edge 24 waits for the clk_core fall at
  // which cycle holds that value. It is then half a period clear of both
  // clock edges, and the longer low time only slows spi_sck.
  task automatic spi_frame(input bit read, input logic [6:0] command, input logic [15:0] address,
                           input logic [31:0] wdata, input int edges, output logic [31:0] rdata,
                           input longint edge24_cycle = -1);
    logic [55:0] out;
    rdata = '0;
    out = {read, command, address, read ? 32'h0 : wdata};
    spi_busy = 1'b1;
    spi_cs_n = 1'b0;
    #(2 * SPI_HALF_NS - SPI_SETTLE_NS);
    for (int edge_number = 1; edge_number <= edges; edge_number++) begin
      #(SPI_SETTLE_NS) spi_mosi = edge_number <= 56 ? out[56 - edge_number] : 1'b0;
      #(SPI_HALF_NS - SPI_SETTLE_NS);
      if (edge_number == 24 && edge24_cycle >= 0) begin
        do @(negedge clk_core); while (cycle < edge24_cycle);
        if (cycle != edge24_cycle) begin
          fail($sformatf("SPI edge 24 planned in cycle %0d reached it only in cycle %0d", edge24_cycle, cycle));
        end
      end
      spi_sck = 1'b1;
      if (read && edge_number >= 25) begin
        if (edge_number >= 33 && edge_number <= 64) begin
          rdata[64 - edge_number] = spi_miso;
        end else if (spi_miso !== 1'b0) begin
          fail($sformatf("spi_miso %b at edge %0d outside the read data", spi_miso, edge_number));
        end
      end
      #(SPI_HALF_NS) spi_sck = 1'b0;
    end
    #(2 * SPI_HALF_NS) spi_cs_n = 1'b1;
    #(SPI_SETTLE_NS) spi_mosi = 1'b0;
    #(2 * SPI_HALF_NS - SPI_SETTLE_NS);
    spi_busy = 1'b0;
  endtask

  task automatic spi_write(input logic [6:0] target, input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    spi_frame(1'b0, target, address, data, 56, unused);
  endtask

  task automatic spi_read(input logic [6:0] target, input logic [15:0] address, output logic [31:0] data);
    spi_frame(1'b1, target, address, 32'h0, 66, data);
  endtask

  // COMMANDS
  // Each line of cmds.txt is a word and up to five hexadecimal numbers.
  longint peak_start_ns = -1;
  longint peak_end_ns = -1;
  longint watchdog_us = 100000;

  // STATUS bit 1 is the adapter and bit 2 the correlator; the canceller always runs
  task automatic poll_peak();
    logic [31:0] value;
    spi_read(7'd0, 16'h0002, value);
    if (value[1] && value[2]) begin
      if (peak_start_ns < 0) peak_start_ns = longint'($time);
      peak_end_ns = longint'($time);
    end
  endtask

  task automatic wait_index(input int index);
    while (streaming && stream_index <= index) begin
      @(posedge adc_clk);
    end
    if (stream_index <= index) begin
      fail($sformatf("the stream stopped at %0d before sample %0d", stream_index, index));
    end
  endtask

  // CORRELATION TIME
  // STATUS bit 2 must rise start edges, and fall start + cycles edges, after
  // the edge that starts the slot of window sample index. A register read
  // takes STATUS after the second clk_core edge that follows SPI edge 24, so
  // a timed read raises edge 24 two cycles before the edge it looks behind.
  // One read fits at each end, so a late start and an early end are caught.
  // An early start is not, and a late end only once it passes the next read,
  // about 800 cycles on.
  localparam int FRAME_LEAD_CYCLES = 400;

  task automatic check_correlation_time(input int index, input int start, input int cycles, input int number);
    int          entry_slot;
    longint      slot_edge;
    longint      end_edge;
    logic [31:0] value;
    wait_index(index - FRAME_LEAD_CYCLES / 8);
    if (!streaming) begin
      fail($sformatf("command %0d: the stream ended before sample %0d", number, index));
      return;
    end

    // Slot edge of the sample
    entry_slot = slot;
    do @(negedge clk_core); while (slot == entry_slot);
    slot_edge = cycle + 8 * (index - presented[slot % HISTORY]);
    end_edge = slot_edge + start + cycles;

    // Set from the start edge
    spi_frame(1'b1, 7'd0, 16'h0002, 32'h0, 66, value, slot_edge + start - 2);
    if (value[2] !== 1'b1) begin
      fail($sformatf("command %0d: STATUS 0x%08h after edge %0d of sample %0d, expected bit 2 set from edge %0d",
                     number, value, start, index, start));
    end

    // Still set after the edge before the end
    #((end_edge - cycle - FRAME_LEAD_CYCLES) * period_ns);
    spi_frame(1'b1, 7'd0, 16'h0002, 32'h0, 66, value, end_edge - 3);
    if (value[2] !== 1'b1) begin
      fail($sformatf("command %0d: STATUS 0x%08h after edge %0d of sample %0d, expected bit 2 set until edge %0d",
                     number, value, start + cycles - 1, index, start + cycles));
    end

    // Clear one frame later
    spi_read(7'd0, 16'h0002, value);
    if (value[2] !== 1'b0) begin
      fail($sformatf("command %0d: STATUS 0x%08h one frame after edge %0d of sample %0d, expected bit 2 clear",
                     number, value, start + cycles, index));
    end
  endtask

  task automatic chip_reset(input int low_ns);
    rst_n = 1'b0;
    streaming = 1'b0;
    idle_code = 10'd512;
    idle_quiet = 1'b0;
    #(low_ns * 1.0);
    wait (!spi_busy);
    restart_counts();
    rst_n = 1'b1;
    #100;
  endtask

  task automatic restart_counts();
    slot = -1;
    vid_slot = -1;
    clocks_seen = 1'b0;
    adc_rise_cycle = -1;
    vid_rise_cycle = -1;
  endtask

  // OUTPUT STEPS
  // While the input is constant, the distinct vid_data values seen in turn
  // show the order in which the taps switch, whatever the load spacing.
  logic [9:0] step_expected [$];
  logic [9:0] step_seen [$];
  bit         step_watching = 1'b0;

  task automatic watch_steps(input int slots);
    step_seen.delete();
    step_watching = 1'b1;
    @(posedge vid_clk);
    step_seen.push_back(vid_data);
    repeat (slots) begin
      @(posedge vid_clk);
      if (vid_data !== step_seen[$]) begin
        step_seen.push_back(vid_data);
      end
    end
    step_watching = 1'b0;
  endtask

  task automatic check_steps(input int number);
    wait (!step_watching);
    if (step_seen.size() != step_expected.size()) begin
      fail($sformatf("command %0d: vid_data took %0d distinct values in turn, expected %0d", number,
                     step_seen.size(), step_expected.size()));
    end
    foreach (step_expected[i]) begin
      if (i < step_seen.size() && step_seen[i] !== step_expected[i]) begin
        fail($sformatf("command %0d: value %0d of the steps is %0d, expected %0d", number, i, step_seen[i],
                       step_expected[i]));
        break;
      end
    end
    step_expected.delete();
  endtask

  // TEST MODE CAPTURE
  // With test_mode high and scan_en low every clock gate is open, so each
  // working tap loads the canceller's load bus on every edge instead of only
  // at its own load. That bus still holds the last word of the previous load
  // (cluster 2 tap 15), which is zero here, so y must fall to 0 (vid_data
  // 512). The FIR taps are +128 on even and -64 on odd taps, which gives 384
  // on a constant input of +256. A tap that keeps its value in test mode moves
  // y by +32 or -16, enough to show on vid_data[9:4].
  localparam logic [9:0] CAPTURE_INPUT = 10'd768;
  localparam logic [9:0] CAPTURE_LOADED = 10'd896;
  localparam logic [9:0] CAPTURE_OPEN = 10'd512;
  localparam int FIR_TAPS = 48;

  task automatic wait_adapter_idle(input string when);
    logic [31:0] value;
    int          tries;
    tries = 0;
    do begin
      spi_read(7'd0, 16'h0002, value);
      tries++;
    end while (value[1] !== 1'b0 && tries < 20);
    if (value[1] !== 1'b0) begin
      fail($sformatf("the adapter is still busy %s after %0d STATUS reads", when, tries));
    end
  endtask

  // vid_data[3:0] carries the scan chain tails in test mode, so the mask
  // leaves them out there.
  task automatic expect_output(input logic [9:0] value, input logic [9:0] mask, input string when);
    repeat (8) @(posedge vid_clk);
    repeat (16) begin
      @(posedge vid_clk);
      if ((vid_data & mask) !== (value & mask) || vid_line !== 1'b0) begin
        fail($sformatf("vid_data %0d vid_line %b %s, expected %0d under 0x%03h", vid_data, vid_line, when,
                       value, mask));
        break;
      end
    end
  endtask

  task automatic check_test_mode_capture();
    wait_adapter_idle("after the chip reset");

    // Taps and input
    @(posedge adc_clk);
    idle_code = CAPTURE_INPUT;
    idle_quiet = 1'b0;
    for (int k = 0; k < FIR_TAPS; k++) begin
      spi_write(7'd8, 16'(k), k % 2 == 0 ? 32'h0008_0000 : 32'hFFFC_0000);
    end
    spi_write(7'd0, 16'h0001, 32'h0000_0010);
    wait_adapter_idle("after LOAD_TAPS");
    expect_output(CAPTURE_LOADED, 10'h3FF, "with the loaded taps");

    // Open gates
    @(negedge clk_core);
    test_mode = 1'b1;
    expect_output(CAPTURE_OPEN, 10'h3F0, "in test mode");

    // Leave test mode in reset
    @(negedge clk_core);
    rst_n = 1'b0;
    test_mode = 1'b0;
    #(4 * period_ns);
    chip_reset(0);
  endtask

  task automatic run_command(input string op, input logic [31:0] a, input logic [31:0] b,
                             input logic [31:0] c, input logic [31:0] d, input logic [31:0] e, input int number);
    logic [31:0] value;
    case (op)
      "limit": watchdog_us = a;
      "stream": begin
        @(posedge adc_clk);
        stream_index = a;
        streaming = 1'b1;
      end
      "idle": begin
        @(posedge adc_clk);
        streaming = 1'b0;
        idle_code = a[9:0];
        idle_quiet = b[0];
      end
      "at": wait_index(a);
      "slots": repeat (a) @(posedge adc_clk);
      "us": #(a * 1000.0);
      "wr": spi_write(a[6:0], b[15:0], c);
      "rd": begin
        spi_read(a[6:0], b[15:0], value);
        if ((value & d) !== (c & d)) begin
          fail($sformatf("command %0d: target %0d address 0x%0h read 0x%08h, expected 0x%08h under 0x%08h",
                         number, a, b, value, c, d));
        end
      end
      "rd2": begin
        spi_read(a[6:0], b[15:0], value);
        if ((value & e) !== (c & e) && (value & e) !== (d & e)) begin
          fail($sformatf("command %0d: target %0d address 0x%0h read 0x%08h, expected 0x%08h or 0x%08h",
                         number, a, b, value, c, d));
        end
      end
      "sext": begin
        logic [31:0] upper;
        spi_read(a[6:0], b[15:0], value);
        upper = value >> c;
        if (upper !== 32'h0 && upper !== (32'hFFFF_FFFF >> (31 - d + c))) begin
          fail($sformatf("command %0d: target %0d address 0x%0h read 0x%08h, not sign-extended from bit %0d to %0d",
                         number, a, b, value, c, d));
        end
      end
      "poll": begin
        int tries;
        tries = 0;
        do begin
          spi_read(a[6:0], b[15:0], value);
          tries++;
        end while ((value & d) !== (c & d) && tries < e);
        if ((value & d) !== (c & d)) begin
          fail($sformatf("command %0d: target %0d address 0x%0h still 0x%08h after %0d reads, waiting for 0x%08h",
                         number, a, b, value, tries, c));
        end
      end
      "status": poll_peak();
      "corr_time": check_correlation_time(a, b, c, number);
      "peak": begin
        while (streaming && stream_index <= a) begin
          poll_peak();
        end
        if (peak_start_ns < 0) begin
          fail($sformatf("command %0d: STATUS never showed the adapter and the correlator busy together", number));
        end
      end
      "abort": begin
        spi_frame(1'b0, a[6:0], b[15:0], c, d, value);
      end
      "rst": begin
        // A write frame starts first and rst_n falls in its middle, so the frame must have no effect.
        fork
          begin
            logic [31:0] unused;
            spi_frame(1'b0, 7'd0, c[15:0], d, 56, unused);
          end
        join_none
        #(a * 1.0);
        chip_reset(b);
      end
      "rst_pulse": begin
        fork
          chip_reset(a);
          #(a / 2.0) bist_start = b[0];
        join
      end
      "reset_edges": begin
        int edges;
        test_mode = a[0];
        @(negedge clk_core);
        rst_n = 1'b0;
        streaming = 1'b0;
        idle_quiet = 1'b0;
        repeat (4) @(negedge clk_core);
        restart_counts();
        rst_n = 1'b1;
        edges = 0;
        while (adc_clk !== 1'b1 && edges < 8) begin
          @(posedge clk_core);
          #1;
          edges++;
        end
        if (edges != int'(b)) begin
          fail($sformatf("command %0d: adc_clk rose %0d core edges after rst_n with test_mode %0d, expected %0d",
                         number, edges, a[0], b));
        end

        // Leave test mode in reset, before the open clock gates disturb the datapath.
        @(negedge clk_core);
        rst_n = 1'b0;
        test_mode = 1'b0;
        #(4 * period_ns);
        chip_reset(0);
      end
      "step": step_expected.push_back(a[9:0]);
      "watch": begin
        fork
          watch_steps(a);
        join_none
        wait (step_watching);
      end
      "steps": check_steps(number);
      "bist_pin_level": bist_start = a[0];
      "bist_runs": begin
        if (bist_runs != int'(a)) begin
          fail($sformatf("command %0d: %0d BIST runs ended, expected %0d", number, bist_runs, a));
        end
        bist_runs = 0;
      end
      "release": begin
        release_seen = 1'b0;
        entry_seen = 1'b0;
      end
      "released": begin
        if (!release_seen) begin
          fail($sformatf("command %0d: no sample came through after the datapath reset", number));
        end else if (release_index < a || release_index > b) begin
          fail($sformatf("command %0d: the first sample after the datapath reset is %0d, expected %0d to %0d",
                         number, release_index, a, b));
        end
      end
      "bist_pin": begin
        bist_start = 1'b1;
        #(a * 1.0) bist_start = 1'b0;
      end
      "bist_wait": begin
        int waited;
        waited = 0;
        while (bist_done !== 1'b1 && waited < a) begin
          #1000;
          waited++;
        end
        if (bist_done !== 1'b1) begin
          fail($sformatf("command %0d: bist_done did not rise within %0d us", number, a));
        end else if (bist_fail !== b[0]) begin
          fail($sformatf("command %0d: bist_fail %b, expected %0d", number, bist_fail, b[0]));
        end
      end
      "pins": begin
        if (bist_done !== a[0] || bist_fail !== b[0]) begin
          fail($sformatf("command %0d: bist_done %b bist_fail %b, expected %0d %0d", number, bist_done, bist_fail,
                         a[0], b[0]));
        end
      end
      "fault": begin
        string names [8] = '{"u_hist", "u_ref", "u_cap_in", "u_cap_out", "u_acc_a", "u_acc_b", "u_est", "u_taps"};
        gc_tb_fault_pkg::fault_instance = a < 8 ? names[a] : "";
        gc_tb_fault_pkg::fault_address = b;
        gc_tb_fault_pkg::fault_bit = c;
        gc_tb_fault_pkg::fault_value = d[0];
        gc_tb_fault_pkg::fault_serial++;
      end
      default: fail($sformatf("command %0d: unknown command %s", number, op));
    endcase
  endtask

  task automatic load_case();
    int    file;
    string text;
    $readmemh({case_dir, "/adc.hex"}, adc_pool);
    $readmemh({case_dir, "/expect.hex"}, expect_pool);
    $readmemh({case_dir, "/lines.hex"}, line_map);
    file = $fopen({case_dir, "/lines.txt"}, "r");
    if (file == 0) begin
      fail({"no file ", case_dir, "/lines.txt"});
      return;
    end
    void'($fgets(text, file));
    void'($fgets(text, file));
    void'($sscanf(text, "%d", stream_lines));
    $fclose(file);
  endtask

  task automatic run_case();
    int    file;
    string text;
    string op;
    logic [31:0] a, b, c, d, e;
    int    number;
    file = $fopen({case_dir, "/cmds.txt"}, "r");
    if (file == 0) begin
      fail({"no file ", case_dir, "/cmds.txt"});
      return;
    end
    number = 0;
    while ($fgets(text, file) > 0) begin
      number++;
      if (text.len() < 2 || text.substr(0, 0) == "#") begin
        continue;
      end
      a = 0;
      b = 0;
      c = 0;
      d = 0;
      e = 0;
      void'($sscanf(text, "%s %h %h %h %h %h", op, a, b, c, d, e));
      run_command(op, a, b, c, d, e, number);
    end
    $fclose(file);
  endtask

  // WATCHDOG
  initial begin
    #1000;
    while ($time < watchdog_us * 1000) begin
      #10000;
    end
    $display("BENCH FAIL watchdog at %0d us in test %s", watchdog_us, test);
    $finish;
  end

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test));
    case_dir = {"tests/cases/", test};
    for (int i = 0; i < HISTORY; i++) begin
      presented[i] = -1;
    end
    load_case();
    $display("test %s: %0d stream lines, clk_core %0.3f ns", test, stream_lines, period_ns);
    #(10 * period_ns);
    rst_n = 1'b1;
    #100;
    run_case();
    if (test == "resets") begin
      check_test_mode_capture();
    end
    repeat (8) @(posedge clk_core);
    if (latency_max >= 0) begin
      if (latency_min != latency_max) begin
        fail($sformatf("latency varies from %0d to %0d cycles", latency_min, latency_max));
      end
      $display("FIGURE latency_cycles %0d", latency_max);
    end
    if (vid_gap_max > 0) begin
      $display("FIGURE cycles_per_sample %0d", vid_gap_max);
    end
    if (peak_start_ns >= 0) begin
      $display("FIGURE peak_start_ns %0d", peak_start_ns);
      $display("FIGURE peak_end_ns %0d", peak_end_ns);
    end
    $display("checked %0d samples, %0d errors", checked, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
