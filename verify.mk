# Verification and sign-off targets

SIGNOFF_CONFIG := signoff/mimas_wdf.toml
SIGNOFF_JOBS ?= 8

.PHONY: test test-parts bench early model signoff-function

# Run the bench on the RTL, as sign-off does
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/bench

# Run the bench and the mutants
signoff-function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out build/signoff/function

# Judge constraints and taps on the placed and stitched database
early: $(FLOW_DIR)/placed.odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(FLOW_DIR)/placed.odb --out build/signoff/early

# Model-check the read-tracking protocol (outside CI)
model:
	$(MAKE) -C model

# Everything that CI runs: the function checks beside the flow
test:
	$(MAKE) -j2 SIGNOFF_JOBS=6 test-parts

test-parts: signoff-function ci-place early
