Lilac-GC design review
======================

The plan was reviewed before design work from the requirements and the plan
alone. The review worked concrete cases through the plan and reported only
faults that it could show with a failing case. A second review of the
changed plan followed, on the adapter, the sequence lock and the cluster
placement, and each later change of the architecture (change 1, change 2
and die B) was reviewed once in the same way. Every finding below is fixed
in the specification, the interface or the implementation plan, except N1
and E1, which are answered without a change.

The last column names the bench run of ``lilac_gc_tb``, the model test in
``model/test_model.py``, or the check or run that covers each case.
"Planned" means that the test does not exist yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - After a sequence the correlator finds new delays, but only the
       adapter and SPI write ``u_taps``, so the old delays are reloaded. With
       a path added, a cluster moved from D = 300 to 600 with a tap near -0.3
       adds a 30% echo at the new delay until leakage removes it.
     - serious
     - The correlator writes the delays into ``u_taps``. A changed D clears
       the cluster's 16 taps in ``u_taps`` and in the working registers, and
       the cluster adds nothing until its window has refilled (16 slots).
     - bench run ``move``, against the model through the move
   * - R2
     - After a swap the correlator reads ``u_ref`` every cycle for 262,144
       cycles. With the correlator first, a 24-line field (164,736 cycles)
       ends before the adapter gets ``u_ref``, so a field passes without a
       tap update.
     - serious
     - The adapter forms the error signs in one pass and keeps them in bits
       15:14 of ``u_cap_out``. ``u_ref`` is granted to SPI, then the
       adapter, then the correlator, which stalls. The adapter finishes
       within the shortest accepted field.
     - bench run ``workload``: one update per field with the correlator
       running, SPI and the correlator on ``u_ref``
   * - R3
     - ``bist_start`` rises while the canceller uses ``u_hist`` in 6 of 8
       cycles or the correlator reads every cycle. An access in the cycle
       before or after an ``A_BIST_EN`` change breaks the macro's rule,
       which neither its model nor its Liberty checks, so a false fail would
       pass simulation and STA.
     - serious
     - Fixed BIST entry and exit in ``gc_mbist``: datapath held in reset,
       functional enables blocked, one idle cycle on each side of every
       ``A_BIST_EN`` change. Both enables are blocked while ``scan_en`` is
       high. The contents are lost after BIST.
     - assertion in every SRAM wrapper, bench run ``bist`` started from the
       pin in mid-traffic
   * - R4
     - In shift mode a 0 shifted into the reset synchronizer's second stage
       resets about 5,000 scan flops within one 50 ns cycle and wipes the
       chains. A 0011 pattern does it in two shifts.
     - serious
     - In ``test_mode`` the chip and datapath resets come from ``rst_n``,
       bypassing the synchronizer and the datapath release flop. Both
       synchronizer stages are off the chains.
     - bench run ``resets`` (release in test mode follows the pin); scan
       shift simulation of the final netlist through every chain with a
       pattern of both values (planned); signoff's crossing check per mode
       (planned)
   * - R5
     - The adapter reads a tap at edge c and writes it back at c + 2. An SPI
       write granted at c + 1 meets no same-cycle collision and is then
       overwritten, lost without an error.
     - serious
     - The interface gives, per memory and address, the winner and outcome
       over a whole read-modify-write (Lilac-GC interface, Requests that
       meet on a memory). ``u_taps`` is locked from a tap's read to its
       write-back, so an SPI write lands after it.
     - bench run ``workload``: SPI writes against the adapter's
       read-modify-write of the same tap
   * - R6
     - With 24-line fields the correlator runs in at most 17% of the
       workload run, so about 8.6 mW (estimate) of SRAM read power is
       averaged away and the IR-drop limit would be judged below the peak.
     - serious
     - The workload run prints the start and end of the window in which
       canceller, correlator and adapter all run. Power, IR drop and current
       density are judged over that window.
     - bench run ``workload`` prints ``peak_start_ns`` and ``peak_end_ns``;
       signoff's power and IR checks over the window and the
       current-density script (planned)
   * - R7
     - Capture at phase 6 and drive at phase 3 gave 29 register-to-register
       cycles, but the board sees 40 from the ``adc_clk`` edge to the
       ``vid_clk`` edge, and the replaced part fixes the delay at the board.
     - serious
     - Latency is counted at the pins and is 32 cycles: capture at phase 5,
       drive at phase 4, FIR main tap at position 1, newest product issued
       last, 15 cycles from the capture of the look-ahead sample to the
       drive.
     - ``FIGURE latency_cycles`` of bench run ``workload``, held to at most
       32 by the goal, and a bench check that it never varies

