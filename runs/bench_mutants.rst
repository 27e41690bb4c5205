Bench, mutants and coverage
===========================

``signoff run signoff/lilac_gc.toml --only lock,design,bench,mutants,coverage
-j 6`` on commit ``93d379e`` (three clusters, adapter error about the output
level). This is the same set of checks that ``make bench`` runs in CI.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        11 of 11 items passed, 46 s
    PASS  coverage     3 of 3 items passed, 53 s
    PASS  mutants      2 of 2 items passed, 583 s

.. list-table::
   :header-rows: 1

   * - figure
     - bar
     - first run (four clusters)
     - this run
   * - mutants, all
     - 26 of 30
     - 26 of 30
     - 28 of 30
   * - mutants, control
     - 14 of 20
     - 15 of 20
     - 17 of 20
   * - line coverage
     - 90%
     - 98.2%
     - 98.6%
   * - branch coverage
     - 90%
     - 95.8%
     - 96.9%
   * - latency at the pins
     - at most 32 cycles
     - 32
     - 32
   * - cycles per sample
     - 8
     - 8
     - 8

Between the two runs the bench gained checks of the word formats, the BIST
busy time, a ``bist_start`` pin high at reset release, the reset release in
test mode, ignored command bits, a full register read-back and SPI reads
behind the correlator.

Tests for the survivors
-----------------------

Five mutants survived this run. Two got better tests, and a second run
(``--only lock,design,bench,mutants,coverage -j 8``, same RTL) gave::

    PASS  bench        11 of 11 items passed, 40 s
    PASS  coverage     3 of 3 items passed, 52 s
    PASS  mutants      2 of 2 items passed, 558 s
    96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
    90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

with 98.6% of lines, 97.1% of branches and 35.7 s of RTL simulation over the
seven runs.

* The ``canceller`` run now starts with a step check. Tap 1 is set to 648
  and every other FIR tap to 8, a constant input is held and ``LOAD_TAPS``
  is written, so each tap load moves the output by its own step and the
  bench expects 49 distinct values in turn. A tap that switches a slot early
  merges two steps, which caught mutant 0.
* The ``workload`` run gained six short fields, so a second sequence
  completes within one datapath reset. SPI first moves cluster 0 back from
  the placed delay, and the second placement must move it again. That caught
  mutant 108.

.. list-table::
   :header-rows: 1

   * - mutant
     - where
     - status
   * - 0
     - ``gc_fir.sv`` tap strobe of tap 36 stuck at 1
     - caught by ``canceller``
   * - 14
     - ``gc_clock_gate.sv`` test pin stuck at 0
     - survives; shows only in scan mode, which the RTL bench does not run.
       The scan shift simulation of the netlist is to test it.
   * - 93
     - ``gc_peak_search.sv`` idle raised one cycle early
     - survives; the main lag, peak list and strengths are loaded on the
       same edge and read at least a cycle later, so no pin-level test was
       found. Not proved equivalent.
   * - 107
     - ``gc_adapter.sv`` bit 1 of the sample count of the level and sign
       passes inverted
     - survives; the count only feeds a compare with 512, and the mutated
       count also reaches 512 after exactly 512 steps, so it looks
       equivalent. That rests on reasoning only, since the tool's proof did
       not finish.
   * - 108
     - ``gc_cluster_select.sv`` dropped flag
     - caught by ``workload``
