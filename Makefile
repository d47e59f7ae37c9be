# ORGANZA-ICR build

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

# The layout scripts read the kit and platform folders from the environment
export PDK_ROOT FLOW_HOME

PYTHON ?= python3
PICTURE_EXE ?= openroad
EXTRACTION_EXE ?= openroad
LAYOUT_DIR ?= $(BUILD)/$(TOP)/layout
SCAN_DIR ?= $(BUILD)/$(TOP)/scan
NETLIST ?= $(SYNTH_NETLIST)
SCAN_NETLIST := $(SCAN_DIR)/$(TOP)_scan.v
SCAN_CHAINS := $(SCAN_DIR)/chains.txt
FUNC_SDC ?= flow/constraints/func.sdc
PICTURE ?= doc/layout_placed.png
export LAYOUT_DIR SCAN_DIR NETLIST FUNC_SDC

.PHONY: help synth floorplan stitch place congestion ci-flow picture check-floorplan check-floorplan-test \
  check-flow-test check-stitch-test scan-sim scan-sim-test equivalence-flow early-signoff clean-layout test \
  function-signoff equivalence-final equivalence-final-test FORCE

help:
	@echo "make synth                synthesize $(TOP) into $(SYNTH_NETLIST)"
	@echo "make floorplan            outline, macros, pins, scan flops and power grid"
	@echo "make stitch               global placement and scan chain stitching"
	@echo "make place                placement with timing repair, and its reports"
	@echo "make congestion           global-route overflow in each macro channel"
	@echo "make ci-flow              synthesis through scan stitching with every check"
	@echo "make picture              $(PICTURE) from the placed DEF"
	@echo "make check-floorplan      hold the placed DEF and settings to the floorplan targets"
	@echo "make check-floorplan-test show that the floorplan check fails on broken inputs"
	@echo "make check-flow-test      show that the flow's checks stop it on broken designs"
	@echo "make check-stitch-test    show that the stitching checks stop it on broken designs"
	@echo "make scan-sim             shift, load, capture and unload of the stitched netlist"
	@echo "make scan-sim-test        show that the scan simulation fails on broken chains"
	@echo "make equivalence-flow     equivalence of the stitched netlist with the RTL"
	@echo "make equivalence-final    equivalence of the final netlist with the RTL"
	@echo "make equivalence-final-test show that the final equivalence step fails on a changed gate"
	@echo "make equivalence-release  prove each unit of the RTL equal to release 1.0's, both ways"
	@echo "make equivalence-release-test show that the release proof steps find a gate enable cut by a cycle"
	@echo "make mutant-proofs        prove the surviving mutants equal to the design"
	@echo "make mutant-proofs-test   show that the mutant proofs fail on mutants that differ"
	@echo "make early-signoff        sign-off of the constraints and taps on the stitched layout"
	@echo "make test                 every check that continuous integration runs"
	@echo "make bench-random-start   every bench run from 40 random starts"
	@echo "make assertion-fire-test  show that each RTL assertion fires on bad values after reset"
	@echo "make status-fire-test     show that status_before_next_pass fires on a sequencer cut to let it"
	@echo "make same-word-cut-test   show that the a-posteriori same-word check fires when lane writes stop waiting"
	@echo "make netlist-random-start the reset case on the synthesized netlist from 40 random flop states"
	@echo "make netlist-random-start-test show that it fails with a reset synchronizer flop's reset tied off"
	@echo "make function-signoff     sign-off of the lock, design, bench, coverage and mutants"
	@echo "make gate-cut-test        open each clock gate one cycle late and see its assertion fire"
	@echo "make gate-cut-break-test  show that the gate cut test fails on a removed assertion or gate"
	@echo "make gate-closing-test    see every clock gate close during the workload"
	@echo "make gate-closing-break-test  show that it fails on an enable held at 1"
	@echo "make test-clock-test      see every clock multiplexer pass its test clock in the shift run"
	@echo "make test-clock-break-test  show that it fails with the test clock input tied to 1"
	@echo "make async-reset-test     stop every clock, reset, and see each register of the synthesized netlist known"
	@echo "make async-reset-break-test  show that it fails with one register's reset tied high"
	@echo "make margins              worst slack of each path class, clock insertion and slew, from the sign-off run"
	@echo "make scan-enable-settling settling of scan_en and test_mode at every pin they reach, slow corner"
	@echo "make scan-enable-settling-test show that the settling check fails with its limit cut to 0.5 ns"
	@echo "make handoff              LEF, Liberty, SPEF, SDC, GDS and netlist in $(BUILD)/$(TOP)/handoff"
	@echo "make hold-classes         hold cells of the final layout by the endpoints they feed"
	@echo "make clock-gating         clock-gated share of the registers and the sign-off power split"
	@echo "make idle-window          idle check of the idle variant's power window"
	@echo "make release-1.1          rebuild release 1.1 from its commit under build/releases and sign it off with --release"
	@echo "make release-1.2          the same for release 1.2, the metal-only change on release 1.1"
	@echo "make pin-compare          outline, pins, pin order, taps and grid of the final layout against release 1.1's"
	@echo "make pin-compare-test     show that the pin comparison fails on one moved pin"
	@echo "make pin-table            write flow/pin_places.csv from release 1.1's final DEF"

