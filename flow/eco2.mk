# ECO 2 SOURCES
# ECO 1's sources with ECO 2's patches applied, under build/eco2. The ECO's design files name these copies.
ECO2 := build/eco2
ECO2_SOURCES := $(ECO2)/sources.done
ECO2_PATCHES := $(wildcard eco/eco2/*.patch)

.PHONY: eco2-sources

eco2-sources: $(ECO2_SOURCES)

$(ECO2_SOURCES): $(ECO1_SOURCES) $(ECO2_PATCHES)
	rm -rf $(ECO2)/rtl $(ECO2)/tb $(ECO2)/tests
	mkdir -p $(ECO2)
	cp -r $(ECO1)/rtl $(ECO1)/tb $(ECO1)/tests $(ECO2)/
	for patch in $(ECO2_PATCHES); do \
	  patch -s -p1 -d $(ECO2) < $$patch || exit 1; \
	done
	touch $@

$(ECO2)/rtl/%.sv $(ECO2)/tb/%.sv: $(ECO2_SOURCES) ;

# ECO 2 SYNTHESIS
# Both patched levels, synthesized by the released script. Their netlists are the source of the cells that the ECO
# puts into the released layouts, and the reference of the ECO's equivalence checks.
ECO2_PARTITION := build/sync_channel_eco2
ECO2_TOP := build/ditchling_sync_eco2

.PHONY: synth-sync_channel_eco2 synth-ditchling_sync_eco2

synth-sync_channel_eco2: $(ECO2_PARTITION)/synth/synth.v

synth-ditchling_sync_eco2: $(ECO2_TOP)/synth/synth.v

$(ECO2_PARTITION)/synth/synth.v: $(ECO2_SOURCES) designs/sync_channel_eco2.json constraints/sync_channel.sdc \
                                 constraints/sync_channel_eco2.func.sdc constraints/scan_chains.tcl tools/synth.tcl \
                                 tools/tools.mk
	mkdir -p $(@D)
	$(SYNTHESIZE) sync_channel constraints/sync_channel_eco2.func.sdc $(@D) $(call design_files,sync_channel_eco2) \
	  > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false)
	$(call layout_reference,sync_channel,$(@D)/ref_layout.v,$(call design_files,sync_channel_eco2)) \
	  > $(@D)/ref_layout.log 2>&1 || (tail -20 $(@D)/ref_layout.log; false)

$(ECO2_TOP)/synth/synth.v: $(ECO2_SOURCES) designs/ditchling_sync_eco2.json constraints/ditchling_sync.sdc \
                           constraints/ditchling_sync.func.sdc constraints/scan_chains.tcl tools/synth.tcl tools/tools.mk
	mkdir -p $(@D)
	$(SYNTHESIZE) ditchling_sync constraints/ditchling_sync.func.sdc $(@D) $(call design_files,ditchling_sync_eco2) \
	  > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false)
	$(call layout_reference,ditchling_sync,$(@D)/ref_layout.v,$(call design_files,ditchling_sync_eco2)) \
	  > $(@D)/ref_layout.log 2>&1 || (tail -20 $(@D)/ref_layout.log; false)

# ECO 2 PATCHES
# Each level's patch logic, synthesized alone by the released script, becomes the ECO's cells through its binding
# to the released layout.
eco2_patch_sources_sync_channel := eco/eco2/channel_patch.sv
eco2_patch_sources_ditchling_sync := rtl/ditchling_pkg.sv rtl/sync_bit.sv eco/eco2/top_patch.sv
eco2_patch_top_sync_channel := channel_patch
eco2_patch_top_ditchling_sync := top_patch
eco2_patch_sdc_sync_channel := eco/eco2/channel_patch.sdc
eco2_patch_sdc_ditchling_sync := eco/eco2/top_patch.sdc
eco2_binding_sync_channel := eco/eco2/channel_binding.txt
eco2_binding_ditchling_sync := eco/eco2/top_binding.txt
eco2_removals_sync_channel := --remove 'u_peak.wait_for_zero$$*'
eco2_removals_ditchling_sync :=

# The ECO starts from the delivered layouts, those of ECO 1.
eco2_start_sync_channel := $(ECO1_PARTITION)
eco2_start_ditchling_sync := $(ECO1_TOP)

build/%_eco2/patch/synth.v: $$(eco2_patch_sources_$$*) $$(eco2_patch_sdc_$$*) tools/synth.tcl tools/tools.mk
	mkdir -p $(@D)
	$(SYNTHESIZE) $(eco2_patch_top_$*) $(eco2_patch_sdc_$*) $(@D) $(eco2_patch_sources_$*) > $(@D)/synth.log 2>&1 \
	  || (tail -20 $(@D)/synth.log; false)

build/%_eco2/eco/eco_cells.tcl: build/%_eco2/patch/synth.v build/%_eco2/synth/synth.v $$(eco2_binding_$$*) \
                                $$(eco2_start_$$*)/final/final.v flow/eco_patch.py
	mkdir -p $(@D)
	python3 flow/eco_patch.py --patch build/$*_eco2/patch/synth.v --binding $(eco2_binding_$*) \
	  --layout $(eco2_start_$*)/final/final.v --patched build/$*_eco2/synth/synth.v --prefix eco2_ \
	  $(eco2_removals_$*) --output $@

# PARTITION ECO
eco2_env = DESIGN=sync_channel BUILD_DIR=$(ECO2_PARTITION) SDC=constraints/sync_channel_eco2.func.sdc \
           SHIFT_SDC=constraints/sync_channel_eco2.shift.sdc ECO_NAME=eco2
ECO2_PARTITION_VIEWS := $(ECO2_PARTITION)/views/sync_channel.lef \
                        $(foreach corner,slow typ fast,$(ECO2_PARTITION)/views/sync_channel_$(corner).lib)

.PHONY: eco2-partition eco2-partition-final eco2-partition-views

eco2-partition: $(ECO2_PARTITION)/route/sync_channel.odb

eco2-partition-final: $(ECO2_PARTITION)/final/final.gds

eco2-partition-views: $(ECO2_PARTITION_VIEWS) $(ECO2_PARTITION)/views/sync_channel.func.sdc \
                      $(ECO2_PARTITION)/views/sync_channel.shift.sdc

$(ECO2_PARTITION)/route/sync_channel.odb: $(ECO1_PARTITION)/final/final.odb $(ECO1_PARTITION)/eco/scan_chains.txt \
                                          $(ECO2_PARTITION)/eco/eco_cells.tcl constraints/sync_channel_eco2.func.sdc \
                                          flow/eco.tcl $(LAYOUT_COMMON)
	mkdir -p $(@D)
	$(eco2_env) RELEASED_DB=$(ECO1_PARTITION)/final/final.odb RELEASED_CHAINS=$(ECO1_PARTITION)/eco/scan_chains.txt \
	  ECO_CELLS=$(ECO2_PARTITION)/eco/eco_cells.tcl $(call run_layout,flow/eco.tcl,$(ECO2_PARTITION)/eco/eco.log)

$(ECO1_PARTITION)/eco/scan_chains.txt: $(ECO1_PARTITION)/route/sync_channel.odb ;

# The patch reads ECO 1's netlists, written with their final databases, and the top's ECO its released chains,
# written with the top's placement; named here so that a parallel make waits for them.
$(ECO1_PARTITION)/final/final.v: $(ECO1_PARTITION)/final/final.odb ;
$(ECO1_TOP)/final/final.v: $(ECO1_TOP)/final/final.odb ;
build/ditchling_sync/place/scan_chains.txt: build/ditchling_sync/place/ditchling_sync.odb ;

$(ECO2_PARTITION)/final/final.odb: $(ECO2_PARTITION)/route/sync_channel.odb flow/final.tcl \
                                   constraints/sync_channel_eco2.shift.sdc $(LAYOUT_COMMON)
	mkdir -p $(@D)
	$(eco2_env) $(call run_layout,flow/final.tcl,$(@D)/final.log)

$(ECO2_PARTITION)/final/final.gds: $(ECO2_PARTITION)/final/final.odb flow/merge_gds.py
	$(call merge_gds,sync_channel) --def $(ECO2_PARTITION)/final/final.def --output $@ > $(@D)/gds.log 2>&1 \
	  || (tail -20 $(@D)/gds.log; false)

$(ECO2_PARTITION)/views/sync_channel_%.lib: $(ECO2_PARTITION)/final/final.odb flow/views.tcl $(LAYOUT_COMMON)
	mkdir -p $(@D)
	$(eco2_env) CORNER=$* $(call run_layout,flow/views.tcl,$(@D)/views_$*.log)

$(ECO2_PARTITION)/views/sync_channel.lef $(ECO2_PARTITION)/views/sync_channel_slow.clocks.rpt: \
  $(ECO2_PARTITION)/views/sync_channel_slow.lib

$(ECO2_PARTITION)/views/sync_channel.%.sdc: $(ECO2_PARTITION)/final/final.odb constraints/sync_channel.sdc \
                                            constraints/sync_channel_eco2.%.sdc constraints/scan_chains.tcl \
                                            flow/handoff_sdc.tcl $(LAYOUT_COMMON)
	mkdir -p $(@D)
	$(eco2_env) CONSTRAINTS=constraints/sync_channel_eco2.$*.sdc OUTPUT=$@ \
	  $(call run_layout,flow/handoff_sdc.tcl,$(@D)/sdc_$*.log)

$(ECO2_PARTITION)/final/sync_channel.png: $(ECO2_PARTITION)/final/final.odb flow/picture.tcl
	DEF=$(ECO2_PARTITION)/final/final.def IMAGE=$@ $(PICTURE) flow/picture.tcl > $(@D)/picture.log 2>&1

# TOP ECO
# The delivered top's database over ECO 2's partition views, whose abstract must equal the released one.
eco2_top_env = DESIGN=ditchling_sync BUILD_DIR=$(ECO2_TOP) SDC=constraints/ditchling_sync.func.sdc \
               SHIFT_SDC=constraints/ditchling_sync.shift.sdc PARTITION_LEF=$(ECO2_PARTITION)/views/sync_channel.lef \
               PARTITION_LIB=$(ECO2_PARTITION)/views/sync_channel_%s.lib \
               PARTITION_CLOCKS=$(ECO2_PARTITION)/views/sync_channel_slow.clocks.rpt ECO_NAME=eco2 ECO_REPAIR=1
ECO2_TOP_VIEWS := $(ECO2_TOP)/views/ditchling_sync.lef \
                  $(foreach corner,slow typ fast,$(ECO2_TOP)/views/ditchling_sync_$(corner).lib)

.PHONY: eco2-top eco2-top-views

eco2-top: $(ECO2_TOP)/final/final.gds

eco2-top-views: $(ECO2_TOP_VIEWS) $(ECO2_TOP)/views/ditchling_sync.func.sdc $(ECO2_TOP)/views/ditchling_sync.shift.sdc

$(ECO2_TOP)/route/ditchling_sync.odb: $(ECO1_TOP)/final/final.odb build/sync_channel/views/sync_channel.lef \
                                      $(ECO2_PARTITION_VIEWS) $(ECO2_PARTITION)/views/sync_channel_slow.clocks.rpt \
                                      build/ditchling_sync/place/scan_chains.txt $(ECO2_TOP)/eco/eco_cells.tcl \
                                      flow/eco.tcl $(LAYOUT_COMMON)
	cmp build/sync_channel/views/sync_channel.lef $(ECO2_PARTITION)/views/sync_channel.lef \
	  || (echo "the ECO partition's abstract differs from the released one"; false)
	mkdir -p $(@D)
	$(eco2_top_env) RELEASED_DB=$(ECO1_TOP)/final/final.odb RELEASED_CHAINS=build/ditchling_sync/place/scan_chains.txt \
	  ECO_CELLS=$(ECO2_TOP)/eco/eco_cells.tcl $(call run_layout,flow/eco.tcl,$(ECO2_TOP)/eco/eco.log)

$(ECO2_TOP)/final/final.odb: $(ECO2_TOP)/route/ditchling_sync.odb flow/final.tcl constraints/ditchling_sync.shift.sdc \
                             $(LAYOUT_COMMON)
	mkdir -p $(@D)
	$(eco2_top_env) $(call run_layout,flow/final.tcl,$(@D)/final.log)

$(ECO2_TOP)/final/final.gds: $(ECO2_TOP)/final/final.odb $(ECO2_PARTITION)/final/final.gds $(ECO2_PARTITION_VIEWS) \
                             flow/merge_gds.py
	$(call merge_gds,ditchling_sync) --lef $(ECO2_PARTITION)/views/sync_channel.lef \
	  --block $(ECO2_PARTITION)/final/final.gds --def $(ECO2_TOP)/final/final.def --output $@ > $(@D)/gds.log 2>&1 \
	  || (tail -20 $(@D)/gds.log; false)

$(ECO2_TOP)/views/ditchling_sync_%.lib: $(ECO2_TOP)/final/final.odb $(ECO2_PARTITION_VIEWS) flow/views.tcl $(LAYOUT_COMMON)
	mkdir -p $(@D)
	$(eco2_top_env) CORNER=$* $(call run_layout,flow/views.tcl,$(@D)/views_$*.log)

$(ECO2_TOP)/views/ditchling_sync.lef: $(ECO2_TOP)/views/ditchling_sync_slow.lib

$(ECO2_TOP)/views/ditchling_sync.%.sdc: $(ECO2_TOP)/final/final.odb $(ECO2_PARTITION_VIEWS) constraints/ditchling_sync.sdc \
                                        constraints/ditchling_sync.%.sdc constraints/scan_chains.tcl \
                                        flow/handoff_sdc.tcl $(LAYOUT_COMMON)
	mkdir -p $(@D)
	$(eco2_top_env) CONSTRAINTS=constraints/ditchling_sync.$*.sdc OUTPUT=$@ \
	  $(call run_layout,flow/handoff_sdc.tcl,$(@D)/sdc_$*.log)

$(ECO2_TOP)/final/ditchling_sync.png: $(ECO2_TOP)/final/final.odb $(ECO2_PARTITION_VIEWS) flow/picture.tcl
	DEF=$(ECO2_TOP)/final/final.def IMAGE=$@ PARTITION_LEF=$(ECO2_PARTITION)/views/sync_channel.lef $(PICTURE) \
	  flow/picture.tcl > $(@D)/picture.log 2>&1

# ECO 2, ALL OF IT
.PHONY: eco2

eco2: eco2-partition-final eco2-partition-views eco2-top eco2-top-views $(ECO2_PARTITION)/final/sync_channel.png \
      $(ECO2_TOP)/final/ditchling_sync.png

# PROJECT CHECKS OF THE ECO 2 BUILD
# Every project check on ECO 2's layouts, netlists, views, sign-off runs and patched sources, and the body start
# measurement on its RTL.
ECO2_CHECKS = CHECKS_DIR=build/checks_eco2 TOP_FINAL=$(ECO2_TOP)/final PARTITION_FINAL=$(ECO2_PARTITION)/final \
               TOP_CHAINS=$(ECO2_TOP)/eco/scan_chains.txt PARTITION_CHAINS=$(ECO2_PARTITION)/eco/scan_chains.txt \
               PARTITION_ABSTRACT=$(ECO2_PARTITION)/views/sync_channel.lef TOP_SYNTH=$(ECO2_TOP)/synth/synth.v \
               PARTITION_SYNTH=$(ECO2_PARTITION)/synth/synth.v TOP_VIEW_DIR=$(ECO2_TOP)/views \
               PARTITION_VIEW_DIR=$(ECO2_PARTITION)/views PARTITION_LEVEL=sync_channel_eco2 TOP_LEVEL=ditchling_sync_eco2 \
               XCHECK_RTL="$(call design_files,ditchling_sync_eco2)" EXIT_RTL="$(call design_files,ditchling_sync_eco2)" \
               EXIT_BENCH="$(ECO2)/tb/sample_source.sv $(ECO2)/tb/channel_model.sv $(ECO2)/tb/ditchling_tb.sv" \
               EXIT_PACKAGE=$(ECO2)/rtl/ditchling_pkg.sv SURVIVORS_RTL="$(call design_files,ditchling_sync_eco2)" \
               SURVIVORS_PROOFS=$(ECO2)/tests/formal constraints_sync_channel=constraints/sync_channel_eco2

.PHONY: checks-eco2

checks-eco2: $(ECO2_SOURCES)
	@status=0; \
	$(MAKE) --no-print-directory checks $(ECO2_CHECKS) || status=1; \
	echo "== eco1-saturation"; \
	$(MAKE) --no-print-directory check-eco1-saturation CHECKS_DIR=build/checks_eco2 ECO1_PROOF_TREE=$(ECO2) || status=1; \
	echo "== body-start"; \
	$(MAKE) --no-print-directory check-body-start check-body-start-case CHECKS_DIR=build/checks_eco2 \
	  BODY_START_RTL="$(call design_files,ditchling_sync_eco2)" || status=1; \
	test $$status -eq 0
