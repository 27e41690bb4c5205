Clock trim on the extracted chip
================================

This run is the second attempt at the implementation plan's clock targets
(Clock tree): register spread at most 0.25 ns at slow, SRAM clock pins 0.85
to 1.15 ns ahead of the register mean at slow and at least 0.35 ns at fast.
The first attempt (runs/10_clock_balance.rst) balanced the branches on
placement estimates only.

Reading the tree
----------------

Before changing the tree we compared the clock report's reading with
sign-off's on run 10's finished database. Timed in the session that had
extracted the wires, the report saw no wire delay on any clock net; with
sign-off's own SPEF the adapter's gate clock pin is at 1.485 ns, not
0.924 ns (runs/10_clock_balance.rst, Read again from SPEF). The report now
extracts in a session of its own, with sign-off's corner factors, and reads
the SPEF back, as the flow's repair stages always did. Read that way run 10
spreads its registers over 0.399 ns (2.390 to 2.789 ns) and its SRAM pins
lead by 0.889 to 1.117 ns at slow and 0.394 to 0.483 ns at fast, so only the
spread missed.

Trim stage, tried on run 10's routed database
---------------------------------------------

Each version ran on a copy of run 10's ``route_repair`` database (not
committed), and the clock report read its result (SPEF, slow):

.. list-table::
   :header-rows: 1

   * - version
     - registers after (ns)
     - SRAM lead after (ns)
     - fault, and the change that followed
   * - one round; a branch's step from its own chain; new cells at the
       chain's last cell
     - 2.518 to 3.057 (0.539)
     - 0.882 to 1.003
     - the ungated root's one chain cell drives the tree's root buffer and
       gave a step of 0.287 ns, where a second cell added 0.110 ns; the
       placer put new cells up to 108 um from the pin they drive, and such
       branches rose 0.2 to 0.3 ns for one cell. The step is now the
       median delay of a chain cell that drives another one, and new cells
       go at the pin they drive. The ungated tree kept its own 0.22 ns: 47
       of its registers hang on level-7 buffers, one level up
   * - two rounds; step 0.1155 ns; early registers get cells of their own
     - 2.589 to 2.736 (0.147)
     - 0.959 to 1.044 (fast 0.404 to 0.461)
     - targets met

