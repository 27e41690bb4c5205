Placement at three clusters
===========================

Commit ``93d379e`` (``NUM_CLUSTERS`` = 3 and the adapter's level pass) was
taken through detailed placement in a clean clone, as CI runs it, and timed
with ``flow/report.tcl`` at the slow corner with ideal clocks and placement
parasitics::

    FLOORPLAN cells 725522 um2, macros 788731 um2, utilization 0.529
    TIMING func detail_place slow: setup WNS 0.018 ns, TNS 0.000 ns, hold WNS -0.420 ns
    TIMING mbist detail_place slow: setup WNS 0.018 ns, TNS 0.000 ns, hold WNS -0.420 ns

.. list-table::
   :header-rows: 1

   * - figure
     - four clusters (first placement)
     - three clusters
   * - standard-cell area before scan
     - 794,257 um2
     - 725,522 um2
   * - setup WNS, func and mbist
     - +0.011 ns
     - +0.018 ns
   * - TNS
     - 0
     - 0
   * - decap
     - 6.4%, 36.5 um reach
     - 6.44%, 36.2 um reach
   * - spares
     - 2.1%, 112.5 um reach
     - 2.29%, 111.1 um reach
   * - scan chains (stitched)
     - 1,599 to 1,600 flops
     - 1,460 to 1,461 flops

The worst paths now start in the adapter (``group`` to ``cap_out_wdata``,
through the new level pass) and at the FIR operand select, as before. Both
meet the clock with little to spare, so any loss at the clock tree or in
extraction will show there first.

The hold figure is with ideal clocks and before any hold repair; the clock
tree stage repairs hold. The floorplan and scan check (``make check``) and
signoff's early run passed on the stitched database of the same clone, the
early run after the shift-mode constraints of ``adc_data[9:4]`` were made
asynchronous (commit ``051ee8f``).