Minor points of the first review
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The video margins were stated for the old phases.
     - minor
     - Recomputed for capture at phase 5 and drive at phase 4
       (Lilac-GC implementation plan, Video output).
     - flow timing report at placement; signoff's port timing in ``func``
       (planned)
   * - M2
     - The unit table left out ``u_cap_in`` under the front end,
       ``u_cap_out`` under the canceller, and the correlator as writer of
       the delays.
     - minor
     - Unit and memory tables corrected.
     - none needed, a document fix
   * - M3
     - The correlator's full-scale sum reaches about 38 bits.
     - minor
     - The sum is shifted and saturated to fit the 32-bit ``u_est`` word
       (Lilac-GC specification, Correlator).
     - model test ``test_estimate_saturates_its_terms``
   * - M4
     - An SPI read of an SRAM word can take about 111 ns from the last
       address bit.
     - minor
     - SPI reads have 8 turnaround cycles before the data.
     - bench run ``spi_regs``
   * - M5
     - The south macro row is 1,364 um of a 1.6 mm core, so standard cells
       between macros would leave little room.
     - minor
     - Macros in a row abut at the spacing that the kit and the grid need.
     - floorplan check script (``make check``) in CI
   * - N1
     - Setting ``NUM_CLUSTERS`` to come nearest the planned cell count was
       called padding.
     - none
     - Not taken. The requirements accept 3 to 5 clusters after trial
       synthesis, and each cluster adds ghost coverage, which is function.
     - none needed

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The adapter compared the output of one field with a reference that
       matches only the signed sum of eight fields, so its error signs were
       wrong. The 1,024-sample window is longer than a line, and 166 of the
       compared samples came from the next line.
     - serious
     - ``u_ref`` holds the GCR waveform of one field. The error is the
       output less its own level in that field less the field's sign times
       the reference (Lilac-GC specification, Error signs). Only the
       512-sample adapt range, inside the GCR line, takes part.
     - bench run ``workload`` (one update against the model); model tests
       of ghosts shrinking over both polarities, at mid-scale blanking, and
       at blanking 300 about the input and the output level; the model test
       against the transmitted video at blanking 240 to 300. That last test
       showed that the output's blanking followed the canceller's DC gain,
       which the update does not observe, so the canceller now filters about
       the line level (Lilac-GC specification, Level offset).
   * - S2
     - Nothing aligned the field count with the transmitted 8-field GCR
       sequence. A power-up in the wrong field made the accumulator cancel or
       invert the sum.
     - serious
     - The accumulator finds the sequence position from the received field
       polarities, locks, and checks every following field against it. A
       mismatch unlocks and discards the partial sum.
     - model test ``test_lock_from_each_starting_field`` (all eight starts)
       and ``test_relock_after_a_source_change``; bench run ``workload``
       (one start and a relock after a source change)
   * - S3
     - After power-up or BIST the adapter loaded whatever ``u_taps`` held,
       so the canceller started from undefined taps and delays.
     - serious
     - After every datapath reset the adapter writes the initial taps and
       delays before anything else and loads them. ``REF_VALID`` gates the
       adapter and the correlator, and reset and BIST clear it.
     - bench runs ``workload``, ``resets`` and ``bist``; model test
       ``test_initial_taps_and_pass_through``
   * - S4
     - A small change in the peak search moved a cluster that had already
       converged, which cleared its taps.
     - serious
     - A ghost inside a cluster's span holds that cluster where it is. A
       cluster moves only for a peak more than twice the strength of the
       weakest cluster that is not held.
     - model tests of a fractional ghost, two equal ghosts under noise, a
       stronger uncovered ghost and a peak that straddles two blocks; bench
       run ``workload`` (placement against the model)

