# SCAN SHIFT SIMULATION
# 3_place while the levels are placed, 6_final once they are routed
SCAN_STAGE ?= 3_place
SCAN_BUILD := build/scan
SCAN_TIMEOUT ?= 3600
SCAN_THREADS ?= 3

# Verilator is two-state and quick; Icarus shows unknown bits and takes 35 minutes at the top
SCAN_SIMULATOR ?= verilator

scan_database = build/flow/$(1)/results/ihp-sg13g2/$(1)/base/$(SCAN_STAGE).odb
scan_netlist = $(SCAN_BUILD)/$(1)/$(SCAN_STAGE).v
scan_tools = scripts/scan_shift.py scripts/scan_cells.v

# NETLISTS
$(call scan_netlist,rld_slice): $(call scan_database,rld_slice) scripts/scan_netlist.tcl
	mkdir -p $(@D)
	SCAN_DB=$< SCAN_NETLIST=$@ openroad -no_splash -exit -threads 1 scripts/scan_netlist.tcl >$@.log 2>&1 \
		|| { cat $@.log; rm -f $@; exit 1; }

$(call scan_netlist,rld_top): $(call scan_database,rld_top) scripts/scan_netlist.tcl
	mkdir -p $(@D)
	SCAN_DB=$< SCAN_NETLIST=$@ openroad -no_splash -exit -threads 1 scripts/scan_netlist.tcl >$@.log 2>&1 \
		|| { cat $@.log; rm -f $@; exit 1; }

# SHIFT
# The top runs with the slice netlist of the same stage in its four instances.
.PHONY: scan-slice scan-top xcheck-netlist
scan-slice: $(call scan_netlist,rld_slice) $(scan_tools)
	set -o pipefail; python3 scripts/scan_shift.py rld_slice --netlist $< --simulator $(SCAN_SIMULATOR) \
		--threads $(SCAN_THREADS) --timeout $(SCAN_TIMEOUT) --out $(SCAN_BUILD)/rld_slice/$(SCAN_STAGE)-$(SCAN_SIMULATOR) \
		| tee $(SCAN_BUILD)/rld_slice/$(SCAN_STAGE)-$(SCAN_SIMULATOR).log

scan-top: $(call scan_netlist,rld_top) $(call scan_netlist,rld_slice) $(scan_tools)
	set -o pipefail; python3 scripts/scan_shift.py rld_top --netlist $< --netlist $(word 2,$^) \
		--simulator $(SCAN_SIMULATOR) --threads $(SCAN_THREADS) --timeout $(SCAN_TIMEOUT) \
		--out $(SCAN_BUILD)/rld_top/$(SCAN_STAGE)-$(SCAN_SIMULATOR) \
		| tee $(SCAN_BUILD)/rld_top/$(SCAN_STAGE)-$(SCAN_SIMULATOR).log

# FOUR-STATE RESET CHECK
xcheck-netlist: $(call scan_netlist,rld_top) $(call scan_netlist,rld_slice)
	scripts/xcheck.sh --netlist $< --netlist $(word 2,$^) --out $(SCAN_BUILD)/xcheck-$(SCAN_STAGE)
