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

# The additive read terms in front of the ring output registers, synthesized alone by the same script.
build/sync_channel_eco1/terms/synth.v: eco/ring_read_terms.sv eco/ring_read_terms.sdc tools/synth.tcl tools/tools.mk
	mkdir -p $(@D)
	$(SYNTHESIZE) ring_read_terms eco/ring_read_terms.sdc $(@D) eco/ring_read_terms.sv > $(@D)/synth.log 2>&1 \
	  || (tail -20 $(@D)/synth.log; false)

# PARTITION ECO
# The released routed partition takes the new cells: released cells locked, new ones placed, scanned and clocked,
# and the changed nets routed again. Fill, checks, parasitics and views then follow the released scripts.
ECO1_PARTITION := build/sync_channel_eco1
ECO1_TERMS_BINDING := ring_in_valid=ring_in_valid data_next=u_ring_node.data_next selected=u_ring_node.selected \
                      write_access=u_ring_node.write_access \
                      $(foreach bit,0 1 2 3 4 5 6 7,address[$(bit)]=u_ring_node.address[$(bit)]) \
                      $(foreach bit,0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15,losses[$(bit)]=u_ring_node.losses[$(bit)])
eco1_env = DESIGN=sync_channel BUILD_DIR=$(ECO1_PARTITION) SDC=constraints/sync_channel.func.sdc \
           SHIFT_SDC=constraints/sync_channel.shift.sdc

.PHONY: eco1-partition

eco1-partition: $(ECO1_PARTITION)/route/sync_channel.odb

$(ECO1_PARTITION)/eco/eco_cells.tcl: build/sync_channel/synth/synth.v $(ECO1_PARTITION)/synth/synth.v \
                                     $(ECO1_PARTITION)/terms/synth.v flow/eco_cones.py
	mkdir -p $(@D)
	python3 flow/eco_cones.py --released build/sync_channel/synth/synth.v --patched $(ECO1_PARTITION)/synth/synth.v \
	  --terms $(ECO1_PARTITION)/terms/synth.v --terms-register 'u_ring_node.ring_out_data[%d]$$_DFF_PN0_' \
	  $(addprefix --bind ,$(ECO1_TERMS_BINDING)) --output $@

# The released chains are written with the placed partition.
build/sync_channel/place/scan_chains.txt: build/sync_channel/place/sync_channel.odb ;

$(ECO1_PARTITION)/route/sync_channel.odb: build/sync_channel/final/final.odb build/sync_channel/place/scan_chains.txt \
                                          $(ECO1_PARTITION)/eco/eco_cells.tcl flow/eco.tcl $(LAYOUT_COMMON)
	mkdir -p $(@D)
	$(eco1_env) RELEASED_DB=build/sync_channel/final/final.odb RELEASED_CHAINS=build/sync_channel/place/scan_chains.txt \
	  ECO_CELLS=$(ECO1_PARTITION)/eco/eco_cells.tcl $(call run_layout,flow/eco.tcl,$(ECO1_PARTITION)/eco/eco.log)

ECO1_PARTITION_VIEWS := $(ECO1_PARTITION)/views/sync_channel.lef \
                        $(foreach corner,slow typ fast,$(ECO1_PARTITION)/views/sync_channel_$(corner).lib)

.PHONY: eco1-partition-final eco1-partition-views

eco1-partition-final: $(ECO1_PARTITION)/final/final.gds

eco1-partition-views: $(ECO1_PARTITION_VIEWS) $(ECO1_PARTITION)/views/sync_channel.func.sdc \
                      $(ECO1_PARTITION)/views/sync_channel.shift.sdc

$(ECO1_PARTITION)/final/final.odb: $(ECO1_PARTITION)/route/sync_channel.odb flow/final.tcl constraints/sync_channel.shift.sdc \
                                   $(LAYOUT_COMMON)
	mkdir -p $(@D)
	$(eco1_env) $(call run_layout,flow/final.tcl,$(@D)/final.log)

