Lilac-GC specification
======================

Lilac-GC removes multipath ghosts from NTSC composite video that carries a
ghost-cancel reference (GCR) line. It sits between a 10-bit video ADC and the
decoder. One core clock, ``clk_core`` at 108 MHz, runs every unit. A sample
slot is eight core cycles, and each slot takes one ADC sample and drives one
corrected sample, so the chip streams 13.5 MS/s.

This document gives the function exactly enough for the reference model
(``model/``) and the RTL to agree bit for bit. The ports, registers, SPI
protocol, memory access order and resets are in the interface document
(Lilac-GC interface). The floorplan, clocking and budgets are in the
implementation plan (Lilac-GC implementation plan).

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - ADC code ``adc_data``
     - 10-bit unsigned
   * - input sample ``x``
     - 10-bit two's complement, ``adc_data - 512``
   * - output sample ``y``
     - 10-bit two's complement, saturated; ``vid_data = y + 512``
   * - working tap ``h`` (FIR) and ``g`` (cluster)
     - 12-bit two's complement, 1024 = 1.0
   * - full-precision tap ``T`` in ``u_taps``
     - 24-bit two's complement in bits 23:0, sign-extended to 32 bits,
       2^22 = 1.0; the working tap is ``T >>> 12``
   * - cluster delay ``D``
     - unsigned, bits 9:0 of a ``u_taps`` word, legal range 2 to 1,008
   * - reference ``r`` in ``u_ref``
     - 10-bit two's complement in bits 9:0, sign-extended to 16 bits
   * - accumulated line ``A`` in ``u_acc_a`` and ``u_acc_b``
     - 32-bit two's complement
   * - channel estimate ``E`` in ``u_est``
     - 32-bit two's complement

``>>>`` is an arithmetic shift right, which rounds toward minus infinity.
``sat(v, n)`` clamps ``v`` to the n-bit two's complement range.

Sample timing
-------------

A phase counter counts 0 to 7 on ``clk_core`` from the release of the chip
reset. Slot ``s`` begins with the edge that starts its phase 0. ``adc_clk``
and ``vid_clk`` are high in phases 0 to 3, so both rise at the start of every
slot. They keep running while only the datapath is in reset.

* Sample ``x[n]`` is the ADC word that the ADC presents after the ``adc_clk``
  edge that starts slot ``n``. It is captured by the edge that starts phase 5
  of slot ``n`` (46.3 ns after that ``adc_clk`` edge). Slot 0 is the first
  slot that begins after the datapath reset is released.
* Output ``y[n]`` is loaded into the output register by the edge that starts
  phase 4 of slot ``n + 3``, and the decoder takes it at the ``vid_clk`` edge
  that starts slot ``n + 4``.
* The latency at the pins is therefore 32 core cycles, from the ``adc_clk``
  edge after which ``x[n]`` is presented to the ``vid_clk`` edge that carries
  ``y[n]``. It never varies.
* ``x[n]`` and ``y[n]`` are zero for ``n < 0``. Before ``y[0]`` is loaded the
  output register holds zero, so ``vid_data`` reads 512 and ``vid_line`` 0.
* The datapath reset (``CORE_RESET`` or BIST) is applied and released at the
  edge that starts phase 4, so ``vid_data`` changes only on that edge. The
  chip reset ``rst_n`` acts at once.

Canceller
---------

Each output is a 48-tap FIR on the input plus ``NUM_CLUSTERS`` recursive
clusters of 16 taps on the output history::

    acc[n] = sum(k = 0..47) h[k] * x[n + 1 - k]
           + sum(c) active[c][n] * sum(j = 0..15) g[c][j] * y[n - D[c] - j]
           + K
    y[n]   = sat((acc[n] + 512) >>> 10, 10)

Tap ``h[0]`` looks one sample ahead and ``h[1]`` is the main tap. ``K`` is
the level offset, a 24-bit two's complement value in the units of ``acc``
that the adapter loads after the taps (see Adapter, Load). The sum ``acc``
is exact (no intermediate rounding or wrap). ``NUM_CLUSTERS`` is 3,
the count of the accepted 3 to 5 that comes nearest the estimate of about
33,000 cells. The kit has no adder cells, so every multiplier row maps to
NAND2 and XNOR2 gates, and the planned size is about 55,000 cells (55,053
in the synthesis of run 09). The specification's limit of 66,000 cells is a
ceiling at twice the estimate, not a target.

