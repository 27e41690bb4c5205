Lilac-GC release 2.0
====================

Release 2.0 is die B: the chip of release 1.2 in a die of 2,245 um a side
(5,040,025 um2), 12.8% smaller than die A's 2,404 um, for the same package
and boards. Its function, registers, ``ID`` (0x4C470003), pins, pin order,
latency and board budgets are those of release 1.2 (Lilac-GC specification,
Die B). It is the level ``lilac_gc_b``, built from release 1.2's RTL beside
the three released levels, which keep building as released. The release
commit is ``9c30b6f``: ``make signoff`` there builds and signs off all four
levels. Die B is not signed off, because only a ``signoff`` run that ends in
SIGNOFF PASS signs a chip off.

What changed since 1.2
----------------------

* Die B's own requirement: a die of at most 5,050,000 um2, held by a square
  core at 65% starting utilization in place of die A's 53% (Lilac-GC
  specification, Die B). The core is fixed at 1,532.64 x 1,534.68 um (406
  rows), and the die at 2,245 um (Lilac-GC implementation plan, Die B).
* The same 64 pad cells in the same slots of the pin order, at a pitch of 99
  um in place of 108 um; the bond pad positions are in the Lilac-GC
  interface (Pad positions), and the bond order is die A's.
* Layout: die A's stage scripts run with die B's settings laid over them
  (``flow/settings_b.tcl``, ``flow/level.tcl``, the ``b-`` targets of
  ``flow/die_b.mk``). Fanout repair builds buffer trees sized from the load
  before global placement (run 19). Spares keep die A's 81 groups on a 9 x 9
  grid about 170 um apart. Where the checkerboard fill leaves GatPoly under
  15.3% of the die, Activ and GatPoly are filled again in a denser pattern.
  A closure stage after the antennas resizes the drivers of pins over a slew
  or capacitance limit on wires 10% heavier than sign-off's slow corner, and
  adds delay cells for shift hold (run 20).
* Views: ``views/die_b`` holds die B's abstract LEF, Liberty at three
  corners, pad list and scan chain order.
* The locked RTL, bench, cases and both changes' patches are unchanged.
  Die A's scripts, where die B shares them, leave die A and both ECO chips
  as released (see How it was checked).

How it was checked
------------------

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of ``9c30b6f``
from an empty build directory, signoff 1.6d, die A's chain on 8 threads and
die B's beside it on 6, 270 minutes (runs/21_release_2_0.rst)::

    SIGNOFF FAIL lilac_gc (not signed off): 30 passed; failed: routing; not applicable: lock, frozen, levels
    SIGNOFF FAIL lilac_gc_eco1 (not signed off): 31 passed; failed: routing; not applicable: lock, levels
    SIGNOFF FAIL lilac_gc_eco2 (not signed off): 31 passed; failed: routing; not applicable: lock, levels
    SIGNOFF FAIL lilac_gc_b (not signed off): 30 passed; failed: routing; not applicable: lock, frozen, levels

Each level failed only its routing group's ``top_layer`` item, the ``tool:``
row of ``tb/pending``: the check counts the 34 signal bond pads on TopMetal2
as nets above Metal5. The rows were run again in this run, with the same
result. ``make check-final``, ``make eco1-check``, ``make eco2-check`` and
``make b-check-final`` stand in and find no signal wire above Metal5. Die
B passed every other group, the die area goal among them, and its record
group compared its figures with run 20's within signoff's tolerances. Every
own check of the four levels passed.

The three released levels build as released (Lilac-GC design review, Review
of die B, E1). The run 16 databases were on an earlier machine, so release
1.2's commit ``595e1cc`` was built again beside the release run, from an
empty build directory at the same thread count. ``scripts/build_compare.py``
found the release run's released chip equal to it in all 51 results,
synthesis to views, and both ECO chips equal in all 59 of their files
(synthesized netlists, final databases, DEF, netlists, lists, reports,
SPEF, GDS apart from its dates, and views). The views of both builds also
equal ``views/``, ``views/eco1`` and ``views/eco2``, which run 16's
rebuilt group had found equal to its own, and each level's record group
found release 1.2's figures again.

.. list-table::
   :header-rows: 1

   * - target
     - release 2.0 (die B), run 21
   * - die area
     - 5,040,025 um2 (2,245 um), at most 5,050,000; core 1,532.64 x 1,534.68
       um, starting utilization 0.648 against 0.65
   * - function
     - bench 14 of 14 on RTL, equivalence with release 1.2's RTL 6 of 6,
       gate simulation 20 of 20, mutants 2 of 2, coverage 98.9% lines and
       97.7% branches
   * - core clock, every mode
     - setup +0.605 ns at slow, hold +0.058 ns at fast, 60 of 60
   * - inputs at the pins
     - tightest setup +1.186 ns (ADC scan input), ``adc_data`` capture hold
       +29.879 ns, ``spi_mosi`` hold +49.779 ns, scan input hold +0.143 ns in
       ``shift``
   * - slew, capacitance, fanout
     - 28 of 28
   * - clock tree
     - spread 0.181 ns; SRAM lead 0.958 to 1.050 ns at slow, 0.414 to 0.461
       ns at fast
   * - DRC, LVS, antenna
     - clean, 27 of 27, stricter deck 0 gates over a limit
   * - IR drop, current density, power
     - 0.57% (6.79 mV), 49.8% of the DC limit, 57.1, 71.4 and 88.5 mW at
       slow, typical and fast
   * - decap, spares
     - 27.5% with 32.1 um reach; 2.01% with 100.1 um reach, 1,053 spare
       cells with 0 faults
   * - scan, reset
     - 4 chains of 1,486, 1,486, 1,486 and 1,487 with 0 misses, the clamp
       flag on chain 0; 0 of 6,177 flops unknown
   * - stuck-at coverage by scan
     - 98.21% of the capture class (cross-check against Icarus passed)
   * - hand-off views
     - rebuilt 6 of 6, equal to ``views/die_b`` (run 20's) byte for byte
   * - repeatable
     - die B's release build equals a second build of the release commit
       in the main checkout in all 54 results, synthesis to views; die A's
       three levels equal a second build of release 1.2's commit (51
       results and 59 ECO files); die B's views and picture equal run
       20's, built on an earlier machine

Layout
------

.. image:: images/lilac_gc_b_routed.png
   :width: 360px
   :alt: Finished chip of release 2.0

The picture shows die B's finished chip with its pad ring, bond pads and
seal ring, drawn from its GDS by ``flow/layout_picture.py``; the release
run's picture equals run 20's byte for byte. The SRAM rows sit on the north
and south core edges and the logic in the band between them.

Open
----

* the routing ``top_layer`` items of all four levels, a fault of the
  signoff tool
* hold at fast is +0.058 ns with 7,299 endpoints within 0.2 ns, nearly all
  one-cell scan hops held at the flow's 0.05 ns margin
  (runs/worst_paths_die_b.rst)
* the closure stage's antenna rounds come after its last electrical round,
  so a diode that they add is judged by signoff, not again in the stage (none
  was added in runs 20 and 21)
* carried from release 1.2: the handshake proof covers an adapter shrunk to
  ``ADAPT_LEN`` 4 and 16 tap words; the clamp flag is off the scan chains;
  the clock network and scan path faults are not graded, nor are transition
  faults; the surviving mutant 109 of the released bench, proved
  equivalent by ``make mutant-proof``
