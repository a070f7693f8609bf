NUM_CORES ?= 8
FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/falcon_sfe/base
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/falcon_sfe/base
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/falcon_sfe/base
FLOW_RTL_DIR ?= $(CURDIR)/rtl
PLACED_ODB = $(FLOW_RESULTS)/3_place.odb
OPENROAD_PYTHON = openroad -no_init -no_splash -threads 1 -exit -python

# The platform sets DONT_USE_CELLS itself, so the list is given on the command line.
# DFFHQx4 has no scan twin and is kept out of mapping.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	RTL_DIR=$(FLOW_RTL_DIR) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)"

SYNTH_INPUTS = $(wildcard $(FLOW_RTL_DIR)/*.sv) $(wildcard constraints/*.sdc) flow/config.mk
FLOORPLAN_INPUTS = flow/floorplan.tcl flow/scan_swap.tcl flow/macro_place.tcl flow/pdn.tcl
PLACE_INPUTS = flow/detail_place.tcl flow/pins.tcl flow/scan_stitch.tcl
CHECK_INPUTS = flow/place_checks.tcl scripts/check_floorplan.py flow/config.mk

.PHONY: synth floorplan place flow-clean

synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb $(FLOW_REPORTS)/place_checks.ok $(FLOW_REPORTS)/3_place.png

# SYNTHESIS
$(FLOW_RESULTS)/1_synth.odb: $(SYNTH_INPUTS)
	$(ORFS) clean_synth
	$(ORFS) synth

# FLOORPLAN, MACROS, TAPS, GRID
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOORPLAN_INPUTS)
	$(ORFS) clean_floorplan
	$(ORFS) floorplan

# PLACEMENT
$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(PLACE_INPUTS)
	$(ORFS) clean_place
	$(ORFS) place

# PLACEMENT CHECKS
# The ORFS run target hides the script's exit status, so each mode's check
# leaves a marker only when it passes.
$(FLOW_REPORTS)/place_checks.ok: $(FLOW_RESULTS)/3_place.odb $(CHECK_INPUTS)
	rm -f $@ $(FLOW_REPORTS)/3_place_checks_*.ok
	for mode in func shift; do \
		SFE_CHECK_MODE=$$mode $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_checks.tcl \
			RUN_LOG_NAME_STEM=3_7_place_checks_$$mode > /dev/null; \
		test -f $(FLOW_REPORTS)/3_place_checks_$$mode.ok \
			|| { tail -30 $(FLOW_LOGS)/3_7_place_checks_$$mode.log; exit 1; }; \
	done
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(PLACED_ODB) \
		> $(FLOW_LOGS)/3_8_check_floorplan.log 2>&1 || { cat $(FLOW_LOGS)/3_8_check_floorplan.log; exit 1; }
	touch $@

# PICTURE
$(FLOW_REPORTS)/3_place.png: $(FLOW_RESULTS)/3_place.odb flow/layout_image.py
	$(OPENROAD_PYTHON) flow/layout_image.py $< $@ > $(FLOW_LOGS)/3_9_image.log 2>&1

flow-clean:
	rm -rf $(FLOW_WORK)
