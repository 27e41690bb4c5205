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
ring, drawn from the GDS of release 1.0.1 (runs/12_rebuild.rst) by
`flow/layout_picture.py`: the SRAM rows on the north and south core edges
and the logic in the band between them.

## Release 1.0.1

Release 1.0.1 is commit `f5bb9ad`: the chip of release 1.0, rebuilt so that
its commit gives it exactly (doc/release_1_0_1.rst). It is **not signed
off**; only a `signoff` run that ends in SIGNOFF PASS signs it off.

Release 1.0 could not be rebuilt from its commit, because its floorplan
chose among equal supply pads by sorting handles, whose order follows memory
addresses. The floorplan now sorts them by name (`1fa84bd`), and the antenna
stage, which freed wires in handle order too, by name as well (`5517ee8`).
Two clean clones built the chip from empty build directories side by side,
and `scripts/build_compare.py` found all 49 results equal, every stage's
database, the final DEF, netlist and GDS and every view
(runs/12_rebuild.rst). The release build, a third clean build, equals them
as well. Seventeen supply pads of the north and south sides now stand in
name order, and the Liberty views moved by a few picoseconds; the design,
the signal pins and the figures are those of release 1.0.

In a clean clone of `f5bb9ad` with an empty build directory, `make signoff
SIGNOFF_FLAGS=--release` (signoff 1.6d, 8 threads, 106 minutes in all)
ended:

    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  slack        60 of 60 items passed, 143 s
    FAIL  routing      5 of 6 items passed, 754 s
            fail top_layer: 34 nets above Metal5: adc_clk on TopMetal2 at 98.000 1468.000 um, ... [open: tool: ...]
    PASS  drc          3 of 3 items passed, 1230 s
    PASS  faults       5 of 5 items passed, 158 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL lilac_gc (not signed off): 30 passed; failed: routing; not applicable: lock, frozen, levels

Thirty groups passed, the rebuilt views, the record and the five faults of
our own checks among them. The one failure is the routing group's
`top_layer` item, a `tool:` row in `tb/pending`: the check counts the 34
signal bond pads on TopMetal2 as routing above Metal5. A release run counts
an open item as failed, so the verdict is SIGNOFF FAIL where a run without
`--release` gives SIGNOFF OPEN. `scripts/check_floorplan.tcl` (`make
check-final`) stands in and finds no signal wire above Metal5. The lock
group had nothing to compare in the clone, which has no locked copy beside
it; in the main checkout `signoff lock` passes. Every own check of `make
signoff` passed, the new input timing at the pins among them.

The RTL was frozen at commit `93d379e` and has changed once since, at
`7a419cb`: the canceller now filters about the line level, because the model
test against the transmitted video showed the output's blanking drifting by
up to 30 codes (runs/model_blanking.rst). It is now locked. The die is
2,404 x 2,404 um (5.779 mm2), which the specification's limits hold, and
the core 1,690.56 x 1,693.44 um, fixed since RTL freeze (implementation
plan, Die and core). The level offset's cells fill it to 53.3% at the start.

Release 1.0 (commit `d0ec058`, doc/release_1_0.rst) is the same design
with the other pad order; its views were those of its own build.

## Change 1 (release 1.1, in progress)

The first change after release adds `STATUS` bit 6 CLAMPED and the `ID`
0x4C470002 (Lilac-GC specification, Clamp flag and Revisions) as a
metal-only ECO on the released database, level `lilac_gc_eco1`. The locked
RTL and bench stay as they are; `eco/` holds the RTL and bench patches that
`make eco1-src` applies to a copy, and `flow/eco1.tcl` makes the change from
ten spare cells already placed. On the database of release 1.0.1, `make
signoff-eco1` gave SIGNOFF FAIL with 30 groups passed: frozen 7 of 7 (no
cell added, removed, moved or resized), equivalence with the patched RTL,
the patched bench on RTL and in gate simulation, DRC and LVS clean, slack in
every mode. Only the record, which had no figures for the new level yet,
failed, and routing was open on the level's own `top_layer` tool row
(runs/13_eco1.rst). Release 1.1 has not been made.

## Targets and results

Each figure names its run. Run 12 is the release run of 1.0.1 above
(runs/12_rebuild.rst); our own checks ran in the same `make signoff`. The
clock tree's trim is described in runs/11_clock_trim.rst.

