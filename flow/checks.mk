# OWN CHECKS
# Each check reads the database that CHECK_ODB names and fails when it is
# missing. None of them builds it.
CHECK_ODB ?= $(FINAL_ODB)
CHECK_GDS ?= $(CHECK_ODB:.odb=.gds)
OWN_WORK = build/own
OPENROAD_TCL = openroad -no_init -no_splash -threads 1 -exit

.PHONY: own-checks check-constants check-scan check-four-state check-crossing-window check-vt views top-check

own-checks: check-constants check-scan check-four-state check-crossing-window check-vt

check-constants:
	$(PYTHON) scripts/prove_constants.py --rtl rtl --work $(OWN_WORK)/constants

check-scan:
	$(PYTHON) scripts/scan_shift.py --odb $(CHECK_ODB) --work $(OWN_WORK)/scan

check-four-state:
	scripts/four_state.sh rtl $(OWN_WORK)/four_state

check-crossing-window:
	scripts/crossing_window.sh rtl $(OWN_WORK)/crossing_window

check-vt:
	@mkdir -p $(OWN_WORK) $(FLOW_REPORTS)
	SFE_ODB=$(CHECK_ODB) SFE_REPORT=$(FLOW_REPORTS)/$(notdir $(patsubst %/,%,$(dir $(CHECK_ODB))))_vt_mix.txt \
		$(OPENROAD_TCL) scripts/vt_mix.tcl > $(OWN_WORK)/vt_mix.log 2>&1 \
		|| { grep -v STA-1212 $(OWN_WORK)/vt_mix.log | tail -20; exit 1; }
	@grep -v STA-1212 $(OWN_WORK)/vt_mix.log | sed -n '/^database/,$$p'

# HAND-OFF VIEWS
# The scan check runs first, so that the chain table handed over belongs to a
# netlist whose chains shift. The recovered database is the one handed off.
# The corners run at once, each in a single-threaded session of its own.
VIEWS_DIR = build/views
views top-check: CHECK_ODB = $(RECOVERY_ODB)
VIEW_CORNERS = slow fast typical
VIEW_MODES = func shift

views: check-scan
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	test -f $(CHECK_GDS) || { echo "FAIL no GDS at $(CHECK_GDS)"; exit 1; }
	SFE_VIEW_STEP=layout SFE_VIEWS=$(VIEWS_DIR) SFE_ODB=$(CHECK_ODB) \
		$(OPENROAD_TCL) flow/views.tcl > $(VIEWS_DIR)/layout.log 2>&1 \
		|| { tail -20 $(VIEWS_DIR)/layout.log; exit 1; }
	pids=""; \
	for corner in $(VIEW_CORNERS); do \
		{ SFE_VIEW_STEP=corner SFE_VIEW_CORNER=$$corner SFE_VIEWS=$(VIEWS_DIR) SFE_ODB=$(CHECK_ODB) \
			$(OPENROAD_TCL) flow/views.tcl > $(VIEWS_DIR)/$$corner.log 2>&1 \
			|| { echo "FAIL $$corner views"; tail -20 $(VIEWS_DIR)/$$corner.log; exit 1; }; } & \
		pids="$$pids $$!"; \
	done; \
	failed=0; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	exit $$failed
	for mode in $(VIEW_MODES); do \
		SFE_VIEW_STEP=sdc SFE_VIEW_MODE=$$mode SFE_VIEWS=$(VIEWS_DIR) SFE_ODB=$(CHECK_ODB) \
			$(OPENROAD_TCL) flow/views.tcl > $(VIEWS_DIR)/$$mode.log 2>&1 \
			|| { tail -20 $(VIEWS_DIR)/$$mode.log; exit 1; }; \
	done
	cp $(CHECK_GDS) $(VIEWS_DIR)/falcon_sfe.gds
	cp $(OWN_WORK)/scan/chains.txt $(VIEWS_DIR)/falcon_sfe_scan_chains.txt
	ls -l $(VIEWS_DIR)

# VIEWS AS A TOP READS THEM
# Port slacks on the abstract and timing model of each corner, against the
# flat database with the views' own parasitics. Run after views.
top-check:
	for corner in slow fast; do \
		for step in flat top; do \
			SFE_TOP_STEP=$$step SFE_TOP_CORNER=$$corner SFE_VIEWS=$(VIEWS_DIR) SFE_ODB=$(CHECK_ODB) \
				$(OPENROAD_TCL) scripts/top_check.tcl > $(VIEWS_DIR)/top_check_$${step}_$$corner.log 2>&1 \
				|| { tail -20 $(VIEWS_DIR)/top_check_$${step}_$$corner.log; exit 1; }; \
		done; \
	done
	SFE_TOP_STEP=compare SFE_VIEWS=$(VIEWS_DIR) $(OPENROAD_TCL) scripts/top_check.tcl
