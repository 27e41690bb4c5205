Change 2 on the database of release 1.1
=======================================

Change 2 fixes the hang between the adapter and the correlator as a second
metal-only ECO (level ``lilac_gc_eco2``) and reads ``ID`` as 0x4C470003. We
first showed the hang on the RTL of release 1.1 by a proof and a bench case,
then made the fix as an RTL patch, ran ``flow/eco2.tcl`` on the final
database of release 1.1 (``make eco2``, the build of the main checkout at
the commits of this record) and signed the result off with ``make
signoff-eco2 SIGNOFF_FLAGS=--record``. This is not the release run of 1.2,
which builds every level from an empty build directory; that run has not
been made. The picture beside this record (``make eco2-picture``) shows the
11 nets that were routed again and the three spare cells used.

The hang on release 1.1
-----------------------

``make eco2-proof`` runs ``scripts/eco2_handshake_proof.py`` on the units of
both releases: the adapter whole, shrunk to ``ADAPT_LEN`` 4 and 16 tap words,
the correlator cut at DECIDE (the correlation, scan and cluster choice
free), the taps port through the real arbiter and every other grant within
two cycles. On release 1.1's units the bound of 60 cycles in ``ST_START``
with ``placing`` high breaks::

    TRACE FOUND: a_start_wait fails in cycle 191 (55 s)
    cycle  adapter       correlator      placing busy pending_load pending_update start_wait acquire_wait
      128  ST_IDLE       DECIDE                0    0            0              0          0            0
      129  ST_IDLE       DECIDE                0    0            1              0          0            0
      130  ST_START      ACQUIRE               1    1            1              0          0            0
      191  ST_START      ACQUIRE               1    1            1              0         61           60

A load request in DECIDE's last cycle starts the adapter on the edge that
ends DECIDE, and from there neither side moves. On the patched units both
bounds (60 cycles in ``ST_START`` with ``placing`` high, 712 in ACQUIRE
with ``settled`` high and ``acquired`` low) are proved by k-induction at
depth 60 steps in 73 s, with 42 invariants proved in the same run.

The bench case ``handshake`` aims a ``LOAD_TAPS`` write (the new bench
command ``wr_at``) at DECIDE's last cycle, 134,961 edges after the slot
edge of the window that completes the sequence, from the model's run time
of the correlation. A probe outside the project showed ``pending_load``
first high in exactly that cycle (790,546) on both RTLs. ``make
eco2-released-case`` runs it on the RTL of 1.1, where it hangs::

    BENCH ERROR at 7361949 ns: command 47: target 0 address 0x2 still 0x00000017 after 6 reads, waiting for 0x00000000
    BENCH ERROR at 7368829 ns: command 48: target 0 address 0xd read 0x00000001, expected 0x00000002 under 0xffffffff
    BENCH ERROR at 7376484 ns: sample 96854 (line 112, 758): vid_data 300 vid_line 0, expected 299 0
    BENCH FAIL 3337 errors

``STATUS`` keeps bits 1 and 2 set, ``SEQ_COUNT`` stops and the output keeps
the old taps. On the RTL of 1.2 the case passes: the placement takes the
taps while the adapter waits in ``ST_START`` (``placing`` falls 28 cycles
after it rose) and the load follows on the new positions. In a one-off run
with the write one cycle later, 1.1 passed, as the design review's finding
D1 says. ``handshake_rescan`` (a delay write during the scan, then a
colliding load) fails on 1.1 by the same hang and passes on 1.2 with the
load first and the repeated placement after it.

What the script found and built
-------------------------------

From the ECO's log::

    ECO ST_START state[5], ST_IDLE state[9]
    ECO busy on u_core/adapter_busy, 1 loads in the correlator
    ECO ID bit 0 back on u_core/u_regs/_0639_
    ECO ST_START to the acquire term 825 um apart, 1 repeaters
    ECO new terms match the change
    ECO routing took 529 s, 0 violations
    ECO 56 other nets rerouted by the router, listed in build/eco2/final/eco2_rerouted.txt
    ECO antenna violations on 0 nets

In the netlist the correlator reads ``busy`` through one inverter into its
acquire term. The script moves that inverter's input to ``busy`` outside
``ST_START``, made by a spare ``inv_4`` and ``nor2_2`` of ``spare_5_5``
beside it, and one ``buf_4`` of ``spare_4_4`` repeats the state bit on its
825 um way from the adapter. No spare of change 1 is taken.

The new ``ID`` differs from 1.1's in bit 0 only, and the released read
data already reads 1 there. So the register's input goes back to it, and
the ``o21ai_1`` and ``inv_4`` through which change 1 forced the bit low
(``spare_3_2_11`` and ``spare_3_2_7``) return to their group's tie net.
They stay in the list of used spares, so the spare check leaves them out
of its area and reach.

Sign-off
--------

