Lilac-GC implementation plan
============================

Lilac-GC is built as one flat level, ``lilac_gc``, in IHP SG13G2: the 64-pad
ring, about 55,000 standard cells, eight single-port SRAM macros, seal ring
and fill. There is no hardened partition. The timing that signoff reports for
``lilac_gc`` is therefore the flat timing of the chip, and the IR-drop limit
belongs to this level alone.

The function, ports and registers are in the Lilac-GC specification and the
Lilac-GC interface. Sizes that depend on the cell count are worked at
``NUM_CLUSTERS`` = 3, the count within 3 to 5 that comes nearest the
estimate of about 33,000 cells. Because the kit has no adder cells, every
multiplier row maps to NAND2 and XNOR2 gates, and the chip synthesizes to
about 55,000 cells (runs/synthesis_first.rst). The specification's limit of
66,000 cells is a ceiling at twice the estimate, not a target.

Flow
----

Synthesis runs in OpenROAD-flow-scripts (``flow/config.mk``) against the slow
corner. Every later stage is our own Tcl in OpenROAD, and each reads the
database that the stage before it saved:

#. floorplan, with the die and core outline, pad ring, bond pads, macro rows
   and keep-outs
#. power grid
#. scan insertion of four chains
#. placement, with the decap and spare groups fixed before global placement
#. clock tree
#. routing
#. ECO
#. finish, with seal ring, fill and GDS

The ORFS platform folder has no views of the 1024x32 and 256x32 macros, so
the flow takes the LEF, Liberty and GDS of all three SRAM types from the kit
(``libs.ref/sg13g2_sram``).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - reaches
   * - ``clk_core``
     - pad ``clk_core``
     - 9.259 ns (``func``, ``mbist``), 50 ns (``shift``)
     - every core register and every SRAM
   * - ``adc_clk``
     - generated on port ``adc_clk``, ``clk_core`` divided by 8
     - 74.072 ns
     - the ADC
   * - ``vid_clk``
     - generated on port ``vid_clk``, ``clk_core`` divided by 8
     - 74.072 ns
     - the decoder
   * - ``spi_sck``
     - pad ``spi_sck``
     - 100 ns
     - the SPI frame registers only

All core logic runs on ``clk_core`` with the sample phase counter (0 to 7) in
``gc_clkrst``. There is no internal divided clock. ``adc_clk`` and ``vid_clk``
are each driven by a flop on ``clk_core``, placed at its own pad and high in
phases 0 to 3. A port on a sample clock is timed against that clock at its
pin.

Setup is timed at slow (1.08 V, 125 C), hold at slow and fast (1.32 V,
-40 C), power at typical (1.20 V, 25 C). Setup uncertainty is 0.3 ns, hold
uncertainty 50 ps, and the SDC derates every cell and net by 5% early and
late. The kit's fast SRAM views are characterized at -55 C, the nearest it has
to the fast corner.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - BIST
     - ``clk_core``
     - constraints
   * - ``func``
     - 0
     - 0
     - idle
     - 108 MHz
     - ``constraints/lilac_gc_func.sdc``
   * - ``shift``
     - 1
     - 1
     - idle
     - 20 MHz
     - ``constraints/lilac_gc_shift.sdc``
   * - ``mbist``
     - 0
     - 0
     - running
     - 108 MHz
     - ``constraints/lilac_gc_mbist.sdc``

In ``func`` every path and the port budgets are timed. ``shift`` times the
chains at 50 ns with the clock gates open, both resets taken from ``rst_n``
and every SRAM enable blocked by ``scan_en``. Its ports carry the tester's
budget, not the board's. ``mbist`` has the clocks and exceptions of
``func``. The BIST paths from ``gc_mbist`` into every wrapper are ordinary
``clk_core`` paths and are timed in both. The specification's port budgets
are judged in ``func`` only, because the datapath is held in reset while BIST
runs.

Clock tree
~~~~~~~~~~

``clk_core`` enters on the west side and feeds 6,009 registers, 110 clock
gates and the 16 clock pins of the eight SRAMs. The tree builder treats the
clock gates and the SRAM pins alike, as the sinks of one shallow trunk, and
builds a subtree of its own below each gate and one for the 2,178 ungated
registers. Without further work the registers' arrival follows the depth of
their subtree. The clock report of run 09 (``make clock-report``, finish
stage, slow corner, extracted) shows where the spread came from:

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - buffers from the pad
     - arrival (ns)
   * - behind a gate, no subtree (FIR and cluster taps, 12 each)
     - 1,232
     - 9
     - 1.405 to 1.423
   * - behind a gate, 1 to 4 levels
     - 1,982
     - 10 to 13
     - 1.583 to 1.871
   * - behind the correlator's MAC gate, 5 levels
     - 617
     - 14
     - 1.967 to 1.969
   * - ungated
     - 2,178
     - 15 to 16
     - 1.740 to 1.864
   * - SRAM clock pins, on the trunk
     - 16
     - 5
     - 0.945

* Gated against ungated and the depth below each gate account for the whole
  0.564 ns. Within one depth the spread is at most 0.027 ns.
* Distance from the west root does not show. Every band of 500 um from the
  pad spans the full range, because the H-tree balances its own branches.
* The fan-out fix-up in ``flow/clock_tree.tcl`` split no net in run 09.
* The SRAM pins lead each register by that register's subtree, 0.46 to
  1.02 ns. The offset was a side effect of the trunk.

Targets at slow, extracted, for the finished chip:

* Register spread at most 0.25 ns. This keeps any skew between two
  ``clk_core`` registers below the 0.3 ns setup uncertainty. At fast it
  scales to about 0.11 ns, so hold repair is needed only on short paths.
* SRAM clock pins 1.0 ns ahead of the register mean, within 0.85 to
  1.15 ns, and at least 0.35 ns ahead at fast. The figures are derived in
  SRAM read path below.

