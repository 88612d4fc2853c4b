LATE_ROUTE_LIMIT ?= 18000
LATE_ECO_LIMIT   ?= 10800

# With ECO_REPAIR = 1 the slow session also buffers the output ports, repairs slew and takes
# hold to a 5 ps margin. Its buffers cost a reroute of the whole block, which had not ended
# within a working session (r08), so the default repairs only real hold misses at each corner,
# and an ECO_REPAIR change alone rebuilds nothing.
ECO_REPAIR       ?= 0
ECO_SLOW_MARGIN  := $(if $(filter 1,$(ECO_REPAIR)),5,0)

# The slow session buffers each net whose pin is over this slew in ps at SS on the routed
# parasitics and whose driver is a logic cell (eco.tcl), 20 ps inside the 320 ps limit, and
# routes the buffer's nets with the hold buffers. 0 turns it off.
ECO_SLEW_BUFFER  ?= 300

# Sign-off's parasitics of a corner, when given, replace the flow's extraction in that
# session, so that the ECO repairs what sign-off saw. Each file joins the stage's inputs.
ECO_SPEF_SLOW    ?=
ECO_SPEF_FAST    ?=

.PHONY: tree cts hold grt route eco balance slew eco-wires clock-report clock-report-test route-drc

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

$(eval $(call late_stage,tree,$(PNR_DIR)/4_1_tree.odb,$(PNR_SCRIPTS)/cts.tcl,\
	$(PNR_DIR)/3_repair.odb $(PNR_SDC_FILES),,3600))
$(eval $(call late_stage,cts,$(PNR_DIR)/4_cts.odb,$(PNR_SCRIPTS)/cts_repair.tcl,\
	$(PNR_DIR)/4_1_tree.odb $(PNR_SCRIPTS)/fence.tcl $(PNR_SDC_FILES),,7200))
$(eval $(call late_stage,hold_fast,$(PNR_DIR)/4_hold_fast.odb,$(PNR_SCRIPTS)/hold.tcl,\
	$(PNR_DIR)/4_cts.odb $(PNR_SCRIPTS)/fence.tcl $(PNR_SCRIPTS)/corner.tcl $(PNR_SDC_FILES),\
	CORNER=fast HOLD_STAGE=4_hold_fast HOLD_INPUT=4_cts PORT_BUFFERS=1,3600))
$(eval $(call late_stage,hold,$(PNR_DIR)/4_hold.odb,$(PNR_SCRIPTS)/hold.tcl,\
	$(PNR_DIR)/4_hold_fast.odb $(PNR_SCRIPTS)/fence.tcl $(PNR_SCRIPTS)/corner.tcl $(PNR_SDC_FILES),\
	CORNER=slow HOLD_STAGE=4_hold HOLD_INPUT=4_hold_fast PORT_BUFFERS=0,3600))
$(eval $(call late_stage,grt,$(PNR_DIR)/5_1_grt.odb,$(PNR_SCRIPTS)/grt.tcl,\
	$(PNR_DIR)/4_hold.odb $(PNR_SCRIPTS)/fence.tcl $(PNR_SDC_FILES),,3600))
$(eval $(call late_stage,route,$(PNR_DIR)/5_2_route.odb,$(PNR_SCRIPTS)/route.tcl,\
	$(PNR_DIR)/5_1_grt.odb $(PNR_SDC_FILES),,$(LATE_ROUTE_LIMIT)))
$(eval $(call late_stage,eco_slow,$(PNR_DIR)/5_3_eco_slow.odb,$(PNR_SCRIPTS)/eco.tcl,\
	$(PNR_DIR)/5_2_route.odb $(PNR_SCRIPTS)/fence.tcl $(PNR_SCRIPTS)/corner.tcl $(PNR_SDC_FILES) $(ECO_SPEF_SLOW),\
	CORNER=slow ECO_STAGE=5_3_eco_slow ECO_LOG=eco_slow ECO_INPUT=5_2_route ECO_PORTS=$(ECO_REPAIR) ECO_SLEW=$(ECO_REPAIR) ECO_SLEW_BUFFER=$(ECO_SLEW_BUFFER) ECO_HOLD_MARGIN=$(ECO_SLOW_MARGIN) ECO_SPEF=$(ECO_SPEF_SLOW),\
	$(LATE_ECO_LIMIT)))
