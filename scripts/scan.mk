# SCAN SHIFT SIMULATION
# 3_place while the levels are placed, 6_final once they are routed
SCAN_STAGE ?= 3_place
SCAN_BUILD := build/scan
SCAN_TIMEOUT ?= 3600
SCAN_THREADS ?= 3

# Verilator is two-state and quick; Icarus shows unknown bits and takes 35 minutes at the top
SCAN_SIMULATOR ?= verilator

# FLOW STAGES
# A stage is read from the flow variant that holds it (the back end's for 5_route and 6_final) unless
# it names one, as in backend/5_1_grt.
stage_step = $(notdir $(1))
stage_variant = $(if $(findstring /,$(1)),$(patsubst %/,%,$(dir $(1))),$(if $(filter 5_route 6_final,$(1)),backend,base))
stage_database = $(FLOW_BUILD)/$(1)/results/$(FLOW_PLATFORM)/$(1)/$(call stage_variant,$(2))/$(call stage_step,$(2)).odb
stage_name = $(subst /,-,$(1))

# Without this a missing database would stop make with a message that names no stage.
$(FLOW_BUILD)/%.odb:
	@echo "$@ is missing: the flow has not built it"; exit 1

# Each level can be read from a stage of its own (the top's ECO variant against the slice's back end).
SCAN_STAGE_rld_slice ?= $(SCAN_STAGE)
SCAN_STAGE_rld_top ?= $(SCAN_STAGE)
scan_database = $(call stage_database,$(1),$(SCAN_STAGE_$(1)))
scan_netlist = $(SCAN_BUILD)/$(1)/$(call stage_name,$(SCAN_STAGE_$(1))).v
scan_run = $(SCAN_BUILD)/$(1)/$(call stage_name,$(SCAN_STAGE_$(1)))-$(SCAN_SIMULATOR)
scan_tools = scripts/scan_shift.py scripts/scan_cells.v

# NETLISTS
# Written from the database with every cell. The flow's own 6_final.v leaves out the antenna diodes.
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
		--threads $(SCAN_THREADS) --timeout $(SCAN_TIMEOUT) --out $(call scan_run,rld_slice) \
		| tee $(call scan_run,rld_slice).log

scan-top: $(call scan_netlist,rld_top) $(call scan_netlist,rld_slice) $(scan_tools)
	set -o pipefail; python3 scripts/scan_shift.py rld_top --netlist $< --netlist $(word 2,$^) \
		--simulator $(SCAN_SIMULATOR) --threads $(SCAN_THREADS) --timeout $(SCAN_TIMEOUT) \
		--out $(call scan_run,rld_top) | tee $(call scan_run,rld_top).log

# FOUR-STATE RESET CHECK
xcheck-netlist: $(call scan_netlist,rld_top) $(call scan_netlist,rld_slice)
	scripts/xcheck.sh --netlist $< --netlist $(word 2,$^) --out $(SCAN_BUILD)/xcheck-$(call stage_name,$(SCAN_STAGE_rld_top))
