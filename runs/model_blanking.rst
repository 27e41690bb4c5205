Adaptation against the transmitted video
========================================

The model test
``test_adaptation_meets_the_transmitted_video_at_realistic_blanking_levels``
compares the model's output (``vid_data = y + 512``) with the video that the
generator builds before the channel, which ``make_stream`` now returns as
``Stream.transmitted``. The test fails and stays in ``tb/pending`` as a listed
miss. The figures come from

::

    python3 scripts/model_tests.py

on commit ``8ddd622`` with this change in the working tree. It exits 0 with
``model: 10 passed, 2 failed``, the two failures being this test and the
older one that measures about the input level, both listed. The new test
prints its table on stderr and takes the model tests from 3 s to 10 s.

Cases
-----

Each case is one stream of 56 fields of five lines with noise of 1 code rms.
The adapter runs with ``STEP`` 4 and the other registers at reset, which
gives 41 updates. The correlator is off, so the clusters stay at delays 100,
300 and 500. Sync stays at code 40 and the bar at 150 codes while blanking
is 240, 260, 280 or 300. Two channels are run at every level:

* whole delays: 12 samples at +0.25 and 105 at -0.2 (gain 1.05 about blanking)
* fractional delays: 9.5 samples at -0.15 and 110.5 at +0.1 (gain 0.95)

The plus and minus fields are measured apart. For each confirmed field we take
the difference ``d`` between the output and the transmitted video over the
adapt range (``w`` from 16 to 527):

* blanking error: the median of ``d`` over the samples where the transmitted
  video is at blanking
* ghost energy: the sum of ``(d - blanking error)^2``
* peak error: the largest ``|d - blanking error|``

"Before" is the mean of the first three confirmed fields of a polarity and
"after" the mean of the last three, as in the other adaptation tests. The
first minus fields already follow one to five updates, so their blanking error
before is not zero.

Bounds
------

The canceller works about code 512. If it inverted a channel of gain
``G = 1 + sum of amplitudes`` exactly, its DC gain would be ``1 / G`` and the
output's blanking would differ from the transmitted blanking by::

    b = (blank - 512) * (1 / G - 1)

This is +10.1 to +13.0 codes for the whole delays and -11.2 to -14.3 for the
fractional ones. From pass-through (error 0) the blanking error should move
toward ``b`` and not beyond it. We allow one code for the rounding of ``y``
and of the median, plus ``|blank - 512| / 150``, because the adapter sees the
low-frequency gain only through the bar and resolves the bar to about one
code. The tolerance is then 2.4 to 2.8 codes. For every case and polarity the
test requires:

* ghost energy after less than half of the energy before
* blanking error after within the tolerance of ``b``
* overshoot within the tolerance, the overshoot being the furthest that any
  field's blanking error lies outside the range from 0 to ``b``

The peak error is reported without a bound.

Results
-------

Energies are sums over 512 samples in squared codes, and the other figures
are in codes.

.. list-table::
   :header-rows: 1

   * - blanking
     - delays
     - fields
     - energy before
     - energy after
     - blanking error before
     - blanking error after
     - ``b``
     - overshoot
     - peak before
     - peak after
   * - 240
     - whole
     - plus
     - 89,858
     - 12,300
     - 7.0
     - 27.0
     - 13.0
     - 23.0
     - 39.0
     - 20.3
   * - 240
     - whole
     - minus
     - 82,230
     - 14,424
     - 9.7
     - 29.7
     - 13.0
     - 21.0
     - 38.3
     - 21.3
   * - 240
     - fractional
     - plus
     - 29,388
     - 6,988
     - 6.0
     - 5.7
     - -14.3
     - 15.0
     - 24.1
     - 16.0
   * - 240
     - fractional
     - minus
     - 29,084
     - 5,640
     - 12.3
     - 8.0
     - -14.3
     - 17.0
     - 25.1
     - 15.7
   * - 260
     - whole
     - plus
     - 97,767
     - 14,166
     - 6.3
     - 27.0
     - 12.0
     - 23.0
     - 43.3
     - 22.0
   * - 260
     - whole
     - minus
     - 88,553
     - 15,629
     - 9.0
     - 28.7
     - 12.0
     - 24.0
     - 43.0
     - 22.7
   * - 260
     - fractional
     - plus
     - 32,231
     - 5,814
     - 6.0
     - 5.0
     - -13.3
     - 15.0
     - 24.7
     - 15.0
   * - 260
     - fractional
     - minus
     - 30,729
     - 6,274
     - 11.0
     - 8.3
     - -13.3
     - 15.0
     - 25.9
     - 17.3
   * - 280
     - whole
     - plus
     - 104,341
     - 15,305
     - 6.3
     - 27.0
     - 11.0
     - 21.0
     - 47.3
     - 25.0
   * - 280
     - whole
     - minus
     - 94,739
     - 18,060
     - 8.3
     - 29.3
     - 11.0
     - 19.0
     - 46.0
     - 28.0
   * - 280
     - fractional
     - plus
     - 34,108
     - 7,775
     - 5.3
     - 6.0
     - -12.2
     - 13.0
     - 25.3
     - 16.7
   * - 280
     - fractional
     - minus
     - 32,711
     - 6,796
     - 10.3
     - 8.7
     - -12.2
     - 14.0
     - 27.3
     - 18.7
   * - 300
     - whole
     - plus
     - 110,106
     - 17,476
     - 6.0
     - 22.7
     - 10.1
     - 18.9
     - 51.0
     - 27.7
   * - 300
     - whole
     - minus
     - 101,693
     - 19,446
     - 8.0
     - 24.7
     - 10.1
     - 18.9
     - 50.0
     - 25.7
   * - 300
     - fractional
     - plus
     - 36,143
     - 7,253
     - 5.0
     - 4.7
     - -11.2
     - 13.0
     - 26.3
     - 18.0
   * - 300
     - fractional
     - minus
     - 35,366
     - 7,111
     - 9.3
     - 7.0
     - -11.2
     - 14.0
     - 28.9
     - 19.3

The energy bound holds everywhere, with the ghost energy after adaptation at
14 to 24% of its value before. Both blanking bounds fail in all 16 cases. With
the whole delays the blanking ends 22.7 to 29.7 codes above the transmitted
level, about twice ``b``. With the fractional delays it ends 4.7 to 8.7 codes
above, where ``b`` is 11 to 14 codes below. The failure line begins::

    FAIL test_adaptation_meets_the_transmitted_video_at_realistic_blanking_levels: 240 whole +1 blanking 27.0 against 13.0 +- 2.8; 240 whole +1 overshoot 23.0 over 2.8; ...

Cause
-----

The output's blanking follows the canceller's DC gain
``F = sum(h) / (1024 - sum(g))``, with the working taps in LSB. In every field
of every case the blanking error equals ``(blank - 512) * (F - 1)`` within
1.3 codes, with ``F`` from the taps of the update before. Nothing in the
update observes ``F`` directly, because the error is taken about ``L_out`` and
the regressors about ``level`` and ``L_out`` (Lilac-GC specification, Error
signs and Tap update). Only the bar ties it down.

* The first update moves every small tap by less than half an LSB, but the
  working tap is ``T >>> 12`` and the 19 to 32 taps that end just below zero
  read -1. ``F`` drops from 1 to 0.97 (whole) or 0.95 (fractional) at once,
  which raises blanking by 6 to 14 codes.
* With the whole delays ``F`` keeps falling, to 0.856 to 0.868 within the
  first 30 updates, and is 0.885 to 0.904 after the last, where 0.952 is
  needed. With the fractional delays it stays between 0.936 and 0.978, where
  1.053 is needed, so blanking sits above the transmitted level when it should
  sit below.

We left the model's arithmetic and the RTL as they are. A canceller that
filters about the line level and adds it back would make the blanking
independent of ``F``, but that changes the specification and the RTL.

Probes
------

Each probe is a copy of ``model/`` under ``build/model_blanking/`` with one
change, run with the same test file. None of them is committed.

.. list-table::
   :header-rows: 1

   * - copy
     - change
     - result of the new test
   * - no update
     - ``tap_update`` returns the taps unchanged
     - fails in all 16 cases on the energy bound (128,642 to 129,650 at
       blanking 300, whole delays, plus fields) and on the blanking bound.
       The other three adaptation tests fail too.
   * - rounded taps
     - working tap ``(T + 2048) >>> 12``
     - blanking error after 22.2 to 26.3 codes (whole) and -0.3 to 6.3
       (fractional), overshoot 4 to 18 codes. Run for 240 fields, the whole
       delays at blanking 260 to 300 end with 1.7 to 4.1 times the ghost
       energy before adaptation.
   * - long run
     - 240 fields (224 updates)
     - ghost energy down to 3 to 10%, blanking error after 0.6 to 5.3 codes
       from ``b`` (outside the tolerance in 5 of 16 cases, all minus fields),
       overshoot 13 to 24 codes as at 56 fields

