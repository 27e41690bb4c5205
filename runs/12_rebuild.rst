Two builds of one commit
========================

Release 1.0 could not be rebuilt from its own commit. Its floorplan chose
among equal supply pads by sorting instance handles, whose order follows
memory addresses, so two clean builds put the south IOVSS pads in other
slots and the routing and Liberty followed (runs/11_clock_trim.rst). Commit
``1fa84bd`` sorts them by name, but one build shows only that the fix works,
not that two builds are equal. This run builds one commit twice and
compares every stage.

The compare
-----------

``scripts/build_compare.py BUILD_A BUILD_B`` walks the stages in the
Makefile's order and compares each stage's database, the SPEF that a stage
extracted, the final files and the hand-off views. Databases are compared
byte for byte, and where they differ both are written as DEF and the DEF
compared as well. A GDS is compared with its date records zeroed, and text
files without their date lines. It prints one line per result and fails
with the first stage that differs.

Run on run 11's release build and its twin build (the twin's floorplan from
``685d504``, both before the pad fix), it fails at the floorplan::

    synth          synth.odb                          equal
    floorplan      floorplan.odb                      DIFFERS DEF: 14 lines differ, first: -    - IO_BOND_u_pad_south_iovss_1 bondpad_70x70 + FIXED ( 1325000 70000 ) N ; | +    - IO_BOND_u_pad_south_iovss_1 bondpad_70x70 + FIXED ( 1109000 70000 ) N ; ...
    ...
    views          views/lilac_gc_slow.lib            DIFFERS 390 lines differ, first: -    area : 3745320.250  | +    area : 3745320.000  ...
    FAIL: first stage that differs is floorplan, 43 of 51 results differ

First pair of builds
--------------------

Two clean clones of ``f7bc9d6`` ran ``make views`` from empty build
directories side by side, 8 threads each on the 15-core machine (03:44 to
05:12, 88 minutes each). Synthesis through the ``eco`` stage came out
identical, and so did every final file (DEF, netlist, GDS, scan chains) and
every view. Only three databases differed, and only in their bytes::

    eco            eco.odb                            equal
    antennas       antennas.odb                       DIFFERS database bytes differ, DEF equal
    finish         finish.odb                         DIFFERS database bytes differ, DEF equal
    final          final/lilac_gc.def                 equal
    final          final/lilac_gc.gds                 equal
    final          final/lilac_gc.odb                 DIFFERS database bytes differ, DEF equal
    ...
    FAIL: first stage that differs is antennas, 3 of 49 results differ

The two antenna stage logs differ only in run times and memory, and the
route guides of every net are equal. The stage destroys the wires of the
nets that get a margin diode, and it took those nets from ``lsort -unique``
over their handles, the same fault as the floorplan's. The order in which
wires are freed decides which database ids the new wires take, so the
layout is the same but the database is not.

Fix and second pair
-------------------

Commit ``5517ee8`` frees them in name order. Both clones moved to it and
ran ``make views`` again, which redid the antenna stage, the finish stage
and the views (about 25 minutes) and kept every earlier stage, whose inputs
were unchanged.

The second compare passes, every database included (05:43)::

    eco            eco.odb                            equal
    antennas       antennas.odb                       equal
    finish         finish.odb                         equal
    final          final/lilac_gc.odb                 equal
    ...
    PASS: 49 results equal

The final files and views are also equal to those of the first pair, so the
fix changed the database ids alone.

.. list-table::
   :header-rows: 1

   * - results
     - ``1faa6e8`` (run 11, release and twin)
     - ``f7bc9d6``
     - ``5517ee8``
   * - first stage that differs
     - floorplan (south IOVSS pads)
     - antennas (database bytes only)
     - none
   * - results that differ
     - 43 of 51
     - 3 of 49
     - 0 of 49

Views
-----

The views of this build differ from those committed with release 1.0,
because the pads are now in name order. The LEF and the scan chain order are
equal; the pad list differs in the 17 supply pads of the north and south
sides (``u_pad_south_iovss_1`` at x = 496 um, where release 1.0 has
``u_pad_south_iovss_5``), and the Liberty files in 174 to 178 lines, by a few
picoseconds. ``make views-update`` copied this build's views into
``views/``.

Not shown
---------

* Both pairs ran on one machine with one installation of the tools. Another
  host or another OpenROAD build was not tried.
* The thread count was 8 in every build. A build at another thread count is
  not expected to match, because the router's results depend on it.