``make signoff-eco2 SIGNOFF_FLAGS=--record`` (signoff 1.6d, 8 jobs, 64 minutes
with our checks, beside a CI run) ended::

    PASS  equiv        6 of 6 items passed, 135 s
    PASS  frozen       7 of 7 items passed, 205 s
    OPEN  routing      5 of 6 items passed, 738 s
    PASS  gatesim      20 of 20 items passed, 910 s
    PASS  lvs          27 of 27 items passed, 988 s
    PASS  drc          3 of 3 items passed, 2908 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF OPEN lilac_gc_eco2 (not signed off): 31 passed; open: routing; not applicable: levels, record

The only open item is the level's ``top_layer`` tool row in ``tb/pending``
(the 34 signal bond pads on TopMetal2). The frozen group counted 0 cells
added, removed, moved or resized and 70 nets with changed wires: the ECO's
11, the two nets it removed and the router's moves. Equivalence with the
twice-patched RTL's own synthesis, the bench (14 of 14 items, both new
cases among them) and gate simulation of the ECO netlist (20 of 20) passed.
Setup +0.084 ns and hold +0.053 ns are those of release 1.1. The new paths
(``make eco2-timing``) have at least +3.575 ns of setup at slow and
+0.572 ns of hold at fast; the tightest hold ends at ``taps_lock``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 14)
     - change 2 (this run)
   * - setup, hold (ns)
     - +0.084, +0.053
     - +0.084, +0.053
   * - new paths, setup at slow and hold at fast (ns)
     - +3.489, +0.140
     - +3.575, +0.572
   * - nets routed by the ECO
     - 24
     - 11
   * - spares used
     - 10
     - 3 more, 2 of change 1's freed
   * - power at typical (mW)
     - 74.30
     - 74.30
   * - IR drop on VDD
     - 0.54%
     - 0.54% (6.50 mV)

Own checks of the chip of release 1.2
-------------------------------------

All ran in the same ``make signoff-eco2`` and passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scripts/check_floorplan.tcl`` with the spares of both changes listed
     - 0 failed; spares 2.01% of the logic area and 111.4 um reach on the
       other 1,040
   * - stricter antenna deck
     - 31 rules, 0 gates over a limit
   * - current density at 1.25 times the workload
     - 44.1% of the DC limit at worst (Metal1 rail)
   * - pad order against the interface
     - 64 pads, 0 faults
   * - scan shift, every chain
     - 4 chains of 1,486, 0 misses
   * - four-state reset
     - 0 of 6,176 flops unknown, no control output unknown
   * - clock report
     - register spread 0.146 ns at slow; SRAM lead 0.957 to 1.050 ns at
       slow and 0.403 to 0.463 ns at fast
   * - input timing at the pins
     - ``adc_data`` capture setup +4.556 ns, hold +29.943 ns; scan input
       setup +1.288 ns, hold +0.083 ns in ``shift``; ``spi_mosi`` setup
       +27.538 ns, hold +49.796 ns
   * - peak power at three corners (``make eco2-power``, new for an ECO chip)
     - 59.33 mW at slow, 74.29 mW at typical, 92.28 mW at fast

``make eco2-views-check`` passed on the views committed in ``views/eco2``:
the LEF equals the GDS, the pad list matches the pin order, the timing
models match the full chip at three corners and every written SDC gives
its mode's own slacks.

Mutants and coverage
--------------------

Signoff's draw on the twice-patched RTL gave 30 of 30 and 19 of 20, as on
1.1; the survivor is the one that ``make mutant-proof`` shows equivalent.
Of our 25 mutants of the new term, ``in_start``, its connections and the
``ID`` (``make eco2-mutants``), 24 are caught by the two new cases and
``spi_regs``. The survivor puts XOR in place of the new OR, which differs
only in ``ST_START`` with ``busy`` low. ``make eco2-proof`` shows that never
happens on the full-size adapter (k-induction, 1 s), and that check fails
when ``busy`` is loaded low on the edge into ``ST_START``. The swapped
operands of the OR survive, as they must.

Repeatability and release 1.1's power
-------------------------------------

A second ``flow/eco2.tcl`` run on the same database at 8 threads gave the
same database, DEF, netlists, spare lists and rerouted-net list byte for
byte. ``make eco1-power`` on the chip of release 1.1, from a ``signoff run
--only parasitics,power`` of its level, gave 59.33, 74.29 and 92.28 mW at
slow, typical and fast, release 1.0's figures to 0.01 mW; run 14 had left
them out.

Not done
--------

* The release run of 1.2 (``make signoff SIGNOFF_FLAGS=--release`` in a
  clean clone from an empty build directory) and a second build to compare
  it with.
* The proof covers a shrunk adapter (``ADAPT_LEN`` 4, 16 tap words) and
  assumes memory grants within two cycles; the chip's sizes are covered by
  the bench cases only.
* The bad input of the ``ST_START`` busy check fails it in the induction
  step, not by a trace from reset, which at full size lies over 500 cycles
  deep.
* The bench cases keep the correlation alone in its window, because the
  model's cycle count holds only then.
