First full synthesis and the cluster count
==========================================

The first synthesis of the whole chip ran with every unit at full size and
``NUM_CLUSTERS`` = 4 (ORFS Yosys, ``ABC_AREA = 1``, ``SYNTH_HIERARCHICAL =
1``, slow-corner Liberty, commit ``d1694e9`` plus the unit fixes up to
``c543469``). ``make synth`` took 126 s and 176 MB.

Cells per unit
--------------

Counts are Yosys's, after ``REMOVE_ABC_BUFFERS``. The plan column is the
plan's estimate in the architecture notes.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - without ABC buffers
     - plan
   * - ``gc_canceller`` (4 clusters)
     - 34,357
     - 33,230
     - 16,500
   * - ``gc_correlator``
     - 13,755
     - 12,957
     - 5,500
   * - ``gc_adapter``
     - 5,149
     - 4,844
     - 3,500
   * - ``gc_accum``
     - 1,841
     - 1,681
     - 1,000
   * - ``gc_regs``
     - 1,759
     - 1,446
     - 2,000 with ``gc_spi``
   * - ``gc_frontend``
     - 613
     - 580
     - 1,500
   * - ``gc_mbist``
     - 521
     - 498
     - 1,200
   * - ``gc_spi``
     - 420
     - 395
     -
   * - memory arbiters and wrappers
     - 1,801
     -
     -
   * - ``gc_clkrst``
     - 26
     - 26
     - 300
   * - chip
     - 60,332
     - 57,417
     - 31,500

The chip count includes the 64 pads and 8 macros. Standard-cell area is
0.794 mm2 before scan, against the plan's 0.6 mm2.

Why the count is high
---------------------

The kit has no full-adder or half-adder cell, so every carry-save stage of
the 14 canceller multipliers and the four correlator MACs maps to NAND2,
XNOR2 and inverters (16,492 ``sg13g2_nand2_1`` and 6,765
``sg13g2_inv_1`` in the chip). The multiplier rows alone are 981 cells each,
and the canceller's adder tree 5,534. The unit estimates of the plan assumed
adder cells. A flat Yosys run of the canceller alone with the default ABC
script gave 15,569 cells, so about half of the difference comes from the
mapping. The flow keeps ``ABC_AREA = 1``, which maps for delay on this kit,
and we have not run the whole chip with the default script.

Cluster count
-------------

A cluster costs about 4,700 cells in this mapping (its window, taps, two
multipliers and its share of the tree). Every count from 3 to 5 is above the
33,000 of the requirements, so 3 comes nearest:

.. list-table::
   :header-rows: 1

   * - ``NUM_CLUSTERS``
     - chip cells without ABC buffers
     - distance from 33,000
   * - 3
     - 52,347 (rerun below)
     - 19,347
   * - 4
     - 57,417
     - 24,417
   * - 5
     - about 62,100
     - about 29,100

We set ``NUM_CLUSTERS`` to 3. The specification's limit of 66,000 cells
is a ceiling at twice the estimate of about 33,000, not a target, so it
does not pull the count towards 5 clusters. The planned size is corrected
to about 55,000 cells. The cause is the kit, which has no adder cells, so
each multiplier row maps to NAND2 and XNOR2 gates. Run 09's synthesis gave
55,053 cells.

Rerun at three clusters
-----------------------

Commit ``93d379e`` (three clusters, the adapter's level pass) synthesized
in a clean clone, as CI runs it, gave 55,091 cells, of which 2,744 are
buffers, so 52,347 without them. The canceller fell from 34,357 to 29,643
cells (4,714 for the fourth cluster) and the adapter grew from 5,149 to
5,547 with the level pass. The correlator fell from 13,755 to 12,863,
since its peak list and cluster selection scale with the cluster count. The
other units did not change.
