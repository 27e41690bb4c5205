Release 2.0: four levels from an empty build directory
======================================================

Run 21 is the release run of release 2.0. A clean clone of commit
``9c30b6f`` ran ``make signoff SIGNOFF_FLAGS=--release`` from an empty
build directory with signoff 1.6d, on a machine laid anew since run 20 (the
builds of runs 16 to 20 were not on it). Die B's chain (level
``lilac_gc_b``, 6 threads) built die B from change 2's synthesis, signed it
off and ran its own checks, from 19:22 to 22:18. Beside it, die A's chain (8
threads) built the chip of release 1.0.1 from the RTL and signed it off
(``lilac_gc``, to about 21:35), applied change 1 (``lilac_gc_eco1``, to
22:45) and change 2 (``lilac_gc_eco2``, to 23:51), each with its own
checks. It took 270 minutes in all, beside a build of release 1.2's
commit for the comparison below (at the lowest priority, from 19:23 to
23:10). The clone's checkout was unchanged afterwards. The picture beside
this record is die B's finished chip, drawn from its GDS by
``flow/layout_picture.py``; it equals run 20's byte for byte.

Verdicts
--------

Die B, ``lilac_gc_b``::

    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  bench        14 of 14 items passed, 53 s
    PASS  equiv        6 of 6 items passed, 79 s
    PASS  antenna      1 of 1 items passed, 122 s
    PASS  electrical   28 of 28 items passed, 205 s
    PASS  slack        60 of 60 items passed, 208 s
    FAIL  routing      5 of 6 items passed, 685 s
            fail top_layer: 34 nets above Metal5: adc_clk on TopMetal2 at 98.000 1369.000 um, ... [open: tool: ...]
    PASS  lvs          27 of 27 items passed, 1148 s
    PASS  gatesim      20 of 20 items passed, 1328 s
    PASS  ir           2 of 2 items passed, 1385 s
    PASS  drc          3 of 3 items passed, 1411 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       4 of 4 items passed, 287 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL lilac_gc_b (not signed off): 30 passed; failed: routing; not applicable: lock, frozen, levels

(groups shortened to those that decide the release; the other 16 passed.)

Released chip, ``lilac_gc``, chip of release 1.1, ``lilac_gc_eco1``, and
chip of release 1.2, ``lilac_gc_eco2``::

    FAIL  routing      5 of 6 items passed, 736 s     (lilac_gc)
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL lilac_gc (not signed off): 30 passed; failed: routing; not applicable: lock, frozen, levels
    FAIL  routing      5 of 6 items passed, 908 s     (lilac_gc_eco1)
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL lilac_gc_eco1 (not signed off): 31 passed; failed: routing; not applicable: lock, levels
    FAIL  routing      5 of 6 items passed, 754 s     (lilac_gc_eco2)
    PASS  frozen       7 of 7 items passed, 212 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL lilac_gc_eco2 (not signed off): 31 passed; failed: routing; not applicable: lock, levels

Each level failed only its ``top_layer`` item, the ``tool:`` row of
``tb/pending``. The check counts the 34 signal bond pads, which stand on
TopMetal2, as nets above Metal5, and a release run counts an open item as
failed. The rows were run again here with the same result. The
floorplan check on each chip stands in and finds no signal wire above
Metal5. Each level's record group compared its figures with
``runs/signoff.csv`` within signoff's tolerances: die A's levels with
release 1.2's run, die B with run 20. The lock group had nothing to compare
in the clone; in the main checkout ``signoff lock`` passed (0 of 72 locked files missing or changed, 0 pending rows off the locked list). ``make
signoff`` exited 2 because each verdict was FAIL.

Die B's figures are run 20's: setup +0.605 ns at slow, hold +0.058 ns at
fast, die 5,040,025 um2 against 5,050,000, cells 971,629 um2, wire 3.04 m,
IR drop 0.57% (6.79 mV), 71.4 mW at typical, 0 router violations. Its
closure stage did as in run 20 (one delay cell for shift hold, 10 drivers
resized in one round, 27 nets routed again, no antenna violation), and
its views equal ``views/die_b`` byte for byte. Die A's figures are release
1.2's: setup +0.084 ns and hold +0.053 ns on the released chip, IR drop
0.54%, 74.3 mW at typical.

Own checks
----------

