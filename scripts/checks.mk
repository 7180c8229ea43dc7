# PROJECT CHECKS
# They judge what the flow has left and build nothing, so they run after
# the stages that they read.
CHECKS_DIR ?= build/checks
CHECKS := utilization reset-report flat-timing scan-shift reset-xcheck exit-restart clock-report ir-split antenna-strict \
          views survivors root-gates root-gates-case handshake-cases

.PHONY: checks $(addprefix check-,$(CHECKS)) check-scan-shift-sync_channel check-scan-shift-ditchling_sync \
        check-reset-xcheck-rtl check-reset-xcheck-netlist check-exit-restart check-exit-restart-rtl \
        check-exit-restart-netlist check-views check-scripts-cases check-root-gates check-root-gates-rtl \
        check-root-gates-netlist check-root-gates-case check-handshake-cases check-links check-links-case \
        check-body-start check-body-start-case

SUBMAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# Runs a command into a log, prints its verdict lines (or the end of the
# log when it has none) and keeps its exit status.
run_check = { $(1); } > $(2) 2>&1; status=$$?; grep -E '^(ok|FAIL) ' $(2) || tail -20 $(2); test $$status -eq 0

checks:
	@failed=""; \
	for check in $(CHECKS); do \
	  echo "== $$check"; \
	  $(SUBMAKE) check-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "all checks passed"

# INPUTS
TOP_FINAL ?= build/ditchling_sync/final
PARTITION_FINAL ?= build/sync_channel/final
TOP_CHAINS ?= build/ditchling_sync/place/scan_chains.txt
PARTITION_CHAINS ?= build/sync_channel/place/scan_chains.txt
PARTITION_ABSTRACT ?= build/sync_channel/views/sync_channel.lef
TOP_SYNTH ?= build/ditchling_sync/synth/synth.v
PARTITION_SYNTH ?= build/sync_channel/synth/synth.v
SIGNOFF_DIR ?= build/signoff
PARTITION_LEVEL ?= sync_channel
TOP_LEVEL ?= ditchling_sync
XCHECK_RTL ?= $(call design_files,ditchling_sync)
FLAT_MODES ?= func shift

flat_inputs = TOP_NETLIST=$(1)/final.v TOP_SPEF=$(1)/%s.spef PARTITION_NETLIST=$(2)/final.v PARTITION_SPEF=$(2)/%s.spef

KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS := $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
MEMORY_MODELS := $(addprefix $(KIT_MODELS)/sg13g2_sram/verilog/,RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                   RM_IHPSG13_2P_1024x32_c2_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v)
CELL_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# UTILIZATION AND CHANNELS
check-utilization:
	@mkdir -p $(CHECKS_DIR)
	@$(call run_check,DESIGN=sync_channel DEF=$(PARTITION_FINAL)/final.def $(LAYOUT) scripts/utilization.tcl, \
	  $(CHECKS_DIR)/utilization_sync_channel.log); partition=$$?; \
	$(call run_check,DESIGN=ditchling_sync DEF=$(TOP_FINAL)/final.def PARTITION_LEF=$(PARTITION_ABSTRACT) \
	  $(LAYOUT) scripts/utilization.tcl,$(CHECKS_DIR)/utilization_ditchling_sync.log); top=$$?; \
	test $$partition -eq 0 -a $$top -eq 0

# FLAT TIMING
# The top's netlist with the partition's below each instance, each level
# with its own parasitics. Timing and resets are run once for each mode.
check-flat-timing check-reset-report: check-%:
	@mkdir -p $(CHECKS_DIR)
	@failed=0; \
	for mode in $(FLAT_MODES); do \
	  $(call run_check,MODE=$$mode $(call flat_inputs,$(TOP_FINAL),$(PARTITION_FINAL)) \
	    $(LAYOUT) scripts/$(subst -,_,$*).tcl,$(CHECKS_DIR)/$(subst -,_,$*)_$$mode.log) || failed=1; \
	done; \
	test $$failed -eq 0

check-clock-report:
	@mkdir -p $(CHECKS_DIR)
	@$(call run_check,$(call flat_inputs,$(TOP_FINAL),$(PARTITION_FINAL)) $(LAYOUT) scripts/clock_report.tcl, \
	  $(CHECKS_DIR)/clock_report.log)

