Die B: registers that load on an enable without a gate
=======================================================

``scripts/enable_duty.py`` reads release 1.2's RTL (die B's design) with
Yosys, flattened, with every flip-flop kept under its own name, and sorts
each bit as behind a ``gc_clock_gate``, ungated with an enable, ungated
loading every cycle, or on ``spi_sck``. It then writes the flattened design
back with one named wire for each of the 97 enables, runs the locked
testbench's ``workload`` test on it with Verilator (the bench files
unchanged, a monitor of our own beside them) and counts, for each enable,
the ``clk_core`` rising edges in the peak window at which it is 1. The
window is 7,327,952 to 7,544,872 ns, 23,426 edges, as the bench prints it.
The bench passed on the flattened design (115,374 samples, 0 errors). The
run took 34 s::

   python3 scripts/enable_duty.py --work build/enable_duty --out build/enable_duty/enable_duty.tsv

The RTL has 6,049 bits: 3,958 behind a gate, 1,128 ungated with an enable,
897 ungated loading every cycle and 66 on ``spi_sck``. The final netlist
has 6,177 flops, 162 of them spares. 5,978 bits match by name; synthesis
merged the four lane copies of ``u_mac.reference`` (30 bits) and removed
constant or duplicate bits, and state machines were encoded again (37
netlist flops with no RTL bit).

Ungated bits with an enable, by unit (duty of the enable in the window,
bit-weighted):

.. list-table::
   :header-rows: 1

   * - unit
     - bits
     - mean duty
     - under 0.25
   * - ``u_accum``
     - 280
     - 0.004
     - 279
   * - ``u_correlator``
     - 237
     - 0.124
     - 207
   * - ``u_regs``
     - 190
     - 0.000
     - 190
   * - ``u_frontend``
     - 107
     - 0.039
     - 107
   * - ``u_canceller`` and its clusters
     - 73
     - 0.094
     - 73
   * - SRAM read registers (``rdata`` of eight wrappers)
     - 192
     - 0.354
     - 96
   * - ``u_adapter``, ``u_mbist``, ``u_clkrst``, ``u_spi``
     - 49
     - 0.003
     - 49
   * - all
     - 1,128
     - 0.097
     - 1,001

The largest are ``u_accum.sum_history`` (152 bits, duty 0.000 on
``eval_sum``), the SRAM read registers of ``u_acc_a`` (0.974) and
``u_acc_b`` (0.000), whose roles swap with the double buffer, and the
write data and configuration registers of ``u_regs`` (0.000 to 0.001,
loaded only by SPI writes). Fixed phase decodes such as ``dp_release`` read
exactly 0.125, one cycle in eight. The window is 3.4 video lines long, so
registers that change once a field (``u_accum``) are idle in it.

Run 21 puts about 4.8 uW on each ungated register at typical (10.89 mW over
2,246). Gating the 1,001 bits under 0.25 would save about 4.5 mW of
register power and part of their leaves. Release 2.1 does not take it: the
clock tree alone brings the clock tree database to 55.8 mW against the
64.0 mW goal (run 22), and an RTL change would bring a patch of die B's own,
unit proofs, the bench on both netlists, mutants, coverage and a second
synthesis. The table stands for a later revision.

The script was seen failing on a case folder whose ``workload`` test had
its 41 ``status`` and ``peak`` lines removed: the bench passed, and the
script exited with 1 and ``enable_duty: FAIL test workload passed but its
peak window never started (no FIGURE peak_start_ns)``, writing no table.