$(ECO1_PARTITION)/final/final.gds: $(ECO1_PARTITION)/final/final.odb flow/merge_gds.py
	$(call merge_gds,sync_channel) --def $(ECO1_PARTITION)/final/final.def --output $@ > $(@D)/gds.log 2>&1 \
	  || (tail -20 $(@D)/gds.log; false)

$(ECO1_PARTITION)/views/sync_channel_%.lib: $(ECO1_PARTITION)/final/final.odb flow/views.tcl $(LAYOUT_COMMON)
	mkdir -p $(@D)
	$(eco1_env) CORNER=$* $(call run_layout,flow/views.tcl,$(@D)/views_$*.log)

$(ECO1_PARTITION)/views/sync_channel.lef $(ECO1_PARTITION)/views/sync_channel_slow.clocks.rpt: \
  $(ECO1_PARTITION)/views/sync_channel_slow.lib

$(ECO1_PARTITION)/views/sync_channel.%.sdc: $(ECO1_PARTITION)/final/final.odb constraints/sync_channel.sdc \
                                            constraints/sync_channel.%.sdc constraints/scan_chains.tcl \
                                            flow/handoff_sdc.tcl $(LAYOUT_COMMON)
	mkdir -p $(@D)
	$(eco1_env) CONSTRAINTS=constraints/sync_channel.$*.sdc OUTPUT=$@ \
	  $(call run_layout,flow/handoff_sdc.tcl,$(@D)/sdc_$*.log)

# TOP ECO
# The released top's database read over the ECO partition's views, with its cells, places and wires as they stand, then
# the released final stage. Its GDS takes the ECO partition's. The released top's DEF is the sign-off's frozen start,
# so the ECO's layout goes to the sign-off as a database, which the open tools write from its DEF.
ECO1_TOP := build/ditchling_sync_eco1
eco1_top_env = DESIGN=ditchling_sync BUILD_DIR=$(ECO1_TOP) SDC=constraints/ditchling_sync.func.sdc \
               SHIFT_SDC=constraints/ditchling_sync.shift.sdc PARTITION_LEF=$(ECO1_PARTITION)/views/sync_channel.lef \
               PARTITION_LIB=$(ECO1_PARTITION)/views/sync_channel_%s.lib \
               PARTITION_CLOCKS=$(ECO1_PARTITION)/views/sync_channel_slow.clocks.rpt
ECO1_TOP_VIEWS := $(ECO1_TOP)/views/ditchling_sync.lef \
                  $(foreach corner,slow typ fast,$(ECO1_TOP)/views/ditchling_sync_$(corner).lib)
OPEN_LAYOUT := openroad -no_init -no_splash -exit

.PHONY: eco1-top eco1-top-views synth-ditchling_sync_eco1

eco1-top: $(ECO1_TOP)/final/final.gds $(ECO1_TOP)/final/layout.odb

eco1-top-views: $(ECO1_TOP_VIEWS) $(ECO1_TOP)/views/ditchling_sync.func.sdc $(ECO1_TOP)/views/ditchling_sync.shift.sdc

synth-ditchling_sync_eco1: $(ECO1_TOP)/synth/synth.v

$(ECO1_TOP)/synth/synth.v: $(ECO1_SOURCES) designs/ditchling_sync_eco1.json constraints/ditchling_sync.sdc \
                           constraints/ditchling_sync.func.sdc constraints/scan_chains.tcl tools/synth.tcl tools/tools.mk
	mkdir -p $(@D)
	$(SYNTHESIZE) ditchling_sync constraints/ditchling_sync.func.sdc $(@D) $(call design_files,ditchling_sync_eco1) \
	  > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false)

