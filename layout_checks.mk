# Layout checks on the final database

CHECK_DB ?= $(FLOW_DIR)/final.odb
CHECK_FLOORPLAN_DB ?= $(FLOW_DIR)/scan_swap.odb
CHECK_CHAINS ?= $(FLOW_DIR)/scan_chains.txt
CHECK_ROUTED ?= 1
LAYOUT_CHECK_DIR ?= build/layout_checks
CHECK_OPENROAD ?= openroad -no_init -no_splash -threads 4 -exit
LAYOUT_CASES := tests/cases

.PHONY: check-final check-final-bad

# SLVT share, utilization, keep-out wiring and scan chains on the routed design
check-final:
	mkdir -p $(LAYOUT_CHECK_DIR)
	CHECK_DB=$(CHECK_DB) CHECK_FLOORPLAN_DB=$(CHECK_FLOORPLAN_DB) CHECK_CHAINS=$(CHECK_CHAINS) \
	    CHECK_ROUTED=$(CHECK_ROUTED) $(CHECK_OPENROAD) scripts/check_layout.tcl 2>&1 | tee $(LAYOUT_CHECK_DIR)/check_final.log

# Each bad input must fail exactly the items listed, and the clean case none
# A case runs on its own DEF, which is also its floorplan unless another is named.
LAYOUT_BAD_CASES := clean slvt_share utilization outline keepout_cells keepout_wire keepout_patch keepout_supply \
    chain_lockup chain_end chain_broken chain_file

bad_db.clean := $(LAYOUT_CASES)/layout_clean.def
bad_db.slvt_share := $(LAYOUT_CASES)/layout_slvt_share.def
bad_fails.slvt_share := slvt share
bad_db.utilization := $(LAYOUT_CASES)/layout_utilization.def
bad_fails.utilization := utilization floorplan
bad_db.outline := $(LAYOUT_CASES)/layout_utilization.def
bad_floorplan.outline := $(LAYOUT_CASES)/layout_clean.def
bad_fails.outline := utilization final
bad_db.keepout_cells := $(LAYOUT_CASES)/layout_keepout_cells.def
bad_fails.keepout_cells := keep-out cells
bad_db.keepout_wire := $(LAYOUT_CASES)/layout_keepout_wire.def
bad_fails.keepout_wire := keep-out wires
bad_db.keepout_patch := $(LAYOUT_CASES)/layout_keepout_patch.def
bad_fails.keepout_patch := keep-out wires
bad_db.keepout_supply := $(LAYOUT_CASES)/layout_keepout_supply.def
bad_fails.keepout_supply := keep-out special wires
bad_db.chain_lockup := $(LAYOUT_CASES)/layout_chain_lockup.def
bad_fails.chain_lockup := scan chain lockups
bad_db.chain_end := $(LAYOUT_CASES)/layout_chain_end.def
bad_chains.chain_end := $(LAYOUT_CASES)/layout_chain_end_chains.txt
bad_fails.chain_end := scan chain ends
bad_db.chain_broken := $(LAYOUT_CASES)/layout_chain_broken.def
bad_fails.chain_broken := scan chains traced,scan chain lengths,scan chain file
bad_db.chain_file := $(LAYOUT_CASES)/layout_clean.def
bad_chains.chain_file := $(LAYOUT_CASES)/layout_chains_reordered.txt
bad_fails.chain_file := scan chain file

LAYOUT_BAD_TARGETS := $(addprefix check-final-bad-,$(LAYOUT_BAD_CASES))
.PHONY: $(LAYOUT_BAD_TARGETS)

check-final-bad: $(LAYOUT_BAD_TARGETS)

# Compare the failed items, the count on the last line and the exit status with the case
$(LAYOUT_BAD_TARGETS): check-final-bad-%:
	@mkdir -p $(LAYOUT_CHECK_DIR)
	@echo "check-final-bad: $* must fail [$(bad_fails.$*)]"
	@log=$(LAYOUT_CHECK_DIR)/bad_$*.log; \
	CHECK_DB=$(bad_db.$*) CHECK_FLOORPLAN_DB=$(or $(bad_floorplan.$*),$(bad_db.$*)) \
	    CHECK_CHAINS=$(or $(bad_chains.$*),$(LAYOUT_CASES)/layout_clean_chains.txt) CHECK_ROUTED=1 \
	    $(CHECK_OPENROAD) scripts/check_layout.tcl > $$log 2>&1; \
	status=$$?; \
	failed=$$(sed -n 's/^check: FAIL \(.\{28\}\) .*/\1/p' $$log | sed 's/ *$$//' | paste -sd, -); \
	expected="$(bad_fails.$*)"; \
	count=$$(printf '%s\n' "$$expected" | awk -F, '{print NF}'); \
	if [ "$$failed" = "$$expected" ] && grep -q "^check: $$count failed$$" $$log \
	        && [ $$(( status != 0 )) -eq $$(( count > 0 )) ]; then \
	    echo "check-final-bad: $* failed [$$failed], exit status $$status, as expected"; \
	else \
	    echo "check-final-bad: $* failed [$$failed] with exit status $$status, expected [$$expected]; see $$log"; \
	    exit 1; \
	fi

