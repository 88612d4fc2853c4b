PNR_DIR      ?= build/flow
SCAN_DB      ?= $(PNR_DIR)/6_final.odb
SCAN_LISTED  ?= $(PNR_DIR)/scan_chains.txt
SCAN_BUILD   ?= build/scan
SCAN_NETLIST := $(SCAN_BUILD)/libeccio_duc_scan.v

.PHONY: scan-sim scan-sim-test scan-fault-si-other-chain scan-fault-se-low scan-fault-se-floating \
	scan-fault-out-short FORCE

# NETLIST
# Written again on every run, since SCAN_DB may name another database between runs.
$(SCAN_NETLIST): FORCE
	@test -f $(SCAN_DB) || { echo "SCAN FAIL no database at $(SCAN_DB)"; exit 1; }
	mkdir -p $(SCAN_BUILD)
	NETLIST_DB=$(SCAN_DB) NETLIST_OUT=$@ openroad -no_init -exit -threads 4 \
		flow/scripts/write_netlist.tcl > $(SCAN_BUILD)/write_netlist.log 2>&1 \
		|| { tail -n 20 $(SCAN_BUILD)/write_netlist.log; rm -f $@; exit 1; }
	grep -E '^Warning|written to' $(SCAN_BUILD)/write_netlist.log

# SHIFT
# The flow's chain list is copied first, because a later run may rewrite it.
scan-sim: $(SCAN_NETLIST)
	@test -f $(SCAN_LISTED) || { echo "SCAN FAIL no chain list at $(SCAN_LISTED)"; exit 1; }
	cp $(SCAN_LISTED) $(SCAN_BUILD)/scan_chains_listed.txt
	SCAN_BUILD=$(SCAN_BUILD)/sim tests/scan/run.sh $(SCAN_NETLIST) $(SCAN_BUILD)/scan_chains_listed.txt \
		> $(SCAN_BUILD)/scan_sim.txt 2>&1; status=$$?; cat $(SCAN_BUILD)/scan_sim.txt; exit $$status

# BROKEN NETLISTS
# Each fault must make the shift test fail on the chain that carries it, and on no other:
# name, fault, chain, expected message.
define scan_fault
scan-fault-$(1): $(SCAN_NETLIST)
	mkdir -p $(SCAN_BUILD)/$(1)
	python3 tests/scan/scan_chains.py trace $(SCAN_NETLIST) $(SCAN_BUILD)/$(1) > $(SCAN_BUILD)/$(1)/intact.txt \
		|| { cat $(SCAN_BUILD)/$(1)/intact.txt; exit 1; }
	python3 tests/scan/break_netlist.py $(SCAN_NETLIST) $(SCAN_BUILD)/$(1)/chains.json \
		$(SCAN_BUILD)/$(1)/netlist.v --fault $(1) --chain $(2)
	if SCAN_BUILD=$(SCAN_BUILD)/$(1) tests/scan/run.sh $(SCAN_BUILD)/$(1)/netlist.v \
		> $(SCAN_BUILD)/$(1)/result.txt 2>&1; then \
		echo "SCAN FAIL the shift test passed a netlist with fault $(1)"; exit 1; fi
	grep -E '$(3)' $(SCAN_BUILD)/$(1)/result.txt
	test $$$$(grep -c '^SCAN FAIL chain' $(SCAN_BUILD)/$(1)/result.txt) -eq 1
endef

$(eval $(call scan_fault,si-other-chain,1,^SCAN FAIL chain 1: breaks after ))
$(eval $(call scan_fault,se-low,5,^SCAN FAIL chain 5: [1-9][0-9]* mismatches ))
$(eval $(call scan_fault,se-floating,6,^SCAN FAIL chain 6: [0-9]+ mismatches.* [1-9][0-9]* unknown ))
$(eval $(call scan_fault,out-short,3,^SCAN FAIL chain 3: [0-9]+ mismatches.* [1-9][0-9]* unknown ))

scan-sim-test: scan-fault-si-other-chain scan-fault-se-low scan-fault-se-floating scan-fault-out-short
	@echo "SCAN the shift test failed every broken netlist as expected"

FORCE:
