# Read-tracking models

.PHONY: all models faults reference

all: models reference

models:
	./run_models.sh

faults:
	./run_models.sh --faults

reference:
	python3 test_wdf_reference.py
