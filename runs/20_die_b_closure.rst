Die B: the closure stage in the chain
=====================================

Run 20 is run 19's die B with the closure stage (``make b-closure``,
``flow/closure.tcl``) between the antenna stage and the finish, in the main
checkout's build on 6 threads. Every stage up to the antenna stage is run
19's. The picture beside this record is the finished chip, drawn from its
GDS by ``flow/layout_picture.py``; it is also the README's picture.

Closure stage
-------------

Run 19's signoff found two SRAM inputs over their slew limit and three
buffers over their capacitance limit, all pushed there by the antenna
stage's diodes and reroutes after the last repair. The closure stage now
resizes drivers only (no new buffers, so no net is timed without
parasitics) and judges each round on a fresh extraction.

A first version resized on sign-off's own slow factor. It resized the five
drivers that signoff had named, routed 14 nets again, and
``signoff run --only electrical,rebuilt,slack,antenna`` on its chip then
passed ``rebuilt``, ``slack`` and ``antenna`` but found a new pin::

    FAIL  electrical   25 of 28 items passed
          fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core/u_acc_b/g_1024x32.u_macro/A_BIST_ADDR[1] 0.6007 ns (at most 0.5952)

That input read 0.578 ns on run 19's chip. The reroute around the resized
cells changed its neighbourhood, and a check on sign-off's factor has no
room for that. The stage now judges the wires with 10% more capacitance
than sign-off's slow corner (``flow/closure_extract.tcl``) and repeats
until a fresh extraction finds no pin over::

    CLOSURE shift hold u_core/u_canceller/g_cluster[2].u_cluster/g_tap[13].value[0]$_DFF_PN0_/SCD slack 0.0499
    CLOSURE 1 delay cells for shift hold
    CLOSURE round 1: no larger cell than RM_IHPSG13_1P_1024x16_c2_bm_bist for u_core/u_cap_in/g_1024x16.u_macro, left
    CLOSURE round 1: 10 drivers of pins over a limit with 10% more wire capacitance
    CLOSURE round 1: wire7616 sg13g2_buf_1 -> sg13g2_buf_2
    ...
    CLOSURE 27 nets routed again
    CLOSURE round 2: 0 drivers of pins over a limit with 10% more wire capacitance
    CLOSURE 10 cells resized in 1 rounds
    ROUTE 0 violations, no antenna violation

The ten are five ``sg13g2_buf_1`` (among them ``wire7616``, which drives
that BIST address) and five ``sg13g2_nand2_1`` of the SRAM arbiters. The
SRAM output left alone is ``u_cap_in``'s ``A_DOUT``, whose platform
Liberty has a capacitance limit of 6.4e-14 pF; signoff reads the kit's own
files, where it passes. The stage took about 12 minutes, the finish 8.

Signoff
-------

``make signoff-b SIGNOFF_FLAGS=--record`` (signoff 1.6d, 6 threads, 52
minutes for the signoff run), which wrote die B's rows of
``runs/signoff.csv`` again::

    PASS  rebuilt      6 of 6 items passed
    PASS  antenna      1 of 1 items passed
    PASS  electrical   28 of 28 items passed
    PASS  slack        60 of 60 items passed
    OPEN  routing      5 of 6 items passed
    PASS  lvs          27 of 27 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed, 2873 s
    PASS  goals        6 of 6 items passed
    PASS  faults       1 of 1 items passed
    SIGNOFF OPEN lilac_gc_b (not signed off): 30 passed; open: routing; not applicable: frozen, levels, record

The one open item is ``top_layer``, die B's ``tool:`` row of the pending
list (the 34 signal bond pads on TopMetal2). Figures: setup +0.605 ns at
slow (``u_adapter/load_addr[2]`` to ``update_count[15]``), hold +0.058 ns
at fast (a scan input of ``u_fir``), die 5,040,025 um2 against 5,050,000,
core 2,352,112 um2, cells 971,630 um2, wire 3.04 m, IR drop 0.57% on VDD
and 0.47% on VSS, 71.4 mW on the workload at typical. The worst paths are
in ``runs/worst_paths_die_b.rst`` (``make b-worst-paths RUN=20``).

Own checks
----------

Every own check of ``make signoff-b`` passed (the make exited 0):

* floorplan check: starting utilization 0.648 against 0.65, square core
  1,532.64 x 1,534.68 um, pads on their sides, macros facing the logic,
  top signal layer Metal5, decap 27.5% with 32.1 um reach, spares 2.01%
  with 100.1 um reach on the 171 um grid, 1,053 spare cells with 0 faults,
  chains 1,486 / 1,486 / 1,486 / 1,487;
* stricter antenna deck: 31 rules, 0 gates over a limit;
* current density: 49.8% at 1.25 times the workload (Metal1 rail);
* pads: 64 against the pin order, 0 faults;
* scan shift: 4 chains, 0 tail and 0 load misses, the clamp flag on
  chain 0;
* reset: 0 of 6,177 flops unknown;
* clock: registers 2.680 to 2.862 ns at slow (spread 0.181 ns, target
  0.25), SRAM clock pins ahead by 0.958 to 1.050 ns at slow and 0.414 to
  0.461 ns at fast, targets met;
* input timing: tightest setup +1.186 ns (ADC scan input, slow), hold
  +0.143 ns (ADC scan input in ``shift``, fast);
* power at the peak workload: 57.1, 71.4 and 88.5 mW at slow, typical and
  fast;
* stuck-at grading: 98.21% test coverage of the capture class (318,546
  detected, 3,491 patterns), cross-check against Icarus passed.

Fill from the finish stage: Activ 35.8%, GatPoly 15.3%, Metal1 to
TopMetal2 40.5% to 51.8%.

What is left
------------

Die B's build in the main checkout now meets every target of its level but
the ``top_layer`` tool row. Release 2.0's run, from an empty build folder
in a clean clone, has not been made; it also has to show die A and both ECO
chips equal to release 1.2's run (E1).
