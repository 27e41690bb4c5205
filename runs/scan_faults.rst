Stuck-at fault coverage of the scan design
==========================================

The chip has four scan chains of 1,486 flops (Lilac-GC integration notes,
Scan), but until this run no pattern generator had been run on it, so its
stuck-at coverage was not known. ``scripts/scan_faults.py`` now gives that
figure for one capture cycle of the full-scan design. It reads the flat gate
netlist and takes the logic of every cell from the ``function`` attributes
of the kit's typical Liberty at run time. Faults are simulated 64 patterns
at a time in three values (0, 1, X) by ``scripts/scan_faults.cpp``, which the
script compiles with ``g++ -O2 -std=c++17`` into its work folder. We ran it on
the final netlist of release 1.2 (build of the main checkout) and, for
comparison, on the final netlists of release 1.1 and of level ``lilac_gc``.
Every figure below comes from these runs, made on the build of the main
checkout at the commit that adds the two scripts and ``make scan-faults``.

Test model
----------

The chains are loaded, ``scan_en`` falls, ``clk_core`` is pulsed once and
the chains are unloaded. Each scan flop (``sg13g2_sdf*``, 5,944 of them, all
on the chain list) is therefore a pseudo input, its loaded ``Q``, and a
pseudo output, the value it captures. The captured value comes from the
flop's Liberty ``ff`` group (``next_state`` with ``clear`` from
``RESET_B``). The other pins are held as a tester holds them:

.. list-table::
   :header-rows: 1

   * - pin
     - capture cycle
     - reason
   * - ``test_mode``
     - 1
     - opens every clock gate, takes both resets from ``rst_n`` and puts the
       scan outputs on ``vid_data[3:0]``
   * - ``rst_n``
     - 1
     - a reset would clear the loaded chains
   * - ``scan_en``
     - 0
     - capture
   * - ``clk_core``
     - one pulse
     - unknown wherever the clock reaches data logic
   * - ``spi_sck``
     - 0
     - idle level of SPI mode 0, so the SPI registers it clocks stay still
   * - ``spi_cs_n``
     - 1
     - the SPI slave stays deselected, so no transfer meets the capture pulse
   * - ``adc_data[9:0]``, ``spi_mosi``, ``bist_start``
     - free
     - set by each pattern

Scan cannot set 375 nets, which are unknown (X) in every pattern: the
outputs of the eight SRAM macros (192 bits), of the 111 clock gates and of
the 71 flops off the chains that drive a net (64 SPI registers on
``spi_sck``, six synchronizer stages and the clamp flag ``spare_2_4_2``),
and ``clk_core`` itself.

The observed points are the 5,944 captured values and the outputs
``adc_clk``, ``bist_done``, ``bist_fail``, ``spi_miso``, ``vid_clk``,
``vid_line`` and ``vid_data[9:4]``. ``spi_miso`` counts only while its pad is
enabled. We do not observe ``vid_data[3:0]``, because in test mode they show
the last flop of each chain. At the strobe before the capture pulse that is
the loaded value, so a strobe there tests only the scan output path, which
the shift test already runs through.

A fault is detected only where a pattern gives 0 against 1 at an observed
point, never against X. A pattern in which the fault changes the enable of
any clock gate does not count for that fault, because the capture pulse of
its flops may then change as well. The tool stops if any enable is not 1 in
the good machine.

Faults and classes
------------------

The list has stuck-at-0 and stuck-at-1 on every connected pin of every logic
cell, pads and flops included. Physical cells and the macros carry none, and
an unconnected output (on a spare cell) carries none. The list falls into
three classes:

* Capture class: all other faults, which are simulated.
* Clock network: the clock pins of every flop, every pin of the clock gates,
  the cells found backwards from the clock pins through single-input cells
  up to the ``clk_core`` and ``spi_sck`` pads, and every pin on those nets
  (the clock tree's ``clkload`` cells among them). A single capture cycle
  detects none of these, so they are not simulated and none is claimed.
* Scan path: ``SCD`` and ``SCE`` of every scan flop, the 1,229 cells whose
  outputs reach only those pins (1,047 ``buf_1``, 181 ``dlygate4sd3_1`` and
  one ``buf_2``), and the pins on the path from the last flop of each chain
  to its ``vid_data`` pad. These are not simulated and none is claimed.

``make scan-sim`` shifts every chain end to end, so it exercises the scan
path and most of the clock network. It is not a fault simulation, and no
figure here counts on it.

Faults are collapsed within one class by two equivalence rules. On a net with
one sink, the driver's output fault merges with the sink's input fault.
Where one input value alone sets a cell's output (read from the truth table
of its Liberty function), that input fault merges with the output fault.
Only one fault of each collapsed set is simulated, and the figures are given
both ways.

Patterns
--------

