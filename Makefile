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
include flow/checks.mk

# CHECKS
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(NUM_CORES) --out build/signoff/bench

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/function

# Placement runs its own checks and the floorplan check, and fails with them.
ci-flow: place

ci-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) -j $(NUM_CORES) --out build/signoff/early

ci: check-constants check-crossing-window ci-function ci-flow ci-early

# Both levels are judged: the closed database and its Vt recovery, which is
# the one handed off. The command's verdicts and the project's own checks all
# decide, so each runs even when another fails. The Vt mix is reported on the
# closed database and judged on the recovered one.
RECOVERY_CONFIG := signoff/falcon_sfe_recovery.toml
CLOSED_CLOCK_POWER = $(PYTHON) -c 'import json; print(json.load(open("build/signoff/falcon_sfe/report.json"))["figures"]["clock_power_mw"])'

signoff: final recovery
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --out build/signoff/falcon_sfe || status=1; \
	signoff run $(RECOVERY_CONFIG) -j $(NUM_CORES) -D closed_clock_power=$$($(CLOSED_CLOCK_POWER)) \
		--out build/signoff/falcon_sfe_recovery || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(PYTHON) scripts/hand_off.py --closed build/signoff/falcon_sfe --recovered build/signoff/falcon_sfe_recovery || status=1; \
	$(MAKE) --no-print-directory check-scan check-vt CHECK_ODB=$(RECOVERY_ODB) || status=1; \
	exit $$status

clean:
	rm -rf build/flow build/signoff
