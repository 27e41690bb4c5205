# DIE B
# The chip of release 1.2 in the smaller outline (level lilac_gc_b). It is
# placed and routed from change 2's synthesis by die A's stage scripts, with
# its own settings laid over die A's, at 6 threads.
B := build/lilac_gc_b
B_FINAL := $(B)/final
B_THREADS := 6
B_ENV := FLOW_LEVEL=lilac_gc_b FLOW_BUILD=$(B) FLOW_THREADS=$(B_THREADS) FLOW_SETTINGS=flow/settings_b.tcl
B_STAGE := $(B_ENV) flow/stage.sh
B_LEVEL := flow/level.tcl flow/settings_b.tcl
B_SETTINGS := $(SETTINGS) $(B_LEVEL)
B_ROUTE_SETTINGS := $(ROUTE_SETTINGS) $(B_LEVEL)
B_RUN = $(B_ENV) FLOW_SCRIPT=$(1) openroad -exit -no_init -no_splash -threads $(B_THREADS) flow/level.tcl

.PHONY: b-synth b-floorplan b-macros b-scan b-pdn b-global_place b-spares b-repair b-detail_place b-place \
        b-stitch b-clock_tree b-scan_hold b-global_route b-detail_route b-route_repair b-clock_trim_1 b-clock_trim_2 \
        b-eco b-antennas b-closure b-finish b-report b-clock-report b-picture b-check-sdc b-check b-early b-ci-flow

# STAGES
b-synth: eco2-synth
	FLOW_NETLIST=$(ECO2)/synth/lilac_gc.v FLOW_NETLIST_STAT=$(ECO2)/orfs/reports/ihp-sg13g2/lilac_gc/eco2/synth_stat.txt \
	  $(B_STAGE) synth - $(ECO2)/synth/lilac_gc.v flow/synth.tcl $(COMMON) $(B_LEVEL)

b-floorplan: b-synth
	$(B_STAGE) floorplan synth flow/floorplan.tcl $(B_SETTINGS) $(FUNC_SDC)

b-macros: b-floorplan
	$(B_STAGE) macros floorplan flow/macros.tcl $(B_SETTINGS)

b-scan: b-macros
	$(B_STAGE) scan macros flow/scan.tcl $(B_SETTINGS) $(FUNC_SDC)

b-pdn: b-scan
	$(B_STAGE) pdn scan flow/pdn.tcl $(B_SETTINGS)

b-global_place: b-pdn
	$(B_STAGE) global_place pdn flow/global_place.tcl $(B_SETTINGS) $(FUNC_SDC)

b-spares: b-global_place
	$(B_STAGE) spares global_place flow/spares.tcl $(B_SETTINGS)

b-repair: b-spares
	$(B_STAGE) repair spares flow/repair.tcl $(B_SETTINGS) $(FUNC_SDC)

b-detail_place: b-repair
	$(B_STAGE) detail_place repair flow/detail_place.tcl $(B_SETTINGS) $(FUNC_SDC)

b-place: b-detail_place

b-stitch: b-detail_place
	$(B_STAGE) stitch detail_place flow/stitch.tcl $(B_SETTINGS) $(FUNC_SDC)

b-clock_tree: b-stitch
	$(B_STAGE) clock_tree stitch flow/clock_tree.tcl flow/clock_branches.tcl flow/clock_size.tcl $(B_ROUTE_SETTINGS) $(FUNC_SDC)

b-scan_hold: b-clock_tree
	$(B_STAGE) scan_hold clock_tree flow/scan_hold.tcl $(B_ROUTE_SETTINGS) $(SHIFT_SDC)

b-global_route: b-scan_hold
	$(B_STAGE) global_route scan_hold flow/global_route.tcl $(B_ROUTE_SETTINGS) $(FUNC_SDC)

b-detail_route: b-global_route
	$(B_STAGE) detail_route global_route flow/detail_route.tcl $(B_ROUTE_SETTINGS)

