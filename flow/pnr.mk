FLOW_DIR      ?= build/flow
SYNTH_NETLIST ?= $(FLOW_DIR)/1_synth.v
FUNC_SDC      ?= constraints/libeccio_duc_func.sdc
COMMON_SDC    ?= constraints/libeccio_duc_common.tcl

PNR_DIR       ?= $(FLOW_DIR)
PNR_NETLIST   ?= $(SYNTH_NETLIST)
PNR_SDC       ?= $(FUNC_SDC)
PNR_SDC_FILES ?= $(FUNC_SDC) $(COMMON_SDC)
PNR_SCRIPTS   := flow/scripts
PNR_SETUP     := $(PNR_SCRIPTS)/setup.tcl $(PNR_SCRIPTS)/settings.tcl
PNR_STAMPS    := $(PNR_DIR)/stamps
PNR_LOGS      := $(PNR_DIR)/logs
PNR_REPORTS   := $(PNR_DIR)/reports

# The layout pictures need Qt, which runs here without a display.
PNR_OPENROAD = PNR_DIR=$(PNR_DIR) SYNTH_NETLIST=$(PNR_NETLIST) FUNC_SDC=$(PNR_SDC) \
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(PNR_DIR))/xdg \
	openroad -no_init -exit

.PHONY: floorplan macros pins region pdn scan place repair place-ci rf-report \
	floorplan-check floorplan-check-test FORCE

# STAGES
# Each stage reads the previous database and is redone when the content of
# its inputs changes: name, output, script, inputs.
define pnr_stage
$(PNR_STAMPS)/$(1).sha: $(4) FORCE
	flow/scripts/stamp.sh $$@ $(3) $(4) $(PNR_SETUP)

$(2): $(PNR_STAMPS)/$(1).sha
	mkdir -p $(PNR_LOGS) $(PNR_REPORTS) $(PNR_DIR)/xdg
	chmod 700 $(PNR_DIR)/xdg
	start=$$$$(date +%s); \
	$(PNR_OPENROAD) $(3) > $(PNR_LOGS)/$(1).log 2>&1 || { tail -n 30 $(PNR_LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(PNR_LOGS)/times.txt
endef

$(eval $(call pnr_stage,floorplan,$(PNR_DIR)/2_1_floorplan.odb,$(PNR_SCRIPTS)/floorplan.tcl,\
	$(PNR_NETLIST)))
$(eval $(call pnr_stage,macros,$(PNR_DIR)/2_2_macros.odb,$(PNR_SCRIPTS)/macros.tcl,\
	$(PNR_DIR)/2_1_floorplan.odb $(PNR_SCRIPTS)/eq_cells.tcl))
$(eval $(call pnr_stage,pins,$(PNR_DIR)/2_3_pins.odb,$(PNR_SCRIPTS)/pins.tcl,\
	$(PNR_DIR)/2_2_macros.odb))
$(eval $(call pnr_stage,region,$(PNR_DIR)/2_4_region.odb,$(PNR_SCRIPTS)/region.tcl,\
	$(PNR_DIR)/2_3_pins.odb $(PNR_SCRIPTS)/eq_cells.tcl))
$(eval $(call pnr_stage,pdn,$(PNR_DIR)/2_5_pdn.odb,$(PNR_SCRIPTS)/pdn.tcl,\
	$(PNR_DIR)/2_4_region.odb))
$(eval $(call pnr_stage,scan,$(PNR_DIR)/2_6_scan.odb,$(PNR_SCRIPTS)/scan.tcl,\
	$(PNR_DIR)/2_5_pdn.odb))
$(eval $(call pnr_stage,place,$(PNR_DIR)/3_place.odb,$(PNR_SCRIPTS)/place.tcl,\
	$(PNR_DIR)/2_6_scan.odb $(PNR_SCRIPTS)/stitch.tcl $(PNR_SDC_FILES)))
$(eval $(call pnr_stage,repair,$(PNR_DIR)/3_repair.odb,$(PNR_SCRIPTS)/repair.tcl,\
	$(PNR_DIR)/3_place.odb $(PNR_SDC_FILES)))
$(eval $(call pnr_stage,rf_report,$(PNR_REPORTS)/rf_report.rpt,$(PNR_SCRIPTS)/rf_report.tcl,\
	$(PNR_DIR)/3_place.odb $(PNR_SDC_FILES)))
$(eval $(call pnr_stage,place_ci,$(PNR_REPORTS)/place_ci.rpt,$(PNR_SCRIPTS)/place_ci.tcl,\
	$(PNR_DIR)/3_place.odb $(PNR_SDC_FILES)))
$(eval $(call pnr_stage,facts,$(PNR_REPORTS)/floorplan_facts.json,$(PNR_SCRIPTS)/floorplan_facts.tcl,\
	$(PNR_DIR)/3_place.odb $(PNR_SDC_FILES)))

floorplan: $(PNR_DIR)/2_1_floorplan.odb
macros: $(PNR_DIR)/2_2_macros.odb
pins: $(PNR_DIR)/2_3_pins.odb
region: $(PNR_DIR)/2_4_region.odb
pdn: $(PNR_DIR)/2_5_pdn.odb
scan: $(PNR_DIR)/2_6_scan.odb
place: $(PNR_DIR)/3_place.odb $(PNR_DIR)/3_repair.odb $(PNR_REPORTS)/rf_report.rpt
repair: $(PNR_DIR)/3_repair.odb
rf-report: $(PNR_REPORTS)/rf_report.rpt

# CHECKS
floorplan-check: $(PNR_REPORTS)/floorplan_facts.json
	python3 $(PNR_SCRIPTS)/check_floorplan.py $< $(PNR_SCRIPTS)/settings.tcl

place-ci: $(PNR_REPORTS)/place_ci.rpt floorplan-check

# The checker must pass the kept layout facts and refuse the case with a
# capture macro turned, and a copy of them whose synthesis fills 55% of the core.
floorplan-check-test:
	python3 $(PNR_SCRIPTS)/check_floorplan.py tests/cases/floorplan_facts_placed.json \
		$(PNR_SCRIPTS)/settings.tcl
	mkdir -p $(PNR_LOGS)
	if python3 $(PNR_SCRIPTS)/check_floorplan.py tests/cases/floorplan_facts_macro_turned.json \
		$(PNR_SCRIPTS)/settings.tcl > $(PNR_LOGS)/macro_turned.txt; then \
		echo "check_floorplan.py passed a turned macro"; exit 1; fi
	grep 'FAIL macro u_fb1' $(PNR_LOGS)/macro_turned.txt
	python3 -c 'import json, sys; facts = json.load(open(sys.argv[1])); core = facts["core"]; \
		area = (core[2] - core[0]) * (core[3] - core[1]); \
		facts["synth_cell_area"] = 0.55 * area - facts["synth_macro_area"]; \
		json.dump(facts, open(sys.argv[2], "w"))' \
		tests/cases/floorplan_facts_placed.json $(PNR_LOGS)/floorplan_facts_overfull.json
	if python3 $(PNR_SCRIPTS)/check_floorplan.py $(PNR_LOGS)/floorplan_facts_overfull.json \
		$(PNR_SCRIPTS)/settings.tcl > $(PNR_LOGS)/overfull.txt; then \
		echo "check_floorplan.py passed a synthesis that overfills the outline"; exit 1; fi
	grep 'FAIL core filled at most 50% after synthesis (55.0%)' $(PNR_LOGS)/overfull.txt

FORCE:
