# LAYOUT
LAYOUT_COMMON := flow/settings.tcl flow/common.tcl constraints/scan_chains.tcl
PARTITION_VIEWS := build/sync_channel/views/sync_channel.lef \
                   $(foreach corner,slow typ fast,build/sync_channel/views/sync_channel_$(corner).lib)
PICTURE := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit
PYTHON_EXE ?= python3
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Runs a layout script with its log; on a failure the end of the log is shown.
run_layout = $(or $(LAYOUT),$(error tools/tools.mk gives no LAYOUT command)) $(1) > $(2) 2>&1 || (tail -20 $(2); false)

# The top reads the routed partition by its abstract and timing views.
PARTITION_CLOCKS := build/sync_channel/views/sync_channel_slow.clocks.rpt
TOP_VIEWS := PARTITION_LEF=build/sync_channel/views/sync_channel.lef \
             PARTITION_LIB=build/sync_channel/views/sync_channel_%s.lib PARTITION_CLOCKS=$(PARTITION_CLOCKS)

level_env = DESIGN=$(1) BUILD_DIR=build/$(1) SDC=constraints/$(1).func.sdc SHIFT_SDC=constraints/$(1).shift.sdc \
            $(if $(filter ditchling_sync,$(1)),$(TOP_VIEWS))
level_views = $(if $(filter ditchling_sync,$(1)),$(PARTITION_VIEWS))

LEVELS := sync_channel ditchling_sync
STAGES := floorplan place cts route final gds

.PHONY: $(STAGES) $(foreach stage,$(STAGES),$(addprefix $(stage)-,$(LEVELS))) views-sync_channel views-ditchling_sync pictures \
        check-floorplan check-floorplan-sync_channel check-floorplan-ditchling_sync check-floorplan-cases

$(foreach stage,$(STAGES),$(eval $(stage): $(addprefix $(stage)-,$(LEVELS))))

# FLOORPLAN
floorplan-sync_channel: build/sync_channel/floorplan/sync_channel.odb

floorplan-ditchling_sync: build/ditchling_sync/floorplan/ditchling_sync.odb

build/sync_channel/floorplan/sync_channel.odb: build/sync_channel/synth/synth.v constraints/sync_channel.sdc \
                                               constraints/sync_channel.func.sdc flow/floorplan_sync_channel.tcl \
                                               flow/scan_swap.tcl $(LAYOUT_COMMON)
	mkdir -p $(@D)
	$(call level_env,sync_channel) NETLIST=$< $(call run_layout,flow/floorplan_sync_channel.tcl,$(@D)/floorplan.log)

build/ditchling_sync/floorplan/ditchling_sync.odb: build/ditchling_sync/synth/synth.v $(PARTITION_VIEWS) \
                                                   constraints/ditchling_sync.sdc constraints/ditchling_sync.func.sdc \
                                                   flow/floorplan_ditchling_sync.tcl flow/scan_swap.tcl $(LAYOUT_COMMON)
	mkdir -p $(@D)
	$(call level_env,ditchling_sync) NETLIST=$< $(call run_layout,flow/floorplan_ditchling_sync.tcl,$(@D)/floorplan.log)

# PLACEMENT TO ROUTING
# Each stage starts from the database of the stage before it.
define layout_stages
place-$(1): build/$(1)/place/$(1).odb

cts-$(1): build/$(1)/cts/$(1).odb

route-$(1): build/$(1)/route/$(1).odb

final-$(1): build/$(1)/final/final.odb

build/$(1)/place/$(1).odb: build/$(1)/floorplan/$(1).odb flow/place.tcl flow/scan_stitch.tcl $(LAYOUT_COMMON)
	mkdir -p $$(@D)
	$(call level_env,$(1)) $$(call run_layout,flow/place.tcl,$$(@D)/place.log)

build/$(1)/cts/$(1).odb: build/$(1)/place/$(1).odb flow/cts.tcl $(LAYOUT_COMMON)
	mkdir -p $$(@D)
	$(call level_env,$(1)) $$(call run_layout,flow/cts.tcl,$$(@D)/cts.log)

build/$(1)/route/$(1).odb: build/$(1)/cts/$(1).odb flow/route.tcl $(LAYOUT_COMMON) $(LAYOUT_HOOKS) \
                           $(if $(filter ditchling_sync,$(1)),$(PARTITION_CLOCKS))
	mkdir -p $$(@D)
	$(call level_env,$(1)) $$(call run_layout,flow/route.tcl,$$(@D)/route.log)

build/$(1)/final/final.odb: build/$(1)/route/$(1).odb flow/final.tcl constraints/$(1).shift.sdc $(LAYOUT_COMMON)
	mkdir -p $$(@D)
	$(call level_env,$(1)) $$(call run_layout,flow/final.tcl,$$(@D)/final.log)
endef
$(foreach level,$(LEVELS),$(eval $(call layout_stages,$(level))))