| target | specification | measured | run |
| --- | --- | --- | --- |
| throughput | 8 core cycles per sample | 8 | bench `workload`, run 12 |
| latency at the pins | at most 32 cycles, fixed | 32, never varies | same run |
| core clock, setup and hold | 9.259 ns at slow, hold at fast too, every mode | met at every corner in func, mbist and shift (slack 60 of 60), setup +0.084 ns, hold +0.053 ns | run 12, runs/worst_paths.rst (run 11, same slacks) |
| ADC input, video output, SPI budgets | 33 ns; 30 ns and 2 ns; 20 ns | met, in signoff's port budgets and slack; tightest setup +1.288 ns (ADC scan input), +4.989 ns (video); hold into the ADC capture registers +29.943 ns, from `spi_mosi` +49.796 ns, ADC scan input in `shift` +0.083 ns | doc/integration.rst, `make input-timing`, run 12 |
| static IR drop | under 1.6% at the peak workload (2% at 1.25 times) | 0.54% on VDD (6.50 mV) | run 12 |
| current density | under 70% of the DC limit at 1.25 times the peak workload | 44.1% (Metal1 rails) | `make current-density`, run 12 |
| decap | at least 5% of cell area, 100 um reach | 73.2%, 30.8 um | `make check-final`, run 12 |
| spare cells | at least 1.5%, 150 um reach | 2.03%, 111.4 um | same |
| antenna | clean | signoff's antenna group and check_antennas clean; stricter deck: 0 gates over a limit | run 12 |
| fill density, DRC | clean on the final GDS | clean (kit decks and density) | run 12 |
| LVS | clean | 27 of 27 items | run 12 |
| slew, capacitance, fanout | Liberty and SDC limits | 28 of 28 items | run 12 |
| scan shift, every chain | pass on the final netlist | 4 chains of 1,486, 0 misses | `make scan-sim`, run 12 |
| no unknown control output after reset | pass, four-state | pass, 0 of 6,176 flops unknown | `make reset-x`, run 12 |
| BIST on the final netlist | pass | bench runs `bist` and `bist_fault` pass in signoff's gatesim (14 of 14 items) | run 12 |
| bench on RTL | pass | 11 of 11 items | run 12 |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20, the survivor proved equivalent by `make mutant-proof` | run 12, runs/bench_mutants.rst |
| coverage | 90% lines and branches | 98.7% lines, 97.2% branches | run 12 |
| output level | follows the input's (specification, Level offset) | blanking error 0.0 to 0.3 codes after 41 updates, ghost energy to 14 to 27% | `make model-test`, runs/model_blanking.rst |
| power at the peak workload | figure only | 74.3 mW at typical, 59.3 mW at slow, 92.3 mW at fast | run 12 (`scripts/power_corner.tcl` for slow and fast) |
| clock tree (implementation plan) | register spread at most 0.25 ns, SRAM lead 0.85 to 1.15 ns at slow and at least 0.35 ns at fast | 0.146 ns; 0.957 to 1.051 ns; 0.403 to 0.463 ns: met | `make clock-report`, run 12 |
| hand-off views | rebuilt views equal the committed ones | 6 of 6 | run 12 |
| repeatable build | two builds of one commit equal | 49 of 49 results equal, synthesis to views | `scripts/build_compare.py`, run 12 |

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

It runs the model's tests, our proof for the surviving mutant, the bench
under `signoff` on the released level and, with mutants and coverage, on the
ECO level's patched copy, and the flow through scan stitching with the
floorplan check and signoff's early run. Other targets:

| target | what it does |
| --- | --- |
| `make synth`, `make place` | synthesis, and the flow through detailed placement |
| `make report`, `make check`, `make early` | timing report, floorplan and scan check, early sign-off |
| `make model-test`, `make bench`, `make mutant-proof` | model tests; bench on both levels, mutants and coverage on the ECO level; the proof that the surviving mutant is equivalent |
| `make finish` | the whole flow to the GDS in `build/lilac_gc/final` |
| `make signoff` | both levels: `make signoff-released` (the flow to the GDS, the full `signoff run` and our own checks) and `make signoff-eco1` (the ECO on the final database, its views, its `signoff run` and our checks of the ECO chip) |
| `make eco1-src`, `make eco1-lint`, `make eco1-synth`, `make eco1`, `make eco1-views`, `make eco1-timing`, `make eco1-check` | change 1: the patched copy of RTL, bench and cases; its lint against the released RTL's; its synthesis; the ECO and its GDS in `build/eco1/final`; its views (kept in `views/eco1`); the new paths' timing; the spare check with the used spares left out |
| `make input-timing` | hold at fast and setup at slow from `adc_data` and `spi_mosi`, every mode, on the final database with signoff's SPEF |
| `make check-final`, `make scan-sim`, `make reset-x`, `make current-density`, `make antenna-strict`, `make clock-report REPORT_STAGE=finish` | our own checks of the finished chip, one at a time (the clock report on any routed stage, such as `clock_trim_2`) |
| `python3 scripts/build_compare.py A B` | two build folders compared stage by stage; names the first stage that differs |
| `make antenna-probe` | the stricter antenna deck on a gate under a large plate, which must fail |
| `make views`, `make views-check`, `make views-update` | hand-off views in `build/lilac_gc/views` (GDS, abstract LEF, Liberty for each corner, netlists, SPEF, SDC per mode, pad list, chain order); their read-back check; the copy of the committed ones into `views/` |

Every stage saves `build/lilac_gc/STAGE.odb` and reruns only when the content
of its inputs changes, so `make signoff` resumes from the stages it has.
A whole build from an empty build directory took about 76 minutes of stage
time on 8 threads in run 12, most of it in detailed routing, its repairs and
the two clock trim rounds, and the release run 106 minutes with signoff and
our checks. `make signoff` fails when signoff or one of our own
checks fails; signoff itself exits 0 on SIGNOFF OPEN, so the verdict line
says whether the chip is signed off. With `SIGNOFF_FLAGS=--release` nothing
may be open, and with `--record` it writes `runs/signoff.csv`; signoff
refuses both in one run.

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
| `signoff/` | sign-off configuration of both levels, locked limits |
| `eco/` | change 1: RTL and bench patches for the ECO level and their make rules |
| `views/` | committed hand-off views of the released chip, and of the ECO chip in `views/eco1` |
| `doc/` | specification, interface, implementation plan, review table, integration notes |
| `runs/` | run table and run records |
