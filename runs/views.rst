Hand-off views
==============

The hand-off views are written from the final database by ``make views``
and read back by ``make views-check``. We built them from run 09's final
database, a byte-identical copy of ``build/lilac_gc/final`` (same sha256 of
the database), with the commands of both targets run by hand at 4 threads
(``VIEW_FINAL`` and ``VIEW_OUT`` pointing at the copy and a folder of our
own). ``make views`` itself was not run, because it depends on ``finish``
and would have rebuilt stages while the clock tree stage was changing.

The LEF, the three Liberty files, the pad list and the scan chain order in
``views/`` were then written again from run 10's final database (Run 10,
at the end). The sections up to there describe run 09's views.

Views
-----

.. list-table::
   :header-rows: 1

   * - step
     - script
     - writes
     - time (s)
   * - extraction
     - ``flow/views_extract.tcl``
     - SPEF at slow (1.12 times the nominal capacitance), typical (1.0) and
       fast (0.88)
     - 24.2
   * - layout, netlists, lists
     - ``flow/views.tcl``
     - GDS (copy of the final one), abstract LEF, netlist with and without
       supply pins, pad list, scan chain order
     - 10.2
   * - timing model, slow
     - ``flow/views_liberty.tcl``
     - ``lilac_gc_slow.lib``
     - 23.6
   * - timing model, typical
     - same
     - ``lilac_gc_typ.lib``
     - 24.1
   * - timing model, fast
     - same
     - ``lilac_gc_fast.lib``
     - 23.8
   * - SDC, func
     - ``flow/views_sdc.tcl``
     - ``lilac_gc_func.sdc``
     - 68.3
   * - SDC, mbist
     - same
     - ``lilac_gc_mbist.sdc``
     - 73.8
   * - SDC, shift
     - same
     - ``lilac_gc_shift.sdc``
     - 57.0

The whole ``views`` sequence took about 5 minutes. The typical corner uses
the kit's ``typ_1p20V_25C`` standard-cell and SRAM files and the pads'
``typ_1p2V_3p3V_25C`` file, named in ``flow/views_common.tcl``, so the flow's
own settings, which every stage reads, are unchanged.

Sample clocks in the timing model
---------------------------------

The first slow model gave ``adc_clk`` and ``vid_clk`` an arc from the pin
to itself:

::

   pin("adc_clk") {
     direction : output;
     timing() {
       related_pin : "adc_clk";
       timing_type : rising_edge;

The func constraints put a generated clock on each of these output ports,
and ``write_timing_model`` makes the clock-to-output arc from the clock at
the pin. A tool that reads the model then has no delay from ``clk_core`` to
the sample clocks, so the board budgets against ``adc_clk`` and ``vid_clk``
can't be timed. The model session now deletes the two generated clocks after
reading the SDC, and reads the SDC as before the tree so that no port delay
carries a reference pin (the model drops the port delays anyway).

.. list-table::
   :header-rows: 1

   * - pin
     - before
     - after
   * - ``adc_clk``
     - ``related_pin : "adc_clk"``, rising and falling edge
     - ``related_pin : "clk_core"``, rising edge
   * - ``vid_clk``
     - ``related_pin : "vid_clk"``, rising and falling edge
     - ``related_pin : "clk_core"``, rising edge

The models hold no arcs on ``test_mode`` and ``scan_en``, because the func
constraints tie both low. They are models of the functional mode only.

Read-back checks
----------------

.. list-table::
   :header-rows: 1

   * - check
     - script
     - result on run 09
     - time (s)
   * - LEF and GDS: outline and every pin shape
     - ``scripts/views_lef_gds.py``
     - 2,404 x 2,404 um in both, 64 pin shapes on 38 pins, 64 equal in the
       GDS (TopMetal2 pin shape, its label and its metal), 0 failed
     - 19.5
   * - pad list against the interface's pin order
     - ``scripts/views_pads.py``
     - 64 pads, 0 faults
     - under 1
   * - LEF and Liberty load in OpenROAD
     - ``flow/views_ports.tcl`` (model)
     - no warning or error at any corner
     - under 1
   * - Liberty port timing against the full chip
     - ``flow/views_ports.tcl``, ``scripts/views_compare.py``
     - see below
     - 32 to 34 a corner
   * - written SDC against the mode's own
     - ``flow/views_slack.tcl``
     - same slacks in all 9 modes and corners
     - 28 to 56 a session

The port timing compare places the model in a top level of its own (with
the tech LEF and the abstract LEF) and times it beside the full chip with its
SPEF, in one setting: clocks at ``clk_core`` and ``spi_sck``, propagated,
``test_mode`` and ``scan_en`` low, 2.0 ns input edges, 10 pF on the outputs
and 8 pF on ``spi_miso``, and no derates, uncertainty or exceptions, which
the model does not hold. Port delays count from each clock in turn. For each
input, clock and capture edge we compare setup and hold as the model defines
them (data delay minus clock latency, plus the check), and for each output
the longest and shortest delay from the launching edge. A figure passes
within 1% of the full chip's, or 0.5 ps.

.. list-table::
   :header-rows: 1

   * - corner
     - compared
     - pass
     - explained
     - failed
   * - slow
     - 68
     - 60
     - 8, and 6 rows only in the full chip
     - 0
   * - typical
     - 68
     - 60
     - 8, and 6 rows only in the full chip
     - 0
   * - fast
     - 68
     - 60
     - 8, and 6 rows only in the full chip
     - 0

The explained differences are:

- Hold of ``rst_n``, ``bist_start`` and ``spi_cs_n`` appears only in the
  full chip, because the func constraints cut hold from these asynchronous
  inputs and the model keeps the cut.
- ``rst_n`` and ``spi_cs_n`` to ``spi_miso`` differ by up to 1.17 ns (fast,
  ``rst_n``: full 4.087 ns, model 5.248 ns) and by -0.16 ns at most in the
  other direction (``spi_cs_n``, 2.2%). These paths end through the enable
  of the tristate pad. In the OpenSTA source that we read, the model scales
  an output arc with the load by the first arc of the driving cell, here the
  pad's data arc, which is the likely cause. The func constraints bound these
  paths at 100 ns, so the error is of no consequence at the board, but the
  model must not be used to time ``spi_miso`` enable against a tighter
  budget.

A model has one delay per arc. The shortest delays from the clock to the
outputs agree within 1% in this setting, but the model has no separate early
delay, so hold at the receiving device should be timed on the full netlist
and SPEF.

::

   PASS max   register    vid_data[0] clk_core ^ full    8.0203 model    8.0203 ns (+0.0000)
   PASS setup adc_data[4] register    clk_core ^ full    0.2607 model    0.2607 ns (+0.0000)
   NOTE max   rst_n       spi_miso    clk_core ^ full    9.7800 model   10.6660 ns (+0.8860): ...
   build/views_dev/seq/check/model_slow.tsv: 68 port timings compared, 0 failed, 14 explained differences

The written SDCs source no file. The slack sessions read them with the
installed SDC helpers not loaded and stop on any ``source`` line.
The written files carry no ``-reference_pin``. The own SDCs set none on
the sample clocks either, because the generated clocks on ``adc_clk`` and
``vid_clk`` reach no register, and the slacks below agree.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ns)
     - hold (ns)
   * - func, mbist
     - slow
     - +0.0608
     - +0.2099
   * - func, mbist
     - typical
     - +3.5893
     - +0.1157
   * - func, mbist
     - fast
     - +5.7139
     - +0.0588
   * - shift
     - slow
     - +9.4674
     - +0.2099
   * - shift
     - typical
     - +13.3998
     - +0.1157
   * - shift
     - fast
     - +15.4789
     - +0.0588

Each row is the same with the mode's own SDC and with the written one, TNS
0 in both. Slow setup and fast hold agree with the sign-off figures of run 09
(+0.061 ns and +0.059 ns).

Scan chain order
----------------

``build/lilac_gc/final/lilac_gc_scan_chains.tsv`` is a copy that the finish
stage makes of the list written by the stitch stage. It is not read from the
final database. ``flow/views.tcl`` traces the chains in the final database
instead, from each head pad through the SCD pins and the buffers of the
repair stages to the ``test_mode`` mux before the tail pad, and fails on a
chain that forks or ends elsewhere. On run 09 the traced order equals the
stitch stage's list line for line (4 chains of 1,460 and 1,461 flops, 5,843
flops), so the copy in the final folder is correct for this run.

Checks seen to fail
-------------------

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - slow model with the ``cell_rise`` table of ``vid_data[0]`` 5% longer
       (``scripts/views_bad_liberty.py``, part of ``make views-check``)
     - ``FAIL max register vid_data[0] clk_core ^ full 8.0203 model 8.4213
       ns (+0.4010)``, 1 failed, exit 1
   * - pad list with ``bist_start`` and ``bist_done`` swapped (north slots 7
       and 8)
     - 3 faults (two slots against the pin order, bond pads out of slot
       order), exit 1
   * - LEF with the ``adc_data[0]`` pin moved 108 um
     - 2 failed (the shape only in the LEF and only in the GDS), exit 1
   * - written func SDC with a period of 9.2000 ns
     - setup +0.0018 ns against +0.0608 ns with the own SDC, so the compare
       fails
   * - written mbist SDC with a ``source`` line in front
     - ``sources another file``, exit 1

``make check-final`` now also runs ``scripts/views_pads.py`` on the
committed pad list, which passes on the list of run 09.

Sign-off
--------

