FINAL_LIMIT ?= 3600

FINAL_INPUT ?= $(PNR_DIR)/5_5_slew.odb
GDS_LIMIT   ?= 3600
VIEWS_LIMIT ?= 3600
GDS_PYTHON  ?= $(or $(PYTHON_EXE),python3)

ASAP7_DIR      := $(FLOW_HOME)/platforms/asap7
FINAL_TECH_LEF := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef
FINAL_LEFS     := $(FINAL_TECH_LEF) $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(ASAP7_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(ASAP7_DIR)/lef/fakeram_256x64.lef $(ASAP7_DIR)/lef/fakeram7_128x64.lef
FINAL_LYT      := $(ASAP7_DIR)/KLayout/asap7.lyt
FINAL_OUTPUTS  := $(addprefix $(PNR_DIR)/6_final.,odb def v sdc)
FINAL_REPORTS  := $(addprefix $(PNR_REPORTS)/6_final_,summary.rpt cells.rpt)
FINAL_GDS      := $(PNR_DIR)/6_final.gds
SHIFT_SDC      ?= constraints/libeccio_duc_shift.sdc
VIEWS_DIR      ?= $(PNR_DIR)/views
VIEWS          := $(addprefix $(VIEWS_DIR)/$(DESIGN),.gds .lef _ss.lib _ff.lib _ss.spef _ff.spef .v \
	_func.sdc _shift.sdc)
VIEWS_SDC      := $(PNR_DIR)/6_model.sdc
VIEWS_CLEAN    := rm -rf $(VIEWS_DIR) $(VIEWS_DIR).part $(VIEWS_SDC)

# LVT is the flow's flavour; the clock balance after routing adds a few RVT and SLVT clock cells.
# The fakerams have no layout in the kit and stay empty cells, as in the stock flow.
GDS_LIBRARIES := $(ASAP7_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
	$(ASAP7_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(ASAP7_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
GDS_ARGS = --top $(DESIGN) --via-lef $(FINAL_TECH_LEF) --allow-empty 'fakeram.*'

.PHONY: final gds views views-check final-check-test gds-check-test views-sdc-test views-check-test \
	flavor-picture

# FINAL
$(PNR_STAMPS)/final.sha: $(FINAL_INPUT) $(PNR_SDC_FILES) FORCE
	flow/scripts/stamp.sh $@ $(PNR_SCRIPTS)/final.tcl $(PNR_SCRIPTS)/final_checks.tcl \
		$(PNR_SCRIPTS)/flavors.tcl $(FINAL_INPUT) $(PNR_SDC_FILES) \
		$(PNR_SETUP)

$(FINAL_OUTPUTS) $(FINAL_REPORTS) &: $(PNR_STAMPS)/final.sha
	mkdir -p $(PNR_LOGS) $(PNR_REPORTS) $(PNR_DIR)/xdg
	chmod 700 $(PNR_DIR)/xdg
	start=$$(date +%s); \
	timeout $(FINAL_LIMIT) env FINAL_INPUT=$(FINAL_INPUT) $(PNR_OPENROAD) $(PNR_SCRIPTS)/final.tcl > $(PNR_LOGS)/final.log 2>&1 \
		|| { tail -n 30 $(PNR_LOGS)/final.log; rm -f $(FINAL_OUTPUTS) $(FINAL_REPORTS); exit 1; }; \
	echo "final $$(( $$(date +%s) - start )) s" >> $(PNR_LOGS)/times.txt

# GDS
$(PNR_STAMPS)/gds.sha: $(PNR_DIR)/6_final.def FORCE
	flow/scripts/stamp.sh $@ $(PNR_SCRIPTS)/gds.py $(PNR_DIR)/6_final.def $(FINAL_LEFS) \
		$(GDS_LIBRARIES) $(FINAL_LYT)

$(FINAL_GDS): $(PNR_STAMPS)/gds.sha
	mkdir -p $(PNR_LOGS) $(PNR_REPORTS)
	start=$$(date +%s); \
	timeout $(GDS_LIMIT) $(GDS_PYTHON) $(PNR_SCRIPTS)/gds.py $(GDS_ARGS) --tech $(FINAL_LYT) \
		--def $(PNR_DIR)/6_final.def --lef $(FINAL_LEFS) --gds $(GDS_LIBRARIES) --out $@ \
		--report $(PNR_REPORTS)/6_final_gds.rpt > $(PNR_LOGS)/gds.log 2>&1 \
		|| { tail -n 30 $(PNR_LOGS)/gds.log; rm -f $@ $@.part; exit 1; }; \
	echo "gds $$(( $$(date +%s) - start )) s" >> $(PNR_LOGS)/times.txt

# VIEWS
# Liberty and SPEF are written one corner a session, from an SDC without port drivers, loads or
# I/O delays. The shift SDC is written as read in a session of its own.
views_check_args = --design $(DESIGN) --netlist $(1)/$(DESIGN).v --lef $(1)/$(DESIGN).lef \
	--liberty slow $(1)/$(DESIGN)_ss.lib --liberty fast $(1)/$(DESIGN)_ff.lib \
	--spef $(1)/$(DESIGN)_ss.spef $(1)/$(DESIGN)_ff.spef \
	--sdc func $(1)/$(DESIGN)_func.sdc --sdc shift $(1)/$(DESIGN)_shift.sdc --gds $(1)/$(DESIGN).gds

$(PNR_STAMPS)/views.sha: $(FINAL_OUTPUTS) $(FINAL_GDS) $(PNR_SDC_FILES) $(SHIFT_SDC) FORCE
	flow/scripts/stamp.sh $@ $(PNR_SCRIPTS)/views.tcl $(PNR_SCRIPTS)/views_sdc.py \
		$(PNR_SCRIPTS)/shift_sdc.tcl $(PNR_SCRIPTS)/check_views.py $(PNR_SCRIPTS)/check_floorplan.py \
		$(PNR_SCRIPTS)/flavors.tcl \
		$(FINAL_OUTPUTS) $(FINAL_GDS) \
		$(PNR_SDC_FILES) $(SHIFT_SDC) $(PNR_SETUP)

$(VIEWS) &: $(PNR_STAMPS)/views.sha
	mkdir -p $(PNR_LOGS) $(PNR_DIR)/xdg
	chmod 700 $(PNR_DIR)/xdg
	rm -rf $(VIEWS_DIR).part
	mkdir -p $(VIEWS_DIR).part
	python3 $(PNR_SCRIPTS)/views_sdc.py $(PNR_SDC) $(COMMON_SDC) $(VIEWS_SDC) \
		|| { $(VIEWS_CLEAN); exit 1; }
	for corner in slow fast; do \
		start=$$(date +%s); \
		timeout $(VIEWS_LIMIT) env PNR_DIR=$(PNR_DIR) VIEWS_DIR=$(VIEWS_DIR).part VIEW_CORNER=$$corner \
			VIEW_SDC=$(VIEWS_SDC) openroad -no_init -exit $(PNR_SCRIPTS)/views.tcl \
			> $(PNR_LOGS)/views_$$corner.log 2>&1 \
			|| { tail -n 30 $(PNR_LOGS)/views_$$corner.log; $(VIEWS_CLEAN); exit 1; }; \
		echo "views_$$corner $$(( $$(date +%s) - start )) s" >> $(PNR_LOGS)/times.txt; \
	done
	start=$$(date +%s); \
	timeout $(VIEWS_LIMIT) env SHIFT_SDC=$(SHIFT_SDC) SHIFT_SDC_OUT=$(VIEWS_DIR).part/$(DESIGN)_shift.sdc \
		$(PNR_OPENROAD) $(PNR_SCRIPTS)/shift_sdc.tcl > $(PNR_LOGS)/views_shift.log 2>&1 \
		|| { tail -n 30 $(PNR_LOGS)/views_shift.log; $(VIEWS_CLEAN); exit 1; }; \
	echo "views_shift $$(( $$(date +%s) - start )) s" >> $(PNR_LOGS)/times.txt
	cp $(FINAL_GDS) $(VIEWS_DIR).part/$(DESIGN).gds
	cp $(PNR_DIR)/6_final.v $(VIEWS_DIR).part/$(DESIGN).v
	cp $(PNR_DIR)/6_final.sdc $(VIEWS_DIR).part/$(DESIGN)_func.sdc
	python3 $(PNR_SCRIPTS)/check_views.py $(call views_check_args,$(VIEWS_DIR).part) \
		|| { $(VIEWS_CLEAN); exit 1; }
	rm -rf $(VIEWS_DIR)
	mv $(VIEWS_DIR).part $(VIEWS_DIR)

final: $(FINAL_OUTPUTS) $(FINAL_REPORTS)
gds: $(FINAL_GDS)
views: $(VIEWS)

# Each Liberty view must agree with the block's own timing at its corner.
views_arcs = env PNR_DIR=$(PNR_DIR) CORNER=$(1) VIEW_SDC=$(VIEWS_SDC) COMMON_SDC=$(COMMON_SDC) \
	ARC_LIBERTY=$(2) ARC_SPEF=$(VIEWS_DIR)/$(DESIGN)_$(3).spef ARC_REPORT=$(4) \
	openroad -no_init -exit $(PNR_SCRIPTS)/check_liberty_arcs.tcl

views-check: $(VIEWS)
	mkdir -p $(PNR_LOGS) $(PNR_REPORTS)
	failed=""; \
	for view in slow:ss fast:ff; do \
		corner=$${view%:*}; tag=$${view#*:}; report=$(PNR_REPORTS)/views_arcs_$$tag.rpt; \
		rm -f $$report; \
		timeout $(VIEWS_LIMIT) $(call views_arcs,$$corner,$(VIEWS_DIR)/$(DESIGN)_$$tag.lib,$$tag,$$report) \
			> $(PNR_LOGS)/views_arcs_$$tag.log 2>&1 \
			|| { failed="$$failed $$tag"; tail -n 30 $(PNR_LOGS)/views_arcs_$$tag.log; }; \
		[ ! -f $$report ] || cat $$report; \
	done; \
	if [ -n "$$failed" ]; then echo "Liberty arcs off the block in:$$failed"; exit 1; fi

# CHECKS
# The row and supply checks of the final stage must refuse the routed database, which has no
# filler cells yet, and a filler left off the supply nets.
final-check-test: $(PNR_DIR)/5_3_eco.odb
	mkdir -p $(PNR_LOGS)
	PNR_DIR=$(PNR_DIR) openroad -no_init -exit $(PNR_SCRIPTS)/final_checks_test.tcl \
		> $(PNR_LOGS)/final_checks_test.log 2>&1 || { tail -n 30 $(PNR_LOGS)/final_checks_test.log; exit 1; }
	grep -E '^check_(rows_filled|supply_pins):' $(PNR_LOGS)/final_checks_test.log

# The GDS check must refuse a layout whose vias were dropped, one streamed from a DEF in another
# folder than the one the LEF paths count from, and one streamed without the cell library. The
# moved DEF gets one more net with a via of the technology LEF, so that the case holds before
# detailed routing too, and the same DEF must pass when streamed with absolute LEF paths.
GDS_TEST := $(PNR_DIR)/gds_test

gds-check-test: $(FINAL_GDS)
	rm -rf $(GDS_TEST)
	mkdir -p $(GDS_TEST)
	$(GDS_PYTHON) $(PNR_SCRIPTS)/gds_drop_vias.py $(FINAL_GDS) $(FINAL_LYT) $(GDS_TEST)/no_vias.gds
	if $(GDS_PYTHON) $(PNR_SCRIPTS)/gds.py $(GDS_ARGS) --tech $(FINAL_LYT) --check-only \
		--def $(PNR_DIR)/6_final.def --out $(GDS_TEST)/no_vias.gds --report $(GDS_TEST)/no_vias.rpt \
		> $(GDS_TEST)/no_vias.log 2>&1; then \
		echo "gds.py passed a GDS without vias"; exit 1; fi
	grep '^FAIL via' $(GDS_TEST)/no_vias.rpt | head -n 3
	awk '/^NETS [0-9]+ ;$$/ { print "NETS " $$2 + 1 " ;"; next } \
		/^END NETS$$/ { print "    - gds_test_net + ROUTED M2 ( 20016 20034 ) VIA12 ;" } { print }' \
		$(PNR_DIR)/6_final.def > $(GDS_TEST)/6_final.def
	$(GDS_PYTHON) $(PNR_SCRIPTS)/gds.py $(GDS_ARGS) --tech $(FINAL_LYT) --def $(GDS_TEST)/6_final.def \
		--lef $(FINAL_LEFS) --gds $(GDS_LIBRARIES) --out $(GDS_TEST)/absolute.gds \
		--report $(GDS_TEST)/absolute.rpt > $(GDS_TEST)/absolute.log 2>&1
	$(GDS_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FINAL_LYT) \
		--output $(GDS_TEST)/moved.lyt --lef-files $(FINAL_LEFS) --reference-dir $(PNR_DIR)
	if $(GDS_PYTHON) $(PNR_SCRIPTS)/gds.py $(GDS_ARGS) --tech $(GDS_TEST)/moved.lyt \
		--def $(GDS_TEST)/6_final.def --gds $(GDS_LIBRARIES) --out $(GDS_TEST)/moved.gds \
		--report $(GDS_TEST)/moved.rpt > $(GDS_TEST)/moved.log 2>&1; then \
		echo "gds.py passed a GDS streamed from a DEF in another folder"; exit 1; fi
	grep '^FAIL via VIA12:' $(GDS_TEST)/moved.rpt
	if $(GDS_PYTHON) $(PNR_SCRIPTS)/gds.py $(GDS_ARGS) --tech $(FINAL_LYT) \
		--def $(PNR_DIR)/6_final.def --lef $(FINAL_LEFS) \
		--gds $(ASAP7_DIR)/gds/asap7sc7p5t_28_R_220121a.gds --out $(GDS_TEST)/no_cells.gds \
		--report $(GDS_TEST)/no_cells.rpt > $(GDS_TEST)/no_cells.log 2>&1; then \
		echo "gds.py passed a GDS without the LVT cells"; exit 1; fi
	grep '^FAIL cell .* is empty' $(GDS_TEST)/no_cells.rpt | head -n 3
	rm -f $(GDS_TEST)/*.gds $(GDS_TEST)/6_final.def

# The driver check must refuse the func SDC, which sources the drivers, and the common file.
views-sdc-test:
	! python3 $(PNR_SCRIPTS)/views_sdc.py --check $(PNR_SDC) $(COMMON_SDC)
	! python3 $(PNR_SCRIPTS)/views_sdc.py --check $(COMMON_SDC) $(COMMON_SDC)

# The view check must refuse an abstract without its VDD pin, with clk moved off the west edge
# and with an obstruction on M9, a slow model given as the fast one, a func SDC that sources
# another file, a missing shift SDC and an empty GDS. The arc check must refuse a slow model
# whose setup arc of band0_iq[0] was moved 50 ps.
VIEWS_TEST := $(PNR_DIR)/views_test

views-check-test: views-sdc-test $(VIEWS)
	rm -rf $(VIEWS_TEST)
	mkdir -p $(VIEWS_TEST)
	for view in .v _ss.spef _ff.spef _ss.lib; do \
		ln -s $(abspath $(VIEWS_DIR))/$(DESIGN)$$view $(VIEWS_TEST)/$(DESIGN)$$view; done
	ln -s $(abspath $(VIEWS_DIR))/$(DESIGN)_ss.lib $(VIEWS_TEST)/$(DESIGN)_ff.lib
	awk '/^  PIN VDD$$/,/^  END VDD$$/ {next} \
		/^  PIN clk$$/ {clk = 1} clk && /^ *RECT / {$$2 += 1; $$4 += 1; clk = 0} \
		/^  OBS$$/ {print; print "    LAYER M9 ;"; print "     RECT  0 0 1 1 ;"; next} {print}' \
		$(VIEWS_DIR)/$(DESIGN).lef > $(VIEWS_TEST)/$(DESIGN).lef
	{ echo 'source $(COMMON_SDC)'; cat $(VIEWS_DIR)/$(DESIGN)_func.sdc; } > $(VIEWS_TEST)/$(DESIGN)_func.sdc
	touch $(VIEWS_TEST)/$(DESIGN).gds
	if python3 $(PNR_SCRIPTS)/check_views.py $(call views_check_args,$(VIEWS_TEST)) \
		> $(VIEWS_TEST)/check.log; then echo "check_views.py passed broken views"; exit 1; fi
	grep 'FAIL .*no power pin VDD on M9' $(VIEWS_TEST)/check.log
	grep 'FAIL .*pin clk on M6 at .* wants the west edge' $(VIEWS_TEST)/check.log
	grep 'FAIL .*obstruction on M9' $(VIEWS_TEST)/check.log
	grep 'FAIL .*_ff.lib: nom_voltage 0.63' $(VIEWS_TEST)/check.log
	grep 'FAIL .*_func.sdc: line 1 reads another file' $(VIEWS_TEST)/check.log
	grep 'FAIL .*_shift.sdc: missing' $(VIEWS_TEST)/check.log
	grep 'FAIL .*\.gds: empty' $(VIEWS_TEST)/check.log
	awk -f tests/cases/liberty_band_setup_late.awk $(VIEWS_DIR)/$(DESIGN)_ss.lib > $(VIEWS_TEST)/$(DESIGN)_late.lib
	if timeout $(VIEWS_LIMIT) $(call views_arcs,slow,$(VIEWS_TEST)/$(DESIGN)_late.lib,ss,$(VIEWS_TEST)/arcs_late.rpt) \
		> $(VIEWS_TEST)/arcs_late.log 2>&1; then echo "check_liberty_arcs.tcl passed an edited Liberty"; exit 1; fi
	grep '^band input setup .* FAIL' $(VIEWS_TEST)/arcs_late.rpt

# PICTURE
# The final layout with the cells that are not LVT ringed (red SLVT, blue RVT).
FLAVOR_PICTURE ?= $(PNR_REPORTS)/6_final_flavors.png

flavor-picture: $(PNR_DIR)/6_final.odb
	mkdir -p $(PNR_LOGS) $(PNR_REPORTS) $(PNR_DIR)/xdg
	chmod 700 $(PNR_DIR)/xdg
	PICTURE_CELLS=$(PNR_REPORTS)/6_final_flavors.txt PICTURE_BASE=$(PNR_REPORTS)/6_final_plain.png \
		$(PNR_OPENROAD) $(PNR_SCRIPTS)/flavor_picture.tcl > $(PNR_LOGS)/flavor_picture.log 2>&1 \
		|| { tail -n 20 $(PNR_LOGS)/flavor_picture.log; exit 1; }
	python3 $(PNR_SCRIPTS)/mark_cells.py $(PNR_REPORTS)/6_final_plain.png \
		$(PNR_REPORTS)/6_final_flavors.txt $(FLAVOR_PICTURE)