b-route_repair: b-detail_route
	$(B_STAGE) route_repair detail_route flow/route_repair.tcl flow/extract.tcl $(B_ROUTE_SETTINGS) $(FUNC_SDC)

b-clock_trim_1: b-route_repair
	$(B_STAGE) clock_trim_1 route_repair flow/clock_trim_1.tcl flow/clock_trim.tcl flow/clock_branches.tcl flow/extract.tcl \
	  $(B_ROUTE_SETTINGS) $(FUNC_SDC)

b-clock_trim_2: b-clock_trim_1
	$(B_STAGE) clock_trim_2 clock_trim_1 flow/clock_trim_2.tcl flow/clock_trim.tcl flow/clock_branches.tcl flow/extract.tcl \
	  $(B_ROUTE_SETTINGS) $(FUNC_SDC)

b-eco: b-clock_trim_2
	$(B_STAGE) eco clock_trim_2 flow/eco.tcl flow/route_repair.tcl flow/extract.tcl $(B_ROUTE_SETTINGS) $(FUNC_SDC)

b-antennas: b-eco
	$(B_STAGE) antennas eco flow/antennas.tcl flow/antenna_margin.py $(B_ROUTE_SETTINGS)

# A scripted ECO round on the antenna stage's database for the last
# electrical and shift hold misses: drivers resized up one step, delay cells
# in front of shift endpoints, the changed nets routed again (flow/closure.tcl).
b-closure: b-antennas
	$(B_STAGE) closure antennas flow/closure.tcl flow/closure_shift.tcl flow/closure_extract.tcl flow/extract.tcl $(B_ROUTE_SETTINGS) $(FUNC_SDC) \
	  constraints/lilac_gc_shift.sdc

b-finish: b-closure
	$(B_STAGE) finish closure flow/finish.tcl flow/bond_pads.tcl $(B_SETTINGS) flow/stream.py flow/layout_picture.py

# REPORTS
B_REPORT_STAGE ?= finish

b-report: b-$(B_REPORT_STAGE)
	for mode in func mbist shift; do for corner in slow fast; do \
	  FLOW_MODE=$$mode FLOW_CORNER=$$corner FLOW_PREVIOUS=$(B_REPORT_STAGE) $(call B_RUN,flow/report.tcl) || exit 1; \
	done; done

b-clock-report: b-$(B_REPORT_STAGE)
	for corner in slow fast; do \
	  CLOCK_STAGE=$(B_REPORT_STAGE) CLOCK_CORNER=$$corner $(call B_RUN,scripts/clock_report.tcl) || exit 1; \
	done

b-picture: b-detail_place
	$(PYTHON_EXE) flow/picture.py $(B)/detail_place.def $(B)/lilac_gc_placed.png

# CHECKS
b-check-sdc: b-floorplan
	for mode in mbist shift; do \
	  FLOW_STAGE=floorplan FLOW_MODE=$$mode $(call B_RUN,flow/check_sdc.tcl) > $(B)/logs/check_sdc_$$mode.log 2>&1 \
	    || { cat $(B)/logs/check_sdc_$$mode.log; exit 1; }; \
	  tail -1 $(B)/logs/check_sdc_$$mode.log; \
	  ! grep -E "\[(WARNING|ERROR) STA-[0-9]+\].* not found" $(B)/logs/check_sdc_$$mode.log || exit 1; \
	done

b-check: b-stitch
	CHECK_DB=$(B)/stitch.odb $(call B_RUN,scripts/check_floorplan.tcl)

b-early: b-stitch
	signoff run signoff/lilac_gc_b.toml --early $(B)/stitch.odb --out build/signoff_early_b

b-ci-flow: b-check-sdc b-check b-early

# HAND-OFF VIEWS
# Written from die B's final database as die A's are, and kept in
# views/die_b.
B_VIEW := VIEW_FINAL=$(B_FINAL) VIEW_OUT=$(B)/views FLOW_THREADS=$(B_THREADS) /usr/bin/time -f "%e s elapsed" \
	openroad -exit -no_init -no_splash -threads $(B_THREADS)