# SCAN SHIFT
# The routed netlists run on cell models written from the slow Liberty into
# the check's folder, and on the kit's memory models where they lie.
check-scan-shift: check-scan-shift-sync_channel check-scan-shift-ditchling_sync

scan_inputs_sync_channel = --netlist $(PARTITION_FINAL)/final.v --chains $(PARTITION_CHAINS)
scan_inputs_ditchling_sync = --netlist $(TOP_FINAL)/final.v --netlist $(PARTITION_FINAL)/final.v \
                             --chains $(TOP_CHAINS) --partition-chains $(PARTITION_CHAINS)

check-scan-shift-sync_channel check-scan-shift-ditchling_sync: check-scan-shift-%:
	@mkdir -p $(CHECKS_DIR)/scan_shift_$*
	@python3 scripts/scan_shift.py bench --top $* $(scan_inputs_$*) --liberty $(CELL_LIBERTY) \
	  $(addprefix --model ,$(MEMORY_MODELS)) --output $(CHECKS_DIR)/scan_shift_$*
	@$(call simulate_list,scan_shift_bench,$(CHECKS_DIR)/scan_shift_$*/files.f,FUNCTIONAL) \
	  > $(CHECKS_DIR)/scan_shift_$*/simulation.log 2>&1; \
	python3 scripts/scan_shift.py judge --output $(CHECKS_DIR)/scan_shift_$* \
	  --log $(CHECKS_DIR)/scan_shift_$*/simulation.log --status $$?

# RESET X CHECK
# The RTL and the synthesized netlists run from chip reset with the
# memories unknown.
check-reset-xcheck: check-reset-xcheck-rtl check-reset-xcheck-netlist

xcheck_files_rtl = $(CELL_MODELS) $(MEMORY_MODELS) $(XCHECK_RTL) scripts/reset_xcheck.sv
xcheck_files_netlist = $(CELL_MODELS) $(MEMORY_MODELS) $(PARTITION_SYNTH) $(TOP_SYNTH) scripts/reset_xcheck.sv
xcheck_defines_rtl = FUNCTIONAL
xcheck_defines_netlist = FUNCTIONAL NETLIST

check-reset-xcheck-rtl check-reset-xcheck-netlist: check-reset-xcheck-%:
	@mkdir -p $(CHECKS_DIR)/reset_xcheck_$*
	@printf '%s\n' $(xcheck_files_$*) > $(CHECKS_DIR)/reset_xcheck_$*/files.f
	@$(call run_check,$(call simulate_list,reset_xcheck,$(CHECKS_DIR)/reset_xcheck_$*/files.f,$(xcheck_defines_$*)), \
	  $(CHECKS_DIR)/reset_xcheck_$*/simulation.log) && grep -q '^[0-9]* passed, 0 failed$$' $(CHECKS_DIR)/reset_xcheck_$*/simulation.log

# STOP AND RESTART UNDER TRAFFIC
# The bench's workload run, with the same seed, on the RTL and on the routed
# netlists of both levels. Its table gives each channel's stop, restart and
# rejoin and the other channels' beats while it was down; the bench fails
# the run if any of them misses its bound.
EXIT_SEED ?= 1
EXIT_RTL ?= $(call design_files,ditchling_sync)
EXIT_BENCH ?= tb/sample_source.sv tb/channel_model.sv tb/ditchling_tb.sv
EXIT_PACKAGE ?= rtl/ditchling_pkg.sv

exit_files_rtl = $(CELL_MODELS) $(MEMORY_MODELS) $(EXIT_RTL) $(EXIT_BENCH)
exit_files_netlist = $(CELL_MODELS) $(MEMORY_MODELS) $(PARTITION_FINAL)/final.v $(TOP_FINAL)/final.v $(EXIT_PACKAGE) \
                     $(EXIT_BENCH)

check-exit-restart:
	@mkdir -p $(CHECKS_DIR)
	@$(SUBMAKE) check-exit-restart-rtl; rtl=$$?; \
	$(SUBMAKE) check-exit-restart-netlist; netlist=$$?; \
	cat $(CHECKS_DIR)/exit_restart_rtl.log $(CHECKS_DIR)/exit_restart_netlist.log > $(CHECKS_DIR)/exit_restart.log; \
	test $$rtl -eq 0 -a $$netlist -eq 0

