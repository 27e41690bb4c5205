Route at three clusters
=======================

The design of commit ``93d379e`` and later (three clusters, the adapter's
level pass, the shift constraints of commit ``051ee8f``) was taken through
the clock tree and global route, and detailed routing was still in its
antenna rounds when this record was written. The figures are the flow's own
(estimated parasitics at the clock tree and global route, slow corner).

Clock tree and global route
---------------------------

After the tree and its repair (``clock_tree``, 165 s)::

    worst slack max -0.02
    worst slack min 0.05
    tns max -0.02

Global route reached zero overflow with the extra iterations, with Metal2 at
a third of its resource::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          290732         96883           33.32%             0 /  0 /  0
    Metal3          509054        146815           28.84%             0 /  0 /  0
    Metal4          716242         84463           11.79%             0 /  0 /  0
    Metal5          870606         53372            6.13%             0 /  0 /  0

Setup read -0.50 ns on the global-route parasitics. Repair of the 87
violating endpoints and 16 hold buffers brought it back::

    worst slack max 0.01
    worst slack min 0.05
    tns max 0.00

The stage took 577 s and 1.7 GB.

Detailed route
--------------

The first pass reached zero violations, and each antenna round reran it::

    [INFO DRT-0199]   Number of violations = 11856.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 17 net violations.
    [INFO DRT-0199]   Number of violations = 234.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 2 net violations.

The third round ended clean, with one antenna net left for the new
``antennas`` stage::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 1 net violations.
    ROUTE 0 violations after detailed routing

The ``finish`` stage then added fill and wrote the first GDS with the seal
ring::

    DENSITY Activ 36.4%
    DENSITY GatPoly 15.7%
    DENSITY TopMetal1 40.4%
    DENSITY TopMetal2 35.2%
    STREAM build/lilac_gc/final/lilac_gc.gds: 386 cells, die 2404.0 um

No extraction, DRC, LVS, density-window check or sign-off timing has run on
it yet, and one antenna net is still open.

.. list-table::
   :header-rows: 1

   * - figure
     - four clusters (record 02)
     - three clusters
   * - global-route overflow
     - 0
     - 0
   * - setup after global-route repair
     - -0.038 ns
     - +0.01 ns
   * - router violations after the first detailed pass
     - 0
     - 0
   * - antenna nets after detailed routing
     - 23, then 0
     - 17, then 2, then 1 left
