Balanced clock tree and level offset
====================================

This run closes the chip after two changes. The clock tree stage balances
the tree towards the implementation plan's targets (Clock tree), and the
RTL has the canceller's level offset (Lilac-GC specification, Level offset),
which the model test against the transmitted video asked for
(runs/model_blanking.rst). The chip was built from an empty build directory
in a clean clone of commit ``cc750b3`` (``make finish``, 8 threads, 90
minutes). ``make signoff SIGNOFF_FLAGS=--record`` then ran in the same clone
at commit ``b40a45e``, whose later changes touch no stage input (views,
pending list, documents), with signoff 1.6d.

Clock tree
----------

Run 09's clock report, grouped by cause (``scripts/clock_report.tcl``,
finish stage, slow corner, extracted; buffers are counted from the pad)::

    clk_core registers             6009   1.405   1.753   1.969   0.564
      behind a clock gate          3831   1.405   1.693   1.969   0.564
      ungated                      2178   1.740   1.860   1.864   0.124
       9 buffers, gated            1232   1.405   1.406   1.423   0.018
      10 buffers, gated             300   1.583   1.583   1.583   0.000
      11 buffers, gated             150   1.655   1.655   1.655   0.000
      12 buffers, gated             461   1.750   1.773   1.773   0.023
      13 buffers, gated            1071   1.850   1.867   1.871   0.021
      14 buffers, gated             617   1.967   1.968   1.969   0.002
      15 buffers                     42   1.740   1.749   1.753   0.013
      16 buffers                   2136   1.837   1.862   1.864   0.027
      500 to 1000 um from the pad  1861   1.405   1.755   1.969   0.564
    clk_core SRAM clock pins         16   0.945   0.945   0.946   0.001

The spread came from the depth of each register's subtree below the
trunk, not from distance, and the SRAM pins sat on the trunk with the 110
clock gates. The stage now puts a chain of ``sg13g2_buf_2`` at each branch
input and of ``sg13g2_buf_8`` at each SRAM clock pin, so that every branch
meets one target and the SRAM pins lead it by 1.0 ns. We ran the stage alone
on the stitched database until it converged:

.. list-table::
   :header-rows: 1

   * - version
     - estimated arrival after the stage (ns)
     - delay cells
     - fault, and the change that followed
   * - target recomputed each round
     - branch means 2.97 to 3.08
     - 1,022
     - a chain into each SRAM pin raised the target every round; the
       target is now fixed in the first round
   * - cells stacked at one point
     - registers up to 3.27 after legalization
     - 709
     - chains now step along the row, and each round is legalized before
       it is measured
   * - first round by the estimate
     - registers 2.68 to 2.95
     - 613
     - short branches overshot; the first round now places 70% of the
       estimate, and later rounds fill by the step measured on the branch
   * - one chain for all SRAM pins
     - SRAM pins lead 0.83 to 1.10
     - 616
     - each SRAM pin is now a branch of its own, chained with ``buf_8`` (a
       ``buf_2`` into the SRAM pin moved it 0.27 ns a cell)
   * - no trim, on the level-offset netlist
     - registers 2.67 to 3.05
     - 685
     - cluster tap branches overshot by up to 0.16 ns; cells are now taken
       out again where a round went past its goal
   * - this run
     - registers 2.67 to 2.96, SRAM pins lead 0.99 to 1.11
     - 666
     -

Two clean builds were stopped before this one. The first, of the balanced
tree alone (commit ``137ccfc``), reached global route with 0 overflow,
setup -0.00 ns and hold +0.03 ns, and was stopped in detailed routing when
the level offset landed. The second (commit ``7a419cb``) derived its outline
from the larger netlist and gave a 2,408 um die, over the specification's
limit of 2,404 um, so it was stopped at global route and the floorplan now
keeps the outline of RTL freeze (implementation plan, Die and core).

