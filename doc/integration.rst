Lilac-GC integration notes
==========================

Lilac-GC is a complete chip in IHP SG13G2. The ghost-cancel core, eight SRAM
macros and the 64-pad ring are laid out flat with seal ring and fill on a
die of 2,404 x 2,404 um. It runs from one 108 MHz clock and sits between a
10-bit video ADC and the decoder, in place of an earlier part whose pinout
and delay it keeps. The pins, registers and SPI protocol are in the Lilac-GC
interface, and the function is in the Lilac-GC specification.

We give the chip of release 1.2: the chip of release 1.1 with change 2, the
fix of the handshake between the adapter and the correlator and the new
``ID``, made as a second metal-only ECO on its final database (see Release
1.2 below). The chips of releases 1.0.1, 1.1 and 1.2 were built from an
empty build directory and judged by ``make signoff SIGNOFF_FLAGS=--release``
in a clean clone of commit ``595e1cc`` (run 16,
runs/16_release_1_2.rst). Every figure below is from that run, for the chip
of release 1.2, unless its row says otherwise. The chip is not signed off
(see Open items).

Release 1.1
-----------

Release 1.1 reads ``ID`` as 0x4C470002 (release 1.0 and 1.0.1 read
0x4C470001), so that software can tell the layouts apart. Its ``STATUS``
bit 6 CLAMPED is set when the adapter clamps a cluster tap at
+``IIR_CLAMP`` or -``IIR_CLAMP`` during an update and cleared when the next
update starts, by ``rst_n``, by ``CTRL.CORE_RESET`` and by BIST. After
``UPDATE_COUNT`` steps the host reads it to learn whether that update
clamped (Lilac-GC specification, Clamp flag). A flag that stays set from
update to update means that the recursive taps want more than the clamp
allows: the host strengthens the leakage, which is a smaller nonzero
``LEAK_SHIFT``, or lowers ``STEP``. Everything else, pins, pads, timing
budgets, registers and their reset values, is that of release 1.0.1.

The change is made from ten spare cells that were already placed, with no
cell added, moved or resized and only 24 nets routed again, so the masks
below Metal2 are those of release 1.0.1.

Release 1.2
-----------

Release 1.2 is the layout of 1.1 with change 2, a second metal-only ECO
made from three spare cells already placed, with no cell added, moved or
resized and 11 nets routed again. It removes the hang of releases 1.0 and
1.1 (see Open items): the correlator now takes an adapter that waits to
start, so a tap load or update that meets the start of a cluster placement
runs after it (Lilac-GC specification, Handshake with the adapter). ``ID``
reads 0x4C470003. Pins, pads, budgets, registers and the clamp flag are
those of 1.1.

Its release run failed only the ``top_layer`` tool row, as on the other
two levels, and every own check of its chip passed, with the same setup,
hold, IR drop, current density and power as 1.1 (run 16).

Supplies and pads
-----------------

.. list-table::
   :header-rows: 1

   * - supply
     - nominal
     - characterized
     - pad cell
     - west
     - east
     - north
     - south
   * - VDD, core
     - 1.20 V
     - 1.08 to 1.32 V
     - ``sg13g2_IOPadVdd``
     - 1
     - 1
     - 2
     - 2
   * - VSS, core
     - 0 V
     -
     - ``sg13g2_IOPadVss``
     - 1
     - 1
     - 2
     - 2
   * - IOVDD, pad ring
     - 3.3 V
     - 3.0 to 3.6 V
     - ``sg13g2_IOPadIOVdd``
     - 1
     - 1
     - 1
     - 6
   * - IOVSS, pad ring
     - 0 V
     -
     - ``sg13g2_IOPadIOVss``
     - 1
     - 1
     - 1
     - 6

The slots are those of the Lilac-GC interface (Pin order). The south side
carries supplies only, and each of the other sides has at least one pad of each
supply among its signals. ``clk_core`` sits mid-west between a VDD and a VSS
pad.

Every core supply pad must be bonded, because the grid is fed from all
twelve. With all of them bonded the static IR drop at the peak workload is
0.54% on VDD (6.50 mV).

