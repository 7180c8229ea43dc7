include tools/tools.mk
-include flow/flow.mk
include flow/eco.mk
include scripts/checks.mk

.SECONDEXPANSION:

include flow/eco2.mk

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
# The function checks of the sign-off, ECO 1's and ECO 2's on their patched sources too, the root gate check on the RTL with its
# bad input, the bench's handshake checks on their bad inputs, the documents' links with their bad input, the body start
# measurement on ECO 2's RTL with its bad input, the partition's flow through global placement with its equivalence proof and floorplan checks, and the early sign-off of both levels. The top is judged early on its synthesized netlist; where
# no routed partition views exist yet, paths into the partitions are left out of that run.
.PHONY: ci ci-function ci-layout ci-early

ci: ci-function ci-layout ci-early

ci-function: eco1-sources eco2-sources
	signoff run signoff/ditchling_sync.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci.ditchling_sync
	signoff run signoff/sync_channel.toml --only lock,design --out build/signoff/ci.sync_channel
	signoff run signoff/sync_channel_eco1.toml --only lock,design,bench,coverage,mutants \
	  --out build/signoff/ci.sync_channel_eco1
	signoff run signoff/ditchling_sync_eco1.toml --only lock,design --out build/signoff/ci.ditchling_sync_eco1
	signoff run signoff/sync_channel_eco2.toml --only lock,design,bench,coverage,mutants \
	  --out build/signoff/ci.sync_channel_eco2
	signoff run signoff/ditchling_sync_eco2.toml --only lock,design --out build/signoff/ci.ditchling_sync_eco2
	$(MAKE) --no-print-directory check-root-gates-rtl check-root-gates-case check-handshake-cases \
	  check-links check-links-case CHECKS_DIR=build/checks_ci
	$(MAKE) --no-print-directory check-body-start check-body-start-case CHECKS_DIR=build/checks_ci \
	  BODY_START_RTL="$(call design_files,ditchling_sync_eco2)"

ci-layout: place-sync_channel equiv-place-sync_channel check-floorplan-sync_channel check-floorplan-cases

ci-early: place-sync_channel synth-ditchling_sync
	signoff run signoff/sync_channel.toml --early build/sync_channel/place/sync_channel.def
	signoff run signoff/ditchling_sync.toml --early build/ditchling_sync/synth/synth.v

# SIGN-OFF
# Every level of release 1.1 from its sources to GDS, ECO 1 on it and ECO 2 on ECO 1, then the whole sign-off of the
# six configurations, one at a time, and the project's own checks on the three builds.
.PHONY: signoff

signoff: gds views-sync_channel views-ditchling_sync pictures eco1 eco2
	signoff run signoff/sync_channel.toml --out build/signoff/sync_channel
	signoff run signoff/ditchling_sync.toml --out build/signoff/ditchling_sync
	signoff run signoff/sync_channel_eco1.toml --out build/signoff/sync_channel_eco1
	signoff run signoff/ditchling_sync_eco1.toml --out build/signoff/ditchling_sync_eco1
	signoff run signoff/sync_channel_eco2.toml --out build/signoff/sync_channel_eco2
	signoff run signoff/ditchling_sync_eco2.toml --out build/signoff/ditchling_sync_eco2
	$(MAKE) checks
	$(MAKE) checks-eco1
	$(MAKE) checks-eco2

# HAND-OFF VIEWS
# GDS, abstract, timing models, netlist, parasitics and constraints of each level of the delivered design, release
# 1.5 (ECO 2's build), collected in build/handoff. The constraints are those that the timer wrote for each mode,
# which need no sdc.tcl from the sign-off command.
.PHONY: handoff

HANDOFF_BUILDS := sync_channel:sync_channel_eco2 ditchling_sync:ditchling_sync_eco2

handoff: eco2
	for pair in $(HANDOFF_BUILDS); do \
	  level=$${pair%%:*} && build=build/$${pair#*:} && \
	  mkdir -p build/handoff/$$level && \
	  cp $$build/final/final.gds build/handoff/$$level/$$level.gds && \
	  cp $$build/final/final.v build/handoff/$$level/$$level.v && \
	  cp $$build/views/$$level.lef build/handoff/$$level/ && \
	  for corner in slow typ fast; do \
	    cp $$build/views/$${level}_$$corner.lib build/handoff/$$level/ && \
	    cp $$build/final/$$corner.spef build/handoff/$$level/$${level}_$$corner.spef || exit 1; \
	  done && \
	  cp $$build/views/$$level.func.sdc $$build/views/$$level.shift.sdc build/handoff/$$level/ || exit 1; \
	done
