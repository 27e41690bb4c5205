"""Proof that change 2 ends the hang between the adapter and the correlator.

The adapter leaves ST_IDLE for ST_START while `placing` is low, and the
correlator raises `placing` on the edge on which DECIDE ends. When both
happen on one edge, the released units wait for each other: the adapter in
ST_START for `placing` to fall, the correlator in ACQUIRE for `adapter_busy`
to fall. Change 2 lets ACQUIRE also accept an adapter in ST_START.

The script copies the units of change 2 from build/eco2/src (make
eco2-src), or those of release 1.1 from build/eco1/src with --released,
into build/eco2/handshake_proof/patched or released and checks two bounded waits as safety
properties, with counters in the check:

* a_start_wait: the adapter spends at most START_BOUND cycles in ST_START
  with `placing` high, one placement
* a_acquire_wait: the correlator spends at most ACQUIRE_BOUND cycles in
  ACQUIRE with `settled` high and `acquired` low, one adapter job

The model holds the adapter in full with its tap unit, its FIFOs and its
gated clock. The clock gate is the kit's scan clock gate with the function
of its Verilog model, run with multiclock on, and clk toggles on every
solver step, so a cycle takes two steps. The correlator keeps its control
and the placement (ACQUIRE to FINISH, `placing`, the taps reads and
writes) as in the RTL. Its datapath is cut: correlation_done, blocks_done,
span_done and scan_flushed are free, and the peak search and the cluster
select are black boxes, so `select_done`, `moved` and the main lag are free
and DECIDE can end in any cycle. The taps port runs through the arbiter of
the RTL (gc_mem_arb) with a free SPI requester, so no taps grant is
assumed. The correlator's lock keeps SPI out, and the adapter never asks
while the correlator holds it (h_apart), so both units get the taps port
at once during a placement and during a job.

Assumptions:

* the adapter's cap_in, cap_out and ref requests are granted in their
  first or second cycle (GRANT = 2). Only the front end, the canceller and
  SPI come before it in those arbiters, and BIST blocks them only in test
  mode. Their request rates are not checked here.
* load_ack comes only with load_valid and within LOAD_SLOT = 8 cycles of
  it, the canceller's slot
* reset in the first cycle only, test_mode low
* every other input is free: adapt_en, ref_valid, load_taps, field_ok,
  corr_en, seq_done, register values and all memory read data

The induction depth must cover the longest stay of the adapter in one
state. At the chip's sizes the sign pass alone takes up to 2052 cycles
(ADAPT_LEN = 512), far beyond induction. The adapter copy is therefore
built with ADAPT_LEN = 4, 4 FIR taps and 4 taps per cluster, 16 tap words
in 4 groups instead of 96 in 24. These sizes set only how long each pass
lasts and how many groups and load words follow, not the handshake or the
order of the states. In the copy the group-to-cluster index selects the
first cluster's delay for every IIR group, which changes only stream
addresses, and those come from free delay words anyway. The ADAPT_LEN of
4 still fills the 4-entry queues.

START_BOUND is 60 cycles: ACQUIRE 2, LOCK_READ 5 (three delay reads and
two of read latency), WRITE 52 (17 words for each of three clusters and
one cycle more) and FINISH 1. ACQUIRE_BOUND is the longest adapter job, an
update of 712 cycles with G = GRANT and L = ADAPT_LEN:

    level pass                     G L + 5            13
    sign pass                      2 G L + 4          20
    three delay reads              4 each             12
    four groups                    1 + stream + taps  105 each
      stream                       G (2 L + 3) + 6    28
      four taps                    1 + 17 + 1 each    76
    19 load words                  4 + LOAD_SLOT each 228
    level offset                   11                 11
    last word (offset)             LOAD_SLOT          8

The initial tap writes after reset and an aborted update are shorter.

The proof is a k-induction (smtbmc with yices, depth 60 steps). Its 30
cycles exceed the longest budget of a state whose age is not tied to a
counter, the stream's 28. The assertions h_* that support the induction
are proved in it with the adapter FIFO's own assertions, never assumed.
They hold the ages of both units in a state to its budget and counters,
chain the budgets along the job, account every queue entry and keep the
registers of the units consistent. --released runs the same two
properties without the h_* assertions, which hold only for change 2, as a
bounded model check with abc bmc3 (smtbmc takes far longer at this
depth), and prints the key lines of the trace.

Before the handshake, the patched mode proves a third property on its own
copy of the full-size adapter, with every input free and reset in the first
cycle (smtbmc with yices, depth 4 steps):

* a_start_busy: `busy` is high whenever `in_start` is high

The new acquire term differs from one with XOR in place of its OR only when
the adapter is in ST_START with `busy` low, so this property makes the
mutant acquire_xor of scripts/eco2_mutants.py equivalent to the design.
The chip's sizes cost nothing here because `state` and `busy` are loaded
from the same `state_next` on every edge, so the induction closes at one
step whatever the length of the passes.

    python3 scripts/eco2_handshake_proof.py [--released | --bad-start]

--bad-start loads `busy` low on the edge into ST_START in the full-size
copy, a bad input on which a_start_busy must fail and the script with it.

Exit status: without --released, 0 when all three properties are proved
and 1 when one is not (a failure, an undecided induction or a time-out). With
--released, 1 with TRACE FOUND when a counterexample to a_start_wait or
a_acquire_wait is found, 0 when none is found within the depth. Both
modes return 2 when a source is missing or a tool fails or stops early,
so a rule for --released must require exit status 1 exactly.
"""

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
OUT = ROOT / "build/eco2/handshake_proof"

GRANT = 2
LOAD_SLOT = 8
ADAPT_LEN = 4
FIR_TAPS = 4
CLUSTER_TAPS = 4
CLUSTER_WORDS = 16                  # IIR words the correlator clears for each moved cluster
PROOF_DEPTH = 60
START_BUSY_DEPTH = 4
TRACE_DEPTH = 480
TIME_LIMIT = 900

