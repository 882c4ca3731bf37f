# STRICT ANTENNA CHECK
# Nets across the slice edge are judged only in the GDS, because the slice's views carry no antenna
# figures. The script writes its own copy of the kit's deck into the output folder.
ANTENNA_BUILD := build/antenna
ANTENNA_THREADS ?= 2
ANTENNA_TIMEOUT ?= 7200

antenna_gds = $(FLOW_BUILD)/$(1)/results/$(FLOW_PLATFORM)/$(1)/backend/6_final.gds

.PHONY: antenna-slice antenna-top
antenna-slice antenna-top: antenna-%:
	mkdir -p $(ANTENNA_BUILD)/rld_$*
	set -o pipefail; python3 scripts/antenna_strict.py --gds $(call antenna_gds,rld_$*) --top rld_$* \
		--threads $(ANTENNA_THREADS) --timeout $(ANTENNA_TIMEOUT) --out $(ANTENNA_BUILD)/rld_$* \
		| tee $(ANTENNA_BUILD)/rld_$*/antenna.log