# Scan test setup (STIL) and scan order, written from the chain report into doc/scan
.PHONY: test-setup test-setup-bad
test-setup: $(CHECK_CHAINS) scripts/test_setup.py
	mkdir -p doc/scan
	$(PYTHON_EXE) scripts/test_setup.py --chains $(CHECK_CHAINS) --stil doc/scan/mimas_wdf.stil \
	    --order doc/scan/scan_order.txt

# A chain report with a gap in a chain must stop it
test-setup-bad:
	mkdir -p $(LAYOUT_CHECK_DIR)
	@if $(PYTHON_EXE) scripts/test_setup.py --chains $(LAYOUT_CASES)/scan_chains_gap.txt \
	    --stil $(LAYOUT_CHECK_DIR)/bad.stil --order $(LAYOUT_CHECK_DIR)/bad_order.txt; then \
	    echo "test-setup-bad: a chain report with a gap passed"; exit 1; \
	else echo "test-setup-bad: the chain report with a gap failed, as expected"; fi

# Single-step routing (flow/scripts/route_steps.tcl) against the router's own loop, on the kit's gcd design
# routed to its global route by OpenROAD-flow-scripts in the check's own folder: route_in_steps at the table's
# own worker sizes must write the same DEF as one detailed_route call; the bad input changes one table entry
# and must make the DEFs differ. gcd's route ends after four iterations, so the check covers the table's first
# four rows; the later rows are copied from the router's strategy table in its source (FlexDR.cpp) and are
# not run here.
ROUTE_CHECK_DIR ?= build/route_steps_check
ROUTE_CHECK_ODB = $(ROUTE_CHECK_DIR)/results/asap7/gcd/base/5_1_grt.odb
.PHONY: route-steps-check route-steps-check-bad

$(ROUTE_CHECK_ODB):
	mkdir -p $(ROUTE_CHECK_DIR)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_HOME)/designs/asap7/gcd/config.mk \
	    WORK_HOME=$(abspath $(ROUTE_CHECK_DIR)) NUM_CORES=4 grt > $(ROUTE_CHECK_DIR)/gcd_flow.log 2>&1 || \
	    { tail -20 $(ROUTE_CHECK_DIR)/gcd_flow.log; exit 1; }

$(ROUTE_CHECK_DIR)/router.def: $(ROUTE_CHECK_ODB)
	CHECK_ODB=$(ROUTE_CHECK_ODB) CHECK_MODE=router CHECK_DEF=$@.new $(CHECK_OPENROAD) scripts/route_steps_check.tcl \
	    > $(ROUTE_CHECK_DIR)/router.log 2>&1 || { tail -20 $(ROUTE_CHECK_DIR)/router.log; exit 1; }
	mv $@.new $@

route-steps-check: $(ROUTE_CHECK_DIR)/router.def
	CHECK_ODB=$(ROUTE_CHECK_ODB) CHECK_MODE=steps CHECK_DEF=$(ROUTE_CHECK_DIR)/steps.def CHECK_TABLE=$(CHECK_TABLE) \
	    $(CHECK_OPENROAD) scripts/route_steps_check.tcl > $(ROUTE_CHECK_DIR)/steps.log 2>&1 || \
	    { tail -20 $(ROUTE_CHECK_DIR)/steps.log; exit 1; }
	@grep -h 'route_steps_check:' $(ROUTE_CHECK_DIR)/router.log $(ROUTE_CHECK_DIR)/steps.log
	@if cmp -s $(ROUTE_CHECK_DIR)/router.def $(ROUTE_CHECK_DIR)/steps.def; then \
	    echo "route-steps-check: pass (single steps wrote the router's DEF)"; \
	else echo "route-steps-check: FAIL (single steps and the router's loop wrote different DEFs)"; exit 1; fi

route-steps-check-bad: $(ROUTE_CHECK_DIR)/router.def
	@if $(MAKE) --no-print-directory route-steps-check CHECK_TABLE=$(abspath tests/cases/route_strategy_bad.tcl) \
	    ROUTE_CHECK_DIR=$(ROUTE_CHECK_DIR); then \
	    echo "route-steps-check-bad: FAIL (the check passed a changed table)"; exit 1; \
	else echo "route-steps-check-bad: pass (the check failed on tests/cases/route_strategy_bad.tcl)"; fi