synth: $(SYNTH_NETLIST)

# Layout stages. Each stage reruns only when the content of its inputs
# changes: its stamp holds their hash and is rewritten only when that differs.
FLOW_SHARED := flow/settings.tcl flow/common.tcl flow/views.tcl
FLOW_CONDITIONS := $(OPENROAD_EXE) $(FLOW_HOME) $(PDK_ROOT) $(TOP)

define stamp
@mkdir -p $(@D)
@{ echo '$(FLOW_CONDITIONS)'; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
@test -n "$(OPENROAD_EXE)" || { echo "layout: OPENROAD_EXE is not set (tools/tools.mk)" >&2; exit 1; }
@echo "layout: $(1), log in $(LAYOUT_DIR)/$(1).log"
@$(OPENROAD_EXE) -exit flow/$(1).tcl > $(LAYOUT_DIR)/$(1).log 2>&1 || { \
  tail -30 $(LAYOUT_DIR)/$(1).log; echo "layout: $(1) FAILED" >&2; exit 1; }
@grep -E '^(outline|column|channel|macro check|scan|spare cells|supply|taps|constraints|timing setup|placed|read registers|repair|stage|congestion)|timing: WNS|GRT-9010' \
  $(LAYOUT_DIR)/$(1).log || true
endef

$(LAYOUT_DIR)/floorplan.stamp: $(NETLIST) $(FLOW_SHARED) flow/floorplan.tcl FORCE
	$(stamp)
$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/floorplan.stamp
	$(call run_stage,floorplan)

$(LAYOUT_DIR)/scan.stamp: $(LAYOUT_DIR)/1_floorplan.odb $(FLOW_SHARED) flow/scan.tcl FORCE
	$(stamp)
$(LAYOUT_DIR)/2_scan.odb: $(LAYOUT_DIR)/scan.stamp
	$(call run_stage,scan)

$(LAYOUT_DIR)/pdn.stamp: $(LAYOUT_DIR)/2_scan.odb $(FLOW_SHARED) flow/pdn.tcl FORCE
	$(stamp)
$(LAYOUT_DIR)/3_pdn.odb: $(LAYOUT_DIR)/pdn.stamp
	$(call run_stage,pdn)

$(LAYOUT_DIR)/global_place.stamp: $(LAYOUT_DIR)/3_pdn.odb $(FLOW_SHARED) flow/global_place.tcl flow/pin_places.csv \
    $(FUNC_SDC) $(wildcard flow/constraints/*.tcl) FORCE
	$(stamp)
$(LAYOUT_DIR)/4_global_place.odb: $(LAYOUT_DIR)/global_place.stamp
	$(call run_stage,global_place)

# Scan chains, stitched by location after global placement
$(LAYOUT_DIR)/scan_stitch.stamp: $(LAYOUT_DIR)/4_global_place.odb $(FLOW_SHARED) flow/scan_stitch.tcl flow/spare_cells.tcl FORCE
	$(stamp)
$(LAYOUT_DIR)/4_1_scan_stitch.odb: $(LAYOUT_DIR)/scan_stitch.stamp
	$(call run_stage,scan_stitch)
$(LAYOUT_DIR)/4_1_scan_stitch.def $(SCAN_NETLIST) $(SCAN_CHAINS): $(LAYOUT_DIR)/4_1_scan_stitch.odb
	@test -f $@ || { echo "layout: $@ is missing after scan_stitch" >&2; exit 1; }

$(LAYOUT_DIR)/detail_place.stamp: $(LAYOUT_DIR)/4_1_scan_stitch.odb $(FLOW_SHARED) flow/detail_place.tcl \
    $(FUNC_SDC) $(wildcard flow/constraints/*.tcl) FORCE
	$(stamp)
$(LAYOUT_DIR)/5_detail_place.odb: $(LAYOUT_DIR)/detail_place.stamp
	$(call run_stage,detail_place)

floorplan: $(LAYOUT_DIR)/3_pdn.odb

stitch: $(LAYOUT_DIR)/4_1_scan_stitch.odb

place: $(LAYOUT_DIR)/5_detail_place.odb
	@$(PYTHON) flow/check_floorplan.py --settings flow/settings.tcl \
	  --floorplan $(LAYOUT_DIR)/1_floorplan.def $(LAYOUT_DIR)/placed.def
	@cat $(LAYOUT_DIR)/reports/detail_place_summary.rpt $(LAYOUT_DIR)/reports/detail_place_area.rpt

# Floorplan and chain check on the stitched design, and the check's own test
STITCHED_DEF := $(LAYOUT_DIR)/4_1_scan_stitch.def

check-floorplan: $(STITCHED_DEF)
	$(PYTHON) flow/check_floorplan.py --settings flow/settings.tcl \
	  --floorplan $(LAYOUT_DIR)/1_floorplan.def $(STITCHED_DEF)

check-floorplan-test: $(STITCHED_DEF)
	$(PYTHON) flow/check_floorplan_test.py --settings flow/settings.tcl \
	  --floorplan $(LAYOUT_DIR)/1_floorplan.def --work $(LAYOUT_DIR)/check_test $(STITCHED_DEF)

# The flow's own checks on broken copies of the grid stage
check-flow-test: $(LAYOUT_DIR)/3_pdn.odb
	$(PYTHON) flow/flow_checks_test.py --exe $(OPENROAD_EXE) --logs $(LAYOUT_DIR)/check_test

# The stitching checks on broken copies of the globally placed design
check-stitch-test: $(LAYOUT_DIR)/4_1_scan_stitch.odb
	$(PYTHON) tests/scan/stitch_checks_test.py --exe $(OPENROAD_EXE) --layout $(LAYOUT_DIR) \
	  --work $(LAYOUT_DIR)/stitch_check

# Scan simulation of the stitched netlist against the synthesized one
SCAN_SIM_ARGUMENTS = --chains $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) --reference $(NETLIST)
export SCAN_SIM_COMMAND

scan-sim: $(SCAN_NETLIST) $(SCAN_CHAINS)
	$(PYTHON) tests/scan/run_scan_sim.py $(SCAN_SIM_ARGUMENTS) --work $(SCAN_DIR)/sim

scan-sim-test: $(SCAN_NETLIST) $(SCAN_CHAINS)
	$(PYTHON) tests/scan/scan_sim_break_test.py $(SCAN_SIM_ARGUMENTS) --work $(SCAN_DIR)/sim_break

ci-flow: check-floorplan check-floorplan-test check-flow-test check-stitch-test

# Equivalence of the flow's last netlist with the RTL
equivalence-flow: $(SCAN_NETLIST)
	$(MAKE) equivalence EQUIV_NETLIST=$(SCAN_NETLIST) EQUIV_NAME=scan_stitch

# Constraints and taps of the flow's last stage, as sign-off reads them
early-signoff: $(STITCHED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(STITCHED_DEF) --out $(BUILD)/signoff/early

# Global-route congestion in each macro channel, for sizing the channels
$(LAYOUT_DIR)/congestion.stamp: $(LAYOUT_DIR)/5_detail_place.odb $(FLOW_SHARED) flow/congestion.tcl FORCE
	$(stamp)
$(LAYOUT_DIR)/reports/congestion.rpt: $(LAYOUT_DIR)/congestion.stamp
	$(call run_stage,congestion)

congestion: $(LAYOUT_DIR)/reports/congestion.rpt
	@$(PYTHON) flow/channel_congestion.py --settings flow/settings.tcl --report $< $(LAYOUT_DIR)/placed.def

# Picture of the placed design
picture: $(PICTURE)

$(PICTURE): $(LAYOUT_DIR)/5_detail_place.odb flow/picture.tcl
	@echo "picture: $@"
	@QT_QPA_PLATFORM=offscreen PICTURE=$@ $(PICTURE_EXE) -no_init -exit flow/picture.tcl \
	  > $(LAYOUT_DIR)/picture.log 2>&1 || { tail -20 $(LAYOUT_DIR)/picture.log; exit 1; }
	@$(PYTHON) flow/png_note.py $@ "Generated by make picture (flow/picture.tcl) from the placed DEF of $(TOP)"

# Project checks, as continuous integration runs them
test:
	$(PYTHON) tests/run_checks.py

# Every bench run from random register and memory contents, one start per seed
BENCH_RANDOM_SEEDS ?= 40
.PHONY: bench-random-start
bench-random-start:
	$(PYTHON) tests/run_bench_assertions.py --build $(BUILD)/bench_random_start --random-start \
	  --seeds $(BENCH_RANDOM_SEEDS)

# Each RTL assertion forced to fail once after reset
.PHONY: assertion-fire-test
assertion-fire-test:
	$(PYTHON) tests/assertions/fire_test.py --build $(BUILD)/assertion_fire

# The held-status case, and the same on a sequencer cut so that the next
# frame's passes end before the status is taken
.PHONY: status-fire-test
status-fire-test:
	$(PYTHON) tests/assertions/status_fire_test.py --build $(BUILD)/status_fire_test

# The a-posteriori store's same-word check on the decoder unit bench, and on
# a copy whose lane writes no longer wait for it
.PHONY: same-word-cut-test
same-word-cut-test:
	$(PYTHON) tests/assertions/same_word_cut_test.py --work $(BUILD)/same_word_cut

# Each clock gate's enable cut, and the cut test on broken inputs
GATE_CUT_PARALLEL ?= 4
.PHONY: gate-cut-test gate-cut-break-test
gate-cut-test:
	$(PYTHON) tests/gates/run_gate_cuts.py --build $(BUILD)/gate_cuts --parallel $(GATE_CUT_PARALLEL)

gate-cut-break-test:
	$(PYTHON) tests/gates/cut_break_test.py --build $(BUILD)/gate_cuts_break

.PHONY: gate-closing-test gate-closing-break-test
gate-closing-test:
	$(PYTHON) tests/gates/run_gate_closing.py --build $(BUILD)/gate_closing

gate-closing-break-test:
	$(PYTHON) tests/gates/closing_break_test.py --build $(BUILD)/gate_closing_break

# The shift run through every clock multiplexer, and the same with the test
# clock input tied to 1, which must fail
.PHONY: test-clock-test test-clock-break-test
test-clock-test:
	$(PYTHON) tests/gates/run_test_clocks.py --build $(BUILD)/test_clocks

test-clock-break-test:
	@status=0; $(PYTHON) tests/gates/run_test_clocks.py --build $(BUILD)/test_clocks_break --stuck \
	  > $(BUILD)/test_clocks_break.log 2>&1 || status=$$?; tail -3 $(BUILD)/test_clocks_break.log; \
	  if [ $$status -eq 1 ] && grep -q 'did not pass every test clock edge' $(BUILD)/test_clocks_break.log; then \
	  echo "test clock break test: PASS, the tied test clock input was caught"; \
	  else echo "test clock break test: FAIL, the tied test clock input was not caught (exit $$status)"; exit 1; fi

# An asynchronous reset with every clock stopped must leave each flop and
# latch of the synthesized netlist at a known value, and the same check must
# fail with one register's reset tied high
.PHONY: async-reset-test async-reset-break-test
async-reset-test: $(SYNTH_NETLIST)
	$(PYTHON) tests/reset/async_reset.py --netlist $(SYNTH_NETLIST) --work $(BUILD)/async_reset

async-reset-break-test: $(SYNTH_NETLIST)
	$(PYTHON) tests/reset/async_reset_break_test.py --netlist $(SYNTH_NETLIST) --work $(BUILD)/async_reset_break

# Sign-off of the lock, the design description, the bench and the mutants
SIGNOFF_CONFIG ?= signoff/$(TOP).toml
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
function-signoff:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/function

clean-layout:
	rm -rf $(LAYOUT_DIR)

FORCE:

# Clock tree, routing and finishing stages
-include flow/backend.mk

# Sign-off of the finished layout: the sign-off command, the shift variant's
# power and drop, the own checks and the scan simulation
OWN_DIR ?= $(BUILD)/$(TOP)/own
.PHONY: signoff own-test signoff-prerequisites signoff-prerequisites-test

# Programs, Python modules and kit files that make signoff and its later
# steps call, looked up before the layout and the sign-off start
fast_view = $(PLATFORM_DIR)/lib/$(1)_fast_1p32V_m55C.lib|$(KIT_SRAM)/lib/$(1)_fast_1p32V_m55C.lib
SIGNOFF_PROGRAMS = signoff klayout tclsh sha256sum $(EXTRACTION_EXE) $(TOOL_PROGRAMS)
SIGNOFF_PYTHON_MODULES = $(PYTHON)=tomllib,numpy,matplotlib $(GDS_PYTHON)=klayout.db python3=json
SIGNOFF_KIT_FILES = $(LIBERTY_FILES) $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(SYNTH_MACROS),$(call fast_view,$(macro))) $(LEF_FILES) $(GDS_LEFS) $(GDS_LAYOUTS) \
  $(PLATFORM_DIR)/sg13g2.map $(PLATFORM_DIR)/rcx_patterns.rules $(PLATFORM_DIR)/setRC.tcl \
  $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_stdcell.v sg13g2_udp.v) \
  $(addprefix $(KIT_SRAM)/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(addsuffix .v,$(SYNTH_MACROS)))
SIGNOFF_PREREQUISITES = --target "make signoff" --program $(SIGNOFF_PROGRAMS) --python $(SIGNOFF_PYTHON_MODULES) \
  --file $(foreach file,$(SIGNOFF_KIT_FILES),'$(file)')

signoff-prerequisites:
	@$(PYTHON) flow/prerequisites.py $(SIGNOFF_PREREQUISITES)

# The same check with the sign-off command off PATH, a Python without
# matplotlib and a kit file missing
signoff-prerequisites-test:
	$(PYTHON) flow/prerequisites_test.py --work $(BUILD)/prerequisites_test --absent-program signoff \
	  --absent-module matplotlib -- $(SIGNOFF_PREREQUISITES)

signoff: signoff-prerequisites $(FINAL_GDS) $(FINAL_DEF) $(FINAL_NETLIST) handoff
	$(PYTHON) signoff/own/run_signoff.py --out $(BUILD)/signoff --work $(OWN_DIR) --layout-exe $(OPENROAD_EXE) \
	  --floorplan-def $(LAYOUT_DIR)/1_floorplan.def --final-def $(FINAL_DEF) --final-netlist $(FINAL_NETLIST) \
	  --taps $(LAYOUT_DIR)/power_taps.toml --scan-sim "$(MAKE) scan-sim SCAN_NETLIST=$(FINAL_NETLIST)" \
	  --scan-sim-timed "$(MAKE) scan-sim-timed CORNER=fast && $(MAKE) scan-sim-timed CORNER=slow" \
	  --equivalence "$(call final_equivalence,$(FINAL_NETLIST),final)" --settling-report $(SETTLING_REPORT) \
	  --random-start "$(MAKE) netlist-random-start RANDOM_START_NETLIST=$(FINAL_NETLIST)"
	$(MAKE) margins
	$(MAKE) ir-reports
	$(MAKE) handoff-package
	$(MAKE) pin-compare

# The density step on a copy of the final GDS without the Metal3 fill, which
# must fail M3.j
DENSITY_TEST_DIR ?= $(BUILD)/density_test
DENSITY_TEST_LAYER ?= Metal3
DENSITY_TEST_RULE ?= M3.j
.PHONY: density-test
density-test: $(FINAL_GDS) flow/remove_fill.py
	@mkdir -p $(DENSITY_TEST_DIR)
	$(GDS_PYTHON) flow/remove_fill.py $(FINAL_GDS) --top $(TOP) --layer $(DENSITY_TEST_LAYER) \
	  -o $(DENSITY_TEST_DIR)/final.gds
	@status=0; $(PYTHON) signoff/own/run_signoff.py --steps density --density-gds $(DENSITY_TEST_DIR)/final.gds \
	  --out $(DENSITY_TEST_DIR)/signoff --work $(DENSITY_TEST_DIR) | tee $(DENSITY_TEST_DIR)/runner.log || status=$$?; \
	  if [ $$status -eq 1 ] && grep -q '^  FAIL  density .*failed: $(DENSITY_TEST_RULE),' $(DENSITY_TEST_DIR)/runner.log; then \
	    echo "density test: PASS, the step failed $(DENSITY_TEST_RULE) without the $(DENSITY_TEST_LAYER) fill"; \
	  else echo "density test: FAIL, the step did not fail $(DENSITY_TEST_RULE) (exit $$status)"; exit 1; fi

# Equivalence of the final netlist with the RTL, as the sign-off runs it
final_equivalence = $(MAKE) equivalence EQUIV_NETLIST=$(1) EQUIV_NAME=$(2)

equivalence-final: $(FINAL_NETLIST)
	$(call final_equivalence,$(FINAL_NETLIST),final)

# The same step on copies of the final netlist, one with a gate changed
equivalence-final-test: $(FINAL_NETLIST)
	$(PYTHON) tests/equivalence/final_break_test.py --netlist $(FINAL_NETLIST) --work $(BUILD)/$(TOP)/equiv_break \
	  --equivalence "$(call final_equivalence,{netlist},{name})"

# Equivalence of the RTL with the release 1.0 RTL from the history, unit by
# unit at each unit's ports, both ways
RELEASE_COMMIT ?= 39afd6d
RELEASE_EQUIV_DIR ?= $(BUILD)/$(TOP)/equiv_release
RELEASE_EQUIV_ARGS ?=
release_equivalence = $(PYTHON) tests/equivalence/release_equivalence.py \
  --synth '$(RELEASE_SYNTH_COMMAND)' --equivalence '$(RELEASE_EQUIV_COMMAND)'

.PHONY: equivalence-release equivalence-release-test
equivalence-release:
	$(release_equivalence) --release $(RELEASE_COMMIT) --work $(RELEASE_EQUIV_DIR) $(RELEASE_EQUIV_ARGS)

# The same steps against the checked-in RTL of HEAD: the unit must pass as it
# is and differ with one gate's enable cut by a cycle. The decoder differs
# from release 1.0 without a cut, so the release cannot serve as reference.
RELEASE_CUT ?= rtl/ldpc_decoder.sv:datapath
RELEASE_CUT_UNIT ?= decoder
equivalence-release-test:
	$(release_equivalence) --release HEAD --work $(RELEASE_EQUIV_DIR)/test_plain --only $(RELEASE_CUT_UNIT) \
	  --direction forward --expect equal
	$(release_equivalence) --release HEAD --work $(RELEASE_EQUIV_DIR)/test_cut --only $(RELEASE_CUT_UNIT) \
	  --direction forward --cut $(RELEASE_CUT) --expect differs

# Proofs that the surviving mutants equal the design, on patched copies of the RTL
MUTANT_DIR ?= $(BUILD)/$(TOP)/mutants
MUTANT_JOBS ?= 3
mutant_proofs = $(PYTHON) tests/mutants/run_mutant_proofs.py --synth '$(MUTANT_SYNTH_COMMAND)' \
  --equivalence '$(MUTANT_EQUIV_COMMAND)' --netlist $(SYNTH_NETLIST) --stages $(SYNTH_STAGES) --jobs $(MUTANT_JOBS)

.PHONY: mutant-proofs mutant-proofs-test
mutant-proofs: $(SYNTH_NETLIST)
	$(mutant_proofs) --work $(MUTANT_DIR)

# The same on a mutant that the bench catches, on a lost reset seen at a port
# and on a rewrite that keeps the function. C1, also caught by the bench, ends
# without an answer and is left out.
MUTANT_TEST ?= C0 R1
mutant-proofs-test: $(SYNTH_NETLIST)
	$(mutant_proofs) --work $(MUTANT_DIR)/test --expect differs $(MUTANT_TEST)
	$(mutant_proofs) --work $(MUTANT_DIR)/test --expect equal E1

# Margins by path class, from the sign-off command's timing tables
MARGINS_SOURCE ?= $(BUILD)/signoff/$(TOP)
.PHONY: margins margins-test
margins:
	$(PYTHON) flow/margins.py $(MARGINS_SOURCE) --settling $(SETTLING_REPORT) > $(BUILD)/signoff/margins.txt
	@echo "margins: $(BUILD)/signoff/margins.txt"

margins-test:
	$(PYTHON) flow/margins_test.py $(MARGINS_SOURCE) $(SETTLING_REPORT)

# Bad-input tests of the own checks
own-test: $(LAYOUT_DIR)/5_detail_place.odb $(SYNTH_NETLIST)
	$(PYTHON) signoff/own/four_state_sim_test.py --work $(OWN_DIR)/four_state_test --netlist $(SYNTH_NETLIST)
	$(PYTHON) signoff/own/layout_targets_test.py --exe $(OPENROAD_EXE) --floorplan $(LAYOUT_DIR)/1_floorplan.def \
	  --placed $(LAYOUT_DIR)/placed.def --work $(OWN_DIR)/layout_test
	$(PYTHON) signoff/own/run_signoff_test.py --work $(OWN_DIR)/runner_test --taps $(LAYOUT_DIR)/power_taps.toml

# Idle check of the idle variant's power window, and its test on broken
# copies of that run and on the peak variant's window
IDLE_RUN ?= $(BUILD)/signoff/$(TOP)_idle
IDLE_DETECT_RUNS ?= $(BUILD)/signoff/$(TOP)_peak
.PHONY: idle-window idle-window-test

idle-window:
	$(PYTHON) signoff/own/idle_window.py --run $(IDLE_RUN) --config signoff/$(TOP)_idle.toml

idle-window-test:
	$(PYTHON) signoff/own/idle_window_test.py --run $(IDLE_RUN) --detect-run $(IDLE_DETECT_RUNS) \
	  --work $(OWN_DIR)/idle_window_test

# Bench run of a netlist from random flop states, one start per seed, and
# the same on a copy whose sample reset synchronizer has its second flop's
# reset pin tied high
RANDOM_START_NETLIST ?= $(SYNTH_NETLIST)
RANDOM_START_SEEDS ?= 40
RANDOM_START_ARGUMENTS = --netlist $(RANDOM_START_NETLIST) --seeds $(RANDOM_START_SEEDS)
.PHONY: netlist-random-start netlist-random-start-test

netlist-random-start: $(RANDOM_START_NETLIST)
	$(PYTHON) signoff/own/netlist_random_start.py $(RANDOM_START_ARGUMENTS) \
	  --work $(OWN_DIR)/random_start_$(basename $(notdir $(RANDOM_START_NETLIST)))

netlist-random-start-test: $(RANDOM_START_NETLIST)
	$(PYTHON) signoff/own/netlist_random_start_test.py $(RANDOM_START_ARGUMENTS) --work $(OWN_DIR)/random_start_test

# Settling of scan_en and test_mode at the slow corner, from the sign-off
# run's parasitics, and its test with the limit cut to 0.5 ns
SETTLING_DEF ?= $(FINAL_DEF)
SETTLING_SIGNOFF ?= $(BUILD)/signoff/$(TOP)
SETTLING_REPORT ?= $(OWN_DIR)/scan_enable_settling.rpt
SETTLING_INPUTS = --exe $(OPENROAD_EXE) --def $(SETTLING_DEF) \
  --spef $(SETTLING_SIGNOFF)/parasitics/slow_1p08V_125C.spef --liberty-copies $(SETTLING_SIGNOFF)/liberty
.PHONY: scan-enable-settling scan-enable-settling-test

scan-enable-settling:
	$(PYTHON) signoff/own/scan_enable_settling.py $(SETTLING_INPUTS) --out $(SETTLING_REPORT)

scan-enable-settling-test:
	$(PYTHON) signoff/own/scan_enable_settling_test.py $(SETTLING_INPUTS) --work $(OWN_DIR)/settling_test

include flow/handoff.mk
include flow/glitch.mk
include flow/ir_reports.mk
include flow/power_sampling.mk
include tests/scan/timed.mk
include flow/reports.mk
include flow/releases.mk

