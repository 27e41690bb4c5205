# Lilac-GC

Lilac-GC is a ghost canceller for NTSC composite video that carries a
ghost-cancel reference (GCR) line. It sits between a 10-bit video ADC and the
decoder and removes multipath echoes with a 48-tap FIR on the input and three
16-tap recursive clusters on the output, filtered about the line level,
adapted once per GCR field by sign-error LMS and placed at the strongest
ghosts by a correlator over the 8-field GCR sequence. It runs from one
108 MHz clock, eight cycles per sample, in IHP SG13G2 with eight SRAM macros
and a 64-pad ring, laid out flat.

<img src="doc/images/lilac_gc_routed.png" width="360" alt="Routed layout">

The picture shows the finished chip with its pad ring, bond pads and seal
ring, drawn from the GDS of run 10 (runs/10_clock_balance.rst) by
`flow/layout_picture.py`: the SRAM rows on the north and south core edges
and the logic in the band between them.

## Status

The design is **not signed off**. Only a `signoff` run that ends in SIGNOFF
PASS signs it off. Run 10 built the chip from an empty build directory at
commit `cc750b3` and ran `make signoff SIGNOFF_FLAGS=--record` on it at
commit `cc30050` (signoff 1.6d). It ended in SIGNOFF OPEN: 29 groups
passed (slack in every mode and corner, electrical, the kit's DRC and density decks, LVS, IR drop, power,
equivalence, the RTL match, crossings, gatesim, bench, coverage, mutants,
the rebuilt views, the faults of our own checks and the rest), and one is
open, on its row in `tb/pending`:

- routing, top_layer (a `tool:` item): the check counts the 34 signal bond
  pads on TopMetal2 as routing above Metal5. It was tried again in run 10
  with signoff 1.6d and gave the same result. `scripts/check_floorplan.tcl`
  (`make check-final`) stands in and finds no signal wire above Metal5.

The lock group had nothing to compare in that clone, which has no locked
copy beside it. In the main checkout `signoff run --only lock` passes.

Our own checks of run 10 are listed with the targets below. One of them
misses: the clock tree's register spread at slow is 0.432 ns against the
implementation plan's 0.25 ns (0.564 ns in run 09), and one SRAM clock pin
pair leads the registers by 0.847 ns against 0.85 to 1.15 ns. The tree is
balanced on placement estimates, which the routed chip does not follow
closely enough (runs/10_clock_balance.rst). The miss stands in `tb/pending`
as `clock_report`.

The RTL was frozen at commit `93d379e` and has changed once since, at
`7a419cb`: the canceller now filters about the line level, because the model
test against the transmitted video showed the output's blanking drifting by
up to 30 codes (runs/model_blanking.rst). The die is 2,404 x 2,404 um
(5.779 mm2), which the specification's limits hold, and the core 1,690.56 x
1,693.44 um, fixed since RTL freeze (implementation plan, Die and core). The
level offset's cells fill it to 53.3% at the start.

## Targets and results

Each figure names its run. Run 10 is `make signoff SIGNOFF_FLAGS=--record`
(the full `signoff run` and our own checks) on a chip built from an empty
build directory with the balanced clock tree and the level offset
(runs/10_clock_balance.rst).

