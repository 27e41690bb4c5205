# Lilac-GC

Lilac-GC is a ghost canceller for NTSC composite video that carries a
ghost-cancel reference (GCR) line. It sits between a 10-bit video ADC and the
decoder and removes multipath echoes with a 48-tap FIR on the input and three
16-tap recursive clusters on the output, adapted once per GCR field by
sign-error LMS and placed at the strongest ghosts by a correlator over the
8-field GCR sequence. It runs from one 108 MHz clock, eight cycles per sample,
in IHP SG13G2 with eight SRAM macros and a 64-pad ring, laid out flat.

<img src="doc/images/lilac_gc_routed.png" width="360" alt="Routed layout">

The picture shows the finished chip with its pad ring, bond pads and seal
ring, drawn from the GDS of run 09 (runs/09_antenna_margin.rst) by
`flow/layout_picture.py`: the SRAM rows on the north and south core edges
and the logic in the band between them.

## Status

The design is **not signed off**. Only a `signoff` run that ends in SIGNOFF
PASS signs it off. The full run on run 09's GDS, built from an empty build
directory, ended in SIGNOFF OPEN: 28 groups passed (slack in every mode and
corner, electrical, the kit's DRC and density decks, LVS, IR drop, power,
equivalence, the RTL match, crossings, gatesim, bench, coverage, mutants and
the rest), and one is open, on its row in `tb/pending`:

- routing, top_layer (a `tool:` item): the check counts the 34 signal bond
  pads on TopMetal2 as routing above Metal5. It was tried again in run 09
  with signoff 1.6d and gave the same result. `scripts/check_floorplan.tcl`
  (`make check-final`) stands in and finds no signal wire above Metal5.

Our stricter antenna deck (`make antenna-strict`), which signoff does not
run, passes on run 09 (`31 rules, 0 gates over a limit`), after the antennas
stage put margin diodes at the gates that failed it in run 08.

Listed misses: the model test of adaptation at a realistic blanking level
fails and stays in `tb/pending` with its figures (the canceller has no DC
path, so the output's blanking settles near level / 1.05); the mutants 93
and 107 survive (runs/bench_mutants.rst); 107 is proved equivalent by our
own script (`make mutant-proof`), which signoff's count does not take in.

The RTL is frozen as of commit `93d379e`; `rtl/` and `design.json` have not
changed since. Later RTL changes need a reason from a report, a review or a
failing test. The die is 2,404 x 2,404 um (5.779 mm2) and the core
1,690.56 x 1,693.44 um (2.863 mm2), from 53% starting utilization
(implementation plan, Die and core). Both stand as goals in
`signoff/lilac_gc.toml`.

## Targets and results

Each figure names its run. Run 09 is `make signoff SIGNOFF_FLAGS=--record`
(the full `signoff run` and our own checks) on a chip built from an empty
build directory with the margin diodes of the antennas stage.

| target | specification | measured | run |
| --- | --- | --- | --- |
| throughput | 8 core cycles per sample | 8 | bench `workload`, runs/bench_mutants.rst |
| latency at the pins | at most 32 cycles, fixed | 32, never varies | same run |
| core clock, setup and hold | 9.259 ns at slow, hold at fast too, every mode | met at every corner in func, mbist and shift (slack 60 of 60), setup +0.061 ns, hold +0.059 ns | runs/09_antenna_margin.rst |
| ADC input, video output, SPI budgets | 33 ns; 30 ns and 2 ns; 20 ns | met, in signoff's port budgets and slack | runs/09_antenna_margin.rst |
| static IR drop | under 1.6% at the peak workload (2% at 1.25 times) | 0.54% on VDD (6.5 mV), 0.44% on VSS | runs/09_antenna_margin.rst |
| current density | under 70% of the DC limit at 1.25 times the peak workload | 42.1% (Metal1 rails) | `make current-density`, runs/09_antenna_margin.rst |
| decap | at least 5% of cell area, 100 um reach | 76.9%, 30.7 um | `make check-final`, runs/09_antenna_margin.rst |
| spare cells | at least 1.5%, 150 um reach | 2.07%, 111.1 um | same |
| antenna | clean | signoff's antenna group and check_antennas clean; stricter deck: 0 gates over a limit | runs/09_antenna_margin.rst |
| fill density, DRC | clean on the final GDS | clean; global densities 36.3% Activ, 42.2 to 52.0% Metal2 to Metal5 | runs/09_antenna_margin.rst |
| LVS | clean | 27 of 27 items | runs/09_antenna_margin.rst |
| slew, capacitance, fanout | Liberty and SDC limits | 28 of 28 items | runs/09_antenna_margin.rst |
| scan shift, every chain | pass on the final netlist | 4 chains of 1,460 and 1,461, 0 misses | `make scan-sim`, runs/09_antenna_margin.rst |
| no unknown control output after reset | pass, four-state | pass, 0 unknown flops | `make reset-x`, runs/09_antenna_margin.rst |
| BIST on the final netlist | pass | bench runs `bist` and `bist_fault` pass in signoff's gatesim | runs/09_antenna_margin.rst |
| bench on RTL | pass | 11 of 11 items | runs/09_antenna_margin.rst |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 18 of 20, two survivors listed | runs/bench_mutants.rst (Test mode capture) |
| coverage | 90% lines and branches | 98.6% lines, 97.1% branches | runs/bench_mutants.rst |
| power at the peak workload | figure only | 71.4 mW at the typical corner | runs/09_antenna_margin.rst |

The SRAM clock pins are clocked about 0.91 ns ahead of their registers at
slow, on purpose: the implementation plan (Sizes and margins, SRAM read
path) gives the slacks that call for it. Open items are listed in
`tb/pending`.

## Using it

Tools that must be installed: the `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog,
KLayout and Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs:

    make ci

It runs the model's tests, our proof for mutant 107, the bench with mutants
and coverage under `signoff`, and the flow through scan stitching with the
floorplan check and signoff's early run. Other targets:

| target | what it does |
| --- | --- |
| `make synth`, `make place` | synthesis, and the flow through detailed placement |
| `make report`, `make check`, `make early` | timing report, floorplan and scan check, early sign-off |
| `make model-test`, `make bench`, `make mutant-proof` | model tests; bench, mutants and coverage; the proof that mutant 107 is equivalent |
| `make finish` | the whole flow to the GDS in `build/lilac_gc/final` |
| `make signoff` | the flow to the GDS, the full `signoff run` and our own checks |
| `make check-final`, `make scan-sim`, `make reset-x`, `make current-density`, `make antenna-strict`, `make clock-report REPORT_STAGE=finish` | our own checks of the finished chip, one at a time |
| `make antenna-probe` | the stricter antenna deck on a gate under a large plate, which must fail |
| `make views` | hand-off views in `build/lilac_gc/views`: GDS, abstract LEF, Liberty for each corner, netlist, SPEF and SDC |

Every stage saves `build/lilac_gc/STAGE.odb` and reruns only when the content
of its inputs changes, so `make signoff` resumes from the stages it has.
A whole build from an empty build directory took 90 minutes on 8 threads in
run 09, most of it in detailed routing and its repairs, and `make signoff`
72 more, most of that in signoff's drc group. `make signoff` exits 0 when
signoff does, which it also does on SIGNOFF OPEN: the verdict line says
whether the chip is signed off.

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