$(eval $(call late_stage,eco,$(PNR_DIR)/5_3_eco.odb,$(PNR_SCRIPTS)/eco.tcl,\
	$(PNR_DIR)/5_3_eco_slow.odb $(PNR_SCRIPTS)/fence.tcl $(PNR_SCRIPTS)/corner.tcl $(PNR_SDC_FILES) $(ECO_SPEF_FAST),\
	CORNER=fast ECO_STAGE=5_3_eco ECO_LOG=eco ECO_INPUT=5_3_eco_slow ECO_PORTS=0 ECO_SLEW=0 ECO_HOLD_MARGIN=0 ECO_SPEF=$(ECO_SPEF_FAST),\
	$(LATE_ECO_LIMIT)))
# Threshold flavours of clock cells on the routed database, at SS, from the ECO stage's
# extraction (clock_balance.tcl). No wire moves.
$(eval $(call late_stage,balance,$(PNR_DIR)/5_4_balance.odb,$(PNR_SCRIPTS)/clock_balance.tcl,\
	$(PNR_DIR)/5_3_eco.odb $(PNR_SCRIPTS)/corner.tcl $(PNR_SCRIPTS)/flavors.tcl $(PNR_SDC_FILES),\
	CORNER=slow,1800))

# Drivers of pins over the slew limit at SS moved to SLVT on the balanced database, on a fresh
# extraction (slew_fix.tcl). No wire moves.
$(eval $(call late_stage,slew,$(PNR_DIR)/5_5_slew.odb,$(PNR_SCRIPTS)/slew_fix.tcl,\
	$(PNR_DIR)/5_4_balance.odb $(PNR_SCRIPTS)/corner.tcl $(PNR_SCRIPTS)/flavors.tcl $(PNR_SDC_FILES),\
	CORNER=slow,1800))

# Insertion delay and skew per domain, one corner a session.
define clock_report
$(eval $(call late_stage,$(1)_clock_$(3),$(PNR_REPORTS)/$(2)_clock_$(3).rpt,$(PNR_SCRIPTS)/clock_report.tcl,\
	$(PNR_DIR)/$(2).odb $(PNR_SCRIPTS)/corner.tcl $(PNR_SCRIPTS)/flavors.tcl $(PNR_SDC_FILES),\
	CORNER=$(3) CLOCK_DB=$(PNR_DIR)/$(2).odb CLOCK_PARASITICS=$(4) CLOCK_REPORT=$(PNR_REPORTS)/$(2)_clock_$(3).rpt,1800))
endef
$(eval $(call clock_report,cts,4_hold,slow,placement))
$(eval $(call clock_report,cts,4_hold,fast,placement))
$(eval $(call clock_report,route,5_4_balance,slow,extracted))
$(eval $(call clock_report,route,5_4_balance,fast,extracted))
CLOCK_REPORTS_CTS = $(PNR_REPORTS)/4_hold_clock_slow.rpt $(PNR_REPORTS)/4_hold_clock_fast.rpt
CLOCK_REPORTS_BALANCE = $(PNR_REPORTS)/5_4_balance_clock_slow.rpt $(PNR_REPORTS)/5_4_balance_clock_fast.rpt
CLOCK_REPORTS_ROUTE = $(CLOCK_REPORTS_BALANCE)

tree: $(PNR_DIR)/4_1_tree.odb
cts: $(PNR_DIR)/4_cts.odb
hold: $(PNR_DIR)/4_hold.odb $(CLOCK_REPORTS_CTS)
grt: $(PNR_DIR)/5_1_grt.odb
route: $(PNR_DIR)/5_2_route.odb
eco: $(PNR_DIR)/5_3_eco.odb
balance: $(PNR_DIR)/5_4_balance.odb $(CLOCK_REPORTS_BALANCE)
slew: $(PNR_DIR)/5_5_slew.odb
clock-report: $(CLOCK_REPORTS_CTS)

