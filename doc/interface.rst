Lilac-GC interface
==================

This is what a board or a host sees of Lilac-GC: its pins, the SPI protocol,
the registers, the memory map, the order of requests that meet on one memory,
and what each reset does. The function behind it is in the Lilac-GC
specification.

Pins
----

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - function
   * - ``clk_core``
     - in
     - 108 MHz core clock (20 MHz in scan shift)
   * - ``rst_n``
     - in
     - chip reset, active low, asynchronous assertion
   * - ``adc_clk``
     - out
     - 13.5 MHz ADC sample clock, high in phases 0 to 3
   * - ``adc_data[9:0]``
     - in
     - ADC code, valid from 33 ns after the ``adc_clk`` rise until the next rise;
       scan inputs 0 to 3 on bits 3:0 in test mode
   * - ``vid_clk``
     - out
     - 13.5 MHz output sample clock, high in phases 0 to 3
   * - ``vid_data[9:0]``
     - out
     - corrected video, ``y + 512``, taken by the decoder on the ``vid_clk`` rise;
       scan outputs 0 to 3 on bits 3:0 in test mode
   * - ``vid_line``
     - out
     - 1 with the sample that ends a horizontal sync pulse
   * - ``spi_sck``
     - in
     - SPI clock, mode 0, up to 10 MHz
   * - ``spi_cs_n``
     - in
     - SPI select, active low, timed as in SPI protocol
   * - ``spi_mosi``
     - in
     - SPI data in, sampled on the rising ``spi_sck`` edge
   * - ``spi_miso``
     - out
     - SPI data out, changes on the falling edge, high impedance while ``spi_cs_n`` is high
   * - ``test_mode``
     - in
     - 1 for scan: clock gates open, reset synchronizers bypassed, scan outputs on ``vid_data[3:0]``
   * - ``scan_en``
     - in
     - 1 shifts the scan chains; also blocks every SRAM access
   * - ``bist_start``
     - in
     - a rising edge starts memory BIST; low for at least two ``clk_core``
       periods before it rises, and high for at least two
   * - ``bist_done``
     - out
     - 1 from the end of BIST until the next start
   * - ``bist_fail``
     - out
     - 1 when BIST found a fault, valid while ``bist_done`` is 1

Pin order
~~~~~~~~~

Each side has 16 pads. West and east are listed from south to north, north
and south from west to east.

.. list-table::
   :header-rows: 1

   * - slot
     - west
     - east
     - north
     - south
   * - 1
     - ``adc_data[0]``
     - ``vid_data[0]``
     - ``rst_n``
     - IOVDD
   * - 2
     - ``adc_data[1]``
     - ``vid_data[1]``
     - ``test_mode``
     - IOVSS
   * - 3
     - ``adc_data[2]``
     - ``vid_data[2]``
     - ``scan_en``
     - VDD
   * - 4
     - ``adc_data[3]``
     - ``vid_data[3]``
     - VDD
     - IOVDD
   * - 5
     - ``adc_data[4]``
     - ``vid_data[4]``
     - VSS
     - IOVSS
   * - 6
     - IOVDD
     - IOVDD
     - IOVDD
     - VSS
   * - 7
     - VDD
     - VDD
     - ``bist_start``
     - IOVDD
   * - 8
     - ``clk_core``
     - ``vid_clk``
     - ``bist_done``
     - IOVSS
   * - 9
     - VSS
     - VSS
     - ``bist_fail``
     - IOVDD
   * - 10
     - IOVSS
     - IOVSS
     - IOVSS
     - IOVSS
   * - 11
     - ``adc_clk``
     - ``vid_line``
     - ``spi_cs_n``
     - VDD
   * - 12
     - ``adc_data[5]``
     - ``vid_data[5]``
     - ``spi_sck``
     - IOVDD
   * - 13
     - ``adc_data[6]``
     - ``vid_data[6]``
     - VDD
     - IOVSS
   * - 14
     - ``adc_data[7]``
     - ``vid_data[7]``
     - VSS
     - VSS
   * - 15
     - ``adc_data[8]``
     - ``vid_data[8]``
     - ``spi_mosi``
     - IOVDD
   * - 16
     - ``adc_data[9]``
     - ``vid_data[9]``
     - ``spi_miso``
     - IOVSS

