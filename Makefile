# Mimas-WDF build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include flow/flow.mk
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
export RTL_FILES

SETTINGS := flow/settings.tcl flow/scripts/load.tcl flow/flow.mk
SDC := $(wildcard flow/constraints/*.sdc)

# Content stamps
# A stage depends on the content of its scripts, settings and RTL, not on their dates, so that a new checkout
# keeps the databases that a build folder already holds. A stamp is rewritten only when its file changes.
STAMPS := $(FLOW_DIR)/stamps
stamps = $(patsubst %,$(STAMPS)/%.md5,$(1))
$(STAMPS)/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $* > $@.new && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }
FORCE:
.PHONY: FORCE

.PHONY: synth floorplan pdn scan_swap global_place scan_stitch place clock_gates clock_tree clock_balance post_cts_setup post_cts global_route detail_route eco finish gds congestion-image ci-place check-place clock-report report-timing image routed-image clean-flow

synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
scan_swap: $(FLOW_DIR)/scan_swap.odb
global_place: $(FLOW_DIR)/global_place.odb
scan_stitch: $(FLOW_DIR)/scan_stitch.odb
place: $(FLOW_DIR)/placed.odb
clock_gates: $(FLOW_DIR)/clock_gates.odb
clock_tree: $(FLOW_DIR)/clock_tree.odb
clock_balance: $(FLOW_DIR)/clock_balanced.odb
post_cts_setup: $(FLOW_DIR)/post_cts_setup.odb
post_cts: $(FLOW_DIR)/post_cts.odb
global_route: $(FLOW_DIR)/global_route.odb
detail_route: $(FLOW_DIR)/routed.odb
eco: $(FLOW_DIR)/eco_routed.odb
finish: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds

# Synthesis reads design.json's file list alone, so the list has a stamp of its own and the bench's entries
# in design.json leave the layout in place
$(STAMPS)/rtl_files.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(RTL_FILES)" > $@.new && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

$(FLOW_DIR)/synth.v: $(call stamps,flow/scripts/synth.tcl flow/settings.tcl $(RTL_FILES)) $(STAMPS)/rtl_files.txt
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files in design.json"; exit 1; }
	mkdir -p $(FLOW_DIR)/logs
	$(YOSYS) -c flow/scripts/synth.tcl 2>&1 | tee $(FLOW_DIR)/logs/synth.log | grep --line-buffered -E '^[0-9]+\. |ERROR'

$(FLOW_DIR)/floorplan.odb: $(call stamps,flow/scripts/floorplan.tcl flow/scripts/pin_sides.tcl $(SETTINGS)) $(FLOW_DIR)/synth.v
	$(OPENROAD) flow/scripts/floorplan.tcl 2>&1 | tee $(FLOW_DIR)/logs/floorplan.log

$(FLOW_DIR)/pdn.odb: $(call stamps,flow/scripts/pdn.tcl $(SETTINGS)) $(FLOW_DIR)/floorplan.odb
	$(OPENROAD) flow/scripts/pdn.tcl 2>&1 | tee $(FLOW_DIR)/logs/pdn.log

$(FLOW_DIR)/scan_swap.odb: $(call stamps,flow/scripts/scan_swap.tcl $(SETTINGS)) $(FLOW_DIR)/pdn.odb
	$(OPENROAD) flow/scripts/scan_swap.tcl 2>&1 | tee $(FLOW_DIR)/logs/scan_swap.log

$(FLOW_DIR)/global_place.odb: $(call stamps,flow/scripts/global_place.tcl flow/scripts/pin_sides.tcl flow/scripts/constraints.tcl $(SETTINGS) $(SDC)) $(FLOW_DIR)/scan_swap.odb
	$(OPENROAD) flow/scripts/global_place.tcl 2>&1 | tee $(FLOW_DIR)/logs/global_place.log

$(FLOW_DIR)/scan_stitch.odb: $(call stamps,flow/scripts/scan_stitch.tcl $(SETTINGS)) $(FLOW_DIR)/global_place.odb
	$(OPENROAD) flow/scripts/scan_stitch.tcl 2>&1 | tee $(FLOW_DIR)/logs/scan_stitch.log

$(FLOW_DIR)/placed.odb: $(call stamps,flow/scripts/detail_place.tcl flow/scripts/constraints.tcl $(SETTINGS) $(SDC)) $(FLOW_DIR)/scan_stitch.odb
	$(OPENROAD) flow/scripts/detail_place.tcl 2>&1 | tee $(FLOW_DIR)/logs/detail_place.log

$(FLOW_DIR)/clock_gates.odb: $(call stamps,flow/scripts/clock_gate_split.tcl flow/scripts/constraints.tcl $(SETTINGS) $(SDC)) $(FLOW_DIR)/placed.odb
	$(OPENROAD) flow/scripts/clock_gate_split.tcl 2>&1 | tee $(FLOW_DIR)/logs/clock_gate_split.log

$(FLOW_DIR)/clock_tree.odb: $(call stamps,flow/scripts/clock_tree.tcl flow/scripts/load_corners.tcl flow/scripts/fast_libs.tcl flow/scripts/constraints.tcl $(SETTINGS) $(SDC)) $(FLOW_DIR)/clock_gates.odb
	$(OPENROAD) flow/scripts/clock_tree.tcl 2>&1 | tee $(FLOW_DIR)/logs/clock_tree.log

$(FLOW_DIR)/clock_balanced.odb: $(call stamps,flow/scripts/clock_balance.tcl flow/scripts/balance_trunks.tcl flow/scripts/balance_ports.tcl flow/scripts/load_corners.tcl flow/scripts/fast_libs.tcl flow/scripts/constraints.tcl $(SETTINGS) $(SDC)) $(FLOW_DIR)/clock_tree.odb
	$(OPENROAD) flow/scripts/clock_balance.tcl 2>&1 | tee $(FLOW_DIR)/logs/clock_balance.log

$(FLOW_DIR)/post_cts_setup.odb: $(call stamps,flow/scripts/post_cts_setup.tcl flow/scripts/load.tcl flow/scripts/constraints.tcl $(SETTINGS) $(SDC)) $(FLOW_DIR)/clock_balanced.odb
	$(OPENROAD) flow/scripts/post_cts_setup.tcl 2>&1 | tee $(FLOW_DIR)/logs/post_cts_setup.log

$(FLOW_DIR)/post_cts.odb: $(call stamps,flow/scripts/post_cts.tcl flow/scripts/load_fast.tcl flow/scripts/fast_libs.tcl flow/scripts/constraints.tcl $(SETTINGS) $(SDC)) $(FLOW_DIR)/post_cts_setup.odb
	$(OPENROAD) flow/scripts/post_cts.tcl 2>&1 | tee $(FLOW_DIR)/logs/post_cts.log

$(FLOW_DIR)/global_route.odb: $(call stamps,flow/scripts/global_route.tcl flow/scripts/load.tcl flow/scripts/constraints.tcl $(SETTINGS) $(SDC)) $(FLOW_DIR)/post_cts.odb
	$(OPENROAD) flow/scripts/global_route.tcl 2>&1 | tee $(FLOW_DIR)/logs/global_route.log

# Memory for the detailed router
# Each routing stage routes one iteration at a time with smaller workers where most of the die is open
# (flow/scripts/route_steps.tcl), and runs with a fixed allocator threshold (ROUTE_ENV) so that the workers'
# large blocks go back to the system as each batch of workers ends. It stops at once where memory and swap
# together hold less than ROUTE_MEMORY_GB, instead of after many minutes of routing.
ROUTE_MEMORY_GB ?= 44
ROUTE_ENV ?= MALLOC_MMAP_THRESHOLD_=131072
define check_route_memory
	@awk -v need=$(ROUTE_MEMORY_GB) '/^(MemTotal|SwapTotal):/ {kb += $$2} END {gb = kb / 1048576; \
	    if (gb < need) {printf "route memory: %.1f GB of memory and swap, the router needs about %d GB\n", gb, need; exit 1} \
	    printf "route memory: %.1f GB of memory and swap\n", gb}' /proc/meminfo
endef

$(FLOW_DIR)/routed.odb: $(call stamps,flow/scripts/detail_route.tcl flow/scripts/route_steps.tcl $(SETTINGS)) $(FLOW_DIR)/global_route.odb
	$(check_route_memory)
	$(ROUTE_ENV) $(OPENROAD) flow/scripts/detail_route.tcl 2>&1 | tee $(FLOW_DIR)/logs/detail_route.log

# Timing ECO on the routed database, one corner a session: hold at FF, then at TT, then slew, setup and hold at
# SS on the flow constraints; then hold on the TAP mode's constraints at FF, TT and SS, whose port budgets count
# from the TAP registers alone, and on the shift and capture modes' at FF, where the tester's ports count from
# tck's mean arrival. A last session moves the clock gates of port registers that read late on the extracted
# wires one tree level up (eco_ports.tcl). The changed nets are routed once at the end, with every other net,
# from their guides; threshold-voltage swaps follow on the routed wires, and the final database fills their
# result.
ECO_INPUTS = $(call stamps,flow/scripts/eco.tcl flow/scripts/load_corner.tcl flow/scripts/fast_libs.tcl \
    flow/scripts/extract.tcl flow/scripts/constraints.tcl $(SETTINGS) $(SDC))

$(FLOW_DIR)/eco_ff.odb: $(ECO_INPUTS) $(FLOW_DIR)/routed.odb
	ECO_CORNER=FF ECO_IN=routed ECO_OUT=eco_ff $(OPENROAD) flow/scripts/eco.tcl 2>&1 | tee $(FLOW_DIR)/logs/eco_ff.log

$(FLOW_DIR)/eco_tt.odb: $(ECO_INPUTS) $(FLOW_DIR)/eco_ff.odb
	ECO_CORNER=TT ECO_IN=eco_ff ECO_OUT=eco_tt $(OPENROAD) flow/scripts/eco.tcl 2>&1 | tee $(FLOW_DIR)/logs/eco_tt.log

$(FLOW_DIR)/eco_ss.odb: $(ECO_INPUTS) $(FLOW_DIR)/eco_tt.odb
	ECO_CORNER=SS ECO_IN=eco_tt ECO_OUT=eco_ss $(OPENROAD) flow/scripts/eco.tcl 2>&1 | tee $(FLOW_DIR)/logs/eco_ss.log

$(FLOW_DIR)/eco_tap_ff.odb: $(ECO_INPUTS) $(FLOW_DIR)/eco_ss.odb
	ECO_MODE=tap ECO_CORNER=FF ECO_IN=eco_ss ECO_OUT=eco_tap_ff $(OPENROAD) flow/scripts/eco.tcl 2>&1 | \
	    tee $(FLOW_DIR)/logs/eco_tap_ff.log

$(FLOW_DIR)/eco_tap_tt.odb: $(ECO_INPUTS) $(FLOW_DIR)/eco_tap_ff.odb
	ECO_MODE=tap ECO_CORNER=TT ECO_IN=eco_tap_ff ECO_OUT=eco_tap_tt $(OPENROAD) flow/scripts/eco.tcl 2>&1 | \
	    tee $(FLOW_DIR)/logs/eco_tap_tt.log

$(FLOW_DIR)/eco_tap_ss.odb: $(ECO_INPUTS) $(FLOW_DIR)/eco_tap_tt.odb
	ECO_MODE=tap ECO_CORNER=SS ECO_IN=eco_tap_tt ECO_OUT=eco_tap_ss $(OPENROAD) flow/scripts/eco.tcl 2>&1 | \
	    tee $(FLOW_DIR)/logs/eco_tap_ss.log

$(FLOW_DIR)/eco_shift_ff.odb: $(ECO_INPUTS) $(FLOW_DIR)/eco_tap_ss.odb
	ECO_MODE=shift ECO_CORNER=FF ECO_IN=eco_tap_ss ECO_OUT=eco_shift_ff $(OPENROAD) flow/scripts/eco.tcl 2>&1 | \
	    tee $(FLOW_DIR)/logs/eco_shift_ff.log

$(FLOW_DIR)/eco_capture_ff.odb: $(ECO_INPUTS) $(FLOW_DIR)/eco_shift_ff.odb
	ECO_MODE=capture ECO_CORNER=FF ECO_IN=eco_shift_ff ECO_OUT=eco_capture_ff $(OPENROAD) flow/scripts/eco.tcl 2>&1 | \
	    tee $(FLOW_DIR)/logs/eco_capture_ff.log

# Port registers later than 30 ps on the extracted wires at SS get their gates one level up (eco_ports.tcl)
$(FLOW_DIR)/eco_ports.odb: $(ECO_INPUTS) $(call stamps,flow/scripts/eco_ports.tcl flow/scripts/balance_ports.tcl \
    flow/scripts/port_moves.tcl) \
    $(FLOW_DIR)/eco_capture_ff.odb
	ECO_CORNER=SS $(OPENROAD) flow/scripts/eco_ports.tcl 2>&1 | tee $(FLOW_DIR)/logs/eco_ports.log

$(FLOW_DIR)/eco_routed.odb: $(call stamps,flow/scripts/eco_route.tcl flow/scripts/route_steps.tcl $(SETTINGS)) $(FLOW_DIR)/eco_ports.odb
	$(check_route_memory)
	$(ROUTE_ENV) $(OPENROAD) flow/scripts/eco_route.tcl 2>&1 | tee $(FLOW_DIR)/logs/eco_route.log

# Threshold-voltage swaps on the routed wires: RVT cells on paths under the setup margin at SS become LVT,
# then any swapped cell on a hold path under the margin at FF, and then at TT, goes back to RVT. Twins share
# their layout, so no net is routed again. Each step reads the routed database and writes only a list of the
# masters that differ from it (vt_swap.tcl); the final database is the routed one with the last list's masters.
VT_INPUTS = $(call stamps,flow/scripts/vt_swap.tcl flow/scripts/vt_apply.tcl flow/scripts/load_corner.tcl \
    flow/scripts/fast_libs.tcl flow/scripts/extract.tcl flow/scripts/constraints.tcl $(SETTINGS) $(SDC))

$(FLOW_DIR)/vt_ss.masters: $(VT_INPUTS) $(FLOW_DIR)/eco_routed.odb
	VT_STEP=setup ECO_CORNER=SS VT_IN= VT_OUT=vt_ss.masters VT_LIST=vt_swapped_ss.txt \
	    $(OPENROAD) flow/scripts/vt_swap.tcl 2>&1 | tee $(FLOW_DIR)/logs/vt_ss.log

$(FLOW_DIR)/vt_ff.masters: $(VT_INPUTS) $(FLOW_DIR)/vt_ss.masters
	cp $(FLOW_DIR)/vt_swapped_ss.txt $(FLOW_DIR)/vt_swapped_ff.txt
	VT_STEP=hold ECO_CORNER=FF VT_IN=vt_ss.masters VT_OUT=vt_ff.masters VT_LIST=vt_swapped_ff.txt \
	    $(OPENROAD) flow/scripts/vt_swap.tcl 2>&1 | tee $(FLOW_DIR)/logs/vt_ff.log

$(FLOW_DIR)/vt_tt.masters: $(VT_INPUTS) $(FLOW_DIR)/vt_ff.masters
	cp $(FLOW_DIR)/vt_swapped_ff.txt $(FLOW_DIR)/vt_swapped_tt.txt
	VT_STEP=hold ECO_CORNER=TT VT_IN=vt_ff.masters VT_OUT=vt_tt.masters VT_LIST=vt_swapped_tt.txt \
	    $(OPENROAD) flow/scripts/vt_swap.tcl 2>&1 | tee $(FLOW_DIR)/logs/vt_tt.log

# Touch-up ECO on the routed wires: the functional mode at SS lists the port registers that still read more than
# 38 ps late, whose clock gates move one tree level up; then each sign-off mode at FF, and the functional mode at
# TT, with those moves made, lists the data pins whose hold reads under the margin and the registers whose clock
# slew reads near the limit (touchup_find.tcl);
# one session then places delay cells and moves registers on the routed database and routes the changed nets
# with every other net's wires kept (touchup.tcl). Where the router stops on a pin without an access point
# (DRT-1231), the pins that the log names are added to touchup_access.txt and the session runs again with
# those pins' nets cleared too; the list is kept in the flow folder and grows from an empty file.
TOUCHUP_FIND_INPUTS = $(call stamps,flow/scripts/touchup_find.tcl flow/scripts/vt_apply.tcl \
    flow/scripts/port_moves.tcl flow/scripts/balance_ports.tcl \
    flow/scripts/load_corner.tcl flow/scripts/fast_libs.tcl flow/scripts/extract.tcl $(SETTINGS) $(SDC))
TOUCHUP_PLANS = touchup_ports.plan touchup_func_ff.plan touchup_tap_ff.plan touchup_mbist_ff.plan \
    touchup_shift_ff.plan touchup_capture_ff.plan touchup_func_tt.plan

# Port registers still later than 38 ps at SS on the routed wires: clock gates one tree level up
$(FLOW_DIR)/touchup_ports.plan: $(TOUCHUP_FIND_INPUTS) $(FLOW_DIR)/eco_routed.odb $(FLOW_DIR)/vt_tt.masters
	TOUCHUP_PORTS=1 TOUCHUP_MODE=func ECO_CORNER=SS TOUCHUP_PLAN=touchup_ports.plan \
	    $(OPENROAD) flow/scripts/touchup_find.tcl 2>&1 | tee $(FLOW_DIR)/logs/touchup_ports.log

$(FLOW_DIR)/touchup_%_ff.plan: $(TOUCHUP_FIND_INPUTS) $(FLOW_DIR)/eco_routed.odb $(FLOW_DIR)/vt_tt.masters \
    $(FLOW_DIR)/touchup_ports.plan
	TOUCHUP_MODE=$* ECO_CORNER=FF TOUCHUP_PLAN=touchup_$*_ff.plan TOUCHUP_PORT_PLAN=touchup_ports.plan \
	    $(OPENROAD) flow/scripts/touchup_find.tcl 2>&1 | tee $(FLOW_DIR)/logs/touchup_$*_ff.log

$(FLOW_DIR)/touchup_%_tt.plan: $(TOUCHUP_FIND_INPUTS) $(FLOW_DIR)/eco_routed.odb $(FLOW_DIR)/vt_tt.masters \
    $(FLOW_DIR)/touchup_ports.plan
	TOUCHUP_MODE=$* ECO_CORNER=TT TOUCHUP_PLAN=touchup_$*_tt.plan TOUCHUP_PORT_PLAN=touchup_ports.plan \
	    $(OPENROAD) flow/scripts/touchup_find.tcl 2>&1 | tee $(FLOW_DIR)/logs/touchup_$*_tt.log

$(FLOW_DIR)/touchup.odb: $(call stamps,flow/scripts/touchup.tcl flow/scripts/vt_apply.tcl flow/scripts/port_moves.tcl \
    flow/scripts/route_steps.tcl $(SETTINGS)) \
    $(FLOW_DIR)/eco_routed.odb $(FLOW_DIR)/vt_tt.masters $(addprefix $(FLOW_DIR)/,$(TOUCHUP_PLANS))
	$(check_route_memory)
	touch $(FLOW_DIR)/touchup_access.txt
	for attempt in 1 2 3 4 5 6; do \
	    if TOUCHUP_PLANS="$(TOUCHUP_PLANS)" $(ROUTE_ENV) $(OPENROAD) flow/scripts/touchup.tcl 2>&1 | \
	        tee $(FLOW_DIR)/logs/touchup.log; then exit 0; fi; \
	    grep -o 'Pin [^ ]* does not have access point' $(FLOW_DIR)/logs/touchup.log | cut -d' ' -f2 | \
	        sort -u > $(FLOW_DIR)/touchup_access.new; \
	    if ! grep -qvxFf $(FLOW_DIR)/touchup_access.txt $(FLOW_DIR)/touchup_access.new; then exit 1; fi; \
	    sort -u $(FLOW_DIR)/touchup_access.txt $(FLOW_DIR)/touchup_access.new -o $(FLOW_DIR)/touchup_access.txt; \
	done; exit 1

# Second pass of the touch-up on the first pass's routed result (touchup.odb): the first pass's route clears and
# routes again every net whose pins changed, clock trunks among them, so clock arrivals move and pins that read
# over 10 ps of hold before it can miss after it. The same find sessions at FF and TT (TOUCHUP_PASS=2, plans
# touchup2_MODE_CORNER.plan) and one edit session (touchup2.odb), with the same rule for pins without an
# access point (touchup2_access.txt)
TOUCHUP2_PLANS = touchup2_func_ff.plan touchup2_tap_ff.plan touchup2_mbist_ff.plan touchup2_shift_ff.plan \
    touchup2_capture_ff.plan touchup2_func_tt.plan

$(FLOW_DIR)/touchup2_%_ff.plan: $(TOUCHUP_FIND_INPUTS) $(FLOW_DIR)/touchup.odb
	TOUCHUP_PASS=2 TOUCHUP_MODE=$* ECO_CORNER=FF TOUCHUP_PLAN=touchup2_$*_ff.plan \
	    $(OPENROAD) flow/scripts/touchup_find.tcl 2>&1 | tee $(FLOW_DIR)/logs/touchup2_$*_ff.log

$(FLOW_DIR)/touchup2_%_tt.plan: $(TOUCHUP_FIND_INPUTS) $(FLOW_DIR)/touchup.odb
	TOUCHUP_PASS=2 TOUCHUP_MODE=$* ECO_CORNER=TT TOUCHUP_PLAN=touchup2_$*_tt.plan \
	    $(OPENROAD) flow/scripts/touchup_find.tcl 2>&1 | tee $(FLOW_DIR)/logs/touchup2_$*_tt.log

$(FLOW_DIR)/touchup2.odb: $(call stamps,flow/scripts/touchup.tcl flow/scripts/vt_apply.tcl flow/scripts/port_moves.tcl \
    flow/scripts/route_steps.tcl $(SETTINGS)) \
    $(FLOW_DIR)/touchup.odb $(addprefix $(FLOW_DIR)/,$(TOUCHUP2_PLANS))
	$(check_route_memory)
	touch $(FLOW_DIR)/touchup2_access.txt
	for attempt in 1 2 3 4 5 6; do \
	    if TOUCHUP_PASS=2 TOUCHUP_PLANS="$(TOUCHUP2_PLANS)" $(ROUTE_ENV) $(OPENROAD) flow/scripts/touchup.tcl 2>&1 | \
	        tee $(FLOW_DIR)/logs/touchup2.log; then exit 0; fi; \
	    grep -o 'Pin [^ ]* does not have access point' $(FLOW_DIR)/logs/touchup2.log | cut -d' ' -f2 | \
	        sort -u > $(FLOW_DIR)/touchup2_access.new; \
	    if ! grep -qvxFf $(FLOW_DIR)/touchup2_access.txt $(FLOW_DIR)/touchup2_access.new; then exit 1; fi; \
	    sort -u $(FLOW_DIR)/touchup2_access.txt $(FLOW_DIR)/touchup2_access.new -o $(FLOW_DIR)/touchup2_access.txt; \
	done; exit 1

# Hold path into one pin as the touch-up's find session reads it, e.g.
#   make pin-hold PIN='u_bank2.entry1[199]_reg/D' PIN_MODE=capture PIN_DB=$(FLOW_DIR)/eco_routed.odb \
#       PIN_MASTERS=$(FLOW_DIR)/vt_tt.masters
PIN_MODE ?= func
PIN_CORNER ?= FF
PIN_DB ?= $(FLOW_DIR)/touchup2.odb
PIN_MASTERS ?=
.PHONY: pin-hold
pin-hold:
	@test -n "$(PIN)" || { echo "pin-hold: give PIN=instance/pin"; exit 1; }
	mkdir -p $(FLOW_DIR)/pin_hold
	ECO_CORNER=$(PIN_CORNER) PIN='$(PIN)' PIN_MODE=$(PIN_MODE) PIN_DB=$(PIN_DB) PIN_MASTERS=$(PIN_MASTERS) \
	    PIN_SPEF=$(FLOW_DIR)/pin_hold/$(PIN_CORNER).spef $(OPENROAD) flow/scripts/pin_hold.tcl 2>&1 | \
	    tee $(FLOW_DIR)/pin_hold/report.txt

# Port registers of clk against the mean arrival on a routed database, read as sign-off's clocks check reads
# them (one corner, extracted wires, a sign-off mode), with the clock nets of those farther than PORT_SHOW ps:
#   make port-skew PORT_DB=$(FLOW_DIR)/eco_routed.odb PORT_MASTERS=$(FLOW_DIR)/vt_tt.masters
PORT_MODE ?= func
PORT_CORNER ?= SS
PORT_DB ?= $(FLOW_DIR)/final.odb
PORT_MASTERS ?=
PORT_SHOW ?= 35
.PHONY: port-skew
port-skew:
	mkdir -p $(FLOW_DIR)/port_skew
	ECO_CORNER=$(PORT_CORNER) PORT_MODE=$(PORT_MODE) PORT_DB=$(PORT_DB) PORT_MASTERS=$(PORT_MASTERS) \
	    PORT_SHOW=$(PORT_SHOW) PORT_SPEF=$(FLOW_DIR)/port_skew/$(PORT_CORNER).spef \
	    $(OPENROAD) flow/scripts/port_skew.tcl 2>&1 | tee $(FLOW_DIR)/port_skew/report.txt

# Paths from scan_en to the SE pins in capture mode at one corner, on any stage's database:
#   make scan-en-timing SE_DB=$(FLOW_DIR)/global_route.odb SE_CORNER=FF
SE_CORNER ?= FF
SE_DB ?= $(FLOW_DIR)/final.odb
.PHONY: scan-en-timing
scan-en-timing:
	mkdir -p $(FLOW_DIR)/scan_en_timing
	ECO_CORNER=$(SE_CORNER) SE_DB=$(SE_DB) SE_SPEF=$(FLOW_DIR)/scan_en_timing/$(SE_CORNER).spef \
	    $(OPENROAD) flow/scripts/scan_en_timing.tcl 2>&1 | tee $(FLOW_DIR)/scan_en_timing/$(SE_CORNER).txt

# Timing of the touch-up's last result (touchup2.odb) in the functional and shift modes at FF and the functional
# mode at SS, as a report: each session prints what a plan would hold (logs/touchup_MODE_CORNER_check.log)
.PHONY: touchup-check
touchup-check: $(FLOW_DIR)/touchup2.odb
	TOUCHUP_CHECK=1 TOUCHUP_MODE=func ECO_CORNER=FF $(OPENROAD) flow/scripts/touchup_find.tcl 2>&1 | \
	    tee $(FLOW_DIR)/logs/touchup_func_ff_check.log
	TOUCHUP_CHECK=1 TOUCHUP_MODE=shift ECO_CORNER=FF $(OPENROAD) flow/scripts/touchup_find.tcl 2>&1 | \
	    tee $(FLOW_DIR)/logs/touchup_shift_ff_check.log
	TOUCHUP_CHECK=1 TOUCHUP_MODE=func ECO_CORNER=SS $(OPENROAD) flow/scripts/touchup_find.tcl 2>&1 | \
	    tee $(FLOW_DIR)/logs/touchup_func_ss_check.log

$(FLOW_DIR)/final.odb: $(call stamps,flow/scripts/finish.tcl $(SETTINGS)) $(FLOW_DIR)/touchup2.odb
	$(OPENROAD) flow/scripts/finish.tcl 2>&1 | tee $(FLOW_DIR)/logs/finish.log

# Stream the GDS with the platform's layer map; the LEF paths in the technology file count from the DEF's folder
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
    $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
$(FLOW_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(KIT_LEFS) --reference-dir $(FLOW_DIR)

# The stream reads a copy of the DEF in which very short wire ends carry the extension that the database's
# shapes give them (flow/scripts/stream_def.py)
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb $(FLOW_DIR)/klayout.lyt $(call stamps,flow/scripts/stream_def.py)
	$(PYTHON_EXE) flow/scripts/stream_def.py $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(FLOW_DIR)/final.def \
	    $(FLOW_DIR)/final_stream.def
	GDS_ALLOW_EMPTY='fakeram.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=mimas_wdf \
	    -rd in_def=$(FLOW_DIR)/final_stream.def \
	    -rd in_files="$(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds" \
	    -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FLOW_DIR)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW_DIR)/logs/gds.log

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

# Clock arrival by kind of sink after the balance
clock-report: $(FLOW_DIR)/clock_balanced.odb flow/scripts/clock_report.tcl
	CLOCK_REPORT_STAGE=clock_balanced $(OPENROAD) flow/scripts/clock_report.tcl 2>&1 | tee $(FLOW_DIR)/logs/clock_report.log

# Placed timing in each sign-off mode
report-timing: $(FLOW_DIR)/placed.odb flow/scripts/report_timing.tcl
	for mode in func shift; do \
	    MODE=$$mode $(OPENROAD) flow/scripts/report_timing.tcl 2>&1 | tee $(FLOW_DIR)/logs/report_timing_$$mode.log || exit 1; \
	done

image: doc/images/placed.png
routed-image: doc/images/routed.png

# Global routing with the overflow left in place, and its picture with the overflowing tiles
congestion-image: $(FLOW_DIR)/post_cts.odb
	REPAIR_HOLD=0 ROUTE_ITERATIONS=3 ROUTE_ALLOW_CONGESTION=1 $(OPENROAD) flow/scripts/global_route.tcl 2>&1 | \
	    tee $(FLOW_DIR)/logs/global_route_congested.log
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/scripts/image.py -rd source=$(FLOW_DIR)/global_route_congested.def \
	    -rd markers=$(FLOW_DIR)/reports/congestion.rpt -rd picture=doc/images/global_route.png

doc/images/placed.png: flow/scripts/image.py $(FLOW_DIR)/placed.odb
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/scripts/image.py -rd source=$(FLOW_DIR)/placed.def -rd picture=$@

doc/images/routed.png: flow/scripts/image.py $(FLOW_DIR)/final.odb
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/scripts/image.py -rd source=$(FLOW_DIR)/final.def -rd routed=1 \
	    -rd picture=$@

clean-flow:
	rm -rf $(FLOW_DIR)
include verify.mk
include layout_checks.mk
include sims.mk
include power.mk
include views.mk
include final_test.mk
