Die B: first pass to GDS and its signoff run
============================================

Run 18 took run 17's global route of die B through detailed routing, the
routed repair, both clock trim rounds, the second repair, the antenna stage
and the finish, in the main checkout's build on 6 threads, and then ran
``make signoff-b`` (views, ``signoff run`` on ``lilac_gc_b`` with signoff
1.6d and our own checks). The picture beside this record is the finished
chip, drawn from its GDS by ``flow/layout_picture.py``.

Verdict
-------

::

    PASS  bench        14 of 14 items passed, 44 s
    FAIL  antenna      0 of 1 items passed, 55 s
            fail nets: 1 nets break an antenna rule: u_core/net6149 on Metal3 at
            u_core/u_cap_in/g_1024x16.u_macro/A_BIST_ADDR[7] (ratio 243.27, at most 200.00)
    PASS  equiv        6 of 6 items passed, 103 s
    FAIL  electrical   22 of 28 items passed, 163 s
            fail slew/func/slow_1p08V_125C: 4 pins over; worst u_core/u_ref/g_1024x16.u_macro/A_ADDR[2]
            0.7101 ns (at most 0.5952)
            fail capacitance/func/slow_1p08V_125C: 4 pins over; worst load_slew7618/X 329.6 fF (at most 300)
    FAIL  slack        57 of 60 items passed, 166 s
            fail setup/func/slow_1p08V_125C: -0.046331 ns (at least 0), ...refill[0]$_DFFE_PN0P_/Q to
            ...g_multiplier[1].u_multiplier/carry[18]$_DFF_PN0_/D
            fail hold/shift/fast_1p32V_m40C: -0.004829 ns (at least 0), adc_data[3] to
            u_core/u_clkrst/adc_clk$_DFF_PN0_/SCD
    PASS  ir           2 of 2 items passed, 829 s
    PASS  lvs          27 of 27 items passed, 1116 s
    PASS  gatesim      20 of 20 items passed, 1378 s
    PASS  mutants      2 of 2 items passed, 1889 s
    FAIL  drc          3 of 4 items passed, 2280 s
            fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.'
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF FAIL lilac_gc_b (not signed off): 26 passed; failed: antenna, drc, slack, electrical,
    record; open: routing; not applicable: frozen, levels

Die B is not signed off. The die area goal passes (5,040,025 um2 against
5,050,000), and so do the bench, equivalence, gate-level simulation, LVS,
IR drop (0.64%, 7.69 mV), rebuilt views 6 of 6 and the planted fault.
``record`` has no row for the level in ``runs/signoff.csv`` yet. The
routing group is open only on the ``top_layer`` tool row of the pending
list.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan check on the final database
     - pass: starting 0.648 against 0.65, decap 32.9% and 30.7 um, spares
       2.01% and 100.0 um on the 171 um grid, 4 chains, layers
   * - pad order
     - 64 pads, 0 faults
   * - scan shift, every chain
     - 4 chains of 1,486, 1,486, 1,486 and 1,487, 0 misses; the clamp flag
       is flop 813 of chain 0
   * - four-state reset
     - 0 of 6,177 flops unknown
   * - peak power at slow, typical, fast
     - 58.66, 73.20, 90.59 mW
   * - current density at 1.25 times the peak
     - 69.7% on a Metal1 rail, under 70% (first run read die A's supply
       shapes, see below)
   * - input timing at the pins
     - setup +1.707 ns (ADC scan input), +4.868 ns (ADC capture), hold
       +29.863 ns; shift results in ``build/input_timing_b``
   * - clock tree
     - missed: register spread 0.319 ns at slow (target 0.25), SRAM lead
       0.982 to 1.050 ns
   * - stricter antenna deck
     - 4 gates over a limit (ratio 305 on Metal3), the two SRAM pins of
       ``net6149``

Two of our checks could not run in ``make signoff-b`` as first written and
failed for that reason. The current density script read die A's final
database for the supply shapes, since its ``--odb`` was not given, and
stopped on the first segment that lay on none of them. Input timing read
its SPEF names from variables that the Makefile sets after the die B rules
are read. Both rules are mended, and both checks then ran on run 18's chip
as listed above.

Causes
------

* Setup, slew and capacitance: the second repair ended at +0.077 ns on the
  flow's extraction. The antenna stage then added 91 margin diodes and
  rerouted their nets, and the worst paths run through them (``u_rows``
  nets of the cluster multipliers). On die A the same stage cost nothing.
* Fanout trees: the routed repair started at -1.22 ns, where run 17's
  global route read +0.18 ns. The worst path ran through an
  ``sg13g2_o21ai_1`` driving 0.144 pF (slew 2.15 ns) to a tree buffer
  500 um away. The trees were built in the repair stage, after global
  placement, so their buffers were not placed among their loads.
* Antenna: two rounds of one diode each left ``net6149`` (``A_BIST_ADDR[7]``
  of ``u_cap_in`` and ``u_ref``) at 243 on Metal3.
* GatPoly density: 13.6% globally, against 15.4% on die A, whose fill
  script die B shares. The smaller die has fewer open rows for the fill.
* Shift hold: the sample clock flop at the west core edge takes
  ``adc_data[3]`` from the pad with 0.005 ns too little delay at fast.
* Clock spread: the trim's second round aimed at 0.138 ns, and the
  finished chip measures 0.319 ns. Not yet traced.

A scripted ECO round on the antenna stage's database (``make b-closure``)
was tried once. It found the shift endpoint (-0.0040 ns on the flow's
extraction), put delay cells in front of five shift endpoints, repaired
22 slew, 25 capacitance and 11 setup misses, routed 82 nets again and
cleared every antenna violation in two rounds, with 0 routing violations.
Timed afterwards on its own extraction, setup was -1.759 ns, on a FIR
``select`` net whose new ``sg13g2_buf_1`` drives 0.27 pF over loads
spread across 440 by 450 um: the repair had timed its new nets without
parasitics. The stage is kept out of the chain to the finish.

Die A after the shared scripts changed
--------------------------------------

Die B's flow changed ``flow/stage.sh`` (not a stage input),
``flow/repair.tcl`` and ``flow/global_place.tcl`` (a guarded setting that
die A leaves unset). Die A was rebuilt in the main checkout from global
placement on, with change 1 and change 2 applied again, and compared with
release 1.2's run (run 16's clean clone) by ``scripts/build_compare.py``:

* 50 of 51 results are byte-equal, the views included. ``global_route.odb``
  differs in one flag bit of 1,224 records, while its DEF, its routing
  guides and every net and instance flag that the database API reads are
  equal, and every later stage, from ``detail_route.odb`` to the GDS, is
  byte-equal. Run 14's and run 16's ``global_route.odb`` are equal to each
  other, and a rerun of the stage from run 16's ``scan_hold.odb`` in a
  scratch folder gives the new bytes, so the difference follows this
  session's runs and not the scripts' change, which adds no command for
  die A. It is not explained.
* Both ECO chips: 26 of change 1's and 27 of change 2's files in
  ``final`` and ``views`` equal, byte for byte or apart from GDS and SPEF
  dates. The SPEF and timing reports that the clock report and
  ``make eco2-timing`` write were not made in this rebuild.

Stage times on 6 threads: detailed route 48 min, routed repair 13 min,
clock trims 10 and 10 min, second repair 12 min, antenna stage 26 min,
finish 6 min; signoff run 38 min.
