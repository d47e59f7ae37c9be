# ECO sign-off

ECO_SOURCE ?= $(BUILD)/eco/src
ECO_DESIGN ?= $(ECO_SOURCE)/design.json
ECO_DIR ?= $(BUILD)/$(TOP)/eco
ECO_LAYOUT_DIR ?= $(ECO_DIR)/layout
ECO_FINAL_DEF ?= $(ECO_LAYOUT_DIR)/final.def
ECO_FINAL_NETLIST ?= $(ECO_LAYOUT_DIR)/final.v
ECO_FINAL_GDS ?= $(ECO_DIR)/final.gds
ECO_SYNTH_NETLIST ?= $(ECO_DIR)/patched.v
ECO_BINDING ?= $(ECO_DIR)/binding.csv
ECO_HANDOFF_DIR ?= $(ECO_DIR)/handoff
ECO_OWN_DIR ?= $(ECO_DIR)/own
ECO_SCAN_DIR ?= $(ECO_OWN_DIR)/scan
ECO_TIMED_DIR ?= $(ECO_SCAN_DIR)/timed
ECO_SIGNOFF_DIR ?= $(BUILD)/signoff/eco
ECO_CONFIG ?= signoff/$(TOP)_eco.toml
ECO_SETTLING_REPORT ?= $(ECO_OWN_DIR)/scan_enable_settling.rpt
ECO_USED_SPARES ?= $(ECO_OWN_DIR)/used_spares.list
ECO_USED_TABLE := $(ECO_HANDOFF_DIR)/used_spares.txt

# The ECO keeps release 1.1's scan chains
ECO_CHAINS ?= $(SCAN_CHAINS)

# Stages that make the patched sources and the ECO layout
ECO_SOURCE_TARGET ?= eco-source
ECO_LAYOUT_TARGET ?= eco-final

ECO_RTL_FILES = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(ECO_DESIGN) 2>/dev/null)
ECO_SIGNOFF_MAIN := $(ECO_SIGNOFF_DIR)/$(basename $(notdir $(ECO_CONFIG)))

# Entries of the configurations' [vars], so that they judge the folders given here
ECO_VARS = eco_source=$(ECO_SOURCE) eco_dir=$(ECO_DIR) release_layout=$(LAYOUT_DIR)

.PHONY: eco-signoff eco-function-signoff eco-handoff eco-handoff-views eco-ir-reports eco-margins eco-synth-hints \
  eco-scan-sim eco-scan-sim-timed eco-equivalence-final eco-netlist-random-start eco-used-spares-test \
  eco-equivalence-test eco-long-nets-test eco-proof-names-test

# Release rules on the ECO layout. Every file of the ECO's layout folder and
# every input that only the ECO layout stage may write is marked old with -o,
# so that no release stage, GDS merge, fill or scan stitching remakes it.
# LAYOUT_READ_ONLY reaches nested makes too, where -o does not, and stops
# any stage there.
ECO_LAYOUT_FILES = $(addprefix $(ECO_LAYOUT_DIR)/,1_floorplan.odb 1_floorplan.def 2_scan.odb 3_pdn.odb \
  4_global_place.odb 4_1_scan_stitch.odb 4_1_scan_stitch.def 5_detail_place.odb placed.def 6_cts.odb 7_grt.odb \
  8_drt.odb 8_1_eco.odb 9_final.odb final.def final.v unfilled.gds power_taps.toml reports/congestion.rpt) \
  $(ECO_FINAL_GDS) $(ECO_SYNTH_NETLIST) $(ECO_CHAINS) $(ECO_SCAN_DIR)/$(TOP)_scan.v $(SYNTH_NETLIST)
ECO_RELEASE_RULES = --no-print-directory $(addprefix -o ,$(ECO_LAYOUT_FILES)) LAYOUT_READ_ONLY=1 \
  LAYOUT_DIR=$(ECO_LAYOUT_DIR) FINAL_DEF=$(ECO_FINAL_DEF) FINAL_NETLIST=$(ECO_FINAL_NETLIST) \
  FINAL_GDS=$(ECO_FINAL_GDS) HANDOFF_DIR=$(ECO_HANDOFF_DIR) SCAN_DIR=$(ECO_SCAN_DIR) SCAN_CHAINS=$(ECO_CHAINS) \
  NETLIST=$(ECO_SYNTH_NETLIST) TIMED_DIR=$(ECO_TIMED_DIR) OWN_DIR=$(ECO_OWN_DIR) \
  SETTLING_REPORT=$(ECO_SETTLING_REPORT) SIGNOFF_CONFIG=$(ECO_CONFIG) HANDOFF_SIGNOFF=$(ECO_SIGNOFF_MAIN) \
  HANDOFF_SIGNOFF_SHIFT=$(ECO_SIGNOFF_MAIN)_shift HANDOFF_SIGNOFF_PEAK=$(ECO_SIGNOFF_MAIN)_peak

