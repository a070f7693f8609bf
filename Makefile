SHELL := /bin/bash
NUM_CORES ?= 8
SIGNOFF_CONFIG := signoff/falcon_sfe.toml
PYTHON ?= python3

.PHONY: all cases bench ci ci-function ci-flow ci-early signoff views clean

all: place

# TEST INPUTS
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# FLOW STAGES
include flow/flow.mk

# CHECKS
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/function

ci-flow: place
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(PLACED_ODB)

ci-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) --out build/signoff/early

ci: ci-function ci-flow ci-early

signoff: final
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/falcon_sfe

clean:
	rm -rf build/flow build/signoff
