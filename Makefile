include tools/tools.mk
-include flow/flow.mk
include scripts/checks.mk

.SECONDEXPANSION:

# SOURCES
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

# SYNTHESIS
.PHONY: synth synth-sync_channel synth-ditchling_sync

synth: synth-sync_channel synth-ditchling_sync

synth-sync_channel: build/sync_channel/synth/synth.v

synth-ditchling_sync: build/ditchling_sync/synth/synth.v

build/%/synth/synth.v: $$(call design_files,$$*) designs/%.json constraints/%.sdc constraints/%.func.sdc \
                       constraints/scan_chains.tcl tools/synth.tcl tools/tools.mk
	mkdir -p $(@D)
	$(SYNTHESIZE) $* constraints/$*.func.sdc $(@D) $(call design_files,$*) > $(@D)/synth.log 2>&1 \
	  || (tail -20 $(@D)/synth.log; false)
	$(call layout_reference,$*,$(@D)/ref_layout.v,$(call design_files,$*)) > $(@D)/ref_layout.log 2>&1 \
	  || (tail -20 $(@D)/ref_layout.log; false)