$(ECO1_TOP)/route/ditchling_sync.odb: build/ditchling_sync/final/final.odb build/sync_channel/views/sync_channel.lef \
                                      $(ECO1_PARTITION_VIEWS) \
                                      $(ECO1_PARTITION)/views/sync_channel_slow.clocks.rpt flow/eco_top.tcl $(LAYOUT_COMMON)
	cmp build/sync_channel/views/sync_channel.lef $(ECO1_PARTITION)/views/sync_channel.lef \
	  || (echo "the ECO partition's abstract differs from the released one"; false)
	mkdir -p $(@D)
	$(eco1_top_env) RELEASED_DB=build/ditchling_sync/final/final.odb \
	  $(call run_layout,flow/eco_top.tcl,$(@D)/eco_top.log)

$(ECO1_TOP)/final/final.odb: $(ECO1_TOP)/route/ditchling_sync.odb flow/final.tcl constraints/ditchling_sync.shift.sdc \
                             $(LAYOUT_COMMON)
	mkdir -p $(@D)
	$(eco1_top_env) $(call run_layout,flow/final.tcl,$(@D)/final.log)

$(ECO1_TOP)/final/layout.odb: $(ECO1_TOP)/final/final.odb flow/def_database.tcl
	EXTRA_LEFS=$(ECO1_PARTITION)/views/sync_channel.lef DEF=$(ECO1_TOP)/final/final.def OUTPUT=$@ \
	  $(OPEN_LAYOUT) flow/def_database.tcl > $(@D)/layout_odb.log 2>&1 || (tail -20 $(@D)/layout_odb.log; false)

$(ECO1_TOP)/final/final.gds: $(ECO1_TOP)/final/final.odb $(ECO1_PARTITION)/final/final.gds $(ECO1_PARTITION_VIEWS) \
                             flow/merge_gds.py
	$(call merge_gds,ditchling_sync) --lef $(ECO1_PARTITION)/views/sync_channel.lef \
	  --block $(ECO1_PARTITION)/final/final.gds --def $(ECO1_TOP)/final/final.def --output $@ > $(@D)/gds.log 2>&1 \
	  || (tail -20 $(@D)/gds.log; false)

$(ECO1_TOP)/views/ditchling_sync_%.lib: $(ECO1_TOP)/final/final.odb $(ECO1_PARTITION_VIEWS) flow/views.tcl $(LAYOUT_COMMON)
	mkdir -p $(@D)
	$(eco1_top_env) CORNER=$* $(call run_layout,flow/views.tcl,$(@D)/views_$*.log)

$(ECO1_TOP)/views/ditchling_sync.lef: $(ECO1_TOP)/views/ditchling_sync_slow.lib

$(ECO1_TOP)/views/ditchling_sync.%.sdc: $(ECO1_TOP)/final/final.odb $(ECO1_PARTITION_VIEWS) constraints/ditchling_sync.sdc \
                                        constraints/ditchling_sync.%.sdc constraints/scan_chains.tcl \
                                        flow/handoff_sdc.tcl $(LAYOUT_COMMON)
	mkdir -p $(@D)
	$(eco1_top_env) CONSTRAINTS=constraints/ditchling_sync.$*.sdc OUTPUT=$@ \
	  $(call run_layout,flow/handoff_sdc.tcl,$(@D)/sdc_$*.log)

# PROJECT CHECKS OF THE ECO BUILD
# Every project check on ECO 1's layouts, netlists, views, sign-off runs and patched sources, and the proof of the
# count's saturation. The top's chains are the released ones.
ECO1_CHECKS = CHECKS_DIR=build/checks_eco1 TOP_FINAL=$(ECO1_TOP)/final PARTITION_FINAL=$(ECO1_PARTITION)/final \
               PARTITION_CHAINS=$(ECO1_PARTITION)/eco/scan_chains.txt \
               PARTITION_ABSTRACT=$(ECO1_PARTITION)/views/sync_channel.lef TOP_SYNTH=$(ECO1_TOP)/synth/synth.v \
               PARTITION_SYNTH=$(ECO1_PARTITION)/synth/synth.v TOP_VIEW_DIR=$(ECO1_TOP)/views \
               PARTITION_VIEW_DIR=$(ECO1_PARTITION)/views PARTITION_LEVEL=sync_channel_eco1 TOP_LEVEL=ditchling_sync_eco1 \
               XCHECK_RTL="$(call design_files,ditchling_sync_eco1)" EXIT_RTL="$(call design_files,ditchling_sync_eco1)" \
               EXIT_BENCH="$(ECO1)/tb/sample_source.sv $(ECO1)/tb/channel_model.sv $(ECO1)/tb/ditchling_tb.sv" \
               EXIT_PACKAGE=$(ECO1)/rtl/ditchling_pkg.sv SURVIVORS_RTL="$(call design_files,ditchling_sync_eco1)" \
               SURVIVORS_PROOFS=$(ECO1)/tests/formal

