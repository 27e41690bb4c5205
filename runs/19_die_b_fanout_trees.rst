Die B: fanout trees built before global placement
=================================================

Run 19 rebuilt die B from global placement on, in the main checkout's build
on 6 threads, with the fanout trees (``repair_design -pre_placement``) moved
from the repair stage into the global placement stage, so that the placer
puts each tree buffer among its loads. The picture beside this record is
its detailed placement. It was then finished to the GDS (``make
b-finish``, without the closure stage) and judged by ``make signoff-b
SIGNOFF_FLAGS=--record`` (signoff 1.6d, 6 threads), which wrote die B's
rows of ``runs/signoff.csv``.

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

Finished chip and signoff
-------------------------

``make signoff-b SIGNOFF_FLAGS=--record`` on the finished chip::

    FAIL  rebuilt      2 of 6 items passed
    PASS  antenna      1 of 1 items passed
    FAIL  electrical   19 of 28 items passed
          fail slew/func/slow_1p08V_125C: 2 pins over; worst u_core/u_hist/g_1024x16.u_macro/A_DIN[3] 0.6747 ns (at most 0.5952), u_core/u_hist/g_1024x16.u_macro/A_ADDR[7] 0.6032 ns (at most 0.5952)
          fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_core/wire7634/X 349.6 fF (at most 300), u_core/wire7633/X 342.3 fF (at most 300)
    PASS  slack        60 of 60 items passed
    PASS  drc          3 of 3 items passed, 2415 s
    PASS  lvs          27 of 27 items passed
    SIGNOFF FAIL lilac_gc_b (not signed off): 28 passed; failed: electrical, rebuilt; open: routing; not applicable: frozen, levels, record

``rebuilt`` failed because ``views/die_b`` still held run 18's views. The
worst setup is +0.605 ns at slow (``u_adapter/load_addr[2]`` to
``update_count[15]``), hold +0.053 ns at fast in ``func`` and ``shift`` (a
scan input of ``g_cluster[2]``), so the trees before placement turned run
18's -0.046 ns into +0.605 ns. The fill passed ``drc`` on the finished chip,
and the antenna group passed with no closure round.

The slew and capacitance misses are pins that the antenna stage's diodes
and reroutes pushed over after the last repair. Two SRAM inputs of
``u_hist`` are driven by ``sg13g2_nand2_1`` in its arbiter 130 um away, and
three ``sg13g2_buf_1`` from the routed repair drive arbiter nets with five
loads spread over 760 um. Run 20 resizes their drivers in the closure stage.

Our own checks of the same chip (``make signoff-b``) all passed:

* floorplan check: starting utilization 0.648 against 0.65, decap 27.5%
  with 32.1 um reach, spares 2.01% with 100.1 um reach on a 171 um grid,
  1,053 spare cells with 0 faults, chains 1,486 / 1,486 / 1,486 / 1,487;
* stricter antenna deck: 31 rules, 0 gates over a limit;
* current density: 49.8% at 1.25 times the workload on a Metal1 rail (run
  18: 69.7%);
* pads: 64 against the pin order, 0 faults; scan shift: 4 chains, 0 misses;
  reset: 0 of 6,177 flops unknown;
* clock: registers 2.680 to 2.863 ns at slow (spread 0.182 ns, target
  0.25), SRAM clock pins ahead of the register mean by 0.958 to 1.050 ns at
  slow and 0.414 to 0.461 ns at fast, targets met;
* input timing: tightest setup +1.187 ns (ADC scan input, slow), hold
  +0.143 ns (ADC scan input in ``shift``, fast);
* power at the peak workload: 57.1, 71.4 and 88.5 mW at slow, typical and
  fast;
* stuck-at grading: 98.21% test coverage of the capture class (318,546
  detected, 3,488 patterns), cross-check against Icarus passed.

The three faults that signoff plants only at a release were tried by hand on
copies of this chip's netlist, chain list and database, since signoff runs
them only with ``--release``, which refuses ``--only``: the scan chain with a
flop skipped fails ``scripts/scan_shift.py`` (``chain 2: first tail
mismatch after shift 1486``), the netlist with ``u_mbist/done`` off its
reset fails ``scripts/reset_x.py`` (``1 flops unknown at the end of the
reset, first u_core/u_mbist/done$_DFFE_PN0P_``), and the database with a
spare input untied fails the floorplan check (``FAIL spare_inputs ...
{spare_0_0_1/RESET_B not tied}``).

The clock report of the second trim's database reads the same spread,
0.182 ns, where run 18's read 0.301 ns: with the trees among their loads
the second round's prediction (0.122 ns) and the result are 0.06 ns apart,
against 0.16 ns in run 18.
