# Synthesis and equivalence commands

TOP ?= organza_icr
BUILD ?= build
PDK_ROOT ?= /opt/pdk
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

# Views of the slow corner, as sign-off reads them: the flow platform's where
# it has them, else the kit's, macros last
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SYNTH_CORNER ?= slow_1p08V_125C
SYNTH_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
macro_view = $(or $(firstword $(wildcard $(PLATFORM_DIR)/lib/$(1)_$(SYNTH_CORNER).lib \
  $(KIT_SRAM)/lib/$(1)_$(SYNTH_CORNER).lib)),$(error no $(SYNTH_CORNER) view of $(1)))
LIBERTY_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(SYNTH_CORNER).lib \
  $(foreach macro,$(SYNTH_MACROS),$(call macro_view,$(macro)))
LEF_FILES := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

# Layout
OPENROAD_EXE ?= laypnr
SCAN_SIM_COMMAND ?= poppy sim -nospecify -f {files} --top {top} {plusargs}
FOUR_STATE_SIM_COMMAND ?= poppy sim -nospecify -f {files} --top {top} --seed {seed} {plusargs}
export FOUR_STATE_SIM_COMMAND

# Bench run of a netlist from a random start. -initreg draws the start state
# of every sequential primitive of the kit's cell models from {seed}.
NETLIST_RANDOM_START_BUILD_COMMAND ?= poppy elab -nospecify -f {files} --top {top}
NETLIST_RANDOM_START_SIM_COMMAND ?= poppy sim --threads 1 -nospecify -initreg random:{seed} -f {files} --top {top} \
  --seed {seed} {plusargs}
export NETLIST_RANDOM_START_BUILD_COMMAND NETLIST_RANDOM_START_SIM_COMMAND

# Programs of the four tools that the build and its sign-off call, for the
# prerequisite check of make signoff
TOOL_PROGRAMS = $(sort $(OPENROAD_EXE) gatesyn eqcheck $(foreach command,SCAN_SIM_COMMAND FOUR_STATE_SIM_COMMAND \
  TIMED_SCAN_SIM_COMMAND NETLIST_RANDOM_START_SIM_COMMAND,$(firstword $($(command)))))

# Synthesis
SYNTH_DIR ?= $(BUILD)/$(TOP)/synth
SYNTH_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
SYNTH_STAGES ?= $(SYNTH_DIR)/stages
SYNTH_REPORTS ?= $(SYNTH_DIR)/reports
SYNTH_SUMMARY ?= $(SYNTH_REPORTS)/summary.txt
SYNTH_LOG ?= $(SYNTH_DIR)/synth.log
SYNTH_SDC ?= flow/constraints/func.sdc
SYNTH_THREADS ?= 4
SYNTH_INPUTS := $(RTL_FILES) $(wildcard flow/constraints/*.sdc flow/constraints/*.tcl) \
  tools/synth.tcl tools/tools.mk

export TOP RTL_FILES LIBERTY_FILES SYNTH_STAGES

$(SYNTH_NETLIST): $(SYNTH_INPUTS)
	@test -n "$(RTL_FILES)" || { echo "synthesis: no RTL files (design.json or RTL_FILES)" >&2; exit 1; }
	@mkdir -p $(SYNTH_DIR)
	@rm -rf $(SYNTH_STAGES) $(SYNTH_REPORTS) $@
	@echo "synthesis: $(TOP) into $@, log in $(SYNTH_LOG)"
	@SYNTH_TOP=$(TOP) SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(SYNTH_SDC) SYNTH_NETLIST=$@ \
	  SYNTH_STAGES=$(SYNTH_STAGES) SYNTH_REPORTS=$(SYNTH_REPORTS) SYNTH_THREADS=$(SYNTH_THREADS) \
	  SYNTH_LIBERTY="$(LIBERTY_FILES)" SYNTH_LEF="$(LEF_FILES)" \
	  gatesyn tools/synth.tcl >$(SYNTH_LOG) 2>&1 || { tail -30 $(SYNTH_LOG); echo "synthesis: FAILED" >&2; exit 1; }
	@grep -E '^synth:|FLOW-040|PROOF-001' $(SYNTH_LOG)
	@if grep -E 'SDC-002' $(SYNTH_LOG) | grep -F '$(dir $(SYNTH_SDC))' | grep -v 'follows the text'; then \
	  echo "synthesis: FAILED, the constraints above did not apply" >&2; rm -f $@; exit 1; fi
	@cat $(SYNTH_SUMMARY)

# Equivalence of a netlist with the RTL, by default the synthesized one:
#   make equivalence EQUIV_NETLIST=path [EQUIV_NAME=name]
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_NAME ?= $(basename $(notdir $(EQUIV_NETLIST)))
EQUIV_ROOT ?= $(BUILD)/$(TOP)/equiv
EQUIV_WALL_S ?= 3600
EQUIV_THREADS ?= 4
EQUIV_CLOCKS ?= core_clk sample_clk test_clk0 test_clk1 test_clk2 test_clk3
EQUIV_CONSTANTS ?= scan_en: 0
EQUIV_REMOVED_PORTS ?= scan_out
# Antenna diodes only load a net; the checker lets them off, and only them
EQUIV_INERT_CELLS ?= sg13g2_antennanp
# Spare cells are taken off the netlist by name before the proof
EQUIV_SPARE_CELLS ?= spare_*
export EQUIV_WALL_S EQUIV_THREADS EQUIV_CLOCKS EQUIV_CONSTANTS EQUIV_REMOVED_PORTS EQUIV_INERT_CELLS EQUIV_SPARE_CELLS

define check_equivalence
tools/equivalence.sh $(1) $(EQUIV_ROOT)/$(2)
endef

.PHONY: equivalence
equivalence: $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	$(call check_equivalence,$(EQUIV_NETLIST),$(EQUIV_NAME))

# Synthesis of a mutated copy of the RTL into {synth}, and equivalence of
# {netlist} with the RTL files {reference}, guided by the stages {stages}
MUTANT_WALL_S ?= 1800
MUTANT_SYNTH_COMMAND ?= $(MAKE) -s synth SYNTH_DIR={synth} SYNTH_STAGES={synth}/stages RTL_FILES="{rtl}"
MUTANT_EQUIV_COMMAND ?= RTL_FILES="{reference}" SYNTH_STAGES={stages} EQUIV_WALL_S=$(MUTANT_WALL_S) \
  tools/equivalence.sh {netlist} {work}

# Simulation of the RTL bench with a value dump, for the power log
POWER_ACTIVITY_BUILD_COMMAND ?= poppy verilate --binary --timing --trace -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --timescale 1ns/1ps --Mdir {work} --top-module {top} -o {program} {files}

# Synthesis of a copy of a unit's RTL into {synth}, and its equivalence with
# other RTL files {reference} from a reset, for the release comparison
RELEASE_WALL_S ?= 1200
RELEASE_SYNTH_COMMAND ?= $(MAKE) -s synth TOP={top} SYNTH_DIR={synth} SYNTH_STAGES={synth}/stages \
  SYNTH_SDC={sdc} RTL_FILES="{rtl}"
RELEASE_EQUIV_COMMAND ?= EQUIV_WALL_S=$(RELEASE_WALL_S) tools/equivalence_release.sh {top} {netlist} {work} \
  {stages} "{reference}" "{clocks}" "{resets}" "{held}" "{removed}"