Random patterns come first, from a fixed seed (1), 64 at a time, until four
words in a row detect nothing new. Each fault left is then given to
``yices-sat`` as a DIMACS formula. The formula holds the fault's fanout cone
in a good and a faulty copy, their fanin in the good copy and a difference
at one observed net of the cone. Held inputs are fixed, and the unknown
sources are free variables. The patterns found are simulated again 64 at a
time with the unknown sources X, against every open fault, and a target
counts as detected only if that simulation detects it. Faults whose site was
binary in some random pattern go first. The targets are solved in rounds
of 64, four calls at a time, and each round's answers are taken in target
order, so that the pattern set does not depend on which call ends first.
Each call is limited to 3 s and the phase to 240 s.

An unsatisfiable formula makes the fault untestable. Each such fault is then
solved again with the held inputs free. If that is satisfiable, the fault is
blocked by the held inputs, and if not, it is redundant. Every unsatisfiable
fault is finally simulated with 1,024 patterns in which the unknown sources
take random binary values, and the run stops if any of them is detected.
``--plant-unsat`` marks one detected fault unsatisfiable before that check,
which must then fail::

    planted: fault 10527 marked unsatisfiable
    scan_faults: simulator exited with 2: error: fault 10527 is unsatisfiable but a pattern with binary unknown sources detects it
    FAIL

A time-out, or a SAT pattern that the three-valued simulation does not
confirm, leaves the fault undecided and not detected.

Commands
--------

``make scan-faults`` runs the script three times on the final netlist of
release 1.2: with the cross-check, which writes ``build/scan_faults/report.txt``
and exited 0, then with ``--bad-cell`` and with ``--plant-unsat``, each of
which must exit 1 and did. It took 432 s. The netlists of release 1.1 and of
level ``lilac_gc`` were then graded without the cross-check::

    python3 scripts/scan_faults.py build/eco1/final/lilac_gc.v --work build/scan_faults/eco1
    python3 scripts/scan_faults.py build/lilac_gc/final/lilac_gc.v --work build/scan_faults/lilac_gc

Each run used four threads. A second run on the netlist of release 1.2 gave
the same pattern set and fault status file byte for byte.

Results
-------

We give the two usual figures. Fault coverage is detected faults over all
faults, and test coverage is detected faults over all faults less the
untestable ones. Undecided faults count as not detected in both. The
figures are for the final netlist of release 1.2 (build of the main
checkout), SHA-256
``b72a775ec7b234156288cab1cd988e20fff08e12354f1d6b43cfe279e5e5b95b``, from the first run of ``make scan-faults``.

.. list-table::
   :header-rows: 1

   * - faults
     - uncollapsed
     - collapsed
   * - all classes
     - 414,874
     - 249,461
   * - clock network, not simulated
     - 23,778
     - 17,226
   * - scan path, not simulated
     - 28,724
     - 25,888
   * - capture class
     - 362,372
     - 206,347
   * - detected by random patterns
     - 309,454
     - 173,696
   * - detected by SAT patterns
     - 10,381
     - 5,410
   * - untestable, no path to an observed point
     - 18,886
     - 11,686
   * - untestable, blocked by the held inputs
     - 8,147
     - 7,070
   * - untestable, redundant
     - 9,908
     - 5,077
   * - undecided, SAT pattern not confirmed with X
     - 5,573
     - 3,395
   * - undecided, SAT time-out
     - 23
     - 13
   * - fault coverage, capture class
     - 88.26%
     - 86.80%
   * - test coverage, capture class
     - 98.28%
     - 98.13%
   * - fault coverage, all classes
     - 77.09%
     - 71.80%
   * - test coverage, all classes
     - 84.63%
     - 79.38%

The pattern set has 3,465 patterns: 1,849 random ones that were the first to
detect some fault (of 18,688 applied) and 1,616 SAT patterns. It is not
compacted. From the report::

    random patterns applied 18688 (seed 1), kept 1849, 3 s
    SAT calls 18287 (12147 unsatisfiable, 13 timed out, 3395 not confirmed), SAT patterns kept 1616, 43 s (bound 240 s, 3 s per call, 4 threads)
    unsatisfiable faults solved again with held inputs free 12147, 14 s
    unsatisfiable faults simulated with random binary unknown sources: 12147 faults, 1024 patterns, none detected
    time 68 s

The fault simulation and pattern generation took 68 s. With the cross-check
below the command took 189 s.

The other two netlists give nearly the same figures:

.. list-table::
   :header-rows: 1

   * - netlist
     - capture faults
     - detected
     - untestable
     - undecided
     - test coverage, capture class
     - patterns
     - time
   * - release 1.2, ``build/eco2/final``
     - 362,372
     - 319,835
     - 36,941
     - 5,596
     - 98.28%
     - 3,465
     - 68 s
   * - release 1.1, ``build/eco1/final``
     - 362,370
     - 319,821
     - 36,942
     - 5,607
     - 98.28%
     - 3,459
     - 68 s
   * - level ``lilac_gc``, ``build/lilac_gc/final``
     - 362,350
     - 319,821
     - 36,963
     - 5,566
     - 98.29%
     - 3,496
     - 71 s

