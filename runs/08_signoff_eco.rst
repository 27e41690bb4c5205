Full sign-off of the ECO database
=================================

This run judged the GDS of record 07 (the ECO round and the fill in pieces of
at most 4.8 x 4.8 um with a 45% tile cap), built from commit ``1d1ad04``. No
stage was rerun. We ran ``signoff run signoff/lilac_gc.toml -j 8 --record``
(signoff 1.6d) and the own checks on it.

Sign-off
--------

The run took 118 minutes and ended::

   FAIL  drc          3 of 4 items passed, 7057 s
           fail pending/*: nothing fails under the pending row lilac_gc:drc: remove the row
   SIGNOFF FAIL lilac_gc (not signed off): 27 passed; failed: drc; open: routing;
   not applicable: frozen, rebuilt, levels, faults, record

The kit's decks found nothing. The only drc item that failed is the pending
row of record 06, which was then removed from ``tb/pending``. The routing item
``top_layer`` was tried again with this version of the command and still
counts the 34 signal bond pads as nets above Metal5, so its ``tool:`` row
stays.

.. list-table::
   :header-rows: 1

   * - check
     - record 06
     - this run
   * - slack
     - 60 of 60
     - 60 of 60, setup +0.063 ns (FIR multiplier carry), hold +0.059 ns
       (a shift path at fast)
   * - electrical
     - 16 of 28
     - 28 of 28
   * - drc
     - fill faults: 101,253 MxFil.a2, 218 off grid, 12 windows over 75%,
       Metal3 to Metal5 over 60%
     - no fault from any deck (only the stale pending row)
   * - global density (drc density table)
     - Metal3 to Metal5 above 60%
     - Activ 36.3%, GatPoly 15.5%, Metal1 45.0%, Metal2 42.3%, Metal3 49.5%,
       Metal4 51.9%, Metal5 52.0%, TopMetal1 43.6%, TopMetal2 39.6%
   * - lvs
     - 27 of 27
     - 27 of 27
   * - ir
     - 0.54% VDD, 0.44% VSS
     - 0.54% VDD (6.53 mV), 0.44% VSS (5.29 mV), against 1.6%
   * - power
     - 71.35 mW
     - 71.35 mW at the typical corner over the peak window
   * - routing
     - open (``tool:`` row)
     - open (``tool:`` row)
   * - every other group
     - pass
     - pass; mutants with the survivors 14, 93 and 107

``--record`` wrote ``runs/signoff.csv``: setup +0.062622 ns, hold
+0.058858 ns, 944,615 um2 of cells, 2.78 m of wire.

The bench change of commit ``a55bec7`` (the test-mode capture check, see
``runs/bench_mutants.rst``) came after this run started, so its mutants
item still lists survivor 14. The new bench was run on this netlist with
``--only lock,design,bench,gatesim -j 4`` (gatesim 14 of 14).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-final``
     - pass: decap 76.88% of the logic area, farthest logic cell 30.7 um
       from decap; spares 2.07%, farthest cell 111.1 um from a group; 1,053
       spare cells with tied inputs; chains of 1,460 and 1,461; 384 bond-pad
       exit strips, no shape off its layers
   * - ``make scan-sim``
     - pass: 4 chains, 1,590 tail bits and 2,920 load bits each, 0 misses
       (Icarus, 216 s)
   * - ``make reset-x``
     - pass: no control output unknown, 0 of 6,075 flops unknown after reset
   * - ``make current-density``
     - pass: Metal1 at 42.1% of the DC limit at 1.25 times the power, every
       other layer and cut under 8%
   * - clock report
     - clk_core registers 1.405 to 1.969 ns at slow (0.613 to 0.861 at
       fast), SRAM clock pins 0.945 ns (0.414), fanout at most 8
   * - ``make antenna-strict`` (new)
     - fail: 12 gate shapes on 6 nets, cumulative ratio 200.3 to 251.3
       against 200 on Metal3

Stricter antenna deck
---------------------

The kit's antenna deck, as sign-off runs it, counts a gate as protected once
any diffusion shares its net, also one that a higher metal joins. The
stricter copy (``make antenna-strict``, the kit's deck with that rule edited
at run time) counts only what the layers judged so far connect. It took 64
minutes and found::

   FAIL Ant.b_Metal3         12 items
        ratio     251.3  Ant.b_Metal3     lilac_gc polygon: (1504.735,429.99;...)
   31 rules, 12 gates over a limit

The six nets were traced through the GDS and the DEF:

.. list-table::
   :header-rows: 1

   * - gate
     - net
     - ratio
     - Metal3 run on the gate side
   * - ``u_taps`` ``A_BIST_ADDR[7]``
     - ``u_core/u_taps/net5897``
     - 251.3
     - 178 um
   * - ``u_cap_out`` ``A_ADDR[5]``
     - ``u_core/u_cap_out/net2660``
     - 247.3
     - 173 um
   * - ``u_ref`` ``A_BIST_ADDR[0]``
     - ``u_core/net5954``
     - 244.9
     - 193 um
   * - ``u_cap_in`` ``A_ADDR[1]``
     - ``u_core/cap_in_addr[1]``
     - 237.8
     - 188 um
   * - ``u_taps`` ``A_BIST_ADDR[1]``
     - ``u_core/u_taps/net5945``
     - 206.1
     - 135 um
   * - clock gate of cluster 0 tap 14, ``GATE``
     - ``_0005_`` of cluster 0
     - 200.3
     - 178 um

On each, the router ran a long Metal3 wire from above the pin and climbed to
Metal4 only at its far end, where the driver joins. ``check_antennas`` does
judge these gates without the driver's diffusion on Metal3, but its ratios
were just under 200: 199.1 at the clock gate, and 162.1 to 197.8 at the SRAM
inputs, because the SRAM LEF leaves out about 14 um2 of Metal2 inside the
macro, which the deck reads in the GDS (for ``A_ADDR[5]`` of ``u_cap_out``
176.8 against the deck's 247.3). The flow's repair keeps a 40% margin only at
global route, and the check after detailed routing has none. Record 09 adds
diodes in the ``antennas`` stage for every gate pin near the limit on a
layer that has not yet reached its driver.

SRAM clock pins
---------------

The tree clocks every SRAM 0.91 ns (slow) and 0.40 ns (fast) ahead of its
read and address registers. Sign-off timing of this run, in func mode:

* tightest read path from ``A_DOUT``: +1.262 ns setup at slow
  (``u_acc_b`` ``rdata[29]``)
* tightest SRAM input: +2.390 ns setup at slow (``u_taps`` ``A_DIN[13]``),
  hold +0.350 ns at slow and +0.149 ns at fast (``u_est`` ``A_DIN``)
* the kit's SRAM hold on ``A_DIN`` is 0.87 ns at slow

Balancing the pins would take the offset from the read path and from that
hold margin, leaving roughly +0.3 ns on the read path and about -0.56 ns
(slow) and -0.25 ns (fast) of hold on every macro's address and data pins
(by subtraction, not by a timing run). The plan (Sizes and margins, SRAM read path) now
keeps the early clock, and this is no longer an open item.

Not run
-------

* The strict antenna deck is not part of sign-off; its result above is from
  our own target.
* Mutant 14 on the new bench ran in the bench record's own run, not here.
