# Hand-off views of the block

VIEWS_DB ?= $(FLOW_DIR)/final.odb
VIEWS_DIR ?= $(FLOW_DIR)/views
VIEWS_SOURCE = $(patsubst %/,%,$(dir $(VIEWS_DB)))
VIEWS_GDS ?= $(VIEWS_SOURCE)/final.gds
VIEWS_BUMPS ?= $(VIEWS_SOURCE)/power_sources.toml
VIEWS_THREADS ?= 4
VIEWS_OPENROAD ?= openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_MODES := func tap mbist shift capture
VIEWS_CORNERS := SS TT FF
VIEWS_SDC := $(wildcard flow/constraints/*.sdc)
export VIEWS_DB VIEWS_DIR VIEWS_WORK VIEWS_BUMPS VIEWS_THREADS

VIEWS_FILES := $(VIEWS_DIR)/mimas_wdf.gds $(VIEWS_DIR)/mimas_wdf.lef $(VIEWS_DIR)/mimas_wdf.v \
    $(VIEWS_DIR)/mimas_wdf_pg.v $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/mimas_wdf_$(corner).spef) \
    $(VIEWS_DIR)/mimas_wdf_SS.lib $(VIEWS_DIR)/mimas_wdf_FF.lib \
    $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/mimas_wdf_$(mode).sdc)

.PHONY: views check-views check-views-bad

# One tool session at a time, whatever -j says: a corner session takes about 3 GB and a mode's about 4 GB
.NOTPARALLEL: views check-views

views: $(VIEWS_FILES)

# Copy the streamed layout
$(VIEWS_DIR)/mimas_wdf.gds: $(VIEWS_GDS)
	mkdir -p $(@D)
	cp $< $@

# Abstract and netlists from the final database
$(VIEWS_DIR)/mimas_wdf.lef $(VIEWS_DIR)/mimas_wdf.v $(VIEWS_DIR)/mimas_wdf_pg.v &: $(VIEWS_DB) $(VIEWS_BUMPS) \
    flow/scripts/views_layout.tcl flow/settings.tcl
	mkdir -p $(VIEWS_WORK)/logs
	$(VIEWS_OPENROAD) flow/scripts/views_layout.tcl 2>&1 | tee $(VIEWS_WORK)/logs/layout.log

# Functional constraints without input drivers or output loads, for the timing models
# write_timing_model adds the clock port's driver to every arc, and it counts an output load twice: once in
# the arrival, through the parasitics reduced with the load, and again along the model's load axis. The
# filtered copy must differ from the flow's file by exactly those two lines. It is replaced only when its
# content changes, so that an edit elsewhere in this file does not rebuild the models.
$(VIEWS_WORK)/constraints/func.sdc: flow/constraints/func.sdc flow/constraints/mimas_wdf.sdc views.mk
	mkdir -p $(@D)
	sed -e '/^ *set_driving_cell /d' -e '/^ *set_load /d' flow/constraints/mimas_wdf.sdc > $(@D)/mimas_wdf.sdc.new
	test "$$(diff flow/constraints/mimas_wdf.sdc $(@D)/mimas_wdf.sdc.new | grep -c '^<')" -eq 2
	if cmp -s $(@D)/mimas_wdf.sdc.new $(@D)/mimas_wdf.sdc && cmp -s flow/constraints/func.sdc $@; then \
	    rm $(@D)/mimas_wdf.sdc.new; \
	else \
	    mv $(@D)/mimas_wdf.sdc.new $(@D)/mimas_wdf.sdc && cp flow/constraints/func.sdc $@; \
	fi

# Parasitics at each corner, and a timing model at SS and FF, one session a corner
$(VIEWS_DIR)/mimas_wdf_TT.spef: $(VIEWS_DB) flow/scripts/views_corner.tcl flow/scripts/views_libs.tcl flow/settings.tcl
	mkdir -p $(VIEWS_WORK)/logs
	VIEWS_CORNER=TT $(VIEWS_OPENROAD) flow/scripts/views_corner.tcl 2>&1 | tee $(VIEWS_WORK)/logs/corner_TT.log

$(VIEWS_DIR)/mimas_wdf_%.spef $(VIEWS_DIR)/mimas_wdf_%.lib: $(VIEWS_DB) $(VIEWS_WORK)/constraints/func.sdc \
    flow/scripts/views_corner.tcl flow/scripts/views_libs.tcl flow/scripts/fast_libs.tcl flow/settings.tcl
	mkdir -p $(VIEWS_WORK)/logs
	VIEWS_CORNER=$* $(VIEWS_OPENROAD) flow/scripts/views_corner.tcl 2>&1 | tee $(VIEWS_WORK)/logs/corner_$*.log

# Plain SDC of each mode, as read on the final database with both corners' parasitics
$(VIEWS_DIR)/mimas_wdf_%.sdc: flow/constraints/%.sdc $(VIEWS_SDC) $(VIEWS_DB) $(VIEWS_DIR)/mimas_wdf_SS.spef \
    $(VIEWS_DIR)/mimas_wdf_FF.spef flow/scripts/views_sdc.tcl flow/scripts/fast_libs.tcl flow/settings.tcl
	mkdir -p $(VIEWS_WORK)/logs
	VIEWS_MODE=$* $(VIEWS_OPENROAD) flow/scripts/views_sdc.tcl 2>&1 | tee $(VIEWS_WORK)/logs/sdc_$*.log

# Usability of each view, with the models held to flat timing within VIEWS_BOUND ps on a sample of the
# ports, or on every port with VIEWS_CHECK_PORTS=all (about four times as long)
VIEWS_BOUND ?= 1
VIEWS_CHECK_PORTS ?= sample
check-views: $(VIEWS_FILES)
	CHECK_PORTS=$(VIEWS_CHECK_PORTS) python3 scripts/check_views.py --views $(VIEWS_DIR) --bumps $(VIEWS_BUMPS) \
	    --threads $(VIEWS_THREADS) --bound $(VIEWS_BOUND) 2>&1 | tee $(VIEWS_WORK)/logs/check_views.log

# The check must refuse an abstract without one pin and a model with one arc 100 ps late; it reuses the
# flat timing that check-views wrote
check-views-bad:
	python3 scripts/check_views.py --views $(VIEWS_DIR) --bumps $(VIEWS_BUMPS) --threads $(VIEWS_THREADS) \
	    --bad 2>&1 | tee $(VIEWS_WORK)/logs/check_views_bad.log
