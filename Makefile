BUILD := build/lilac_gc
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := $(wildcard constraints/*.sdc)
COMMON := flow/common.tcl
SETTINGS := $(COMMON) flow/settings.tcl
STAGE := flow/stage.sh
OPENROAD := openroad -exit -no_init -no_splash -threads 8

.PHONY: synth floorplan macros scan pdn global_place spares repair detail_place place \
        report picture check early ci-flow clean-flow

# STAGES
# Each stage reads the database of the one before it and reruns only when the
# content of its inputs has changed.
synth:
	$(STAGE) synth - $(RTL) design.json flow/config.mk flow/synth.tcl $(COMMON)

floorplan: synth
	$(STAGE) floorplan synth flow/floorplan.tcl flow/check_sdc.tcl $(SETTINGS) $(SDC)

macros: floorplan
	$(STAGE) macros floorplan flow/macros.tcl $(SETTINGS)

scan: macros
	$(STAGE) scan macros flow/scan.tcl $(SETTINGS) $(SDC)

pdn: scan
	$(STAGE) pdn scan flow/pdn.tcl $(SETTINGS)

global_place: pdn
	$(STAGE) global_place pdn flow/global_place.tcl $(SETTINGS) $(SDC)

spares: global_place
	$(STAGE) spares global_place flow/spares.tcl $(SETTINGS)

repair: spares
	$(STAGE) repair spares flow/repair.tcl $(SETTINGS) $(SDC)

detail_place: repair
	$(STAGE) detail_place repair flow/detail_place.tcl $(SETTINGS) $(SDC)

place: detail_place

# REPORTS
report: detail_place
	FLOW_MODE=func FLOW_PREVIOUS=detail_place $(OPENROAD) flow/report.tcl
	FLOW_MODE=mbist FLOW_PREVIOUS=detail_place $(OPENROAD) flow/report.tcl

picture: detail_place
	$(PYTHON_EXE) flow/picture.py $(BUILD)/detail_place.def $(BUILD)/lilac_gc_placed.png

# CHECKS
check: detail_place
	CHECK_DB=$(BUILD)/detail_place.odb $(OPENROAD) scripts/check_floorplan.tcl

early: detail_place
	signoff run signoff/lilac_gc.toml --early $(BUILD)/detail_place.odb

ci-flow: check early

clean-flow:
	rm -rf $(BUILD)
