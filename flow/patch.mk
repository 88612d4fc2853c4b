BASE_COMMIT  := 1d9683160801e0862ec838419e0e82f1dbf2cee3
BASE_DIR     := build/base/src
BASE_FLOW    := $(BASE_DIR)/build/flow
BASE_VERDICT := build/base/verdict.txt
BASE_LOG     := build/base/signoff.log
PATCH_LIMIT  ?= 3600

.PHONY: base patch patch-drc patch-fix-test

# RELEASE 1.0.1 LAYOUT
# The layout of release 1.1 is release 1.0.1's signed-off layout with a functional patch. The
# base is built and signed off from a checkout of its own commit inside the build folder, so
# that no file of this commit reaches it. The lock is copied beside it when present. The base
# make is called by name, not as $(MAKE), so that make -n does not start a build of hours.
$(BASE_VERDICT):
	rm -rf $(BASE_DIR)
	mkdir -p $(dir $(BASE_DIR))
	git clone -q --no-hardlinks "$$(git rev-parse --show-toplevel)" $(BASE_DIR)
	git -C $(BASE_DIR) checkout -q --detach $(BASE_COMMIT)
	[ ! -f signoff/libeccio_duc.limits.toml ] || cp signoff/libeccio_duc.limits.toml $(BASE_DIR)/signoff/
	start=$$(date +%s); \
	env -u MAKEFLAGS -u MAKELEVEL make --no-print-directory -C $(BASE_DIR) signoff > $(BASE_LOG) 2>&1; \
	status=$$?; \
	echo "exit $$status after $$(( $$(date +%s) - start )) s" >> $(BASE_LOG); \
	[ $$status -eq 0 ] || { tail -n 40 $(BASE_LOG); exit 1; }
	grep -E '^SIGNOFF PASS' $(BASE_LOG) > $@.part || { echo "no SIGNOFF PASS for the base"; exit 1; }
	echo "commit $(BASE_COMMIT)" >> $@.part
	mv $@.part $@

base: $(BASE_VERDICT)

# PATCH
# The patch finds its objects in the base by query, adds its cells on fill sites beside them
# and routes the nets that it changed (clip_patch.tcl). The base database joins the stamp by
# content, so a base rebuilt alike leaves the patch as it is.
PATCH_ODB    := $(PNR_DIR)/6_1_patch.odb
PATCH_ROUTED := $(PNR_DIR)/6_1_patch_route.odb
PATCH_REPORT := $(PNR_REPORTS)/6_1_patch.rpt
PATCH_INPUTS := $(PNR_SCRIPTS)/patch_route.tcl $(PNR_SCRIPTS)/patch_fix.tcl \
	$(PNR_SCRIPTS)/eco_session.tcl $(PNR_SCRIPTS)/flavors.tcl \
	$(BASE_FLOW)/6_final.odb $(BASE_FLOW)/scan_chains.txt $(PNR_SDC_FILES)

$(PNR_STAMPS)/patch.sha: $(BASE_VERDICT) FORCE
	flow/scripts/stamp.sh $@ $(PNR_SCRIPTS)/clip_patch.tcl $(PATCH_INPUTS) $(PNR_SETUP)