# Nets whose wires differ between two databases, to show what an ECO's router took up.
ECO_WIRES_BEFORE ?= $(PNR_DIR)/5_2_route.odb
ECO_WIRES_AFTER  ?= $(PNR_DIR)/5_3_eco.odb
ECO_WIRES_REPORT := $(PNR_REPORTS)/eco_wires.rpt

eco-wires: $(ECO_WIRES_BEFORE) $(ECO_WIRES_AFTER)
	mkdir -p $(PNR_LOGS) $(PNR_REPORTS)
	for side in before after; do \
		odb=$(ECO_WIRES_BEFORE); [ $$side = before ] || odb=$(ECO_WIRES_AFTER); \
		WIRES_ODB=$$odb WIRES_OUT=$(PNR_DIR)/wires_$$side.txt \
			openroad -no_init -exit $(PNR_SCRIPTS)/wire_dump.tcl > $(PNR_LOGS)/wires_$$side.log 2>&1 \
			|| { tail -n 20 $(PNR_LOGS)/wires_$$side.log; exit 1; }; \
		test -s $(PNR_DIR)/wires_$$side.txt || { echo "no wires read from $$odb"; exit 1; }; \
	done
	awk 'NR == FNR {wire[$$1] = $$0; next} \
		!($$1 in wire) {added++; print "new     " $$1; next} \
		wire[$$1] != $$0 {changed++; print "changed " $$1} \
		{seen[$$1] = 1} \
		END {for (net in wire) if (!(net in seen)) removed++; \
			printf "nets %d before, %d new, %d changed, %d removed\n", length(wire), added, changed, removed}' \
		$(PNR_DIR)/wires_before.txt $(PNR_DIR)/wires_after.txt > $(ECO_WIRES_REPORT)
	tail -n 1 $(ECO_WIRES_REPORT)

# CHECKS
# The placed database has no tree, so its unbuffered clock nets must miss the targets.
clock-report-test: $(PNR_DIR)/3_repair.odb
	mkdir -p $(PNR_LOGS) $(PNR_REPORTS) $(PNR_DIR)/xdg
	chmod 700 $(PNR_DIR)/xdg
	if CORNER=slow CLOCK_DB=$< CLOCK_PARASITICS=placement CLOCK_REPORT=$(PNR_REPORTS)/3_repair_clock.rpt \
		$(PNR_OPENROAD) $(PNR_SCRIPTS)/clock_report.tcl > $(PNR_LOGS)/clock_report_test.log 2>&1; then \
		echo "clock_report.tcl passed a database without a clock tree"; exit 1; fi
	grep -E '^clk +SS .* FAIL' $(PNR_REPORTS)/3_repair_clock.rpt

# Router markers that a fresh session finds on the routed database.
ROUTE_DRC_ODB    ?= $(PNR_DIR)/5_2_route.odb
ROUTE_DRC_REPORT := $(PNR_REPORTS)/route_fresh_drc.rpt

route-drc: $(ROUTE_DRC_ODB)
	mkdir -p $(PNR_LOGS) $(PNR_REPORTS)
	DRC_ODB=$(ROUTE_DRC_ODB) DRC_REPORT=$(ROUTE_DRC_REPORT) \
		timeout 3600 openroad -no_init -exit $(PNR_SCRIPTS)/route_drc.tcl > $(PNR_LOGS)/route_drc.log 2>&1 \
		|| { tail -n 20 $(PNR_LOGS)/route_drc.log; exit 1; }
	test -f $(ROUTE_DRC_REPORT) || { echo "no marker report"; exit 1; }
	grep 'violation type' $(ROUTE_DRC_REPORT) | sort | uniq -c | sort -rn