The first probe is the check that the new test fails on a bad model. The
second shows that the truncation of the working taps gives the first step but
not the drift that follows, and that rounding alone is not a fix. The third
shows that the output's blanking does settle near ``b``, that is near
``(blank - 512) / G + 512``, but only after 100 to 200 fields, and that it
passes 13 to 24 codes beyond that level on the way.

Fix at the cause (planned)
--------------------------

We then tried fixes in uncommitted copies of the model under
``build/model_fix/``, each run on the 16 rows above (56 fields) and on the
other model tests. The canceller filters about code 512 while the adapter
treats it as if it filtered about the line level, since its regressors are
taken about ``level`` and ``L_out`` and its error about ``L_out``. The
output's blanking therefore carries ``F * (blank - 512)``, which no update
term sees.

.. list-table::
   :header-rows: 1

   * - candidate
     - energy after / before
     - blanking error after, whole / fractional (codes)
     - other model tests
   * - as built
     - 0.14 to 0.24
     - 22.7 to 29.7 / 4.7 to 8.7
     - the two listed misses fail
   * - main tap set so that ``sum(h) + sum(g) = 1024`` after each update
     - 0.16 to 0.33
     - 0.0 to 4.5 / 0.0
     - older miss passes; diverges to 6.7 times the energy at 240 fields
   * - leak of the FIR taps' sum toward pass-through
     - 0.12 to 0.37
     - 1.0 to 6.7 / -2.3 to 1.7
     - older miss passes; diverges at 240 fields
   * - error about the input level
     - 0.13 to 0.60
     - 30 to 53 / -22 to -6
     - breaks the output-level test
   * - canceller about the line level
     - 0.14 to 0.27
     - 0.0 / -0.3 to 0.0
     - all 12 pass

Every tie of the DC gain from the adapter's side fights the LMS and leaves an
AC residual, and two of them diverge in a long run. The fix that works is in
the canceller. It adds a constant ``K`` to ``acc[n]``, so that
``y - level = C * (x - level)``. After the last cluster tap the adapter loads
``K = sat(level * (1024 - S), 24)``, where ``S`` is the sum of the working
taps it has just loaded. ``K`` is 0 after the datapath reset, so pass-through
is unchanged. At 240 fields the ghost energy ends at 3 to 10% and the
blanking error at 0.0.

With this fix the specification would state that a constant input ``x``
settles at ``level + F * (x - level)``, so the output's blanking differs from
the input's by ``(F - 1) * (blank - 512 - level)``, under a code here. The
new test's bounds would then follow that rule (expected error
``(blank - 512 - level) * (1 / G - 1)``, tolerance ``1 + |blank - 512 -
level| / 150``), and all 16 rows meet them in the model copy. The same test
fails on the model as built (27.0 codes against 0.0 +- 1.0).

The change needs a 24-bit offset register and one more adder operand in the
canceller, a running sum of the loaded taps and a short serial multiply in
the adapter, and one more load slot (under 30 cycles of the adapter's
budget). It is an RTL change after the freeze, on the recursive output path
that the requirements name as a risk, so it is made with its model, bench
case and a rebuild of the chip, not in this run. The model and the RTL are
unchanged here, and both tests stay listed.

Not checked
-----------

* Only the adapt range of the GCR line is compared. Picture lines are not.
* The peak error has no bound. After adaptation it is 15.0 to 28.0 codes. In
  the one field that we examined sample by sample (blanking 300, whole delays,
  long run), most of the remaining energy lies at ``w`` 16 to 53, where the
  ghost of the sync pulse at delay 105 enters the adapt range from outside the
  window (Lilac-GC specification, Field polarity).
* Placement is not exercised, because the correlator is off.
* The RTL and the bench were not run. Only the model was.
* The first fractional channel that we tried (9.5 at -0.2 and 110.5 at
  +0.15) lifts the sync tip to about code 136, above the reset ``SYNC_LEVEL``
  of 128. The front end then found 28 of 56 GCR windows at every blanking
  level, so we used -0.15 and +0.1. No test covers the slicer under such an
  echo.

Fix as built
------------

We then made the fix planned above in the specification (Lilac-GC
specification, Canceller, Level offset, and Adapter, Load), the model and
the RTL:

* ``gc_canceller`` holds the level offset ``K`` in a 24-bit register that
  is loaded like a tap, at load address 255, so it is first used for the
  same output as the taps of its load sequence. When the accumulator
  restarts, ``K`` takes the place of the carry vector, which was zero
  there, so the recursive path gains a multiplexer but no adder or tree
  operand. The accumulator stays at 28 bits.
