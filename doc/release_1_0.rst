Lilac-GC release 1.0
====================

Release 1.0 hands Lilac-GC to chip integration as built in run 11
(runs/11_clock_trim.rst). The chip is the ghost canceller in IHP SG13G2 at
108 MHz, laid out flat with eight SRAM macros, a 64-pad ring, seal ring and
fill on a die of 2,404 x 2,404 um. The release commit is ``d0ec058``. The
chip is not signed off.

RTL and outline
---------------

The RTL was frozen at commit ``93d379e`` and changed once before this
release, at ``7a419cb``. Since then the canceller filters about the line
level, because the model test against the transmitted video showed the
output's blanking drifting by up to 30 codes (runs/model_blanking.rst).

The die is 2,404 x 2,404 um (5.779 mm2), which the specification's limits
hold. The core is 1,690.56 x 1,693.44 um and stays fixed from RTL freeze on
(Lilac-GC implementation plan, Die and core). With the level offset's cells
the starting utilization is 53.3%, within the floorplan check's 0.5 points
of 53%.

The release run
---------------

A clean clone built the chip from an empty build directory with ``make
finish`` at commit ``1faa6e8`` (8 threads, about 105 minutes). Its checkout was
then moved to the release commit ``d0ec058``, whose three later commits
change no stage input: the views of this build, made by ``make views`` in
the same clone, the pending list and the implementation plan. ``make
signoff SIGNOFF_FLAGS=--release`` ran there with signoff 1.6d. It rebuilt
the views and compared them with the committed ones, and kept every stage
of the build. A release run compares the main figures with the record
committed at that commit, which was run 10's: signoff writes no record in a
release run, and the record of this chip was written in a run of its own
on a twin build (runs/11_clock_trim.rst), which is committed now.

An earlier release run at ``d4f5077`` failed the rebuilt group: its views
came from that twin build, whose floorplan had put the south IOVSS pads in
other slots (a sort of instance handles, fixed after the release by commit
``1fa84bd``). The record of the run gives both.

Verdict
-------

The release run ended::

    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  slack        60 of 60 items passed, 224 s
    FAIL  routing      5 of 6 items passed, 1069 s
    PASS  drc          3 of 3 items passed, 1881 s
    PASS  faults       5 of 5 items passed, 377 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL lilac_gc (not signed off): 30 passed; failed: routing; not applicable: lock, frozen, levels

Every group passed but routing. Its ``top_layer`` item is a fault of the
signoff tool, listed in ``tb/pending``: the check counts the 34 signal bond pads on
TopMetal2 as nets above Metal5, and ``make check-final`` stands in for it
and finds no signal wire above Metal5. A release run counts that open item
as failed; without ``--release`` the same chip gives SIGNOFF OPEN (run 11's
record run). SIGNOFF FAIL is not SIGNOFF PASS: release 1.0 goes out with
that item failed and says so. Every own check of ``make signoff`` passed.

Delivered
---------

* the final GDS with seal ring and fill, and the final netlist with pad
  cells and scan chains, built by ``make finish``
* the hand-off views of ``make views`` (abstract LEF, Liberty at slow,
  typical and fast, netlists with and without supply pins, SPEF per corner,
  SDC per mode, pad list, scan chain order); the LEF, the Liberty files,
  the pad list and the scan chain order are committed in ``views/``
* the pin order of the Lilac-GC interface, compared with the pad list
* the scan shift, four-state reset and BIST simulations of the final
  netlist
* the repository: RTL and testbench, model, constraints by mode, flow
  scripts, sign-off configuration, the specification, the interface, the
  implementation plan, the design review, the integration notes and the run
  records

Figures
-------

.. list-table::
   :header-rows: 1

   * - target
     - result, run 11
   * - core clock, every mode
     - 108 MHz met, setup +0.085 ns at slow, hold +0.053 ns at fast
   * - ADC, video and SPI budgets at the pins
     - met, tightest setup +1.289 ns (ADC scan input) and +4.989 ns (video)
   * - clock tree (implementation plan)
     - register spread 0.147 ns at slow; SRAM pins 0.957 to 1.051 ns ahead
       at slow and 0.403 to 0.463 ns at fast: met
   * - DRC and LVS on the final GDS
     - clean, LVS 27 of 27 items
   * - antenna
     - clean, stricter deck 0 gates over a limit
   * - static IR drop at the peak workload
     - 0.54% on VDD (6.50 mV)
   * - current density at 1.25 times the peak workload
     - 44.1% of the DC limit
   * - power at the peak workload
     - 74.30 mW at typical (signoff), 59.33 mW at slow and 92.28 mW at fast
       (``scripts/power_corner.tcl``)
   * - scan shift, all chains of the final netlist
     - pass, 4 chains of 1,486 flops, 0 misses
   * - BIST on the final netlist (``bist``, ``bist_fault``)
     - pass
   * - bench on RTL, coverage
     - 11 of 11 items, 98.7% lines, 97.2% branches
   * - mutants
     - 30 of 30 and 19 of 20 caught
   * - hand-off views
     - rebuilt 6 of 6 equal to the committed ones

Open
----

* the routing ``top_layer`` item above, a fault of the signoff tool
* the surviving mutant 109, proved equivalent by ``make mutant-proof``,
  which signoff's count does not take in
* hold from ``adc_data`` into the capture registers and from ``spi_mosi``,
  which signoff's slack table of the run does not list
* the floorplan's choice among equal supply pads, fixed after the release
  (commit ``1fa84bd``): a build of the current flow places the south IOVSS
  pads differently, and its views must be committed again

The Lilac-GC integration notes give the supplies, the power, the board
timing, the start-up and the test hand-off in full.