# SECOND PLACEMENT
# The top placed again from its floorplan at another density, which moves every standard cell, and routed, to see
# that the clock plan holds there too. Its clock report goes beside the others.
SECOND_DIR := build/second_placement
SECOND_DENSITY := 0.56
.PHONY: second-placement

second-placement: build/ditchling_sync/floorplan/ditchling_sync.odb $(PARTITION_CLOCKS) flow/place.tcl flow/cts.tcl \
                  flow/route.tcl flow/final.tcl
	rm -rf $(SECOND_DIR)
	mkdir -p $(SECOND_DIR)/floorplan
	cp build/ditchling_sync/floorplan/ditchling_sync.odb $(SECOND_DIR)/floorplan/
	for stage in place cts route final; do \
	  mkdir -p $(SECOND_DIR)/$$stage && \
	  $(call level_env,ditchling_sync) BUILD_DIR=$(SECOND_DIR) PLACE_DENSITY=$(SECOND_DENSITY) \
	    $(call run_layout,flow/$$stage.tcl,$(SECOND_DIR)/$$stage/$$stage.log) || exit 1; \
	done
	$(MAKE) --no-print-directory check-clock-report TOP_FINAL=$(SECOND_DIR)/final CHECKS_DIR=$(SECOND_DIR)/checks

# GDS
gds-sync_channel: build/sync_channel/final/final.gds

gds-ditchling_sync: build/ditchling_sync/final/final.gds

# A merge with the KLayout library; LEF paths are passed whole.
merge_gds = $(PYTHON_EXE) flow/merge_gds.py --tech $(PLATFORM_DIR)/sg13g2.lyt --top $(1) \
              --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
              $(foreach sram,$(SRAMS),--lef $(SRAM_DIR)/lef/$(sram).lef --gds $(SRAM_DIR)/gds/$(sram).gds) \
              --gds $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAMS := RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

build/sync_channel/final/final.gds: build/sync_channel/final/final.odb flow/merge_gds.py
	$(call merge_gds,sync_channel) --def build/sync_channel/final/final.def --output $@ > $(@D)/gds.log 2>&1 \
	  || (tail -20 $(@D)/gds.log; false)

build/ditchling_sync/final/final.gds: build/ditchling_sync/final/final.odb build/sync_channel/final/final.gds \
                                      $(PARTITION_VIEWS) flow/merge_gds.py
	$(call merge_gds,ditchling_sync) --lef build/sync_channel/views/sync_channel.lef \
	  --block build/sync_channel/final/final.gds --def build/ditchling_sync/final/final.def --output $@ > $(@D)/gds.log 2>&1 \
	  || (tail -20 $(@D)/gds.log; false)

# VIEWS
# One session for each corner; the abstract is written with the slow view. The top's views read the partition's.
TOP_HANDOFF_VIEWS := build/ditchling_sync/views/ditchling_sync.lef \
                     $(foreach corner,slow typ fast,build/ditchling_sync/views/ditchling_sync_$(corner).lib)

views-sync_channel: $(PARTITION_VIEWS)

views-ditchling_sync: $(TOP_HANDOFF_VIEWS)

build/sync_channel/views/sync_channel_%.lib: build/sync_channel/final/final.odb flow/views.tcl $(LAYOUT_COMMON)
	mkdir -p $(@D)
	$(call level_env,sync_channel) CORNER=$* $(call run_layout,flow/views.tcl,$(@D)/views_$*.log)

build/sync_channel/views/sync_channel.lef: build/sync_channel/views/sync_channel_slow.lib

build/sync_channel/views/sync_channel_slow.clocks.rpt: build/sync_channel/views/sync_channel_slow.lib

build/ditchling_sync/views/ditchling_sync_%.lib: build/ditchling_sync/final/final.odb $(PARTITION_VIEWS) flow/views.tcl \
                                                 $(LAYOUT_COMMON)
	mkdir -p $(@D)
	$(call level_env,ditchling_sync) CORNER=$* $(call run_layout,flow/views.tcl,$(@D)/views_$*.log)

build/ditchling_sync/views/ditchling_sync.lef: build/ditchling_sync/views/ditchling_sync_slow.lib

# Delivered constraints: each mode's constraints as the timer reads them on the routed level, written out whole, so
# that they need none of the sign-off command's procedures. Each budget names its reference register. The final
# stage writes the parasitics with its database.
views-sync_channel: build/sync_channel/views/sync_channel.func.sdc build/sync_channel/views/sync_channel.shift.sdc

views-ditchling_sync: build/ditchling_sync/views/ditchling_sync.func.sdc build/ditchling_sync/views/ditchling_sync.shift.sdc

build/sync_channel/views/sync_channel.%.sdc: build/sync_channel/final/final.odb constraints/sync_channel.sdc \
                                             constraints/sync_channel.%.sdc constraints/scan_chains.tcl \
                                             flow/handoff_sdc.tcl $(LAYOUT_COMMON)
	mkdir -p $(@D)
	$(call level_env,sync_channel) CONSTRAINTS=constraints/sync_channel.$*.sdc OUTPUT=$@ \
	  $(call run_layout,flow/handoff_sdc.tcl,$(@D)/sdc_$*.log)