# Used spares, checked against the ECO layout, with the ties that feed them
ECO_USED_INPUTS = $(ECO_BINDING) $(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST) eco/used_spares.py
used_spares = $(PYTHON) eco/used_spares.py --binding $(ECO_BINDING) --def $(ECO_FINAL_DEF) \
  --netlist $(ECO_FINAL_NETLIST)

$(ECO_USED_SPARES): $(ECO_USED_INPUTS)
	@mkdir -p $(@D)
	$(used_spares) --list $@

$(ECO_USED_TABLE): $(ECO_USED_INPUTS)
	@mkdir -p $(@D)
	$(used_spares) --table $@

eco-used-spares-test:
	$(PYTHON) eco/used_spares_test.py --work $(ECO_OWN_DIR)/used_spares_test

# Span over which a net of the change needs an inverter pair ("a few hundred
# microns"), and the long-net check on a good, a long and a broken estimate
ECO_PAIR_BOUND_UM ?= 450
eco-long-nets-test:
	$(PYTHON) eco/long_nets_test.py --work $(ECO_OWN_DIR)/long_nets_test

# Function checks of the patched sources
eco-function-signoff: $(ECO_SOURCE_TARGET)
	signoff run $(ECO_CONFIG) $(addprefix -D ,$(ECO_VARS)) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/eco_function

# Synthesis of the patched RTL. The ECO netlist is not built from it, but its
# stages name the patched RTL's registers, which the final proof takes as hints.
ECO_HINT_DIR ?= $(ECO_OWN_DIR)/synth_hints
ECO_HINT_NETLIST := $(ECO_HINT_DIR)/$(TOP).v
ECO_HINT_STAGES := $(ECO_HINT_DIR)/stages

eco-synth-hints: $(ECO_SOURCE_TARGET)
	@test -n "$(ECO_RTL_FILES)" || { echo "eco: no RTL files in $(ECO_DESIGN)" >&2; exit 1; }
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_HINT_DIR) SYNTH_NETLIST=$(ECO_HINT_NETLIST) \
	  SYNTH_STAGES=$(ECO_HINT_STAGES) RTL_FILES="$(ECO_RTL_FILES)"

# Hand-off views, then the package once the sign-off has run
eco-handoff-views: $(ECO_LAYOUT_TARGET) $(ECO_USED_TABLE)
	$(MAKE) $(ECO_RELEASE_RULES) handoff

eco-handoff: eco-handoff-views
	$(MAKE) $(ECO_RELEASE_RULES) handoff-package

eco-ir-reports:
	$(MAKE) $(ECO_RELEASE_RULES) ir-reports IR_SOURCE=$(ECO_SIGNOFF_MAIN) IR_SHIFT_SOURCE=$(ECO_SIGNOFF_MAIN)_shift \
	  IR_PEAK_SOURCE=$(ECO_SIGNOFF_MAIN)_peak IR_DIR=$(ECO_HANDOFF_DIR)/ir IR_NOTE="make eco-ir-reports"

eco-margins:
	$(PYTHON) flow/margins.py $(ECO_SIGNOFF_MAIN) --settling $(ECO_SETTLING_REPORT) > $(ECO_SIGNOFF_DIR)/margins.txt
	@echo "margins: $(ECO_SIGNOFF_DIR)/margins.txt"

# Own steps on the ECO netlist. The scan simulations compare it with the
# netlist at binding, which holds every spare, and check that the unused
# spare flops still sit on their ties.
eco-scan-sim: $(ECO_FINAL_NETLIST) $(ECO_SYNTH_NETLIST) $(ECO_USED_SPARES)
	$(PYTHON) tests/scan/run_scan_sim.py --chains $(ECO_CHAINS) --netlist $(ECO_FINAL_NETLIST) \
	  --reference $(ECO_SYNTH_NETLIST) --used-spares $(ECO_USED_SPARES) --work $(ECO_SCAN_DIR)/sim

eco-scan-sim-timed: check-corner $(ECO_FINAL_NETLIST) $(ECO_SYNTH_NETLIST) $(ECO_USED_SPARES)
	$(MAKE) $(ECO_RELEASE_RULES) $(ECO_TIMED_DIR)/$(TOP)_$(CORNER).sdf
	$(PYTHON) tests/scan/run_scan_sim_timed.py --chains $(ECO_CHAINS) --netlist $(ECO_FINAL_NETLIST) \
	  --reference $(ECO_SYNTH_NETLIST) --used-spares $(ECO_USED_SPARES) --corner $(CORNER) \
	  --sdf $(ECO_TIMED_DIR)/$(TOP)_$(CORNER).sdf --work $(ECO_TIMED_DIR)/sim_$(CORNER)