| target | specification | measured | run |
| --- | --- | --- | --- |
| throughput | 8 core cycles per sample | 8 | bench `workload`, run 10 |
| latency at the pins | at most 32 cycles, fixed | 32, never varies | same run |
| core clock, setup and hold | 9.259 ns at slow, hold at fast too, every mode | met at every corner in func, mbist and shift (slack 60 of 60), setup +0.083 ns, hold +0.053 ns | runs/10_clock_balance.rst |
| ADC input, video output, SPI budgets | 33 ns; 30 ns and 2 ns; 20 ns | met, in signoff's port budgets and slack | runs/10_clock_balance.rst |
| static IR drop | under 1.6% at the peak workload (2% at 1.25 times) | 0.54% on VDD (6.48 mV) | runs/10_clock_balance.rst |
| current density | under 70% of the DC limit at 1.25 times the peak workload | 45.5% (Metal1 rails) | `make current-density`, run 10 |
| decap | at least 5% of cell area, 100 um reach | 73.4%, 30.8 um | `make check-final`, run 10 |
| spare cells | at least 1.5%, 150 um reach | 2.03%, 111.4 um | same |
| antenna | clean | signoff's antenna group and check_antennas clean; stricter deck: 0 gates over a limit | runs/10_clock_balance.rst |
| fill density, DRC | clean on the final GDS | clean (kit decks and density) | runs/10_clock_balance.rst |
| LVS | clean | 27 of 27 items | runs/10_clock_balance.rst |
| slew, capacitance, fanout | Liberty and SDC limits | 28 of 28 items | runs/10_clock_balance.rst |
| scan shift, every chain | pass on the final netlist | 4 chains of 1,486, 0 misses | `make scan-sim`, run 10 |
| no unknown control output after reset | pass, four-state | pass, 0 of 6,176 flops unknown | `make reset-x`, run 10 |
| BIST on the final netlist | pass | bench runs `bist` and `bist_fault` pass in signoff's gatesim | runs/10_clock_balance.rst |
| bench on RTL | pass | 11 of 11 items | run 10 |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20, the survivor proved equivalent by `make mutant-proof` | run 10, runs/bench_mutants.rst |
| coverage | 90% lines and branches | 98.7% lines, 97.2% branches | run 10 |
| output level | follows the input's (specification, Level offset) | blanking error 0.0 to 0.3 codes after 41 updates, ghost energy to 14 to 27% | `make model-test`, runs/model_blanking.rst |
| power at the peak workload | figure only | 74.0 mW at typical, 59.1 mW at slow, 91.9 mW at fast | run 10, runs/power_corners.rst |
| clock tree (implementation plan) | register spread at most 0.25 ns, SRAM lead 0.85 to 1.15 ns at slow | 0.432 ns, 0.847 to 1.046 ns: **missed**, listed | `make clock-report`, runs/10_clock_balance.rst |

The hand-off views (GDS, abstract LEF, Liberty at three corners, netlists,
SPEF, SDC per mode, pad list and scan chain order) are built by `make views`
from the final database and checked by `make views-check`
(runs/views.rst). The worst paths of every mode are in
runs/worst_paths.rst. Open items are listed in `tb/pending`.

## Using it

Tools that must be installed: the `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog,
KLayout and Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs:

    make ci

It runs the model's tests, our proof for the surviving mutant, the bench with mutants
and coverage under `signoff`, and the flow through scan stitching with the
floorplan check and signoff's early run. Other targets:

| target | what it does |
| --- | --- |
| `make synth`, `make place` | synthesis, and the flow through detailed placement |
| `make report`, `make check`, `make early` | timing report, floorplan and scan check, early sign-off |
| `make model-test`, `make bench`, `make mutant-proof` | model tests; bench, mutants and coverage; the proof that the surviving mutant is equivalent |
| `make finish` | the whole flow to the GDS in `build/lilac_gc/final` |
| `make signoff` | the flow to the GDS, the full `signoff run` and our own checks |
| `make check-final`, `make scan-sim`, `make reset-x`, `make current-density`, `make antenna-strict`, `make clock-report REPORT_STAGE=finish` | our own checks of the finished chip, one at a time |
| `make antenna-probe` | the stricter antenna deck on a gate under a large plate, which must fail |
| `make views`, `make views-check`, `make views-update` | hand-off views in `build/lilac_gc/views` (GDS, abstract LEF, Liberty for each corner, netlists, SPEF, SDC per mode, pad list, chain order); their read-back check; the copy of the committed ones into `views/` |

Every stage saves `build/lilac_gc/STAGE.odb` and reruns only when the content
of its inputs changes, so `make signoff` resumes from the stages it has.
A whole build from an empty build directory took 90 minutes on 8 threads in
run 10, most of it in detailed routing and its repairs, and `make signoff`
about 70 more, most of that in signoff's drc group. `make signoff` fails
when signoff or one of our own checks fails (in run 10, the clock report);
signoff itself exits 0 on SIGNOFF OPEN, so the verdict line says whether the
chip is signed off.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog of the chip, one module per file |
| `tb/` | top-level testbench and the SRAM model with a fault hook |
| `model/` | bit-accurate reference model, video generator, case generator and model tests |
| `tests/cases/` | bench vectors, generated by `model/make_cases.py` |
| `constraints/` | SDC by mode: `func`, `mbist`, `shift` |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages |
| `scripts/` | own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, implementation plan, review table, integration notes |
| `runs/` | run table and run records |