CELLS = """module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable;
  always @* if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""

CLOCK = """module f_top;
  reg clk = 1'b0;
  always @($global_clock) clk <= !clk;
  gc_handshake_check u_check (.clk(clk));
endmodule
"""

BLACKBOXES = ("gc_peak_search", "gc_cluster_select")
CUTS = ("correlation_done", "blocks_done", "span_done", "scan_flushed")
FILES = ("gc_pkg.sv", "gc_clock_gate.sv", "gc_adapter_fifo.sv", "gc_adapter_tap.sv", "gc_adapter.sv",
         "gc_corr_mac.sv", "gc_corr_fifo.sv", "gc_peak_search.sv", "gc_cluster_select.sv", "gc_correlator.sv",
         "gc_mem_arb.sv", "gc_handshake_check.sv", "cells.v")

CHECK = """module gc_handshake_check
  import gc_pkg::*;
(
  input  logic        clk,
  input  logic        adapt_en,
  input  logic        ref_valid,
  input  logic        load_taps,
  input  logic [9:0]  adapt_first,
  input  logic [5:0]  step,
  input  logic [4:0]  leak_shift,
  input  logic [11:0] iir_clamp,
  input  logic        field_ok,
  input  logic        field_sign,
  input  logic [9:0]  level,
  input  logic        load_ack,
  input  logic        cap_in_gnt,
  input  logic [15:0] cap_in_rdata,
  input  logic        cap_out_gnt,
  input  logic [15:0] cap_out_rdata,
  input  logic        ref_ada_gnt,
  input  logic [15:0] ref_rdata,
  input  logic [31:0] taps_rdata,
  input  logic        taps_spi_req,
  input  logic        taps_spi_we,
  input  logic        corr_en,
  input  logic [31:0] ghost_min,
  input  logic        seq_done,
  input  logic        seq_buffer,
  input  logic        acc_a_gnt,
  input  logic [31:0] acc_a_rdata,
  input  logic        acc_b_gnt,
  input  logic [31:0] acc_b_rdata,
  input  logic        ref_cor_gnt,
  input  logic        est_gnt,
  input  logic [31:0] est_rdata
);

