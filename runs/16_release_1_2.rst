Release 1.2: three levels from an empty build directory
=======================================================

Run 16 is the release run of release 1.2. A clean clone of commit
``595e1cc`` ran ``make signoff SIGNOFF_FLAGS=--release`` from an empty
build directory with signoff 1.6d on 8 threads. It built the chip of
release 1.0.1 from the RTL and signed it off with our own checks (level
``lilac_gc``, 01:05 to 03:10), applied change 1 to its final database and
signed off the chip of release 1.1 (``lilac_gc_eco1``, to 04:05), then
applied change 2 to that database and signed off the chip of release 1.2
(``lilac_gc_eco2``, to 05:09). It took 243 minutes, beside a CI run and
our fault grading on four threads. The clone's checkout was unchanged
afterwards. The picture beside this record is the chip of release 1.2,
drawn from its GDS by ``flow/layout_picture.py``. The nets that change 2
routed again are shown in runs/15_eco2.png, whose database the release
run's equals.

Verdicts
--------

Released chip, ``lilac_gc``::

    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  bench        11 of 11 items passed, 27 s
    PASS  slack        60 of 60 items passed, 166 s
    PASS  gatesim      14 of 14 items passed, 493 s
    FAIL  routing      5 of 6 items passed, 715 s
            fail top_layer: 34 nets above Metal5: adc_clk on TopMetal2 at 98.000 1468.000 um, ... [open: tool: ...]
    PASS  lvs          27 of 27 items passed, 1204 s
    PASS  drc          3 of 3 items passed, 1395 s
    PASS  faults       5 of 5 items passed, 238 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL lilac_gc (not signed off): 30 passed; failed: routing; not applicable: lock, frozen, levels

Chip of release 1.1, ``lilac_gc_eco1``::

    PASS  bench        12 of 12 items passed, 28 s
    PASS  equiv        6 of 6 items passed, 130 s
    PASS  frozen       7 of 7 items passed, 208 s
    FAIL  routing      5 of 6 items passed, 740 s
    PASS  gatesim      16 of 16 items passed, 1010 s
    PASS  lvs          27 of 27 items passed, 1347 s
    PASS  drc          3 of 3 items passed, 1389 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF FAIL lilac_gc_eco1 (not signed off): 31 passed; failed: routing; not applicable: lock, levels

Chip of release 1.2, ``lilac_gc_eco2``::

    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  bench        14 of 14 items passed, 30 s
    PASS  slack        60 of 60 items passed, 139 s
    PASS  equiv        6 of 6 items passed, 156 s
    PASS  frozen       7 of 7 items passed, 237 s
    PASS  coverage     3 of 3 items passed, 569 s
    FAIL  routing      5 of 6 items passed, 806 s
            fail top_layer: 34 nets above Metal5: adc_clk on TopMetal2 at 98.000 1468.000 um, ... [open: tool: ...]
    PASS  gatesim      20 of 20 items passed, 933 s
    PASS  mutants      2 of 2 items passed, 1290 s
    PASS  drc          3 of 3 items passed, 1530 s
    PASS  lvs          27 of 27 items passed, 1566 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       4 of 4 items passed, 250 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL lilac_gc_eco2 (not signed off): 31 passed; failed: routing; not applicable: lock, levels

Each level failed only its ``top_layer`` item, the ``tool:`` row of
``tb/pending``. The check counts the 34 signal bond pads, which stand on
TopMetal2, as nets above Metal5, and a release run counts an open item as
failed. The rows were run again here with the same result. ``make
check-final`` on each chip stands in and finds no signal wire above
Metal5. The lock group had nothing to compare in the clone; in the main
checkout ``signoff lock`` passed, 0 of 69 locked files missing or changed.
``make signoff`` exited 2 because each verdict was FAIL. Every own check of
the three levels printed its pass.

Change 2 in the release run
---------------------------