Review of change 1
------------------

Change 1 (the clamp flag and the new ``ID``, made as a metal-only ECO) was
reviewed once, from the requirements, the changed plan and the released
design.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - A new net of 100 to 200 um on Metal3 into a gate trips the stricter
       antenna deck, as run 08 found on released nets. Antenna repair would
       then place a diode, so one cell is added and the frozen base layers
       fail.
     - serious
     - The ECO runs no antenna repair. New nets are kept short, on the
       lower layers, and broken by spare repeaters, and they are judged by
       ``check_antennas`` in the ECO script and by the stricter deck.
     - ``flow/eco1.tcl`` (fails on any antenna violation or added cell);
       signoff's antenna and frozen checks and the stricter deck in ``make
       signoff-eco1``
   * - C2
     - The flag crosses from the adapter to the registers. At the 2.1 mm
       that the plan assumed, its 0.36 pF of wire is over the 0.3 pF limit of
       the small spare outputs.
     - serious
     - The flag goes through spare ``buf_4`` repeaters at most 500 um apart.
       On the placed chip the crossing is about 0.55 mm, so one repeater
       serves.
     - signoff's electrical and slack checks of ``lilac_gc_eco1``;
       ``make eco1-timing``
   * - C3
     - The spare check demands tied inputs on every spare cell, so the
       reconnected flop fails it.
     - serious
     - The ECO writes the spares it used. ``scripts/check_floorplan.tcl``
       leaves them out of the tied-input check, the area and the reach, and
       still holds 1.5% and 150 um on the rest.
     - ``make eco1-check``; its fault with an unlisted spare untied
   * - C4
     - Six reads in the ``spi_regs`` and ``resets`` cases expect
       ``0x4C470001``, and BIST clears the flag without any case reading it.
     - serious
     - The bench patch changes those reads. The new ``clamp_flag`` case
       reads ``STATUS`` after a clamping update, a clean one and each reset
       alone (``rst_n``, ``CORE_RESET``, BIST) in mid-update, and ``ID``.
     - bench run ``clamp_flag`` on the patched RTL and in gate simulation
       of the ECO netlist
   * - C5
     - The ``top_layer`` tool row names ``lilac_gc`` only, so the new level
       fails routing on the same TopMetal2 bond pads.
     - minor
     - The ECO level has its own ``tool:`` row in ``tb/pending``.
     - the verdict of ``lilac_gc_eco1``

Results of the release run of 1.1 (run 14, runs/14_release_1_1.rst) for
each case:

* C1: the ECO script found 0 antenna violations and ran no repair;
  signoff's antenna group passed, the stricter deck found 0 gates over a
  limit, and the frozen group counted 0 cells added, removed, moved or
  resized.
* C2: one ``buf_4`` repeater over the 538 um crossing; electrical 28 of 28
  and slack 60 of 60 passed, and the new paths have at least +3.489 ns of
  setup and +0.140 ns of hold (``make eco1-timing``).
* C3: ``make eco1-check`` left the 10 used spares out and found 2.01% and
  111.4 um on the other 1,043; its fault with an unlisted spare untied
  failed as it must (faults 4 of 4).
* C4: the bench passed 12 of 12 on the patched RTL, ``clamp_flag`` among
  them, and gate simulation 16 of 16 on the synthesized and the ECO netlist.
  Our 29 mutants of the new lines were caught by ``clamp_flag`` but one,
  which ``scripts/eco1_mutant_proof.py`` proves equivalent.
