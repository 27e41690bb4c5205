BUILD := build/lilac_gc
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/lilac_gc_func.sdc constraints/lilac_gc_common.sdc constraints/lilac_gc_sample.sdc
SHIFT_SDC := constraints/lilac_gc_shift.sdc constraints/lilac_gc_common.sdc
COMMON := flow/common.tcl
SETTINGS := $(COMMON) flow/settings.tcl
ROUTE_SETTINGS := $(SETTINGS) flow/settings_route.tcl
STAGE := flow/stage.sh
OPENROAD := openroad -exit -no_init -no_splash -threads 8

.PHONY: synth floorplan macros scan pdn global_place spares repair detail_place place \
        stitch clock_tree scan_hold global_route detail_route route_repair clock_trim_1 clock_trim_2 eco antennas finish \
        report clock-report picture check-sdc check early ci-flow views \
        check-final scan-sim input-timing reset-x current-density antenna-deck antenna-strict antenna-probe signoff signoff-released signoff-layout signoff-decks clean-flow

# STAGES
# Each stage reads the database of the one before it and reruns only when the
# content of its inputs has changed.
synth:
	$(STAGE) synth - $(RTL) design.json flow/config.mk flow/synth.tcl $(COMMON)

include eco/eco1.mk
include eco/eco2.mk
include flow/die_b.mk

floorplan: synth
	$(STAGE) floorplan synth flow/floorplan.tcl $(SETTINGS) $(FUNC_SDC)

macros: floorplan
	$(STAGE) macros floorplan flow/macros.tcl $(SETTINGS)

scan: macros
	$(STAGE) scan macros flow/scan.tcl $(SETTINGS) $(FUNC_SDC)

pdn: scan
	$(STAGE) pdn scan flow/pdn.tcl $(SETTINGS)

global_place: pdn
	$(STAGE) global_place pdn flow/global_place.tcl $(SETTINGS) $(FUNC_SDC)

spares: global_place
	$(STAGE) spares global_place flow/spares.tcl $(SETTINGS)

repair: spares
	$(STAGE) repair spares flow/repair.tcl $(SETTINGS) $(FUNC_SDC)

detail_place: repair
	$(STAGE) detail_place repair flow/detail_place.tcl $(SETTINGS) $(FUNC_SDC)

place: detail_place

stitch: detail_place
	$(STAGE) stitch detail_place flow/stitch.tcl $(SETTINGS) $(FUNC_SDC)

clock_tree: stitch
	$(STAGE) clock_tree stitch flow/clock_tree.tcl flow/clock_branches.tcl $(ROUTE_SETTINGS) $(FUNC_SDC)

scan_hold: clock_tree
	$(STAGE) scan_hold clock_tree flow/scan_hold.tcl $(ROUTE_SETTINGS) $(SHIFT_SDC)

global_route: scan_hold
	$(STAGE) global_route scan_hold flow/global_route.tcl $(ROUTE_SETTINGS) $(FUNC_SDC)

detail_route: global_route
	$(STAGE) detail_route global_route flow/detail_route.tcl $(ROUTE_SETTINGS)

route_repair: detail_route
	$(STAGE) route_repair detail_route flow/route_repair.tcl flow/extract.tcl $(ROUTE_SETTINGS) $(FUNC_SDC)

# Each clock branch's delay chain set again on the extracted chip, in two
# rounds.
clock_trim_1: route_repair
	$(STAGE) clock_trim_1 route_repair flow/clock_trim_1.tcl flow/clock_trim.tcl flow/clock_branches.tcl flow/extract.tcl $(ROUTE_SETTINGS) $(FUNC_SDC)

clock_trim_2: clock_trim_1
	$(STAGE) clock_trim_2 clock_trim_1 flow/clock_trim_2.tcl flow/clock_trim.tcl flow/clock_branches.tcl flow/extract.tcl $(ROUTE_SETTINGS) $(FUNC_SDC)

# A second round of the routed repair, on the trimmed tree, for the paths
# whose clocks the trim moved and the nets whose new wires came out longer
# than their estimate.
eco: clock_trim_2
	$(STAGE) eco clock_trim_2 flow/eco.tcl flow/route_repair.tcl flow/extract.tcl $(ROUTE_SETTINGS) $(FUNC_SDC)

antennas: eco
	$(STAGE) antennas eco flow/antennas.tcl flow/antenna_margin.py $(ROUTE_SETTINGS)

finish: antennas
	$(STAGE) finish antennas flow/finish.tcl flow/bond_pads.tcl $(SETTINGS) flow/stream.py flow/layout_picture.py

# REPORTS
# Timing of every mode at both corners, and the clock tree, for any stage
# from the tree on (make report REPORT_STAGE=global_route).
REPORT_STAGE ?= finish

report: $(REPORT_STAGE)
	for mode in func mbist shift; do for corner in slow fast; do \
	  FLOW_MODE=$$mode FLOW_CORNER=$$corner FLOW_PREVIOUS=$(REPORT_STAGE) $(OPENROAD) flow/report.tcl || exit 1; \
	done; done

