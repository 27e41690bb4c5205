Release 1.1: both levels from an empty build directory
=====================================================

Run 14 is the release run of release 1.1. A clean clone of commit
``2f07170`` ran ``make signoff SIGNOFF_FLAGS=--release`` from an empty build
directory with signoff 1.6d on 8 threads, on a machine that held no earlier
build. It built the chip of release 1.0.1 from the RTL, wrote and compared
its views and ran signoff and our own checks on it (level ``lilac_gc``); it
then applied change 1 with ``flow/eco1.tcl`` to that final database, wrote
and compared the ECO chip's views and ran signoff and our own checks on the
ECO chip (level ``lilac_gc_eco1``). It took 195 minutes (15:25 to 18:40),
while a second build of the same flow inputs and a CI run shared the
machine. The clone's checkout was unchanged afterwards. The picture beside
this record is the ECO chip drawn from its GDS by ``flow/layout_picture.py``;
the nets that the ECO routed again are those of runs/13_eco1.png, which the
second build drew again byte for byte.

Verdicts
--------

Released chip, ``lilac_gc``::

    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  slack        60 of 60 items passed, 201 s
    FAIL  routing      5 of 6 items passed, 833 s
            fail top_layer: 34 nets above Metal5: adc_clk on TopMetal2 at 98.000 1468.000 um, ... [open: tool: ...]
    PASS  drc          3 of 3 items passed, 1436 s
    PASS  lvs          27 of 27 items passed, 1463 s
    PASS  faults       5 of 5 items passed, 323 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL lilac_gc (not signed off): 30 passed; failed: routing; not applicable: lock, frozen, levels

ECO chip, ``lilac_gc_eco1``::

    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  bench        12 of 12 items passed, 19 s
    PASS  equiv        6 of 6 items passed, 117 s
    PASS  slack        60 of 60 items passed, 129 s
    PASS  frozen       7 of 7 items passed, 203 s
    PASS  gatesim      16 of 16 items passed, 481 s
    FAIL  routing      5 of 6 items passed, 725 s
            fail top_layer: 34 nets above Metal5: adc_clk on TopMetal2 at 98.000 1468.000 um, ... [open: tool: ...]
    PASS  lvs          27 of 27 items passed, 958 s
    PASS  drc          3 of 3 items passed, 1131 s
    PASS  mutants      2 of 2 items passed, 1168 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       4 of 4 items passed, 221 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL lilac_gc_eco1 (not signed off): 31 passed; failed: routing; not applicable: lock, levels

Each level failed only its ``top_layer`` item, the ``tool:`` row of
``tb/pending``: the check counts the 34 signal bond pads, which stand on
TopMetal2, as nets above Metal5, and a release run counts an open item as
failed. The rows were run again here as the rows ask, with the same result.
``make check-final`` and ``make eco1-check`` stand in and find no signal
wire above Metal5 on either chip. The lock group had nothing to compare in
the clone. ``make signoff`` exited 2 because each signoff verdict was FAIL;
every own check of both levels printed its pass.

The ECO
-------

From the ECO's log in the release run (as in run 13 but for the routing time)::

    ECO TAP_CLAMP_HIGH tap_state[4], TAP_CLAMP_LOW tap_state[9], TAP_APPLY_LOW tap_state[1]
    ECO ST_LEVEL state[13]
    ECO register_rdata[6] on u_core/u_regs/_0352_, inverted
    ECO flag to STATUS mux 538 um apart, 1 repeaters
    ECO new terms match the change at every address and flag value
    ECO 24 nets routed again
    ECO routing took 537 s, 0 violations
    ECO antenna violations on 0 nets

Ten spares were used: ``spare_2_4_2`` (``dfrbp_1``, the flag),
``spare_2_4_11`` (``o21ai_1``) and ``spare_2_4_10`` (``a21oi_1``) beside
the tap unit; ``spare_3_3_13`` (``buf_4``, the repeater); and of group
``spare_3_2`` the ``mux2_1`` of ``STATUS`` bit 6, two ``nor2_2``, two
``inv_4`` and an ``o21ai_1`` for the ``ID`` bits. The frozen group's
figures: 0 cells added, 0 removed, 0 moved, 0 resized, and 89 nets whose
wires changed (the 24 that the ECO routed again, and neighbours and clock
nets that the router moved by a few microns; the ECO's log lists 63 of
those). Base layers, placement, clock tree, ports, pins, pin order and
outline: 0 changes each.

