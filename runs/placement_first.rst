First placement of the full chip
================================

The first full run of the flow through detailed placement used the RTL with
four clusters (commit ``c543469`` and the unit fixes after it), 8 threads.
It decided the floorplan, the decap and spare scheme, and a repair round
after legalization.

Floorplan
---------

* Standard cells 0.794 mm2 before scan and macros 0.789 mm2 at 53% give a
  core of 2.99 mm2, 1,728.48 x 1,731.24 um at (356.64, 355.32). Starting
  utilization is 0.529.
* The die adds a 70 um seal ring, 70 um bond pads, 180 um pads and 35 um of
  supply rings on each side, so it is 2,442 um square. Each side's 16 pads
  sit at about 113 um pitch with I/O fillers between them.
* The north row (``u_acc_a``, ``u_acc_b``, ``u_est``) is placed R0 with its
  pins facing south, and the south row MX with its pins facing north. The
  macros sit 1.92 um apart, which clears the NWell spacing of their edges.
  DRC has not confirmed that spacing yet.

Decap and spares
----------------

The first placement put a repair buffer 174 um from the nearest decap, so
the decap scheme now puts at least one decap cell in every 65 um box and
more in proportion to the logic placed there.

.. list-table::
   :header-rows: 1

   * - item
     - target
     - measured
   * - decap
     - at least 5% of cell area, every logic cell within 100 um
     - 4,576 ``sg13g2_decap_8``, 6.4% of logic, farthest cell 36.5 um
   * - spare groups
     - at least 1.5% of cell area, every cell within 150 um
     - 81 groups on a 190 um grid, 2.1% of logic, farthest cell 112.5 um

Timing
------

Slow corner, ideal clocks, placement parasitics, 5% derate and 0.3 ns setup
uncertainty (``make report``)::

    worst slack max 0.01
    tns max 0.00

Legalization around the fixed decap and spare cells cost about 0.15 ns of
slack. A repair round after legalization in ``detail_place`` recovered it,
and func and mbist both end at +0.011 ns.

The worst paths run from ``u_canceller/u_fir/select[*]`` through the operand
mux into the first stage of the FIR multipliers. About 3 ns of each is a
chain of ``buf_1`` fanout buffers, because the kit limits fanout to 8 and
each select bit reaches many operand bits. The SRAM read paths have +0.67 ns
with a clock-to-output of 7.5 to 7.7 ns.

Own checks
----------

``make check`` (``scripts/check_floorplan.tcl``) holds the placed design and
the flow settings to the floorplan and scan targets: utilization,
keep-outs, pin sides and order, macro orientation and position, routing
layers, decap and spare reach, and the scan chains once they are stitched.
It was seen to fail on a copy of the project with the south row's
orientation set to R0, where it reported all five south macros with "pins
facing south" and exited 1. The flow's own constraint check was seen to fail
on an SDC that named a missing port (``STA-0366 ... not found``) and on an
unconstrained output, and macro placement stopped on an overlapping
(MPL-0041) and an off-core (MPL-0034) spacing.

Not checked here
----------------

Hold (register to SRAM input was -0.45 ns with ideal clocks, left to the
clock-tree stage), the clock tree, routing, IR drop and current density.
The output pads exceed their Liberty slew and capacitance limits at the
10 pF board load, which the sign-off configuration lists as pad pins held
to their tables.