Every own check of the four levels printed its pass; the make targets of
the four levels failed only on their signoff verdicts. Die B's, with the
figures of run 20:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scripts/check_floorplan.tcl``
     - 0 failed; starting utilization 0.648 against 0.65, square core
       1,532.64 x 1,534.68 um, pads on their sides, macros facing the logic,
       top signal layer Metal5; decap 27.51% and 32.1 um; spares 2.01% and
       100.1 um on the 171 um grid, 1,053 spare cells with 0 faults; chains
       1,486 / 1,486 / 1,486 / 1,487
   * - stricter antenna deck
     - 31 rules, 0 gates over a limit
   * - current density at 1.25 times the workload
     - 49.8% of the DC limit at worst (Metal1 rail)
   * - pad order against the interface
     - 64 pads, 0 faults
   * - scan shift, every chain
     - 4 chains, 0 tail and 0 load misses, the clamp flag on chain 0
   * - four-state reset
     - 0 of 6,177 flops unknown, no control output unknown
   * - clock report
     - register spread 0.181 ns at slow; SRAM lead 0.958 to 1.050 ns at
       slow and 0.414 to 0.461 ns at fast; targets met
   * - input timing at the pins
     - tightest setup +1.186 ns (ADC scan input), ``adc_data`` capture
       hold +29.879 ns, scan input hold +0.143 ns in ``shift``, ``spi_mosi``
       hold +49.779 ns
   * - peak power at three corners
     - 57.09 mW at slow, 71.39 mW at typical, 88.54 mW at fast
   * - stuck-at grading of die B's final netlist
     - 98.21% of the capture class, cross-check against Icarus 24 of 24
       faults and 0 of 6,364,613 predictions apart

Die A's three chips gave release 1.2's figures again in their own checks
(runs/16_release_1_2.rst): floorplan check 0 failed with spares 2.03% and
111.4 um on the released chip, stricter deck 0 gates, current density
44.1%, pads 64 with 0 faults, 4 chains of 1,486 with 0 misses, clock
spread and SRAM lead as run 16, input timing +1.288 ns setup and +0.083 ns
hold on the scan input.

Two builds
----------

Run 16's databases were on the earlier machine. For the comparison
of finding E1 (Lilac-GC design review, Review of die B), a clean clone of
release 1.2's commit ``595e1cc`` ran ``make views eco1-views eco2-views``
from an empty build directory beside the release run, at the lowest
priority and the same thread count, and then the targets whose files the
release run's own checks leave in the build (``make clock-report
eco1-clock eco2-clock eco1-synth eco2-synth eco2-timing``).
``scripts/build_compare.py`` against it::

    build_compare.py <run 21>/lilac_gc <1.2 build>/lilac_gc
    PASS: 51 results equal
    build_compare.py --eco <run 21> <1.2 build>
    PASS: 59 results equal

The 51 are the released chip's databases of every stage, its synthesized
netlist, the SPEF of the stages that write them, its final folder and its
views. The 59 are, for each ECO chip, its synthesized netlist and every file
of its final and views folders (28 for change 1, 31 for change 2), the GDS
compared apart from its dates. The first comparison of change 2 differed in
three files, the timing reports and SPEF that ``make signoff-eco2`` writes
into the final folder after the clock report; with ``make eco2-timing`` run
on the 1.2 build they were equal. The ``--eco`` mode is new in this run. On
a copy of run 21's ECO files with one number changed in
``eco2/views/lilac_gc_fast.lib``, made while change 2's sign-off was still
running (so before those three files, hence 55 results), it fails::

    eco2           eco2/views/lilac_gc_fast.lib             DIFFERS 8 lines differ, first: -  nom_temperature                : -40.0; | +  nom_temperature                : -40.9; | ...
    FAIL: first stage that differs is eco2, 1 of 55 results differ

The views of both builds equal ``views/``, ``views/eco1`` and
``views/eco2``, against which run 16's rebuilt group passed, and die B's
views equal ``views/die_b`` from run 20.

Die B was built a second time from the same commit in the main checkout's
empty build folder (``make b-views``, 6 threads, lowest priority, 22:20 to
00:39), and ``make b-clock`` wrote the finished chip's SPEF there as the
release run's own checks do. The new ``--die-b`` mode, which takes die B's
stages from its make file, the closure stage among them::

    build_compare.py --die-b <run 21>/lilac_gc_b build/lilac_gc_b
    PASS: 54 results equal

On a copy of the second build with one ``sg13g2_buf_2`` of the final
netlist made an ``sg13g2_buf_4`` it fails::

    final          final/lilac_gc.v                         DIFFERS 2 lines differ, first: - sg13g2_buf_2 clkdly_0_100_0 (.A(clknet_leaf_8_clk_core_in), | + sg13g2_buf_4 clkdly_0_100_0 (.A(clknet_leaf_8_clk_core_in),
    FAIL: first stage that differs is final, 1 of 54 results differ


Not done
--------

* The routing ``top_layer`` items stay open on all four levels, so no level
  is signed off.
* Die A's comparison is with a build of release 1.2's commit on this
  machine, not with run 16's own files, which were on the earlier machine.
  That build and run 16 share ``views/``, ``views/eco1`` and
  ``views/eco2``: signoff's rebuilt group found the release run's views
  equal to them.
