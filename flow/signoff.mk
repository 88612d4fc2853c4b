SIGNOFF_OUT ?= build/signoff-full
SIGNOFF_ARGS ?= -j 8

.PHONY: signoff signoff-run signoff-targets

# TARGETS THE COMMAND DOES NOT MEASURE
# Outline, pin sides, macros, utilization and taps from the final database, insertion delay and
# skew per domain after routing, the SLVT share of the final cells, and the register file report.
$(eval $(call late_stage,final_facts,$(PNR_REPORTS)/floorplan_facts_final.json,$(PNR_SCRIPTS)/floorplan_facts.tcl,\
	$(PNR_DIR)/6_final.odb $(PNR_SDC_FILES),\
	FACTS_ODB=$(PNR_DIR)/6_final.odb FACTS_FILE=$(PNR_REPORTS)/floorplan_facts_final.json,1800))

signoff-targets: $(PNR_REPORTS)/floorplan_facts_final.json $(CLOCK_REPORTS_ROUTE) \
		$(PNR_REPORTS)/rf_report.rpt $(PNR_REPORTS)/6_final_cells.rpt
	python3 $(PNR_SCRIPTS)/check_floorplan.py $(PNR_REPORTS)/floorplan_facts_final.json \
		$(PNR_SCRIPTS)/settings.tcl
	python3 $(PNR_SCRIPTS)/check_vt_share.py $(PNR_REPORTS)/6_final_cells.rpt
	cat $(CLOCK_REPORTS_ROUTE)

# SIGN-OFF
# Every check of the command in both modes, after the project's own scripts. The command's
# verdict is its last line, and only SIGNOFF PASS is signed off.
signoff-run: $(PNR_DIR)/6_final.odb $(PNR_DIR)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)

# Each part runs even when an earlier one fails, and the target fails if any did.
SIGNOFF_PARTS = gds views signoff-targets scan-sim scan-sim-test xprop signoff-run

signoff:
	failed=""; \
	for part in $(SIGNOFF_PARTS); do \
		$(MAKE) --no-print-directory $$part || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff failed in:$$failed"; exit 1; fi