Where the undetected faults sit
-------------------------------

The largest groups of uncollapsed capture-class faults that are not
detected, by instance prefix, for release 1.2 (the full list is in the
report):

.. list-table::
   :header-rows: 1

   * - prefix
     - untestable
     - undecided
   * - ``u_core/u_canceller``
     - 14,255
     - 20
   * - ``u_core/u_regs``
     - 396
     - 4,377
   * - spare cells
     - 4,352
     - 30
   * - ``u_core/u_spi``
     - 2,429
     - 115
   * - ``u_core/u_correlator``
     - 2,089
     - 0
   * - ``u_core/u_adapter``
     - 1,833
     - 0
   * - the eight SRAM arbiters (``u_core/u_*_arb``)
     - 8,036
     - 0
   * - the eight SRAM wrappers
     - 1,902
     - 988
   * - ``u_core`` (cells at that level)
     - 999
     - 28

* In the canceller, 8,868 are redundant logic in the multipliers of the FIR
  and the clusters, whose rows take some inputs from tie cells, and 3,079
  are ``RESET_B`` stuck-at-1 on its flops, which the held ``rst_n`` blocks.
  ``RESET_B`` stuck-at-1 is blocked this way on all 5,944 scan flops.
* The undecided faults of ``u_core/u_regs`` lie in the register write and
  read paths. Those are steered by ``spi_addr``, ``spi_target`` and the SPI
  command, which are SPI registers off the chains. Change 1's ``ID`` bit
  gates (``spare_3_2_5``, ``spare_3_2_6`` and ``spare_3_2_8``) and the
  ``STATUS`` bit 6 mux (``spare_3_2_9``) are among them.
* Almost all untestable faults of the SPI block, the spare cells and the
  arbiters have no path to an observed point, since they drive only SPI
  registers, nothing, or the macros' inputs. The wrappers' undecided faults
  are on the hold muxes of the macros' read data, which is X.
* The clamp flag ``spare_2_4_2`` with its set and clear gates and repeater
  is untestable or undecided, as the Lilac-GC integration notes (Scan) say. Change 2's
  three spares (``spare_4_4_13``, ``spare_5_5_6``, ``spare_5_5_8``) are
  detected on every pin.

Cross-check with Icarus Verilog
-------------------------------

``--cross-check`` compares the tool's predictions with a gate simulation of
the same netlist and the kit's Verilog models in Icarus. It takes 20
random patterns and the detecting pattern of each of 24 detected faults,
one or more from each module prefix. Faults whose cone reaches a
``RESET_B`` pin are left out, since forcing a reset also clears the loaded
flops, which the capture model keeps. The testbench loads every scan flop
by forcing the kit cell's internal data net and pulsing the clock once,
then releases it, applies the inputs, reads the observed outputs, pulses
the clock again and reads every flop's state. Each fault is then injected
by ``force`` on its net, or, for an input pin, on a net of its own that the
netlist copy gives that pin. Every value that the tool predicts as 0 or 1
must agree, and each fault must show up in at least one pattern::

    cross-check: 24 faults, 44 patterns (20 random, 24 detecting), 5956 observed points, Icarus compile 5 s, simulation 112 s
    cross-check: 6321609 binary predictions compared, 6321609 agree, 0 differ, 229991 predicted X (not compared)
    cross-check: faults detected in the compared runs 24 of 24
    cross-check PASS

With ``--bad-cell 'u_core/u_hist/_48_'`` the simulator is given the inverse
function for that ``mux2_1``, the hold mux of bit 8 of the history read
data, and the check fails::

    cross-check: 6327408 binary predictions compared, 6326952 agree, 456 differ, 224192 predicted X (not compared)
      mismatch fault -1 pattern 0 at u_core/u_hist/rdata[8]$_DFFE_PN0P_: tool 0, Icarus 1
    cross-check FAIL

Not done
--------

* Only stuck-at faults in one capture cycle were graded. Transition faults,
  launch-off-shift and multiple capture cycles were not.
* The macros and their shadow logic are not tested by scan. Their faults are
  untestable or undecided here, and memory BIST covers the macros.
* The clock network and scan path classes (52,502 faults) are exercised only
  by the shift test, which is not a fault simulation.
* Undecided faults (5,596) were not resolved further. A three-valued SAT
  formula could tell the faults that X blocks in every pattern from those
  that need a better pattern.
* ``RESET_B`` stuck-at-0 is modelled as a captured 0. On silicon it also
  clears the flop during the shift, and the tool's view of the other flops
  in that pattern is then optimistic. The cross-check leaves these faults out.
* The 3 s limit of a SAT call is wall-clock time, so on a busy machine a
  fault can time out that otherwise would not (13 did here).
* The patterns were not written out for a tester, and they were not
  compacted.