The clock tree stage builds the tree as before and then balances it. Every
branch input (the clock pin of a gate, or the input of the ungated
registers' top buffer) gets a chain of ``sg13g2_buf_2`` cells, placed beside
it, so that the mean arrival of its registers meets one target. The target
is the latest branch, or the SRAM pins plus 1.0 ns if that is later, and in
that case the SRAM pins get chains of their own. A chain cannot be shortened,
so the first round places 70% of the estimated cells and two or three more
rounds fill the rest with the delay that a cell was measured to give on
that branch. The SRAM offset is therefore a designed figure of the stage
(``clock_sram_offset`` in ``flow/settings_route.tcl``), and the clock report
checks it in every run.

The balance works on placement estimates, and the routed tree parts again.
Run 10's, extracted with sign-off's corner factors, spreads its registers
over 0.399 ns at slow (2.390 to 2.789 ns): each branch's estimate was off by
up to 0.3 ns, and the ungated registers' tree hangs 47 registers one level
up, on its level-7 buffers, about 0.12 ns early. Two clock trim stages
(``clock_trim_1`` and ``clock_trim_2``, ``flow/clock_trim.tcl``) therefore
follow the routed repair. Each measures every branch on the extracted slow
corner and then:

* gives registers that arrive more than 0.6 of a cell's delay before their
  branch's mean the nearest whole number of cells, at their leaf buffer's
  input where it drives only such registers, else at each clock pin;
* takes the register target that gives the least spread once every branch
  has the nearest whole number of cells to it, a branch losing at most the
  cells it has, and with equal spread the fewest changes;
* sets each SRAM pin's chain to lead the new register mean by 1.0 ns.

The step is the median delay of a chain cell that drives another chain cell
(about 0.115 ns for ``sg13g2_buf_2`` at slow). New cells are placed at the
pin they drive and legalized with every other cell locked, and only the nets
whose pins changed are routed again. The second stage corrects what the
first one's new wires did. The eco stage then repairs timing on the trimmed
tree.
Run 11, the release build, meets both targets with it: registers spread
0.147 ns at slow, and the SRAM pins lead them by 0.957 to 1.051 ns at slow
and 0.403 to 0.463 ns at fast (runs/11_clock_trim.rst).

The arrivals quoted above for run 09, and run 10's first record, were read
by the clock report in the same session that extracted the wires. Timed
that way the clock nets had no wire delay, and run 10's adapter gate read
0.924 ns against 1.485 ns with sign-off's own SPEF. The report now reads
the SPEF of an extraction session of its own, as the flow's repair stages
do. The comparisons between groups in the table stand, the absolute figures
do not.

Timing exceptions
~~~~~~~~~~~~~~~~~

Each exception carries its reason in the SDC as well.

* ``adc_data`` to the capture register has 5 core periods for setup, because
  the register loads only at the edge that starts phase 5. Hold is checked
  against the next ``adc_clk`` edge, three core periods after the capture,
  because the ADC word changes only after that edge.
* The output register to ``vid_data`` and ``vid_line`` has 4 core periods for
  setup, because the register loads only at the edge that starts phase 4. Hold
  is checked against the next load, 4 core periods after the ``vid_clk`` edge.
* ``spi_sck`` to ``clk_core`` crossings are bounded by one core period and
  have no hold check, because every request crosses through a synchronizer
  and its fields are held until ``gc_regs`` takes them. The way back is
  bounded by half an SCK period, because read data and the acknowledge are
  held for at least two SCK periods.
* ``rst_n`` and ``bist_start`` are synchronized and are bounded by one core
  period. ``spi_cs_n`` is bounded by 20 ns, because it clears the frame logic
  at least half an SCK period before the first edge.
* The MISO enable, which follows ``rst_n`` and ``spi_cs_n``, is bounded by one
  SCK period, because the master reads MISO from edge 33 only.
* ``bist_done`` and ``bist_fail`` are bounded by 20 ns, because the tester
  polls them with no clock of its own.
* ``test_mode`` and ``scan_en`` are set by case analysis in every mode.

No multicycle path lies inside the core. Every multiplier has at least two
pipeline stages, so every ``clk_core`` path is timed in one period.

Floorplan
---------

Die and core
~~~~~~~~~~~~

The core is square at 53% starting utilization, cells and macros over the
core area. The outline below follows the first full synthesis at three
clusters (runs/synthesis_first.rst and runs/placement_three_clusters.rst),
with the macro area from the kit's LEF. It joins the specification's limits
at RTL freeze.

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - area (um2)
   * - ``RM_IHPSG13_1P_1024x16_c2_bm_bist``
     - 236.8 x 336.46
     - 4
     - 318,695
   * - ``RM_IHPSG13_1P_1024x32_c2_bm_bist``
     - 416.64 x 336.46
     - 3
     - 420,548
   * - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 416.64 x 118.78
     - 1
     - 49,489
   * - total
     -
     - 8
     - 788,732

.. list-table::
   :header-rows: 1

   * - quantity
     - arithmetic
     - value
   * - standard cells before scan
     - synthesis at three clusters
     - 0.726 mm2
   * - core area
     - (0.726 + 0.789) mm2 / 0.53
     - 2.857 mm2
   * - core
     - square root, rounded up to the row and site grid
     - 1,690.56 x 1,693.44 um
   * - core ring and gaps, each side
     - two 10 um rings, three 5 um gaps
     - 35 um
   * - pad depth
     - ``sg13g2_IOPad*`` cells are 80 x 180 um
     - 180 um
   * - bond pad and seal-ring allowance
     - 70 + 70 um
     - 140 um
   * - die side
     - 1,693.44 + 2 x 355.32 um, rounded to the grid
     - 2,404 um

The outline stays fixed from RTL freeze on (``core_side_um`` in
``flow/settings.tcl``). The level offset added about 600 cells after the
freeze, which a derived outline would have grown to a 2,408 um die, over the
specification's limit. In the fixed outline the starting utilization is
53.3%, within the floorplan check's 0.5 points of 53%.

The first estimate from the plan's 0.60 mm2 of cells gave a 1,620 um core
and a 2,330 um die. The die is core-limited. Each side's 16 pads sit at
108 um pitch with I/O filler between them.

Pads
~~~~

The pin order of each side is the interface's (Lilac-GC interface, Pin
order). It follows the data flow: the ADC bus, ``adc_clk`` and ``clk_core``
on the west, the corrected video, ``vid_clk`` and ``vid_line`` on the east,
SPI, reset, test and BIST on the north. The south side carries supplies only.
``clk_core`` sits mid-west between a VDD and a VSS pad. The six VDD and six
VSS core pads put at least one of each on every side.

The bond pads are placed against their pad cells and then moved 7 um outward
in the finish stage, where a 7 um strip on each of their metals (Metal2 to
TopMetal2) joins them to the pad cell again. The kit recommends that metal
leave a pad opening over at least 7 um (Pad.fR), and the pad cell's own pin
is only 3 um deep. The bond pads then stand 26.6 um from the inner edge of
the seal ring, against the recommended 25 um (Pad.dR).

Macro rows
~~~~~~~~~~

Every signal pin of the three macro types lies on Metal2 along the lower edge
(in R0). The macros block Metal1 to Metal4 over their whole area and leave
Metal5 free. Their supplies (``VDD!``, ``VDDARRAY!``, ``VSS!``) are Metal4
stripes across the full height.

* The north row is placed in R0 against the north core edge from the west
  corner, pins facing the band: ``u_acc_a``, ``u_acc_b``, ``u_est``. It is
  1,249.92 um long, 1,254.24 um with the gaps between macros, which leaves
  436.8 um of the 1,690.56 um core at the east end for SPI and the
  registers, next to the SPI pads.
* The south row is placed in MX against the south core edge from the west
  corner, pins facing the band: ``u_cap_in``, ``u_ref``, ``u_hist``,
  ``u_cap_out``, ``u_taps``. It is 1,363.84 um long, 1,372.80 um with the
  gaps, which leaves 317.8 um at the east end. ``u_taps`` is 118.78 um high, so 217.7 um of rows lie above
  it.
* Macros in a row abut at the spacing that the kit's rules and the Metal5
  straps need, with no standard cells between them. Both rows sit on the core
  edge, so no short rows are left behind them.

