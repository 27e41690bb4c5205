Scan stitching and clock tree at four clusters
=============================================

This run took the placed design at ``NUM_CLUSTERS`` = 4 (6,397 scan flops)
through the new ``stitch`` and ``clock_tree`` stages and checked all three
modes at both corners with estimated parasitics.

Chains
------

The flops were cut into four bands of equal count by height and each band
was walked west to east in 30 um columns, up one column and down the next::

   STITCH chain 0: adc_data[0] to vid_data[0], 1599 flops, 32149 um of hops, longest 679 um
   STITCH chain 3: adc_data[3] to vid_data[3], 1600 flops, 33221 um of hops, longest 906 um

The average hop is 20 um. The longest hops are the head and tail wires to
the pads and the jumps across the sparse rows beside the macros. The scan
enable reached every flop through 1,165 buffers from ``repair_design``. The
extra SCD load cost 0.64 ns of setup, which one repair round recovered
(WNS +0.003 ns). Our own check traced the four chains from the pins to the
tail muxes (1599, 1599, 1599, 1600) and failed, as it must, on a copy with
one SCD pin disconnected::

   FAIL scan_chains  lengths 1 1599 1599 1600, 6397 scan flops, 2 faults
        {adc_data[0]: 0 SCD loads after 1 flops} {1598 scan flops on no chain}

Clock tree
----------

The tree builder put the 16 SRAM clock pins and the 129 clock gates on one
tree and the 2,313 ungated registers on another, 1,828 buffers in all. At
the slow corner:

.. list-table::
   :header-rows: 1

   * - group
     - sinks
     - mean (ns)
     - spread (ns)
   * - ``clk_core`` registers
     - 6,563
     - 2.69
     - 0.75
   * - SRAM clock pins
     - 16
     - 1.94
     - 0.14
   * - sample clock flops and port registers
     - 27
     - 2.64
     - 0.13

Every SRAM clock pin arrives 0.64 to 0.81 ns before its own read register
(0.25 to 0.39 ns at fast). We kept that. It adds to the read path from
``A_CLK``, the tightest path of the plan, and to the hold margin of the
address and data pins, and it costs only the address setup, which has
several nanoseconds to spare. The 0.75 ns spread of the registers is the
gated subtrees against the ungated tree. Setup repair after the tree
recovered 0.21 ns and hold repair added 288 buffers, most on shift paths
from Q to SCD, because the flow times those with ``scan_en`` left free.

One clock net was found later with 16 loads, above the kit's limit of 8.
The tree for one cluster window had collapsed its upper levels into its
root. The ``clock_tree`` stage now splits any such net into groups of up to
eight (see the next record).

Shift mode
----------

The shift constraints time ``adc_data`` from the ``clk_core`` pin with a
minimum of 0 ns, about 2.4 ns ahead of the chain heads' clock::

   Startpoint: adc_data[0] (input port clocked by clk_core)
   Endpoint: u_core/u_cap_in/rdata[3]$_DFFE_PN0P_ (rising edge-triggered flip-flop clocked by clk_core)
             -2.08   slack (VIOLATED)

The same check also fired on the D pins of the ADC capture register, whose
hold check in the Liberty has no condition on SCE. While ``scan_en`` is 1
that register takes SCD, so the shift constraints now cut that one check
with its reason, and a new ``scan_hold`` stage repairs hold in shift mode
alone. It added 17 delay cells on the four chain heads.

.. list-table::
   :header-rows: 1

   * - shift hold (ns)
     - before
     - after
   * - slow
     - -2.082
     - +0.050
   * - fast
     - -1.096
     - +0.050

Not checked in this run: extracted parasitics, and the clock pin slew at
the typical corner.