From the ECO's log, as in run 15 but for the routing time::

    ECO ST_START state[5], ST_IDLE state[9]
    ECO busy on u_core/adapter_busy, 1 loads in the correlator
    ECO ID bit 0 back on u_core/u_regs/_0639_
    ECO ST_START to the acquire term 825 um apart, 1 repeaters
    ECO new terms match the change
    ECO 11 nets routed again
    ECO routing took 596 s, 0 violations
    ECO freed spare_3_2_11 and spare_3_2_7, nets eco1_rdata0 eco1_rdata0_n removed
    ECO 56 other nets rerouted by the router, listed in build/eco2/final/eco2_rerouted.txt
    ECO antenna violations on 0 nets

The frozen group counted 0 cells added, removed, moved or resized and 70
nets with changed wires; base layers, placement, clock tree, ports, pins,
pin order and outline had 0 changes each. The new paths, from the timing
step of ``make signoff-eco2``::

    ECO_TIMING func slow spare_5_5_8 (sg13g2_inv_4) spare_5_5_8/Y: max 3.575 ns to u_core/u_correlator/taps_wdata[8]$_DFFE_PN0P_/D, ...
    ECO_TIMING func fast spare_5_5_6 (sg13g2_nor2_2) spare_5_5_6/Y: ... min 0.572 ns to u_core/u_correlator/...

The whole chip keeps +0.084 ns of setup at slow and +0.053 ns of hold at
fast. The hang's trace and failing case on release 1.1 are in run 15; the
release run does not repeat them, and ``make ci`` runs both on every
commit.

Own checks of the chip of release 1.2
-------------------------------------

All ran in the same ``make signoff`` and passed, with the figures of run 15:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scripts/check_floorplan.tcl`` with the spares of both changes listed
     - 0 failed; 13 used spares listed; spares 2.01% of the logic area and
       111.4 um reach on the other 1,040; decap 73.18% and 30.8 um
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
   * - clock report
     - register spread 0.146 ns at slow; SRAM lead 0.957 to 1.050 ns at
       slow and 0.403 to 0.463 ns at fast
   * - input timing at the pins
     - ``adc_data`` capture setup +4.556 ns, hold +29.943 ns; scan input
       setup +1.288 ns, hold +0.083 ns in ``shift``; ``spi_mosi`` setup
       +27.538 ns, hold +49.796 ns
   * - peak power at three corners
     - 59.33 mW at slow, 74.29 mW at typical, 92.28 mW at fast

The released chip and the chip of release 1.1 gave the figures of run 14
again in their own checks.

Two builds
----------

The build of the main checkout (flow inputs of the same commit, its
released chip from the second build of run 14 and both ECOs made again in
run 15) is the second build. ``scripts/build_compare.py`` found all 51
results of the released chip equal, synthesis to views; the two more than
in run 14 are the finished chip's SPEF at slow and fast, which the clock
report writes. For each ECO chip the final database, DEF, netlists, chain
list, spare and rerouted-net lists, reports, SPEF and views are equal byte
for byte or apart from dates (the GDS and SPEF headers), 26 files for
change 1 and 31 for change 2.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 14)
     - release 1.2 (this run)
   * - levels failed only on ``top_layer``
     - 2 of 2
     - 3 of 3
   * - setup, hold (ns)
     - +0.084, +0.053
     - +0.084, +0.053
   * - new paths, setup at slow and hold at fast (ns)
     - +3.489, +0.140
     - +3.575, +0.572
   * - nets routed by the ECO
     - 24
     - 11
   * - bench and gate simulation items
     - 12, 16
     - 14, 20
   * - coverage, lines and branches
     - 98.7%, 97.3%
     - 98.9%, 97.7%
   * - power at typical (mW)
     - 74.30
     - 74.30
   * - release run (minutes)
     - 195, two levels
     - 243, three levels

Not done
--------

* The routing ``top_layer`` items stay open on all three levels, so no
  level is signed off.
* The handshake proof covers a shrunk adapter and assumes memory grants
  within two cycles (run 15).
* Scan fault grading (runs/scan_faults.rst) ran after the release commit on
  the main checkout's netlist of 1.2, which equals the release run's; the
  release run itself grades no faults.
