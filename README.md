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
ring, drawn from the GDS of the release build (runs/11_clock_trim.rst) by
`flow/layout_picture.py`: the SRAM rows on the north and south core edges
and the logic in the band between them.

## Release 1.0

Release 1.0 is commit `d0ec058`: the chip as built in run 11, its hand-off
views and this repository (doc/release_1_0.rst). It is **not signed off**;
only a `signoff` run that ends in SIGNOFF PASS signs it off.

The release build was made in a clean clone of commit `1faa6e8`, from an
empty build directory, with `make finish` (8 threads, about 105 minutes).
The clone was then moved to `d0ec058`, whose three later commits change no
stage input (the views of this build, the pending list, the plan), and
`make signoff SIGNOFF_FLAGS=--release` ran there with signoff 1.6d. It
ended:

    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  slack        60 of 60 items passed, 224 s
    FAIL  routing      5 of 6 items passed, 1069 s
            fail top_layer: 34 nets above Metal5: adc_clk on TopMetal2 at 98.000 1468.000 um, ... [open: tool: ...]
    PASS  drc          3 of 3 items passed, 1881 s
    PASS  faults       5 of 5 items passed, 377 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL lilac_gc (not signed off): 30 passed; failed: routing; not applicable: lock, frozen, levels

Thirty groups passed, among them slack in every mode and corner,
electrical, the kit's DRC and density decks, LVS, IR drop, power,
equivalence, the RTL match, crossings, gatesim, bench, coverage, mutants,
the rebuilt views, the record and all five faults of our own checks (the
four that need the finished chip ran for the first time in a release run).
The one failure is the routing group's `top_layer` item, a `tool:` row in
`tb/pending`: the check counts the 34 signal bond pads on TopMetal2 as
routing above Metal5. Signoff 1.6d gave the same result again. A release
run counts an open item as failed, so the verdict is SIGNOFF FAIL where
`make signoff` without `--release` gives SIGNOFF OPEN (29 passed, only
routing open, in run 11's record run). `scripts/check_floorplan.tcl` (`make
check-final`) stands in and finds no signal wire above Metal5. The lock
group had nothing to compare in the clone, which has no locked copy beside
it; in the main checkout `signoff run --only lock` passes. Every own check
of `make signoff` passed, the clock report among them.

A first release run at `d4f5077` failed the rebuilt group, because the views
committed there came from a twin build (a clean clone with the same stage
inputs, built from an empty build directory), which placed
the south IOVSS pads in other slots and differed by up to 2 ps in 14 Liberty
entries. The floorplan stage chose among equal supply pads by sorting their
handles, whose order follows memory addresses; commit `1fa84bd`, after the
release, sorts them by name. The released views are those of the release
build itself (runs/11_clock_trim.rst, Sign-off). A build of the current
flow therefore places those pads differently, and its views must be
committed again (`make views-update`) before `make signoff` can pass the
rebuilt group.

Release runs do not write the record: they compare the main figures with
`runs/signoff.csv`, which was then run 10's. The record was written in a
run of its own, `make signoff SIGNOFF_FLAGS=--record` on the twin build
(SIGNOFF OPEN, 29 passed, only routing open), and is committed.

The RTL was frozen at commit `93d379e` and has changed once since, at
`7a419cb`: the canceller now filters about the line level, because the model
test against the transmitted video showed the output's blanking drifting by
up to 30 codes (runs/model_blanking.rst). The die is 2,404 x 2,404 um
(5.779 mm2), which the specification's limits hold, and the core 1,690.56 x
1,693.44 um, fixed since RTL freeze (implementation plan, Die and core). The
level offset's cells fill it to 53.3% at the start.

## Targets and results

Each figure names its run. Run 11 is the release run above, on the chip
with the trimmed clock tree (runs/11_clock_trim.rst); our own checks ran in
the same `make signoff`.

| target | specification | measured | run |
| --- | --- | --- | --- |
| throughput | 8 core cycles per sample | 8 | bench `workload`, run 11 |
| latency at the pins | at most 32 cycles, fixed | 32, never varies | same run |
| core clock, setup and hold | 9.259 ns at slow, hold at fast too, every mode | met at every corner in func, mbist and shift (slack 60 of 60), setup +0.085 ns, hold +0.053 ns | runs/11_clock_trim.rst, runs/worst_paths.rst |
| ADC input, video output, SPI budgets | 33 ns; 30 ns and 2 ns; 20 ns | met, in signoff's port budgets and slack; tightest setup +1.289 ns (ADC scan input), +4.989 ns (video) | doc/integration.rst, run 11 |
| static IR drop | under 1.6% at the peak workload (2% at 1.25 times) | 0.54% on VDD (6.50 mV) | run 11 |
| current density | under 70% of the DC limit at 1.25 times the peak workload | 44.1% (Metal1 rails) | `make current-density`, run 11 |
| decap | at least 5% of cell area, 100 um reach | 73.2%, 30.8 um | `make check-final`, run 11 |
| spare cells | at least 1.5%, 150 um reach | 2.03%, 111.4 um | same |
| antenna | clean | signoff's antenna group and check_antennas clean; stricter deck: 0 gates over a limit | run 11 |
| fill density, DRC | clean on the final GDS | clean (kit decks and density) | run 11 |
| LVS | clean | 27 of 27 items | run 11 |
| slew, capacitance, fanout | Liberty and SDC limits | 28 of 28 items | run 11 |
| scan shift, every chain | pass on the final netlist | 4 chains of 1,486, 0 misses | `make scan-sim`, run 11 |
| no unknown control output after reset | pass, four-state | pass, 0 of 6,176 flops unknown | `make reset-x`, run 11 |
| BIST on the final netlist | pass | bench runs `bist` and `bist_fault` pass in signoff's gatesim (14 of 14 items) | run 11 |
| bench on RTL | pass | 11 of 11 items | run 11 |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20, the survivor proved equivalent by `make mutant-proof` | run 11, runs/bench_mutants.rst |
| coverage | 90% lines and branches | 98.7% lines, 97.2% branches | run 11 |
| output level | follows the input's (specification, Level offset) | blanking error 0.0 to 0.3 codes after 41 updates, ghost energy to 14 to 27% | `make model-test`, runs/model_blanking.rst |
| power at the peak workload | figure only | 74.3 mW at typical, 59.3 mW at slow, 92.3 mW at fast | run 11 (`scripts/power_corner.tcl` for slow and fast) |
| clock tree (implementation plan) | register spread at most 0.25 ns, SRAM lead 0.85 to 1.15 ns at slow and at least 0.35 ns at fast | 0.147 ns; 0.957 to 1.051 ns; 0.403 to 0.463 ns: met | `make clock-report`, run 11 |
| hand-off views | rebuilt views equal the committed ones | 6 of 6 | run 11 |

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
| `make check-final`, `make scan-sim`, `make reset-x`, `make current-density`, `make antenna-strict`, `make clock-report REPORT_STAGE=finish` | our own checks of the finished chip, one at a time (the clock report on any routed stage, such as `clock_trim_2`) |
| `make antenna-probe` | the stricter antenna deck on a gate under a large plate, which must fail |
| `make views`, `make views-check`, `make views-update` | hand-off views in `build/lilac_gc/views` (GDS, abstract LEF, Liberty for each corner, netlists, SPEF, SDC per mode, pad list, chain order); their read-back check; the copy of the committed ones into `views/` |

Every stage saves `build/lilac_gc/STAGE.odb` and reruns only when the content
of its inputs changes, so `make signoff` resumes from the stages it has.
A whole build from an empty build directory took about 105 minutes on 8
threads in run 11, most of it in detailed routing, its repairs and the two
clock trim rounds, and `make signoff` about 70 more, most of that in
signoff's drc group. `make signoff` fails when signoff or one of our own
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
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, implementation plan, review table, integration notes |
| `runs/` | run table and run records |
