# ECO 1 SOURCES
# The released RTL, bench and proof harnesses are copied under build/eco1 and ECO 1's patches applied there, so that
# the sources of release 1.1 stay as they are. The ECO's design files name these copies.
ECO1 := build/eco1
ECO1_SOURCES := $(ECO1)/sources.done
ECO1_PATCHES := $(wildcard eco/*.patch)

.PHONY: eco1-sources

eco1-sources: $(ECO1_SOURCES)

$(ECO1_SOURCES): $(wildcard rtl/*.sv tb/*.sv tests/formal/*) $(ECO1_PATCHES)
	rm -rf $(ECO1)/rtl $(ECO1)/tb $(ECO1)/tests
	mkdir -p $(ECO1)/tests
	cp -r rtl tb $(ECO1)/
	cp -r tests/formal $(ECO1)/tests/
	for patch in $(ECO1_PATCHES); do \
	  patch -s -p1 -d $(ECO1) < $$patch || exit 1; \
	done
	touch $@

$(ECO1)/rtl/%.sv $(ECO1)/tb/%.sv: $(ECO1_SOURCES) ;

# ECO 1 SYNTHESIS
# The patched partition, synthesized by the released script and constraints. Its netlist is the source of the cells
# that the ECO copies into the released layout, and the reference of the ECO's equivalence checks.
.PHONY: synth-sync_channel_eco1

synth-sync_channel_eco1: build/sync_channel_eco1/synth/synth.v

build/sync_channel_eco1/synth/synth.v: $(ECO1_SOURCES) designs/sync_channel_eco1.json constraints/sync_channel.sdc \
                                       constraints/sync_channel.func.sdc constraints/scan_chains.tcl tools/synth.tcl \
                                       tools/tools.mk
	mkdir -p $(@D)
	$(SYNTHESIZE) sync_channel constraints/sync_channel.func.sdc $(@D) $(call design_files,sync_channel_eco1) \
	  > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false)
	$(call layout_reference,sync_channel,$(@D)/ref_layout.v,$(call design_files,sync_channel_eco1)) \
	  > $(@D)/ref_layout.log 2>&1 || (tail -20 $(@D)/ref_layout.log; false)
