Die B through global route
==========================

Run 17 took die B (level ``lilac_gc_b``) from change 2's synthesis to global
route in the main checkout's build, with signoff 1.6d and OpenROAD 26Q2 on 6
threads. It is the first run of die B's settings (``flow/settings_b.tcl``)
over die A's stage scripts. The picture beside this record is its detailed
placement, drawn by ``flow/picture.py``: SRAM rows in blue, decap in green,
spare groups in orange.

Floorplan
---------

The core is fixed at 3,193 sites by 406 rows, and release 1.2's netlist
fills it to 64.8%::

    FLOORPLAN cells 736499 um2, macros 788731 um2, utilization 0.648
    FLOORPLAN core 1532.64 x 1534.68 um at (356.16, 355.32), die 2245 um square
    SPARES 81 groups of 13 cells, 19106 um2, 2.38% of 801228 um2 of logic
    DECAP 4186 cells, 53166 um2, 6.64% of the logic area
    SPARES farthest row point 96.9 um from a group, at (356.2, 867.5)

The first floorplan set the side to 1,532.64 um and got 3,194 sites,
because 1532.64 / 0.48 is 3193.0000000000005 in floating point. The setting
is now 1,532.5 um, which rounds up to the same 3,193 sites and 406 rows.
The floorplan check on the stitched database passes every item, with the
starting utilization 0.648 against 0.65, spares 2.22% of the logic with
100.0 um reach on the 171 um grid, decap 6.17% with 40.1 um reach, and 4
chains of 1,486, 1,486, 1,486 and 1,487 flops. The clamp flag of change 1 is
now an ordinary scan flop, the 5,945th. signoff's early run on the same
database passes (4 passed, exceptions, constrained and sdc).

Fanout repair
-------------

Die A's worst paths end in chains of ``sg13g2_buf_1`` named ``fanout*``,
which repair_design builds on placed wires when a net is over the kit's
fanout limit of 8. We ran the repair stage both ways on die B's global
placement (ideal clocks, slow corner):

.. list-table::
   :header-rows: 1

   * - repair stage
     - placed wires only (die A's)
     - buffer trees first (die B's)
   * - buffers after electrical repair
     - 4,982
     - 4,663
   * - of which ``sg13g2_buf_1``
     - 4,553
     - 566
   * - worst setup before timing repair
     - -2.60 ns
     - -0.78 ns
   * - worst setup after timing repair
     - -0.11 ns
     - -0.02 ns

Buffer trees come from ``repair_design -pre_placement``, run before any
wire is estimated, and the placed repair then adds 273 buffers on 236 nets.
Its older spelling ``-buffer_gain`` is deprecated in this OpenROAD and
stopped the first attempt with EST-0104, because it ran after
``estimate_parasitics``. The stage is die A's script with a setting
(``fanout_trees``) that die A leaves unset.

Global route
------------

::

    Metal2          233794         88460           37.84%             0 /  0 /  0
    Metal3          409319        153051           37.39%             0 /  0 /  0
    Metal4          576523        133420           23.14%             0 /  0 /  0
    Metal5          697910        126205           18.08%             0 /  0 /  0
    Total          1917546        501136           26.13%             0 /  0 /  0
    worst slack max 0.18
    worst slack min 0.05

.. list-table::
   :header-rows: 1

   * - at global route
     - die A (run 16's build)
     - die B (run 17)
   * - overflow
     - 0
     - 0
   * - Metal2 / Metal3 usage
     - 33.4% / 29.2%
     - 37.8% / 37.4%
   * - setup before and after the stage's repair
     - -0.29 / 0.00 ns
     - +0.13 / +0.18 ns
   * - hold after the stage's repair
     - +0.05 ns
     - +0.05 ns
   * - standard cells
     - 69,586
     - 68,916
   * - ``sg13g2_buf_1``
     - 5,545
     - 1,605
   * - clock spread, SRAM lead (estimated)
     - not read
     - 0.251 ns, 0.952 to 1.050 ns

The stage times the slow and fast corners in one session with the scan
flops, clock gates, the 5% derate and the clock uncertainty in. Timed alone
at slow from the saved database (``flow/report.tcl``, placement estimate),
the worst func path reads -0.16 ns, a cluster multiplier's sum from a
refill flop, whose data path has no ``sg13g2_buf_1``. Global placement ran
at a density of 0.70, with no cell padding; the congestion report shows no
overflowed tile, so neither was changed. The clock tree's register spread
is judged only once routed and extracted.

Stage times on 6 threads: global placement 21 s, repair 46 s, clock tree
132 s, global route 370 s.