The order follows the requesters. ``u_cap_in`` is at the west end next to
the front end that fills it, ``u_hist`` is near the middle under the
canceller, and ``u_cap_out`` lies between the canceller and the adapter. The
accumulator buffers are north-west near the accumulator, and ``u_est`` is at
the north-east end next to SPI.

Middle band and unit regions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The band between the rows is 1,693.44 - 2 x 336.46 = 1,020.5 um high and holds no
macro from the west pads to the east pads. The datapath crosses the die there
with Metal1 to Metal5 free. Regions are placement guides, not fences.

.. list-table::
   :header-rows: 1

   * - unit
     - cells (estimate)
     - region
   * - ``gc_frontend``, ``gc_accum``
     - 2,500
     - west end of the band, at the ADC and clock pads
   * - ``gc_canceller``
     - 16,500
     - across the middle of the band, clusters above ``u_hist``, output
       stage at the east edge
   * - ``gc_correlator``
     - 5,500
     - under the north row
   * - ``gc_adapter``
     - 3,500
     - above the west half of the south row
   * - ``gc_spi``, ``gc_regs``
     - 2,000
     - north-east, beyond ``u_est``, at the SPI pads
   * - ``gc_mbist``
     - 1,200
     - north side of the band, near the BIST pads
   * - ``gc_clkrst``
     - 300
     - phase counter near ``clk_core``, each sample clock flop at its pad

Every SRAM read register sits at its macro's pins (see SRAM read path).

Routing layers and power grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Signals and clocks use Metal1 to Metal5 and nothing above. Metal5 also
carries the straps over the macros. TopMetal1 and TopMetal2 carry only the grid:

* a core ring on TopMetal1 (west and east sides) and TopMetal2 (north and
  south sides), joined to the twelve core supply pads
* a mesh of TopMetal1 vertical and TopMetal2 horizontal stripes over the
  whole core, macros included
* Metal1 follow-pins on the standard-cell rows, joined to the TopMetal1
  stripes by via stacks
* Metal5 straps across each macro's Metal4 supply stripes, joined to the
  mesh, with ``VDDARRAY!`` on VDD

Stripe widths and pitches are set in the grid script against the IR-drop and
current-density budgets below.

Test
----

Scan
~~~~

There are four chains, in on ``adc_data[3:0]`` and out on ``vid_data[3:0]``
through the scan output mux that ``test_mode`` selects. About 5,000 flops
give about 1,250 per chain in the plan's estimate. The stitched design at
three clusters has 5,843 scan flops in chains of 1,460 and 1,461, so one
load at 20 MHz takes 1,461 x 50 ns = 73 us.

In ``test_mode`` every clock gate is open (``SCE`` of ``sg13g2_slgcp_1``),
and the chip and datapath resets come straight from ``rst_n``, so a shifted
0 cannot clear the chains. The datapath release flop may then sit on a chain,
because the bypass leaves it out of the reset path. ``scan_en`` blocks both enables of every SRAM.

These registers are left off the chains:

* both stages of every reset synchronizer
* the first stage of every data synchronizer
* the SPI registers on ``spi_sck``
* the spare flops

The macros are not tested through scan. ``make scan-sim`` shifts a 0011
pattern and then a random stream through every chain of the final netlist
in Icarus Verilog, compares the tails and reads every flop by its name in
the chain list, so the order of the list is checked too. The kit's flop
models have no delay, so the script simulates a copy of the netlist in
which each flop's outputs are delayed by 0.1 ns. Without it, flops late on
the clock tree take the new value of their predecessor.

Memory BIST
~~~~~~~~~~~

``gc_mbist`` runs March C- over all eight macros at once at 108 MHz. It takes
10 operations a word, so 10 x 1,024 = 10,240 cycles. The eight cycles that
hold the datapath before the macros are blocked, the idle cycles of entry and
exit and the compare pipeline bring the busy time to 10,254 cycles (94.9 us). ``u_taps`` takes part
while the address is below 256. Every wrapper carries a testbench assertion
that no access falls in the cycle before, of or after an ``A_BIST_EN``
change. The bench's ``bist`` and ``bist_fault`` runs pass on the final
netlist in signoff's ``gatesim`` check, from three random starts and from
all ones.

Sizes and margins
-----------------

Register to register
~~~~~~~~~~~~~~~~~~~~

A ``clk_core`` path has 9.259 - 0.3 = 8.959 ns at slow. With the 5% late
derate that is 8.959 / 1.05 = 8.53 ns of path, of which the flop takes about
0.4 ns clock to output and 0.2 ns setup (``sg13g2_dfrbp_1``), which leaves
about 7.9 ns of logic and wire. The early derate on the part of the clock
tree that two flops do not share costs a few tens of picoseconds more.

SRAM read path
~~~~~~~~~~~~~~

The arc is ``A_CLK`` to ``A_DOUT`` (``cell_rise``, the slower edge) in the
kit's slow Liberty (``*_slow_1p08V_125C.lib``). We read it at a 0.19 ns clock
edge and a 10 fF load, which is a read register at the pins.

.. list-table::
   :header-rows: 1

   * - macro
     - table range (ns)
     - at 0.19 ns, 10 fF
     - with 5% derate
     - left of 8.959 ns after 0.2 ns setup
   * - 1024x16
     - 7.12 to 7.42
     - 7.21
     - 7.57
     - 1.19
   * - 1024x32
     - 7.25 to 7.55
     - 7.34
     - 7.70
     - 1.05
   * - 256x32
     - 5.13 to 5.44
     - 5.22
     - 5.48
     - 3.28

About 1 ns is left for the wire from ``A_DOUT`` and the skew between
``A_CLK`` and the register's clock. Each read register is therefore placed
at its macro's pins with nothing between them.

The SRAM clock pins are clocked ahead of their read and address registers
by a designed offset ``d`` (Clock tree). With run 08's sign-off timing in
func mode (``d`` = 0.91 ns at slow and 0.40 ns at fast) the tightest read
path from ``A_DOUT`` had +1.26 ns of setup slack at slow, the tightest hold
at an SRAM input +0.35 ns at slow and +0.15 ns at fast, and the tightest
setup at an SRAM input +2.39 ns. Each of these moves one for one with
``d``, and the fast corner's tree delay is about 0.44 times the slow
corner's, so:

.. list-table::
   :header-rows: 1

   * - check
     - slack as a function of ``d`` (ns, slow)
     - bound on ``d``
   * - read path setup, at least 0.5 ns
     - 0.35 + d
     - d >= 0.15
   * - SRAM input hold at slow, at least 0.25 ns without delay cells
     - d - 0.56
     - d >= 0.81
   * - SRAM input hold at fast, at least 0.1 ns
     - 0.44 d - 0.25
     - d >= 0.80
   * - SRAM input setup, at least 1 ns
     - 3.30 - d
     - d <= 2.30

We take ``d`` = 1.0 ns, within 0.85 to 1.15 ns. Balanced pins (``d`` = 0)
would leave about 0.35 ns on the read path and need delay cells on every
address and data input of every macro, only to gain input setup that has
more than 2 ns to spare. The clock report records the offset of each macro
in every run.