* ``gc_adapter`` keeps ``1024 - S`` while the working taps are
  acknowledged, and after the last cluster tap multiplies it by the line
  level taken at the start of the load sequence, one level bit a cycle (10
  cycles). The product is saturated to 24 bits and loaded as one more load,
  so a load sequence is 100 loads instead of 99.
* The load bus is widened from 12 to 24 bits (``lilac_gc_core``, with the
  address and width in ``gc_pkg``), so ``K`` changes in one load and no
  half-loaded offset reaches the output.

A standalone Yosys synthesis of the two modules, mapped to the kit's slow
library (``build/level_synth/``), gives 4,455 cells for the adapter (3,915
before) and 13,456 for the canceller (13,379), about 620 cells and 100
flip-flops more. It is not the flow's synthesis, and the chip was not
rebuilt.

The model tests now give ``model: 12 passed, 0 failed``, and both listed
rows are gone from ``tb/pending``. With the level offset the bounds of the
new test follow the rule of the specification. The expected blanking error
is ``(blank - 512 - level) * (1 / G - 1)`` and the tolerance
``1 + |blank - 512 - level| / 150``. The line level lies within 2 codes of
blanking in every case, so the expected error is 0.05 to 0.11 codes and the
tolerance 1.007 to 1.013. The same test on the model as built fails::

    FAIL test_adaptation_meets_the_transmitted_video_at_realistic_blanking_levels: 240 whole +1 blanking 27.0 against 0.0 +- 1.0; 240 whole +1 overshoot 36.0 over 1.0; ...

.. list-table::
   :header-rows: 1

   * - figure (16 cases, 56 fields)
     - as built
     - with the level offset
   * - energy after / before
     - 0.14 to 0.24
     - 0.14 to 0.27
   * - blanking error before, codes
     - 5.0 to 12.3
     - 0.0
   * - blanking error after, whole delays
     - 22.7 to 29.7
     - 0.0
   * - blanking error after, fractional delays
     - 4.7 to 8.7
     - -0.3 to 0.0
   * - overshoot
     - 13.0 to 24.0
     - 0.0 to 1.0
   * - peak error after
     - 15.0 to 28.0
     - 15.3 to 30.7

The overshoot of the first column is taken against the old expected level
``b``. The cases were regenerated with ``python3 model/make_cases.py``
(``canceller``, ``move`` and ``workload`` changed), and then

::

    signoff run signoff/lilac_gc.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff_level

gave::

    PASS  bench        11 of 11 items passed, 48 s
    PASS  coverage     3 of 3 items passed, 59 s
    PASS  mutants      2 of 2 items passed, 650 s
            note: survivor 109 (control): rtl/gc_adapter.sv:694: bit 1 of 'sign_count + 10'd1' inverted ...
    SIGNOFF PARTIAL lilac_gc (not signed off): 5 passed; ...

Coverage is 98.663% of lines and 97.154% of branches. The mutants are 30
of 30 over all modules and 19 of 20 in control logic. Three of the control
mutants fall in the new logic (``offset_done``, the condition of the
``remainder`` update and that of the ``product`` step) and the workload
catches each. The survivor is mutant 107 of the record Bench, mutants and
coverage (bit 1 of the sample count of the level and sign passes). It now
carries the number 109 because the new logic adds places to the draw.
``python3 scripts/mutant_107_proof.py`` still ends in ``PASS mutant 107 is
equivalent`` on the changed adapter, and fails with ``--bit 0`` as before.
Mutant 93 of that record is now caught by ``workload``.

The bench needed no new case for a realistic blanking level: the video
generator's blanking is code 300 by default, so every bench case, the
``workload`` run with its ghosts and adapter updates among them, already
compares the RTL with the model there, the offset included. The three
mutants in the new logic fail ``workload``.

Not checked with the fix, at the time of this run:

* Synthesis in the flow, timing, gate simulation, equivalence and the
  layout were not run. The multiplexer that replaces the AND gate on the
  accumulator's carry input is on the recursive path and has no slack
  figure yet. Run 10 (runs/10_clock_balance.rst) then built and signed off
  the chip with the fix: slack 60 of 60, gatesim 14 of 14, equivalence and
  the RTL match pass.
* We did not check whether any bench case saturates ``K``. The
  saturation and the shift-and-add were compared with the model's formula
  only in a scratch Python replay over 20,000 random levels and tap sets,
  which is not kept.
* The overshoot reaches 1.0 codes in five plus-field cases against a
  tolerance of 1.007 to 1.013, so the test has about one hundredth of a
  code of margin there.
* The testbench was not changed. Its test-mode capture still passes, because
  the last load is now the offset, which is 0 there since no line level is
  defined.