The history ``u_hist`` holds the saturated ``y``, sign-extended to 16 bits,
at address ``n mod 1024``. Every cluster reads ``y[n - D]`` from the
history, including delays of 2 and 3: ``y[n - 2]`` is written three cycles
before the first read that needs it. Delays of 1,009 to 1,023 also work
exactly. Delays of 0 and 1 are illegal and give undefined output.

Level offset
~~~~~~~~~~~~

The adapter sets ``K`` to ``level * (1024 - S)``, saturated, with ``S`` the
sum of all working taps, so the canceller filters about the line level instead of
about code 512 (``y - level = C * (x - level)`` for the filter ``C``). With
``F = sum(h) / (1024 - sum(g))`` the canceller's gain at DC, a constant
input ``x`` settles at::

    y = level + F * (x - level)

within the rounding of ``y``. The output's blanking then differs from the
input's by ``(F - 1) * (x - level)``, which is small whatever the gain of
the channel, because blanking lies near the line level. Until the line
level is defined ``K`` is 0 and the canceller filters about code 512.

Tap changes
~~~~~~~~~~~

The adapter loads working taps, delays and the level offset into the
canceller one at a time (see Adapter). A load acknowledged in slot ``s``
(the slot that captures ``x[s]``) is first used for ``y[s + 1]``.

When a loaded delay differs from the cluster's current delay, the cluster's
16 working taps are set to zero and ``active[c]`` is 0 for the 16 outputs
``y[s + 1]`` to ``y[s + 16]``, while its window refills from the new
position. A load of an unchanged delay changes nothing.

After the datapath reset the working taps are ``h[1] = 1024`` and all others
zero, ``K`` is 0, the delays are the initial delays below, and every cluster
is active, so the chip passes video through unchanged.

Line flag
~~~~~~~~~

``vid_line`` is driven with ``y[n]`` and is 1 exactly when ``x[n]`` ends a
horizontal sync pulse (see Front end).

Front end
---------

Sync slicer
~~~~~~~~~~~

A sample is low when ``adc_data < SYNC_LEVEL``. A low run is a maximal run
of consecutive low samples. When the first sample that is not low follows a
run of length ``L``:

* ``48 <= L <= 127`` is a horizontal sync pulse. The line count increments
  (saturating at 1,023). The sample that ends the run carries the line flag.
  The line starts at the first sample of the run.
* ``L >= 256`` is a broad pulse. If at least four horizontal sync pulses
  were counted since the last field start (or since reset), it starts a
  field: the field count increments and the line count returns to zero.
* Any other length is ignored. Equalizing pulses (about 31 samples) are
  ignored by this rule.

Run lengths saturate at 1,023.

GCR window
~~~~~~~~~~

When a horizontal sync pulse makes the line count equal ``GCR_LINE``, the
GCR window of that field begins at sample ``line_start + GCR_OFFSET``.
``GCR_OFFSET`` must be at least 128 so that the window begins after the pulse
is qualified. The window holds the 1,024 samples that follow, with index
``w = 0`` to 1,023. A field has at most one window. A window that is still
open when the next field starts is completed all the same.

During the window the front end writes ``x`` (sign-extended) to ``u_cap_in``
at address ``w``, and the canceller writes ``y`` of the same sample index to
``u_cap_out`` at address ``w``, sign-extended through bit 13, bits 15:14
zero.

Accumulator and sequence lock
-----------------------------

The NTSC GCR is sent with the signs ``+ - + - - + - +`` over an 8-field
sequence. Position 1 of the sequence is the first ``+``. Vertical sync gives
no position in that sequence, so the position is found from the received
polarities.

Field polarity
~~~~~~~~~~~~~~

For each window the accumulator forms the adapt-range sum::

    S = sum(w = ADAPT_FIRST .. ADAPT_FIRST + 511) x_w

and keeps the sums of the last eight windows. A window's polarity is plus
when ``8 * S > (sum of the last eight S, this one included)``, else minus.
The line level is ``level = (sum of the last eight S) >>> 12``, the mean of
``x`` over the range across eight fields, in which the GCR cancels. Both are
defined once eight windows have been seen since reset.

The GCR waveform must have a clearly nonzero sum over the range for this to
work, which holds for the bar-shaped reference.

Note that a ghost of the sync pulse just before the window lands in the
adapt range while its cause lies outside the window. No tap can learn that
part of the error, which stays as a small residual.

Lock
~~~~

