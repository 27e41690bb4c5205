# Lilac-GC

Lilac-GC is a ghost canceller for NTSC composite video that carries a
ghost-cancel reference (GCR) line. It sits between a 10-bit video ADC and the
decoder and removes multipath echoes with a 48-tap FIR on the input and three
16-tap recursive clusters on the output, filtered about the line level. The
taps are adapted once per GCR field by sign-error LMS, and a correlator over
the 8-field GCR sequence places the clusters at the strongest ghosts. The chip
runs from one 108 MHz clock, eight cycles per sample, in IHP SG13G2 with eight
SRAM macros and a 64-pad ring, laid out flat. Die A carries releases 1.0 to
1.2. Die B (release 2.0) is the chip of release 1.2 in a smaller outline, with
the same function, registers, pads and pin order. Die B's revision 2, to be
released as 2.1, is the same chip with a lighter clock tree, at 56 mW
instead of 71 mW on the peak workload.

<img src="doc/images/lilac_gc_b_routed.png" width="360" alt="Die B, finished layout">

The picture shows die B's revision 2, drawn from its GDS by
`flow/layout_picture.py` in run 23 ([record](runs/23_die_b_revision_2.rst)).

## Targets and results

Die A's figures are those of release 1.2. Run 16 is its release run
([record](runs/16_release_1_2.rst)), in which our own checks ran as well and
the chips of 1.0.1 and 1.1 gave the figures of their release runs again
([run 12](runs/12_rebuild.rst), [run 14](runs/14_release_1_1.rst)). The
clock tree's trim is recorded in [run 11](runs/11_clock_trim.rst). Die B's
column is its revision 2 (release 2.1, not yet released), release 2.0's
design with a lighter clock tree ([run 22](runs/22_die_b_power_split.rst)).
It was built and run through signoff in the main checkout in run 23
([record](runs/23_die_b_revision_2.rst)), which ended in SIGNOFF OPEN with
only the `top_layer` tool row open. Where release 2.0's figure differs, it
is given in brackets (run 21, [record](runs/21_release_2_0.rst)).
Die B's worst paths of release 2.0 are in
[worst_paths_die_b](runs/worst_paths_die_b.rst).

