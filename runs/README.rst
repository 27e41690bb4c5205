Runs
====

One row per run that decided something. Each record beside this file gives
the tool's lines, the diagnosis and what followed. Setup and hold are at the
slow corner unless a record says otherwise. The clock spread is that of the
``clk_core`` registers at slow from ``scripts/clock_report.tcl``, extracted
on a routed database and estimated before routing. Until run 10 the report
timed the wires in the session that extracted them, which left out the
clock nets' wire delay; it now reads the SPEF of an extraction session of
its own. Run 10 read both ways is given both ways; the earlier figures were
not read again (their databases are gone).

.. list-table::
   :header-rows: 1

   * - record
     - design
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - standard-cell area
     - clock spread (ns)
   * - synthesis_first
     - 4 clusters
     - synthesis
     -
     -
     -
     -
     -
     - 0.794 mm2
     -
   * - placement_first
     - 4 clusters
     - detailed placement
     - +0.011
     - 0
     - not repaired (ideal clocks)
     -
     -
     - 0.905 mm2 placed
     -
   * - 01_stitch_clock_tree
     - 4 clusters
     - clock tree
     - +0.003 after stitching
     -
     - +0.050 in shift after ``scan_hold``
     -
     -
     -
     - 0.75 (estimated)
   * - 02_route_four_clusters
     - 4 clusters
     - detailed route (database lost)
     - -0.038 at global route
     -
     -
     - 0
     - 0 router violations
     -
     -
   * - 03_route_three_clusters
     - 3 clusters
     - detailed route, fill
     - +0.01 after global-route repair
     - 0
     - +0.05
     - 0
     - 0 router violations, 1 antenna net left
     -
     -
   * - 04_route_repair
     - 3 clusters
     - hold and setup repair on the routed design
     - -0.139 at sign-off before, +0.063 on the flow's extraction after
     - -0.54 before, 0 after
     - +0.008 at fast
     -
     - 0 router violations
     -
     -
   * - 05_signoff_first
     - 3 clusters
     - full sign-off of the first GDS
     - -0.139 (7 endpoints)
     - -0.54
     - met
     - 0
     - 561 to 64 Pad.fR a layer, 149 M1Fil.c, 14 density windows
     -
     -
   * - 06_signoff_full
     - 3 clusters, rebuilt
     - full sign-off, GDS with bond-pad exits and new fill
     - met in every mode and corner
     - 0
     - met
     - 0
     - fill faults: 101,253 MxFil.a2, 218 off grid, 12 windows over 75%
     - 0.923 mm2 of logic, 1.515 mm2 with macros
     - 0.564
   * - 07_eco
     - 3 clusters
     - ECO round, GDS
     - +0.063
     - 0
     - +0.059
     - 0
     - not run
     -
     -
   * - 08_signoff_eco
     - 3 clusters
     - full sign-off of the ECO round's GDS
     - +0.063, every mode and corner
     - 0
     - +0.059
     - 0
     - clean (only the stale pending row failed); stricter antenna deck: 6 nets over
     - 0.945 mm2 of cells
     - 0.564
   * - 09_antenna_margin
     - 3 clusters
     - margin diodes, rebuilt from an empty build directory, full sign-off
     - +0.061, every mode and corner
     - 0
     - +0.059
     - 0
     - clean; stricter antenna deck: 0 gates over a limit
     - 0.945 mm2 of cells
     - 0.564
   * - 10_clock_balance
     - 3 clusters, level offset
     - balanced clock tree, rebuilt from an empty build directory, full sign-off
     - +0.083, every mode and corner
     - 0
     - +0.053
     - 0
     - clean; stricter antenna deck: 0 gates over a limit
     - 0.963 mm2 of cells
     - 0.432 as first read, 0.399 from SPEF (target 0.25, missed)
   * - 11_clock_trim
     - 3 clusters, level offset
     - clock trim on the extracted chip, rebuilt from an empty build directory, release run
     - +0.085, every mode and corner
     - 0
     - +0.053
     - 0
     - clean; stricter antenna deck: 0 gates over a limit
     - 0.964 mm2 of cells
     - 0.147 (target 0.25, met)
   * - 12_rebuild
     - 3 clusters, level offset
     - two builds and the release build of one commit, equal; release run of 1.0.1
     - +0.084, every mode and corner
     - 0
     - +0.053
     - 0
     - clean; stricter antenna deck: 0 gates over a limit
     - 0.964 mm2 of cells
     - 0.146 (target 0.25, met)
   * - 13_eco1
     - change 1 (metal-only ECO)
     - ECO on run 12's database, sign-off of the new level
     - +0.084
     - 0
     - +0.053
     - 0
     - clean; stricter antenna deck: 0 gates over a limit
     - 0.964 mm2 of cells, 10 spares used
     - not run
   * - 14_release_1_1
     - change 1 (metal-only ECO), release 1.1
     - release run of both levels from an empty build directory, with a second build beside it
     - +0.084, every mode and corner; new paths +3.489
     - 0
     - +0.053
     - 0
     - clean; stricter antenna deck: 0 gates over a limit
     - 0.964 mm2 of cells, 10 spares used, 0 cells added, removed, moved or resized
     - 0.146 (target 0.25, met)
   * - 15_eco2
     - change 2 (metal-only ECO) on release 1.1
     - ECO, sign-off of its level and own checks on the main checkout's build; no release run
     - +0.084, every mode and corner; new paths +3.575
     - 0
     - +0.053
     - 0
     - clean; stricter antenna deck: 0 gates over a limit
     - 0.964 mm2 of cells, 3 more spares used, 2 of change 1's freed, 0 cells added, removed, moved or resized
     - 0.146 (target 0.25, met)
   * - 16_release_1_2
     - change 2 (metal-only ECO), release 1.2
     - release run of all three levels from an empty build directory, compared with the main checkout's build
     - +0.084, every mode and corner; new paths +3.575
     - 0
     - +0.053
     - 0
     - clean; stricter antenna deck: 0 gates over a limit
     - 0.964 mm2 of cells, 13 spares listed as used, 0 cells added, removed, moved or resized
     - 0.146 (target 0.25, met)
   * - 17_die_b_placement
     - die B, release 1.2's netlist at 65%
     - global route
     - +0.18 (flow, two corners); -0.16 timed alone at slow
     - 0
     - +0.05
     - 0
     -
     - 68,916 cells, 1,605 ``sg13g2_buf_1`` (die A 5,545)
     - 0.251 (estimated)
   * - 18_die_b_first_pass
     - die B, trees after placement
     - GDS and signoff run: SIGNOFF FAIL, 26 groups passed
     - -0.046 (signoff)
     -
     - -0.005 (shift, fast)
     - 0
     - antenna 1 net, GatPoly density 13.6%
     - 0.974 mm2 of cells
     - 0.319 (target 0.25, missed)
   * - 19_die_b_fanout_trees
     - die B, trees before placement
     - GDS and signoff run: SIGNOFF FAIL, 28 groups passed (electrical and stale views failed)
     - +0.605 (signoff); +0.30 at global route
     - 0
     - +0.053 (fast)
     - 0
     - clean, GatPoly fill passes; stricter antenna deck: 0 gates over a limit
     - 0.972 mm2 of cells
     - 0.182 (target 0.25, met)
   * - 20_die_b_closure
     - die B, closure stage after the antennas
     - GDS and signoff run: SIGNOFF OPEN, 30 groups passed, only ``top_layer`` (tool row) open
     - +0.605 (signoff)
     - 0
     - +0.058 (fast)
     - 0
     - clean; stricter antenna deck: 0 gates over a limit
     - 0.972 mm2 of cells, 10 drivers resized, 1 shift hold delay cell
     - 0.181 (target 0.25, met)
   * - 21_release_2_0
     - release 2.0: die B and die A's three levels, clean clone
     - release run: SIGNOFF FAIL on all four levels, only ``top_layer`` (tool row) failed; die A's levels equal to release 1.2's commit
     - +0.605 (die B), +0.084 (die A)
     - 0
     - +0.058, +0.053 (fast)
     - 0
     - clean; stricter antenna deck: 0 gates over a limit
     - 0.972 mm2 of cells (die B)
     - 0.181 (die B), 0.146 (die A)
   * - 22_die_b_power_split
     - die B, power split of run 21 and six clock tree trials
     - clock tree (trials on the stitched database)
     - +0.37 after repair (trial x5, placement estimate)
     - 0
     - +0.05 (x5)
     -
     -
     - 55.8 mW estimated at the tree stage (run 21: 71.3)
     - 2.36 to 2.77 ns before routing (x5)
   * - 23_die_b_revision_2
     - die B revision 2: lighter clock tree, closure passes
     - GDS and signoff run: SIGNOFF OPEN, 30 groups passed, only ``top_layer`` (tool row) open
     - +0.478 (signoff)
     - 0
     - +0.050 (fast)
     - 0
     - clean; stricter antenna deck: 0 gates over a limit
     - 0.926 mm2 of cells, 56.0 mW (run 21: 71.4)
     - 0.244 (target 0.25, met)
   * - placement_three_clusters
     - 3 clusters
     - detailed placement
     - +0.018
     - 0
     - -0.420 (ideal clocks, before repair)
     -
     -
     - 0.726 mm2 before scan
     -
   * - bench_mutants
     - 3 clusters
     - RTL bench, mutants, coverage
     -
     -
     -
     -
     -
     -
     -
   * - scan_faults
     - release 1.2
     - stuck-at grading of the final netlist, 98.28% test coverage
     -
     -
     -
     -
     -
     -
     -