The inputs have the opposite hazard. At the same clock edge the slow tables
ask up to 0.92 ns of hold on ``A_ADDR`` and 0.87 ns on ``A_DIN`` (0.38 ns and
0.33 ns at fast). That can exceed what a flop and the arbiter's multiplexer
give, so hold repair may add delay on the address and data paths into the
macros, and hold is checked at slow as well as fast.

Pad delays
~~~~~~~~~~

The SDC sets a 2.0 ns edge on every input and 10 pF on every output but
``spi_miso``, and the port figures below use the same. ``spi_miso`` takes
8 pF, because the tristate pad's tables end at 10 pF with its own 0.17 pF pin
included. The pad arcs come from the kit's
``sg13g2_io_slow_1p08V_3p0V_125C.lib`` and
``sg13g2_io_fast_1p32V_3p6V_m40C.lib``. Inside the chip we allow 0.5 ns at
slow (0.2 ns at fast) for a flop's clock to output and its wire to the pad,
0.1 ns from an input pad to its register, and 0.5 ns of skew between two port
registers.

.. list-table::
   :header-rows: 1

   * - arc
     - condition
     - slow (ns)
     - fast (ns)
   * - ``sg13g2_IOPadIn`` ``pad`` to ``p2c``
     - 2.0 ns edge, 24 fF
     - 0.13 rise, 1.61 fall
     - 0.05 rise, 1.28 fall
   * - ``sg13g2_IOPadOut16mA`` ``c2p`` to ``pad``
     - 0.1 ns edge, 10 pF
     - 4.27 rise, 4.05 fall
     - 1.84 rise, 1.50 fall
   * - ``sg13g2_IOPadOut4mA`` ``c2p`` to ``pad``
     - 0.1 ns edge, 10 pF
     - 8.63 rise, 8.60 fall
     - 3.76 rise, 3.60 fall
   * - ``sg13g2_IOPadTriOut4mA`` ``c2p`` to ``pad``
     - 0.1 ns edge, 10 pF
     - 8.74 rise, 8.78 fall
     - 3.79 rise, 3.67 fall

ADC input
~~~~~~~~~

Times count from the core edge that starts slot ``n`` at the registers.
Setup at slow:

.. list-table::
   :header-rows: 1

   * - step
     - ns
     - time (ns)
   * - flop clock to output and wire to the pad
     - 0.50
     - 0.50
   * - ``sg13g2_IOPadOut16mA``, rising, gives ``adc_clk`` at the pin
     - 4.27
     - 4.77
   * - ADC data valid
     - 33.00
     - 37.77
   * - ``sg13g2_IOPadIn``, falling
     - 1.61
     - 39.38
   * - wire to the capture register and its setup
     - 0.30
     - 39.68
   * - 5% derate on the 6.48 ns inside the chip
     - 0.32
     - 40.00
   * - capture edge at phase 5, 5 x 9.259, less 0.3 uncertainty and 0.5 skew
     -
     - 45.50

The setup margin is 45.50 - 40.00 = 5.5 ns. For hold at fast, the next ADC
word can appear at the next ``adc_clk`` edge at the pin, 74.07 + 0.20 + 1.84
= 76.11 ns, and reaches the register at 76.21 ns (76.10 ns after the early
derate). The capture edge is at 46.30 ns, plus 0.05 ns uncertainty and 0.5 ns
skew, so the hold margin is 76.10 - 46.85 = 29.3 ns.

Video output
~~~~~~~~~~~~

``y[n]`` is loaded at the edge that starts phase 4 (37.04 ns into the slot),
37.04 ns before the next ``vid_clk`` edge at 74.07 ns.

* Setup at slow: data reaches the pin through ``sg13g2_IOPadOut16mA`` at
  37.04 + 0.50 + 4.27 = 41.81 ns (42.05 ns with the late derate). ``vid_clk``
  reaches its pin at 74.07 + 0.50 + 4.27 = 78.84 ns (78.60 ns with the early
  derate). The decoder needs the data 30 ns before that, and the 0.3 ns
  uncertainty and 0.5 ns skew bring the requirement to 47.80 ns. The margin
  is 47.80 - 42.05 = 5.8 ns.
* Hold at fast: ``vid_clk`` reaches its pin at 0.20 + 1.84 = 2.04 ns (2.14 ns
  late), and the decoder holds for 2 ns. The next load reaches the pin at
  37.04 + 0.20 + 1.50 = 38.74 ns (38.66 ns early). With 0.05 ns uncertainty
  and 0.5 ns skew the margin is 38.66 - 4.69 = 34.0 ns.

The video pads are 16 mA drivers. With the 4 mA pad the data would take
8.63 ns into 10 pF instead of 4.27 ns, which left only 1.2 ns of setup.

SPI
~~~

The master changes MOSI on the falling edge of ``spi_sck`` and samples MISO
on the rising edge, and each direction has 20 ns outside the chip within the
50 ns half period. Times count from the falling edge at the pin.

* MOSI setup at slow: the data is valid at the pin by 20 ns and at the
  register by 20 + 1.61 + 0.2 = 21.81 ns, or 22.10 ns with derate and
  setup. The rising edge reaches the register at 50 + 0.13 + 0.5 (tree
  estimate) = 50.63 ns, 50.30 ns after early derate and uncertainty. The
  margin is 28.2 ns.
* MISO setup at slow: 1.61 (pad) + 0.5 (tree) + 0.4 (flop) + 0.2 (wire) +
  8.78 (``sg13g2_IOPadTriOut4mA``) = 11.49 ns, or 12.06 ns with derate. The
  master needs the data by 50 - 20 = 30 ns, 29.7 ns after uncertainty, so
  the margin is 17.6 ns.
* Hold in both directions is about one half period (50 ns), because the data
  changes only on the opposite edge.

Latency and recursion
~~~~~~~~~~~~~~~~~~~~~

Latency is counted at the pins, from the ``adc_clk`` edge after which the ADC
presents ``x[n]`` to the ``vid_clk`` edge that carries ``y[n]``. Both sample
clock flops switch on the same core edges, so the count is in core cycles.

.. list-table::
   :header-rows: 1

   * - event
     - core cycle
   * - ``adc_clk`` edge that starts slot ``n``
     - 0
   * - capture of ``x[n]`` (phase 5 of slot ``n``)
     - 5
   * - output register loads ``y[n - 2]`` (phase 4 of slot ``n + 1``)
     - 12
   * - capture of the look-ahead sample ``x[n + 1]``
     - 13
   * - output register loads ``y[n]`` (phase 4 of slot ``n + 3``)
     - 28
   * - ``vid_clk`` edge that carries ``y[n]`` (start of slot ``n + 4``)
     - 32

* The latency is 32 cycles.
* The main tap's own sample has 28 - 5 = 23 cycles from capture to the load.
* The look-ahead sample has 28 - 13 = 15 cycles. Every other product is
  formed before it arrives, and its product is issued last.