Port timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - reference
     - budget outside the chip
   * - ``adc_data``
     - ``adc_clk`` rise at the pin
     - valid 33 ns after the rise, held until the next rise
   * - ``vid_data``, ``vid_line``
     - ``vid_clk`` rise at the pin
     - 30 ns setup and 2 ns hold at the decoder
   * - ``spi_mosi``
     - ``spi_sck`` fall
     - valid at most 20 ns after the fall, held until the next fall
   * - ``spi_miso``
     - ``spi_sck`` fall
     - valid at the host 20 ns before the next rise

Pad positions
~~~~~~~~~~~~~

Die A (releases 1.0 to 1.2) and die B (release 2.0) carry the same pad cell
in every slot of the pin order, so the bond order is the same on both. Only
the pitch and the die differ. Positions are bond pad centres in um from the
lower-left corner of the die. Along its side, slot ``k`` is centred at the
position of slot 1 plus ``k - 1`` pitches, and each bond pad (70 x 70 um) is
centred on its pad cell (80 um wide).

.. list-table::
   :header-rows: 1

   * - quantity
     - die A
     - die B
   * - die
     - 2,404 x 2,404
     - 2,245 x 2,245
   * - pad pitch
     - 108
     - 99
   * - I/O filler between two pad cells
     - 28
     - 19
   * - slot 1 along its side (west and east from the south corner, north and
       south from the west corner)
     - 388
     - 379
   * - slot 16 along its side
     - 2,008
     - 1,864
   * - west side, x
     - 98
     - 98
   * - south side, y
     - 98
     - 98
   * - east side, x
     - 2,306
     - 2,147
   * - north side, y
     - 2,306
     - 2,147

Die A's positions are those of the hand-off pad list of release 1.2. Die
B's are read from its floorplan database in run 17, where the bond pads
stand 105 um from the die edge (2,140 um on the east and north sides). The
finish stage moves every bond pad 7 um outward, as on die A, which gives
the last four rows.

SPI protocol
------------

SPI is mode 0, most significant bit first, one access per frame. Rising
edges of ``spi_sck`` within a frame are counted from 1.

.. list-table::
   :header-rows: 1

   * - edges
     - write frame
     - read frame
   * - 1 to 8
     - command, bit 7 = 0
     - command, bit 7 = 1
   * - 9 to 24
     - address
     - address
   * - 25 to 56
     - data, bit 31 first
     - 8 turnaround cycles (``spi_miso`` 0), then from edge 33 the data
   * - 57 and later
     - ignored
     - ``spi_miso`` 0 after the data

Command bits 3:0 select the target, and bits 6:4 are ignored. A write takes
effect after edge 56. A frame that ends earlier does nothing. The read is
started at edge 24 and its data is driven from the falling edge after edge
32, so the read must be granted within six ``spi_sck`` periods of edge 24
(600 ns at 10 MHz). A read that is not granted by then returns 0 (see
Requests that meet on a memory). The request passes two synchronizer
stages, and a register read returns the register as it stands after the
second ``clk_core`` rising edge that follows edge 24. An edge 24 that falls
within the setup time of a ``clk_core`` edge can be taken one edge later.
``spi_cs_n`` falls at least 50 ns before the first rising ``spi_sck`` edge
of a frame, rises no sooner than the ``spi_sck`` fall that follows the
frame's last rising edge, and stays high for at least 50 ns between frames.
``spi_miso`` is driven while ``spi_cs_n`` is low. ``spi_sck`` must never run
faster than 10 MHz, across frames too, because the command, address and
data registers of one request are held only until the next rising edge.

.. list-table::
   :header-rows: 1

   * - target
     - memory
     - words
     - bits
   * - 0
     - registers
     - 32
     - 32
   * - 1
     - ``u_hist``, output history
     - 1,024
     - 16
   * - 2
     - ``u_ref``, ideal reference
     - 1,024
     - 16
   * - 3
     - ``u_cap_in``, captured input
     - 1,024
     - 16
   * - 4
     - ``u_cap_out``, captured output
     - 1,024
     - 16
   * - 5
     - ``u_acc_a``, accumulated line A
     - 1,024
     - 32
   * - 6
     - ``u_acc_b``, accumulated line B
     - 1,024
     - 32
   * - 7
     - ``u_est``, channel estimate
     - 1,024
     - 32
   * - 8
     - ``u_taps``, taps and cluster delays
     - 256
     - 32