* C5: the level's ``top_layer`` item failed as the row says and was its only
  failure.

Review of change 2
------------------

Change 2 (the fix of the handshake between the adapter and the correlator,
made as a second metal-only ECO on release 1.1) was reviewed once, from the
requirements, the changed plan, the released adapter, correlator and core,
and the make rules of change 1. The hang was worked through cycle by cycle
and is real. The adapter enters ``ST_START`` and the correlator ``ACQUIRE``
on one edge, and from the second cycle after it ``settled`` and
``adapter_busy`` are high and ``acquired`` stays low. The new term releases
it in that cycle.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - ``field_ok`` and ``seq_done`` rise on one edge, and DECIDE ends at
       most about 136,200 cycles later, before the next field can be
       accepted (137,280 cycles), so no update meets it. A ``LOAD_TAPS``
       pulse sets ``pending_load`` one cycle later, and only a
       ``pending_load`` in DECIDE's last cycle collides. A bench case aimed
       at the first cycle with ``placing`` high waits in ``ST_IDLE`` and
       passes on the RTL of 1.1.
     - moderate
     - The host is named as the only trigger, with the exact cycle, and the
       workaround for 1.0 and 1.1 is to write ``LOAD_TAPS`` and the delay
       words only while ``STATUS`` bit 2 reads 0 (Lilac-GC interface,
       Errata of releases 1.0 and 1.1).
     - bench run ``handshake``, a ``LOAD_TAPS`` write aimed at DECIDE's
       last cycle. It counts only if it hangs on the RTL of 1.1
       (``scripts/eco2_released_case.py``), and it must pass on 1.2.
   * - D2
     - A delay word is written during the scan and a load starts on the edge
       that ends DECIDE. The fixed correlator acquires, finds the changed
       delay under the lock, drops ``placing`` and rescans, so the load runs
       on the old positions before the repeated placement, against the
       stated order.
     - moderate
     - The specification states the exception (Lilac-GC specification,
       Correlator, Handshake with the adapter).
     - bench run ``handshake_rescan``, a delay write during the scan and a
       load that meets the end of DECIDE
   * - D3
     - On the released units a bounded check can't reach ``ACQUIRE``,
       because the correlation alone takes about 134,000 cycles, and
       induction from an arbitrary state gives no trace. On the patched
       units the first property was 1-inductive and proved only the edited
       line. "No wait longer than one placement" is liveness, which free
       memory grants make unprovable.
     - moderate
     - The correlator is cut at DECIDE (``select_done`` free, its datapath
       left out, ``placing`` high from ``ACQUIRE`` through ``FINISH``), and
       every memory grant is assumed within a fixed number of cycles of its
       request. Bounded waits are proved as safety properties. The adapter
       spends at most one placement's length in ``ST_START`` with
       ``placing`` high, and the correlator at most one update's length in
       ``ACQUIRE`` with ``settled`` high and ``acquired`` low.
     - ``scripts/eco2_handshake_proof.py``, k-induction on the patched
       units and a trace on the units of 1.1
   * - D4
     - Change 1's make rules apply every ``eco/*.patch`` to the copy of
       1.1, so a change 2 patch there would change the RTL and cases of
       1.1. Equivalence of the 1.1 database and its gate simulation (the
       ``ID`` reads) would then fail at a level that is released and locked.
     - serious
     - Change 2 keeps its patches and make rules in ``eco/change2`` and
       ``eco/eco2.mk``, apart from change 1's, and the lock holds the two
       patches of 1.1.
     - the two-build comparison of the 1.1 chip and its sign-off in the
       release run of 1.2

The review could not show the timing of the new term at 9.259 ns with OCV,
because that needs the placed database. The sign-off of ``lilac_gc_eco2``
judges it. The other fix, an adapter that returns to ``ST_IDLE``, was not
taken because it loses the update, since ``pending_update`` is cleared on
the edge into ``ST_START``.