.PHONY: b-views b-views-check b-views-update b-check-final b-scan-sim b-reset-x b-clock b-input-timing b-power b-current-density \
        b-scan-faults b-antenna-strict b-worst-paths b-power-split b-power-stage signoff-b

b-views: b-finish
	$(B_VIEW) flow/views_extract.tcl
	$(B_VIEW) flow/views.tcl
	for corner in slow typ fast; do VIEW_CORNER=$$corner $(B_VIEW) flow/views_liberty.tcl || exit 1; done
	for mode in func mbist shift; do VIEW_MODE=$$mode $(B_VIEW) flow/views_sdc.tcl || exit 1; done

b-views-check: b-views
	VIEW_FINAL=$(B_FINAL) FLOW_THREADS=$(B_THREADS) $(MAKE) --no-print-directory views-check-only VIEW_OUT=$(B)/views \
	  OPENROAD="openroad -exit -no_init -no_splash -threads $(B_THREADS)"

b-views-update: b-views
	mkdir -p views/die_b
	cp $(addprefix $(B)/views/,$(VIEW_KEPT)) views/die_b/

# OWN CHECKS
# As for die A, at die B's own figures. Its spares are all unused.
B_SIGNOFF_OUT := build/signoff/lilac_gc_b
B_CHECK_FINAL = CHECK_DB=$(B_FINAL)/lilac_gc.odb $(call B_RUN,scripts/check_floorplan.tcl)
B_PAD_ORDER := python3 scripts/views_pads.py $(B)/views/lilac_gc_pads.tsv doc/interface.rst
B_SCAN_SIM := python3 scripts/scan_shift.py $(B_FINAL)/lilac_gc.v $(B_FINAL)/lilac_gc_scan_chains.tsv
B_RESET_X := python3 scripts/reset_x.py $(B_FINAL)/lilac_gc.v
B_CLOCK = for corner in slow fast; do \
	  CLOCK_STAGE=final/lilac_gc CLOCK_NAME=final CLOCK_CORNER=$$corner $(call B_RUN,scripts/clock_report.tcl) || exit 1; done