The accumulator keeps the last eight polarities. While unlocked, after each
window it compares them with the eight rotations of the sign sequence. On a
match it locks, and the position of the next window follows from the
rotation. While locked, each window's expected sign is that of its position.
A window whose polarity differs from its expected sign unlocks the
accumulator, and the current sum is discarded. A match can relock at once.

``field_ok`` is pulsed after each window for which the accumulator was
locked at its start and its polarity matched; ``field_sign`` gives the sign
(1 for minus) and ``level`` the level. Only then does the adapter run.

Accumulation
~~~~~~~~~~~~

While locked, the accumulator sums windows into the active buffer (``u_acc_a``
or ``u_acc_b``)::

    A[w] = sum over positions 1..8 of sign(position) * x_w

``u_acc_a`` is the active buffer after the datapath reset. At position 1 it
writes instead of adding. After the window at position 8 is
confirmed, the buffers swap and ``seq_done`` names the completed buffer. An
unlock discards the partial sum, and accumulation starts again at the next
position 1.

Adapter
-------

The adapter updates every tap once per confirmed GCR field with sign-error
LMS, then loads the working taps into the canceller. It updates only while
``ADAPT_EN`` and ``REF_VALID`` are set. A load runs whatever their values.
Neither runs while the correlator places clusters. An update finishes well
within the shortest field that the chip accepts, 20 lines of 858 samples
(137,280 core cycles). A ``field_ok`` that arrives while the adapter is busy
is ignored.

Error signs
~~~~~~~~~~~

