# Scan and MBIST tests on the final netlist

FINAL_TEST_DIR ?= build/final_test
FINAL_TEST_THREADS ?= 4

.PHONY: final-test final-test-bad final-test-rtl

# Scan order and test setup into doc/scan, lockup latches, scan shift, and MBIST of both groups with and without
# a stuck bit. FINAL_TEST_BAD=1 expects the faulted group to pass, which must fail.
final-test: NETLIST ?= $(FLOW_DIR)/final.v
final-test: CHAINS ?= $(FLOW_DIR)/scan_chains.txt
final-test:
	mkdir -p $(FINAL_TEST_DIR)
	$(PYTHON_EXE) scripts/final_test.py --netlist $(NETLIST) --chains $(CHAINS) --out $(FINAL_TEST_DIR) \
	    --threads $(FINAL_TEST_THREADS) --make "$(MAKE)" $(if $(filter 1,$(FINAL_TEST_BAD)),--bad) 2>&1 | \
	    tee $(FINAL_TEST_DIR)/final_test$(if $(filter 1,$(FINAL_TEST_BAD)),_bad).log

# A chain report without its lockup latch must fail the latch check alone, and a pass expected from the faulted
# group must fail the fault run alone
BAD_DIR = $(FINAL_TEST_DIR)/bad
bad_missed = grep -q "^final-test \[ *[0-9]* s\]: FAIL: 1 of [0-9]* checks missed on .* ($(1))$$" $(2)

final-test-bad: NETLIST ?= $(FLOW_DIR)/final.v
final-test-bad: CHAINS ?= $(FLOW_DIR)/scan_chains.txt
final-test-bad:
	mkdir -p $(BAD_DIR)
	awk -f tests/cases/final_test_no_lockup.awk $(CHAINS) > $(BAD_DIR)/scan_chains.txt || \
	    { echo "final-test-bad: FAIL: $(CHAINS) has no lockup latch to drop"; exit 1; }
	if $(PYTHON_EXE) scripts/final_test.py --netlist $(NETLIST) --chains $(BAD_DIR)/scan_chains.txt \
	    --out $(FINAL_TEST_DIR) --only lockups > $(BAD_DIR)/lockups.log 2>&1; then \
	    echo "final-test-bad: FAIL: the chain report without its lockup latch passed"; exit 1; fi
	$(call bad_missed,lockup latches,$(BAD_DIR)/lockups.log) || \
	    { echo "final-test-bad: FAIL: the chain report failed for another reason; see $(BAD_DIR)/lockups.log"; exit 1; }
	if $(PYTHON_EXE) scripts/final_test.py --netlist $(NETLIST) --chains $(CHAINS) --out $(FINAL_TEST_DIR) \
	    --threads $(FINAL_TEST_THREADS) --only mbist --bad > $(BAD_DIR)/mbist.log 2>&1; then \
	    echo "final-test-bad: FAIL: a pass expected from the faulted group was accepted"; exit 1; fi
	$(call bad_missed,MBIST fault run,$(BAD_DIR)/mbist.log) || \
	    { echo "final-test-bad: FAIL: the fault run failed for another reason; see $(BAD_DIR)/mbist.log"; exit 1; }
	@echo "final-test-bad: PASS: a chain without its lockup latch and a pass expected from the fault are refused"

# The MBIST runs alone on the RTL
final-test-rtl:
	mkdir -p $(FINAL_TEST_DIR)
	$(PYTHON_EXE) scripts/final_test.py --out $(FINAL_TEST_DIR) --threads $(FINAL_TEST_THREADS) 2>&1 | \
	    tee $(FINAL_TEST_DIR)/final_test_rtl.log