B_INPUT_TIMING = for mode in func mbist shift; do for corner in slow fast; do \
	  INPUT_MODE=$$mode INPUT_CORNER=$$corner CHECK_DB=$(B_FINAL)/lilac_gc.odb INPUT_OUT=build/input_timing_b \
	  INPUT_SPEF=$(B_SIGNOFF_OUT)/parasitics/$$( [ $$corner = slow ] && echo $(SPEF_slow) || echo $(SPEF_fast) ).spef \
	  openroad -exit -no_init -no_splash -threads $(B_THREADS) scripts/input_timing.tcl || exit 1; done; done; \
	  cat build/input_timing_b/*_slow.txt build/input_timing_b/*_fast.txt
B_POWER := mkdir -p build/power_corner_b; \
	for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
	  POWER_CORNER=$$corner POWER_FINAL=$(B_FINAL) POWER_SIGNOFF=$(B_SIGNOFF_OUT) POWER_OUT=build/power_corner_b \
	  openroad -exit -no_init -no_splash -threads $(B_THREADS) scripts/power_corner.tcl > build/power_corner_b_$$corner.log 2>&1 \
	  || { tail -20 build/power_corner_b_$$corner.log; exit 1; }; \
	  grep -E "^(PARASITICS|ACTIVITY|Total)" build/power_corner_b_$$corner.log; done
B_CURRENT_DENSITY := python3 scripts/current_density.py $(B_SIGNOFF_OUT) --odb $(B_FINAL)/lilac_gc.odb --work build/current_density_b
B_SCAN_FAULTS := python3 scripts/scan_faults.py $(B_FINAL)/lilac_gc.v --work build/scan_faults_b --cross-check
B_ANTENNA = ( cd $(ANTENNA_OUT) && $(ANTENNA_STRICT) -rd input=$(CURDIR)/$(B_FINAL)/lilac_gc.gds -rd topcell=lilac_gc \
	  -rd report=$(CURDIR)/$(ANTENNA_OUT)/die_b.lyrdb > die_b.log 2>&1 ) && \
	python3 scripts/antenna_strict.py $(ANTENNA_OUT)/die_b.lyrdb

b-check-final: b-views
	$(B_CHECK_FINAL)
	$(B_PAD_ORDER)

b-scan-sim: b-finish
	$(B_SCAN_SIM)

b-reset-x: b-finish
	$(B_RESET_X)

b-clock: b-finish
	$(B_CLOCK)

b-input-timing:
	$(B_INPUT_TIMING)

b-current-density:
	$(B_CURRENT_DENSITY)

b-power:
	$(B_POWER)

b-scan-faults: b-finish
	$(B_SCAN_FAULTS)

# POWER TABLES
# The sign-off run's power by unit and class, with the clock network traced
# from the pad. A stage database gets the same table from the sign-off
# run's activity, with wires estimated from placement, to judge a change
# before routing (B_POWER_STAGE, B_POWER_ACTIVITY).
B_POWER_SPLIT := python3 scripts/power_split.py $(B_FINAL)/lilac_gc.v $(B_SIGNOFF_OUT)/power/instances.tsv \
	  --out $(B)/power_split.tsv --label "die B, final netlist and sign-off's power/instances.tsv at typical"
B_POWER_STAGE ?= clock_tree
B_POWER_ACTIVITY ?= $(B_SIGNOFF_OUT)/activity/activity.tcl

b-power-split:
	$(B_POWER_SPLIT)

b-power-stage:
	POWER_DB=$(B)/$(B_POWER_STAGE).odb POWER_ACTIVITY=$(B_POWER_ACTIVITY) POWER_OUT=$(B)/power_$(B_POWER_STAGE) \
	  openroad -exit -no_init -no_splash -threads $(B_THREADS) scripts/power_stage.tcl > $(B)/logs/power_$(B_POWER_STAGE).log 2>&1 \
	  || { tail -20 $(B)/logs/power_$(B_POWER_STAGE).log; exit 1; }
	grep -E "^(ACTIVITY|Total)" $(B)/logs/power_$(B_POWER_STAGE).log
	python3 scripts/power_split.py $(B)/power_$(B_POWER_STAGE)/lilac_gc.v $(B)/power_$(B_POWER_STAGE)/instances.tsv \
	  --out $(B)/power_$(B_POWER_STAGE)/power_split.tsv --label "die B, $(B_POWER_STAGE) database, placement estimate"

b-antenna-strict: b-finish antenna-deck
	$(B_ANTENNA)

b-worst-paths:
	python3 scripts/worst_paths.py --run $(RUN) --signoff $(B_SIGNOFF_OUT) --out runs/worst_paths_die_b.rst

# SIGN-OFF
# The level's signoff run beside the stricter antenna deck, then every own
# check, as for die A.
signoff-b: b-views antenna-deck
	status=0; \
	( $(B_ANTENNA) ) > $(ANTENNA_OUT)/die_b_check.log 2>&1 & antenna=$$!; \
	signoff run signoff/lilac_gc_b.toml -j $(B_THREADS) $(SIGNOFF_FLAGS) --out $(B_SIGNOFF_OUT) || status=1; \
	wait $$antenna || status=1; \
	cat $(ANTENNA_OUT)/die_b_check.log; \
	$(B_CURRENT_DENSITY) || status=1; \
	$(B_CHECK_FINAL) || status=1; \
	$(B_PAD_ORDER) || status=1; \
	$(B_SCAN_SIM) || status=1; \
	$(B_RESET_X) || status=1; \
	( $(B_CLOCK) ) || status=1; \
	( $(B_INPUT_TIMING) ) || status=1; \
	( $(B_POWER) ) || status=1; \
	$(B_SCAN_FAULTS) || status=1; \
	$(B_POWER_SPLIT) || status=1; \
	exit $$status