clock-report: $(REPORT_STAGE)
	for corner in slow fast; do \
	  CLOCK_STAGE=$(REPORT_STAGE) CLOCK_CORNER=$$corner $(OPENROAD) scripts/clock_report.tcl || exit 1; \
	done

picture: detail_place
	$(PYTHON_EXE) flow/picture.py $(BUILD)/detail_place.def $(BUILD)/lilac_gc_placed.png

# CHECKS
# The stages read the func constraints. The other two modes are read here
# on the floorplan, and a constraint that matches nothing fails them too.
check-sdc: floorplan
	for mode in mbist shift; do \
	  FLOW_STAGE=floorplan FLOW_MODE=$$mode $(OPENROAD) flow/check_sdc.tcl > $(BUILD)/logs/check_sdc_$$mode.log 2>&1 \
	    || { cat $(BUILD)/logs/check_sdc_$$mode.log; exit 1; }; \
	  tail -1 $(BUILD)/logs/check_sdc_$$mode.log; \
	  ! grep -E "\[(WARNING|ERROR) STA-[0-9]+\].* not found" $(BUILD)/logs/check_sdc_$$mode.log || exit 1; \
	done

check: stitch
	CHECK_DB=$(BUILD)/stitch.odb $(OPENROAD) scripts/check_floorplan.tcl

early: stitch
	signoff run signoff/lilac_gc.toml --early $(BUILD)/stitch.odb

ci-flow: check-sdc check early

# HAND-OFF VIEWS
# From the final database into build/lilac_gc/views: GDS, abstract LEF, a
# timing model and SPEF for each corner, the netlist with and without supply
# pins, the SDC of each mode as the timer writes it, the pad list and the scan
# chain order. views-check reads them back, and views-update copies the LEF,
# the timing models, the pad list and the chain order into views/, where
# signoff compares them with the ones just built.
VIEW_OUT := $(BUILD)/views
VIEW_KEPT := lilac_gc.lef lilac_gc_slow.lib lilac_gc_typ.lib lilac_gc_fast.lib lilac_gc_pads.tsv lilac_gc_scan_chains.tsv
VIEW := VIEW_OUT=$(VIEW_OUT) /usr/bin/time -f "%e s elapsed" $(OPENROAD)
VIEW_PORTS := $(VIEW) flow/views_ports.tcl

.PHONY: views-check views-check-only views-update

views: finish
	$(VIEW) flow/views_extract.tcl
	$(VIEW) flow/views.tcl
	for corner in slow typ fast; do VIEW_CORNER=$$corner $(VIEW) flow/views_liberty.tcl || exit 1; done
	for mode in func mbist shift; do VIEW_MODE=$$mode $(VIEW) flow/views_sdc.tcl || exit 1; done

# The model must load with its LEF without a warning, and its port timing
# must match the full chip's at each corner. A model with one arc 5% longer
# must fail that compare. Each written SDC must give the same slacks as the
# mode's own.
views-check: views
	$(MAKE) --no-print-directory views-check-only

# The same check on the views in VIEW_OUT as they stand; make eco1-views-check
# runs it on the ECO chip's.
views-check-only:
	mkdir -p $(VIEW_OUT)/check
	$(PYTHON_EXE) scripts/views_lef_gds.py $(VIEW_OUT)/lilac_gc.lef $(VIEW_OUT)/lilac_gc.gds
	python3 scripts/views_pads.py $(VIEW_OUT)/lilac_gc_pads.tsv doc/interface.rst
	for corner in slow typ fast; do \
	  VIEW_CORNER=$$corner VIEW_SUBJECT=full VIEW_TABLE=$(VIEW_OUT)/check/full_$$corner.tsv $(VIEW_PORTS) || exit 1; \
	  VIEW_CORNER=$$corner VIEW_SUBJECT=model VIEW_TABLE=$(VIEW_OUT)/check/model_$$corner.tsv $(VIEW_PORTS) \
	    > $(VIEW_OUT)/check/model_$$corner.log 2>&1 || { cat $(VIEW_OUT)/check/model_$$corner.log; exit 1; }; \
	  ! grep -E "WARNING|ERROR" $(VIEW_OUT)/check/model_$$corner.log || exit 1; \
	  python3 scripts/views_compare.py $(VIEW_OUT)/check/full_$$corner.tsv $(VIEW_OUT)/check/model_$$corner.tsv || exit 1; \
	done
	python3 scripts/views_bad_liberty.py $(VIEW_OUT)/lilac_gc_slow.lib $(VIEW_OUT)/check/bad_slow.lib
	VIEW_CORNER=slow VIEW_SUBJECT=model VIEW_LIBERTY=$(VIEW_OUT)/check/bad_slow.lib VIEW_TABLE=$(VIEW_OUT)/check/bad_slow.tsv $(VIEW_PORTS)
	! python3 scripts/views_compare.py $(VIEW_OUT)/check/full_slow.tsv $(VIEW_OUT)/check/bad_slow.tsv
	for mode in func mbist shift; do for corner in slow typ fast; do \
	  own=$$(VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_SDC=own $(VIEW) flow/views_slack.tcl | grep "^SLACK" | cut -d" " -f5-); \
	  written=$$(VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_SDC=written $(VIEW) flow/views_slack.tcl | grep "^SLACK" | cut -d" " -f5-); \
	  echo "$$mode $$corner own: $$own"; \
	  echo "$$mode $$corner written: $$written"; \
	  [ -n "$$own" ] && [ "$$own" = "$$written" ] || exit 1; \
	done; done