$(PATCH_ODB) $(PNR_DIR)/scan_chains.txt &: $(PNR_STAMPS)/patch.sha
	mkdir -p $(PNR_LOGS) $(PNR_REPORTS) $(PNR_DIR)/xdg
	chmod 700 $(PNR_DIR)/xdg
	start=$$(date +%s); \
	timeout $(PATCH_LIMIT) env PATCH_BASE=$(BASE_FLOW)/6_final.odb \
		PATCH_CHAINS=$(BASE_FLOW)/scan_chains.txt PATCH_CHAINS_OUT=$(PNR_DIR)/scan_chains.txt \
		PATCH_REPORT=$(PATCH_REPORT) PATCH_OUT=$(PATCH_ROUTED) \
		$(PNR_OPENROAD) $(PNR_SCRIPTS)/clip_patch.tcl > $(PNR_LOGS)/patch.log 2>&1 \
		|| { tail -n 30 $(PNR_LOGS)/patch.log; rm -f $(PATCH_ROUTED) $(PATCH_ODB); exit 1; }; \
	echo "patch $$(( $$(date +%s) - start )) s" >> $(PNR_LOGS)/times.txt
	start=$$(date +%s); \
	timeout $(PATCH_LIMIT) env PATCH_ROUTED=$(PATCH_ROUTED) PATCH_REPORT=$(PATCH_REPORT) \
		PATCH_FIX_REPORT=$(PNR_REPORTS)/6_1_patch_fix_drc.rpt PATCH_OUT=$(PATCH_ODB) \
		$(PNR_OPENROAD) $(PNR_SCRIPTS)/patch_fix.tcl > $(PNR_LOGS)/patch_fix.log 2>&1 \
		|| { tail -n 30 $(PNR_LOGS)/patch_fix.log; rm -f $(PATCH_ODB); exit 1; }; \
	echo "patch_fix $$(( $$(date +%s) - start )) s" >> $(PNR_LOGS)/times.txt
	grep -E '^(Patch|Route|Fix):' $(PNR_LOGS)/patch.log $(PNR_LOGS)/patch_fix.log

patch: $(PATCH_ODB)

# The router's own check in the patch session's setup, on the unchanged base, must find no
# marker.
PATCH_DRC_REPORT := $(PNR_REPORTS)/patch_base_drc.rpt

patch-drc: $(BASE_VERDICT)
	mkdir -p $(PNR_LOGS) $(PNR_REPORTS)
	rm -f $(PATCH_DRC_REPORT)
	DRC_ODB=$(BASE_FLOW)/6_final.odb DRC_REPORT=$(PATCH_DRC_REPORT) \
		timeout 3600 openroad -no_init -exit $(PNR_SCRIPTS)/eco_drc.tcl > $(PNR_LOGS)/patch_drc.log 2>&1 \
		|| { tail -n 20 $(PNR_LOGS)/patch_drc.log; exit 1; }
	test -f $(PATCH_DRC_REPORT) || { echo "no marker report"; exit 1; }
	markers=$$(grep -c 'violation type' $(PATCH_DRC_REPORT) || true); \
	echo "router markers on the base in the patch session: $$markers"; [ "$$markers" -eq 0 ]

# The second router pass must fail when it changes more nets outside the patch than allowed.
# With no allowance it runs on a copy of the patch list and writes no database.
PATCH_FIX_TEST := $(PNR_DIR)/patch_fix_test

patch-fix-test: $(PATCH_ODB)
	rm -rf $(PATCH_FIX_TEST)
	mkdir -p $(PATCH_FIX_TEST)
	grep -v '^fix_' $(PATCH_REPORT) > $(PATCH_FIX_TEST)/patch.rpt
	if timeout $(PATCH_LIMIT) env PATCH_FIX_ALLOWANCE=0 PATCH_ROUTED=$(PATCH_ROUTED) \
		PATCH_REPORT=$(PATCH_FIX_TEST)/patch.rpt PATCH_FIX_REPORT=$(PATCH_FIX_TEST)/drc.rpt \
		PATCH_OUT=$(PATCH_FIX_TEST)/patch.odb \
		$(PNR_OPENROAD) $(PNR_SCRIPTS)/patch_fix.tcl > $(PATCH_FIX_TEST)/patch_fix.log 2>&1; then \
		echo "the second router pass passed with no allowance"; exit 1; fi
	grep -E '^Fix:' $(PATCH_FIX_TEST)/patch_fix.log
	grep -q 'other nets changed (allowed 0)' $(PATCH_FIX_TEST)/patch_fix.log
	test ! -f $(PATCH_FIX_TEST)/patch.odb
