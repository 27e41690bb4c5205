Antenna margin diodes
=====================

The stricter antenna deck failed record 08 on six gates, five of them SRAM
inputs, with cumulative Metal3 ratios of 200.3 to 251.3 against 200. The
``antennas`` stage now starts with a round of its own: it reads every gate
pin's ratio from ``check_antennas -verbose`` (``flow/antenna_margin.py``),
and puts an ``sg13g2_antennanp`` beside each pin whose ratio, on a layer that
has not yet reached the driver, is above 180 at a standard cell or above 120
at an SRAM input. The SRAM limit allows for the Metal2 inside the macro that
its LEF leaves out (about 14 um2, a ratio of 40 to 60 at these pins). Only
the new diodes move, their nets are routed again, and the stage's usual
repair rounds follow.

The stage was first run from record 08's ECO database (only ``antennas``
and ``finish`` again). That build directory was lost with its machine before
the sign-off run's drc group had ended, so the chip was then built again from
an empty build directory at commit ``c47a4a7`` (``make finish``, 8 threads,
90 minutes in all: detailed routing 34, its repair 11, the ECO round 12,
``antennas`` 17, ``finish`` 8). The second build gave the same ECO slack
(0.06 ns both ways), the same 45 margin diodes and 3 repair diodes, and a
layout picture identical byte for byte to the first. The sign-off figures
below are from the second build, with ``make signoff SIGNOFF_FLAGS=--record``
at commit ``07262f3`` (signoff 1.6d), which runs the stricter antenna deck
beside the sign-off run.

Flow
----

::

   MARGIN 45 diodes, 0 violations
   [INFO GRT-0015] Inserted 3 diodes.
   ROUTE 0 violations, no antenna violation

The margin round placed 45 diodes, 14 at SRAM inputs and 31 at standard-cell
gates, for ratios from 126.5 to 426.9 on the ECO database (seven of them were
``check_antennas`` violations that the repair rounds had fixed before). The
reroute left 2 nets over, which one repair round fixed with 3 more diodes.
In the first build the stage took 39 minutes and the finish stage 18, beside
other runs; in the second, 17 and 8.

Sign-off and own checks
-----------------------

.. list-table::
   :header-rows: 1

   * - check
     - record 08
     - this run
   * - ``make antenna-strict``
     - 6 nets, 12 gate shapes, up to 251.3
     - ``31 rules, 0 gates over a limit``, PASS
   * - slack (signoff)
     - 60 of 60, setup +0.063 ns, hold +0.059 ns
     - 60 of 60, setup +0.061 ns (0.0608), hold +0.059 ns (0.058863)
   * - electrical, antenna, lvs, power, gatesim, rtl, equiv, crossings
     - pass
     - pass (electrical 28 of 28, lvs 27 of 27, gatesim 14 of 14, power
       71.35 mW at the typical corner over the peak window)
   * - ir
     - 0.54% VDD, 0.44% VSS
     - 0.54% VDD (6.53 mV), 0.44% VSS (5.29 mV), against 1.6%
   * - mutants (signoff, with the bench of ``a55bec7``)
     - survivors 14, 93, 107
     - survivors 93, 107
   * - drc
     - clean
     - clean: 3 of 3 items in 3,839 s; global densities as in record 08
       (Activ 36.28%, GatPoly 15.48%, Metal1 44.99%, Metal2 42.24%,
       Metal3 49.52%, Metal4 51.88%, Metal5 52.00%, TopMetal1 43.64%,
       TopMetal2 39.58%)
   * - routing
     - open (``tool:`` row)
     - open (``tool:`` row)
   * - ``make check-final``, ``make scan-sim``, ``make reset-x``
     - pass
     - pass (chains of 1,460 and 1,461, 0 misses; 0 unknown flops;
       decap 76.88% with 30.7 um reach, spares 2.07% with 111.1 um reach)
   * - ``make current-density``
     - 42.1% (Metal1 rails)
     - 42.1% (Metal1 rails) at 1.25 times, against 70%
   * - clock report
     - registers 1.405 to 1.969 ns, SRAM pins 0.945 ns at slow
     - unchanged

Verdict
-------

``make signoff SIGNOFF_FLAGS=--record`` ran the sign-off run with the
stricter deck beside it, then the own checks; the target exited 0 (signoff
exits 0 on SIGNOFF OPEN; its verdict line, not the exit code, says whether
the chip is signed off). The sign-off run's last group, drc, ended after
3,839 s (64 minutes; 7,057 s in record 08, for reasons not looked into
here), and the whole target took 72 minutes. The sign-off run ended::

   PASS  drc          3 of 3 items passed, 3839 s
   OPEN  routing      5 of 6 items passed, 1087 s
           fail top_layer: 34 nets above Metal5: adc_clk on TopMetal2 at 98.000 1468.000 um, ...
   SIGNOFF OPEN lilac_gc (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Every group passed but routing, whose only failing item, ``top_layer``, is
the ``tool:`` row in ``tb/pending``: the check counts the 34 signal bond
pads on TopMetal2 as nets above Metal5. It was tried again with signoff 1.6d
in this run and gave the same result. ``make check-final`` stands in for it
(``signal_layers``: flow top signal layer Metal5; ``grid_and_routing_layers``:
0 shapes off their layers) and passes. The chip is therefore not signed off:
SIGNOFF OPEN is not SIGNOFF PASS.

The bench group's time note of runs/bench_mutants.rst (Test mode capture:
42 s of runs against 40 s) did not appear in this run; the bench's own time was not measured otherwise.
``runs/signoff.csv`` holds the figures that ``--record`` wrote in this run.
The mutants group left the survivors 93 and 107 of runs/bench_mutants.rst.