The new paths on the flow's extraction (``make eco1-timing`` on the second
build, whose ECO database equals the release run's): setup at least
+3.489 ns at slow (``spare_3_2_5`` to ``resp_rdata[1]``), hold at least
+0.140 ns at fast (the flag's own set and clear gates). Worst slack of the
whole chip +0.084 ns setup and +0.053 ns hold, both as in release 1.0.1.

Own checks of the ECO chip
--------------------------

All ran in the same ``make signoff`` and passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scripts/check_floorplan.tcl`` with the used spares listed
     - 0 failed; spares 2.01% of the logic area and 111.4 um reach on the
       other 1,043, decap 73.18% and 30.8 um
   * - stricter antenna deck
     - 31 rules, 0 gates over a limit
   * - current density at 1.25 times the workload
     - 44.1% of the DC limit at worst (Metal1 rail)
   * - pad order against the interface
     - 64 pads, 0 faults
   * - scan shift, every chain
     - 4 chains of 1,486, 0 misses
   * - four-state reset
     - 0 of 6,176 flops unknown, no control output unknown
   * - clock report (new for the ECO chip)
     - register spread 0.146 ns at slow; SRAM lead 0.957 to 1.050 ns at
       slow and 0.403 to 0.463 ns at fast; targets met
   * - input timing at the pins (new for the ECO chip)
     - ``adc_data`` capture setup +4.556 ns, hold +29.943 ns; scan input
       setup +1.288 ns, hold +0.083 ns in ``shift``; ``spi_mosi`` setup
       +27.538 ns, hold +49.796 ns

The released chip's own checks gave the figures of run 12 again.

Two builds
----------

A second build of the same flow inputs in the main checkout ran beside the
release run. ``scripts/build_compare.py`` found all 49 results of the
released chip equal between the two, synthesis to views; the ECO chip's
database, DEF, netlists, chain list, spare list and rerouted-net list are
equal byte for byte, and its GDS apart from dates. The views that both
builds wrote for each level equal the committed ones, as the rebuilt groups
found.

Views of the ECO chip
---------------------

``make eco1-views-check`` (new after the release commit; the check of ``make
views-check`` on the ECO chip's views) ran on the second build: the LEF's
64 pin shapes equal the GDS, the pad list has 0 faults against the pin
order, the timing models match the full chip at slow, typical and fast
(68 port timings each, 0 failed, 14 explained differences), a model with
one arc 5% longer fails the compare as it must, and the written SDC of each
mode gives the same slacks as the mode's own at every corner (worst setup
+0.0845 ns at slow, hold +0.0499 ns at fast, in the views' own timing). The
views it wrote again equal the committed ones.

Mutants of the new logic
------------------------

``make eco1-mutants`` (commit ``d8c6f09``, run on the patched copy of the
main checkout) built 29 mutants of the new lines in Verilator and ran the
bench case ``clamp_flag`` on each: 28 were caught. The survivor,
``flag_set_first``, lets the set branch win over the clear branch. It is
equivalent: ``scripts/eco1_mutant_proof.py`` proves by k-induction that the
tap unit is out of its idle state only while the adapter is in
``ST_TAP_WAIT``, so that the clear (``ST_LEVEL``) and the set (a clamping
tap) are never due in one cycle. The proof fails when the tap unit may also
start in ``ST_LEVEL``. Signoff's own mutant draw passed, 30 of 30 and 19 of
20, with no mutant in the new lines.

Not done
--------

* Power at the slow and fast corners was not computed for the ECO chip;
  signoff's typical figure is 74.30 mW, as for release 1.0.1.
* No pattern generator was run, so there is no scan fault coverage; the
  clamp flag's cells are off the chains (integration notes, Scan).