* A cluster at D = 2 needs ``y[n - 2]``, which is loaded 16 cycles before
  ``y[n]``. That path runs from the output register through the cluster's
  window, the multiplier, the adder tree and saturation back into the output
  register. Delays 2 and 3 take the sample from the output register, since it
  is not yet in ``u_hist``.

Throughput
~~~~~~~~~~

One slot of 8 core cycles takes one sample and gives one output.

.. list-table::
   :header-rows: 1

   * - resource
     - per slot
     - demand
   * - FIR multipliers (6)
     - 48 products
     - 48 taps
   * - cluster multipliers (2 a cluster)
     - 16 products a cluster
     - 16 taps a cluster
   * - ``u_hist`` port
     - 8 accesses
     - 1 write and up to 5 reads (one a cluster), so at least 2 left for SPI
   * - canceller load port
     - 1 load
     - the adapter's tap loads

Adapter cycle budget
~~~~~~~~~~~~~~~~~~~~

The shortest field that the chip accepts is 20 lines of 858 samples, which
is 20 x 858 x 8 = 137,280 core cycles. The adapter starts after the window
closes and must finish before the next window overwrites ``u_cap_in`` and
``u_cap_out``, so its budget is 137,280 - 1,024 x 8 = 129,088 cycles.

The adapter takes four taps in parallel over one read stream, so the
sums need far fewer cycles than one term a cycle would. The figures below
were measured in the adapter's unit testbench at 4 clusters with no
competing traffic. With three clusters the four cluster groups and 16 loads of one cluster
fall away.

.. list-table::
   :header-rows: 1

   * - step
     - accesses
     - cycles
   * - level pass
     - 512 reads of ``u_cap_out`` and ``u_ref`` in parallel
     - about 520
   * - sign pass
     - the same reads again, 512 write-backs
     - 1,025
   * - FIR gradients
     - 12 groups of four taps, one ``u_cap_in`` and one ``u_cap_out`` read
       a sample
     - about 520 a group
   * - cluster gradients
     - 4 groups a cluster, two ``u_cap_out`` reads a sample
     - about 1,290 a group
   * - tap update in ``u_taps``
     - locked read-modify-write of every tap
     - about 1,980
   * - load into the canceller
     - one tap a slot
     - about 930
   * - total
     -
     - 31,417

With 60% competing traffic on every memory the longest update in the unit
testbench took 55,457 cycles, 40% of the 137,280-cycle field. ``u_ref`` is
granted to SPI, then the adapter, then the correlator, so the adapter never
waits for the correlator.

Correlator run time
~~~~~~~~~~~~~~~~~~~

The correlator forms 1,024 lags four at a time in 256 passes over ``u_ref``
and the completed buffer, each shorter than the one before. Uncontended, the
estimate takes 133,894 cycles (1.24 ms) and placement at most 1,113 more
(Lilac-GC specification, Correlator, Run time). The adapter's level and sign
passes stall it by at most 1,024 cycles a field. The shortest 8-field
sequence is 8 x 137,280 = 1,098,240 cycles, so a correlation ends well
before the next ``seq_done``. A correlation can still meet an adapter update
in the same field, which is why the adapter stands ahead of the correlator
on ``u_ref``.

IR drop and current density
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Static drop is linear in current. The specification's limit of 2% at 1.25
times the peak workload's power is therefore 2% / 1.25 = 1.6% at that power,
or 19.2 mV of 1.20 V on each rail. The chip is one flat level, so the whole
1.6% belongs to ``lilac_gc``. The power is taken over the window in which
canceller, correlator and adapter all run, which the workload run prints.

The current-density limit of 70% of the DC limit at 1.25 times that power
is 70% / 1.25 = 56% at the workload's own current. From the technology LEF
(``DCCURRENTDENSITY AVERAGE``) that is:

.. list-table::
   :header-rows: 1

   * - layer
     - DC limit
     - 56%
   * - Metal1
     - 1 mA/um
     - 0.56 mA/um
   * - Metal2 to Metal5
     - 2 mA/um
     - 1.12 mA/um
   * - TopMetal1
     - 15 mA/um
     - 8.4 mA/um
   * - TopMetal2
     - 16 mA/um
     - 8.96 mA/um
   * - Via1 to Via4
     - 0.4 mA a cut
     - 0.224 mA a cut
   * - TopVia1, TopVia2
     - 1.4, 10 mA a cut
     - 0.78, 5.6 mA a cut

For scale, a 10 um TopMetal2 ring segment carries 89.6 mA at 56%.
``make current-density`` reads the segment currents that signoff's IR check
writes for VDD and VSS. A wire segment is divided by the width of the
strap, ring, rail or via metal that it runs along, and the segments of one
via array are added and divided by its cuts. The segments inside the kit's
cells, pads and macros are counted but not judged, because that metal is
the kit's.

Decap and spare cells
~~~~~~~~~~~~~~~~~~~~~

The arithmetic sets the grids, and the placed design is measured against
the targets by ``make check``.

* Decap: at least 5% of the cell area, and every logic cell within 100 um.
  A square box of side ``p`` has no point more than ``p / sqrt(2)`` from its
  centre, so boxes of 65 um keep every point within 46 um of a decap cell
  placed in the box. After global placement every 65 um box of
  standard-cell area gets at least one ``sg13g2_decap_8``, and more in
  proportion to the logic placed in it, until the total reaches about 6% of
  the logic area. At three clusters this placed 53,813 um2 (6.44%), with the
  farthest logic cell 36.2 um from decap.
* Spare cells: at least 1.5% of the cell area, and every standard cell
  within 150 um of a group. A distance of 150 um allows a grid of 212 um, so
  the groups stand on a 9 x 9 grid of at most 200 um over the core, each
  with flops, a multiplexer and NAND, NOR and inverter cells. Inputs are
  tied, the cells are ``dont_touch`` (the flops are left free for the tree
  builder), and no spare flop is on a chain. At three clusters the groups
  hold 19,106 um2 (2.29%), with the farthest cell 111.1 um from a group.

Together they add about 73,000 um2, which placement absorbs in the space
that 53% starting utilization leaves.

Checks of our own
-----------------

Our scripts measure what signoff does not. Each one was run once on a bad
input and failed there.

.. list-table::
   :header-rows: 1

   * - target
     - check
     - bad input that fails it
   * - utilization, keep-outs, pin sides, macro orientation, chains, routing
       layers, decap and spare areas and distances
     - ``make check`` on the stitched database (in CI), ``make check-final``
       on the finished one
     - a copy of the project with the south macro row turned to R0
       (runs/placement_first.rst)
   * - scan shift through every chain
     - ``make scan-sim``
     - a copy of the netlist in which one flop of chain 2 skips its
       predecessor (``--break-chain 2``)
   * - no control output unknown after reset
     - ``make reset-x``, four-state, Icarus Verilog
     - a copy in which the reset pin of the ``bist_done`` flop is tied off
       (``--break-reset bist_done``)
   * - supply current density
     - ``make current-density``
     - the same currents doubled (``--current-scale 2``)
   * - register spread and SRAM clock lead (Clock tree)
     - ``make clock-report`` on a routed database
     - run 09's finished database, whose tree predates the balance (spread
       0.564 ns, SRAM lead 0.808 ns, read in the extracting session), and,
       reading SPEF, run 10's, balanced on estimates only (spread 0.399 ns)
   * - pad order against the interface's pin order
     - ``scripts/views_pads.py`` on the views' pad list, in ``make
       check-final`` and ``make signoff``
     - a copy of the pad list with two pads swapped
   * - hand-off views against the full chip (LEF outline and pins,
       Liberty port timing, written SDC slacks)
     - ``make views-check``
     - a Liberty copy with one arc 5% longer, built in by the target

