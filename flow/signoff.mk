SIGNOFF_OUT ?= build/signoff-full
SIGNOFF_ARGS ?= -j 8

.PHONY: netlist-sim netlist-sim-test signoff signoff-run signoff-targets signoff-clocks rf-final rf-report-test slew-compare spef-compare worst-paths

# TARGETS THE COMMAND DOES NOT MEASURE
# Outline, pin sides, macros, utilization and taps from the final database, insertion delay and
# skew per domain after routing, and the SLVT share of the final cells.
$(eval $(call late_stage,final_facts,$(PNR_REPORTS)/floorplan_facts_final.json,$(PNR_SCRIPTS)/floorplan_facts.tcl,\
	$(PNR_DIR)/6_final.odb $(PNR_SDC_FILES),\
	FACTS_ODB=$(PNR_DIR)/6_final.odb FACTS_FILE=$(PNR_REPORTS)/floorplan_facts_final.json,1800))

signoff-targets: $(PNR_REPORTS)/floorplan_facts_final.json $(PNR_REPORTS)/6_final_cells.rpt
	python3 $(PNR_SCRIPTS)/check_floorplan.py $(PNR_REPORTS)/floorplan_facts_final.json \
		$(PNR_SCRIPTS)/settings.tcl
	python3 $(PNR_SCRIPTS)/check_vt_share.py $(PNR_REPORTS)/6_final_cells.rpt

# Each corner's clock report is made even when the other misses.
signoff-clocks:
	$(MAKE) --no-print-directory -k $(CLOCK_REPORTS_ROUTE)

# SIGN-OFF
# Every check of the command in both modes, after the project's own scripts. The command's
# verdict is its last line, and only SIGNOFF PASS is signed off.
signoff-run: $(PNR_DIR)/6_final.odb $(PNR_DIR)/6_final.gds $(SYNTH_NETLIST)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)

# NETLIST SIMULATION
# The testbench's clip and workload runs on the final netlist under Icarus, beside the command's
# rtl check. A copy of the netlist whose clip flag flop has D tied low must fail the clip run.
NETLIST_SIM_BUILD ?= build/netlist-sim
NETLIST_SIM_RUNS  ?= clip workload

netlist-sim: $(SCAN_NETLIST)
	NETLIST_BUILD=$(NETLIST_SIM_BUILD)/final tests/netlist/run.sh $(SCAN_NETLIST) $(NETLIST_SIM_RUNS)

netlist-sim-test: $(SCAN_NETLIST)
	mkdir -p $(NETLIST_SIM_BUILD)/broken
	python3 tests/netlist/break_clip.py $(SCAN_NETLIST) $(NETLIST_SIM_BUILD)/broken/libeccio_duc.v
	if NETLIST_BUILD=$(NETLIST_SIM_BUILD)/broken tests/netlist/run.sh \
		$(NETLIST_SIM_BUILD)/broken/libeccio_duc.v clip > $(NETLIST_SIM_BUILD)/broken/run.txt; then \
		echo "the clip run passed on a netlist whose clip flag is tied low"; exit 1; fi
	cat $(NETLIST_SIM_BUILD)/broken/run.txt
	grep -q '^NETLIST FAIL runs failed on the netlist: clip' $(NETLIST_SIM_BUILD)/broken/run.txt

# REGISTER FILE REPORT
# The final report is timed with the parasitics that the sign-off run extracted at SS, so it
# follows that run, and refuses them if they are older than the database. The router writes a
# marker file after each pass from the second on (-1 follows iteration 1), and the report takes
# the earliest.
RF_SPEF    ?= $(SIGNOFF_OUT)/parasitics/SS.spef
RF_MARKERS ?= $(PNR_REPORTS)/5_2_route_drc.rpt-1.rpt
RF_REPORT  := $(PNR_REPORTS)/6_final_rf.rpt
RF_ODB     := $(PNR_DIR)/6_final.odb

rf-final: $(RF_ODB)
	test $(RF_SPEF) -nt $(RF_ODB) || { echo "$(RF_SPEF) is missing or older than $(RF_ODB)"; exit 1; }
	mkdir -p $(PNR_LOGS) $(PNR_REPORTS) $(PNR_DIR)/xdg
	chmod 700 $(PNR_DIR)/xdg
	timeout 3600 env RF_ODB=$(RF_ODB) RF_SPEF=$(RF_SPEF) RF_MARKERS=$(RF_MARKERS) RF_REPORT=$(RF_REPORT) \
		$(PNR_OPENROAD) $(PNR_SCRIPTS)/rf_report.tcl > $(PNR_LOGS)/rf_report_final.log 2>&1 \
		|| { tail -n 30 $(PNR_LOGS)/rf_report_final.log; rm -f $(RF_REPORT); exit 1; }
	python3 $(PNR_SCRIPTS)/check_rf_report.py $(RF_REPORT)

