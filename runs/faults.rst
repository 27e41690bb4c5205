Faults for our own checks
=========================

Signoff's faults group plants every ``[[fault]]`` of the sign-off configuration
in a throw-away copy of the project and its build. For our own checks a fault
is a build command that damages one copied input and a command that runs the
check. The command must pass on a clean copy and, on the damaged one, exit
non-zero and print the fault's line. Four of the five entries read the
finished build, so they carry ``release = true`` and are planted only in a
release run. The pad list fault reads committed files and is planted in every
run of the group.

Every command calls its script directly. The make targets ``check-final``,
``scan-sim`` and ``reset-x`` depend on ``finish``, and although
``flow/stage.sh`` keeps a stage whose input hashes are unchanged, a copy in
which any stage input differed would start the flow.

Faults
------

.. list-table::
   :header-rows: 1

   * - fault
     - check
     - what the build damages in the copy
     - line that must appear
   * - ``scan_chain_short``
     - scan shift simulation (``scripts/scan_shift.py``)
     - In the final netlist the middle flop of chain 2 takes its ``SCD`` from
       the net that feeds its predecessor's ``SCD``
       (``tests/faults/skip_scan_flop.py``).
     - ``chain 2: first tail mismatch``
   * - ``bist_done_without_reset``
     - four-state reset (``scripts/reset_x.py``)
     - In the final netlist ``RESET_B`` of ``u_core/u_mbist/done`` is tied to 1
       (``tests/faults/tie_off_reset.py``).
     - ``flops unknown at the end of the reset, first u_core/u_mbist/done``
   * - ``spare_input_cut``
     - ``scripts/check_floorplan.tcl`` on the final database
     - In the final database one input of a spare cell is cut from its tie
       cell, and the database is written back (``tests/faults/untie_spare.tcl``).
     - ``FAIL spare_inputs``
   * - ``antenna_plate``
     - stricter antenna deck and ``scripts/antenna_strict.py``
     - A gate under a 20 x 20 um Metal1 plate is drawn into the final GDS,
       just west of the die (``tests/faults/plant_antenna.py``).
     - ``1 gates over a limit``
   * - ``pads_swapped``
     - pad list against the interface's pin order (``scripts/views_pads.py``,
       part of ``make check-final``)
     - In ``views/lilac_gc_pads.tsv`` the pads of west slots 1 and 2 trade
       places, and the bond pad positions stay (``tests/faults/swap_pads.py``).
     - ``west slot 1: adc_data[1] (u_pad_adc_data_1), pin order has
       adc_data[0]``

The antenna fault runs the deck on a window of 620 x 150 um of the GDS
(``tests/faults/gds_window.py``), from 60 um west of the die across the west
pad ring to 200 um into the core. The whole chip takes over half an hour with
this deck, and twice that for the clean and the damaged copy. The window
holds the planted gate and real core cells, and passes on the clean copy.
The whole chip is still judged by ``make antenna-strict``.

The scan and reset faults damage the netlist itself, as the scripts'
``--break-chain`` and ``--break-reset`` options do inside their own copies,
so the check reads a broken file and no flag of the script is involved.

Run
---

``--release`` refuses ``--only``, and a whole release run takes hours. We
therefore ran the group alone on a temporary copy of
``signoff/lilac_gc.toml`` in which only the four ``release = true`` lines were
removed (signoff 1.6d, ``-j 4``, output in ``build/signoff_faults``). The pad
list fault was added after this run. ::

   PASS  faults       4 of 4 items passed, 360 s
           pass bist_done_without_reset: the command exited with 1 and printed 'flops unknown at the end of the reset, first u_core/u_mbist/done'
           pass antenna_plate: the command exited with 1 and printed '1 gates over a limit'
           pass scan_chain_short: the command exited with 1 and printed 'chain 2: first tail mismatch'
           pass spare_input_cut: the command exited with 1 and printed 'FAIL spare_inputs'

The clean copies passed first (``PASS`` on the scan, reset and antenna
commands, ``build/lilac_gc/final/lilac_gc.odb: 0 failed`` from the floorplan
check). The damaged copies gave:

.. list-table::
   :header-rows: 1

   * - fault
     - build log
     - command log
   * - ``scan_chain_short``
     - ``chain 2 position 731: u_core/u_canceller/u_fir/g_tap[3].value[11]$_DFF_PN0_ SCD
       \u_core/u_canceller/u_fir/g_tap[1].value[4] -> \u_core/u_canceller/u_fir/g_tap[6].value[4]``
     - ``chain 2: first tail mismatch after shift 1461``, and the first load
       mismatch at position 732
   * - ``bist_done_without_reset``
     - ``u_core/u_mbist/done$_DFFE_PN0P_: RESET_B \u_core/net3933 -> 1'b1``
     - ``bist_done: 8 of 8 cycles in reset differ from 0``, ``1 flops unknown
       at the end of the reset``
   * - ``spare_input_cut``
     - ``spare_8_8_13/A cut from spare_8_8_tie_lo``
     - ``FAIL spare_inputs 1053 spare cells, 1 faults {spare_8_8_13/A not tied}``
   * - ``antenna_plate``
     - ``gate under a 20 x 20 um Metal1 plate at (-40.0, 1040.0) in lilac_gc``
     - ``Ant.b_Metal1`` to ``Ant.b_TopMetal2`` one item each, ratio 6153.8,
       ``31 rules, 1 gates over a limit``

The pad list fault was then run with the configuration as committed and
``--only faults``, which plants it alone::

   PASS  faults       1 of 1 items passed, 3 s
           pass pads_swapped: the command exited with 1 and printed 'west slot 1: adc_data[1] (u_pad_adc_data_1), pin order has adc_data[0]'
           note: 4 faults are planted only at a release

Its clean copy printed ``views/lilac_gc_pads.tsv: 64 pads against the pin
order, 0 faults``, and the damaged one two ``FAIL`` lines, for west slots 1
and 2.

Power split
-----------

``scripts/power_split.py`` makes a table rather than a pass, but it stops on
input it cannot account for. It was run by hand on two damaged copies of
run 21's ``power/instances.tsv``, each against run 21's final netlist::

   FAIL 1 clock cells or registers without power, first clkbuf_leaf_0_clk_core_in
   FAIL /tmp/bad2.tsv: unexpected header ['inst', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']

The first copy lacks one leaf buffer's row, the second has a renamed
column. Both exited with 1. It has no ``[[fault]]`` entry, because it reads
the sign-off run's own output folder, which the faults group does not copy.

Not covered
-----------

* Current density (``scripts/current_density.py``) has no fault. It reads
  ``ir/*.current.csv`` from the sign-off run's output folder, and the faults
  group copies only ``report.json`` of such a folder, so the check cannot run
  in a copy. It would need the currents kept outside the run folder (for
  example by ``make current-density``), after which a fault can double the
  current column of the copied file. Rerunning signoff's ``ir`` check inside
  the copy would take about 25 minutes for each of the two copies.
* The clock report has no fault, because it only measures.
* ``scripts/check_floorplan.tcl`` sets 8 threads through ``flow/common.tcl``,
  whatever ``-threads`` the command gives.