``make signoff`` runs them all after the sign-off run, except the views
check. signoff's faults group plants a bad input for each in a copy of the
project (runs/faults.rst), all but current density, whose currents stay in
the sign-off run's own folder, which a fault's copy does not carry.

Die B
-----

Die B (level ``lilac_gc_b``, release 2.0) is the design of release 1.2 in a
smaller outline. It takes the synthesized netlist of ``lilac_gc_eco2``
through die A's stage scripts, with its own settings
(``flow/settings_b.tcl``) laid over die A's by ``flow/level.tcl``, under the
make targets ``b-*`` in ``flow/die_b.mk``. Die A's scripts, settings and
results stay as released. Function, pads and targets are die A's, apart
from the outline. Die B's die must stay within 5,050,000 um2 (Lilac-GC
specification, Die B), which sets its starting utilization at 65% in place
of 53%.

Figures marked run 17 are from die B's first run through global route
(runs/17_die_b_placement.rst).

Outline
~~~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - die A
     - die B
   * - starting utilization
     - 53%
     - 65%
   * - core, sites by rows
     - 3,522 x 448
     - 3,193 x 406
   * - core (um)
     - 1,690.56 x 1,693.44
     - 1,532.64 x 1,534.68
   * - core area (um2)
     - 2,862,862
     - 2,352,112
   * - die (um)
     - 2,404
     - 2,245
   * - die area (um2)
     - 5,779,216
     - 5,040,025

Die B's die is 12.8% smaller than die A's. Run 17's floorplan measured
736,499 um2 of cells before scan and 788,731 um2 of macros, 1,525,230 um2 in
all, which is 0.648 of the core. At 65% they would ask for 2,346,508 um2,
which the core holds.

The core is fixed in die B's settings, as die A's is, rather than derived
from each synthesis:

* The floorplan rounds the core up to whole sites and rows and adds
  2 x 355 um for the rings, pads, bond pads and seal ring, rounded up to a
  whole um. At 406 rows that gives 1,534.68 + 710 = 2,244.68, so 2,245 um.
  At 407 rows the core is 1,538.46 um high and the die 2,249 um
  (5,058,001 um2), over the limit.
* A derived core would take the 407th row once cells and macros passed
  1,534.68 x 1,534.68 x 0.65 = 1,530,908 um2, only 5,678 um2 above run 17.
* The floorplan check holds the synthesis to 65% within 0.5 points instead,
  which on this core is about 1,517,000 to 1,541,000 um2 of cells and
  macros.
* ``core_side_um`` is 1532.5, not 1532.64. The floorplan rounds the side up
  to whole sites, and 1532.64 / 0.48 gives 3193.0000000000005 in floating
  point, which rounds up to 3,194 sites. 1532.5 gives 3,193 sites and 406
  rows.
* At die A's 53%, run 17's cells and macros would need 2,877,792 um2, a core
  of 449 rows and a die of 2,408 um (5,798,464 um2), over the limit. This is
  why the specification gives die B 65%.

Pads
~~~~

The same 64 pads stand in the same order, 16 a side (Lilac-GC interface,
Pin order). In run 17's floorplan database every side has its pads at a
pitch of 99 um, which leaves 19 um of I/O filler between the 80 um pad
cells (die A 108 um and 28 um). Slot 1 is centred 379 um from the die
corner along its side and slot 16 at 1,864 um (Lilac-GC interface, Pad positions).
The bond pads, their 7 um exit strips and the seal ring are die A's (see
Pads).

Macro rows and band
~~~~~~~~~~~~~~~~~~~

The rows, their order and their orientation are die A's, on the north and
south core edges. Each macro starts on the first whole site at least
1.92 um past the one before it, so the gaps in a row are 1.92 to 2.40 um.
Run 17's macro stage placed them as below (its MACRO lines, against the
core width of 1,532.64 um). Die A's column is from the same stage of die
A's build, which run 16 rebuilt unchanged.

.. list-table::
   :header-rows: 1

   * - row
     - macros (um)
     - span with gaps (um)
     - left at the east end (um)
     - die A, left at the east end (um)
   * - north, R0
     - 1,249.92
     - 1,254.24
     - 278.40
     - 436.80
   * - south, MX
     - 1,363.84
     - 1,372.80
     - 159.84
     - 317.76

The 278 um east of ``u_est`` take SPI and the registers next to the SPI
pads. Above ``u_taps`` lie 217.68 um of rows, as on die A. The band between
the rows is 1,534.68 - 2 x 336.46 = 861.76 um high (die A 1,020.52 um) and
holds no macro from the west pads to the east pads.

The unit regions are die A's (see Middle band and unit regions), each in
the same place relative to the rows and pads and scaled to the smaller
band. They are placement guides only. The flow sets no region or fence,
and global placement puts the cells by connectivity and timing.

Density, decap and spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The area left for standard cells is the core less the macros and their
10 um halos, clipped to the core. Die B's finished cells are taken as die
A's, 964,370 um2 in run 11, which neither metal-only change altered.

.. list-table::
   :header-rows: 1

   * - quantity (um2)
     - die A
     - die B
   * - core area
     - 2,862,862
     - 2,352,112
   * - macros with their halos
     - 825,745
     - 825,912
   * - left for standard cells
     - 2,037,117
     - 1,526,200
   * - finished cells of 964,370 um2 over that area
     - 47.3%
     - 63.2%

The known risk that decap and spare cells compete with the datapath for
sites is therefore real on die B. Both keep die A's targets and are placed
as on die A, after global placement and before repair spreads the datapath.

* Decap: at least 5% of the cell area and every logic cell within 100 um.
  The flow places 6% on the 65 um grid, as on die A. Run 17 placed 4,186
  ``sg13g2_decap_8`` (53,166 um2, 6.64% of the logic area), with the farthest
  logic cell 38.7 um from decap.
* Spares: at least 1.5% of the cell area and every standard cell within
  150 um of a group. The reach alone allows a 212 um grid, which gives
  8 x 8 groups on die B's core. Those 64 groups of die A's 13 cells
  (235.9 um2 each) would hold 15,097 um2, 1.88% of run 17's logic at
  placement, which the flow's 2% gate (``spare_fraction``) refuses. Die B
  therefore keeps die A's 81 groups on a 9 x 9 grid.
* The spare stage takes ceil(core side / ``spare_pitch_um``) columns and
  lines and spreads them evenly over the core. With 171 um that is 9 both
  ways (1,532.64 / 171 = 8.96, 1,534.68 / 171 = 8.97), with groups 170.3 um
  and 170.5 um apart. 170 um would give 10 x 10.