views-update: views
	cp $(addprefix $(VIEW_OUT)/,$(VIEW_KEPT)) views/

# OWN CHECKS OF THE FINISHED CHIP
# The floorplan, decap and spare rules and the clock tree on the finished
# database, the scan shift and the four-state reset on its netlist, and the
# supply current density from the sign-off run's IR analysis.
FINAL := $(BUILD)/final
SIGNOFF_OUT := build/signoff/lilac_gc
CHECK_FINAL := CHECK_DB=$(FINAL)/lilac_gc.odb $(OPENROAD) scripts/check_floorplan.tcl
PAD_ORDER := python3 scripts/views_pads.py $(VIEW_OUT)/lilac_gc_pads.tsv doc/interface.rst
SCAN_SIM := python3 scripts/scan_shift.py $(FINAL)/lilac_gc.v $(FINAL)/lilac_gc_scan_chains.tsv
RESET_X := python3 scripts/reset_x.py $(FINAL)/lilac_gc.v
CURRENT_DENSITY := python3 scripts/current_density.py $(SIGNOFF_OUT)
CLOCK_FINAL := for corner in slow fast; do \
	  CLOCK_STAGE=finish CLOCK_CORNER=$$corner $(OPENROAD) scripts/clock_report.tcl || exit 1; done

