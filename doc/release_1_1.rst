Lilac-GC release 1.1
====================

Release 1.1 is the chip of release 1.0.1 with change 1, made as a
metal-only ECO on its final database. The release commit is ``2f07170``:
``make signoff`` there builds the released chip from its RTL, applies the
ECO and signs off both. The chip is not signed off, because only a
``signoff`` run that ends in SIGNOFF PASS signs a chip off.

What changed since 1.0.1
------------------------

* ``ID`` reads 0x4C470002, so that software tells the layouts apart.
* ``STATUS`` bit 6 CLAMPED: set when the adapter clamps a cluster tap at
  +``IIR_CLAMP`` or -``IIR_CLAMP`` during an update, cleared when the next
  update starts and by ``rst_n``, ``CTRL.CORE_RESET`` and BIST; read-only
  (Lilac-GC specification, Clamp flag and Revisions; Lilac-GC interface).
* Layout: ``flow/eco1.tcl`` finds the logic in the final database by query
  and builds the flag, its set and clear gates, ``STATUS`` bit 6 and the
  ``ID`` bits from ten spare cells that were already placed, and 24 nets
  were routed again. No cell was added, removed, moved or resized;
  base layers, placement, clock tree, pins and outline are those of 1.0.1
  (signoff's frozen group, 7 of 7).
* Views: ``views/eco1`` holds the ECO chip's abstract LEF, Liberty at three
  corners, pad list and scan chain order. The LEF, pad list and chain order
  equal release 1.0.1's; the Liberty tables moved by at most 1.67 ps.
* The locked RTL, bench and cases of release 1.0.1 are unchanged. The change
  is the pair of patches in ``eco/``, which ``make eco1-src`` applies to a
  copy for the level ``lilac_gc_eco1``, with the new bench case
  ``clamp_flag`` and the six ``ID`` reads that expect the new value.

How it was checked
------------------

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of ``2f07170``
from an empty build directory, signoff 1.6d, 8 threads, 195 minutes beside
a second build and a CI run (runs/14_release_1_1.rst)::

    SIGNOFF FAIL lilac_gc (not signed off): 30 passed; failed: routing; not applicable: lock, frozen, levels
    SIGNOFF FAIL lilac_gc_eco1 (not signed off): 31 passed; failed: routing; not applicable: lock, levels

Each level failed only its routing group's ``top_layer`` item, the ``tool:``
row of ``tb/pending``: the check counts the 34 signal bond pads on TopMetal2
as nets above Metal5. The rows were run again in this run, with the same
result. ``make check-final`` and ``make eco1-check`` stand in and find no
signal wire above Metal5. Every own check of both chips passed, the clock
report and the input timing at the pins of the ECO chip among them.

.. list-table::
   :header-rows: 1

   * - target
     - release 1.1 (the ECO chip), run 14
   * - metal-only change
     - 0 cells added, removed, moved or resized; 0 changes in base layers,
       placement, clock tree, ports, pins, pin order and outline
   * - function
     - equivalence with the patched RTL, 6 of 6; bench 12 of 12 on RTL,
       ``clamp_flag`` included; gate simulation 16 of 16 on the synthesized
       and the ECO netlist
   * - new logic tested
     - 28 of 29 of our mutants caught by ``clamp_flag``, the survivor proved
       equivalent (``make eco1-mutants``); signoff's mutants 30 of 30 and 19
       of 20
   * - core clock, every mode
     - setup +0.084 ns at slow, hold +0.053 ns at fast, 60 of 60; new paths
       at least +3.489 ns setup and +0.140 ns hold
   * - inputs at the pins
     - ``adc_data`` capture setup +4.556, hold +29.943 ns; scan input hold
       +0.083 ns in ``shift``; ``spi_mosi`` setup +27.538, hold +49.796 ns
   * - clock tree
     - spread 0.146 ns; SRAM lead 0.957 to 1.050 ns at slow, 0.403 to
       0.463 ns at fast
   * - DRC, LVS, antenna
     - clean, 27 of 27, stricter deck 0 gates over a limit
   * - IR drop, current density, power
     - 0.54% (6.50 mV), 44.1% of the DC limit, 74.30 mW at typical
   * - scan, reset
     - 4 chains of 1,486 with 0 misses; 0 of 6,176 flops unknown
   * - spares left
     - 2.01% of the logic area, 111.4 um reach, on the 1,043 unused
   * - hand-off views
     - rebuilt 6 of 6 on each level, equal to the committed ones
   * - repeatable
     - a second build equals the release run's in all 49 results of the
       released chip and in the ECO chip's database, netlists and GDS

Open
----

* the routing ``top_layer`` items of both levels, a fault of the signoff tool
* the clamp flag is a spare flop that is not a scan flop, so it stays off
  the chains and scan tests none of its faults (integration notes, Scan)
* the surviving mutant 109 of the released bench, proved equivalent by
  ``make mutant-proof``
* a possible deadlock between the adapter and the correlator, found by
  reading the RTL and not simulated (integration notes, Open items)
