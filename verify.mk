# Verification and sign-off targets

SIGNOFF_CONFIG := signoff/mimas_wdf.toml
SIGNOFF_JOBS ?= 8

.PHONY: test test-parts bench early model signoff-function signoff own-checks

# Run the bench on the RTL, as sign-off does
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/bench

# Run the bench, coverage and the mutants
signoff-function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Judge constraints and taps on the placed and stitched database
early: $(FLOW_DIR)/placed.odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(FLOW_DIR)/placed.odb --out build/signoff/early

# Model-check the read-tracking protocol (outside CI)
model:
	$(MAKE) -C model

# Everything that CI runs: the function checks beside the flow
test:
	$(MAKE) -j2 SIGNOFF_JOBS=6 test-parts

test-parts: signoff-function ci-place early check-final-bad test-setup-bad

# Every stage to GDS, the whole sign-off and the project's own checks; both halves run before the verdict
signoff: $(FLOW_DIR)/final.gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/full || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

# The project's own checks on the final database and netlist, each beside the input that must fail it
own-checks: check-final check-final-bad scan-shift scan-shift-bad reset-x reset-x-bad power-mbist power-mbist-bad