# The sign-off run's slack table keeps one path an endpoint, so adc_data and
# spi_mosi are timed here on their own, from the final database with the
# sign-off run's parasitics: hold at fast and setup at slow, in every mode.
SPEF_slow := slow_1p08V_125C
SPEF_fast := fast_1p32V_m40C
INPUT_TIMING := for mode in func mbist shift; do for corner in slow fast; do \
	  INPUT_MODE=$$mode INPUT_CORNER=$$corner CHECK_DB=$(FINAL)/lilac_gc.odb INPUT_OUT=build/input_timing \
	  INPUT_SPEF=$(SIGNOFF_OUT)/parasitics/$$( [ $$corner = slow ] && echo $(SPEF_slow) || echo $(SPEF_fast) ).spef \
	  $(OPENROAD) scripts/input_timing.tcl || exit 1; done; done; \
	  cat build/input_timing/*_slow.txt build/input_timing/*_fast.txt

# The pad list of the final database against the interface's pin order as
# well.
check-final: views
	$(CHECK_FINAL)
	$(PAD_ORDER)

scan-sim: finish
	$(SCAN_SIM)

input-timing:
	$(INPUT_TIMING)

reset-x: finish
	$(RESET_X)

current-density:
	$(CURRENT_DENSITY)

# STRICTER ANTENNA DECK
# The kit's deck passes a gate whose net has a diode anywhere, even one that
# only a higher metal joins. This copy, edited at run time, counts a diode only
# where the layers judged so far join it. The probe is a gate under a large
# Metal1 plate, which must fail.
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_OUT := build/antenna_strict
ANTENNA_STRICT = klayout -b -r $(CURDIR)/$(ANTENNA_OUT)/strict.drc
ANTENNA_CHIP = ( cd $(ANTENNA_OUT) && $(ANTENNA_STRICT) -rd input=$(CURDIR)/$(FINAL)/lilac_gc.gds -rd topcell=lilac_gc \
	  -rd report=$(CURDIR)/$(ANTENNA_OUT)/lilac_gc.lyrdb > lilac_gc.log 2>&1 ) && \
	python3 scripts/antenna_strict.py $(ANTENNA_OUT)/lilac_gc.lyrdb

antenna-deck:
	mkdir -p $(ANTENNA_OUT)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_OUT)/strict.drc
	grep -q "put('has_diode', 0)" $(ANTENNA_OUT)/strict.drc
	grep -q "area(d) > 0.16 ? 0 : area" $(ANTENNA_OUT)/strict.drc

antenna-strict: finish antenna-deck
	$(ANTENNA_CHIP)

antenna-probe: antenna-deck
	$(PYTHON_EXE) scripts/antenna_probe.py $(ANTENNA_OUT)/probe.gds
	cd $(ANTENNA_OUT) && $(ANTENNA_STRICT) -rd input=probe.gds -rd topcell=antenna_probe -rd report=probe.lyrdb > probe.log 2>&1
	! python3 scripts/antenna_strict.py $(ANTENNA_OUT)/probe.lyrdb

# SIGN-OFF
# The whole chip from a clean checkout to GDS, the sign-off run and the own
# checks. Stages whose inputs are unchanged are kept, so it resumes where it
# stopped. The stricter antenna deck (about an hour, one thread) runs beside
# the sign-off run (about two hours, 8 jobs). Every check runs even when an
# earlier one fails, and the target fails at the end if any did.
# SIGNOFF_FLAGS=--record writes the main figures to runs/signoff.csv.
SIGNOFF_FLAGS :=

# Every level, each with its own checks: the chain of the released chip and
# the two ECO chips at 8 threads, and die B beside it at 6. The two chains
# share only change 2's synthesis and the antenna deck, which are made first.
signoff:
	$(MAKE) --no-print-directory eco2-synth antenna-deck
	mkdir -p build
	status=0; \
	$(MAKE) --no-print-directory signoff-b > build/signoff_die_b.log 2>&1 & die_b=$$!; \
	$(MAKE) --no-print-directory signoff-released || status=1; \
	$(MAKE) --no-print-directory signoff-eco1 || status=1; \
	$(MAKE) --no-print-directory signoff-eco2 || status=1; \
	wait $$die_b || status=1; \
	cat build/signoff_die_b.log; \
	exit $$status

signoff-released: views antenna-deck
	status=0; \
	( $(ANTENNA_CHIP) ) > $(ANTENNA_OUT)/chip_check.log 2>&1 & antenna=$$!; \
	signoff run signoff/lilac_gc.toml -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	wait $$antenna || status=1; \
	cat $(ANTENNA_OUT)/chip_check.log; \
	$(CURRENT_DENSITY) || status=1; \
	$(CHECK_FINAL) || status=1; \
	$(PAD_ORDER) || status=1; \
	$(SCAN_SIM) || status=1; \
	$(RESET_X) || status=1; \
	( $(CLOCK_FINAL) ) || status=1; \
	( $(INPUT_TIMING) ) || status=1; \
	exit $$status

# Timing and layout alone, or the decks alone, while working.
signoff-layout: finish
	signoff run signoff/lilac_gc.toml --only timing,layout -j 8 --out build/signoff_layout

signoff-decks: finish
	signoff run signoff/lilac_gc.toml --only decks -j 8 --out build/signoff_decks

clean-flow:
	rm -rf $(BUILD)

# CHANGE 1
# The clamp flag and revision ID, made on the released final database from
# spare cells (level lilac_gc_eco1). Its RTL and bench are the patched copy
# of eco1-src. Each step is redone when the content of its inputs changes.
ECO1_FINAL := $(ECO1)/final
ECO1_ORFS := $(CURDIR)/$(ECO1)/orfs
ECO1_SYNTH_INPUTS = $(ECO1)/src.sha256 flow/config.mk flow/synth.tcl $(COMMON)
ECO1_INPUTS = $(BUILD)/finish.sha256 flow/eco1.tcl flow/eco_netlist.tcl flow/stream.py flow/layout_picture.py $(ROUTE_SETTINGS)
ECO1_CHECK_FINAL := CHECK_DB=$(ECO1_FINAL)/lilac_gc.odb CHECK_SPARES_USED=$(ECO1_FINAL)/spares_used.txt \
	$(OPENROAD) scripts/check_floorplan.tcl
# The clock report reads databases under build/lilac_gc, so the ECO chip is
# named from there; its reports are eco1_clock_slow.rpt and _fast.rpt.
ECO1_CLOCK := for corner in slow fast; do \
	  CLOCK_STAGE=../eco1/final/lilac_gc CLOCK_NAME=eco1 CLOCK_CORNER=$$corner $(OPENROAD) scripts/clock_report.tcl || exit 1; done

.PHONY: eco1-synth eco1 eco1-picture eco1-views eco1-views-check eco1-views-update eco1-timing eco1-check eco1-clock eco1-power signoff-eco1

eco1-synth: eco1-src
	@hash=$$(cat $(ECO1_SYNTH_INPUTS) | sha256sum | cut -d' ' -f1); \
	if [ -f $(ECO1)/synth/lilac_gc.v ] && [ "$$(cat $(ECO1)/synth.sha256 2>/dev/null)" = "$$hash" ]; then \
	  echo "eco1-synth: inputs unchanged"; exit 0; fi; \
	rm -rf $(ECO1_ORFS) $(ECO1)/synth $(ECO1)/synth.sha256; mkdir -p $(ECO1)/synth; \
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ECO1_ORFS) \
	  FLOW_VARIANT=eco1 NUM_CORES=8 VERILOG_FILES="$(addprefix $(CURDIR)/,$(ECO1_RTL))" \
	  $(ECO1_ORFS)/results/ihp-sg13g2/lilac_gc/eco1/1_2_yosys.v > $(ECO1)/synth/yosys.log 2>&1 \
	  || { tail -40 $(ECO1)/synth/yosys.log; exit 1; }; \
	cp $(ECO1_ORFS)/results/ihp-sg13g2/lilac_gc/eco1/1_2_yosys.v $(ECO1)/synth/lilac_gc.v; \
	echo $$hash > $(ECO1)/synth.sha256

eco1: finish
	@mkdir -p $(ECO1)
	@hash=$$( (cat $(ECO1_INPUTS); openroad -version) | sha256sum | cut -d' ' -f1); \
	if [ -f $(ECO1_FINAL)/lilac_gc.gds ] && [ "$$(cat $(ECO1)/eco1.sha256 2>/dev/null)" = "$$hash" ]; then \
	  echo "eco1: inputs unchanged, keeping $(ECO1_FINAL)"; exit 0; fi; \
	rm -rf $(ECO1_FINAL) $(ECO1)/eco1.sha256; \
	ECO_START=$(FINAL)/lilac_gc.odb ECO_OUT=$(ECO1_FINAL) $(OPENROAD) flow/eco1.tcl > $(ECO1)/eco1.log 2>&1 \
	  || { tail -40 $(ECO1)/eco1.log; exit 1; }; \
	grep "^ECO" $(ECO1)/eco1.log; \
	$(PYTHON_EXE) flow/stream.py $(ECO1_FINAL)/lilac_gc.def $(ECO1_FINAL)/lilac_gc.gds && \
	$(PYTHON_EXE) flow/layout_picture.py $(ECO1_FINAL)/lilac_gc.gds $(ECO1_FINAL)/lilac_gc.png && \
	echo $$hash > $(ECO1)/eco1.sha256

# The ECO chip's hand-off views, written as the released chip's are, and
# kept in views/eco1.
ECO1_VIEW := VIEW_FINAL=$(ECO1_FINAL) VIEW_OUT=$(ECO1)/views /usr/bin/time -f "%e s elapsed" $(OPENROAD)

eco1-views: eco1
	$(ECO1_VIEW) flow/views_extract.tcl
	$(ECO1_VIEW) flow/views.tcl
	for corner in slow typ fast; do VIEW_CORNER=$$corner $(ECO1_VIEW) flow/views_liberty.tcl || exit 1; done
	for mode in func mbist shift; do VIEW_MODE=$$mode $(ECO1_VIEW) flow/views_sdc.tcl || exit 1; done

eco1-views-check: eco1-views
	VIEW_FINAL=$(ECO1_FINAL) $(MAKE) --no-print-directory views-check-only VIEW_OUT=$(ECO1)/views

eco1-views-update: eco1-views
	mkdir -p views/eco1
	cp $(addprefix $(ECO1)/views/,$(VIEW_KEPT)) views/eco1/

# The nets and spares that the ECO touched, for the run record.
eco1-picture: eco1
	grep "^ECO net " $(ECO1)/eco1.log | sed -e 's/^ECO net \(.*\): .*/\1/' -e 's/\\//g' > $(ECO1)/eco1_nets.txt
	$(PYTHON_EXE) scripts/eco1_picture.py $(ECO1_FINAL)/lilac_gc.def $(ECO1_FINAL)/spares_used.txt $(ECO1)/eco1_nets.txt $(ECO1)/eco1_nets.png

