# TOOL COMMANDS
SYNTH := gatesyn
PLACE_ROUTE := laypnr
SIMULATE := poppy
EQUIVALENCE := eqcheck

# LIBRARIES
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow

# Slow corner. The standard cells come first, as they set the units.
SLOW_LIBRARIES := \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# LAYOUT
# Arguments: the stage script. The script sets its own thread count, and calls the hooks that layout_hooks.tcl gives
# for commands of the router's own.
LAYOUT_HOOKS := tools/layout_hooks.tcl
LAYOUT = LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(PLACE_ROUTE) -exit

# SYNTHESIS
# Arguments: top module, constraints, output folder, then the RTL files in order.
SYNTHESIZE = SLOW_LIBRARIES="$(SLOW_LIBRARIES)" TECH_LEF=$(TECH_LEF) $(SYNTH) tools/synth.tcl

# Reference for proving a layout netlist against the RTL: the chains drive scan_out there, where the RTL ties it low.
# Arguments: top module, output file, RTL files.
layout_reference = $(SYNTH) ref --top $(1) $(addprefix --lib ,$(SLOW_LIBRARIES)) \
                   $(if $(filter ditchling_sync,$(1)),--blackbox sync_channel) --remove-port scan_out -o $(2) $(3)

# SIMULATION
# Four-state run of the files that a list names, with the timing checks of the kit's models left out, on at most
# four threads. Arguments: top module, file list, macros to define.
simulate_list = $(SIMULATE) sim -nospecify --seed 1 --threads 4 --build-threads 4 $(addprefix -D ,$(3)) --top $(1) -f $(2)

# EQUIVALENCE OF A PLACED LEVEL
# The chains' scan_out ports come off both sides and scan_en is held low, so the placed netlist is compared with the
# RTL in functional mode. The checker refuses paths through links and inputs in its working folder, so it runs in
# the level's real build folder with the inputs one folder below.
equiv-place-%: place-%
	python3 scripts/drop_output_ports.py build/$*/place/$*.v $* build/$*/place/$*.noscan.v scan_out
	sed -e "s#synth/ref.v'#synth/ref_layout.v'#; s#synth/ref.v.boxes#synth/ref_layout.v.boxes#g" \
	    -e "s#synth/synth.v#place/$*.noscan.v#; s#synth/equiv_report.json#place/equiv_report.json#" \
	    build/$*/synth/equiv.yaml > build/$*/place/equiv.yaml
	echo "constants: {scan_en: 0}" >> build/$*/place/equiv.yaml
	cd $$(realpath build/$*) && $(EQUIVALENCE) --config place/equiv.yaml > place/equiv.log 2>&1 \
	  || (tail -20 place/equiv.log; false)
	grep -q "Verdict: EQUIVALENT" build/$*/place/equiv.log