The second version's first round, from the stage's log::

    TRIM sg13g2_buf_2: 545 cells inside chains, median delay 0.1155 ns
    TRIM measured: registers 2.392 to 2.788 ns (spread 0.396), SRAM pins lead their mean by 0.881 to 1.119 ns
    TRIM early clkbuf_7_114_0_clk_core_in_regs                             3 registers at 2.420, branch mean 2.569, +1 at the clock pins
    ... (39 such lines: 38 level-7 buffers of the ungated tree, one of the MAC gate's tree)
    TRIM with the leaf chains: registers 2.492 to 2.788 ns (spread 0.296); target 2.670 gives 2.607 to 2.744 (spread 0.137) with 27 cells changed
    TRIM register mean 2.671 ns; SRAM pins planned to lead it by 0.956 to 1.047 ns
    TRIM 81 delay cells added, 14 taken out, on 91 branches
    TRIM 159 nets routed again
    ROUTE 0 violations after the trim

and its second round::

    TRIM measured: registers 2.607 to 2.768 ns (spread 0.161), SRAM pins lead their mean by 0.913 to 1.044 ns
    TRIM with the leaf chains: registers 2.607 to 2.768 ns (spread 0.161); target 2.669 gives 2.607 to 2.736 (spread 0.129) with 3 cells changed
    TRIM 0 delay cells added, 7 taken out, on 7 branches
    ROUTE 0 violations after the trim

The clock report on the result::

    clk_core registers             6110   2.589   2.669   2.736   0.147
      behind a clock gate          3931   2.589   2.664   2.731   0.142
      ungated                      2179   2.623   2.679   2.736   0.113
    clk_core SRAM clock pins         16   1.626   1.673   1.710   0.085
    SRAM clock pins lead the register mean by 0.959 to 1.044 ns
    targets met

The eco stage on that database started from setup +0.09 ns and hold
+0.02 ns (extracted) and added 22 hold buffers, with no setup repair. Each
trim round takes about 8 minutes, most of it the router's first passes.

The chip
--------

The chip was first built from an empty build directory in a clean clone,
with 8 threads (the twin build below). ``make finish`` started at commit ``685d504`` and stopped at the
first trim stage, because ``flow/stage.sh`` runs ``flow/STAGE.tcl`` and the
stages ``clock_trim_1`` and ``clock_trim_2`` had no script of that name.
Commit ``1faa6e8`` adds the two one-line scripts; it changes no input of an
earlier stage, so ``make finish`` went on from ``route_repair``. The stages
took 104 minutes in all (detailed routing 30, the two trims 18, the eco
round 11, antenna repair 17). A second clean clone of ``1faa6e8`` (the release
build) built the chip again from an empty build directory for the release run (Sign-off
below); its trim stages printed the same lines but one (the second round
measured registers up to 2.769 ns, against 2.768 ns).

Through ``route_repair`` the chip is run 10's: the same lines in that
stage's log (setup +0.01 ns and hold +0.04 ns before its repair). The clock
tree stage again placed 666 delay cells (registers 2.67 to 2.96 ns
estimated). The trim stages then printed the lines of the trial above,
figure for figure, and the eco round read::

    worst slack max 0.09
    worst slack min 0.02
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 22 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 22 hold buffers.
    ROUTE 0 violations after the repair

The clock report on the finished database (``make clock-report
REPORT_STAGE=finish``), at slow::

    group                         sinks     min    mean     max  spread
    clk_core registers             6110   2.589   2.667   2.736   0.146
      behind a clock gate          3931   2.589   2.661   2.731   0.142
      ungated                      2179   2.623   2.678   2.736   0.113
      13 buffers, gated              24   2.621   2.630   2.639   0.019
      14 buffers, gated            2169   2.610   2.662   2.728   0.118
      15 buffers, gated            1338   2.589   2.654   2.731   0.142
      16 buffers, gated             400   2.620   2.684   2.726   0.107
      18 buffers                   2179   2.623   2.678   2.736   0.113
    macro                          A_CLK BIST_CLK    read  launch clk-read
    u_acc_a                        1.677   1.676   2.684   2.686  -1.007
    u_hist                         1.617   1.665   2.692   2.712  -1.076
    u_taps                         1.710   1.711   2.683   2.691  -0.973
    clk_core SRAM clock pins         16   1.617   1.668   1.711   0.094
    SRAM clock pins lead the register mean by 0.957 to 1.051 ns
    targets met

and at fast::

    clk_core registers             6110   1.079   1.129   1.176   0.097
    clk_core SRAM clock pins         16   0.666   0.700   0.726   0.060
    SRAM clock pins lead the register mean by 0.403 to 0.463 ns
    targets met

.. list-table::
   :header-rows: 1

   * - figure (extracted, read from SPEF)
     - target
     - run 10
     - this run
   * - register spread at slow
     - at most 0.25 ns
     - 0.399 ns, missed
     - 0.146 ns
   * - register mean at slow
     -
     - 2.608 ns
     - 2.667 ns
   * - SRAM lead at slow
     - 0.85 to 1.15 ns
     - 0.889 to 1.117 ns
     - 0.957 to 1.051 ns
   * - SRAM lead at fast
     - at least 0.35 ns
     - 0.394 to 0.483 ns
     - 0.403 to 0.463 ns
   * - register spread at fast
     -
     - 0.137 ns
     - 0.097 ns

Both targets are met, on the second of the two attempts that the plan
allows, and the ``clock_report`` row left ``tb/pending`` (commit
``d4f5077``).

Sign-off
--------

Four ``make signoff`` runs were started on the two builds, besides a
duplicate described below.

**Twin build, --release --record.** The twin build's clone, moved to
``2eeba78``, first ran ``make signoff
SIGNOFF_FLAGS="--release --record"``. Signoff refused the pair at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

and the target's own checks went on until we stopped them.

**Twin build, --record.** The same clone then ran ``make signoff
SIGNOFF_FLAGS=--record`` at ``2eeba78``. It ended (signoff's lines; the drc group took
4,644 s beside the release build's run)::

    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  slack        60 of 60 items passed, 181 s
    OPEN  routing      5 of 6 items passed, 1134 s
    PASS  gatesim      14 of 14 items passed, 1158 s
    PASS  lvs          27 of 27 items passed, 1418 s
    PASS  power        4 of 4 items passed, 1595 s
    PASS  ir           2 of 2 items passed, 1806 s
    PASS  drc          3 of 3 items passed, 4644 s
    PASS  faults       1 of 1 items passed, 5 s
            note: 4 faults are planted only at a release
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN lilac_gc (not signed off): 29 passed; open: routing; not applicable: lock, frozen, levels, record

and the target's own checks all passed (stricter antenna deck 0 gates over
a limit, current density 44.1% at 1.25 times, decap 73.18% and 30.8 um,
spares 2.03% and 111.4 um, scan chains 4 of 1,486 with 0 misses, 0 of
6,176 flops unknown after reset, clock targets met at both corners). Its
``runs/signoff.csv`` is committed as the record: setup +0.084 ns, hold
+0.053 ns, 74.30 mW, 964,397 um2 of cells, all within 0.4% of run 10's.

**Release build, first release run.** A second clean clone built
``1faa6e8`` from an empty build directory (the release build) and ran
``make signoff SIGNOFF_FLAGS=--release`` at ``d4f5077``. A start script of
the refused pair above, which we believed stopped, ran ``make signoff`` with
both flags in the same checkout at the same time: signoff refused it, but
its views and own checks ran beside the release run's. The release run
failed the rebuilt group::

    FAIL  rebuilt      4 of 6 items passed, 0 s
            fail views/lilac_gc_slow.lib: 14 entries differ from build/lilac_gc/views/lilac_gc_slow.lib: lilac_gc/bus/adc_data[9]/timing/fall_constraint/values (-0.08611 against -0.08404), ... and 9 more
            fail views/lilac_gc_pads.tsv: differs from build/lilac_gc/views/lilac_gc_pads.tsv

The pad lists differ in the instance names of the south IOVSS pads at
three slots (``u_pad_south_iovss_6`` against ``_3`` at 820 um, and so on).
The two builds' databases are equal through synthesis and differ from the
floorplan on: ``flow/floorplan.tcl`` picked each supply pad from
``lsort -dictionary`` of the instance handles, which sorts their memory
addresses. Three floorplan runs of the old script on one synthesized
database here gave one result, equal to the twin build's; the release
build's differs. Their detailed placements are equal but for those pads,
and from detailed routing on the wires differ (the second trim round read
2.768 ns against 2.769 ns), which gives the 2 ps. We did not find out
whether the routing follows the pads' names or differs by itself between
two runs; only a second build of the fixed flow can tell. The fix (commit ``1fa84bd``)
sorts the names; three runs of the fixed stage gave one database. It came
after the release, so the released chip keeps the old floorplan.

Until we stopped it, that run had passed design, size, structure, bench,
placement, antenna, equiv, crossings, coverage, grid, parasitics,
electrical, slack (60 of 60), corners, macros, clocks, constrained,
exceptions, sdc, gatesim, power and ir, and failed routing on the
``top_layer`` row, which a release run counts as failed. The drc, lvs,
rtl, mutants, faults, levels and record groups had not ended.

**Release build, release run.** We made the views again alone (``make
views``) in the release build's clone, committed them (``d0ec058``) and ran
``make signoff SIGNOFF_FLAGS=--release`` there. It
ended (signoff's lines)::

    N/A   frozen       the configuration freezes nothing
    N/A   lock         (the clone has no locked copy beside it, so nothing was compared)
    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  slack        60 of 60 items passed, 224 s
    PASS  gatesim      14 of 14 items passed, 634 s
    PASS  power        4 of 4 items passed, 1042 s
    FAIL  routing      5 of 6 items passed, 1069 s
            fail top_layer: 34 nets above Metal5: adc_clk on TopMetal2 at 98.000 1468.000 um, ... [open: tool: the check counts the 34 signal ports as nets above Metal5, ...]
    PASS  ir           2 of 2 items passed, 1301 s
    PASS  lvs          27 of 27 items passed, 1351 s
    PASS  mutants      2 of 2 items passed, 1559 s
    PASS  rtl          7 of 7 items passed, 1588 s
    PASS  drc          3 of 3 items passed, 1881 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       5 of 5 items passed, 377 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL lilac_gc (not signed off): 30 passed; failed: routing; not applicable: lock, frozen, levels

Thirty groups passed. The four faults that need the finished chip
(``scan_chain_short``, ``bist_done_without_reset``, ``spare_input_cut``,
``antenna_plate``) ran in a release run for the first time and each made
its check fail as planned. The record group compared the main figures with
run 10's record, within 2%. A release run counts the open ``top_layer``
row as failed, hence SIGNOFF FAIL where the record run gave SIGNOFF OPEN.
Main figures: setup +0.0845 ns at slow and hold +0.0534 ns at fast
(every mode), power 74.30 mW at typical, IR drop 0.54% (6.50 mV), cell area
964,370 um2, 65,525 placed cells, wire 2.889 m. The target's own checks all passed; it
exited non-zero only for signoff's verdict::

    31 rules, 0 gates over a limit                      (stricter antenna deck)
    Metal1      1.0 mA/um      35.2%     44.1%  ...     (current density at 1.25 times)
    build/lilac_gc/final/lilac_gc.odb: 0 failed          (check-final)
    build/lilac_gc/views/lilac_gc_pads.tsv: 64 pads against the pin order, 0 faults
    lengths 1486 1486 1486 1486, 5944 scan flops, 0 faults; 0 tail and 0 load misses on each chain
    flops unknown: 0 of 6176 at the end of the reset, 0 at the end of the run (reported only)
    CLOCK clk_core registers             6110   2.592   2.669   2.738   0.147
    CLOCK SRAM clock pins lead the register mean by 0.957 to 1.051 ns
    CLOCK targets met
    CLOCK SRAM clock pins lead the register mean by 0.403 to 0.463 ns   (fast)
    CLOCK targets met

The release build's register spread is 0.147 ns (0.146 ns on the twin).

``scripts/power_corner.tcl`` on the release build: 74.29 mW at typical
(0.01% under signoff's), 59.33 mW at slow, 92.28 mW at fast.

The layout picture of the release build is ``11_clock_trim.png`` beside
this record.
