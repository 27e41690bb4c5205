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
ring, drawn from the GDS of release 1.2 (runs/16_release_1_2.rst) by
`flow/layout_picture.py`: the SRAM rows on the north and south core edges
and the logic in the band between them.

## Release 1.2

Release 1.2 is commit `595e1cc`: the chip of release 1.1 with change 2, a
second metal-only ECO made on its final database (doc/release_1_2.rst). It
fixes a hang between the adapter and the correlator in releases 1.0 and
1.1: a `LOAD_TAPS` write whose request lands in the last cycle of the
correlator's DECIDE starts the adapter on the edge on which the placement
begins, and each then waits for the other until a datapath reset
(Lilac-GC specification, Handshake with the adapter; the host's workaround
for 1.1 is in the interface's errata). From 1.2 the correlator also takes an
adapter that waits in `ST_START`, the placement goes first, and `ID` reads
0x4C470003. It is **not signed off**; only a `signoff` run that ends in
SIGNOFF PASS signs it off.

`eco/change2/` holds its RTL and bench patches, applied by `make eco2-src`
to change 1's copy, so that release 1.1 still builds as released;
`flow/eco2.tcl` makes it on 1.1's final database from three spare cells and
shares change 1's netlist queries (`flow/eco_netlist.tcl`). The hang is
shown on the RTL of 1.1 by `make eco2-proof` (a trace in cycle 191) and
`make eco2-released-case` (the bench case `handshake` hangs with `STATUS`
at 0x17); on 1.2 the proof passes by k-induction and both new cases pass.

In a clean clone of `595e1cc` with an empty build directory, `make signoff
SIGNOFF_FLAGS=--release` (signoff 1.6d, 8 threads, 243 minutes beside a
CI run and our fault grading) built the released chip, applied both ECOs
and ended:

    SIGNOFF FAIL lilac_gc (not signed off): 30 passed; failed: routing; not applicable: lock, frozen, levels
    SIGNOFF FAIL lilac_gc_eco1 (not signed off): 31 passed; failed: routing; not applicable: lock, levels
    SIGNOFF FAIL lilac_gc_eco2 (not signed off): 31 passed; failed: routing; not applicable: lock, levels

Each level failed only its routing group's `top_layer` item, a `tool:` row
in `tb/pending` (see Release 1.0.1 below), tried again in this run with the
same result. On the chip of 1.2 the frozen group passed 7 of 7 with 0 cells
added, removed, moved or resized; equivalence with the twice-patched RTL,
the bench with both new cases (14 of 14), gate simulation of the ECO
netlist (20 of 20), DRC, LVS and the rebuilt views passed, and every own
check of the three chips passed. The main checkout's build of the same
flow inputs equals the release run's in all 51 results of the released
chip and in both ECO chips' databases, netlists, views and GDS
(runs/16_release_1_2.rst).

## Release 1.1

Release 1.1 is commit `2f07170`: the chip of release 1.0.1 with change 1,
made as a metal-only ECO on its final database (doc/release_1_1.rst). `ID`
reads 0x4C470002, and `STATUS` bit 6 CLAMPED tells the host whether the
last update clamped a cluster tap (Lilac-GC specification, Clamp flag and
Revisions). It is **not signed off**; only a `signoff` run that ends in
SIGNOFF PASS signs it off.

The locked RTL and bench stay as they were released; `eco/` holds the RTL
and bench patches that `make eco1-src` applies to a copy (level
`lilac_gc_eco1`), and `flow/eco1.tcl` finds its logic in the final
database by query and builds the flag, its set and clear gates, `STATUS`
bit 6 and the `ID` bits from ten spare cells that were already placed. It
adds, removes, moves and resizes no cell and routes 24 nets again.

In a clean clone of `2f07170` with an empty build directory, `make signoff
SIGNOFF_FLAGS=--release` (signoff 1.6d, 8 threads, 195 minutes beside a
second build and a CI run) built the released chip, applied the ECO and
ended:

    SIGNOFF FAIL lilac_gc (not signed off): 30 passed; failed: routing; not applicable: lock, frozen, levels
    SIGNOFF FAIL lilac_gc_eco1 (not signed off): 31 passed; failed: routing; not applicable: lock, levels

Each level failed only its routing group's `top_layer` item, a `tool:` row
in `tb/pending` (see Release 1.0.1 below), tried again in this run with the
same result. On the ECO chip the frozen group passed 7 of 7 with 0 cells
added, removed, moved or resized; equivalence with the patched RTL, the
bench with the new case `clamp_flag`, gate simulation of the ECO netlist
(16 of 16), DRC, LVS and the rebuilt views (6 of 6) passed, and every own
check of both chips passed, the clock report and the input timing of the
ECO chip among them. A second build of the same commit equals the release
run's in all 49 results of the released chip and in the ECO chip's
database, netlists and GDS (runs/14_release_1_1.rst). Our 29 mutants of
the new logic are caught by `clamp_flag` but one, which a proof shows
equivalent (`make eco1-mutants`).

The clamp flag is a spare flop that is not a scan flop, so it stays off the
chains and scan tests none of its faults (doc/integration.rst, Scan).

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

## Targets and results

Each figure names its run and is for release 1.2 unless its row says
otherwise. Run 16 is the release run of 1.2 above
(runs/16_release_1_2.rst); our own checks ran in the same `make signoff`.
Run 14 is the release run of 1.1 (runs/14_release_1_1.rst) and run 12 that
of 1.0.1 (runs/12_rebuild.rst), whose figures the two earlier chips gave
again in run 16. The clock tree's trim is described
in runs/11_clock_trim.rst.

| target | specification | measured | run |
| --- | --- | --- | --- |
| throughput | 8 core cycles per sample | 8 | bench `workload`, run 16 |
| latency at the pins | at most 32 cycles, fixed | 32, never varies | same run |
| clamp flag (change 1) | set by a clamping update, cleared by the next and by each reset | bench `clamp_flag` passes on RTL and in gate simulation of the netlist | run 16 |
| handshake and `ID` (change 2) | no hang when a load or update meets a placement's start; `ID` 0x4C470003 | bench `handshake` and `handshake_rescan` pass on RTL and in gate simulation of the netlist; they hang on 1.1; proof by k-induction on a shrunk adapter | run 16, `make eco2-proof`, `make eco2-released-case` |
| metal-only change | no cell added, removed, moved or resized; base layers, placement, clock tree, pins and outline kept | 0, 0, 0, 0; 7 of 7 frozen items; 11 nets routed again (change 1: 24) | signoff's frozen group, run 16 |
| core clock, setup and hold | 9.259 ns at slow, hold at fast too, every mode | met at every corner in func, mbist and shift (slack 60 of 60), setup +0.084 ns, hold +0.053 ns; change 2's new paths +3.575 ns setup, +0.572 ns hold | run 16, runs/worst_paths.rst (run 11, same slacks) |
| ADC input, video output, SPI budgets | 33 ns; 30 ns and 2 ns; 20 ns | met, in signoff's port budgets and slack; tightest setup +1.288 ns (ADC scan input), +4.989 ns (video); hold into the ADC capture registers +29.943 ns, from `spi_mosi` +49.796 ns, ADC scan input in `shift` +0.083 ns | doc/integration.rst, input timing in `make signoff-eco2`, run 16 |
| static IR drop | under 1.6% at the peak workload (2% at 1.25 times) | 0.54% on VDD (6.50 mV) | run 16 |
| current density | under 70% of the DC limit at 1.25 times the peak workload | 44.1% (Metal1 rails) | run 16 |
| decap | at least 5% of cell area, 100 um reach | 73.2%, 30.8 um | `make eco2-check`, run 16 |
| spare cells | at least 1.5%, 150 um reach, on the spares left unused | 2.01%, 111.4 um on 1,040 (released chip: 2.03%) | same |
| antenna | clean | signoff's antenna group and check_antennas clean; stricter deck: 0 gates over a limit | run 16 |
| fill density, DRC | clean on the final GDS | clean (kit decks and density) | run 16 |
| LVS | clean | 27 of 27 items | run 16 |
| slew, capacitance, fanout | Liberty and SDC limits | 28 of 28 items | run 16 |
| scan shift, every chain | pass on the final netlist | 4 chains of 1,486, 0 misses | run 16 |
| stuck-at coverage by scan | figure only | 98.28% of the capture faults not proved untestable (319,835 of 362,372 detected, 3,465 patterns) on release 1.2; clock and scan-path faults not graded | `make scan-faults`, runs/scan_faults.rst |
| no unknown control output after reset | pass, four-state | pass, 0 of 6,176 flops unknown | run 16 |
| BIST on the final netlist | pass | bench runs `bist` and `bist_fault` pass in signoff's gatesim (20 of 20 items with the other runs) | run 16 |
| bench on RTL | pass | 14 of 14 items | run 16 |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20, the survivor proved equivalent by `make mutant-proof`; of change 2's new logic 24 of 25, the survivor proved equivalent | run 16, runs/bench_mutants.rst, `make eco2-mutants` |
| coverage | 90% lines and branches | 98.9% lines, 97.7% branches | run 16 |
| output level | follows the input's (specification, Level offset) | blanking error 0.0 to 0.3 codes after 41 updates, ghost energy to 14 to 27% | `make model-test`, runs/model_blanking.rst |
| power at the peak workload | figure only | 74.3 mW at typical; 59.3 mW at slow, 92.3 mW at fast | run 16 |
| clock tree (implementation plan) | register spread at most 0.25 ns, SRAM lead 0.85 to 1.15 ns at slow and at least 0.35 ns at fast | 0.146 ns; 0.957 to 1.050 ns; 0.403 to 0.463 ns: met | `make eco2-clock`, run 16 |
| hand-off views | rebuilt views equal the committed ones; models match the chip | 6 of 6 for each chip; `make eco2-views-check` passed on the views of 1.2 (run 15) | run 16 |
| repeatable build | two builds of one commit equal | 51 of 51 results of the released chip, and both ECO chips' databases, netlists, views and GDS | `scripts/build_compare.py`, run 16 |

The hand-off views (GDS, abstract LEF, Liberty at three corners, netlists,
SPEF, SDC per mode, pad list and scan chain order) are built by `make views`
from the final database and checked by `make views-check`
(runs/views.rst). The worst paths of every mode are in
runs/worst_paths.rst. Open items are listed in `tb/pending`.

## Using it

Tools that must be installed: the `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog,
SymbiYosys with Yices, KLayout, g++ and Python 3 with NumPy, and the IHP SG13G2
kit in `$PDK_ROOT`.

The test command, which CI runs:

    make ci

It runs the model's tests, our proof for the surviving mutant, the bench
under `signoff` on the released level and change 1's level and, with
mutants and coverage, on change 2's patched copy, the handshake proof with
its trace on 1.1, the case `handshake` on the RTL of 1.1 and 1.2, our
mutants of change 2's new logic, and the flow through scan stitching with the
floorplan check and signoff's early run. Other targets:

| target | what it does |
| --- | --- |
| `make synth`, `make place` | synthesis, and the flow through detailed placement |
| `make report`, `make check`, `make early` | timing report, floorplan and scan check, early sign-off |
| `make model-test`, `make bench`, `make mutant-proof` | model tests; bench on every level, mutants and coverage on change 2's level; the proof that the surviving mutant is equivalent |
| `make finish` | the whole flow to the GDS in `build/lilac_gc/final` |
| `make signoff` | every level: `make signoff-released` (the flow to the GDS, the full `signoff run` and our own checks), `make signoff-eco1` (change 1 on the final database, its views, its `signoff run` and our checks of the ECO chip) and `make signoff-eco2` (change 2 on change 1's database, likewise) |
| `make eco1-src`, `make eco1-lint`, `make eco1-synth`, `make eco1`, `make eco1-views`, `make eco1-timing`, `make eco1-check` | change 1: the patched copy of RTL, bench and cases; its lint against the released RTL's; its synthesis; the ECO and its GDS in `build/eco1/final`; its views (kept in `views/eco1`); the new paths' timing; the spare check with the used spares left out |
| `make eco1-mutants`, `make eco1-clock`, `make eco1-views-check`, `make eco1-power` | change 1: 29 mutants of the new logic against the bench case `clamp_flag`, with the proof that the one survivor is equivalent; the clock report on the ECO chip; the views check of `make views-check` on the ECO chip's views; its peak power at three corners (after a `signoff run --only parasitics,power` of its level) |
| `make eco2-src`, `make eco2-lint`, `make eco2-synth`, `make eco2`, `make eco2-views-check`, `make eco2-timing`, `make eco2-check`, `make eco2-clock`, `make eco2-power` | change 2, as for change 1, on change 1's final database; `make eco2-power` gives the peak power at the three sign-off corners from the sign-off run's SPEF and activity |
| `make eco2-proof`, `make eco2-released-case`, `make eco2-mutants`, `make signoff-eco2` | change 2: the handshake proof with its trace on 1.1; the case `handshake` on the RTL of 1.1 (must hang) and of 1.2; 25 mutants of the new logic, the one survivor proved equivalent; the level's `signoff run` with our checks of its chip |
| `make input-timing` | hold at fast and setup at slow from `adc_data` and `spi_mosi`, every mode, on the final database with signoff's SPEF |
| `make scan-faults` | stuck-at coverage of one capture cycle on the final netlist of release 1.2, with its cross-check against Icarus and the two runs that must fail it (runs/scan_faults.rst) |
| `make check-final`, `make scan-sim`, `make reset-x`, `make current-density`, `make antenna-strict`, `make clock-report REPORT_STAGE=finish` | our own checks of the finished chip, one at a time (the clock report on any routed stage, such as `clock_trim_2`) |
| `python3 scripts/build_compare.py A B` | two build folders compared stage by stage; names the first stage that differs |
| `make antenna-probe` | the stricter antenna deck on a gate under a large plate, which must fail |
| `make views`, `make views-check`, `make views-update` | hand-off views in `build/lilac_gc/views` (GDS, abstract LEF, Liberty for each corner, netlists, SPEF, SDC per mode, pad list, chain order); their read-back check; the copy of the committed ones into `views/` |

Every stage saves `build/lilac_gc/STAGE.odb` and reruns only when the content
of its inputs changes, so `make signoff` resumes from the stages it has.
A whole build from an empty build directory took about 76 minutes of stage
time on 8 threads in run 12, most of it in detailed routing, its repairs and
the two clock trim rounds, and the release run 106 minutes with signoff and
our checks. The release run of 1.2, all three levels, took 243 minutes
(run 16). `make signoff` fails when signoff or one of our own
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
| `signoff/` | sign-off configuration of every level, locked limits |
| `eco/` | change 1: RTL and bench patches for its level and their make rules; change 2's in `eco/change2` and `eco/eco2.mk` |
| `views/` | committed hand-off views of the released chip, and of the ECO chips in `views/eco1` and `views/eco2` |
| `doc/` | specification, interface, implementation plan, review table, integration notes |
| `runs/` | run table and run records |