# The report check must refuse a final report without its marker section.
rf-report-test:
	mkdir -p $(PNR_LOGS)
	if python3 $(PNR_SCRIPTS)/check_rf_report.py tests/cases/rf_report_no_markers.rpt \
		> $(PNR_LOGS)/rf_report_test.txt; then \
		echo "check_rf_report.py passed a report without router markers"; exit 1; fi
	grep '^FAIL router markers over the fence: section missing' $(PNR_LOGS)/rf_report_test.txt

# PARASITICS
# Slew is repaired on the global-route estimate and judged on extracted wires. The first
# target lists every pin over 200 ps at SS under both and gives their ratio. The second
# compares the flow's extraction with sign-off's at SS and FF, net by net.
SLEW_REPORTS := $(PNR_REPORTS)/parasitics_grt_SS.rpt $(PNR_REPORTS)/parasitics_rcx_SS.rpt
COMPARE_NETS ?=

slew-compare: $(PNR_DIR)/5_1_grt.odb $(PNR_DIR)/5_2_route.odb
	mkdir -p $(PNR_LOGS) $(PNR_DIR)/xdg
	chmod 700 $(PNR_DIR)/xdg
	timeout 3600 env CORNER=slow SLEW_THRESHOLD=200 $(PNR_OPENROAD) $(PNR_SCRIPTS)/parasitics_compare.tcl \
		> $(PNR_LOGS)/slew_compare.log 2>&1 || { tail -n 30 $(PNR_LOGS)/slew_compare.log; exit 1; }
	python3 $(PNR_SCRIPTS)/compare_slew.py $(SLEW_REPORTS) --limit 320 > $(PNR_REPORTS)/slew_compare.rpt
	cat $(PNR_REPORTS)/slew_compare.rpt

spef-compare: $(PNR_DIR)/5_2_route.odb
	rm -f $(PNR_REPORTS)/spef_compare.rpt
	for corner in SS FF; do \
		echo "flow extraction against sign-off's $$corner" >> $(PNR_REPORTS)/spef_compare.rpt; \
		python3 $(PNR_SCRIPTS)/spef_compare.py $(PNR_DIR)/5_2_route.spef $(SIGNOFF_OUT)/parasitics/$$corner.spef \
			$(foreach net,$(COMPARE_NETS),--net '$(net)') >> $(PNR_REPORTS)/spef_compare.rpt || exit 1; \
	done
	cat $(PNR_REPORTS)/spef_compare.rpt

# Worst setup paths at SS and hold paths at FF and SS on sign-off's parasitics, with their
# logic depth and the share of wire in their data delay.
worst-paths: $(PNR_DIR)/6_final.odb
	mkdir -p $(PNR_LOGS) $(PNR_REPORTS) $(PNR_DIR)/xdg
	chmod 700 $(PNR_DIR)/xdg
	for run in slow:SS:max fast:FF:min slow:SS:min; do \
		corner=$${run%%:*}; rest=$${run#*:}; tag=$${rest%%:*}; delay=$${rest#*:}; \
		report=$(PNR_REPORTS)/worst_$${tag}_$$delay.rpt; \
		timeout 1800 env CORNER=$$corner PATHS_SPEF=$(SIGNOFF_OUT)/parasitics/$$tag.spef PATHS_DELAY=$$delay \
			PATHS_REPORT=$$report $(PNR_OPENROAD) $(PNR_SCRIPTS)/worst_paths.tcl \
			> $(PNR_LOGS)/worst_$${tag}_$$delay.log 2>&1 || { tail -n 20 $(PNR_LOGS)/worst_$${tag}_$$delay.log; exit 1; }; \
		echo "$$tag $$delay (ps)"; python3 $(PNR_SCRIPTS)/path_shares.py $$report || exit 1; \
	done

# Each part runs even when an earlier one fails, and the target fails if any did.
SIGNOFF_PARTS = gds views views-check signoff-targets signoff-clocks scan-sim scan-sim-test xprop \
	netlist-sim netlist-sim-test signoff-run \
	rf-final rf-report-test

signoff:
	failed=""; \
	for part in $(SIGNOFF_PARTS); do \
		$(MAKE) --no-print-directory $$part || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff failed in:$$failed"; exit 1; fi
