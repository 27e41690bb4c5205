Die B: where the power goes, and a lighter clock tree
=====================================================

Run 22 measures release 2.0's power before any change and tries clock
trees on die B's stitched database. The table is ``runs/power_split_21.tsv``,
written by ``scripts/power_split.py`` from the final netlist of run 21's
build and sign-off's ``power/instances.tsv`` of run 21 (typical, peak
window of ``workload``, 71.406 mW). The script traces the clock network
from the ``clk_core`` and ``spi_sck`` pads through buffers, inverters and
gates, and sorts each tree cell as trunk (above every gate), below a gate,
leaf (drives a register or SRAM clock pin), delay chain or gate.

Run 21 by class
---------------

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - mW
   * - clock network
     - 2,933
     - 28.13
   * - macros
     - 8
     - 12.45
   * - registers with no gate
     - 2,246
     - 10.89
   * - registers behind a gate
     - 3,931
     - 8.63
   * - logic
     - 55,962
     - 6.40
   * - pads
     - 128
     - 4.89

The clock network, split:

.. list-table::
   :header-rows: 1

   * - part
     - cells
     - internal (mW)
     - switching (mW)
   * - leaf buffers and leaf nets
     - 1,002
     - 10.15
     - 3.53
   * - trunk
     - 473
     - 4.47
     - 2.94
   * - below a gate, above the leaves
     - 430
     - 2.05
     - 1.38
   * - register delay chains
     - 825
     - 1.73
     - 1.08
   * - SRAM delay chains
     - 56
     - 0.44
     - 0.11
   * - gates
     - 111
     - 0.19
     - 0.01

The cause is plain in the masters. The tree builder gave every level its
characterization buffer: 1,018 of the leaves, 269 trunk buffers and 286 of
those below gates are ``sg13g2_buf_16``, whose internal power is about
10 uW at 108 MHz, while a leaf drives at most eight registers within a
60 um cluster. Registers sit 15 to 19 cells behind the pad, because the
trunk gets a repeater every 100 um (the H-tree's first levels are three
``sg13g2_buf_16`` in series).

The delay chains sit above the gates. 786 of the 825 register chain cells
feed a gate, and 692 of those feed the 96 tap gates of the FIR and the
clusters, whose clocks run at 0 to 1.3% of ``clk_core`` in the peak window
(the gate's ``GCLK`` activity in run 21). The same chains below their gates
would draw 0.04 mW instead of 2.70.

Two more findings were not acted on. The 162 spare flops take the core
clock (so that an ECO needs no clock wire) and draw 0.94 mW, with their
share of the leaves on top; the tree changes below meet the goal without
touching the spares. The registers with no gate are listed with the duty
of their enable in ``runs/enable_duty_21.rst``.

Tree trials
-----------

Each trial ran the clock tree stage on the stitched database of the main
build of ``9c30b6f`` (4 threads), with one setting changed in a settings
file outside the repository, and ``scripts/power_stage.tcl`` estimated the
peak power of its database with run 21's activity and wires estimated from
placement. On run 21's own tree database the estimate is 71.27 mW against
sign-off's 71.41, so the clock tree database predicts sign-off's figure to
0.2%. Clock tree cells are numbered anew in each build, so the estimate
gives every tree cell the activity of the gate or pad above it rather than
run 21's activity under the same name.

.. list-table::
   :header-rows: 1

   * - trial
     - repeaters (um)
     - sized
     - chains
     - registers before balance (ns)
     - target (ns)
     - chain cells
     - setup after repair (ns)
     - power (mW)
   * - run 21
     - 100
     - none
     - above gates
     - 2.009 to 2.985
     - 2.946
     - 852
     - +0.31
     - 71.27
   * - x2
     - 100
     - every level
     - above gates
     - 2.405 to 4.083
     - 4.016
     - 1,417
     - -0.15
     -
   * - x1
     - 200
     - every level
     - above gates
     - 2.275 to 3.845
     - 3.785
     - 1,310
     - -0.05
     - 57.10
   * - x3
     - 200
     - leaves
     - above gates
     - 1.904 to 2.689
     - 2.655
     - 674
     - +0.37
     - 57.72
   * - x5
     - 200
     - leaves
     - below gates
     - 1.904 to 2.689
     - 2.655
     - 702
     - +0.37
     - 55.84
   * - x6
     - 300
     - leaves
     - below gates
     - 1.648 to 2.668
     - 2.615
     - 714
     - +0.43
     - 55.70

Sizing every level to the slew limit made the whole tree ``sg13g2_buf_2``
and added 1.1 ns of insertion delay and 450 chain cells, so only the leaves
are sized (``clock_size_height`` 0). At 200 um the trunk loses one repeater
on most branches and the register target falls by 0.29 ns. 300 um gives
0.04 ns less and a wider spread before balance, so 200 um is kept. With
``clock_balance_below_gate`` the chains of the gated branches stand on the
input of the one buffer that each gate drives (all 111 gates drive exactly
one), and the clock network falls from 27.93 to 12.90 mW at this stage.

x5's settings went into ``flow/settings_b.tcl``, and the clock tree stage
of the main build (run 23) repeated x5's balance exactly: 702 delay cells,
target 2.655 ns, +0.38 ns before repair.

.. list-table::
   :header-rows: 1

   * - part (clock tree stage, mW)
     - run 21's tree
     - x5
   * - leaf buffers and leaf nets
     - 14.87
     - 5.93
   * - trunk
     - 6.43
     - 4.27
   * - below a gate
     - 3.24
     - 2.15
   * - register chains
     - 2.61
     - 0.05
   * - SRAM chains
     - 0.50
     - 0.26
   * - gates
     - 0.21
     - 0.20
   * - whole chip
     - 71.27
     - 55.84

Not checked here: the clock slew at sign-off, the spread after routing and
the SRAM lead at fast, which the trims and sign-off of run 23 measure.