| target | specification | die A (release 1.2) | run | die B revision 2, run 23 (release 2.0, run 21) |
| --- | --- | --- | --- | --- |
| throughput | 8 core cycles per sample | 8 | bench `workload`, run 16 | 8, bench `workload` |
| latency at the pins | at most 32 cycles, fixed | 32, fixed | run 16 | 32, fixed |
| clamp flag (change 1) | set by a clamping update, cleared by the next and by each reset | `clamp_flag` passes on RTL and netlist | run 16 | `clamp_flag` passes on RTL and netlist |
| handshake and `ID` (change 2) | no hang when a load or update meets a placement's start, `ID` 0x4C470003 | `handshake` and `handshake_rescan` pass on RTL and netlist and hang on 1.1, proof by k-induction on a shrunk adapter | run 16, `make eco2-proof`, `make eco2-released-case` | `handshake` and `handshake_rescan` pass on RTL and netlist |
| die area (die B's own requirement) | at most 5,050,000 um2 (die B); die A's outline is held by its 53% starting utilization | 5,779,216 um2 (2,404 um) | run 16 | 5,040,025 um2 (2,245 um), met |
| starting utilization | 53% (die A) and 65% (die B), within 0.5 points | 53.3% | run 16 | 64.8% |
| metal-only change | no cell added, removed, moved or resized | 0 of each, frozen 7 of 7, 11 nets routed again (change 1: 24) | run 16 | not applicable (built from RTL) |
| core clock, setup and hold | 9.259 ns at slow, hold at fast too, every mode | setup +0.084 ns, hold +0.053 ns, 60 of 60, change 2's new paths +3.575 ns setup and +0.572 ns hold | run 16, [worst paths](runs/worst_paths.rst) | setup +0.478 ns, hold +0.050 ns, 60 of 60 (+0.605, +0.058) |
| ADC, video and SPI budgets | 33 ns, 30 ns and 2 ns, 20 ns | met, tightest setup +1.288 ns (ADC scan input) and +4.989 ns (video), hold +29.943 ns (ADC), +49.796 ns (`spi_mosi`) and +0.083 ns (ADC scan input in `shift`) | run 16, integration notes (Board timing) | met, tightest setup +1.856 ns (ADC scan input), hold +29.834 ns (ADC), +49.898 ns (`spi_mosi`) and +0.215 ns (ADC scan input in `shift`) (+1.186, +0.143) |
| static IR drop | under 1.6% at the peak workload (2% at 1.25 times) | 0.54% on VDD (6.50 mV) | run 16 | 0.61% on VDD (7.27 mV) (0.57%) |
| current density | under 70% of the DC limit at 1.25 times the peak workload | 44.1% (Metal1 rails) | run 16 | 42.8% (Metal1 rail) (49.8%) |
| decap | at least 5% of cell area, 100 um reach | 73.2%, 30.8 um | run 16 | 30.4%, 29.6 um (27.5%, 32.1 um) |
| spare cells | at least 1.5%, 150 um reach, on the unused spares | 2.01%, 111.4 um on 1,040 (released chip 2.03%) | run 16 | 2.11%, 100.1 um, all 1,053 unused (2.01%) |
| antenna | clean | clean, stricter deck 0 gates over a limit | run 16 | clean, stricter deck 0 gates over a limit |
| fill density, DRC | clean on the final GDS | clean | run 16 | clean (GatPoly 15.3%, Activ 35.8%) |
| LVS | clean | 27 of 27 | run 16 | 27 of 27 |
| slew, capacitance, fanout | Liberty and SDC limits | 28 of 28 | run 16 | 28 of 28 |
| scan shift | every chain of the final netlist | 4 chains of 1,486, 0 misses | run 16 | 4 chains of 1,486, 1,486, 1,486 and 1,487, 0 misses, the clamp flag on chain 0 |
| stuck-at coverage by scan | figure only | 98.28% (319,835 of 362,372 detected, 3,465 patterns), clock and scan-path faults not graded | `make scan-faults`, [record](runs/scan_faults.rst) | 98.21% (318,414 detected, 3,515 patterns) |
| control outputs after reset | none unknown, four-state | 0 of 6,176 flops unknown | run 16 | 0 of 6,177 flops unknown |
| BIST on the final netlist | pass | `bist` and `bist_fault` pass, gatesim 20 of 20 | run 16 | gatesim 20 of 20 |
| bench on RTL | pass | 14 of 14 | run 16 | 14 of 14 |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20, change 2's 24 of 25, both survivors proved equivalent | run 16, [record](runs/bench_mutants.rst), `make eco2-mutants` | signoff's mutants group 2 of 2 (release 1.2's RTL) |
| coverage | 90% lines and branches | 98.9% lines, 97.7% branches | run 16 | 98.9% lines, 97.7% branches |
| output level | follows the input's (specification, Level offset) | blanking error 0.0 to 0.3 codes after 41 updates, ghost energy down to 14 to 27% | `make model-test`, [record](runs/model_blanking.rst) | as die A (same RTL) |
| power at the peak workload | at most 64.0 mW at typical on die B (its own goal), a figure only on die A | 59.3, 74.3 and 92.3 mW at slow, typical and fast | run 16 | 44.8, 56.0 and 69.5 mW (57.1, 71.4 and 88.5) |
| clock tree (implementation plan) | register spread at most 0.25 ns, SRAM clock pins ahead by 0.85 to 1.15 ns at slow and at least 0.35 ns at fast | 0.146 ns, 0.957 to 1.050 ns at slow, 0.403 to 0.463 ns at fast | `make eco2-clock`, run 16 | 0.244 ns, 0.957 to 1.065 ns at slow, 0.398 to 0.450 ns at fast (0.181 ns) |
| hand-off views | rebuilt views equal the committed ones, models match the chip | 6 of 6, `make eco2-views-check` passed (run 15) | run 16 | 6 of 6, `views/die_b` from run 23 |
| repeatable build | two builds of one commit equal | 51 of 51 results, both ECO chips equal (run 16); in run 21 the release commit's die A equals a second build of release 1.2's commit in 51 of 51 results and both ECO chips in 59 of 59 files | `scripts/build_compare.py`, runs 16 and 21 | not yet measured for revision 2 (release 2.0: a second build of its commit equals run 21's in 54 of 54 results, `build_compare.py --die-b`) |

## Releases

| release | commit | verdict | release note |
| --- | --- | --- | --- |
| 1.0 | `d0ec058` | SIGNOFF FAIL, only the routing `top_layer` tool row failed (run 11) | [Lilac-GC release 1.0](doc/release_1_0.rst) |
| 1.0.1 | `f5bb9ad` | SIGNOFF FAIL, only the routing `top_layer` tool row failed (run 12) | [Lilac-GC release 1.0.1](doc/release_1_0_1.rst) |
| 1.1 | `2f07170` | SIGNOFF FAIL on both levels, only their `top_layer` tool rows failed (run 14) | [Lilac-GC release 1.1](doc/release_1_1.rst) |
| 1.2 | `595e1cc` | SIGNOFF FAIL on all three levels, only their `top_layer` tool rows failed (run 16) | [Lilac-GC release 1.2](doc/release_1_2.rst) |
| 2.0 (die B) | `9c30b6f` | SIGNOFF FAIL on all four levels, only their `top_layer` tool rows failed; die A's three levels build equal to release 1.2's commit (run 21). It still builds from its commit, where run 21 and a second, equal build are on record | [Lilac-GC release 2.0](doc/release_2_0.rst) |
| 2.1 (die B revision 2) | not yet released | release run not made; in the main checkout (run 23) die B ends in SIGNOFF OPEN with only its `top_layer` tool row open and the 64.0 mW power goal passed at 56.0 mW | |

Releases 1.0 to 2.0 are **not signed off**, because only a `signoff` run
that ends in SIGNOFF PASS signs a chip off. The routing group's `top_layer`
item counts the 34 signal bond pads, which must stand on TopMetal2, as
routing above Metal5. It is a `tool:` row of every level in `tb/pending`,
and `scripts/check_floorplan.tcl` stands in for it (`make check-final`,
`make eco1-check`, `make eco2-check`, `make b-check-final`) and finds no
signal wire above Metal5. A release run counts an open row as failed, so its
verdict is SIGNOFF FAIL where a run without `--release` gives SIGNOFF OPEN.
Every open item of the project is listed in `tb/pending`.

## Using it

Tools that must be installed: the `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog,
SymbiYosys with Yices, KLayout, g++ and Python 3 with NumPy, and the IHP SG13G2
kit in `$PDK_ROOT`.

The test command, which CI runs:

    make ci

It runs the model's tests, our proof for the surviving mutant, the bench
under `signoff` on the released level and change 1's level and, with mutants
and coverage, on change 2's patched copy, the handshake proof with its trace
on 1.1, the case `handshake` on the RTL of 1.1 and 1.2, and our mutants of
change 2's new logic. It also runs die A's and die B's flows through scan
stitching side by side, each with its floorplan check and signoff's early
run. Other targets:

| target | what it does |
| --- | --- |
| `make synth`, `make place`, `make finish` | die A's synthesis, the flow through detailed placement, and the whole flow to the GDS in `build/lilac_gc/final` |
| `make report`, `make clock-report`, `make check`, `make early` | timing of every mode and the clock tree on `REPORT_STAGE` (default `finish`), floorplan and scan check, early sign-off |
| `make model-test`, `make bench`, `make mutant-proof` | model tests, the bench on die A's three levels with mutants and coverage on change 2's, the proof that the surviving mutant is equivalent |
| `make views`, `make views-check`, `make views-update` | hand-off views in `build/lilac_gc/views`, their read-back check, the copy into `views/` |
| `make check-final`, `make scan-sim`, `make reset-x`, `make input-timing`, `make current-density`, `make antenna-strict` | our own checks of die A's finished chip, one at a time |
| `make antenna-probe` | the stricter antenna deck on a gate under a large plate, which must fail |
| `make scan-faults` | stuck-at coverage of one capture cycle on the final netlist of release 1.2, with its cross-check against Icarus and the two runs that must fail it |
| `make eco1-src`, `make eco1-lint`, `make eco1-synth`, `make eco1`, `make eco1-views`, `make eco1-views-check`, `make eco1-timing`, `make eco1-check`, `make eco1-clock`, `make eco1-power`, `make eco1-mutants` | change 1 on the final database: patched copy, lint, synthesis, the ECO and its GDS in `build/eco1/final`, views (`views/eco1`), new paths, spare check, clock report, peak power, mutants with the survivor's proof |
| `make eco2-src`, `make eco2-lint`, `make eco2-synth`, `make eco2`, `make eco2-views`, `make eco2-views-check`, `make eco2-timing`, `make eco2-check`, `make eco2-clock`, `make eco2-power` | change 2, as for change 1, on change 1's database (GDS in `build/eco2/final`, views in `views/eco2`) |
| `make eco2-proof`, `make eco2-released-case`, `make eco2-mutants` | the handshake proof with its trace on 1.1 and the proof that makes the surviving XOR mutant equivalent, the case `handshake` on the RTL of 1.1 (must hang) and of 1.2, mutants of change 2's new logic |
| `make b-finish`, `make b-global_route` and the other `b-` stages | die B's flow from change 2's synthesis to the GDS in `build/lilac_gc_b/final`, where every die A stage has a `b-` twin |
| `make b-report`, `make b-clock-report`, `make b-check`, `make b-early` | as for die A, on die B |
| `make b-closure` | die B's scripted ECO round between its antenna stage and its finish: drivers of pins over a slew or capacitance limit resized, an SRAM output's buffer moved to its pin, delay cells for shift hold, changed nets routed again, repeated after antenna diodes (runs 20 and 23) |
| `make b-power-split`, `make b-power-stage` | die B's sign-off power by unit and class with the clock network traced, and the same table for a stage database (`B_POWER_STAGE`) estimated with a sign-off run's activity |
| `make b-views`, `make b-views-check`, `make b-views-update` | die B's views in `build/lilac_gc_b/views`, their check, the copy into `views/die_b` |
| `make b-check-final`, `make b-scan-sim`, `make b-reset-x`, `make b-clock`, `make b-input-timing`, `make b-current-density`, `make b-power`, `make b-scan-faults`, `make b-antenna-strict` | our own checks of die B's finished chip, one at a time (input timing and power read the SPEF and activity of its signoff run) |
| `make signoff` | all four levels: the chain of releases 1.0.1 to 1.2 (`make signoff-released`, `make signoff-eco1`, `make signoff-eco2`) at 8 threads, and die B's `make signoff-b` beside it at 6 |
| `make signoff-b` | die B's `signoff run` and our own checks of its chip |
| `python3 scripts/build_compare.py A B` | two build folders compared stage by stage, naming the first stage that differs |

Every stage saves `STAGE.odb` in its level's build folder (`build/lilac_gc`,
`build/lilac_gc_b`) and reruns only when the content of its inputs changes,
so `make signoff` resumes from the stages it has. The two chains share only
change 2's synthesis and the antenna deck, which `make signoff` makes first.
A whole build of die A from an empty build directory took about 76 minutes
of stage time on 8 threads in run 12, most of it in detailed routing, its
repairs and the two clock trim rounds, and the release run of 1.0.1 took
106 minutes with signoff and our checks. The release run of 1.2, all three
levels, took 243 minutes (run 16).

`make signoff` fails when signoff or one of our own checks fails. Signoff
itself exits 0 on SIGNOFF OPEN, so the verdict line says whether a chip is
signed off. With `SIGNOFF_FLAGS=--release` nothing may be open, and with
`--record` it writes `runs/signoff.csv`. Signoff refuses both in one run.
The hand-off views (GDS, abstract LEF, Liberty at three corners, netlists,
SPEF, SDC per mode, pad list and scan chain order) are described in the
[views record](runs/views.rst).

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog of the chip, one module per file |
| `tb/` | top-level testbench, the SRAM model with a fault hook, the list of open items (`tb/pending`) |
| `model/` | bit-accurate reference model, video generator, case generator and model tests |
| `tests/cases/` | bench vectors, generated by `model/make_cases.py` |
| `constraints/` | SDC by mode: `func`, `mbist`, `shift` |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages, with die B's settings (`flow/settings_b.tcl`) laid over die A's by `flow/level.tcl` and its make rules in `flow/die_b.mk` |
| `scripts/` | own checks |
| `signoff/` | sign-off configuration of the four levels (`lilac_gc`, `lilac_gc_eco1`, `lilac_gc_eco2`, `lilac_gc_b`) and their locked limits |
| `eco/` | change 1's RTL and bench patches and their make rules, change 2's in `eco/change2` and `eco/eco2.mk` |
| `views/` | committed hand-off views of the released chip, of the ECO chips in `views/eco1` and `views/eco2`, and of die B in `views/die_b` |
| `doc/` | specification, interface, implementation plan, review table, integration notes, release notes |
| `runs/` | run table and run records |