.PHONY: checks-eco1

checks-eco1: $(ECO1_SOURCES)
	@status=0; \
	$(MAKE) --no-print-directory checks $(ECO1_CHECKS) || status=1; \
	echo "== eco1-saturation"; \
	$(MAKE) --no-print-directory check-eco1-saturation CHECKS_DIR=build/checks_eco1 || status=1; \
	$(MAKE) --no-print-directory check-eco1-saturation-case CHECKS_DIR=build/checks_eco1 || status=1; \
	test $$status -eq 0

# ECO 1, ALL OF IT
.PHONY: eco1

eco1: eco1-partition-final eco1-partition-views eco1-top eco1-top-views synth-ditchling_sync_eco1 \
      $(ECO1_PARTITION)/final/sync_channel.png

# The ECO partition's picture, for the run record.
$(ECO1_PARTITION)/final/sync_channel.png: $(ECO1_PARTITION)/final/final.odb flow/picture.tcl
	DEF=$(ECO1_PARTITION)/final/final.def IMAGE=$@ $(PICTURE) flow/picture.tcl > $(@D)/picture.log 2>&1

# ECO 1 PROOFS
# The saturation of the loss count is proved on the patched channel node, and the proof must fail on a copy whose
# count wraps.
ECO1_PROOF_DIR = $(CHECKS_DIR)/eco1
ECO1_PROOF_TREE ?= $(ECO1)

.PHONY: check-eco1-saturation check-eco1-saturation-case

check-eco1-saturation: $(ECO1_SOURCES)
	@mkdir -p $(ECO1_PROOF_DIR)
	@cd $(ECO1_PROOF_TREE)/tests/formal && sby -f -d $(abspath $(ECO1_PROOF_DIR))/loss_saturation loss_saturation.sby \
	  > $(abspath $(ECO1_PROOF_DIR))/loss_saturation.log 2>&1; \
	if [ $$? -eq 0 ]; then \
	  echo "ok    losses stops at 0xFFFF and never falls between clears (k-induction)"; \
	else \
	  echo "FAIL  losses does not stop at 0xFFFF:" $$(grep -o "failed assertion [^ ]* at [^ ]* step [0-9]*" \
	    $(abspath $(ECO1_PROOF_DIR))/loss_saturation.log | sort -u); \
	  false; \
	fi

check-eco1-saturation-case: $(ECO1_SOURCES)
	@rm -rf $(CASES_DIR)/eco1_wrapping
	@mkdir -p $(CASES_DIR)/eco1_wrapping/tests
	@cp -r $(ECO1)/rtl $(CASES_DIR)/eco1_wrapping/
	@cp -r $(ECO1)/tests/formal $(CASES_DIR)/eco1_wrapping/tests/
	tclsh $(ECO1)/tests/formal/damage_losses.tcl $(ECO1)/rtl/chan_ring_node.sv \
	  $(CASES_DIR)/eco1_wrapping/rtl/chan_ring_node.sv
	@$(call case_run,check-eco1-saturation ECO1_PROOF_TREE=$(CASES_DIR)/eco1_wrapping,eco1_saturation, \
	  "^FAIL  losses does not stop at 0xFFFF: .*stays_full")
	@echo "the saturation proof failed on a wrapping count"