# The used spares stay in the proof as function cells, and only the unused
# ones are let off. The proof reads a copy of the ECO netlist in which the
# bound spare flip-flops carry the names of the RTL registers they stand for
# (eco/proof_names.py), so that they pair with those registers; the copy's
# used-spare list leaves them out, since they are no longer spare by name.
ECO_PROOF_DIR ?= $(ECO_OWN_DIR)/proof_names
ECO_PROOF_NETLIST := $(ECO_PROOF_DIR)/final_named.v
ECO_PROOF_USED := $(ECO_PROOF_DIR)/used_spares.list

eco-equivalence-final: $(ECO_FINAL_NETLIST) $(ECO_USED_SPARES) $(ECO_BINDING) eco-synth-hints
	@mkdir -p $(ECO_PROOF_DIR)
	$(PYTHON) eco/proof_names.py --binding $(ECO_BINDING) --netlist $(ECO_FINAL_NETLIST) --hints $(ECO_HINT_NETLIST) \
	  --used $(ECO_USED_SPARES) --out-netlist $(ECO_PROOF_NETLIST) --out-used $(ECO_PROOF_USED)
	RTL_FILES="$(ECO_RTL_FILES)" SYNTH_STAGES=$(ECO_HINT_STAGES) EQUIV_USED_SPARES=$(ECO_PROOF_USED) \
	  tools/equivalence.sh $(ECO_PROOF_NETLIST) $(ECO_OWN_DIR)/equiv_final

eco-proof-names-test:
	$(PYTHON) eco/proof_names_test.py --work $(ECO_OWN_DIR)/proof_names_test

eco-netlist-random-start: $(ECO_FINAL_NETLIST) $(ECO_SOURCE_TARGET)
	$(PYTHON) signoff/own/netlist_random_start.py --netlist $(ECO_FINAL_NETLIST) --seeds $(RANDOM_START_SEEDS) \
	  --design $(ECO_DESIGN) --work $(ECO_OWN_DIR)/random_start_final

# Sign-off of the ECO layout: the main configuration, its variants and every
# own step, then the margins, the IR reports and the hand-off package. The
# runner's make commands go through a variable, so that make -n only prints them.
eco_make = $(MAKE) --no-print-directory

eco-signoff: signoff-prerequisites $(ECO_SOURCE_TARGET) $(ECO_LAYOUT_TARGET) eco-handoff-views eco-synth-hints \
    $(ECO_USED_SPARES)
	$(PYTHON) signoff/own/run_signoff.py --out $(ECO_SIGNOFF_DIR) --work $(ECO_OWN_DIR) --layout-exe $(OPENROAD_EXE) \
	  --config $(ECO_CONFIG) --shift-config signoff/$(TOP)_eco_shift.toml --peak-config signoff/$(TOP)_eco_peak.toml \
	  --idle-config signoff/$(TOP)_eco_idle.toml --density-config signoff/$(TOP)_eco_density.toml \
	  $(addprefix --define ,$(ECO_VARS)) --design $(ECO_DESIGN) \
	  --floorplan-def $(ECO_LAYOUT_DIR)/1_floorplan.def --final-def $(ECO_FINAL_DEF) \
	  --final-netlist $(ECO_FINAL_NETLIST) --taps $(ECO_LAYOUT_DIR)/power_taps.toml \
	  --scan-sim "$(eco_make) eco-scan-sim" \
	  --scan-sim-timed "$(eco_make) eco-scan-sim-timed CORNER=fast && $(eco_make) eco-scan-sim-timed CORNER=slow" \
	  --equivalence "$(eco_make) eco-equivalence-final" --settling-report $(ECO_SETTLING_REPORT) \
	  --random-start "$(eco_make) eco-netlist-random-start" \
	  --long-nets "$(PYTHON) eco/long_nets.py $(ECO_DIR)/net_estimates.csv --bound-um $(ECO_PAIR_BOUND_UM)"
	$(MAKE) eco-margins
	$(MAKE) eco-ir-reports
	$(MAKE) eco-handoff

# The final proof on copies of the release's stitched netlist with a spare
# inverter pair put into a net: kept when listed, caught when not
ECO_EQUIVALENCE_TEST_NETLIST ?= $(SCAN_NETLIST)

eco-equivalence-test: $(ECO_EQUIVALENCE_TEST_NETLIST)
	$(PYTHON) tests/equivalence/eco_spares_test.py --netlist $(ECO_EQUIVALENCE_TEST_NETLIST) \
	  --work $(ECO_OWN_DIR)/equivalence_test \
	  --equivalence "EQUIV_USED_SPARES={used} $(eco_make) equivalence EQUIV_NETLIST={netlist} \
	  EQUIV_NAME={name} EQUIV_ROOT=$(ECO_OWN_DIR)/equivalence_test/proofs"
