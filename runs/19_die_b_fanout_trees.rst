Die B: fanout trees built before global placement
=================================================

Run 19 rebuilt die B from global placement on, in the main checkout's build
on 6 threads, with the fanout trees (``repair_design -pre_placement``) moved
from the repair stage into the global placement stage, so that the placer
puts each tree buffer among its loads. The picture beside this record is
its detailed placement. The run had reached the antenna stage when this
record was written. It has not been finished or judged by signoff.

.. list-table::
   :header-rows: 1

   * - figure
     - run 17/18 (trees after placement)
     - run 19 (trees before placement)
   * - repair stage, worst setup (ideal clocks)
     - -0.02 ns
     - +0.03 ns
   * - clock tree stage, worst setup after repair
     - -0.13 ns
     - +0.31 ns
   * - global route, setup before and after repair (two corners)
     - +0.13 / +0.18 ns
     - +0.30 / +0.30 ns
   * - global route, func at slow timed alone
     - -0.16 ns
     - +0.78 ns
   * - global route wire length
     - 4,836,376 um
     - 4,105,058 um
   * - Metal4 / Metal5 usage
     - 23.1% / 18.1%
     - 17.4% / 11.3%
   * - overflow
     - 0
     - 0
   * - routed repair, extracted setup at its start
     - -1.22 ns
     - +0.37 ns
   * - second repair, extracted setup at its start
     - -0.59 ns
     - +0.40 ns
   * - ``sg13g2_buf_1`` at global route (die A 5,545)
     - 1,605
     - 1,623

Detailed routing ended with 0 violations in 36 minutes (48 in run 18). The
clock trim measured a register spread of 0.630 ns before its first round
and 0.238 ns before its second, which aims at 0.122 ns. On run 18 the same
second round aimed at 0.138 ns and the finished chip read 0.319 ns, already
0.301 ns right after the trim, so the trim's prediction is not to be taken
for the result until the finished chip is measured.

Fill density
------------

``flow/stream.py`` now lays Activ and GatPoly fill again when the
checkerboard leaves GatPoly under 15.3% of the die. Streamed from run 18's
final DEF it gives GatPoly 15.4% and Activ 36.0% (13.6% and 36.1% before),
and signoff's ``drc`` group on that GDS (``signoff run --only drc`` on a copy)
passes 3 of 3 items in 1,952 s. Streamed from die A's final DEF it keeps the
checkerboard, and the GDS equals the released one apart from dates.
