First route at four clusters
============================

This run routed the design of the previous record. It decided the antenna
strategy and the clock fanout repair, and its database was lost at the very
end.

Global route
------------

Global routing needed no extra iteration to reach zero overflow, with
adjustments of 0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          305111        104422           34.22%             0 /  0 /  0
   Metal3          535456        159594           29.81%             0 /  0 /  0
   Metal4          756428         97130           12.84%             0 /  0 /  0
   Metal5          916749         54854            5.98%             0 /  0 /  0

We read the guides of every net on a north pad. ``rst_n``, ``test_mode`` and
``scan_en`` leave their pads westward in the 35 um channel between the core
and the pads and enter the core down the west channel. The BIST and SPI pins
run east in the same channel and come down in the gap east of ``u_est``. No
net crosses the north macro row.

Repair at global route took setup from -0.361 to -0.038 ns (one endpoint in
an FIR multiplier) with six hold buffers. Antenna repair found 135
violations and cleared them with 205 diodes and 38 jumpers. The stage took
11 minutes, six of them in pin access.

Detailed route
--------------

The router reached zero violations in 33 minutes, with pin access adding
seven::

   [INFO DRT-0199]   Number of violations = 13432.
   [INFO DRT-0199]   Number of violations = 3429.
   [INFO DRT-0199]   Number of violations = 3018.
   [INFO DRT-0199]   Number of violations = 38.
   [INFO DRT-0199]   Number of violations = 0.

Most violations of the first passes were Metal2 spacing and shorts. The
check after routing then found 23 antenna violations, and each round of
diodes reran pin access over the whole die and a full first pass, about 20
minutes a round. Two rounds brought the stage to 75 minutes. The final
``check_antennas`` found nothing::

   ROUTE 0 violations after detailed routing
   Error: detail_route.tcl, 30 invalid command name "ULT"

The script had been edited while it ran, and OpenROAD reads its script as
it goes, so the run stopped before the database was written.

What followed
-------------

* Antenna repair at global route now keeps a 40% margin below the rule, and
  the rounds after detailed routing use a single iteration each.
* The ``clock_tree`` stage splits any clock net above eight loads.
* A script is never edited while its stage runs.

.. list-table::
   :header-rows: 1

   * - figure
     - global route
     - detailed route
   * - violations
     - 0 overflow
     - 0
   * - antenna nets
     - 0 after 205 diodes
     - 23, then 0 after 28 diodes
   * - signal wire (mm)
     - 4,187 (guides)
     - 3,016
   * - stage time (min)
     - 11
     - 75

Not checked: timing after routing, the GDS and every signoff check. The
database of this run no longer exists.
