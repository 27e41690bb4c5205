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

Survivors
---------

Five mutants survive. Each needs a better test, which is not written yet.

.. list-table::
   :header-rows: 1

   * - mutant
     - where
     - why the bench misses it
   * - 0
     - ``gc_fir.sv`` tap strobe of tap 36 stuck at 1
     - the tap takes its pending value one slot early, which the bench
       cannot tell from a legal earlier acknowledge; a check that no two taps
       switch on the same output would catch it
   * - 14
     - ``gc_clock_gate.sv`` test pin stuck at 0
     - shows only in scan mode, which the RTL bench does not run; the scan
       shift simulation of the netlist is the test for it
   * - 93
     - ``gc_peak_search.sv`` idle raised one cycle early
     - the result's consumers wait several cycles before reading it
   * - 107
     - ``gc_adapter.sv`` bit 1 of the sample count in the level and sign
       passes
     - new with the level pass; not yet analysed
   * - 108
     - ``gc_cluster_select.sv`` dropped flag
     - shows only at a second placement within one datapath reset, about
       5 s more bench time