.. list-table::
   :header-rows: 1

   * - pins
     - pad cell
   * - ``clk_core``, ``rst_n``, ``test_mode``, ``scan_en``, ``adc_data[9:0]``,
       ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``bist_start``
     - ``sg13g2_IOPadIn``
   * - ``adc_clk``, ``vid_clk``, ``vid_data[9:0]``, ``vid_line``
     - ``sg13g2_IOPadOut16mA``
   * - ``bist_done``, ``bist_fail``
     - ``sg13g2_IOPadOut4mA``
   * - ``spi_miso``
     - ``sg13g2_IOPadTriOut4mA``

On the board:

* ``test_mode`` and ``scan_en`` must be tied low.
* ``bist_start`` is tied low unless a tester or the host drives it.
* ``spi_miso`` needs a pull resistor if the host reads it while ``spi_cs_n``
  is high, because the pad is then high impedance.

Power
-----

Power is taken at the peak workload, the 216.92 us of the bench's workload
run (from 7,327.95 us on) in which the canceller, the correlator and the
adapter all run. The toggle counts come from a simulation of the final
netlist without cell delays, which leaves glitch power out.

.. list-table::
   :header-rows: 1

   * - corner
     - total
     - pad cells
     - VDD current (estimate)
     - source
   * - typical, 1.20 V, 3.3 V, 25 C
     - 74.30 mW
     - 4.89 mW
     - 57.8 mA
     - signoff's power group, run 16
   * - typical
     - 74.29 mW
     - 4.89 mW
     - 57.8 mA
     - ``scripts/power_corner.tcl`` in ``make signoff-eco2``, run 16 (equal to release 1.0's in run 11)
   * - slow, 1.08 V, 3.0 V, 125 C
     - 59.33 mW
     - 4.02 mW
     - 51.2 mA
     - ``scripts/power_corner.tcl`` in ``make signoff-eco2``, run 16 (equal to release 1.0's in run 11)
   * - fast, 1.32 V, 3.6 V, -40 C
     - 92.28 mW
     - 5.87 mW
     - 65.5 mA
     - ``scripts/power_corner.tcl`` in ``make signoff-eco2``, run 16 (equal to release 1.0's in run 11)

* Our script reads the final database, the SPEF that signoff extracted for
  the corner and the activity that signoff applied. On the ECO chip of 1.1
  (``make eco1-power``, with parasitics and activity from a ``signoff run
  --only parasitics,power`` of its level) it gives the same totals as on
  release 1.0 to 0.01 mW, since the ten spare cells that change 1 uses
  were powered before. Its typical total is
  0.01% under signoff's because the timer leaves the SRAM read-data nets
  without activity (run record Peak power at three corners).
* The pad cells' power is mostly the charging of the board loads, which
  IOVDD supplies. The VDD current is the total less the pad cells, divided
  by VDD, so any share of the pad cells on VDD is left out.
* The fast corner draws the most. The kit's fast SRAM views are
  characterized at -55 C, the nearest it has to -40 C.

The figures are rebuilt after ``make signoff``, one corner a run, into
``build/power_corner`` (``make eco1-power`` and ``make eco2-power`` for the
ECO chips)::

   POWER_CORNER=slow_1p08V_125C openroad -exit -no_init -no_splash -threads 4 scripts/power_corner.tcl

Board timing
------------

The constraints take a 2.0 ns edge on each input and 10 pF on each output
but ``spi_miso``, which takes 8 pF because the tristate pad's tables end at
10 pF with its own pin included. A heavier load slows the output pads and
takes from the output setup slack below.

The table gives the budgets of the Lilac-GC interface (Port timing) and the
slack at the pins in ``func``, setup at slow and hold at fast, on the chip
of release 1.2 in run 16: for the outputs from signoff's reports, for the
inputs from our input timing (``make signoff-eco2``), which times every
input path from the final database with signoff's SPEF.

.. list-table::
   :header-rows: 1

   * - port
     - budget outside the chip
     - setup slack, slow
     - hold slack, fast
   * - ``adc_data``, to the capture registers
     - valid 33 ns after the ``adc_clk`` rise at the pin, held until the next
       rise
     - +4.556 ns (``adc_data[7]``)
     - +29.943 ns (``adc_data[2]``)
   * - ``adc_data[3:0]``, to the first flop of each scan chain
     - the same
     - +1.288 ns (``adc_data[1]``)
     - +31.072 ns (``adc_data[3]``)
   * - ``vid_data``, ``vid_line``
     - 30 ns setup and 2 ns hold at the decoder against the ``vid_clk`` rise
       at the pin
     - +4.989 ns (``vid_data[8]``)
     - +34.399 ns (``vid_data[4]``)
   * - ``spi_mosi``
     - valid at most 20 ns after the ``spi_sck`` fall, held until the next
       fall
     - +27.538 ns
     - +49.796 ns
   * - ``spi_miso``
     - valid at the host 20 ns before the next ``spi_sck`` rise
     - +17.700 ns
     - +55.196 ns (run 11; not among the paths of signoff's hold report in run 16)
   * - ``bist_done``, ``bist_fail``
     - read within 20 ns by a tester that polls them
     - +9.314 ns (in ``shift``)
     - no hold check

Notes on the table:

* The scan input paths from ``adc_data[3:0]`` are used in ``shift`` only,
  but ``func`` times them against the ADC budget too. They are the tightest
  ADC paths.
* In ``shift`` the scan inputs have the least hold, +0.083 ns from
  ``adc_data[3]``; in ``func`` and ``mbist`` they have over 31 ns.
* ``spi_cs_n`` falls at least 50 ns before the first rising ``spi_sck`` edge
  of a frame, rises no sooner than the ``spi_sck`` fall that follows the
  frame's last rising edge, and stays high for at least 50 ns between frames.
* ``bist_start`` stays low for at least two ``clk_core`` periods before it
  rises, and high for at least two.
* ``rst_n`` is synchronized inside the chip and has no board budget.

``clk_core`` must not be faster than 108 MHz (9.259 ns), and the 0.3 ns
setup uncertainty is the only allowance for its jitter. ``adc_clk`` and
``vid_clk`` are ``clk_core`` divided by 8, high in phases 0 to 3. They keep
running while only the datapath is in reset and are low while ``rst_n`` is
low. ``spi_sck`` must never run faster than 10 MHz, across frames too.

Reset and start-up
------------------

The host brings the chip up in this order (Lilac-GC interface, Resets):

#. Power VDD and IOVDD with ``rst_n`` low, which resets all registers
   asynchronously. While it is low ``spi_miso`` is high impedance,
   ``vid_data`` reads 512, the other outputs are 0 and SPI frames have no
   effect.
#. Start ``clk_core`` and let it settle, because the release of ``rst_n`` is
   synchronized to it.
#. Release ``rst_n``. The first core edge after the release starts phase 0
   (``adc_clk`` rises), and the datapath is released at the first edge that
   starts phase 4. The adapter then writes and loads the initial taps, and
   video passes through unchanged with the main tap at 1.0.
#. Start the first SPI frame no earlier than 100 ns after ``rst_n`` rises.
#. Run BIST now if it is wanted (see Test), because it clears all memories
   and ``REF_VALID``. A ``bist_start`` pin that is already high when reset
   ends counts as a rising edge and starts one run.
#. Write the reference GCR waveform into ``u_ref`` (target 2, 1,024 words).
   At 10 MHz each write frame takes 5.6 us and the whole reference about
   6 ms.
#. Write any register that differs from its reset value (``GCR_LINE``,
   ``GCR_OFFSET``, ``ADAPT_FIRST``, ``STEP`` and the rest).
#. Set ``REF_VALID``, then ``ADAPT_EN`` and ``CORR_EN`` in ``CTRL``.

The accumulator can first lock after 15 GCR fields, because a window's
polarity is defined from the eighth on, and the adapter then updates the taps
once a field. The first 8-field sum is complete 23 to 30 fields after the
datapath reset, depending on where in the sequence the lock falls, which is
at most about 0.5 s at 59.94 fields per second. ``STATUS`` shows the
lock and the sequence position, and ``UPDATE_COUNT``, ``SEQ_COUNT`` and
``DELAY0`` to ``DELAY4`` show progress.

To load a new reference the host clears ``REF_VALID``, waits until
``STATUS`` bits 1 and 2 are clear, writes ``u_ref`` and sets ``REF_VALID``
again. Writing 1 and then 0 to ``CORE_RESET`` restarts the datapath with the
initial taps, while the registers and ``u_ref`` keep their contents.

Hand-off views
--------------

``make views`` builds the hand-off views from the final database into
``build/lilac_gc/views``, and runs the flow first where its inputs have
changed; ``make eco1-views`` and ``make eco2-views`` build those of
releases 1.1 and 1.2 into ``build/eco1/views`` and ``build/eco2/views`` in
the same way. The abstract LEF, the Liberty files, the pad list and the scan
chain order are also committed, in ``views/`` for release 1.0.1,
``views/eco1`` for release 1.1 and ``views/eco2`` for release 1.2, so that
they can be read without a build. ``make views-check`` reads the built views
back and compares the timing models with the full chip, and ``make
views-update`` and its ``eco1`` and ``eco2`` twins copy them into the
repository. The release run's rebuilt groups compared the committed views
of the three chips with the views that it rebuilt, 6 of 6 equal each
(run 16). The two chips' LEF, pad list
and chain order are the same. Their Liberty files differ in 92 to 96 lines
of timing tables, by at most 1.67 ps at slow, 0.89 ps at typical and 0.40 ps
at fast, where the router moved clock wires near the ECO's nets (compared
by a one-off script, not part of the project).

.. list-table::
   :header-rows: 1

   * - view
     - contents
     - committed in ``views/``
   * - GDS
     - final layout with seal ring and fill
     - no
   * - abstract LEF
     - die outline, bond pads as pins, obstructions
     - yes
   * - Liberty at slow, typical and fast
     - timing model of the pins in ``func``, from extracted parasitics
     - yes
   * - netlists
     - final netlist with pad cells and scan chains, with and without supply
       pins
     - no
   * - SPEF
     - parasitics at slow, typical and fast
     - no
   * - SDC
     - constraints of ``func``, ``mbist`` and ``shift``
     - no, the sources are in ``constraints/``
   * - pad list
     - pad cell, side and slot of each pin and supply pad
     - yes
   * - scan chain order
     - the flops of each chain from scan input to scan output
     - yes

The pin order of each side is the interface's and is part of the hand-off.

Test
----

Scan
~~~~

Scan is entered with ``test_mode`` high, which opens all clock gates, takes
both resets straight from ``rst_n`` and puts the scan outputs on
``vid_data[3:0]``. ``rst_n`` must therefore stay high while the chains are
loaded. ``scan_en`` high shifts the chains and blocks all SRAM accesses. The
four chains shift in on ``adc_data[3:0]`` and out on ``vid_data[3:0]`` with
``clk_core`` at 20 MHz. One load of a chain takes 1,486 x 50 ns =
74.3 us.

.. list-table::
   :header-rows: 1

   * - chain
     - scan input
     - scan output
     - flops
   * - 0
     - ``adc_data[0]``
     - ``vid_data[0]``
     - 1,486
   * - 1
     - ``adc_data[1]``
     - ``vid_data[1]``
     - 1,486
   * - 2
     - ``adc_data[2]``
     - ``vid_data[2]``
     - 1,486
   * - 3
     - ``adc_data[3]``
     - ``vid_data[3]``
     - 1,486

The macros are not tested through scan. The flops left off the chains are
listed in the Lilac-GC implementation plan (Scan), and the order of each
chain is in the scan chain order file.

In release 1.1 the clamp flag is a spare ``sg13g2_dfrbp_1``
(``spare_2_4_2``), which is not a scan flop and stays off the chains, so
the chains are those of release 1.0.1. Scan can neither set nor observe the
flag: the stuck-at faults of the flop, of its set and clear gates
(``spare_2_4_10``, ``spare_2_4_11``), of its repeater (``spare_3_3_13``)
and of the flag input of the ``STATUS`` bit 6 mux (``spare_3_2_9``) are
untested by scan. The bench case ``clamp_flag`` exercises them in gate
simulation of the ECO netlist, and a host can check them by the flag's
function.

Stuck-at coverage of one capture cycle is graded by ``make scan-faults`` on
the final netlist of release 1.2 (runs/scan_faults.rst). With ``test_mode``
and ``rst_n`` high, ``scan_en`` low, ``spi_sck`` low and ``spi_cs_n`` high,
3,465 patterns detect 319,835 of the 362,372 faults that a capture can
reach, which is 98.28% of those not proved untestable. The SRAM outputs,
the clock gates and the flops off the chains are unknown in every pattern.
The register file's read and write steering comes from SPI registers on
``spi_sck``, which are off the chains, so most undecided faults sit in
``u_regs``, and change 1's ``ID`` bit gates and ``STATUS`` bit 6 mux are
among them. Change 2's three spare cells are detected on every pin. The
52,502 faults of the clock network and the scan path are exercised by the
shift test but not graded, and no transition faults are graded. The patterns
are not written in a tester format.

Memory BIST
~~~~~~~~~~~

BIST starts on a rising edge of ``bist_start`` or a write of 1 to
``BIST_RUN``. It runs March C- over all eight macros at 108 MHz and is busy
for 10,254 core cycles (94.9 us, Lilac-GC implementation plan, Memory BIST).
``bist_done`` then rises and stays high until the next start, and
``bist_fail`` is valid while ``bist_done`` is high. The fail map of the
eight macros is in ``STATUS`` bits 23:16.

During BIST the datapath is held in reset, ``vid_data`` reads 512, SPI
writes to memories are ignored and SPI reads of memories return 0.
Afterwards the contents of all memories are lost, ``REF_VALID`` is clear and the
adapter writes the initial taps again. The host then repeats the start-up
from the reference write.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - result
     - run
   * - ``make scan-sim``, all chains of the final netlist in Icarus Verilog
     - pass, 4 chains of 1,486, 0 misses
     - run 16
   * - bench run ``bist`` in signoff's ``gatesim`` on the final netlist
     - pass from three random starts and from all ones
     - run 16
   * - bench run ``bist_fault`` in signoff's ``gatesim`` on the final netlist
     - pass from three random starts and from all ones
     - run 16
   * - bench run ``clamp_flag`` in signoff's ``gatesim`` on the final netlist
     - pass from three random starts and from all ones
     - run 16
   * - bench runs ``handshake`` and ``handshake_rescan`` in signoff's
       ``gatesim`` on the final netlist
     - pass from three random starts and from all ones
     - run 16
   * - ``make reset-x``, four-state simulation of the final netlist
     - pass, no control output unknown after reset
     - run 16
   * - ``make scan-faults``, stuck-at grading of one capture cycle
     - 98.28% of the capture faults not proved untestable
     - runs/scan_faults.rst

Die B
-----

Die B (release 2.0) is the chip of release 1.2 on a smaller die of 2,245 x
2,245 um (5,040,025 um2), for the same package and boards. Die A, the die
of releases 1.0 to 1.2, is 2,404 um a side. Die B's function, registers,
``ID`` (0x4C470003), pins, latency and board budgets are those of release
1.2 (Lilac-GC specification, Die B). Its layout is not signed off:
release 2.0's run (run 21) ends in SIGNOFF FAIL with only the routing
group's ``top_layer`` tool row failed, as on die A. The measured figures
elsewhere in these notes are die A's; die B's board timing from runs 20
and 21 is tightest at +1.186 ns setup (ADC scan input) and
+0.143 ns hold (ADC scan input in ``shift``).

Die B's revision 2, to be released as 2.1, is the same chip with a lighter
clock tree. Pins, pads, registers, latency and board budgets do not change.
It draws 56.0 mW on the peak workload at typical (44.8 mW at slow, 69.5 mW
at fast) against release 2.0's 71.4 mW, and its limit is 64.0 mW (Lilac-GC
specification, Die B revision 2). Run 23 measured its board timing at
+1.856 ns setup (ADC scan input) and +0.215 ns hold (ADC scan input in
``shift``). Its release run has not been made.

* Pads: the same 64 pad cells as on die A (see Supplies and pads), in the
  same slots of the pin order, at a pitch of 99 um in place of 108 um. The
  bond pad positions of both dies are in the Lilac-GC interface (Pad
  positions). The bond order is die A's.
* Power: the same supplies on the same supply pads. Every one of the six
  VDD and six VSS core pads must be bonded, as on die A.
* Board timing: the same loads and budgets as in Board timing above. The
  slacks in that table are die A's.
* Hand-off views: ``make b-views`` writes die B's views from its final
  database into ``build/lilac_gc_b/views``, and ``make b-views-update``
  copies the abstract LEF, the Liberty files, the pad list and the scan
  chain order into ``views/die_b``. The views there are revision 2's, from
  run 23 (release 2.0's, from run 20, are in its release commit). The LEF,
  pad list and scan chain order are unchanged from release 2.0, and the
  Liberty timing follows the new tree. They are not signed off.

Open items
----------

* The chip is not signed off. Release 2.0's run (run 21) ended in SIGNOFF
  FAIL on all four levels, each failing only its ``top_layer`` tool row,
  as the release run of 1.2 had on its three. The release run of 1.2 ended
  in SIGNOFF FAIL on all three levels, with 30 groups passed on the released chip and 31
  on each ECO chip, and on each the routing group failed on its
  ``top_layer`` item, which is a signoff tool issue listed in
  ``tb/pending``; a release run counts an open item as failed. The check
  counts the 34 signal bond pads, which must stand on TopMetal2, as nets
  above Metal5, and signoff 1.6d gave the same result again in run 16.
  ``make check-final``, ``make eco1-check`` and ``make eco2-check`` stand
  in and find no signal wire above Metal5.
* The corrected video follows the input's level: a constant input ``x``
  settles at ``level + F * (x - level)``, where ``F`` is the canceller's DC
  gain (Lilac-GC specification, Level offset). The decoder still sees the
  channel's flat gain, which the canceller does not restore.
* One mutant survives the bench, the adapter's sample count (numbered 109
  since the level offset was added). It is proved equivalent by
  ``make mutant-proof``, which signoff's count does not take in.
* The clamp flag of release 1.1 is off the scan chains, so scan tests none
  of its faults (see Scan).
* Releases 1.0 and 1.1 can hang between the adapter and the correlator.
  A tap load or update that starts on the edge on which a cluster placement
  begins waits for the placement, and the placement waits for the adapter
  to be idle. ``STATUS`` bits 1 and 2 then stay high and the taps and
  cluster positions stop adapting, while the canceller streams on with the
  taps that it has, until a datapath reset (Lilac-GC specification,
  Handshake with the adapter).
  Only a host write can bring it about in accepted operation. The host
  avoids it by writing ``LOAD_TAPS`` and the delay words only while
  ``STATUS`` bit 2 reads 0, and recovers from it with ``CTRL.CORE_RESET``
  (Lilac-GC interface, Errata of releases 1.0 and 1.1). The hang was found
  by reading the RTL, and the bench case ``handshake`` is written to show it
  on the RTL of release 1.1 (Lilac-GC design review, Review of change 2).
  Release 1.2 fixes it with change 2, a second metal-only ECO that lets the
  correlator take an adapter that waits to start, and reads ``ID`` as
  0x4C470003.
* The floorplan stage of the release commit chose among equal supply pads
  by the order of their handles, so two builds of one commit could put the
  south IOVSS pads in other slots; commit ``1fa84bd``, after the release,
  sorts them by name. The committed views are the release build's own.
