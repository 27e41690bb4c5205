Lilac-GC release 1.2
====================

Release 1.2 is the chip of release 1.1 with change 2, a second metal-only
ECO made on its final database. The release commit is ``595e1cc``: ``make
signoff`` there builds the released chip from its RTL, applies change 1 and
then change 2, and signs off all three levels. The chip is not signed off,
because only a ``signoff`` run that ends in SIGNOFF PASS signs a chip off.

What changed since 1.1
----------------------

* The hang between the adapter and the correlator is fixed. In releases
  1.0 to 1.1 a tap load or update that starts on the edge on which a
  cluster placement begins stops both until a datapath reset. The
  correlator now also takes an adapter that waits in ``ST_START``, so the
  placement goes first and the load or update follows on the new positions
  (Lilac-GC specification, Handshake with the adapter). The failing case
  is a ``LOAD_TAPS`` write whose request lands in the last cycle of the
  correlator's DECIDE. It starts the adapter on the edge on which the
  placement begins, and each then waits for the other. On 1.0 to 1.1 the
  host avoids the hang by the workaround in the Lilac-GC interface (Errata
  of releases 1.0 and 1.1).
* ``ID`` reads 0x4C470003. The clamp flag of 1.1 is kept.
* Layout: ``flow/eco2.tcl`` finds the logic in 1.1's final database by
  query and shares change 1's netlist queries and spare procedures
  (``flow/eco_netlist.tcl``). Three spare cells that were already placed
  hold the new term
  (``spare_5_5_8``, ``spare_5_5_6`` and the repeater ``spare_4_4_13``), and
  11 nets were routed again. Change 1's two ``ID`` bit-0 spares went back to
  their tie net. No cell was added, removed, moved or resized; base layers,
  placement, clock tree, pins and outline are those of 1.1 (signoff's
  frozen group, 7 of 7).
* Views: ``views/eco2`` holds the chip's abstract LEF, Liberty at three
  corners, pad list and scan chain order.
* The locked RTL, bench and cases and release 1.1's patches are unchanged.
  The change is the pair of patches in ``eco/change2``, which ``make
  eco2-src`` applies to change 1's copy, so that release 1.1 still builds
  as released. They bring the new bench cases ``handshake`` and
  ``handshake_rescan`` and the ``ID`` reads.

How it was checked
------------------

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of ``595e1cc``
from an empty build directory, signoff 1.6d, 8 threads, 243 minutes beside
a CI run and our fault grading (runs/16_release_1_2.rst)::

    SIGNOFF FAIL lilac_gc (not signed off): 30 passed; failed: routing; not applicable: lock, frozen, levels
    SIGNOFF FAIL lilac_gc_eco1 (not signed off): 31 passed; failed: routing; not applicable: lock, levels
    SIGNOFF FAIL lilac_gc_eco2 (not signed off): 31 passed; failed: routing; not applicable: lock, levels

Each level failed only its routing group's ``top_layer`` item, the ``tool:``
row of ``tb/pending``: the check counts the 34 signal bond pads on TopMetal2
as nets above Metal5. The rows were run again in this run, with the same
result. ``make check-final``, ``make eco1-check`` and ``make eco2-check``
stand in and find no signal wire above Metal5. Every own check of the three
chips passed, and the chips of 1.0.1 and 1.1 gave the figures of run 14
again in their own checks.

Before the fix, the hang was shown on the RTL of 1.1 (run 15). ``make
eco2-proof`` gives a trace in which the adapter's bound of 60 cycles in
``ST_START`` breaks in cycle 191, and ``make eco2-released-case`` runs the
bench case ``handshake``, which hangs with ``STATUS`` at 0x17. On 1.2 the
proof passes by k-induction and both new cases pass. ``make ci`` runs both
on every commit.

.. list-table::
   :header-rows: 1

   * - target
     - release 1.2, run 16
   * - the hang
     - ``handshake`` and ``handshake_rescan`` pass on RTL and in gate
       simulation of the netlist and hang on the RTL of 1.1; the proof of
       both bounded waits passes by k-induction and gives a trace on 1.1
   * - metal-only change
     - 0 cells added, removed, moved or resized; 0 changes in base layers,
       placement, clock tree, ports, pins, pin order and outline; 11 nets
       routed by the ECO, 70 with changed wires
   * - function
     - equivalence with the twice-patched RTL, 6 of 6; bench 14 of 14 on
       RTL; gate simulation 20 of 20 on the synthesized and the ECO netlist
   * - new logic tested
     - 24 of 25 of our mutants caught, the survivor proved equivalent
       (``make eco2-mutants``, run 15); signoff's mutants 30 of 30 and 19
       of 20
   * - core clock, every mode
     - setup +0.084 ns at slow, hold +0.053 ns at fast, 60 of 60; new paths
       at least +3.575 ns setup and +0.572 ns hold
   * - inputs at the pins
     - ``adc_data`` capture setup +4.556, hold +29.943 ns; scan input hold
       +0.083 ns in ``shift``; ``spi_mosi`` setup +27.538, hold +49.796 ns
   * - clock tree
     - spread 0.146 ns; SRAM lead 0.957 to 1.050 ns at slow, 0.403 to
       0.463 ns at fast
   * - DRC, LVS, antenna
     - clean, 27 of 27, stricter deck 0 gates over a limit
   * - IR drop, current density, power
     - 0.54% (6.50 mV), 44.1% of the DC limit, 59.33, 74.29 and 92.28 mW at
       slow, typical and fast
   * - scan, reset
     - 4 chains of 1,486 with 0 misses; 0 of 6,176 flops unknown
   * - spares left
     - 2.01% of the logic area, 111.4 um reach, on the 1,040 unused
   * - stuck-at coverage by scan
     - 98.28% of the capture faults not proved untestable, 3,465 patterns
       (``make scan-faults`` on the main checkout's build, whose netlist
       equals the release run's; runs/scan_faults.rst)
   * - hand-off views
     - rebuilt 6 of 6, equal to ``views/eco2``; ``make eco2-views-check``
       passed (run 15)
   * - repeatable
     - the main checkout's build equals the release run's in all 51 results
       of the released chip and in both ECO chips' databases, DEF, netlists,
       lists, views and GDS

Layout
------

.. image:: images/lilac_gc_routed.png
   :width: 360px
   :alt: Finished chip of release 1.2

The picture shows the finished chip of release 1.2 with its pad ring, bond
pads and seal ring, drawn from its GDS in run 16 by
``flow/layout_picture.py``. The SRAM rows sit on the north and south core
edges and the logic in the band between them.

Open
----

* the routing ``top_layer`` items of all three levels, a fault of the signoff tool
* the handshake proof covers an adapter shrunk to ``ADAPT_LEN`` 4 and 16
  tap words and assumes memory grants within two cycles
* the clamp flag is off the scan chains, so scan tests none of its faults,
  and change 1's ``ID`` bit gates are left undecided by the fault grading
  (integration notes, Scan)
* the clock network and scan path faults are not graded, nor are transition
  faults
* the surviving mutant 109 of the released bench, proved equivalent by
  ``make mutant-proof``