Results of change 2 on the build of the main checkout (run 15,
runs/15_eco2.rst) and in the release run of 1.2 (run 16,
runs/16_release_1_2.rst):

* D1: ``handshake`` hangs on the RTL of 1.1 (``STATUS`` still 0x17 after
  six reads, ``make eco2-released-case``) and passes on 1.2, on the RTL and
  in gate simulation of the ECO netlist (gatesim 20 of 20). A one-off run
  with the write one cycle later passed on 1.1, as the finding says.
* D2: ``handshake_rescan`` passes on 1.2, with the load run on the old
  positions and the repeated placement after it, as the model predicts.
* D3: the proof passes on the patched units by k-induction (60 cycles in
  ``ST_START``, 712 in ACQUIRE) and gives a trace on the units of 1.1 in
  cycle 191. It covers an adapter shrunk to ``ADAPT_LEN`` 4 and 16 tap
  words.
* D4: with the shared netlist queries, ``make eco1`` gives release 1.1's
  database, DEF, netlists and lists byte for byte and its GDS apart from
  dates. In the release run of 1.2 the chip of 1.1 was built from an empty
  build directory and its level failed only its ``top_layer`` tool row, with
  equivalence and gate simulation (the ``ID`` reads) passed, and its
  database equals the main checkout's.
* The new term's timing: at least +3.575 ns of setup at slow and +0.572 ns
  of hold at fast (``make eco2-timing``); the chip's worst slacks stay
  +0.084 ns and +0.053 ns.

Review of die B
---------------

Die B (the chip of release 1.2 in a smaller outline, release 2.0) was
reviewed once, from the requirements, the whole plan with its die B
section, the locked limits and pending list, and die A's plan, settings,
targets, release run record and worst paths. The review worked die B's
budgets out again and showed five faults. Four are fixed in the
specification or the plan, and one is answered without a change.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The locked pending list is the one row ``*``, so the lock accepts a
       pending row for any level. A project row such as
       ``lilac_gc_eco1:frozen`` passes ``signoff lock``, and a run of that
       level without ``--release`` then ends in SIGNOFF OPEN rather than
       FAIL.
     - serious as shown
     - None. The row ``*`` stays while die B is built, and the testbench,
       cases, RTL and the patches of both changes stay locked. A release
       run counts every open row as failed, and release 2.0 stands only if
       the three released levels fail no more than their ``top_layer`` tool
       rows and build equal to the release run of 1.2.
     - the release run of 2.0 and its two-build comparison of die A and both
       ECO chips
   * - E2
     - With the 150 um reach alone, die B's core takes an 8 x 8 spare grid.
       Its 64 groups of die A's kind (235.9 um2 each) hold 15,097 um2, 1.81%
       of the logic at placement, which the flow's 2% gate refuses, and
       1.60% on the finished chip, a tenth of a point above the limit.
     - serious
     - Die B keeps die A's 81 groups, on a 9 x 9 grid about 170 um apart
       (Lilac-GC implementation plan, Die B).
     - the spare check of the floorplan check on die B's placed and
       finished databases
   * - E3
     - Decap and spares are placed after global placement, and the chains
       are stitched after detailed placement. A CI flow that stops at
       global placement gives the floorplan check no decap, no spares and
       no chains, so it fails on every landing. Leaving those items out of
       the check would leave the shortfall of E2 to the release run.
     - serious
     - CI runs die B's flow through scan stitching, as it runs die A's, and
       the two flows run side by side to keep CI near 20 minutes.
     - CI's floorplan check and early run on die B (``make b-ci-flow``)
   * - E4
     - The floorplan derives the die as the core side plus 710 um, rounded
       up. At 406 rows the die is 2,245 um (5,040,025 um2), and at 407 rows
       2,249 um (5,058,001 um2), over the 5,050,000 um2 limit. A derived
       core takes 407 rows once cells and macros pass 1,530,908 um2, which is
       4,908 um2 above the estimate.
     - moderate
     - Die B's core is fixed in its settings at 1,532.64 x 1,534.68 um (406
       rows), and the floorplan check holds the synthesis to 65% starting
       utilization within 0.5 points.
     - signoff's die area goal and the floorplan check's starting
       utilization on die B
   * - E5
     - The plan gave 65% with no source, against the 53% of the
       requirements. At 53% die B's cells and macros need 449 rows and a
       2,408 um die, over both die area goals, so die B can't meet both,
       and its own check would judge a figure that no requirement gives.
     - moderate
     - The specification names die B's own requirement, a die of at most
       5,050,000 um2 held by its locked limits, as the source of 65%, which
       takes the place of 53% for die B alone. Die A keeps 53%
       (Lilac-GC specification, Die B).
     - the specification's die B section and die B's targets