# The verdict needs the bench's pass and all four rows of the table.
check-exit-restart-rtl check-exit-restart-netlist: check-exit-restart-%:
	@mkdir -p $(CHECKS_DIR)/exit_restart_$*
	@printf '%s\n' $(exit_files_$*) > $(CHECKS_DIR)/exit_restart_$*/files.f
	@log=$(CHECKS_DIR)/exit_restart_$*/simulation.log; started=$$(date +%s); \
	$(call simulate_list,ditchling_tb,$(CHECKS_DIR)/exit_restart_$*/files.f,FUNCTIONAL) +test=workload +seed=$(EXIT_SEED) \
	  > $$log 2>&1; status=$$?; \
	{ echo "$* workload run, seed $(EXIT_SEED), $$(( $$(date +%s) - started )) s"; grep '^EXIT ' $$log; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && [ $$(grep -c '^EXIT  *[0-3] ' $$log) -eq 4 ]; then \
	    echo "ok    $*: every bound met"; \
	  else \
	    reason=$$(grep -m1 '^EXIT  missed: ' $$log | sed 's/^EXIT  missed: //'); \
	    echo "FAIL  $*: $${reason:-$$(grep -m1 -E '^(BENCH FAIL|ERROR)' $$log || echo 'no verdict from the bench')}"; \
	  fi; } > $(CHECKS_DIR)/exit_restart_$*.log; \
	cat $(CHECKS_DIR)/exit_restart_$*.log; grep -q '^ok ' $(CHECKS_DIR)/exit_restart_$*.log

# ROOT CLOCK GATES
# Every run of the top's bench, with each channel's partition clock pin watched against the root gates' rules in
# the specification (Clock gate control), on the RTL and on the routed netlists of both levels. The sign-off's
# bench sees only the design's ports, and no port shows these edges, so this bench stands around it. A run passes
# with the bench's pass and the watcher's, and the check needs every run.
ROOT_GATE_BENCH := tests/root_gates/root_gate_tb.sv
ROOT_GATE_RUNS ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
                    designs/ditchling_sync.json)

check-root-gates:
	@mkdir -p $(CHECKS_DIR)
	@$(SUBMAKE) check-root-gates-rtl; rtl=$$?; \
	$(SUBMAKE) check-root-gates-netlist; netlist=$$?; \
	cat $(CHECKS_DIR)/root_gates_rtl.log $(CHECKS_DIR)/root_gates_netlist.log > $(CHECKS_DIR)/root_gates.log; \
	test $$rtl -eq 0 -a $$netlist -eq 0