# The new paths at each corner, on the flow's own extraction.
eco1-timing: eco1
	for corner in slow fast; do ECO_OUT=$(ECO1_FINAL) ECO_CORNER=$$corner $(OPENROAD) flow/eco_timing.tcl || exit 1; done

eco1-check: eco1
	$(ECO1_CHECK_FINAL)

eco1-clock: eco1
	$(ECO1_CLOCK)

# Peak power at the three sign-off corners, from the level's sign-off SPEF
# and activity (signoff run --only parasitics,power is enough).
eco1-power:
	mkdir -p build/power_corner_eco1
	for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
	  POWER_CORNER=$$corner POWER_FINAL=$(ECO1_FINAL) POWER_SIGNOFF=build/signoff/lilac_gc_eco1 POWER_OUT=build/power_corner_eco1 \
	  $(OPENROAD) scripts/power_corner.tcl > build/power_corner_eco1_$$corner.log 2>&1 \
	  || { tail -20 build/power_corner_eco1_$$corner.log; exit 1; }; \
	  grep -E "^(PARASITICS|ACTIVITY|Total)" build/power_corner_eco1_$$corner.log; done

# Input timing at the pins of the ECO chip, with its sign-off run's SPEF.
ECO1_INPUT_TIMING := for mode in func mbist shift; do for corner in slow fast; do \
	  INPUT_MODE=$$mode INPUT_CORNER=$$corner CHECK_DB=$(ECO1_FINAL)/lilac_gc.odb INPUT_OUT=build/input_timing_eco1 \
	  INPUT_SPEF=build/signoff/lilac_gc_eco1/parasitics/$$( [ $$corner = slow ] && echo $(SPEF_slow) || echo $(SPEF_fast) ).spef \
	  $(OPENROAD) scripts/input_timing.tcl || exit 1; done; done; \
	  cat build/input_timing_eco1/*_slow.txt build/input_timing_eco1/*_fast.txt

ECO1_ANTENNA = ( cd $(ANTENNA_OUT) && $(ANTENNA_STRICT) -rd input=$(CURDIR)/$(ECO1_FINAL)/lilac_gc.gds -rd topcell=lilac_gc \
	  -rd report=$(CURDIR)/$(ANTENNA_OUT)/eco1.lyrdb > eco1.log 2>&1 ) && \
	python3 scripts/antenna_strict.py $(ANTENNA_OUT)/eco1.lyrdb

signoff-eco1: eco1-views eco1-synth antenna-deck
	status=0; \
	( $(ECO1_ANTENNA) ) > $(ANTENNA_OUT)/eco1_check.log 2>&1 & antenna=$$!; \
	signoff run signoff/lilac_gc_eco1.toml -j 8 $(SIGNOFF_FLAGS) --out build/signoff/lilac_gc_eco1 || status=1; \
	wait $$antenna || status=1; \
	cat $(ANTENNA_OUT)/eco1_check.log; \
	python3 scripts/current_density.py build/signoff/lilac_gc_eco1 || status=1; \
	$(ECO1_CHECK_FINAL) || status=1; \
	python3 scripts/views_pads.py $(ECO1)/views/lilac_gc_pads.tsv doc/interface.rst || status=1; \
	python3 scripts/scan_shift.py $(ECO1_FINAL)/lilac_gc.v $(ECO1_FINAL)/lilac_gc_scan_chains.tsv || status=1; \
	python3 scripts/reset_x.py $(ECO1_FINAL)/lilac_gc.v || status=1; \
	( $(ECO1_CLOCK) ) || status=1; \
	( $(ECO1_INPUT_TIMING) ) || status=1; \
	exit $$status

# CHANGE 2
# The handshake fix and revision ID, made on change 1's final database from
# spare cells (level lilac_gc_eco2). Its RTL and bench are the patched copy
# of eco2-src. Its synthesis is redone when the RTL changes, not the bench.
ECO2_FINAL := $(ECO2)/final
ECO2_ORFS := $(CURDIR)/$(ECO2)/orfs
ECO2_SYNTH_INPUTS = $(ECO2_RTL) flow/config.mk flow/synth.tcl $(COMMON)
ECO2_INPUTS = $(ECO1)/eco1.sha256 flow/eco2.tcl flow/eco_netlist.tcl flow/stream.py flow/layout_picture.py $(ROUTE_SETTINGS)
ECO2_CHECK_FINAL := CHECK_DB=$(ECO2_FINAL)/lilac_gc.odb CHECK_SPARES_USED=$(ECO2_FINAL)/spares_used.txt \
	$(OPENROAD) scripts/check_floorplan.tcl
ECO2_CLOCK := for corner in slow fast; do \
	  CLOCK_STAGE=../eco2/final/lilac_gc CLOCK_NAME=eco2 CLOCK_CORNER=$$corner $(OPENROAD) scripts/clock_report.tcl || exit 1; done
ECO2_SIGNOFF_OUT := build/signoff/lilac_gc_eco2

.PHONY: eco2-synth eco2 eco2-picture eco2-views eco2-views-check eco2-views-update eco2-timing eco2-check eco2-clock \
        eco2-power eco2-input-timing eco2-proof eco2-released-case eco2-mutants signoff-eco2 scan-faults

eco2-synth: eco2-src
	@hash=$$(cat $(ECO2_SYNTH_INPUTS) | sha256sum | cut -d' ' -f1); \
	if [ -f $(ECO2)/synth/lilac_gc.v ] && [ "$$(cat $(ECO2)/synth.sha256 2>/dev/null)" = "$$hash" ]; then \
	  echo "eco2-synth: inputs unchanged"; exit 0; fi; \
	rm -rf $(ECO2_ORFS) $(ECO2)/synth $(ECO2)/synth.sha256; mkdir -p $(ECO2)/synth; \
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ECO2_ORFS) \
	  FLOW_VARIANT=eco2 NUM_CORES=8 VERILOG_FILES="$(addprefix $(CURDIR)/,$(ECO2_RTL))" \
	  $(ECO2_ORFS)/results/ihp-sg13g2/lilac_gc/eco2/1_2_yosys.v > $(ECO2)/synth/yosys.log 2>&1 \
	  || { tail -40 $(ECO2)/synth/yosys.log; exit 1; }; \
	cp $(ECO2_ORFS)/results/ihp-sg13g2/lilac_gc/eco2/1_2_yosys.v $(ECO2)/synth/lilac_gc.v; \
	echo $$hash > $(ECO2)/synth.sha256

eco2: eco1
	@mkdir -p $(ECO2)
	@hash=$$( (cat $(ECO2_INPUTS); openroad -version) | sha256sum | cut -d' ' -f1); \
	if [ -f $(ECO2_FINAL)/lilac_gc.gds ] && [ "$$(cat $(ECO2)/eco2.sha256 2>/dev/null)" = "$$hash" ]; then \
	  echo "eco2: inputs unchanged, keeping $(ECO2_FINAL)"; exit 0; fi; \
	rm -rf $(ECO2_FINAL) $(ECO2)/eco2.sha256; \
	ECO_START=$(ECO1_FINAL)/lilac_gc.odb ECO_OUT=$(ECO2_FINAL) $(OPENROAD) flow/eco2.tcl > $(ECO2)/eco2.log 2>&1 \
	  || { tail -40 $(ECO2)/eco2.log; exit 1; }; \
	grep "^ECO" $(ECO2)/eco2.log; \
	$(PYTHON_EXE) flow/stream.py $(ECO2_FINAL)/lilac_gc.def $(ECO2_FINAL)/lilac_gc.gds && \
	$(PYTHON_EXE) flow/layout_picture.py $(ECO2_FINAL)/lilac_gc.gds $(ECO2_FINAL)/lilac_gc.png && \
	echo $$hash > $(ECO2)/eco2.sha256

ECO2_VIEW := VIEW_FINAL=$(ECO2_FINAL) VIEW_OUT=$(ECO2)/views /usr/bin/time -f "%e s elapsed" $(OPENROAD)

eco2-views: eco2
	$(ECO2_VIEW) flow/views_extract.tcl
	$(ECO2_VIEW) flow/views.tcl
	for corner in slow typ fast; do VIEW_CORNER=$$corner $(ECO2_VIEW) flow/views_liberty.tcl || exit 1; done
	for mode in func mbist shift; do VIEW_MODE=$$mode $(ECO2_VIEW) flow/views_sdc.tcl || exit 1; done

eco2-views-check: eco2-views
	VIEW_FINAL=$(ECO2_FINAL) $(MAKE) --no-print-directory views-check-only VIEW_OUT=$(ECO2)/views

eco2-views-update: eco2-views
	mkdir -p views/eco2
	cp $(addprefix $(ECO2)/views/,$(VIEW_KEPT)) views/eco2/

eco2-picture: eco2
	grep "^ECO net " $(ECO2)/eco2.log | sed -e 's/^ECO net \(.*\): .*/\1/' -e 's/\\//g' > $(ECO2)/eco2_nets.txt
	$(PYTHON_EXE) scripts/eco1_picture.py $(ECO2_FINAL)/lilac_gc.def $(ECO2_FINAL)/eco2_spares.txt $(ECO2)/eco2_nets.txt $(ECO2)/eco2_nets.png