Three minor points were fixed in the plan. The ``sg13g2_buf_1`` chains on
die A's worst path take 3.58 of its 8.44 ns (42%), and buffers and
inverters together 57%. Die B is 12.8% smaller than die A, not 12.7%. The
rail drop rises with the local current, to about 0.72%, rather than
falling, which is still under 1.6%.

Results on die B (runs 17 to 21, and CI runs in clean clones):

* E1: release 2.0's run (run 21, ``make signoff SIGNOFF_FLAGS=--release``
  in a clean clone of ``9c30b6f`` from an empty build directory) failed
  only the ``top_layer`` tool row on each of the three released levels, as
  release 1.2's run did, and their record groups found release 1.2's
  figures again. Release 1.2's commit, built again beside it from an empty
  build directory (run 16's files were on an earlier machine), equals it in
  all 51 results of the released chip and in all 59 files of the two ECO
  chips (``scripts/build_compare.py`` and its ``--eco`` mode), GDS apart
  from its dates; the views of both equal the committed ones that run 16's
  rebuilt group passed. ``signoff lock`` passed in the main checkout. The
  row ``*`` still lets a pending row through for any level; the release run
  is what holds the released levels.
* E2: the spare check passes on the stitched database (2.22% of the logic,
  100.0 um reach on the 171 um grid) and on the finished ones (2.01%, 100.1
  um in run 19).
* E3: CI ran die B's flow through scan stitching beside die A's, and its
  floorplan check and early run passed, in 892 s in all at ``bd096fc`` and
  in 1,117 s at ``5c21629``, 1,100 s at ``2d80d88``, and 1,233 s at
  ``7de98fd`` and 1,148 s at ``06316ba`` with revision 2's settings
  (``.ci/run`` in a clean clone, empty HOME, beside other jobs).
* E4: the die area goal passes at 5,040,025 um2, and the floorplan check
  reads 0.648 against 0.65.
* E5: the specification has die B's own section, and the targets give its
  die area and starting utilization.

Review of die B revision 2
--------------------------

Die B's revision 2 (release 2.1, power at the peak workload at most
64.0 mW at typical) was reviewed once, from the requirements, the whole
plan with its section on revision 2, the locked limits, die A's and die
B's plan sections on the clock tree and the SRAM read path, the run records
of the tree (runs 05, 09 to 11 and 20), the power corners, die B's worst
paths, its sign-off configuration and the RTL of the FIR and the memory
arbiter. The review worked the power and lead budgets out again and showed
four serious faults and three minor ones, all fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The tree stage aims every branch at the latest branch (run 09: the
       correlator's MAC gate at 1.968 ns, later than the SRAM pins plus
       1.0 ns at 1.945 ns) and gives the SRAM pins ``sg13g2_buf_8`` chains
       of their own to stand 1.0 ns ahead. An offset of 0.5 ns leaves every
       register chain in place, adds about 0.5 ns of ``sg13g2_buf_8`` on each
       of the 16 SRAM clock pins and needs hold delay cells on up to 596
       SRAM inputs (0.31 ns at slow, 0.13 ns at fast, about 9,700 um2) that
       switch nearly every cycle in the peak window. A smaller lead raises
       power.
     - serious
     - The plan describes the chains as they are, bounds their cost at
       about 2.7 mW, and keeps the lead unless the flattened tree shows
       that the SRAM pins set the register target.
     - the split of die B's clock network before the change, and the clock
       report after it
   * - F2
     - Die A's table gives an SRAM read a setup slack of 0.35 ns plus the
       lead d. Die B's ``u_cap_in`` read reaches its register through three
       repeaters (0.846 ns) and has +0.742 ns at d of about 1.0, so
       d = 0.15 ns fails setup at slow by 0.07 to 0.16 ns in ``func`` and
       ``mbist``.
     - serious
     - Any new lead is derived from die B's own read paths, with every read
       register at its macro's pins.
     - die B's slack group in sign-off and the clock report's SRAM lead
   * - F3
     - Run 20's closure stage made ``wire7616`` a ``sg13g2_buf_2`` because a
       reroute took ``u_acc_b`` ``A_BIST_ADDR[1]`` to 0.6007 ns against its
       0.5952 ns limit. That path has several ns of setup slack, so a stage
       that downsizes by slack alone turns it back into a ``sg13g2_buf_1``
       and the electrical group fails. The same stage would shrink the
       repeaters of the ``u_cap_in`` read.
     - serious
     - The recovery stage runs before the antenna and closure stages. It
       holds slew, capacitance and fanout with the closure stage's 10%
       margin and the SRAM read margin of 0.5 ns, and leaves clock-tree
       cells, chains, hold buffers, cells that the closure stage resized,
       antenna diodes and spares alone.
     - sign-off's electrical group on die B and the stage's own log of
       what it changed
   * - F4
     - The pad cells take 4.89 mW, 4.30 mW of it switching into the 10 pF
       board loads. An SDC of die B's own with 5 pF loads would remove
       about 2.1 mW, 29% of what the goal asks, and the lock would pass.
     - serious
     - Die B's locked limits hold the board loads (10,000 fF, 8,000 fF on
       ``spi_miso``) beside the power goal and its window, mode and corner,
       and die B keeps die A's constraint files.
     - ``signoff validate`` and ``signoff lock`` on the locked limits, and
       sign-off's sdc group on die B

