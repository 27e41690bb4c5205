Lilac-GC release 1.0.1
======================

Release 1.0.1 is the chip of release 1.0, built so that its commit rebuilds
it exactly. The design, the RTL, the bench and the layout flow are those of
release 1.0 apart from two fixes that make the build repeatable. The RTL
is locked and has not changed since release 1.0. The release commit is
``f5bb9ad``. The chip is not signed off, because only a ``signoff`` run
that ends in SIGNOFF PASS signs a chip off.

What changed since 1.0
----------------------

* The floorplan chooses among equal supply pads by instance name
  (``1fa84bd``). Release 1.0 sorted their handles, which follow memory
  addresses, so two clean builds of its commit could place the north and
  south supply pads in other slots and its own views could not be rebuilt.
  Seventeen supply pads of the north and south sides now stand in name
  order (for example ``u_pad_south_iovss_1`` at x = 496 um, where release
  1.0 has ``u_pad_south_iovss_5``). The pin order of the signal pads is
  unchanged.
* The antenna stage frees the wires of the nets that get a margin diode in
  name order (``5517ee8``). It took them by handle too, which gave two
  builds equal layouts but different database ids.
* The views are those of this build (``f5bb9ad``). The LEF and the scan
  chain order equal release 1.0's, and the Liberty files differ by a few
  picoseconds.
* ``make input-timing``, also run by ``make signoff``, times ``adc_data``
  and ``spi_mosi`` for hold at fast and setup at slow in every mode, from the
  final database with signoff's SPEF. Signoff's slack table keeps one path
  per endpoint and did not list those holds.

Two builds
----------

Two clean clones of the flow built the chip from empty build directories
side by side at 8 threads, and ``scripts/build_compare.py`` compared every
stage's database, the extracted SPEF, the final files and the views. After
the antenna stage's fix all 49 results are equal, from the synthesized
netlist to the GDS and the views (runs/12_rebuild.rst).

The release run
---------------

A clean clone of ``f5bb9ad`` ran ``make signoff SIGNOFF_FLAGS=--release``
from an empty build directory with signoff 1.6d on 8 threads (05:45 to
07:31, 106 minutes). It built the chip, wrote the views, compared them with
the committed ones, ran signoff and then every own check. The clone's
checkout was unchanged afterwards. Its build equals the two builds of
runs/12_rebuild.rst in all 49 results.

Verdict
-------

::

    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  slack        60 of 60 items passed, 143 s
    FAIL  routing      5 of 6 items passed, 754 s
            fail top_layer: 34 nets above Metal5: adc_clk on TopMetal2 at 98.000 1468.000 um, ... [open: tool: ...]
    PASS  drc          3 of 3 items passed, 1230 s
    PASS  faults       5 of 5 items passed, 158 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL lilac_gc (not signed off): 30 passed; failed: routing; not applicable: lock, frozen, levels

Thirty groups passed, among them the rebuilt views, the record and the
faults group, whose five planted faults our own checks caught. Only the
routing group's ``top_layer`` item failed. It is the ``tool:`` row of
``tb/pending``: the check counts the 34 signal bond pads, which stand on
TopMetal2, as nets above Metal5. A release run counts an open item as
failed, so the verdict is SIGNOFF FAIL where a run without ``--release``
gives SIGNOFF OPEN. ``scripts/check_floorplan.tcl`` (``make check-final``)
stands in and finds no signal wire above Metal5.

The lock group had nothing to compare in the clone, which holds no locked
copy beside it. In the main checkout ``signoff lock`` passes. Every own
check of ``make signoff`` passed, the new input timing at the pins among
them.

Figures
-------

.. list-table::
   :header-rows: 1

   * - target
     - result, run 12
   * - core clock, every mode
     - setup +0.084 ns at slow, hold +0.053 ns at fast, 60 of 60 items
   * - inputs at the pins (``make input-timing``)
     - ``adc_data`` to the capture registers: setup +4.556 ns, hold
       +29.943 ns; scan inputs +1.288 ns setup, +0.083 ns hold in
       ``shift``; ``spi_mosi`` setup +27.539 ns, hold +49.796 ns
   * - clock tree
     - spread 0.146 ns; SRAM lead 0.957 to 1.051 ns at slow, 0.403 to
       0.463 ns at fast
   * - DRC, LVS, antenna
     - clean, 27 of 27, stricter deck 0 gates over a limit
   * - IR drop, current density
     - 0.54% (6.50 mV), 44.1% of the DC limit
   * - power at the peak workload
     - 74.30 mW typical, 59.33 mW slow, 92.28 mW fast
   * - scan, reset, BIST
     - 4 chains of 1,486 with 0 misses, 0 of 6,176 flops unknown, gatesim
       14 of 14

Open
----

* the routing ``top_layer`` item, a fault of the signoff tool
* the surviving mutant 109, proved equivalent by ``make mutant-proof``
* a possible deadlock between the adapter and the correlator, found by
  reading the RTL and not simulated (integration notes, Open items)
