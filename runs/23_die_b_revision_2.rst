Die B revision 2: first pass to sign-off
========================================

Run 23 is die B's revision 2 (release 2.1) in the main checkout's build on
6 threads: run 22's clock tree (repeaters every 200 um, leaves sized to
0.15 ns at slow, chains below the gates) from the stitched database on, the
closure stage with its new passes, and the finish. The recovery stage is
not in this chain (implementation plan, Die B revision 2). The picture
beside this record is the finished chip, drawn from its GDS by
``flow/layout_picture.py``; it is also the README's picture.

Stage by stage
--------------

The tree stage repeated run 22's trial x5 exactly (702 delay cells, target
2.655 ns). After the edit that took an unused option list out of
``flow/clock_tree.tcl`` (no command changed), the input hashes of the
stages from the tree to the eco stage were written again by hand, with the
function of ``flow/stage.sh``, so that make kept their databases. The same
was done for the closure stage and the finish after the run, when the pin
lookup of ``flow/closure.tcl`` was shared between two of its procedures
(no command changed).

.. list-table::
   :header-rows: 1

   * - stage
     - release 2.0 (second build of ``9c30b6f``)
     - run 23
   * - global route, setup / hold (ns, flow's estimate)
     -
     - +0.29 / +0.04
   * - detailed route (s), violations
     - 2,446, 0
     - 2,000, 0
   * - route repair, extracted setup / hold before repair (ns)
     -
     - +0.49 / +0.04
   * - first trim: registers (ns at slow), spread
     -
     - 2.041 to 2.612, 0.571; target 2.488 gives 0.148
   * - second trim
     -
     - 2.355 to 2.572, 0.217; target 2.483 gives 0.144
   * - eco stage, extracted setup / hold (ns)
     -
     - +0.50 / +0.05

A first finished chip of the same chain, built in a folder of its own with
the closure stage as it stood before this run, went through ``signoff run``
(2,928 s for drc, 50 minutes in all). It passed 29 groups and failed two::

    FAIL  electrical   25 of 28 items passed
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core/u_cap_in/g_1024x16.u_macro/A_DOUT[8] 68.42 fF (at most 64)
    FAIL  record       16 of 20 items passed
          fail power_mw: 56.008, recorded as 71.406 (within 1.43)

The repeater on that SRAM output stood at (741.6, 706.9) um, about 250 um
east of the macro's output pins, and the closure stage, which resizes
drivers, had left the SRAM alone because it has no larger cell. The stage
now moves the one buffer of such a net to the output pin. In this run it
moved six, five on ``u_cap_in`` and one on ``u_ref``::

    CLOSURE round 1: u_core/u_cap_in/wire6202 moved to the pin of u_core/u_cap_in/macro_dout\[8\]
    CLOSURE round 1: 2 drivers of pins over a limit with 10% more wire capacitance, 6 buffers moved
    CLOSURE round 3: 0 drivers of pins over a limit with 10% more wire capacitance, 0 buffers moved
    CLOSURE pass 1: 3 cells resized in 2 rounds
    CLOSURE pass 2: 3 cells resized in 0 rounds
    CLOSURE pass 2: 0 antenna diodes added

The first pass's antenna rounds added diodes, so a second pass judged the
chip again on a fresh extraction and found no pin over a limit. The record
group compares with release 2.0's rows, so this run writes die B's rows of
``runs/signoff.csv`` again (``--record``).

Signoff
-------

``make signoff-b SIGNOFF_FLAGS=--record`` (signoff 1.6d, 6 threads, 50
minutes for the signoff run), which wrote die B's rows of
``runs/signoff.csv`` again::

    PASS  electrical   28 of 28 items passed, 293 s
    PASS  slack        60 of 60 items passed, 295 s
    PASS  clocks       24 of 24 items passed, 557 s
    OPEN  routing      5 of 6 items passed, 752 s
    PASS  lvs          27 of 27 items passed, 1601 s
    PASS  power        4 of 4 items passed, 1760 s
    PASS  ir           2 of 2 items passed, 1886 s
    PASS  drc          3 of 3 items passed, 3021 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN lilac_gc_b (not signed off): 30 passed; open: routing; not applicable: frozen, levels, record

The one open item is ``top_layer``, die B's ``tool:`` row of the pending
list. The goals group holds the new power goal, 56.008 mW against 64.0,
and the die area goal, 5,040,025 um2 against 5,050,000.

.. list-table::
   :header-rows: 1

   * - figure
     - run 21 (release 2.0)
     - run 23
   * - setup at slow (ns)
     - +0.605
     - +0.478
   * - hold at fast (ns)
     - +0.058
     - +0.050
   * - clock latency at slow (ns)
     - 2.638
     - 2.363
   * - clock-pin slew at typical (ps, limit 150)
     - 49.9
     - 112.9
   * - cell area (um2)
     - 971,630
     - 925,649
   * - wire (m)
     - 3.040
     - 2.971
   * - IR drop on VDD
     - 0.57%
     - 0.61% (7.27 mV)
   * - power at typical (mW)
     - 71.41
     - 56.01

The leaves' slew is now 113 ps, 25% under the limit, as the leaf sizing
aimed. Setup lost 0.13 ns and hold 8 ps, both still met; we have not read
the new worst paths into ``runs/worst_paths_die_b.rst``, which still gives
run 20's. The record's ``excepted_endpoints`` went from 13,940 to 13,942
and ``timed_endpoints`` from 55,388 to 55,389: the asynchronous-input
exception on ``rst_n`` and ``bist_start`` covers 79 endpoints in ``func``
and ``mbist`` against 78, and the ``shift`` bound on ``adc_data[9:4]`` 12
against 13. We have not found which endpoints moved.

The first finished chip of this chain (before the closure change) gave the
same power, 56.008 mW, and the same figures to within a picosecond, apart
from the SRAM output.

Own checks
----------

Each own check ran through its make target beside the signoff run, and
again in ``make signoff-b``'s sequence after it, which exited 0. All
passed:

* floorplan check (``make b-check-final``): starting utilization 0.648
  against 0.65, macros facing the logic, top signal layer Metal5, decap
  30.4% with 29.6 um reach, spares 2.11% with 100.1 um reach, 1,053 spare
  cells with 0 faults, chains 1,486 / 1,486 / 1,486 / 1,487; pads 64
  against the pin order, 0 faults;
* stricter antenna deck: 31 rules, 0 gates over a limit;
* current density: 42.8% at 1.25 times the workload (Metal1 rail), 49.8%
  in run 21;
* scan shift: 4 chains, 0 tail and 0 load misses;
* reset: 0 of 6,177 flops unknown;
* clock (``make b-clock``): registers 2.395 to 2.639 ns at slow, spread
  0.244 ns against 0.25 (run 21: 0.181); SRAM clock pins ahead by 0.957 to
  1.065 ns at slow and 0.398 to 0.450 ns at fast, targets met. The widest
  group is the gated registers 14 buffers from the pad (0.213 ns); the
  ungated registers spread over 0.115 ns;
* input timing: tightest setup +1.856 ns (ADC scan input, slow), hold
  +0.215 ns (ADC scan input in ``shift``, fast);
* power at the peak workload: 44.8, 56.0 and 69.5 mW at slow, typical and
  fast (run 21: 57.1, 71.4 and 88.5);
* stuck-at grading: 98.21% test coverage of the capture class (318,414
  detected, 3,515 patterns), cross-check against Icarus passed.

What is left
------------

* Release 2.1's run, from an empty build folder in a clean clone, has not
  been made; it must also show die A's three levels equal to release 1.2's
  build.
* The recovery stage is not in the chain (implementation plan, Die B
  revision 2).
* The spread, 0.244 ns, is 6 ps under its target. The gated registers of
  the deepest subtrees set it; the trims do not balance inside a branch
  beyond the early-leaf chains.
* A second build of revision 2 has not been compared with this one.

Power
-----

Sign-off's power group read 56.008 mW at typical over the peak window, 15.4
mW under release 2.0 and 8.0 mW under the goal. ``make b-power-split``
splits it (``runs/power_split_23.tsv``) against run 21's table
(``runs/power_split_21.tsv``):

.. list-table::
   :header-rows: 1

   * - class (mW)
     - run 21
     - run 23
   * - clock network
     - 28.13
     - 13.15
   * - registers behind a gate
     - 8.63
     - 8.46
   * - registers with no gate
     - 10.89
     - 10.70
   * - macros
     - 12.45
     - 12.45
   * - logic
     - 6.40
     - 6.34
   * - pads
     - 4.89
     - 4.89
   * - total
     - 71.41
     - 56.01

.. list-table::
   :header-rows: 1

   * - clock network (cells, mW)
     - run 21
     - run 23
   * - leaf buffers and leaf nets
     - 1,002, 13.68
     - 1,002, 5.05
   * - trunk
     - 473, 7.40
     - 425, 4.98
   * - below a gate, above the leaves
     - 430, 3.43
     - 373, 2.34
   * - register chains above a gate or on the ungated branch
     - 820, 2.79
     - 50, 0.14
   * - register chains below a gate
     - 5, 0.01
     - 681, 0.08
   * - SRAM chains
     - 56, 0.55
     - 33, 0.33
   * - gates
     - 111, 0.20
     - 111, 0.19

The leaves give 8.6 mW, because 942 of them are now ``sg13g2_buf_2``; their
nets, which carry the registers' clock pins, draw what they drew. The
chains below the gates toggle with their gates and draw 0.08 mW for 681
cells. The clock tree stage's estimate was 55.84 mW (run 22), 0.3% under
sign-off's figure. The two register classes each read about 0.2 mW less
than in run 21, which we have not traced. Registers now stand 12 to 16
cells behind the pad (run 21: 15 to 19).