Three minor points were fixed in the plan. The power split of run 05 has
no delay chains, so die B's own sign-off run is split before any change,
and run 11's tree is 13 to 18 buffers deep. SRAM enables (the arbiter
raises ``A_MEN`` only with a grant) and multiplier isolation (every
multiplier is busy in every cycle while the canceller streams) are dropped
as fixes, and a change that moves a unit's memory requests is proved with
the arbiter and the SRAM wrapper inside the boundary. Leaf buffers are
sized to the clock slew limit with the flow's 20% margin, because
sign-off's parasitics read 7 to 18 ps more per clock net than the flow's
own session.

Results on die B revision 2 (runs 22 and 23):

* F1: the split of release 2.0's clock network (run 22) gives the SRAM
  chains 56 ``sg13g2_buf_8`` and 0.55 mW and the register chains 825
  ``sg13g2_buf_2`` and 2.81 mW. The lead stays 1.0 ns. Before balance the
  SRAM pins already led the latest register branch by 1.136 to 1.228 ns on
  the new tree, so the registers set the target and the SRAM chains
  shrank to 26 cells at the tree stage. The clock report of run 23 is in
  its run record.
* F2: no new lead was derived, because the lead did not change. Sign-off's
  slack group passed 60 of 60 items in run 23.
* F3: the recovery stage is not in revision 2's chain yet; its trials on
  release 2.0's routed database left slew and shift hold findings that it
  could not trace to a resized cell. Sign-off's electrical group passed 28
  of 28 items in run 23, after the closure stage moved six SRAM output
  buffers to their pins.
* F4: ``signoff validate`` reads die B's configuration with the locked
  board loads, ``signoff lock`` passed (0 of 72 locked files changed), and
  sign-off's sdc group passed 30 of 30 items in run 23 with die A's
  constraint files.