The error is taken about the output's own level in that field, not the
input's. A ghost scales the blanking level as well as the picture, so the
input level differs from the level of the ghost-free output, and an error
about the input level would be biased by that difference and drive the
cluster taps away. For ``w`` in the adapt range (``ADAPT_FIRST`` to
``ADAPT_FIRST + 511``)::

    L_out  = (sum(w in range) (y_w - s * r[w])) >>> 9     (s = +1 or -1, the field's sign)
    e[w]   = y_w - L_out - s * r[w]
    sgn[w] = +1 if e > 0, 0 if e = 0, -1 if e < 0

``y_w`` is ``u_cap_out[w]`` bits 9:0 and ``r[w]`` is ``u_ref[w]``. The sum
is exact. A first pass over ``u_cap_out`` and ``u_ref`` forms ``L_out``, and
a second forms the signs and stores them in bits 15:14 of the ``u_cap_out``
word (01 for +1, 11 for -1, 00 for 0). ``u_ref`` is not read again in that
field, so the adapter reads it 1,024 times per update. Only samples inside
the adapt range, which lies within the GCR line, take part.

Tap update
~~~~~~~~~~

The regressors are taken relative to a level, because the blanking level of
real video lies far from code 512 and its constant part would otherwise
dominate every sum. The input's regressors use the line level and the
output's use ``L_out``. With ``xc[i] = u_cap_in[i]`` bits 9:0 ``- level``
and ``yc[i] = u_cap_out[i]`` bits 9:0 ``- L_out`` for ``0 <= i <= 1023``,
and 0 otherwise::

    G_fir[k]     = sum(w in range) sgn[w] * xc[w + 1 - k]
    G_iir[c][j]  = sum(w in range) sgn[w] * yc[w - D[c] - j]
    step_term    = (G * STEP) >>> 4

    FIR tap:      T' = sat(T - step_term, 24)
    cluster tap:  T1 = T - (T >>> LEAK_SHIFT)     (T1 = T when LEAK_SHIFT is 0)
                  T' = clamp(sat(T1 - step_term, 24), +-(IIR_CLAMP << 12))

``D[c]`` is read from ``u_taps`` at the start of the update. Each tap's
read-modify-write in ``u_taps`` is locked, so no other requester can write
the word between its read and its write-back.

Load
~~~~

After the update, and whenever ``LOAD_TAPS`` is written with 1, the adapter
loads the canceller in this order:

1. the ``NUM_CLUSTERS`` delays (``u_taps`` 128 + c)
2. the 48 FIR taps and the ``16 * NUM_CLUSTERS`` cluster taps in address
   order, each as ``T >>> 12``
3. the level offset ``K = sat(level * (1024 - S), 24)``, where ``S`` is the
   sum of the working taps of step 2

``level`` is the line level (see Field polarity) as it stands when the
first load is prepared, and 0 until eight windows have been seen since the
datapath reset. ``K`` has no word in ``u_taps``. The canceller takes at
most one load per slot, so a load sequence is ``17 * NUM_CLUSTERS + 49``
loads (100 with three clusters).

Initial values
~~~~~~~~~~~~~~

After the datapath reset is released (chip reset, ``CORE_RESET`` or the end
of BIST), the adapter writes ``u_taps`` before anything else: word 1 (the
main tap) 2^22, every other tap word 0, and delay ``c`` to ``100 + 200 * c``.
It then loads them into the canceller. The free words of ``u_taps`` keep
their contents.

Clamp flag
~~~~~~~~~~

The adapter keeps one flag, ``STATUS`` bit 6, that tells the host whether
the last update clamped a cluster tap. When it did, the host can strengthen
the leakage or lower ``STEP`` without reading the cluster taps. Note that a
stronger leakage is a smaller ``LEAK_SHIFT`` (``T >>> LEAK_SHIFT`` grows as
the shift falls), and that 0 turns the leakage off.

A cluster tap is clamped when ``sat(T1 - step_term, 24)`` is greater than
``IIR_CLAMP << 12`` or less than ``-(IIR_CLAMP << 12)``, that is, when the
clamp of Tap update changes it. A value equal to a limit is not clamped,
and FIR taps never are. Apart from chip reset, the flag changes only on
``clk_core`` edges:

* It is cleared by the edge that ends the first cycle of the level pass,
  the pass that forms ``L_out`` at the start of every update. That is the
  second edge after the one at which ``STATUS`` bit 1 rises for the update,
  unless a cluster placement starts on that same edge (see Handshake with
  the adapter).
* It is set by the edge that ends the clamp of a clamped cluster tap, two
  edges before the edge that writes that tap back into ``u_taps``.
* It keeps its value at every other edge. A load on its own (a write of 1
  to ``LOAD_TAPS``, or the initial taps) has no level pass and never sets
  or clears it.
* Chip reset clears it at once. The datapath reset (``CORE_RESET`` or BIST)
  clears it on the edge at which it is applied (see Sample timing). Both
  hold it at 0 until they are released.

``UPDATE_COUNT`` steps at the end of the update's load, on the edge at which
``STATUS`` bit 1 falls, long after the last cluster tap is written back.
From that edge until the next update's level pass, bit 6 therefore gives
the result of the update that ``UPDATE_COUNT`` has just counted. An update
that is stopped in its level or sign pass, because ``ADAPT_EN`` or
``REF_VALID`` was cleared, leaves the flag at 0 and is not counted.
Cleared after the sign pass, they let the update finish. After a
datapath reset the flag stays 0 until an update clamps a tap, so a
``STATUS`` read in the first cycle after the release returns bit 6 = 0.

Correlator
----------

After each ``seq_done``, while ``CORR_EN`` and ``REF_VALID`` are set, the
correlator computes the channel estimate from the completed buffer ``A``::

    E[l] = sat((sum(m = 0 .. 1023 - l) r[m] * sat(A[m + l], 16)) >>> 2, 32)   l = 0..1023

four lags at a time, and writes it to ``u_est``. An 8-field sum of 10-bit
samples fits 14 bits, so the 16-bit limit on ``A`` only matters for words
written over SPI. A ``seq_done`` that arrives
while the correlator is busy is ignored.

Main path
~~~~~~~~~

The main lag ``L0`` is the lag of the largest ``|E[l]|`` (the lowest lag on
ties).

Cluster placement
~~~~~~~~~~~~~~~~~

The candidate lags lie outside the FIR's span, from ``L0 + 47`` to
``min(L0 + 1012, 1023)``. They are split into blocks of 16 from the first
candidate, and each block's peak is its largest ``|E|`` (lowest lag on ties).
A peak at lag ``l`` stands for a ghost at delay ``d = l - L0``. Peaks below
``GHOST_MIN`` are dropped. The ``NUM_CLUSTERS`` strongest peaks are kept, the
strongest first (lower delay first on ties).

Each cluster ``c`` covers the delays ``D[c]`` to ``D[c] + 15``, and its
strength ``P[c]`` is the largest ``|E|`` over the lags ``L0 + D[c]`` to
``L0 + D[c] + 15`` (lags past 1023 count as 0).

1. Each kept peak whose delay some cluster covers marks that cluster (the
   lowest such cluster) as held, and is dropped.
2. The remaining peaks, strongest first, each take the cluster that is not
   held and has the smallest ``P`` (the lowest index on ties), if the peak's
   ``|E|`` is more than twice that ``P``. That cluster gets
   ``D = clamp(d - 4, 2, 1008)`` and is then held. A remaining peak whose
   delay a cluster moved in this step now covers is dropped, so one ghost
   whose peak straddles two blocks takes one cluster.

So a ghost that stays inside a cluster's span never moves it, and a cluster
moves only for a clearly stronger ghost that no cluster covers. For each
moved cluster the correlator writes the new delay to ``u_taps`` 128 + c and
zero to its 16 tap words. The canceller takes them at the adapter's next
load.

Handshake with the adapter
~~~~~~~~~~~~~~~~~~~~~~~~~~

The placement and the adapter take turns on ``u_taps``. The correlator
raises ``placing`` on the edge that ends the choice of the clusters (DECIDE)
and lowers it on the edge at which ``STATUS`` bit 2 falls. The adapter is
busy (``STATUS`` bit 1) from the edge on which an update or a load starts
until the edge on which it ends, and from chip reset or the edge at which a
datapath reset is applied until the initial taps are loaded. In normal
operation:

* The adapter starts an update or a load only on an edge before which
  ``placing`` is low. A request that comes while ``placing`` is high waits
  with ``STATUS`` bit 1 low, and the job starts on the edge after the one at
  which ``placing`` falls. A write of 1 to ``LOAD_TAPS`` that the registers
  take on one edge sets the request on the next, so the load can start two
  edges after the write at the earliest.
* After the choice the correlator waits one cycle, then acquires ``u_taps``
  in the first cycle in which the adapter is idle or, from release 1.2,
  waits to start (``ST_START``). An update or a load that is already running
  holds the placement until it ends.

In release 1.2 the two meet in this order:

* A placement whose choice ends on the edge on which an update or a load
  starts goes first. The adapter waits in ``ST_START``, which touches
  neither the taps nor ``u_taps``, with ``STATUS`` bit 1 high. It goes on at
  the edge after the one at which ``placing`` falls, so the update or load
  runs on the new cluster positions.
* A placement whose choice ends later waits for the update or load, as
  before.
* If the delays read again under the lock differ from those of the scan
  (a delay word written over SPI during the scan), the correlator lowers
  ``placing`` at once and repeats the scan from the new delays. The waiting
  update or load then runs first, and the repeated placement waits for it.

Releases 1.0 and 1.1 acquire only an idle adapter. When the choice ends on
the edge on which an update or a load starts, the adapter waits in
``ST_START`` for ``placing`` to fall and the correlator waits for the
adapter to be idle, so neither moves again. ``STATUS`` bits 1 and 2 stay
high, ``UPDATE_COUNT`` and ``SEQ_COUNT`` stop, and the taps and cluster
positions no longer adapt while the canceller streams on with the taps that
it has. Only a datapath reset or the chip reset ends it. The interface
document gives the host's workaround (Lilac-GC interface, Errata of releases
1.0 and 1.1).

Run time
~~~~~~~~

A correlation starts at the edge that starts phase 3 of slot ``n + 2``,
where ``x[n]`` is the last sample (``w = 1023``) of the window at position 8.
``STATUS`` bit 2 is set from that edge until the edge that ends the
correlation, which is also the edge at which ``SEQ_COUNT`` and ``MAIN_LAG``
change.

When no other unit or SPI requests ``u_ref``, the completed buffer, ``u_est``
or ``u_taps``, and the adapter stays idle, a correlation lasts exactly the sum
of the steps below, in core cycles. Other requests can only lengthen it.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - first reads of ``u_ref`` and the buffer, and the first three line words
     - 6
   * - pass ``p`` (lags ``4p`` to ``4p + 3``, ``p`` = 0 to 255): one term a
       cycle, then the multiply-accumulate pipeline and the four ``u_est``
       writes
     - 1,024 - 4p + 9
   * - end of the search for ``L0``
     - 3
   * - delay reads
     - C + 2
   * - candidate lags, one ``u_est`` read each, after a cycle to start
     - 1 + B
   * - span of cluster ``c``, one ``u_est`` read a lag, after a cycle to start
     - 1 + S[c] for each cluster
   * - end of the scan and the search
     - 5 - k, at least 2
   * - choice of the clusters
     - C * C + C * (C + 1) + 1
   * - ``u_taps`` acquired, and the delays read again under the lock
     - 2 + C + 2
   * - writes, only if a cluster moves: 17 for a moved cluster, 1 for any
       other, and 1 to end
     - W
   * - result
     - 1

``C`` is ``NUM_CLUSTERS``. There are
``B = min(L0 + 1012, 1023) - (L0 + 47) + 1`` candidate lags, or none when
``L0 + 47 > 1023``. ``S[c]`` is ``min(16, 1024 - L0 - D[c])``, or 0 when
``L0 + D[c] > 1023``, with ``D[c]`` the delay before placement. ``k`` is the
number of clusters after the last one with ``S[c] > 0`` (``C`` when none
has).