The finished chip, at slow (extracted)::

    clk_core registers             6110   1.740   1.968   2.171   0.432
      behind a clock gate          3931   1.740   1.954   2.171   0.432
      ungated                      2179   1.879   1.994   2.000   0.120
      13 buffers, gated             653   1.780   1.857   1.862   0.082
      14 buffers, gated            2045   1.878   1.935   1.957   0.079
      15 buffers, gated             738   1.975   2.010   2.055   0.080
      16 buffers, gated             482   2.073   2.074   2.078   0.006
      17 buffers                   2132   1.981   1.997   2.000   0.019
      17 buffers, gated              12   2.171   2.171   2.171   0.000
    clk_core SRAM clock pins         16   0.923   0.998   1.121   0.198
    SRAM clock pins lead the register mean by 0.847 to 1.046 ns
    TARGET MISSED: register spread 0.432 ns over 0.250
    TARGET MISSED: SRAM lead 0.847 to 1.046 ns outside 1.00 +- 0.15

At fast the registers lie from 0.761 to 0.943 ns (0.182, against 0.248 in
run 09) and the SRAM pins lead by 0.370 to 0.456 ns, which meets the 0.35 ns
target.

.. list-table::
   :header-rows: 1

   * - figure (slow, extracted)
     - target
     - run 09
     - this run
   * - register spread
     - at most 0.25 ns
     - 0.564 ns
     - 0.432 ns, missed
   * - register mean
     -
     - 1.753 ns
     - 1.968 ns
   * - SRAM lead over the register mean
     - 0.85 to 1.15 ns
     - 0.808 ns, a side effect of the trunk
     - 0.847 to 1.046 ns, one pin pair 3 ps short
   * - SRAM lead at fast
     - at least 0.35 ns
     - about 0.40 ns
     - 0.370 to 0.456 ns
   * - ungated registers
     -
     - 1.740 to 1.864 ns
     - 1.879 to 2.000 ns

The balance worked on placement estimates, where the branches met within
0.29 ns. Routed and extracted, they part again by their number of cells:
the later a group, the more chain cells it carries, from 1.857 ns at 13
cells below the pad to 2.171 ns at 17. The estimate therefore gives the
wires of the large subtrees too much weight against the chain cells, and the
chains of the short branches came out too long. A read of the finished database (extracted at slow, one session, not
committed) groups the 112 gated and ungated branches by the length of their
chain:

.. list-table::
   :header-rows: 1

   * - chain cells
     - branches
     - mean arrival of their registers (ns)
   * - 0 to 2
     - 5
     - 1.91 to 1.99
   * - 4
     - 4
     - 1.824
   * - 5
     - 26
     - 1.895
   * - 6
     - 35
     - 1.978
   * - 7
     - 41
     - 2.073
   * - 8
     - 1
     - 2.171

A chain cell gives 0.099 ns there (654 ``buf_2`` cells, 0.097 to 0.181 ns),
and the arrival rises by one cell's delay per cell. Without their chains
the chained branches would arrive between 1.38 and 1.43 ns, so their
differing chain lengths came from the estimate, not from the routed tree.
Six cells on each of them would bring them to about 1.97 to 2.02 ns, beside
the large subtrees at 1.91 to 1.99 ns.

Both targets stay missed and listed in ``tb/pending``
(``clock_report``), which is the first of the two attempts that the plan
allows. The second attempt is to measure the branches on extracted
parasitics after routing and trim or extend the chains there, as an ECO
round before the ``eco`` stage.

Read again from SPEF
~~~~~~~~~~~~~~~~~~~~

Every arrival above came from the clock report as it then was, which timed
the wires in the session that had extracted them. Before the second attempt
we compared that with sign-off's own SPEF of this run
(``parasitics/slow_1p08V_125C.spef``) on the finished database: the
adapter's gate clock pin reads 0.924 ns the first way and 1.485 ns the
second, and along the path from the pad the first way shows no wire delay
on any clock net, where sign-off's SPEF gives 7 to 18 ps a net and heavier
slews. The flow's own extraction, written to SPEF in a session of its own
and read back, gives 1.493 ns at the same pin on the route_repair database.
The clock report now works that way. Run 10's finished database read with
it, at slow::

    clk_core registers             6110   2.390   2.608   2.789   0.399
      behind a clock gate          3931   2.390   2.630   2.789   0.399
      ungated                      2179   2.409   2.569   2.629   0.220
    clk_core SRAM clock pins         16   1.491   1.563   1.719   0.228
    SRAM clock pins lead the register mean by 0.889 to 1.117 ns
    TARGET MISSED: register spread 0.399 ns over 0.250

and at fast the SRAM pins lead by 0.394 to 0.483 ns. So the SRAM lead met
its targets at both corners in this run; the register spread, 0.399 ns,
missed. The per-chain figures above (0.099 ns a cell, the chained branches
at 1.38 to 1.43 ns without their chains) are of the first reading and
understate each delay; read from SPEF a chain cell inside a chain gives
about 0.115 ns, and the chained branches differ by their estimate's error,
not by a fixed amount a cell (runs/11_clock_trim.rst).

Sign-off
--------

The first ``make signoff`` in the clone failed signoff's gatesim group on
the ``bist`` run from seed 1, on both netlists::

    fail synth/test=bist: fails from seed1: BENCH FAIL 1 errors, after: BENCH ERROR at 1508014 ns: command 58: 3 BIST runs ended, expected 2

A copy of the bench with a print on every ``bist_done`` edge, compiled from
signoff's own command on the synthesized netlist, showed the extra edge at
time 0 with ``rst_n`` low: the netlist's random start raised ``bist_done``
before the reset cleared it. The bench counted it as a run. The bench now
counts only edges with ``rst_n`` high (commit ``cc30050``), and the same
copy then passed from seeds 1, 2 and 3. We stopped that sign-off run (its
other groups had passed up to then) and ran ``make signoff
SIGNOFF_FLAGS=--record`` again at ``cc30050``, with the build unchanged::

    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  bench        11 of 11 items passed, 24 s
    PASS  slack        60 of 60 items passed, 166 s
    PASS  electrical   28 of 28 items passed, 165 s
    PASS  gatesim      14 of 14 items passed, 470 s
    OPEN  routing      5 of 6 items passed, 943 s
    PASS  power        4 of 4 items passed, 993 s
    PASS  ir           2 of 2 items passed, 1303 s
    PASS  lvs          27 of 27 items passed, 1611 s
    PASS  mutants      2 of 2 items passed, 1805 s
    PASS  drc          3 of 3 items passed, 3539 s
    PASS  faults       1 of 1 items passed, 3 s
    SIGNOFF OPEN lilac_gc (not signed off): 29 passed; open: routing; not applicable: lock, frozen, levels, record

The open item is the routing group's ``top_layer``, the ``tool:`` row in
``tb/pending``, tried again here with the same result (34 signal bond pads
counted on TopMetal2). The lock group has nothing to compare in the clone,
whose folder has no locked copy beside it; in the main checkout ``signoff
run --only lock`` passes 2 of 2 with the same limits file. ``record`` wrote
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 09
     - run 10
   * - setup slack, worst of every mode and corner
     - +0.0608 ns
     - +0.0826 ns
   * - hold slack, worst
     - +0.0589 ns
     - +0.0528 ns
   * - synthesized cells
     - 55,053
     - 56,133
   * - cell area
     - 944,734 um2
     - 963,307 um2
   * - power at the peak workload, typical
     - 71.35 mW
     - 74.03 mW
   * - IR drop, VDD
     - 0.54% (6.53 mV)
     - 0.54% (6.48 mV)
   * - DRC, kit decks
     - clean, 3,839 s
     - clean, 3,539 s
   * - LVS
     - 27 of 27
     - 27 of 27
   * - mutants
     - 30 of 30, 18 of 20
     - 30 of 30, 19 of 20 (survivor 109, proved by ``make mutant-proof``)
   * - coverage
     - 98.6% lines, 97.1% branches
     - 98.7% lines, 97.2% branches

Our own checks, run by the same ``make signoff``:

* stricter antenna deck: ``31 rules, 0 gates over a limit`` (62 margin
  diodes and 10 repair diodes in the antennas stage)
* current density: Metal1 rails at 45.5% of the DC limit at 1.25 times the
  power, against 70%
* check-final: decap 73.39% of the logic area with a reach of 30.8 um,
  spares 2.03% with a reach of 111.4 um, no signal wire above Metal5, chains
  of 1,486 flops each; pad order 64 pads, 0 faults
* scan-sim: four chains of 1,486, 0 misses in 1,615 tail and 2,972 load
  bits each (3,100 shifts at 50 ns)
* reset-x: 0 of 6,176 flops unknown at the end of the reset
* clock report: missed at slow, as above, so ``make signoff`` exited 2

The power rose with the level offset's cells and the 666 delay cells. The
worst paths of every mode are in runs/worst_paths.rst.
