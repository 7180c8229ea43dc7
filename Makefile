include tools/tools.mk
-include flow/flow.mk
include flow/eco.mk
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

# CONTINUOUS INTEGRATION
# The function checks of the sign-off, the partition's flow through global placement with its equivalence proof and
# floorplan checks, and the early sign-off of both levels. The top is judged early on its synthesized netlist; where
# no routed partition views exist yet, paths into the partitions are left out of that run.
.PHONY: ci ci-function ci-layout ci-early

ci: ci-function ci-layout ci-early

ci-function:
	signoff run signoff/ditchling_sync.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci.ditchling_sync
	signoff run signoff/sync_channel.toml --only lock,design --out build/signoff/ci.sync_channel

ci-layout: place-sync_channel equiv-place-sync_channel check-floorplan-sync_channel check-floorplan-cases

ci-early: place-sync_channel synth-ditchling_sync
	signoff run signoff/sync_channel.toml --early build/sync_channel/place/sync_channel.def
	signoff run signoff/ditchling_sync.toml --early build/ditchling_sync/synth/synth.v

# SIGN-OFF
# Every level from its sources to GDS, then the whole sign-off of the partition and of the top, one at a time, and
# the project's own checks.
.PHONY: signoff

signoff: gds views-sync_channel views-ditchling_sync pictures
	signoff run signoff/sync_channel.toml --out build/signoff/sync_channel
	signoff run signoff/ditchling_sync.toml --out build/signoff/ditchling_sync
	$(MAKE) checks

# HAND-OFF VIEWS
# GDS, abstract, timing models, netlist, parasitics and constraints of each level, collected in build/handoff. The
# constraints are those that the timer wrote for each mode, which need no sdc.tcl from the sign-off command.
.PHONY: handoff

handoff: gds views-sync_channel views-ditchling_sync
	for level in sync_channel ditchling_sync; do \
	  mkdir -p build/handoff/$$level && \
	  cp build/$$level/final/final.gds build/handoff/$$level/$$level.gds && \
	  cp build/$$level/final/final.v build/handoff/$$level/$$level.v && \
	  cp build/$$level/views/$$level.lef build/handoff/$$level/ && \
	  for corner in slow typ fast; do \
	    cp build/$$level/views/$${level}_$$corner.lib build/handoff/$$level/ && \
	    cp build/$$level/final/$$corner.spef build/handoff/$$level/$${level}_$$corner.spef || exit 1; \
	  done && \
	  cp build/$$level/views/$$level.func.sdc build/$$level/views/$$level.shift.sdc build/handoff/$$level/ || exit 1; \
	done