``signoff/lilac_gc.toml`` names the six files in ``views/`` under
``[[rebuilt]]``. ``signoff validate`` accepts the configuration. A copy of it
with the built paths pointing at our folder passed ``--only rebuilt`` (6 of
6). With the real paths the check fails until ``make views`` has run
(``there is no file build/lilac_gc/views/lilac_gc.lef``), and ``make
signoff`` does not run ``make views`` first.

Not checked
-----------

- The netlist with supply pins was written but not read back. The plain
  netlist and the GDS are byte-identical to the final ones.
- The SPEF files were read by every timing session above without a warning,
  but were not compared with the sign-off run's own extraction.
- The LEF obstructions were not compared with the GDS.
- No other timing tool than OpenROAD has read the models.
- ``make views`` and ``make views-check`` have not been run as make
  targets. The recipe of ``views-check`` as ``make -n`` prints it was run as
  a shell script on the copy at 4 threads and ended with exit 0 after about
  15 minutes, most of it in the 18 slack sessions.

Run 10
------

In the clean clone of run 10, ``make views`` ran on the finished database
(8 threads, about 5 minutes), and its LEF, Liberty files, pad list and chain
order were copied into ``views/`` (commit ``b40a45e``). The LEF did not
change. ``make signoff`` ran ``make views`` again and signoff's rebuilt
group compared the committed files with the new ones: ``PASS rebuilt 6 of
6 items passed``. ``make views-check`` then ran in the same clone, beside
the sign-off run, and exited 0::

    build/lilac_gc/views/lilac_gc.lef: outline 2404.0 x 2404.0 um, 64 pin shapes on 38 pins, 64 equal in the GDS, 0 failed
    build/lilac_gc/views/lilac_gc_pads.tsv: 64 pads against the pin order, 0 faults
    build/lilac_gc/views/check/model_slow.tsv: 68 port timings compared, 0 failed, 14 explained differences
    build/lilac_gc/views/check/model_typ.tsv: 68 port timings compared, 0 failed, 14 explained differences
    build/lilac_gc/views/check/model_fast.tsv: 68 port timings compared, 0 failed, 14 explained differences
    FAIL max   register    vid_data[0] clk_core ^ full    7.9334 model    8.3301 ns (+0.3967)
    build/lilac_gc/views/check/bad_slow.tsv: 68 port timings compared, 1 failed, 14 explained differences
    func slow own: setup 0.0826 tns 0.0000 hold 0.1529 ths 0.0000
    func slow written: setup 0.0826 tns 0.0000 hold 0.1529 ths 0.0000
    func fast own: setup 5.6917 tns 0.0000 hold 0.0514 ths 0.0000
    func fast written: setup 5.6917 tns 0.0000 hold 0.0514 ths 0.0000

The bad Liberty (one arc 5% longer) fails the compare as it must. The
written SDCs give the same slacks as each mode's own in all nine pairs of
mode and corner (mbist equals func; shift slow setup 9.3137 ns, hold
0.1530 ns at slow and 0.0514 ns at fast). These slacks are the flow's own
extraction, not signoff's, which are in runs/10_clock_balance.rst.


Release 1.0 (run 11)
--------------------

The committed LEF, Liberty files, pad list and chain order are the release
build's (commit ``d0ec058``), and the release run's rebuilt group found the
views it rebuilt equal to them (6 of 6). ``make views-check`` then ran in
the release build's clone, after the release run, and exited 0::

    build/lilac_gc/views/lilac_gc.lef: outline 2404.0 x 2404.0 um, 64 pin shapes on 38 pins, 64 equal in the GDS, 0 failed
    build/lilac_gc/views/lilac_gc_pads.tsv: 64 pads against the pin order, 0 faults
    build/lilac_gc/views/check/model_slow.tsv: 68 port timings compared, 0 failed, 14 explained differences
    build/lilac_gc/views/check/model_typ.tsv: 68 port timings compared, 0 failed, 14 explained differences
    build/lilac_gc/views/check/model_fast.tsv: 68 port timings compared, 0 failed, 14 explained differences
    FAIL max   register    vid_data[0] clk_core ^ full    8.0369 model    8.4387 ns (+0.4018)
    build/lilac_gc/views/check/bad_slow.tsv: 68 port timings compared, 1 failed, 14 explained differences
    func slow own: setup 0.0845 tns 0.0000 hold 0.2001 ths 0.0000
    func slow written: setup 0.0845 tns 0.0000 hold 0.2001 ths 0.0000
    func fast own: setup 5.6939 tns 0.0000 hold 0.0503 ths 0.0000
    func fast written: setup 5.6939 tns 0.0000 hold 0.0503 ths 0.0000

The bad Liberty fails as it must, and the written SDCs give the same slacks
as each mode's own in all nine pairs (mbist equals func; shift slow setup
9.3136 ns). These slacks are the flow's own extraction, not signoff's.
