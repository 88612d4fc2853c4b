LATE_ROUTE_LIMIT ?= 2700

.PHONY: cts grt route clock-report clock-report-test

# STAGES
# As in the placement stages: name, output, script, inputs, and a time limit in seconds. A stage
# that fails or runs out of time leaves no output behind.
define late_stage
$(PNR_STAMPS)/$(1).sha: $(4) FORCE
	flow/scripts/stamp.sh $$@ $(3) $(4) $(PNR_SETUP)

$(2): $(PNR_STAMPS)/$(1).sha
	mkdir -p $(PNR_LOGS) $(PNR_REPORTS) $(PNR_DIR)/xdg
	chmod 700 $(PNR_DIR)/xdg
	start=$$$$(date +%s); \
	$(5) timeout $(6) env $(PNR_OPENROAD) $(3) > $(PNR_LOGS)/$(1).log 2>&1 \
		|| { tail -n 30 $(PNR_LOGS)/$(1).log; rm -f $(2); exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(PNR_LOGS)/times.txt
endef

$(eval $(call late_stage,cts,$(PNR_DIR)/4_cts.odb,$(PNR_SCRIPTS)/cts.tcl,\
	$(PNR_DIR)/3_repair.odb $(PNR_SDC_FILES),,7200))
$(eval $(call late_stage,grt,$(PNR_DIR)/5_1_grt.odb,$(PNR_SCRIPTS)/grt.tcl,\
	$(PNR_DIR)/4_cts.odb $(PNR_SDC_FILES),,3600))
$(eval $(call late_stage,route,$(PNR_DIR)/5_2_route.odb,$(PNR_SCRIPTS)/route.tcl,\
	$(PNR_DIR)/5_1_grt.odb $(PNR_SDC_FILES),,$(LATE_ROUTE_LIMIT)))

# Insertion delay and skew per domain at SS and FF.
$(eval $(call late_stage,cts_clock,$(PNR_REPORTS)/4_cts_clock.rpt,$(PNR_SCRIPTS)/clock_report.tcl,\
	$(PNR_DIR)/4_cts.odb $(PNR_SDC_FILES),\
	CLOCK_DB=$(PNR_DIR)/4_cts.odb CLOCK_PARASITICS=placement CLOCK_REPORT=$(PNR_REPORTS)/4_cts_clock.rpt,1800))
$(eval $(call late_stage,route_clock,$(PNR_REPORTS)/5_2_route_clock.rpt,$(PNR_SCRIPTS)/clock_report.tcl,\
	$(PNR_DIR)/5_2_route.odb $(PNR_SDC_FILES),\
	CLOCK_DB=$(PNR_DIR)/5_2_route.odb CLOCK_PARASITICS=extracted CLOCK_REPORT=$(PNR_REPORTS)/5_2_route_clock.rpt,1800))

cts: $(PNR_DIR)/4_cts.odb $(PNR_REPORTS)/4_cts_clock.rpt
grt: $(PNR_DIR)/5_1_grt.odb
route: $(PNR_DIR)/5_2_route.odb $(PNR_REPORTS)/5_2_route_clock.rpt
clock-report: $(PNR_REPORTS)/4_cts_clock.rpt

# CHECKS
# The placed database has no tree, so its unbuffered clock nets must miss the targets.
clock-report-test: $(PNR_DIR)/3_repair.odb
	mkdir -p $(PNR_LOGS) $(PNR_REPORTS) $(PNR_DIR)/xdg
	chmod 700 $(PNR_DIR)/xdg
	if CLOCK_DB=$< CLOCK_PARASITICS=placement CLOCK_REPORT=$(PNR_REPORTS)/3_repair_clock.rpt \
		$(PNR_OPENROAD) $(PNR_SCRIPTS)/clock_report.tcl > $(PNR_LOGS)/clock_report_test.log 2>&1; then \
		echo "clock_report.tcl passed a database without a clock tree"; exit 1; fi
	grep -E '^clk +SS .* FAIL' $(PNR_REPORTS)/3_repair_clock.rpt
