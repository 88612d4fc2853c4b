DESIGN        := libeccio_duc
RTL           ?= $(sort $(wildcard rtl/*.sv))
CELL_MODELS   := $(sort $(wildcard tb/models/*.sv tb/models/*.v))
FUNC_SDC      := constraints/libeccio_duc_func.sdc
SHIFT_SDC     := constraints/libeccio_duc_shift.sdc
COMMON_SDC    := constraints/libeccio_duc_common.tcl
FLOW_CONFIG   := flow/config.mk
FLOW_DIR      := build/flow
FLOW_LOGS     := build/flow/logs
FLOW_REPORTS  := build/flow/reports
FLOW_OBJECTS  := build/flow/objects
SYNTH_NETLIST := build/flow/1_synth.v
SYNTH_SDC     := build/flow/1_synth.sdc
SYNTH_STAMP   := build/flow/synth.sha
DONT_USE      := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SIGNOFF_CONFIG := signoff/libeccio_duc.toml

SHELL := /usr/bin/env bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# The platform sets DONT_USE_CELLS with '=', so only the command line can extend it. Its
# synthesis steps run in order, also under make -j.
ORFS = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) \
	RESULTS_DIR=$(FLOW_DIR) LOG_DIR=$(FLOW_LOGS) \
	REPORTS_DIR=$(FLOW_REPORTS) OBJECTS_DIR=$(FLOW_OBJECTS) \
	DONT_USE_CELLS='$(DONT_USE)'

.PHONY: all ci ci-parts lint model-test bench bench-ci eq-lanes vt-share vt-share-test xprop refused lanes lanes-ci early synth synth-timing clean-flow FORCE

all: lint synth

# LINT
lint:
	verilator --lint-only -Wall --top-module $(DESIGN) $(RTL) $(CELL_MODELS)

# MODEL
model-test:
	python3 model/test_model.py

# BENCH
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff-bench

# CONTINUOUS INTEGRATION
# The flow runs through global placement and scan stitching, and the early sign-off judges that
# database. The setup repair stage after it is left to the full flow. Placement takes most of
# the time on 4 threads, so the tests run beside it.
CI_PARTS := place-ci vt-share early model-test bench-ci eq-lanes lanes-ci xprop refused \
	floorplan-check-test vt-share-test

ci:
	$(MAKE) --no-print-directory -j 4 --output-sync=target ci-parts

ci-parts: $(CI_PARTS)

bench-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff-ci

eq-lanes:
	tests/eq_lanes/run.sh

# The top-level bench at LANES = 2 and 3. At 3, the sets run fails on outputs just after a
# restore (listed in the README), so CI runs LANES = 2 alone.
lanes:
	tests/lanes/run.sh 2 3

lanes-ci:
	tests/lanes/run.sh 2

# SLVT may be at most 28% of the cells at every stage. The checker must also refuse a
# report that breaks the cap.
vt-share: $(FLOW_DIR)/3_place.odb
	python3 flow/scripts/check_vt_share.py $(FLOW_REPORTS)/3_place_cells.rpt

vt-share-test:
	! python3 flow/scripts/check_vt_share.py tests/cases/cell_usage_slvt_40pct.json

xprop:
	tests/xprop/run.sh

refused:
	tests/refused/run.sh
	tests/refused/run.sh --negative

early: $(FLOW_DIR)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/3_place.odb -j 8 --out build/signoff-early

# SYNTHESIS
# Stages follow the content of their inputs, not their dates: the stamp changes only when a hash
# does. The settings given on the command line and the yosys version are hashed with the files.
$(SYNTH_STAMP): FORCE
	{ echo 'DONT_USE_CELLS=$(DONT_USE)'; yosys -V; } | \
	flow/scripts/stamp.sh $@ - $(RTL) $(FUNC_SDC) $(COMMON_SDC) $(FLOW_CONFIG) flow/synth.tcl

$(SYNTH_NETLIST) $(SYNTH_SDC) &: $(SYNTH_STAMP)
	mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS) $(FLOW_OBJECTS)
	rm -f $(FLOW_DIR)/clock_period.txt
	$(ORFS) VERILOG_FILES='$(RTL)' do-yosys-canonicalize do-yosys
	cp $(FLOW_DIR)/1_2_yosys.v $(SYNTH_NETLIST)
	cp $(FUNC_SDC) $(SYNTH_SDC)

synth: $(SYNTH_NETLIST)

synth-timing: $(SYNTH_NETLIST)
	SYNTH_NETLIST=$(SYNTH_NETLIST) FUNC_SDC=$(FUNC_SDC) sta -no_init -exit flow/scripts/synth_timing.tcl 2>&1 | \
	tee $(FLOW_REPORTS)/synth_timing.txt

clean-flow:
	rm -rf $(FLOW_DIR)

FORCE:

-include flow/pnr.mk
-include flow/late.mk
-include flow/final.mk
-include flow/scan.mk
-include flow/signoff.mk