Address bits above a memory's size are ignored. A 16-bit memory takes
data bits 15:0 and reads back with bits 31:16 zero. Targets 9 to 15 read 0
and ignore writes. Writes to memories other than ``u_ref`` and ``u_taps``
are for test.

``u_taps`` holds the FIR taps at 0 to 47, cluster ``c`` tap ``j`` at
``48 + 16 * c + j``, and cluster ``c``'s delay at ``128 + c``. Words 133 to
255 are free, and so are the words of clusters that are not built (96 to
127 and 131 to 132 with three clusters). The canceller's level offset is
worked out by the adapter at every load sequence and has no word here, so
it can't be read or written over SPI.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - function
   * - 0x00
     - ``ID``
     - read
     - 0x4C470003
     - chip identity of release 1.2, other releases in Releases
   * - 0x01
     - ``CTRL``
     - read, write
     - 0
     - bit 0 ``ADAPT_EN``, bit 1 ``CORR_EN``, bit 2 ``REF_VALID``,
       bit 3 ``CORE_RESET``, bit 4 ``LOAD_TAPS``, bit 5 ``BIST_RUN``
   * - 0x02
     - ``STATUS``
     - read
     - 0x2
     - bit 0 locked, bit 1 adapter busy, also 1 from the edge at which a
       datapath reset (``CORE_RESET`` or BIST) is applied until the initial
       taps are loaded, bit 2 correlator busy, bit 3 BIST busy, bit 4 BIST
       done, bit 5 BIST fail, bit 6 clamped (0 in release 1.0), bits 10:8
       sequence position of the next window (0 to 7 for positions 1 to 8, 0
       while unlocked), bits 23:16 BIST fail map
   * - 0x03
     - ``SYNC_LEVEL``
     - read, write
     - 128
     - bits 9:0, sync slicer level in ADC codes
   * - 0x04
     - ``GCR_LINE``
     - read, write
     - 19
     - bits 9:0, line count of the GCR line
   * - 0x05
     - ``GCR_OFFSET``
     - read, write
     - 130
     - bits 9:0, window start after the line start, at least 128
   * - 0x06
     - ``ADAPT_FIRST``
     - read, write
     - 16
     - bits 9:0, first window sample of the 512-sample adapt range, at most 512;
       ``GCR_OFFSET + ADAPT_FIRST`` must be at most 346 to keep the range
       inside the GCR line
   * - 0x07
     - ``STEP``
     - read, write
     - 4
     - bits 5:0, LMS step in 1/16
   * - 0x08
     - ``LEAK_SHIFT``
     - read, write
     - 12
     - bits 4:0, cluster tap leakage ``T >>> LEAK_SHIFT`` per update, 0 for none
   * - 0x09
     - ``IIR_CLAMP``
     - read, write
     - 768
     - bits 11:0, cluster tap magnitude limit, 1024 = 1.0
   * - 0x0A
     - ``GHOST_MIN``
     - read, write
     - 0x4000
     - bits 31:0, unsigned, smallest ``|E|`` that counts as a ghost
   * - 0x0B
     - ``FIELD_COUNT``
     - read
     - 0
     - bits 15:0, fields since the datapath reset
   * - 0x0C
     - ``UPDATE_COUNT``
     - read
     - 0
     - bits 15:0, completed tap updates
   * - 0x0D
     - ``SEQ_COUNT``
     - read
     - 0
     - bits 15:0, completed correlations
   * - 0x0E
     - ``MAIN_LAG``
     - read
     - 0
     - bits 9:0, ``L0`` of the last correlation
   * - 0x0F
     - ``LEVEL``
     - read
     - 0
     - bits 9:0, the line level of the last window, two's complement
   * - 0x10 to 0x14
     - ``DELAY0`` to ``DELAY4``
     - read
     - 100, 300, 500, 700, 900
     - bits 9:0, the canceller's current delay of clusters 0 to 4; a cluster
       that is not built reads 0

``STATUS`` bit 2 is set for the whole correlation, placement included, and
falls on the edge at which ``SEQ_COUNT`` and ``MAIN_LAG`` change. The
specification (Correlator, Run time) gives the edges at which it rises and
falls.