* Run 17 placed 81 groups (19,106 um2, 2.38% of 801,228 um2 of logic at
  placement), with the farthest row point 96.9 um from a group.

Global placement runs at a density of 0.70 on die B (die A 0.60). Run 17's
global placement reported a minimum feasible density of 0.59. The density,
and any cell padding (``place_padding``, not set), are set from die B's
measured overflow and timing at global route.

Power grid
~~~~~~~~~~

The grid is die A's in structure and settings (see Routing layers and power
grid, and POWER GRID in ``flow/settings.tcl``). Die B's settings change
none of them. A Metal1 rail carries the current of the cells along it
between two via stacks of the mesh, so its current density and its drop
grow about with the local cell density, by 63.2 / 47.3 = 1.34.

.. list-table::
   :header-rows: 1

   * - figure
     - die A, run 16
     - die B, estimate
     - limit
   * - worst current density at 1.25 times the peak
     - 44.1% (Metal1 rail)
     - about 59%
     - 70%
   * - static drop on VDD at the peak workload
     - 0.54%
     - about 0.72%
     - 1.6%

We keep the 75.6 um mesh pitch and the 0.44 um rails. A finer mesh would
add via stacks through Metal2 to Metal5 onto the rails, over the denser
placement where the signals need those tracks. Signoff's IR check and our
current-density script, both in ``make signoff-b``, measure the two figures
on die B's first routed pass.

Die B's first finished pass (run 18) measured 69.7% on a Metal1 rail at
1.25 times the peak (VSS at 1,573.5, 695.5 um), 0.3 points under the limit
and ten over the estimate, and a drop of 0.64% on VDD. The rail current
grows with the cell density along one rail between two via stacks, which
is higher than the average on die B's crowded rows, so a finer mesh over
the band was to be weighed again once the placement of run 19 was measured.
Runs 19 and 20, with the fanout trees placed among their loads, measured
49.8% (VDD rail at 1,887.9, 1,077.3 um) and a drop of 0.57% on VDD, so the
mesh stays as it is.

Clock tree and timing
~~~~~~~~~~~~~~~~~~~~~

The clock targets stand (see Clock tree): registers spread over at most
0.25 ns at slow, and SRAM clock pins 0.85 to 1.15 ns ahead of the register
mean at slow and at least 0.35 ns ahead at fast. The tree is built,
balanced and trimmed again on die B by the same stages, and ``make
b-clock-report`` checks it. Run 18 missed the spread (0.319 ns); runs 19 and
20, with the fanout trees built before placement, read 0.182 and 0.181 ns
on the finished chip.

Die B has the same constraints, modes and corners as die A. Die A closes
with +0.084 ns of setup at slow, and its worst path spends 3.58 of 8.44 ns
(42%) in ten ``sg13g2_buf_1`` from fanout repair, and 57% in buffers and
inverters (run 11, Worst paths). The denser placement of die B adds
detours that this margin can't absorb, so fanout repair is set at its
cause. With ``fanout_trees`` set in die B's settings, the global placement
stage (``flow/global_place.tcl``) first runs ``repair_design
-pre_placement``, which builds buffer trees sized from each net's load
before the cells are placed, and the repair stage then repairs on placed
wires as before. Die A's settings leave it unset, so die A's stages are
unchanged.

Run 17 built the trees in the repair stage, after global placement. On die
B's placement with ideal clocks it left far fewer ``sg13g2_buf_1`` than
fanout repair alone:

.. list-table::
   :header-rows: 1

   * - repair stage
     - placed wires only (die A)
     - buffer trees first (run 17)
   * - buffers after electrical repair
     - 4,982
     - 4,663
   * - of which ``sg13g2_buf_1``
     - 4,553
     - 566
   * - worst setup after timing repair
     - -0.11 ns
     - -0.02 ns

Closure
~~~~~~~

Die A's antenna stage comes after its last routed timing repair and cost
it nothing. On die B its 91 margin diodes and the reroutes around them
added load to nets that the repair had just met, and signoff found the
first finished pass (run 18) 0.046 ns short of setup at slow, eight pins
over a slew or capacitance limit and one SRAM input over the antenna
ratio. A scan input was also 0.005 ns short of hold in ``shift``.

A scripted ECO round on the antenna stage's database, ``make b-closure``
(``flow/closure.tcl``), stands between the antenna stage and the finish. It
extracts the wires with sign-off's corner factors, times shift at fast in a
session of its own (``flow/closure_shift.tcl``) and puts a delay cell in
front of every shift endpoint under the hold margin. It then reads slew and
capacitance at slow on wires extracted with 10% more capacitance than
sign-off's slow corner (``flow/closure_extract.tcl``) and resizes the
driver of every pin over its limit up one step in its cell family
(``sg13g2_buf_1`` to ``sg13g2_buf_2``, ``sg13g2_nand2_1`` to
``sg13g2_nand2_2``); pads, whose pins face the board, and drivers with no
larger cell are left to sign-off. It adds no buffer, so every net keeps
extracted parasitics. Resized and new cells are legalised with every other
cell locked and the changed nets are routed again. A round repeats on a
fresh extraction until it finds no pin over (at most four rounds, or the
stage fails), and the antenna rounds follow. The margin is there because a
reroute moves slews: resized on sign-off's own factor, run 20 left an SRAM
input that the reroute had taken from 0.578 to 0.601 ns, over its 0.595 ns
limit.

Its first trial in run 18 ran the routed repair instead, and made setup
worse (-1.76 ns on the flow's extraction): the repair timed the nets of its
new buffers without parasitics, and those buffers sat on fanout trees whose
loads are spread over 400 um. Resizing alone needs no new parasitics.

The fanout trees themselves were the larger fault. Built in the repair
stage after global placement, their buffers were placed away from their
loads, and run 17's +0.18 ns at global route became -1.22 ns once routed
and extracted. The trees are now built before global placement
(``flow/global_place.tcl``), as ``repair_design -pre_placement`` intends, so
that the placer puts each buffer among its loads (run 19).

Run time
~~~~~~~~

``make signoff`` builds and signs off all four levels. Die B's chain shares
only change 2's synthesis and the antenna deck with the chain of releases
1.0.1 to 1.2, which are made first, so the two run side by side at fixed thread counts, 8 for die A's chain, whose byte-equal builds
were made at 8, and 6 for die B. We expect a release run to take about 4.5
hours (the release run of 1.2, three levels at 8 threads, took 243
minutes). Die B's chain measured in runs 19 and 20 on 6 threads: about
2 h 15 min of stages from synthesis to the GDS (1 h 45 min from global
placement to the antenna stage, 12 min of closure, 8 min of finish), 52
minutes of signoff and about 20 of our own checks, so die A's chain sets
the length of the run. Release 2.0's run (run 21) took 270 minutes: die B's
chain 176 (GDS after 124, its signoff run 33), die A's chain the whole run,
beside a build of release 1.2's commit at the lowest priority. CI runs die B's flow through scan stitching beside
die A's, with the floorplan check and the early run (``make b-ci-flow``).

Die B revision 2
----------------

Revision 2 of die B (release 2.1) is die B at lower power: at most 64.0 mW
at the peak workload at typical, against release 2.0's 71.4 mW (Lilac-GC
specification, Die B revision 2). Outline, pads, RTL, constraints and every
other target are 2.0's. The changes are in die B's settings, in the clock
tree stage and in one new stage on the routed chip, and none of them
changes a result of die A's.