@CONSTANTS@

  // RESET
  logic f_first = 1'b1;
  logic rst_n;

  always_ff @(posedge clk) f_first <= 1'b0;
  assign rst_n = !f_first;

  // UNITS
  logic adapter_busy;
  logic adapter_in_start;
  logic placing;
  logic load_valid;
  logic cap_in_req, cap_out_req, ref_ada_req;
  logic taps_ada_req, taps_ada_we, taps_ada_lock, taps_ada_gnt;
  logic taps_cor_req, taps_cor_we, taps_cor_lock, taps_cor_gnt;

  gc_adapter u_adapter (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .adapt_en     (adapt_en),
    .ref_valid    (ref_valid),
    .load_taps    (load_taps),
    .adapt_first  (adapt_first),
    .step         (step),
    .leak_shift   (leak_shift),
    .iir_clamp    (iir_clamp),
    .field_ok     (field_ok),
    .field_sign   (field_sign),
    .level        (level),
    .corr_placing (placing),
    .busy         (adapter_busy),
@IN_START_OUT@    .update_count (),
    .clamped      (),
    .load_valid   (load_valid),
    .load_addr    (),
    .load_data    (),
    .load_ack     (load_ack),
    .cap_in_req   (cap_in_req),
    .cap_in_addr  (),
    .cap_in_gnt   (cap_in_gnt),
    .cap_in_rdata (cap_in_rdata),
    .cap_out_req  (cap_out_req),
    .cap_out_we   (),
    .cap_out_addr (),
    .cap_out_wdata(),
    .cap_out_gnt  (cap_out_gnt),
    .cap_out_rdata(cap_out_rdata),
    .ref_req      (ref_ada_req),
    .ref_addr     (),
    .ref_gnt      (ref_ada_gnt),
    .ref_rdata    (ref_rdata),
    .taps_req     (taps_ada_req),
    .taps_we      (taps_ada_we),
    .taps_lock    (taps_ada_lock),
    .taps_addr    (),
    .taps_wdata   (),
    .taps_gnt     (taps_ada_gnt),
    .taps_rdata   (taps_rdata)
  );

  gc_correlator u_corr (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .corr_en      (corr_en),
    .ref_valid    (ref_valid),
    .ghost_min    (ghost_min),
    .seq_done     (seq_done),
    .seq_buffer   (seq_buffer),
    .adapter_busy (adapter_busy),
@IN_START_IN@    .busy         (),
    .placing      (placing),
    .seq_count    (),
    .main_lag     (),
    .acc_a_req    (),
    .acc_a_addr   (),
    .acc_a_gnt    (acc_a_gnt),
    .acc_a_rdata  (acc_a_rdata),
    .acc_b_req    (),
    .acc_b_addr   (),
    .acc_b_gnt    (acc_b_gnt),
    .acc_b_rdata  (acc_b_rdata),
    .ref_req      (),
    .ref_addr     (),
    .ref_gnt      (ref_cor_gnt),
    .ref_rdata    (ref_rdata),
    .est_req      (),
    .est_we       (),
    .est_addr     (),
    .est_wdata    (),
    .est_gnt      (est_gnt),
    .est_rdata    (est_rdata),
    .taps_req     (taps_cor_req),
    .taps_we      (taps_cor_we),
    .taps_lock    (taps_cor_lock),
    .taps_addr    (),
    .taps_wdata   (),
    .taps_gnt     (taps_cor_gnt),
    .taps_rdata   (taps_rdata)
  );

  // TAPS PORT
  logic [2:0] taps_gnt;

  gc_mem_arb #(.REQUESTERS(3), .ADDR_BITS(8), .BITS(32)) u_taps_arb (
    .req       ({taps_cor_req, taps_spi_req, taps_ada_req}),
    .we        ({taps_cor_we, taps_spi_we, taps_ada_we}),
    .addr      ('0),
    .wdata     ('0),
    .lock      ({taps_cor_lock, 1'b0, taps_ada_lock}),
    .gnt       (taps_gnt),
    .mem_men   (),
    .mem_wen   (),
    .mem_addr  (),
    .mem_wdata ()
  );

  assign taps_ada_gnt = taps_gnt[0];
  assign taps_cor_gnt = taps_gnt[2];

  // GRANTS
  logic [3:0] cap_in_wait;
  logic [3:0] cap_out_wait;
  logic [3:0] ref_wait;
  logic [3:0] load_wait;

  always_ff @(posedge clk) begin
    cap_in_wait <= (cap_in_req && !cap_in_gnt) ? cap_in_wait + 4'd1 : 4'd0;
    cap_out_wait <= (cap_out_req && !cap_out_gnt) ? cap_out_wait + 4'd1 : 4'd0;
    ref_wait <= (ref_ada_req && !ref_ada_gnt) ? ref_wait + 4'd1 : 4'd0;
    load_wait <= (load_valid && !load_ack) ? load_wait + 4'd1 : 4'd0;
  end

  always_comb begin
    assume (!cap_in_gnt || cap_in_req);
    assume (!cap_out_gnt || cap_out_req);
    assume (!ref_ada_gnt || ref_ada_req);
    assume (!load_ack || load_valid);
    if (cap_in_wait >= 4'(GRANT - 1)) assume (!cap_in_req || cap_in_gnt);
    if (cap_out_wait >= 4'(GRANT - 1)) assume (!cap_out_req || cap_out_gnt);
    if (ref_wait >= 4'(GRANT - 1)) assume (!ref_ada_req || ref_ada_gnt);
    if (load_wait >= 4'(LOAD_SLOT - 1)) assume (!load_valid || load_ack);
  end

  // WAITS
  logic [11:0] start_wait;
  logic [11:0] acquire_wait;
  logic        acquiring;

  assign acquiring = u_corr.state == ACQUIRE && u_corr.settled && !u_corr.acquired;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_wait <= '0;
      acquire_wait <= '0;
    end else begin
      start_wait <= (u_adapter.state == ST_START && placing) ? start_wait + 12'd1 : '0;
      acquire_wait <= acquiring ? acquire_wait + 12'd1 : '0;
    end
  end

  always_comb begin
    if (rst_n) begin
      a_start_wait: assert (start_wait <= 12'(START_BOUND));
      a_acquire_wait: assert (acquire_wait <= 12'(ACQUIRE_BOUND));
    end
  end
@INVARIANTS@
endmodule
"""

INVARIANTS = """
  // AGES
  logic [11:0] job;                       // cycles of the adapter's present job
  logic [7:0]  adapter_count;
  logic [7:0]  adapter_age;               // cycles in the adapter's present state
  logic [4:0]  adapter_last;
  logic [7:0]  corr_count;
  logic [7:0]  corr_age;
  logic [3:0]  corr_last;
  logic        job_state;

  assign job_state = u_adapter.state != ST_IDLE && u_adapter.state != ST_START;
  assign adapter_age = (u_adapter.state == adapter_last) ? adapter_count : 8'd0;
  assign corr_age = (u_corr.state == corr_last) ? corr_count : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job <= '0;
      adapter_count <= '0;
      adapter_last <= 5'(ST_INIT);
      corr_count <= '0;
      corr_last <= 4'(IDLE);
    end else begin
      job <= job_state ? job + 12'd1 : '0;
      adapter_count <= (adapter_age == 8'hFF) ? adapter_age : adapter_age + 8'd1;
      adapter_last <= u_adapter.state;
      corr_count <= (corr_age == 8'hFF) ? corr_age : corr_age + 8'd1;
      corr_last <= u_corr.state;
    end
  end

  // JOB BUDGET
  // entry bounds the job's cycles before its present state, limit the
  // cycles spent in that state so far.
  logic [11:0] entry;
  logic [7:0]  limit;
  logic [7:0]  load_position;
  logic [7:0]  init_position;
  logic [7:0]  tap_position;
  logic [7:0]  word;
  logic [11:0] group_entry;

  assign word = u_adapter.word;
  assign load_position = word[7] ? ((word == 8'hFF) ? 8'(LOAD_WORDS) : word - 8'd128) : word + 8'(CLUSTERS);
  assign init_position = word[7] ? word - 8'd128 + 8'(TAP_WORDS) : word;
  assign group_entry = 12'(GROUPS_START) + 12'(u_adapter.group) * 12'(GROUP_CYCLES);

  always_comb begin
    case (u_adapter.u_tap.tap_state)
      TAP_IDLE: tap_position = u_adapter.taps_back[1] ? 8'd2 : u_adapter.taps_back[0] ? 8'd1 : 8'd0;
      TAP_MULTIPLY: tap_position = 8'd8 - 8'(u_adapter.u_tap.step_bit);
      TAP_LEAK_TERM: tap_position = 8'd9;
      TAP_LEAK: tap_position = 8'd10;
      TAP_STEP: tap_position = 8'd11;
      TAP_SATURATE: tap_position = 8'd12;
      TAP_CLAMP_HIGH: tap_position = 8'd13;
      TAP_CLAMP_LOW: tap_position = 8'd14;
      TAP_APPLY_LOW: tap_position = 8'd15;
      default: tap_position = 8'd16;
    endcase
  end

  always_comb begin
    entry = '0;
    limit = '0;
    case (u_adapter.state)
      ST_INIT: limit = init_position;
      ST_LEVEL: limit = 8'(LEVEL_CYCLES - 1);
      ST_SIGN: begin
        entry = 12'(LEVEL_CYCLES);
        limit = 8'(SIGN_CYCLES - 1);
      end
      ST_DRAIN: begin
        entry = 12'(PASS_CYCLES);
        limit = 8'(DRAIN_CYCLES - 1);
      end
      ST_DELAY_READ: entry = 12'(PASS_CYCLES) + 12'(word - 8'd128) * 12'(DELAY_CYCLES);
      ST_DELAY_WAIT: begin
        entry = 12'(PASS_CYCLES) + 12'(word - 8'd128) * 12'(DELAY_CYCLES) + 12'd1;
        limit = 8'd2;
      end
      ST_GROUP: entry = group_entry;
      ST_STREAM: begin
        entry = group_entry + 12'd1;
        limit = 8'(STREAM_CYCLES - 1);
      end
      ST_TAP_READ: entry = group_entry + 12'(1 + STREAM_CYCLES) + 12'(u_adapter.lane) * 12'(LANE_CYCLES);
      ST_TAP_WAIT: begin
        entry = group_entry + 12'(2 + STREAM_CYCLES) + 12'(u_adapter.lane) * 12'(LANE_CYCLES);
        limit = tap_position;
      end
      ST_TAP_WRITE: entry = group_entry + 12'(2 + STREAM_CYCLES + TAP_CYCLES) + 12'(u_adapter.lane) * 12'(LANE_CYCLES);
      ST_LOAD_READ: entry = 12'(LOAD_START) + 12'(load_position) * 12'(WORD_CYCLES);
      ST_LOAD_WAIT: begin
        entry = 12'(LOAD_START) + 12'(load_position) * 12'(WORD_CYCLES) + 12'd1;
        limit = 8'd2;
      end
      ST_LOAD_HOLD: begin
        if (word == 8'hFF) begin
          entry = 12'(LOAD_START + LOAD_WORDS * WORD_CYCLES + OFFSET_CYCLES);
        end else begin
          entry = 12'(LOAD_START) + 12'(load_position) * 12'(WORD_CYCLES) + 12'd4;
        end
        limit = 8'(LOAD_SLOT - 1);
      end
      ST_OFFSET: begin
        entry = 12'(LOAD_START + LOAD_WORDS * WORD_CYCLES);
        limit = 8'd10;
      end
      default: ;
    endcase
  end

  // STREAM ENTRIES
  // Entries reserved in the queues for the samples and signs of the stream
  // that are requested and not yet used.
  logic [11:0] stream_base;
  logic [3:0]  fir_entries;
  logic [3:0]  iir_entries;
  logic [3:0]  sign_entries;
  logic [11:0] sample_index;

  assign stream_base = u_adapter.use_index - 12'(u_adapter.use_count);

  always_comb begin
    fir_entries = '0;
    iir_entries = '0;
    for (int k = 0; k < STREAM_LEN; k++) begin
      sample_index = stream_base + 12'(k);
      if (k >= int'(u_adapter.use_count) && k < int'(u_adapter.@NEXT@_count)) begin
        fir_entries = fir_entries + 4'(sample_index[11:10] == 2'b00);
        iir_entries = iir_entries + 4'(sample_index[11:10] == 2'b00) + 4'(k >= 3);
      end
      if (k >= int'(u_adapter.use_count) && k == int'(u_adapter.@NEXT@_count) && u_adapter.@NEXT@_sign) begin
        iir_entries = iir_entries + 4'(sample_index[11:10] == 2'b00);
      end
    end
    sign_entries = 4'(u_adapter.sign_count) - ((u_adapter.use_count > 10'd3) ? 4'(u_adapter.use_count - 10'd3) : 4'd0);
  end

  logic in_passes;
  logic in_stream;
  logic reading;
  logic tap_idle;

  assign in_passes = u_adapter.state == ST_LEVEL || u_adapter.state == ST_SIGN;
  assign in_stream = u_adapter.state == ST_STREAM;
  assign tap_idle = u_adapter.u_tap.tap_state == TAP_IDLE;
  assign reading = u_adapter.state == ST_DELAY_WAIT || u_adapter.state == ST_LOAD_WAIT
                   || (u_adapter.state == ST_TAP_WAIT && tap_idle);

  always_comb begin
    if (rst_n) begin
      // adapter control
      h_adapter_state: assert (u_adapter.state <= ST_OFFSET && u_adapter.u_tap.tap_state <= TAP_DONE);
      h_busy: assert (adapter_busy == (u_adapter.state != ST_IDLE));
      h_tap_wait: assert (tap_idle || (u_adapter.state == ST_TAP_WAIT && u_adapter.taps_back == 2'b00
                                       && !taps_ada_req));
      h_tap_step: assert (u_adapter.u_tap.tap_state != TAP_MULTIPLY || u_adapter.u_tap.step_bit <= 3'd5);
      h_taps_req: assert (!taps_ada_req || u_adapter.state == ST_INIT || reading
                          || u_adapter.state == ST_TAP_WRITE);
      h_taps_back: assert (u_adapter.taps_back == 2'b00 || reading);
      h_reading: assert (!reading || $countones({taps_ada_req && !taps_ada_we, u_adapter.taps_back}) == 1);
      h_taps_lock: assert (taps_ada_lock == (u_adapter.state == ST_TAP_WAIT || u_adapter.state == ST_TAP_WRITE));
      h_tap_write: assert (u_adapter.state != ST_TAP_WRITE || (taps_ada_req && taps_ada_we));
      h_init: assert (u_adapter.state != ST_INIT || ((word <= 8'(TAP_WORDS - 1)
                      || (word >= 8'd128 && word <= 8'(128 + CLUSTERS))) && (!taps_ada_req || taps_ada_we)));
      h_delay_word: assert (!(u_adapter.state == ST_DELAY_READ || u_adapter.state == ST_DELAY_WAIT)
                            || (word >= 8'd128 && word < 8'(128 + CLUSTERS)));
      h_load_word: assert (!(u_adapter.state == ST_LOAD_READ || u_adapter.state == ST_LOAD_WAIT
                             || (u_adapter.state == ST_LOAD_HOLD && word != 8'hFF))
                           || ((word <= 8'(TAP_WORDS - 1) || (word >= 8'd128 && word < 8'(128 + CLUSTERS)))
                               && u_adapter.multiply_step == 4'd0));
      h_load_valid: assert (load_valid == (u_adapter.state == ST_LOAD_HOLD));
      h_load_hold: assert (u_adapter.state != ST_LOAD_HOLD || adapter_age == 8'(load_wait));
      h_load_slot: assert (load_wait <= 4'(LOAD_SLOT - 1));
      h_offset: assert (u_adapter.state != ST_OFFSET || (word == 8'hFF && adapter_age == 8'(u_adapter.multiply_step)
                                                         && u_adapter.multiply_step <= 4'd10));
      h_offset_done: assert (!(u_adapter.state == ST_LOAD_HOLD && word == 8'hFF) || u_adapter.multiply_step == 4'd10);
      h_group: assert (!(u_adapter.state inside {ST_GROUP, ST_STREAM, ST_TAP_READ, ST_TAP_WAIT, ST_TAP_WRITE})
                       || u_adapter.group <= 5'(GROUPS - 1));
      h_lane: assert (u_adapter.lane == 2'd0 || u_adapter.state inside {ST_TAP_READ, ST_TAP_WAIT, ST_TAP_WRITE});

      // adapter queues
      h_out_reserved: assert (4'(u_adapter.reserved_out) == 4'(u_adapter.out_count)
                              + 4'(cap_out_req && !u_adapter.cap_out_we)
                              + 4'(u_adapter.cap_out_back[0]) + 4'(u_adapter.cap_out_back[1]));
      h_in_reserved: assert (4'(u_adapter.reserved_in) == 4'(u_adapter.in_count) + 4'(cap_in_req) + 4'(ref_ada_req)
                             + 4'(u_adapter.cap_in_back[0]) + 4'(u_adapter.cap_in_back[1])
                             + 4'(u_adapter.ref_back[0]) + 4'(u_adapter.ref_back[1]));
      h_queue_size: assert (u_adapter.reserved_out <= 3'd4 && u_adapter.reserved_in <= 3'd4
                            && u_adapter.out_count <= 3'd4 && u_adapter.in_count <= 3'd4);
      h_quiet: assert (in_passes || in_stream || u_adapter.state == ST_DRAIN
                       || (u_adapter.reserved_out == 3'd0 && u_adapter.reserved_in == 3'd0 && !cap_out_req
                           && !u_adapter.acc_valid));
      h_passes: assert (!in_passes || (u_adapter.@NEXT@_count <= 10'(ADAPT_LEN) && u_adapter.sign_count <= 10'(ADAPT_LEN)
                                       && u_adapter.use_count <= 10'(ADAPT_LEN)
                                       && 10'(u_adapter.reserved_in) == u_adapter.@NEXT@_count - u_adapter.use_count
                                       && 10'(u_adapter.reserved_out) == u_adapter.sign_count - u_adapter.use_count
                                       && !cap_in_req && u_adapter.cap_in_back == 2'b00
                                       && (u_adapter.state == ST_SIGN || !(cap_out_req && u_adapter.cap_out_we))));
      h_stream: assert (!in_stream || (u_adapter.@NEXT@_count <= 10'(STREAM_LEN) && u_adapter.use_count <= 10'(STREAM_LEN)
                                       && u_adapter.sign_count <= 10'(ADAPT_LEN)
                                       && stream_base == u_adapter.@NEXT@_index - 12'(u_adapter.@NEXT@_count)
                                       && !ref_ada_req && u_adapter.ref_back == 2'b00
                                       && !(cap_out_req && u_adapter.cap_out_we)));
      h_fir: assert (!(in_stream && u_adapter.fir_group) || (4'(u_adapter.reserved_in) == fir_entries
                                                             && 4'(u_adapter.reserved_out) == sign_entries
                                                             && !u_adapter.@NEXT@_sign));
      h_iir: assert (!(in_stream && !u_adapter.fir_group) || (4'(u_adapter.reserved_out) == iir_entries
                                                              && u_adapter.reserved_in == 3'd0
                                                              && (!u_adapter.@NEXT@_sign
                                                                  || u_adapter.@NEXT@_count < 10'(STREAM_LEN))));

      // adapter job
      h_job: assert (!job_state || job <= entry + 12'(adapter_age));
      h_age: assert (!job_state || adapter_age <= limit);
      h_job_bound: assert (job <= 12'(JOB_BOUND));
      h_acquire_wait: assert (acquire_wait <= job);

      // correlator
      h_corr_state: assert (u_corr.state <= FINISH);
      h_placing: assert (placing == (u_corr.state inside {ACQUIRE, LOCK_READ, WRITE, FINISH}));
      h_corr_lock: assert (taps_cor_lock == (u_corr.state inside {LOCK_READ, WRITE}));
      h_apart: assert (!placing || u_corr.state == ACQUIRE || u_adapter.state inside {ST_IDLE, ST_START});
      h_settled: assert (u_corr.state != ACQUIRE || u_corr.settled == (corr_age != 8'd0));
      h_corr_req: assert (!taps_cor_req || u_corr.state inside {READ_DELAYS, LOCK_READ, WRITE});
      h_lock_read: assert (u_corr.state != LOCK_READ || (!taps_cor_we && corr_age <= 8'(CLUSTERS + 1)
                                                         && u_corr.taps_index <= 3'(CLUSTERS - 1)
                                                         && (!taps_cor_req || 8'(u_corr.taps_index) == corr_age)));
      h_write: assert (u_corr.state != WRITE || (u_corr.write_cluster <= 3'(CLUSTERS)
                                                 && u_corr.write_word <= 5'(CLUSTER_WORDS)
                                                 && corr_age <= 8'(CLUSTER_WORDS + 1) * 8'(u_corr.write_cluster)
                                                                + 8'(u_corr.write_word)
                                                 && (!taps_cor_req || taps_cor_we)));
      h_finish: assert (u_corr.state != FINISH || corr_age == 8'd0);
      h_acquire_start: assert (!(u_corr.state == ACQUIRE && u_adapter.state == ST_START) || corr_age <= 8'd1);
      h_start: assert (!(u_adapter.state == ST_START && placing)
                       || start_wait <= ((u_corr.state == ACQUIRE) ? 12'd0
                                         : (u_corr.state == LOCK_READ) ? 12'd2
                                         : (u_corr.state == WRITE) ? 12'(CLUSTERS + 4)
                                         : 12'(START_BOUND - 1)) + 12'(corr_age));
    end
  end
"""


START_BUSY = """  // START BUSY
  logic f_first = 1'b1;

  always_ff @(posedge clk) f_first <= 1'b0;
  always_comb if (f_first) assume (!rst_n);
  always_comb if (rst_n) a_start_busy: assert (!in_start || busy);

"""

START_BUSY_FILES = ("gc_pkg.sv", "gc_clock_gate.sv", "gc_adapter_fifo.sv", "gc_adapter_tap.sv", "gc_adapter.sv",
                    "cells.v")


def fail(code, message):
    print(f"eco2_handshake_proof: {message}")
    sys.exit(code)


def edit(text, old, new, what):
    if text.count(old) != 1:
        fail(2, f"{what}: text found {text.count(old)} times")
    return text.replace(old, new)


def states(text, name):
    found = re.search(r"typedef enum logic \[\d+:0\] \{([^}]*)\}", text)
    if not found:
        fail(2, f"no state type in {name}")
    return [state.strip() for state in found.group(1).split(",")]


def budget(clusters):
    stream = ADAPT_LEN + 3
    tap_words = FIR_TAPS + CLUSTER_TAPS * clusters
    sizes = {
        "GRANT": GRANT,
        "LOAD_SLOT": LOAD_SLOT,
        "ADAPT_LEN": ADAPT_LEN,
        "STREAM_LEN": stream,
        "CLUSTERS": clusters,
        "CLUSTER_WORDS": CLUSTER_WORDS,
        "TAP_WORDS": tap_words,
        "GROUPS": tap_words // 4,
        "LEVEL_CYCLES": GRANT * ADAPT_LEN + 5,
        "SIGN_CYCLES": 2 * GRANT * ADAPT_LEN + 4,
        "DRAIN_CYCLES": GRANT + 4,
        "DELAY_CYCLES": 4,
        "STREAM_CYCLES": GRANT * (stream + ADAPT_LEN) + 6,
        "TAP_CYCLES": 17,
        "WORD_CYCLES": 4 + LOAD_SLOT,
        "OFFSET_CYCLES": 11,
        "INIT_CYCLES": tap_words + clusters + 1,
        "LOAD_WORDS": clusters + tap_words,
    }
    sizes["LANE_CYCLES"] = sizes["TAP_CYCLES"] + 2
    sizes["GROUP_CYCLES"] = 1 + sizes["STREAM_CYCLES"] + 4 * sizes["LANE_CYCLES"]
    sizes["PASS_CYCLES"] = sizes["LEVEL_CYCLES"] + sizes["SIGN_CYCLES"]
    sizes["GROUPS_START"] = sizes["PASS_CYCLES"] + clusters * sizes["DELAY_CYCLES"]
    sizes["LOAD_START"] = max(sizes["INIT_CYCLES"], sizes["GROUPS_START"] + sizes["GROUPS"] * sizes["GROUP_CYCLES"])
    sizes["JOB_BOUND"] = (sizes["LOAD_START"] + sizes["LOAD_WORDS"] * sizes["WORD_CYCLES"] + sizes["OFFSET_CYCLES"]
                          + LOAD_SLOT)
    sizes["START_BOUND"] = 2 + (clusters + 2) + ((CLUSTER_WORDS + 1) * clusters + 1) + 1
    sizes["ACQUIRE_BOUND"] = sizes["JOB_BOUND"]
    return sizes


def build(src, out, proof):
    adapter = (src / "gc_adapter.sv").read_text()
    adapter = edit(adapter, "localparam int TAP_WORDS = FIR_TAPS + CLUSTER_TAPS * NUM_CLUSTERS;",
                   f"localparam int TAP_WORDS = {FIR_TAPS} + {CLUSTER_TAPS} * NUM_CLUSTERS;", "tap words")
    adapter = edit(adapter, "localparam int FIR_GROUPS = FIR_TAPS / 4;",
                   f"localparam int FIR_GROUPS = {FIR_TAPS} / 4;", "FIR groups")
    adapter = edit(adapter, "10'(ADAPT_LEN + 3)", f"10'({ADAPT_LEN} + 3)", "stream length")
    adapter = edit(adapter, "10'(ADAPT_LEN)", f"10'({ADAPT_LEN})", "sign length")
    (out / "gc_adapter.sv").write_text(adapter)

    # Keep the adapter FIFO's own assertions in the proof, where they are
    # proved as well, and leave them out of the bounded check, which they
    # slow several times over. The correlator's queues belong to the cut
    # datapath, and their assertions would keep it in the model.
    fifo = (src / "gc_adapter_fifo.sv").read_text()
    start = fifo.find("  // Callers reserve an entry")
    if start < 0:
        fail(2, "the adapter FIFO's assertions were not found")
    if not proof:
        fifo = fifo[:start] + fifo[fifo.rindex("endmodule"):]
    (out / "gc_adapter_fifo.sv").write_text(fifo)
    queue = (src / "gc_corr_fifo.sv").read_text()
    queue = edit(queue, """      assert (!(push && !pop && count == 3'd4))
        else $error("gc_corr_fifo: push into a full queue");
      assert (!(pop && !ready))
        else $error("gc_corr_fifo: pop from an empty queue");
""", "", "correlator queue assertions")
    (out / "gc_corr_fifo.sv").write_text(queue)

    for name in ("gc_pkg.sv", "gc_clock_gate.sv", "gc_adapter_tap.sv", "gc_correlator.sv", "gc_corr_mac.sv",
                 "gc_peak_search.sv", "gc_cluster_select.sv", "gc_mem_arb.sv"):
        shutil.copy(src / name, out / name)
    (out / "cells.v").write_text(CELLS)
    (out / "clock.v").write_text(CLOCK)

    package = (src / "gc_pkg.sv").read_text()
    correlator = (src / "gc_correlator.sv").read_text()
    tap = (src / "gc_adapter_tap.sv").read_text()
    found = re.search(r"localparam int NUM_CLUSTERS = (\d+);", package)
    if not found:
        fail(2, "NUM_CLUSTERS not found in gc_pkg.sv")
    edit(correlator, "if (write_word == 5'd16) begin", "", "correlator words per cluster")
    sizes = budget(int(found.group(1)))

    patched = "adapter_in_start" in correlator
    names = {"adapter": states(adapter, "gc_adapter"), "correlator": states(correlator, "gc_correlator")}
    constants = "".join(f"  localparam int {key} = {value};\n" for key, value in sizes.items())
    for state_names in (names["adapter"], names["correlator"], states(tap, "gc_adapter_tap")):
        constants += "".join(f"  localparam int {name} = {index};\n" for index, name in enumerate(state_names))
    check = CHECK.replace("@CONSTANTS@", constants)
    check = check.replace("@IN_START_OUT@", "    .in_start     (adapter_in_start),\n" if patched else "")
    check = check.replace("@IN_START_IN@", "    .adapter_in_start (adapter_in_start),\n" if patched else "")
    check = check.replace("@INVARIANTS@", INVARIANTS if proof else "")
    found = re.search(r"logic \[11:0\] (\w+)_index; +// next regressor sample", adapter)
    if not found:
        fail(2, "the adapter's stream counters were not found")
    check = check.replace("@NEXT@", found.group(1))
    (out / "gc_handshake_check.sv").write_text(check)

    boxes = " ".join(f"--blackboxed-module {name}" for name in BLACKBOXES)
    cuts = "".join(f"select -assert-count 1 gc_handshake_check/w:u_corr.{name}\n"
                   f"cutpoint gc_handshake_check/w:u_corr.{name}\n" for name in CUTS)
    files = "\n".join(FILES + ("clock.v",))
    mode, depth, engine = ("prove", PROOF_DEPTH, "smtbmc yices") if proof else ("bmc", TRACE_DEPTH, "abc bmc3")
    (out / "handshake.sby").write_text(f"""[options]
mode {mode}
multiclock on
depth {depth}
timeout {TIME_LIMIT}

[engines]
{engine}

[script]
read_slang --top gc_handshake_check {boxes} {' '.join(FILES)}
read_verilog -formal clock.v
prep -top f_top
cutpoint -blackbox
{cuts}flatten
setundef -undriven -anyseq
opt_clean

[files]
{files}
""")
    return sizes, names, patched


def prove_start_busy(src, out, bad):
    """Prove a_start_busy on the full-size adapter; exit when it is not proved."""
    out.mkdir()
    adapter = (src / "gc_adapter.sv").read_text()
    if bad:
        adapter = edit(adapter, "busy <= state_next != ST_IDLE;",
                       "busy <= state_next != ST_IDLE && state_next != ST_START;", "bad busy")
    end = adapter.rindex("endmodule")
    (out / "gc_adapter.sv").write_text(adapter[:end] + START_BUSY + adapter[end:])

    # The FIFO's assertions hold only for a caller that reserves entries,
    # and the free inputs here do not.
    fifo = (src / "gc_adapter_fifo.sv").read_text()
    start = fifo.find("  // Callers reserve an entry")
    if start < 0:
        fail(2, "the adapter FIFO's assertions were not found")
    (out / "gc_adapter_fifo.sv").write_text(fifo[:start] + fifo[fifo.rindex("endmodule"):])

    for name in ("gc_pkg.sv", "gc_clock_gate.sv", "gc_adapter_tap.sv"):
        shutil.copy(src / name, out / name)
    (out / "cells.v").write_text(CELLS)
    files = "\n".join(START_BUSY_FILES)
    (out / "start_busy.sby").write_text(f"""[options]
mode prove
multiclock on
depth {START_BUSY_DEPTH}
timeout {TIME_LIMIT}

[engines]
smtbmc yices

[script]
read_slang --top gc_adapter {' '.join(START_BUSY_FILES)}
prep -top gc_adapter

[files]
{files}
""")

    begin = time.time()
    try:
        result = subprocess.run(["sby", "-f", "start_busy.sby"], cwd=out, capture_output=True, text=True,
                                timeout=TIME_LIMIT + 120)
    except subprocess.TimeoutExpired:
        fail(1, f"a_start_busy: sby did not end within {TIME_LIMIT + 120} s")
    except OSError as error:
        fail(2, f"sby did not start: {error}")
    (out / "sby.log").write_text(result.stdout + result.stderr)
    seconds = time.time() - begin
    done = [line for line in result.stdout.splitlines() if " DONE (" in line]
    status = re.search(r"DONE \((\w+)", done[-1]).group(1) if done else "NONE"
    if status == "PASS" and result.returncode == 0:
        print(f"eco2_handshake_proof: a_start_busy proved by k-induction on the full-size adapter "
              f"(depth {START_BUSY_DEPTH} steps, {seconds:.0f} s)")
        return
    if status in ("ERROR", "NONE"):
        fail(2, f"a_start_busy: sby ended with {status} (exit {result.returncode}); see {out / 'sby.log'}")
    failed = sorted(set(re.findall(r"Assert failed in gc_adapter: (\w+)", result.stdout)))
    cases = sorted(set(re.findall(r"returned (?:FAIL|UNKNOWN) for (\w+)", result.stdout)))
    fail(1, f"a_start_busy not proved: {status}, failed {', '.join(failed) or 'nothing'} "
            f"in {', '.join(cases) or 'no engine case'} ({seconds:.0f} s); see {out / 'sby.log'}")


def read_trace(path):
    codes = {}
    scope = []
    steps = []
    values = {}
    tokens = path.read_text().split()
    index = 0
    while tokens[index] != "$enddefinitions":
        token = tokens[index]
        if token == "$scope":
            scope.append(tokens[index + 2])
        elif token == "$upscope":
            scope.pop()
        elif token == "$var":
            codes.setdefault(tokens[index + 3], []).append(".".join(scope + [tokens[index + 4]]))
        index += 1
    stamp = None
    for token in tokens[index + 2:]:
        if token.startswith("#"):
            if stamp is not None and stamp % 10 == 0:
                steps.append(dict(values))
            stamp = int(token[1:])
        elif token.startswith("b"):
            pending = token[1:]
        elif token[0] in "01xz" and len(token) > 1:
            for name in codes.get(token[1:], []):
                values[name] = token[0]
        else:
            for name in codes.get(token, []):
                values[name] = pending
    if stamp is not None and stamp % 10 == 0:
        steps.append(dict(values))
    return steps


def trace_lines(path, names):
    signals = {
        "adapter": "f_top.u_check.u_adapter.state",
        "correlator": "f_top.u_check.u_corr.state",
        "placing": "f_top.u_check.placing",
        "busy": "f_top.u_check.adapter_busy",
        "pending_load": "f_top.u_check.u_adapter.pending_load",
        "pending_update": "f_top.u_check.u_adapter.pending_update",
        "start_wait": "f_top.u_check.start_wait",
        "acquire_wait": "f_top.u_check.acquire_wait",
    }
    steps = read_trace(path)
    missing = [name for name in signals.values() if name not in steps[-1]]
    if missing:
        fail(2, f"trace lacks {', '.join(missing)}")
    rows = []
    clock_was = "1"
    for step in steps:
        clock = step.get("f_top.clk", "0")
        if clock == "1" and clock_was == "0":
            row = {key: int(step[name], 2) for key, name in signals.items()}
            row["adapter"] = names["adapter"][row["adapter"]]
            row["correlator"] = names["correlator"][row["correlator"]]
            rows.append(row)
        clock_was = clock
    lines = [f"{'cycle':>5}  {'adapter':<13} {'correlator':<15} placing busy pending_load pending_update"
             f" start_wait acquire_wait"]
    shown = None
    for cycle, row in enumerate(rows, 1):
        key = (row["adapter"] if row["adapter"] in ("ST_IDLE", "ST_START") else "job", row["correlator"],
               row["placing"], row["busy"], row["pending_load"], row["pending_update"])
        if key != shown or cycle == len(rows):
            lines.append(f"{cycle:>5}  {row['adapter']:<13} {row['correlator']:<15} {row['placing']:>7} "
                         f"{row['busy']:>4} {row['pending_load']:>12} {row['pending_update']:>14} "
                         f"{row['start_wait']:>10} {row['acquire_wait']:>12}")
            shown = key
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--released", action="store_true", help="look for the hang in release 1.1")
    parser.add_argument("--bad-start", action="store_true", help="load busy low into ST_START, so a_start_busy fails")
    args = parser.parse_args()
    if args.released and args.bad_start:
        parser.error("--bad-start applies to the patched units only")
    if args.released:
        src = ROOT / "build/eco1/src/rtl"
        out = OUT / "released"
        missing = "run make eco1-src"
    else:
        src = ROOT / "build/eco2/src/rtl"
        out = OUT / "patched"
        missing = "run make eco2-src"
    if not src.is_dir():
        fail(2, f"{src} missing; {missing}")
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    sizes, names, patched = build(src, out, not args.released)
    if patched == args.released:
        fail(2, f"{src} holds the {'patched' if patched else 'released'} correlator")
    if patched:
        prove_start_busy(src, out / "start_busy", args.bad_start)
    print(f"eco2_handshake_proof: START_BOUND {sizes['START_BOUND']}, ACQUIRE_BOUND {sizes['ACQUIRE_BOUND']} "
          f"cycles, GRANT {GRANT}, LOAD_SLOT {LOAD_SLOT}, ADAPT_LEN {ADAPT_LEN}, "
          f"{sizes['TAP_WORDS']} tap words")

    begin = time.time()
    try:
        result = subprocess.run(["sby", "-f", "handshake.sby"], cwd=out, capture_output=True, text=True,
                                timeout=TIME_LIMIT + 120)
    except subprocess.TimeoutExpired:
        fail(2 if args.released else 1, f"sby did not end within {TIME_LIMIT + 120} s")
    except OSError as error:
        fail(2, f"sby did not start: {error}")
    (out / "sby.log").write_text(result.stdout + result.stderr)
    seconds = time.time() - begin
    done = [line for line in result.stdout.splitlines() if " DONE (" in line]
    status = re.search(r"DONE \((\w+)", done[-1]).group(1) if done else "NONE"
    failed = sorted(set(re.findall(r"failed assertion f_top\.u_check\.(\w+)", result.stdout)))

    if not args.released:
        if status == "PASS" and result.returncode == 0:
            print(f"eco2_handshake_proof: a_start_wait and a_acquire_wait proved by k-induction "
                  f"(depth {PROOF_DEPTH} steps, {seconds:.0f} s)")
            return
        if status in ("ERROR", "NONE"):
            fail(2, f"sby ended with {status} (exit {result.returncode}); see {out / 'sby.log'}")
        fail(1, f"not proved: {status}, failed {', '.join(failed) or 'nothing'} ({seconds:.0f} s); "
                f"see {out / 'sby.log'}")

    if status == "PASS" and result.returncode == 0:
        fail(0, f"no trace within {TRACE_DEPTH} steps ({seconds:.0f} s): the hang was not shown")
    vcd = out / "handshake/engine_0/trace.vcd"
    if status != "FAIL" or not failed or not vcd.is_file():
        fail(2, f"sby ended with {status} (exit {result.returncode}); see {out / 'sby.log'}")
    if not set(failed) <= {"a_start_wait", "a_acquire_wait"}:
        fail(2, f"unexpected failure of {', '.join(failed)}; see {out / 'sby.log'}")
    lines = trace_lines(vcd, names)
    print(f"TRACE FOUND: {', '.join(failed)} fails in cycle {len(lines) and lines[-1].split()[0]} "
          f"({seconds:.0f} s)")
    print("\n".join(lines))
    sys.exit(1)


if __name__ == "__main__":
    main()
