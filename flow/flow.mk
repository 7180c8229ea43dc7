# LAYOUT THROUGH GLOBAL PLACEMENT
LAYOUT_COMMON := flow/settings.tcl flow/common.tcl constraints/scan_chains.tcl
PARTITION_VIEWS := build/sync_channel/place/sync_channel.lef build/sync_channel/place/sync_channel_slow.lib
PICTURE := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

# Runs a layout script with its log; on a failure the end of the log is shown.
run_layout = $(or $(LAYOUT),$(error tools/tools.mk gives no LAYOUT command)) $(1) > $(2) 2>&1 || (tail -20 $(2); false)

.PHONY: floorplan place pictures floorplan-sync_channel place-sync_channel floorplan-ditchling_sync \
        place-ditchling_sync check-floorplan check-floorplan-sync_channel check-floorplan-ditchling_sync \
        check-floorplan-cases

floorplan: floorplan-sync_channel floorplan-ditchling_sync

place: place-sync_channel place-ditchling_sync

floorplan-sync_channel: build/sync_channel/floorplan/sync_channel.odb

place-sync_channel: build/sync_channel/place/sync_channel.odb $(PARTITION_VIEWS)

floorplan-ditchling_sync: build/ditchling_sync/floorplan/ditchling_sync.odb

place-ditchling_sync: build/ditchling_sync/place/ditchling_sync.odb

# PARTITION
build/sync_channel/floorplan/sync_channel.odb: build/sync_channel/synth/synth.v constraints/sync_channel.sdc \
                                               constraints/sync_channel.func.sdc flow/floorplan_sync_channel.tcl \
                                               flow/scan_swap.tcl $(LAYOUT_COMMON)
	mkdir -p $(@D)
	DESIGN=sync_channel BUILD_DIR=build/sync_channel NETLIST=$< SDC=constraints/sync_channel.func.sdc \
	  $(call run_layout,flow/floorplan_sync_channel.tcl,$(@D)/floorplan.log)

build/sync_channel/place/sync_channel.odb: build/sync_channel/floorplan/sync_channel.odb flow/place.tcl \
                                           flow/scan_stitch.tcl $(LAYOUT_COMMON)
	mkdir -p $(@D)
	DESIGN=sync_channel BUILD_DIR=build/sync_channel SDC=constraints/sync_channel.func.sdc \
	  $(call run_layout,flow/place.tcl,$(@D)/place.log)

$(PARTITION_VIEWS) &: build/sync_channel/place/sync_channel.odb flow/partition_views.tcl
	DESIGN=sync_channel BUILD_DIR=build/sync_channel SDC=constraints/sync_channel.func.sdc \
	  $(call run_layout,flow/partition_views.tcl,build/sync_channel/place/views.log)

# TOP
TOP_VIEWS := PARTITION_LEF=build/sync_channel/place/sync_channel.lef \
             PARTITION_LIB=build/sync_channel/place/sync_channel_slow.lib

build/ditchling_sync/floorplan/ditchling_sync.odb: build/ditchling_sync/synth/synth.v $(PARTITION_VIEWS) \
                                                   constraints/ditchling_sync.sdc constraints/ditchling_sync.func.sdc \
                                                   flow/floorplan_ditchling_sync.tcl flow/scan_swap.tcl $(LAYOUT_COMMON)
	mkdir -p $(@D)
	DESIGN=ditchling_sync BUILD_DIR=build/ditchling_sync NETLIST=$< SDC=constraints/ditchling_sync.func.sdc $(TOP_VIEWS) \
	  $(call run_layout,flow/floorplan_ditchling_sync.tcl,$(@D)/floorplan.log)

build/ditchling_sync/place/ditchling_sync.odb: build/ditchling_sync/floorplan/ditchling_sync.odb flow/place.tcl \
                                               flow/scan_stitch.tcl $(LAYOUT_COMMON)
	mkdir -p $(@D)
	DESIGN=ditchling_sync BUILD_DIR=build/ditchling_sync SDC=constraints/ditchling_sync.func.sdc $(TOP_VIEWS) \
	  $(call run_layout,flow/place.tcl,$(@D)/place.log)

# PICTURES
pictures: build/sync_channel/place/sync_channel.png build/ditchling_sync/place/ditchling_sync.png

build/sync_channel/place/sync_channel.png: build/sync_channel/place/sync_channel.odb flow/picture.tcl
	DEF=build/sync_channel/place/sync_channel.def IMAGE=$@ $(PICTURE) flow/picture.tcl > $(@D)/picture.log 2>&1

build/ditchling_sync/place/ditchling_sync.png: build/ditchling_sync/place/ditchling_sync.odb flow/picture.tcl
	DEF=build/ditchling_sync/place/ditchling_sync.def IMAGE=$@ $(TOP_VIEWS) $(PICTURE) flow/picture.tcl > $(@D)/picture.log 2>&1

# FLOORPLAN AND SCAN CHECKS
check-floorplan: check-floorplan-sync_channel check-floorplan-cases check-floorplan-ditchling_sync

check-floorplan-sync_channel: place-sync_channel
	tests/check_floorplan sync_channel build/sync_channel/place/sync_channel.def

check-floorplan-ditchling_sync: place-ditchling_sync
	tests/check_floorplan ditchling_sync build/ditchling_sync/place/ditchling_sync.def build/sync_channel/place/sync_channel.lef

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