Power budget
~~~~~~~~~~~~

We split release 2.0's sign-off power (run 21) by unit and by class with
``scripts/power_split.py`` before choosing any fix (runs/22_die_b_power_split.rst,
``runs/power_split_21.tsv``):

.. list-table::
   :header-rows: 1

   * - class
     - run 21 (mW)
     - revision 2 at the clock tree stage (mW)
   * - clock network
     - 28.13
     - 12.90
   * - registers
     - 19.52
     - 19.17
   * - macros
     - 12.45
     - 12.45
   * - logic
     - 6.40
     - 6.43
   * - pads
     - 4.89
     - 4.90
   * - total
     - 71.41
     - 55.84

The goal asks for 7.4 mW. The clock network is the only class that can
give it without a change to the RTL or the board: the macros draw what the
datapath reads and writes, the pads drive the board's locked loads, and the
logic is 6.4 mW in all. Within the clock network, 13.7 mW is in the leaves,
which are ``sg13g2_buf_16`` like every other level of the tree, each
driving at most eight registers within 60 um. The second column is the
estimate of ``scripts/power_stage.tcl`` on the clock tree stage's database
with run 21's activity, which read 71.27 mW on run 21's own tree database.
Sign-off read 56.01 mW on revision 2's finished chip (run 23).

The 1,128 ungated bits with an enable draw about 4.8 uW each, and 1,001 of
them load on an enable that is high in under a quarter of the window's
cycles (runs/enable_duty_21.rst). Gating them would save about 4.5 mW more,
at the price of an RTL patch with its proofs and a new synthesis. The tree
leaves enough margin without it, so release 2.1 keeps release 1.2's RTL.

Clock tree
~~~~~~~~~~

The tree stage and both trims are die A's, with four settings of die B's
own in ``flow/settings_b.tcl``:

* Repeaters every 200 um (``clock_buffer_distance``, die A 100). Release
  2.0's H-tree put two or three ``sg13g2_buf_16`` in series on each of its
  first levels, so registers stood 15 to 19 cells behind the pad. At 200 um
  they stand 9 to 15 cells behind it, and the latest branch comes 0.29 ns
  earlier at slow before balancing (2.655 ns against 2.946 ns on placement
  estimates), which also takes 5% OCV off 0.29 ns of common path. 300 um
  gained 0.04 ns more and spread the branches wider.
* Leaf sizing (``flow/clock_size.tcl``, called by the tree stage before
  the balance). Each leaf takes the smallest of ``sg13g2_buf_2``, ``_4``,
  ``_8`` and ``_16`` whose worst load slew at slow on placement estimates
  stays under 0.150 ns. Sign-off holds clock-pin slew to 150 ps at
  typical, and typical cells are about 1.4 times faster than slow ones, so
  0.150 ns at slow is about 0.107 ns at typical, which leaves 20% under
  the limit with the 7 to 18 ps that sign-off's parasitics add to a clock
  net. Sized so, 963 of the 1,050 buffers that drive no other tree buffer
  became ``sg13g2_buf_2``, 77 ``sg13g2_buf_4`` and 8 ``sg13g2_buf_8``, and
  2 stayed ``sg13g2_buf_16``. Upper levels keep the tree builder's sizes: sized the
  same way they all became ``sg13g2_buf_2``, the insertion delay grew by
  1.1 ns and the balance needed 450 more chain cells.
* Balance below the gates (``clock_balance_below_gate``). A gated
  branch's chain stands on the input of the one buffer that its gate drives
  (every gate of die B drives exactly one), so that it stops with the gate.
  The 96 tap gates of the FIR and the clusters clock in 0 to 1.3% of cycles
  in the peak window, and their chains of about seven ``sg13g2_buf_2`` each
  drew 2.4 of the chains' 2.7 mW in run 21. A gate's enable is still timed
  at its own clock pin, ahead of the chain, and its registers' mean arrival
  is the same as with the chain above it.
* The SRAM lead stays 1.0 ns (0.85 to 1.15 ns at slow, at least 0.35 ns at
  fast). The latest register branch still sets the target: before balance
  the SRAM pins already lead it by 1.136 to 1.228 ns, so they get shorter
  ``sg13g2_buf_8`` chains (26 cells against 56). The read paths and their
  margins are unchanged (see SRAM read path), because the lead is.

The register spread target stays 0.25 ns at slow, and the trims set it on
the routed chip as for release 2.0. Hold at fast is repaired by the same
stages.

Recovery stage
~~~~~~~~~~~~~~

A scripted recovery stage on the routed database is planned between the
eco stage and the antenna stage. It makes cells with slack smaller and
holds setup and hold margins, the 0.5 ns SRAM read margin, and slew,
capacitance and fanout with the closure stage's 10% wire margin, and it
leaves clock-tree cells, chains, hold buffers, antenna diodes and spares
alone. Cells that the closure stage resizes come later, so the stage cannot
undo them. It is not in the chain yet. Its trials on release 2.0's routed
database resized about 5,300 cells a round and routed 6,000 to 7,800 nets
again, and each left a slew or shift hold finding that it could not trace
to a resized cell. Revision 2's first pass (run 23) meets the goal without
it.

Closure
~~~~~~~

The closure stage's antenna rounds used to follow its last electrical
round, so a diode that they added was never judged for slew or
capacitance. A pass that adds any diode is now followed by another pass of
electrical rounds on a fresh extraction, at most three passes. In run 23
the first pass added diodes and the second found no pin over a limit.

An SRAM output has no larger cell to take, so the stage used to leave it to
sign-off. Revision 2's first finished chip without it (the trial of run 23)
failed sign-off's electrical group on ``u_cap_in``'s ``A_DOUT[8]``, 68.4 fF
against the kit's 64 fF at slow, because the repeater on that output stood
about 250 um from the pin. The stage now moves the one buffer on such a net
to the output pin, and the legalizer puts it on the nearest free site, so
that the long wire hangs on the buffer. Run 23 moved six such buffers on
``u_cap_in`` and ``u_ref``.

Run time
~~~~~~~~

Run 23's stages from the tree to the GDS took 143 minutes on 6 threads
(stage times in ``build/lilac_gc_b/logs/*.time``): 33 minutes of detailed
routing, about 10 for each of the routed repair, both trims and the eco
stage, 20 for the antenna stage and 33 for the closure stage with its
second pass. The antenna and closure stages ran beside other jobs on the
machine and took about twice release 2.0's time, so a release run should
see about 125 minutes for die B's chain to the GDS, as in run 21, and die
A's chain still sets the length of ``make signoff``.
