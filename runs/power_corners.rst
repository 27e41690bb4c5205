Peak power at three corners
===========================

Signoff's power group gives the peak-workload power at the typical corner
only (71.35 mW in run 09). The integration notes also need it at slow, and
the supply current is highest at fast. ``scripts/power_corner.tcl`` computes
it for one sign-off corner a run. It reads run 09's final database, the
Liberty of the corner, the SPEF that signoff extracted for that corner and
the activity that signoff applied, which it counted over the peak window of
the workload run (7,327.95 to 7,544.87 us) on the final netlist. The board
loads and input edges are those of the constraints. No clock is defined,
because each pin carries its activity.

Each corner was run on 4 threads and took about 35 s::

   POWER_CORNER=typ_1p20V_25C openroad -exit -no_init -no_splash -threads 4 scripts/power_corner.tcl

Guards
------

The script stops when a net with a wire or a load has no parasitics, or when
a pin has no activity, because the total would then rest on estimates or on
the tool's default activity. Both guards were seen to fail once on a bad
input:

* the typical SPEF without the ``*D_NET`` of ``adc_data_in[0]`` (exit 1,
  ``PARASITICS typ_1p20V_25C: 1 loaded nets without parasitics``)
* signoff's activity without the lines of ``u_spi`` (exit 1, ``1307 others
  without``)

The first runs stopped on 432 pins without activity, although signoff's file
gives all of them. They are the SRAM read-data nets, the ``A_DOUT``
pins and the pins that they drive directly or through a buffer. The kit's
Liberty makes ``A_CLK`` to ``A_DOUT`` an edge arc, and the timer then
discards the activity set on those pins. We tried this once with copies of
the three typical SRAM views, outside the repository, in which that arc was
made combinational: no pin was left without activity, and the total came to
71.349 mW with the macros at 12.453 mW. The script keeps the kit's views. It
counts the 432 pins, leaves them at zero switching and still stops on any
other pin::

   PARASITICS typ_1p20V_25C: 0 loaded nets without parasitics
   ACTIVITY typ_1p20V_25C: 204131 pins, 432 on SRAM read-data nets without activity, 0 others without

Check against signoff
---------------------

At the typical corner our total is 0.011 mW (0.015%) under signoff's. The
difference lies in the macros (0.007 mW) and in the switching of the logic
that the SRAM read-data nets drive. Signoff puts the clock tree in a group
of its own, while our run, which defines no clock, counts most of it as
combinational. The table therefore leaves those two groups out.

.. list-table::
   :header-rows: 1

   * - typical, mW
     - signoff, run 09
     - ``power_corner.tcl``
   * - total
     - 71.351
     - 71.340
   * - internal
     - 53.611
     - 53.608
   * - switching
     - 17.680
     - 17.672
   * - leakage
     - 0.0596
     - 0.0595
   * - macros
     - 12.453
     - 12.446
   * - pad cells
     - 4.889
     - 4.889
   * - sequential
     - 19.223
     - 19.223

Result
------

The typical report::

   Group                  Internal  Switching    Leakage      Total
                             Power      Power      Power      Power (Watts)
   ----------------------------------------------------------------
   Sequential           1.8851e-02 3.6796e-04 4.1587e-06 1.9223e-02  26.9%
   Combinational        2.1728e-02 1.3002e-02 9.0333e-06 3.4739e-02  48.7%
   Clock                -2.6945e-11 0.0000e+00 4.4203e-05 4.4203e-05   0.1%
   Macro                1.2443e-02 0.0000e+00 2.0792e-06 1.2446e-02  17.4%
   Pad                  5.8699e-04 4.3022e-03 5.5828e-08 4.8893e-03   6.9%
   ----------------------------------------------------------------
   Total                5.3608e-02 1.7672e-02 5.9498e-05 7.1340e-02 100.0%
                             75.1%      24.8%       0.1%

.. list-table::
   :header-rows: 1

   * - corner
     - total
     - pad cells
     - switching in the pad cells
   * - slow, 1.08 V, 3.0 V, 125 C
     - 56.95 mW
     - 4.02 mW
     - 3.56 mW
   * - typical, 1.20 V, 3.3 V, 25 C
     - 71.34 mW
     - 4.89 mW
     - 4.30 mW
   * - fast, 1.32 V, 3.6 V, -40 C
     - 88.68 mW
     - 5.87 mW
     - 5.12 mW

The pad cells' switching follows IOVDD. Summing C V\ :sup:`2` / 2 times the
toggle rate of each of the 16 outputs, with the board loads of the
constraints, gives 4.27 mW at 3.3 V and 3.53 mW at 3.0 V, close to the
tool's figures.

Not covered
-----------

* The SRAM read-data nets are at zero switching, which the typical check
  puts at about 0.01 mW.
* Glitch power is left out, because the activity comes from a simulation
  without cell delays.
* The kit's fast SRAM views are characterized at -55 C, not -40 C.
* The pad cells' internal power is not split between VDD and IOVDD.
* The figures above are run 09's. Run 10's follow.

Run 10
------

The script ran again in run 10's clone, after its ``make signoff``, on the
finished database and that run's SPEF and activity, one corner a session
(``POWER_CORNER=typ_1p20V_25C``, ``slow_1p08V_125C``, ``fast_1p32V_m40C``,
8 threads):

.. list-table::
   :header-rows: 1

   * - corner
     - total
     - pad cells
   * - slow
     - 59.12 mW
     - 4.02 mW
   * - typical
     - 74.02 mW (signoff 74.03 mW, 0.01% apart)
     - 4.89 mW
   * - fast
     - 91.95 mW
     - 5.87 mW

The rise of about 3.7% over run 09 comes from the level offset's cells and
the 666 delay cells of the balanced clock tree; we did not split it between
them.