eco2-timing: eco2
	for corner in slow fast; do ECO_OUT=$(ECO2_FINAL) ECO_CHANGE=eco2 ECO_CORNER=$$corner $(OPENROAD) flow/eco_timing.tcl || exit 1; done

eco2-check: eco2
	$(ECO2_CHECK_FINAL)

eco2-clock: eco2
	$(ECO2_CLOCK)

ECO2_INPUT_TIMING := for mode in func mbist shift; do for corner in slow fast; do \
	  INPUT_MODE=$$mode INPUT_CORNER=$$corner CHECK_DB=$(ECO2_FINAL)/lilac_gc.odb INPUT_OUT=build/input_timing_eco2 \
	  INPUT_SPEF=$(ECO2_SIGNOFF_OUT)/parasitics/$$( [ $$corner = slow ] && echo $(SPEF_slow) || echo $(SPEF_fast) ).spef \
	  $(OPENROAD) scripts/input_timing.tcl || exit 1; done; done; \
	  cat build/input_timing_eco2/*_slow.txt build/input_timing_eco2/*_fast.txt

# Peak power at the three sign-off corners, from the sign-off run's SPEF
# and activity.
ECO2_POWER := for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
	  POWER_CORNER=$$corner POWER_FINAL=$(ECO2_FINAL) POWER_SIGNOFF=$(ECO2_SIGNOFF_OUT) POWER_OUT=build/power_corner_eco2 \
	  $(OPENROAD) scripts/power_corner.tcl > build/power_corner_eco2_$$corner.log 2>&1 \
	  || { tail -20 build/power_corner_eco2_$$corner.log; exit 1; }; \
	  grep -E "^(PARASITICS|ACTIVITY|Total)" build/power_corner_eco2_$$corner.log; done

eco2-input-timing:
	$(ECO2_INPUT_TIMING)

eco2-power:
	mkdir -p build/power_corner_eco2
	$(ECO2_POWER)

# STUCK-AT FAULTS
# Capture-cycle coverage of the chip of release 1.2. Both later runs must
# fail: a wrong function for one cell breaks the cross-check with Icarus, and
# a detected fault marked unsatisfiable breaks the check of untestable faults.
scan-faults:
	python3 scripts/scan_faults.py $(ECO2_FINAL)/lilac_gc.v --cross-check
	python3 scripts/scan_faults.py $(ECO2_FINAL)/lilac_gc.v --work build/scan_faults/bad_cell --cross-check \
	  --bad-cell 'u_core/u_hist/_48_' > build/scan_faults_bad_cell.log 2>&1; test $$? -eq 1
	python3 scripts/scan_faults.py $(ECO2_FINAL)/lilac_gc.v --work build/scan_faults/plant_unsat \
	  --plant-unsat > build/scan_faults_plant_unsat.log 2>&1; test $$? -eq 1

ECO2_ANTENNA = ( cd $(ANTENNA_OUT) && $(ANTENNA_STRICT) -rd input=$(CURDIR)/$(ECO2_FINAL)/lilac_gc.gds -rd topcell=lilac_gc \
	  -rd report=$(CURDIR)/$(ANTENNA_OUT)/eco2.lyrdb > eco2.log 2>&1 ) && \
	python3 scripts/antenna_strict.py $(ANTENNA_OUT)/eco2.lyrdb

signoff-eco2: eco2-views eco2-synth antenna-deck
	status=0; \
	( $(ECO2_ANTENNA) ) > $(ANTENNA_OUT)/eco2_check.log 2>&1 & antenna=$$!; \
	signoff run signoff/lilac_gc_eco2.toml -j 8 $(SIGNOFF_FLAGS) --out $(ECO2_SIGNOFF_OUT) || status=1; \
	wait $$antenna || status=1; \
	cat $(ANTENNA_OUT)/eco2_check.log; \
	python3 scripts/current_density.py $(ECO2_SIGNOFF_OUT) || status=1; \
	$(ECO2_CHECK_FINAL) || status=1; \
	python3 scripts/views_pads.py $(ECO2)/views/lilac_gc_pads.tsv doc/interface.rst || status=1; \
	python3 scripts/scan_shift.py $(ECO2_FINAL)/lilac_gc.v $(ECO2_FINAL)/lilac_gc_scan_chains.tsv || status=1; \
	python3 scripts/reset_x.py $(ECO2_FINAL)/lilac_gc.v || status=1; \
	( $(ECO2_CLOCK) ) || status=1; \
	( $(ECO2_INPUT_TIMING) ) || status=1; \
	mkdir -p build/power_corner_eco2; ( $(ECO2_POWER) ) || status=1; \
	( for corner in slow fast; do ECO_OUT=$(ECO2_FINAL) ECO_CHANGE=eco2 ECO_CORNER=$$corner $(OPENROAD) flow/eco_timing.tcl \
	    | grep "^ECO_TIMING" || exit 1; done ) || status=1; \
	exit $$status

# THE HANG ON RELEASE 1.1
# The case handshake aims a LOAD_TAPS write at DECIDE's last cycle. On the
# RTL of release 1.1 it must hang (STATUS still 0x17 after its polls), and
# on release 1.2 pass.
eco2-released-case: eco2-src eco1-src
	mkdir -p $(ECO2)
	python3 scripts/eco2_released_case.py handshake --rtl 1.1 > $(ECO2)/released_case_1.1.log 2>&1; \
	  status=$$?; grep -E "^BENCH" $(ECO2)/released_case_1.1.log | head -4; \
	  [ $$status -eq 1 ] && grep -q "address 0x2 still 0x00000017" $(ECO2)/released_case_1.1.log
	python3 scripts/eco2_released_case.py handshake --rtl 1.2

# The handshake by k-induction on change 2's units, with the correlator cut
# at DECIDE; on release 1.1's units the same check must give a trace (exit
# code 1, since 2 is a tool error). The adapter is busy in ST_START, which
# makes the XOR mutant of the new term equivalent; that check must fail when
# busy is loaded low on the edge into ST_START.
eco2-proof: eco2-src eco1-src
	python3 scripts/eco2_handshake_proof.py
	python3 scripts/eco2_handshake_proof.py --released; test $$? -eq 1
	python3 scripts/eco2_handshake_proof.py --bad-start > /dev/null; test $$? -eq 1

# Mutants of change 2's new logic against the handshake cases and spi_regs;
# a mutant that changes nothing visible must survive, so that run must fail.
eco2-mutants: eco2-src
	python3 scripts/eco2_mutants.py --jobs 4
	! python3 scripts/eco2_mutants.py --only equivalent_or_swapped > /dev/null

# CONTINUOUS INTEGRATION
# The model's tests, the bench with mutants and coverage, and both dies'
# flows through placement with their own checks and signoff's early run. Release
# 1.1's patches are locked, so make eco1-mutants is left to runs by hand.
.PHONY: ci ci-flows model-test bench mutant-proof eco1-mutants

model-test:
	python3 scripts/model_tests.py

# The RTL and bench of releases 1.0 and 1.1 are locked, so their mutants
# and coverage cannot change. Change 2's patched copy is judged in full.
bench: eco2-src
	signoff run signoff/lilac_gc.toml --only lock,design,bench -j 8 --out build/signoff_bench
	signoff run signoff/lilac_gc_eco1.toml --only lock,design,bench -j 8 --out build/signoff_bench_eco1
	signoff run signoff/lilac_gc_eco2.toml --only lock,design,bench,mutants,coverage -j 8 --out build/signoff_bench_eco2

# Mutants of change 1's new logic against the bench case clamp_flag; a
# mutant that changes nothing visible must survive, so that run must fail.
# The one survivor is proved equivalent, and the proof must fail when the
# tap unit may also start in ST_LEVEL.
eco1-mutants: eco1-src
	python3 scripts/eco1_mutant_proof.py
	! python3 scripts/eco1_mutant_proof.py --bad > /dev/null
	python3 scripts/eco1_mutants.py --jobs 4
	! python3 scripts/eco1_mutants.py --only equivalent_or_swapped > /dev/null

# The surviving mutant (107, numbered 109 since the level offset) is proved equivalent by a script of our own; with
# another bit inverted (a bad input) the proof must fail.
mutant-proof:
	python3 scripts/mutant_107_proof.py
	! python3 scripts/mutant_107_proof.py --bit 0 > /dev/null

# Die A's and die B's flows through scan stitching run side by side, each
# with its floorplan check and early run.
ci-flows:
	$(MAKE) --no-print-directory -j2 --output-sync=target ci-flow b-ci-flow

ci: model-test mutant-proof bench eco2-proof eco2-released-case eco2-mutants ci-flows