build/ditchling_sync/views/ditchling_sync.%.sdc: build/ditchling_sync/final/final.odb \
                                                 $(PARTITION_VIEWS) constraints/ditchling_sync.sdc \
                                                 constraints/ditchling_sync.%.sdc constraints/scan_chains.tcl \
                                                 flow/handoff_sdc.tcl $(LAYOUT_COMMON)
	mkdir -p $(@D)
	$(call level_env,ditchling_sync) CONSTRAINTS=constraints/ditchling_sync.$*.sdc OUTPUT=$@ \
	  $(call run_layout,flow/handoff_sdc.tcl,$(@D)/sdc_$*.log)

# PICTURES
pictures: $(foreach level,$(LEVELS),build/$(level)/place/$(level).png build/$(level)/final/$(level).png)

build/sync_channel/%/sync_channel.png: build/sync_channel/%/sync_channel.odb flow/picture.tcl
	DEF=$(<:.odb=.def) IMAGE=$@ $(PICTURE) flow/picture.tcl > $(@D)/picture.log 2>&1

build/sync_channel/final/sync_channel.png: build/sync_channel/final/final.odb flow/picture.tcl
	DEF=build/sync_channel/final/final.def IMAGE=$@ $(PICTURE) flow/picture.tcl > $(@D)/picture.log 2>&1

build/ditchling_sync/%/ditchling_sync.png: build/ditchling_sync/%/ditchling_sync.odb flow/picture.tcl
	DEF=$(<:.odb=.def) IMAGE=$@ $(TOP_VIEWS) $(PICTURE) flow/picture.tcl > $(@D)/picture.log 2>&1

build/ditchling_sync/final/ditchling_sync.png: build/ditchling_sync/final/final.odb flow/picture.tcl
	DEF=build/ditchling_sync/final/final.def IMAGE=$@ $(TOP_VIEWS) $(PICTURE) flow/picture.tcl > $(@D)/picture.log 2>&1

# FLOORPLAN AND SCAN CHECKS
check-floorplan: check-floorplan-sync_channel check-floorplan-cases check-floorplan-ditchling_sync

check-floorplan-sync_channel: place-sync_channel
	tests/check_floorplan sync_channel build/sync_channel/place/sync_channel.def

check-floorplan-ditchling_sync: place-ditchling_sync
	tests/check_floorplan ditchling_sync build/ditchling_sync/place/ditchling_sync.def build/sync_channel/views/sync_channel.lef

# Each damaged copy of the placed partition must fail the check, on the fault that it carries.
check-floorplan-cases: place-sync_channel
	mkdir -p build/sync_channel/cases
	tclsh tests/cases/damage_floorplan.tcl build/sync_channel/place/sync_channel.def build/sync_channel/cases
	! tests/check_floorplan sync_channel build/sync_channel/cases/mirrored_memory.def > build/sync_channel/cases/mirrored_memory.log 2>&1
	grep -q "^FAIL  memory pins face south" build/sync_channel/cases/mirrored_memory.log
	! tests/check_floorplan sync_channel build/sync_channel/cases/misplaced_pin.def > build/sync_channel/cases/misplaced_pin.log 2>&1
	grep -q "^FAIL  .* pins on their edges" build/sync_channel/cases/misplaced_pin.log
	! tests/check_floorplan sync_channel build/sync_channel/cases/broken_chain.def > build/sync_channel/cases/broken_chain.log 2>&1
	grep -q "^FAIL  8 chains" build/sync_channel/cases/broken_chain.log

# PICTURES FOR THE DOCUMENTS
# 1200 pixels wide, from the routed layouts of the delivered build (ECO 2's): the README's, and the top's for a run
# record when RUN is given.
.PHONY: document-pictures
document-pictures: build/sync_channel_eco2/final/final.odb build/ditchling_sync_eco2/final/final.odb \
                   build/sync_channel_eco2/views/sync_channel.lef
	DEF=build/sync_channel_eco2/final/final.def IMAGE=doc/images/sync_channel.png IMAGE_WIDTH=1200 \
	  $(PICTURE) flow/picture.tcl > build/sync_channel_eco2/final/picture_document.log 2>&1
	DEF=build/ditchling_sync_eco2/final/final.def IMAGE=doc/images/ditchling_sync.png IMAGE_WIDTH=1200 \
	  PARTITION_LEF=build/sync_channel_eco2/views/sync_channel.lef \
	  $(PICTURE) flow/picture.tcl > build/ditchling_sync_eco2/final/picture_document.log 2>&1
	$(if $(RUN),cp doc/images/ditchling_sync.png runs/images/ditchling_sync_run$(RUN).png)
