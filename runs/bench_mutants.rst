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
       equivalent. The tool's proof did not finish; our own script proves
       it (Proof for mutant 107, below).
   * - 108
     - ``gc_cluster_select.sv`` dropped flag
     - caught by ``workload``

Test mode capture
-----------------

Mutant 14 keeps the clock gate of FIR tap 26 shut when ``test_mode`` is
high. We answered it with one check at the end of the ``resets`` run, so
no run was added to the bench list.

* After a chip reset the bench waits for the adapter to go idle (``STATUS``
  bit 1), writes the 48 FIR taps over SPI (+128 on even taps and -64 on odd
  taps, 1024 = 1.0), writes ``LOAD_TAPS`` and holds the input at code 768
  (+256). It expects ``vid_data`` 896, which these taps give.
* It then raises ``test_mode`` with ``scan_en`` low. Test mode opens every
  clock gate (Lilac-GC interface, Pins), so every working tap register loads
  the canceller's load bus on every edge. That bus still holds the last
  word of the load (cluster 2 tap 15), which is zero, so the bench expects
  ``vid_data[9:4]`` to read 512 and ``vid_line`` 0. A FIR tap that keeps its
  value moves the output by +32 or -16 codes. ``vid_data[3:0]`` carries the
  scan chain tails and is not checked.
* Test mode is left in reset, as in the reset release check before it.

The check adds 312 us to the ``resets`` run (1.845 ms to 2.158 ms of
simulated time), most of it in the 48 SPI writes.

Mutant 14 now fails the ``resets`` run with::

    BENCH ERROR at 2156288 ns: vid_data 544 vid_line 0 in test mode, expected 512 under 0x3f0

The other two failures of the check were seen on broken copies of the
bench, which were not kept. With every FIR tap written as +128 the output
saturates and the loaded check reads 1023 against 896. With the adapter
poll cut to a single ``STATUS`` read, the bench reports the adapter still
busy after ``LOAD_TAPS``.

``signoff run signoff/lilac_gc.toml --only lock,design,bench,mutants,coverage
-j 4`` with this bench and the same RTL gave::

    PASS  coverage     3 of 3 items passed, 81 s
    PASS  bench        11 of 11 items passed, 82 s
            note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      2 of 2 items passed, 1024 s
    100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
    90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - figure
     - bar
     - previous run
     - this run
   * - mutants, all
     - 26 of 30
     - 29 of 30
     - 30 of 30
   * - mutants, control
     - 14 of 20
     - 18 of 20
     - 18 of 20
   * - line coverage
     - 90%
     - 98.6%
     - 98.6%
   * - branch coverage
     - 90%
     - 97.1%
     - 97.1%
   * - RTL simulation, seven runs
     - 40 s
     - 35.7 s
     - 41.9 s

The seven runs are over the 40 s that the bench should keep to. Only the
``resets`` run has more to simulate, 312 us or about 0.5 s at the 630 us/s
it ran at here. The other six simulate exactly what they did before, so the
rest of the rise from 35.7 s is the load of a second sign-off run on the
same machine. We did not time the runs on an idle machine.

Two survivors remain.

* Mutant 93 lets the peak search report idle while its last result is still
  being stored. The correlator then leaves its flush states one cycle early,
  twice per pass. The result registers are loaded on the same edge as the
  state change and are read at least a cycle later, so the main lag, the
  peaks, the strengths and the placement are unchanged. What changes at the
  pins is only when the correlation ends. ``STATUS`` bit 2 falls, and
  ``SEQ_COUNT``, ``MAIN_LAG`` and any delay and tap writes to ``u_taps``
  land, two core cycles earlier. The specification gives no cycle count for
  a correlation. Where placement meets an adapter update or an SPI write on
  ``u_taps``, the interface lets the first to arrive go first and gives no
  cycle at which placement begins. A check on those two cycles would take
  its expected value from the RTL itself, so we wrote none. A simulation of
  the ``workload`` run with this mutant, with a probe on the correlator's
  busy signal added to a scratch copy of the bench, showed both correlations
  ending at cycles 926,617 and 1,457,556 against 926,619 and 1,457,558
  without it, and the run passed.
* We did not look further at mutant 107 in this round. As recorded above,
  the mutated sample count also reaches 512 after exactly 512 steps; the
  next section proves it.

Proof for mutant 107
--------------------

``scripts/mutant_107_proof.py`` (``make mutant-proof``, part of ``make
ci``) proves mutant 107 equivalent to the design in two steps. First, it
reads ``rtl/gc_adapter.sv`` and fails unless ``sign_count`` appears only in
its 10-bit declaration, in resets to zero (4), in one increment by one, and
in compares ``!= SIGN_LEN`` (1), with ``SIGN_LEN`` equal to ``ADAPT_LEN`` of
the package (512). Both designs then reset and count on the same
conditions, and the rest of the design sees the register only through the
compare. Second, it steps the mutant's count f(x) = (x + 1) xor 2 from 0:
it returns to 0 after 1,024 steps, and for every number of increments k
the compare of the design (k mod 1,024) and of the mutant give the same
value. By induction over the cycles, the compare, and hence every other
register and output, is the same in both. The script printed::

   uses: declaration 1, resets to zero 4, increment 1, compares with SIGN_LEN = 512: 1
   counts: bit 1 inverted, mutant period 1024, compare equal for all 1024 increment counts of the joint period
   PASS mutant 107 is equivalent

It was seen to fail on two bad inputs: with bit 0 inverted instead
(``FAIL after 512 increments the design holds 512 and the mutant 0``), and
on a scratch copy of the adapter whose ``level_done`` also read
``sign_count[0]`` (``FAIL a use of sign_count that the proof does not
cover, line 477``). ``make mutant-proof`` runs the first of them each time
and fails if the proof passes there. signoff's mutants group still counts
107 as a survivor, since its own proof did not finish; our proof does not
change that count.

The capture check has limits that we know of.

* Its expected value rests on two facts of the implementation that the
  interface does not state. The working taps sit behind clock gates, and
  the load bus keeps the last loaded word.
* It sees only the gates of the 48 FIR taps. The cluster taps are zero and
  the input is constant, so the gates of the cluster taps and delays, the
  load register, the delay line, the cluster windows, the adapter and the
  correlator are not seen in test mode.
* The mutants run above was on the RTL. The gate-level runs were made
  afterwards, on the finished netlist of record 08, with
  ``--only lock,design,bench,gatesim -j 4``: ``PASS gatesim 14 of 14 items
  passed``, the ``resets`` run with this check among them. ``vid_data[3:0]``
  is not checked in test mode there either.
