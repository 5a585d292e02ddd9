# Mimas-WDF build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include flow/flow.mk
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
export RTL_FILES

SETTINGS := flow/settings.tcl flow/scripts/load.tcl flow/flow.mk
SDC := $(wildcard flow/constraints/*.sdc)

.PHONY: synth floorplan pdn scan_swap global_place scan_stitch place ci-place check-place report-timing image clean-flow

synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
scan_swap: $(FLOW_DIR)/scan_swap.odb
global_place: $(FLOW_DIR)/global_place.odb
scan_stitch: $(FLOW_DIR)/scan_stitch.odb
place: $(FLOW_DIR)/placed.odb

$(FLOW_DIR)/synth.v: flow/scripts/synth.tcl flow/settings.tcl $(RTL_FILES) $(wildcard design.json)
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files in design.json"; exit 1; }
	mkdir -p $(FLOW_DIR)/logs
	$(YOSYS) -c $< 2>&1 | tee $(FLOW_DIR)/logs/synth.log | grep --line-buffered -E '^[0-9]+\. |ERROR'

$(FLOW_DIR)/floorplan.odb: flow/scripts/floorplan.tcl flow/scripts/pin_sides.tcl $(SETTINGS) $(FLOW_DIR)/synth.v
	$(OPENROAD) $< 2>&1 | tee $(FLOW_DIR)/logs/floorplan.log

$(FLOW_DIR)/pdn.odb: flow/scripts/pdn.tcl $(SETTINGS) $(FLOW_DIR)/floorplan.odb
	$(OPENROAD) $< 2>&1 | tee $(FLOW_DIR)/logs/pdn.log

$(FLOW_DIR)/scan_swap.odb: flow/scripts/scan_swap.tcl $(SETTINGS) $(FLOW_DIR)/pdn.odb
	$(OPENROAD) $< 2>&1 | tee $(FLOW_DIR)/logs/scan_swap.log

$(FLOW_DIR)/global_place.odb: flow/scripts/global_place.tcl flow/scripts/pin_sides.tcl flow/scripts/constraints.tcl $(SETTINGS) $(SDC) $(FLOW_DIR)/scan_swap.odb
	$(OPENROAD) $< 2>&1 | tee $(FLOW_DIR)/logs/global_place.log

$(FLOW_DIR)/scan_stitch.odb: flow/scripts/scan_stitch.tcl $(SETTINGS) $(FLOW_DIR)/global_place.odb
	$(OPENROAD) $< 2>&1 | tee $(FLOW_DIR)/logs/scan_stitch.log

$(FLOW_DIR)/placed.odb: flow/scripts/detail_place.tcl flow/scripts/constraints.tcl $(SETTINGS) $(SDC) $(FLOW_DIR)/scan_stitch.odb
	$(OPENROAD) $< 2>&1 | tee $(FLOW_DIR)/logs/detail_place.log

# CI: utilization at the floorplan with scan flops, then the placed design against the floorplan and scan
# targets; the keep-out is judged after legalization, since global placement may leave cells on a blockage
ci-place: $(FLOW_DIR)/placed.odb
	CHECK_DB=$(FLOW_DIR)/scan_swap.odb CHECK_UTILIZATION=1 \
	    $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_DIR)/logs/check_floorplan.log
	CHECK_DB=$(FLOW_DIR)/placed.odb CHECK_CHAINS=$(FLOW_DIR)/scan_chains.txt \
	    $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_DIR)/logs/check_place.log

# Floorplan and scan targets on the placed design
check-place: $(FLOW_DIR)/placed.odb
	CHECK_DB=$(FLOW_DIR)/placed.odb CHECK_CHAINS=$(FLOW_DIR)/scan_chains.txt \
	    $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_DIR)/logs/check_place.log

# Placed timing in each sign-off mode
report-timing: $(FLOW_DIR)/placed.odb flow/scripts/report_timing.tcl
	for mode in func shift; do \
	    MODE=$$mode $(OPENROAD) flow/scripts/report_timing.tcl 2>&1 | tee $(FLOW_DIR)/logs/report_timing_$$mode.log || exit 1; \
	done

image: doc/images/placed.png

doc/images/placed.png: flow/scripts/image.py $(FLOW_DIR)/placed.odb
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/scripts/image.py -rd source=$(FLOW_DIR)/placed.def -rd picture=$@

clean-flow:
	rm -rf $(FLOW_DIR)
include verify.mk