The passes add up to 133,888 cycles, so the last estimate is written 133,894
cycles after the start. With three clusters, ``L0 = 12``, every span inside
the line and one cluster moved, placement takes 47 + 965 + 48 + 20 = 1,080
cycles and the correlation 134,974.

Memory BIST
-----------

BIST runs March C- over every word of all eight macros at once through their
BIST ports, at 108 MHz::

    up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)

with all-zero and all-one words. ``u_taps`` takes part while the address is
below 256. A read is compared two cycles after it is issued. Any mismatch
sets the macro's bit in the fail map.

Entry and exit follow a fixed order: the datapath is held in reset, every
wrapper blocks its functional enable, one idle cycle, ``A_BIST_EN`` rises,
one idle cycle, the March, one idle cycle, ``A_BIST_EN`` falls, one idle
cycle, then the datapath is released. No access falls in the cycle before,
of or after an ``A_BIST_EN`` change. The contents of every macro are lost,
``REF_VALID`` is cleared, and the adapter writes the initial taps again.

BIST starts on a rising edge of the ``bist_start`` pin (synchronized) or a
write of 1 to ``BIST_RUN``. ``bist_done`` rises when it ends and stays high
until the next start; ``bist_fail`` is the OR of the fail map and is valid
while ``bist_done`` is high. A start while BIST runs is ignored.

Die B
-----

Die B is the chip of release 1.2 in a smaller outline, for the same package
and boards, and is released as 2.0. It is built from the RTL of release 1.2,
so its function, registers, pins, pad order on each side, latency at the
pins, port timing and every other target are those of release 1.2 on die A,
the die of releases 1.0 to 1.2. ``ID`` reads 0x4C470003, as in release 1.2,
because the host sees the same chip. Die B is told apart by its part
marking and its pad positions (Lilac-GC interface, Pad positions).

Die B has one requirement of its own, a die of at most 5,050,000 um2, which
its locked limits hold. For die B alone it takes the place of the square
core at 53% starting utilization, and die B's square core is laid out at
65% starting utilization. At 53% its cells and macros would need a core of
449 rows and a die of 2,408 um a side (5,798,464 um2), over the limit
(Lilac-GC implementation plan, Die B). Die A keeps 53%.

Die B revision 2
~~~~~~~~~~~~~~~~

Revision 2 of die B is released as 2.1 and takes the place of 2.0 on the
level ``lilac_gc_b``. It keeps 2.0's outline, pads, pin order, function,
registers, latency, constraints and every other target, and ``ID`` still
reads 0x4C470003. It adds one requirement, on power:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - power at the peak workload
     - at most 64.0 mW
   * - run
     - the testbench's ``workload`` test on the final netlist
   * - window
     - from ``peak_start_ns`` to ``peak_end_ns`` of that run, while the
       canceller streams and the correlator and the adapter run
   * - mode and corner
     - ``func`` at ``typ_1p20V_25C``
   * - board
     - 10 pF on each output, 8 pF on ``spi_miso``, 2.0 ns input edges

The limit is 10% under release 2.0's 71.4 mW in the same window. The loads
are held by die B's locked limits beside the goal, because lighter loads
would lower the pad power without any change to the chip. Release 2.0
stays buildable from its release commit, ``9c30b6f``.

Revisions
---------

This specification covers five releases of the chip. Release 1.0 is the
chip built in run 11. Release 1.1 is the same layout with change 1, made as
a metal-only ECO from spare cells that are already placed. It adds the
clamp flag (Adapter, Clamp flag) and changes ``ID``. Release 1.2 is the
layout of 1.1 with change 2, a second metal-only ECO of the same kind. It
lets the correlator acquire an adapter that waits in ``ST_START``, which
removes the hang of releases 1.0 and 1.1 (Correlator, Handshake with the
adapter), and changes ``ID`` again. The releases differ only in ``STATUS``
bit 6, in that handshake and in ``ID``, whose values are given in the
interface document (Lilac-GC interface, Releases), so software tells them
apart by ``ID``. Release 2.0 is die B (see Die B), the design of 1.2 in a
smaller outline. It reads the ``ID`` of 1.2 and behaves exactly as 1.2.
Release 2.1 is die B's revision 2, the same chip at lower power (see Die B
revision 2), and also reads the ``ID`` of 1.2.
