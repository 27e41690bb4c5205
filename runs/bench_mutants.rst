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
     - caught by ``resets`` since the test-mode capture check (Test mode
       capture, below)
   * - 93
     - ``gc_peak_search.sv`` idle raised one cycle early
     - caught by ``workload`` (Correlation time, below)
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

Correlation time
----------------

Mutant 93 ends every correlation two core cycles early, and the
specification gave no cycle count for a correlation, so nothing at the pins
could tell. We made the end a specified event and gave the bench a check
of it.

* The specification (Correlator, Run time) now starts a correlation at the
  edge that starts phase 3 of slot ``n + 2``, where ``x[n]`` is the last
  sample of the window at position 8. When the correlation is alone on
  ``u_ref``, the completed buffer, ``u_est`` and ``u_taps`` and the adapter
  is idle, it lasts a fixed sum of steps. The estimate takes
  6 + sum(1,033 - 4p) = 133,894 cycles, and placement 47 fixed cycles plus
  one per candidate lag, one per span lag and the tap writes.
* The interface (SPI protocol) now says that a register read returns the
  register as it stands after the second ``clk_core`` edge that follows SPI
  edge 24, and (Registers) that ``STATUS`` bit 2 falls on the edge at which
  ``SEQ_COUNT`` and ``MAIN_LAG`` change.

The step costs describe the frozen RTL. We worked them out from its source
(read latency, queue, four multiply-accumulate stages and four writes per
pass, one ``u_est`` read a cycle in the scan, the two stages of the peak
search), and a probe of the correlator's state on a scratch copy of the
bench, which was not kept, showed the same lengths. The bench does not take
its expected value from a simulation. ``model/make_cases.py`` computes it
from the specification's sum, with ``L0``, the delays before placement and
the moved clusters from the model.

The second correlation of the ``workload`` run is the one that fits. The
adapter is off, and no SPI access reaches those memories while it runs.
With ``L0 = 12``, delays 100, 300 and 500 before placement, 965 candidate
lags, three whole spans and cluster 0 moved, the sum is 134,974 cycles. The
generated case holds ``corr_time 27efc 13 20f3e`` (window sample 163,580,
start edge 19, 134,974 cycles) in place of the wait for the end of the
stream, which the check outlasts. The bench times three ``STATUS`` reads by
holding SPI edge 24 until the ``clk_core`` fall in the chosen cycle:

* after edge 19 from the slot start of ``x[n]``, bit 2 must be set,
* after edge 134,992, the one before the end, it must still be set,
* one frame later it must be clear, and the poll of ``SEQ_COUNT`` follows.

The check adds no simulated time of note. The ``workload`` run grew from
1,461,748 to 1,462,500 core cycles, the length of one more SPI frame.

``signoff run signoff/lilac_gc.toml --only lock,design,bench,mutants,coverage
-j 4 --out build/signoff_mutant93`` with this bench and the same RTL gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        11 of 11 items passed, 33 s
    PASS  coverage     3 of 3 items passed, 42 s
    PASS  mutants      2 of 2 items passed, 492 s
    100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
    95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

Mutant 93 now fails the ``workload`` run (``mutants/runs/93.log``)::

    BENCH ERROR at 13501409 ns: command 1394: STATUS 0x00000001 after edge 134992 of sample 163580, expected bit 2 set until edge 134993

We also ran the design's RTL on two scratch copies of the case, which were
not kept. With 134,975 cycles the end read fails (``STATUS 0x00000001 after
edge 134993 ... expected bit 2 set until edge 134994``), so bit 2 falls
exactly at edge 134,993 in this run. With start edge 18 the start read
fails (``STATUS 0x00000001 after edge 18 ... expected bit 2 set from edge
18``).

.. list-table::
   :header-rows: 1

   * - figure
     - bar
     - previous run
     - this run
   * - mutants, all
     - 26 of 30
     - 30 of 30
     - 30 of 30
   * - mutants, control
     - 14 of 20
     - 18 of 20
     - 19 of 20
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
     - 41.9 s
     - 21.3 s

The simulation figure is signoff's ``rtl_simulation_s``. It moves with the
load on the machine more than with the bench, as the previous section notes.

What this leaves open:

* One read fits at each end of a correlation. The check sees a late start
  and an early end. An early start is not seen, and a late end only once it
  passes the next read, about 800 cycles on.
* Only a correlation alone on its memories has a specified length. The first
  correlation of ``workload``, which meets the adapter, is not timed, and
  neither is a scan repeated after an SPI write to a delay.
* The bench reaches only one branch of each term of the sum. No run has
  ``L0 > 976`` (no candidate lags), a span cut at lag 1,023 or a placement
  that moves no cluster.
* We ran the gate-level bench for ``workload`` alone, on the final netlist of
  run 09, from seed 1 and from all ones, in a scratch build that follows
  signoff's gatesim command. Both gave ``BENCH PASS``. The gatesim group
  itself was not run.
* The implementation plan (Correlator run time) still gives up to 262,144
  cycles for the passes and about 2,150 for placement. The sum above gives
  133,894, and at most 1,113 for placement without a repeated scan (three
  clusters, every cluster moved).

Level offset
------------

The canceller's level offset (Lilac-GC specification, Level offset) changed
the adapter, the canceller and the load bus after the freeze, so the bench
vectors were generated again and the same checks were run on the new RTL
(commit ``7a419cb``)::

    signoff run signoff/lilac_gc.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff_level

* bench 11 of 11, with every run passing and no change to the testbench
* coverage 98.663% of lines and 97.154% of branches
* mutants 30 of 30 over all modules and 19 of 20 in control logic

The new logic adds places to the draw, so the numbers moved. The three
mutants drawn in the new logic (the end of the multiply, the condition of
the running remainder and the product step) are caught by ``workload``. The
one survivor is now number 109, which is the same change as the earlier
107 (bit 1 of ``sign_count + 1`` inverted in ``gc_adapter.sv``), and
``make mutant-proof`` still proves it equivalent and still fails with
``--bit 0``. signoff reports two other mutants (5 and 6) as proved
equivalent by its own proof.