check-root-gates-rtl check-root-gates-netlist: check-root-gates-%:
	@mkdir -p $(CHECKS_DIR)/root_gates_$*
	@printf '%s\n' $(exit_files_$*) $(ROOT_GATE_BENCH) > $(CHECKS_DIR)/root_gates_$*/files.f
	@for run in $(ROOT_GATE_RUNS); do \
	  name=$${run#+test=}; log=$(CHECKS_DIR)/root_gates_$*/$$name.log; \
	  $(call simulate_list,root_gate_tb,$(CHECKS_DIR)/root_gates_$*/files.f,FUNCTIONAL) $$run +seed=$(EXIT_SEED) \
	    > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && grep -q '^ROOT GATES PASS' $$log; then \
	    echo "ok    $* $$name: $$(grep -m1 '^root gates: ' $$log | sed 's/^root gates: //')"; \
	  else \
	    echo "FAIL  $* $$name: $$(grep -m1 -E '^(ROOT GATE ERROR|ROOT GATES FAIL|BENCH FAIL|ERROR)' $$log \
	      || echo 'no verdict from the bench')"; \
	  fi; \
	done > $(CHECKS_DIR)/root_gates_$*.log; \
	cat $(CHECKS_DIR)/root_gates_$*.log; \
	test $$(grep -c '^ok ' $(CHECKS_DIR)/root_gates_$*.log) -eq $(words $(ROOT_GATE_RUNS))

# The same bench on a bad input: one copy of gate_control whose enable is held at 1, so that a stopped channel's
# clock runs on. The check passes when the workload run fails with the stopped-clock message.
ROOT_GATE_CASE_RTL = $(patsubst %rtl/gate_control.sv,tests/cases/gate_held_open/gate_control.sv,$(EXIT_RTL))

check-root-gates-case:
	@mkdir -p $(CASES_DIR)
	@$(call case_run,check-root-gates-rtl EXIT_RTL="$(ROOT_GATE_CASE_RTL)" ROOT_GATE_RUNS=+test=workload,gate_held_open, \
	  "^FAIL  rtl workload: ROOT GATE ERROR .*channel [0-3]: a rising edge reached the partition's clk_smp while the channel is stopped") \
	  && grep -m1 '^FAIL ' $(CASES_DIR)/gate_held_open.log | sed 's/^FAIL  rtl workload: /ok    gate enable held at 1: /'

# The bench's handshake checks on bad inputs, one copy of channel_power each with the fault that its check exists
# for: a withdrawn restart dropped, a restart after every chip reset whatever pm_req asks, requests ignored for 63
# cycles after a chip reset, and a channel brought back by every chip reset and held up until pm_req has been high.
# Each case passes when its run fails with every message given: the first and, where given, the second.
handshake_case = case=$(strip $(1)); run=$(strip $(2)); log=$(CASES_DIR)/$$case/root_gates_rtl/$$run.log; \
  if $(SUBMAKE) check-root-gates-rtl CHECKS_DIR=$(CASES_DIR)/$$case ROOT_GATE_RUNS=+test=$$run \
       EXIT_RTL="$(patsubst %rtl/channel_power.sv,tests/cases/$(strip $(1))/channel_power.sv,$(EXIT_RTL))" \
       > $(CASES_DIR)/$$case.log 2>&1; then \
    echo "FAIL  $$case: the $$run run passed"; false; \
  elif message=$$(grep -m1 -E $(3) $$log) $(if $(4),&& second=$$(grep -m1 -E $(4) $$log)); then \
    echo "ok    $$case: $${message\#ERROR at }"; \
    $(if $(4),echo "ok    $$case: $$(echo "$$second" | sed 's/^ERROR at //')";) \
  else \
    echo "FAIL  $$case: the $$run run failed without the expected messages"; tail -20 $(CASES_DIR)/$$case.log; false; \
  fi

check-handshake-cases:
	@mkdir -p $(CASES_DIR)
	@$(call handshake_case,restart_dropped,rejoin,"^ERROR .*channel 1: pm_ack did not rise for a restart withdrawn before its acknowledge"); \
	dropped=$$?; \
	$(call handshake_case,restart_after_reset,resets,"^ERROR .*channel [0-3]: pm_ack rose. but pm_req has been low at every core edge"); \
	after=$$?; \
	$(call handshake_case,late_after_reset,resets,"^ERROR .*channel [0-3]: pm_ack rose [0-9.]* core cycles after the chip reset release with pm_req high. not within 20"); \
	late=$$?; \
	$(call handshake_case,held_after_reset,resets,"^ERROR .*channel [0-3]: pm_ack is high after a chip reset during a stop of channel [0-3] and a restart of channel [0-3] with its pm_req low", \
	  "^ERROR .*ring: channel [0-3] status. stopped since a chip reset during a stop of channel [0-3] and a restart of channel [0-3] .* expected 0000"); \
	held=$$?; \
	test $$dropped -eq 0 -a $$after -eq 0 -a $$late -eq 0 -a $$held -eq 0

# BODY START
# The measurement behind the body start accuracy in the specification (Timing flywheel): the top's RTL with symbols of
# random phase at the reset settings, BODY_START_SEEDS runs of 2.5 ms each, three at a time. Each run fails where a
# body lies outside BODY_START_BOUNDS or a first body after a lock does not start where its lock's peak lies; the
# summary needs every run's verdict and sums their histograms into the report. Not part of 'checks', since the
# figures are those of the delivered design: checks-eco2 and the continuous integration run it on ECO 2's sources.
BODY_START_RTL ?= $(call design_files,ditchling_sync)
BODY_START_SEEDS ?= $(shell seq 1 64)
BODY_START_BOUNDS ?= +later_early=4 +later_late=6 +steady_early=4 +steady_late=4
BODY_START_US ?= 2500

check-body-start:
	@mkdir -p $(CHECKS_DIR)/body_start
	@printf '%s\n' $(CELL_MODELS) $(MEMORY_MODELS) $(BODY_START_RTL) tests/body_start/body_start_tb.sv \
	  > $(CHECKS_DIR)/body_start/files.f
	@rm -f $(CHECKS_DIR)/body_start/seed*.log
	@printf '%s\n' $(BODY_START_SEEDS) | xargs -P 3 -I{} sh -c '$(call simulate_list,body_start_tb, \
	  $(CHECKS_DIR)/body_start/files.f,FUNCTIONAL) +seed={} +duration_us=$(BODY_START_US) $(BODY_START_BOUNDS) \
	  > $(CHECKS_DIR)/body_start/seed{}.log 2>&1' || true
	@$(call run_check,python3 scripts/body_start.py --report $(CHECKS_DIR)/body_start/report.txt \
	  $(foreach seed,$(BODY_START_SEEDS),$(CHECKS_DIR)/body_start/seed$(seed).log),$(CHECKS_DIR)/body_start.log)

# The same measurement on a bad input: one run with the bound that the specification gave before the measurement,
# 8 samples early to 3 late for every body, which that run breaks. The check passes when the run fails on a body
# that starts more than 3 samples late.
check-body-start-case:
	@mkdir -p $(CASES_DIR)
	@$(call case_run,check-body-start BODY_START_SEEDS=5 \
	  BODY_START_BOUNDS="+first_early=8 +first_late=3 +later_early=8 +later_late=3",former_body_bound, \
	  "^FAIL body start: .*seed5.log: ERROR at .*starts [4-9] samples after the body") \
	  && grep -m1 -o 'channel [0-3].s .*starts [4-9] samples after the body' $(CASES_DIR)/former_body_bound.log \
	  | sed 's/^/ok    former bound of 8 early to 3 late broken: /'

# LINKS OF THE DOCUMENTS
# The README's relative links and anchors, and the reStructuredText documents' references, files and anchors,
# resolve. The case's documents break each kind of link, and the check must report each one.
DOCUMENTS = README.md $(sort $(wildcard doc/*.rst runs/*.rst tools/README.rst))
LINK_CASE := tests/cases/broken_links
LINK_CASE_MESSAGES := 'README.md: ../../../doc/plan_old.rst: no such file' \
                      'README.md: ../../../doc/releases.rst.release-0-9: no section' \
                      'notes.rst: parser: .*Unknown target name: "release 0.9"' \
                      'record.rst: ../../../runs/000_missing.rst: no such file'

check-links:
	@mkdir -p $(CHECKS_DIR)
	@$(call run_check,python3 scripts/check_links.py $(DOCUMENTS),$(CHECKS_DIR)/links.log)

check-links-case:
	@mkdir -p $(CASES_DIR)
	@log=$(CASES_DIR)/broken_links.log; \
	if python3 scripts/check_links.py $(LINK_CASE)/README.md $(LINK_CASE)/notes.rst $(LINK_CASE)/record.rst \
	     > $$log 2>&1; then \
	  echo "FAIL  the link check passed on broken links"; exit 1; \
	fi; \
	status=0; \
	for expected in $(LINK_CASE_MESSAGES); do \
	  if grep -q -E -- "^FAIL  $(LINK_CASE)/$$expected" $$log; then echo "ok    broken link reported: $$expected"; \
	  else echo "FAIL  not reported: $$expected"; status=1; fi; \
	done; \
	test $$status -eq 0 || { cat $$log; false; }

# IR DROP SHARES
check-ir-split:
	@mkdir -p $(CHECKS_DIR)
	@$(call run_check,python3 scripts/ir_split.py --signoff $(SIGNOFF_DIR) --level $(PARTITION_LEVEL):2.0 \
	  --level $(TOP_LEVEL):1.0 --total 3.0,$(CHECKS_DIR)/ir_split.log)

# STRICT ANTENNA RULES
# The merged top GDS under a stricter copy of the kit's antenna deck, written into the check's folder at run time.
# Sign-off's deck misses nets across a partition's edge. The run takes about 20 minutes on one core.
ANTENNA_ACTION ?= run
KIT_ANTENNA_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc

check-antenna-strict:
	@mkdir -p $(CHECKS_DIR)/antenna_strict
	@$(call run_check,python3 scripts/antenna_strict.py $(ANTENNA_ACTION) --gds $(TOP_FINAL)/final.gds \
	  --top ditchling_sync --kit-deck $(KIT_ANTENNA_DECK) --output $(CHECKS_DIR)/antenna_strict, \
	  $(CHECKS_DIR)/antenna_strict.log)

# HAND-OFF VIEWS
# Each level's abstract against its outline and pins, its delivered constraints against the project's on the routed
# netlist, and its timing model in a context of its own against the flat routed run, at every corner. Views and
# delivered constraints are taken from the view folders, named by level.
TOP_VIEW_DIR ?= build/ditchling_sync/views
PARTITION_VIEW_DIR ?= build/sync_channel/views
VIEW_LEVELS ?= sync_channel ditchling_sync
VIEW_CORNERS ?= slow typ fast
VIEW_MODES ?= func shift

view_dir_sync_channel = $(PARTITION_VIEW_DIR)
view_dir_ditchling_sync = $(TOP_VIEW_DIR)
constraints_sync_channel ?= constraints/sync_channel
constraints_ditchling_sync ?= constraints/ditchling_sync
final_dir_sync_channel = $(PARTITION_FINAL)
final_dir_ditchling_sync = $(TOP_FINAL)
view_inputs = LEVEL=$(1) ABSTRACT=$(view_dir_$(1))/$(1).lef LIBERTY=$(view_dir_$(1))/$(1)_%s.lib \
              DEF=$(final_dir_$(1))/final.def NETLIST=$(final_dir_$(1))/final.v SPEF=$(final_dir_$(1))/%s.spef \
              PARTITION_NETLIST=$(PARTITION_FINAL)/final.v PARTITION_SPEF=$(PARTITION_FINAL)/%s.spef \
              PARTITION_LIBERTY=$(PARTITION_VIEW_DIR)/sync_channel_%s.lib RESULTS=$(CHECKS_DIR)/views

define view_runs
$(call run_check,STEP=abstract $(call view_inputs,$(1)) $(LAYOUT) scripts/view_readback.tcl, \
  $(CHECKS_DIR)/views/$(1).abstract.log) || failed=1; \
for mode in $(VIEW_MODES); do \
  for role in delivered project; do \
    $(call run_check,STEP=constraints ROLE=$$role MODE=$$mode DELIVERED=$(view_dir_$(1))/$(1).$$mode.sdc \
      PROJECT=$(constraints_$(1)).$$mode.sdc $(call view_inputs,$(1)) $(LAYOUT) scripts/view_readback.tcl, \
      $(CHECKS_DIR)/views/$(1).$$mode.$$role.log) || failed=1; \
  done; \
done; \
for corner in $(VIEW_CORNERS); do \
  $(call run_check,STEP=flat CORNER=$$corner PROJECT=$(constraints_$(1)).func.sdc $(call view_inputs,$(1)) \
    $(LAYOUT) scripts/view_readback.tcl,$(CHECKS_DIR)/views/$(1).$$corner.flat.log) || failed=1; \
  python3 scripts/context_netlist.py --liberty $(view_dir_$(1))/$(1)_$$corner.lib --cell $(1) --top $(1)_context \
    --output $(CHECKS_DIR)/views/$(1).$$corner.context.v || failed=1; \
  $(call run_check,STEP=context CORNER=$$corner DELIVERED=$(view_dir_$(1))/$(1).func.sdc \
    CONTEXT_NETLIST=$(CHECKS_DIR)/views/$(1).$$corner.context.v $(call view_inputs,$(1)) \
    $(LAYOUT) scripts/view_readback.tcl,$(CHECKS_DIR)/views/$(1).$$corner.context.log) || failed=1; \
done;
endef

check-views:
	@mkdir -p $(CHECKS_DIR)/views
	@failed=0; \
	$(foreach level,$(VIEW_LEVELS),$(call view_runs,$(level))) \
	test $$failed -eq 0

# SURVIVING MUTANTS OF THE TOP
# Each of the top's five surviving mutants is matched by an unbounded proof of
# the property that keeps it from the ports, on the smallest RTL that holds it.
# An undecided proof fails the check. The five take about a minute.
SURVIVORS_RTL ?= $(call design_files,ditchling_sync)
SURVIVORS_PROOFS ?= tests/formal

check-survivors:
	@mkdir -p $(CHECKS_DIR)
	@$(call run_check,python3 $(SURVIVORS_PROOFS)/survivors.py --output $(CHECKS_DIR)/survivors \
	  $(addprefix --rtl ,$(SURVIVORS_RTL)),$(CHECKS_DIR)/survivors.log)

# BAD INPUTS
# Each check runs on a copy of its input with one fault, and must fail on
# that fault.
CASES_DIR = $(CHECKS_DIR)/cases
case_run = if $(SUBMAKE) $(1) CHECKS_DIR=$(CASES_DIR)/$(strip $(2)) > $(CASES_DIR)/$(strip $(2)).log 2>&1; \
           then echo "check $(strip $(2)) passed on a damaged input"; false; \
           else grep -q $(3) $(CASES_DIR)/$(strip $(2)).log || (tail -30 $(CASES_DIR)/$(strip $(2)).log; false); fi

check-scripts-cases:
	@mkdir -p $(CASES_DIR)
	tclsh tests/cases/damage_checks.tcl $(CASES_DIR) top_def $(TOP_FINAL)/final.def top_netlist $(TOP_FINAL)/final.v \
	  top_spef $(TOP_FINAL)/%s.spef partition_netlist $(PARTITION_FINAL)/final.v \
	  partition_chains $(PARTITION_CHAINS) readout rtl/readout.sv
	$(call case_run,check-utilization TOP_FINAL=$(CASES_DIR)/moved,utilization,"^FAIL  channel u_channel0 to u_channel1")
	$(call case_run,check-reset-report FLAT_MODES=func TOP_FINAL=$(CASES_DIR)/lost,reset_report,"^FAIL  cfg: 0 release registers")
	$(call case_run,check-flat-timing FLAT_MODES=func TOP_FINAL=$(CASES_DIR)/bare,flat_timing,"^FAIL  [0-9]* loaded drivers without parasitics")
	$(call case_run,check-clock-report TOP_FINAL=$(CASES_DIR)/slow_clock,clock_report,"^FAIL  clk_core slow .* insertion")
	$(call case_run,check-scan-shift-sync_channel PARTITION_FINAL=$(CASES_DIR)/chain,scan_shift,"^FAIL  scan bit  0 chain 0 .*a reset in")
	$(call case_run,check-reset-xcheck-rtl XCHECK_RTL="$(subst rtl/readout.sv,$(CASES_DIR)/rtl/readout.sv,$(XCHECK_RTL))", \
	  reset_xcheck,"^FAIL  out_valid")
	$(call case_run,check-exit-restart-rtl EXIT_RTL="$(subst rtl/readout.sv,$(CASES_DIR)/stopped/readout.sv,$(EXIT_RTL))", \
	  exit_restart,"^FAIL  rtl: channel 0: [0-9]* beats of the other channels differed")
	$(call case_run,check-ir-split SIGNOFF_DIR=tests/cases/ir_over_share,ir_split,"^FAIL  sync_channel    VDD")
	@mkdir -p $(CASES_DIR)/antenna_strict/antenna_strict
	@cp tests/cases/antenna_marker/antenna.lyrdb $(CASES_DIR)/antenna_strict/antenna_strict/
	$(call case_run,check-antenna-strict ANTENNA_ACTION=judge,antenna_strict,"^FAIL  Ant.b_Metal3: 1 markers")
	tclsh tests/cases/damage_views.tcl $(CASES_DIR) top_views $(TOP_VIEW_DIR) partition_views $(PARTITION_VIEW_DIR)
	$(call case_run,check-views VIEW_LEVELS=ditchling_sync VIEW_CORNERS=slow VIEW_MODES=func \
	  TOP_VIEW_DIR=$(CASES_DIR)/moved_pin,views_moved_pin,"^FAIL  ditchling_sync abstract: .* north pins .*out_valid (on south)")
	$(call case_run,check-views VIEW_LEVELS=sync_channel VIEW_CORNERS=slow VIEW_MODES=func \
	  PARTITION_VIEW_DIR=$(CASES_DIR)/lost_arc,views_lost_arc,"^FAIL  sync_channel slow ready  *setup context none")
	tclsh tests/formal/damage_readout.tcl rtl/readout.sv $(CASES_DIR)/unwritten/readout.sv
	$(call case_run,check-survivors SURVIVORS_RTL="$(subst rtl/readout.sv,$(CASES_DIR)/unwritten/readout.sv,$(SURVIVORS_RTL))", \
	  survivors,"^FAIL  readout.sv:122 start_time never reset: .*head_read.* at step")
	@echo "every check failed on its damaged input"