``STATUS`` bit 6 is 1 when the last update clamped a cluster tap at
``+IIR_CLAMP`` or ``-IIR_CLAMP``. It is cleared as every update begins its
level pass, set by the first clamped cluster tap of that update, and cleared
by chip reset and by every datapath reset. Once ``UPDATE_COUNT`` has
stepped, a read returns the result of the update just counted until the next
update begins its level pass. The specification (Adapter, Clamp flag) gives
the edges at which the bit is set and cleared.

``LOAD_TAPS`` and ``BIST_RUN`` read 0. Writing 1 to either starts that
action once. A write of 1 to ``LOAD_TAPS`` while the adapter is busy or the
datapath is in reset is ignored. Other addresses read 0 and ignore writes. Reserved bits read 0.

The host writes the reference into ``u_ref`` and then sets ``REF_VALID``.
It must clear ``REF_VALID`` and wait until the adapter and the correlator are
idle (``STATUS`` bits 1 and 2 clear) before it writes ``u_ref`` again,
because a correlation that has started runs to its end. While
``CORE_RESET`` is held neither unit reads ``u_ref``, so the host may write it
without waiting. Chip reset and BIST clear ``REF_VALID``.

Requests that meet on a memory
------------------------------

Each memory has one port, granted each cycle to the first requester in the
order below. Read data is returned two cycles after the grant. While BIST is
busy, SPI writes to memories are ignored and SPI reads of memories return 0.

Where SPI is not first, a unit can hold the memory for long runs: the
correlator reads ``u_acc_a`` or ``u_acc_b`` in nearly every cycle of its
262,000-cycle pass, and the adapter streams ``u_cap_in`` and ``u_cap_out``
for about 30,000 cycles per update. An SPI read not granted in time returns
0, so the host reads those memories while ``STATUS`` shows the unit idle. An
SPI write waits for its grant. A new SPI request that arrives while an
earlier memory access is still waiting replaces it, so a waiting write is
lost, except that a register access lets a waiting memory write finish.

.. list-table::
   :header-rows: 1

   * - memory
     - order
     - outcome where requests meet on one address
   * - ``u_hist``
     - canceller, SPI
     - SPI waits for a cycle that the canceller leaves free (at most 6). An SPI
       write is read by the clusters until the canceller next writes that
       address, which overwrites it.
   * - ``u_ref``
     - SPI, adapter, correlator
     - The correlator stalls while the adapter's level and sign passes read. An SPI write
       while either reads is seen by each read granted after it; the order is
       otherwise free, so the host clears ``REF_VALID`` first.
   * - ``u_cap_in``
     - front end, adapter, SPI
     - The front end writes only in the window. An SPI write in the window is
       overwritten if the window reaches that address later.
   * - ``u_cap_out``
     - canceller, adapter, SPI
     - The sign pass reads and writes back each word. An SPI write between its
       read and its write-back is lost, and an SPI write between the level
       pass and the sign pass makes the signs disagree with the level.
   * - ``u_acc_a``, ``u_acc_b``
     - accumulator, correlator, SPI
     - The accumulator reads and writes back each word in a window. An SPI write
       between its read and write-back is lost. The correlator reads only the
       completed buffer.
   * - ``u_est``
     - correlator, SPI
     - An SPI read returns the old or the new estimate, whichever was stored in
       the cycle it was granted.
   * - ``u_taps``
     - adapter, SPI, correlator
     - The adapter holds the memory from a tap's read to its write-back, and
       the correlator from its delay read under the lock to its last write.
       An SPI write to a tap under update therefore lands after the
       write-back, and the adapter's next update starts from the SPI value.
       Adapter jobs and correlator placement never overlap (see Tap loads
       and placement).

Tap loads and placement
~~~~~~~~~~~~~~~~~~~~~~~

A load or update of the adapter and a cluster placement take turns in the
order of the specification (Lilac-GC specification, Correlator, Handshake
with the adapter). A placement begins on the edge that ends the
correlator's choice of the clusters, late in a correlation while
``STATUS`` bit 2 reads 1, and its cycle can't be seen over SPI. The scan
before it reads the delay words, and the placement reads them again when it
holds ``u_taps``. The host sees these outcomes in release 1.2:

.. list-table::
   :header-rows: 1

   * - request
     - outcome
   * - write of 1 to ``LOAD_TAPS`` while ``STATUS`` bit 2 reads 0
     - The load runs and ends before any placement.
   * - write of 1 to ``LOAD_TAPS`` while ``STATUS`` bit 2 reads 1
     - The order is free, because the host can't see which case holds. A
       load that starts before the placement begins runs first, and the
       canceller keeps the old positions until the next load or update. A
       load that starts on the edge on which the placement begins, or is
       requested during the placement, runs after it on the new positions.
   * - write of a delay word (``u_taps`` 128 + c) before the scan reads it
     - The placement starts from the written delay.
   * - write of a changed delay word after the scan has read it and before
       the placement holds ``u_taps``
     - The correlator finds the change under the lock, ends the placement
       without writing and repeats the scan from the written delay, with
       ``STATUS`` bit 2 still 1. A load or update that waits runs first, and
       the repeated placement follows it.
   * - write of a delay word while the placement holds ``u_taps``
     - The write lands after the placement's last write, over any delay
       that the placement wrote there.

A written delay reaches the canceller and ``DELAY0`` to ``DELAY4`` only
with the adapter's next load.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - what it resets
     - what goes on
   * - ``rst_n`` low
     - every register of both clock domains. The memories keep their
       contents; the initial taps then rewrite ``u_taps``.
     - nothing: SPI frames have no effect, ``spi_miso`` is high impedance,
       ``vid_data`` reads 512, ``adc_clk``, ``vid_clk``, ``vid_line``,
       ``bist_done`` and ``bist_fail`` are 0
   * - ``CORE_RESET`` = 1
     - the datapath: front end, accumulator, correlator, adapter, canceller,
       with ``FIELD_COUNT``, ``UPDATE_COUNT``, ``SEQ_COUNT``, ``MAIN_LAG``
       and ``LEVEL``
     - registers, SPI, sample clocks and SPI memory access; no ADC sample
       is taken, ``vid_data`` reads 512 and ``vid_line`` 0
   * - ``spi_cs_n`` high
     - the SPI frame logic
     - everything on ``clk_core``; a write frame cut short does nothing
   * - BIST
     - the datapath, as ``CORE_RESET``, and the contents of every memory
     - registers and SPI; ``REF_VALID`` is cleared

``rst_n`` is synchronized to ``clk_core`` and is released on a clock edge.
The phase counter leaves reset so that the first edge starts phase 0, and
the datapath is released at the first edge that starts phase 4. A
``bist_start`` pin that is already high when reset ends counts as a rising
edge and starts one BIST run. While BIST runs, ``STATUS`` bit 5 and
``bist_fail`` show the faults found so far.
The first SPI frame may start 100 ns after ``rst_n`` rises. After a datapath
reset, slot 0 is the first slot that begins after the release, and the
adapter writes and loads the initial taps (see the specification).

Releases
--------

.. list-table::
   :header-rows: 1

   * - release
     - ``ID``
     - ``STATUS`` bit 6
     - adapter and correlator handshake
   * - 1.0, 1.0.1
     - 0x4C470001
     - reads 0
     - erratum below
   * - 1.1
     - 0x4C470002
     - clamp flag
     - erratum below
   * - 1.2
     - 0x4C470003
     - clamp flag
     - fixed

Errata of releases 1.0 and 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In releases 1.0, 1.0.1 and 1.1 a load or update that starts on the edge on
which the correlator begins a placement hangs the adapter and the
correlator (Lilac-GC specification, Correlator, Handshake with the
adapter). ``STATUS`` bits 1 and 2 then stay high, ``UPDATE_COUNT`` and
``SEQ_COUNT`` stop, and the canceller streams on with the taps that it has
until ``CORE_RESET``, BIST or ``rst_n``.

Updates alone can't cause it, because a placement begins at most about
136,200 core cycles after the GCR window that completes a sequence, and the
next window, whose update could meet it, ends at least 137,280 cycles after
that one. A host request can. A write of 1 to ``LOAD_TAPS`` can start the
load on that edge, and a delay write during the scan repeats the scan, so
the placement begins later, where the next update can meet it.

The host avoids it by writing ``LOAD_TAPS`` and the delay words only while
``STATUS`` bit 2 reads 0. A correlation that starts just after that read
begins its placement no sooner than 1.2 ms later (Lilac-GC specification,
Run time), so a write that follows the read within 1 ms is safe. A host
that finds ``STATUS`` bit 1 high for longer than a field recovers by
writing 1 and then 0 to ``CORE_RESET``, which restarts the datapath with
the initial taps.
