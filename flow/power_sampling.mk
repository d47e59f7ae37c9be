# Activity windows by cluster sampling

POWER_DIR ?= $(BUILD)/power_sampling
POWER_SIGNOFF ?= $(BUILD)/signoff/$(TOP)
POWER_RUN ?= +case=sustained +duty=100 +period_ns=7.14
POWER_UNITS := flow/power/units.txt
POWER_PHASE_SIGNALS := u_sequencer.state,u_sequencer.desired_stage,m_axis_tvalid
POWER_LOG := $(POWER_DIR)/power_log.tsv
POWER_NETLIST ?= $(LAYOUT_DIR)/final.v
POWER_GATE_CELL := sg13g2_slgcp_1
POWER_SUBTREES := $(POWER_DIR)/clock_subtrees.tsv
KIT_SRAM_MODELS := $(KIT_SRAM)/verilog
POWER_SOURCES := $(KIT_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(foreach macro,$(SYNTH_MACROS),$(KIT_SRAM_MODELS)/$(macro).v) \
  tests/unit/models/sg13g2_slgcp_1.sv tests/unit/models/sg13g2_mux2_2.sv \
  $(RTL_FILES) tb/organza_icr_tb.sv flow/power/activity_top.sv
export POWER_ACTIVITY_BUILD_COMMAND

.PHONY: power-sampling power-sampling-test

$(POWER_DIR)/vcd_toggles: flow/power/vcd_toggles.cpp
	@mkdir -p $(@D)
	g++ -O2 -std=c++17 -Wall -o $@ $<

$(POWER_DIR)/obj/activity: $(POWER_SOURCES)
	@mkdir -p $(@D)
	@echo "power sampling: building the bench with a value dump, log in $(POWER_DIR)/build.log"
	@$(subst {files},$(POWER_SOURCES),$(subst {program},activity,$(subst {top},power_activity_top,$(subst \
	  {work},$(POWER_DIR)/obj,$(POWER_ACTIVITY_BUILD_COMMAND))))) > $(POWER_DIR)/build.log 2>&1 || { \
	  tail -20 $(POWER_DIR)/build.log; echo "power sampling: build FAILED" >&2; exit 1; }

# Trace the clock tree below each clock gate of the layout's netlist
$(POWER_SUBTREES): $(POWER_NETLIST) flow/power/clock_subtrees.py
	@mkdir -p $(@D)
	$(PYTHON) flow/power/clock_subtrees.py --netlist $(POWER_NETLIST) --liberty $(LIBERTY_FILES) \
	  --gate-cell $(POWER_GATE_CELL) --gate-pin GCLK --out $@

# Run the workload with its dump into a pipe, and count toggles per unit, gated
# clock and cycle over a window that holds both the sign-off's and the bench's own
$(POWER_LOG): $(POWER_DIR)/obj/activity $(POWER_DIR)/vcd_toggles $(POWER_UNITS) $(POWER_SIGNOFF)/report.json \
  $(POWER_SUBTREES)
	@rm -f $(POWER_DIR)/dump.vcd $@
	@mkfifo $(POWER_DIR)/dump.vcd
	@window=$$($(PYTHON) -c 'import json,re,sys; notes=" ".join(json.load(open(sys.argv[1]))["checks"]["power"]["notes"]); \
	  found=re.search(r"counted from ([\d.]+) to ([\d.]+) ns", notes); print(int(float(found[1])) - 1000, int(float(found[2])) + 1000)' \
	  $(POWER_SIGNOFF)/report.json); set -- $$window; \
	  echo "power sampling: logging $$1 to $$2 ns of the workload run"; \
	  clocks=$$(awk -F'\t' 'NR > 1 && !seen[$$2]++ {print $$2}' $(POWER_SUBTREES) | paste -sd,); \
	  $(POWER_DIR)/vcd_toggles $(POWER_DIR)/dump.vcd $(POWER_UNITS) power_activity_top.bench.dut 7140 3570 \
	    $${1}000 $${2}000 $(POWER_PHASE_SIGNALS) "$$clocks" > $@.part & counter=$$!; \
	  $(POWER_DIR)/obj/activity $(POWER_RUN) +dump=$(POWER_DIR)/dump.vcd +dump_from_ns=$$(( $$1 - 100 )) \
	    > $(POWER_DIR)/run.log 2>&1 || { echo "power sampling: the bench run FAILED" >&2; kill $$counter; exit 1; }; \
	  wait $$counter; grep -q '^BENCH PASS' $(POWER_DIR)/run.log
	@rm -f $(POWER_DIR)/dump.vcd
	@mv $@.part $@

power-sampling: $(POWER_LOG)
	$(PYTHON) flow/power/power_sampling.py --log $(POWER_LOG) --units $(POWER_UNITS) \
	  --instances $(POWER_SIGNOFF)/power/instances.tsv --report $(POWER_SIGNOFF)/report.json \
	  --subtrees $(POWER_SUBTREES) --busy $$(awk '/^FIGURE busy_from_ns/{a=$$3} /^FIGURE busy_to_ns/{b=$$3} END{print a, b}' $(POWER_DIR)/run.log) \
	  --table $(POWER_DIR)/phases.json

power-sampling-test: $(POWER_LOG) $(POWER_DIR)/vcd_toggles
	$(PYTHON) flow/power/power_sampling_test.py --log $(POWER_LOG) --units $(POWER_UNITS) \
	  --signoff $(POWER_SIGNOFF) --run-log $(POWER_DIR)/run.log --work $(POWER_DIR)/test \
	  --subtrees $(POWER_SUBTREES) --netlist $(POWER_NETLIST) --liberty "$(LIBERTY_FILES)" --gate-cell $(POWER_GATE_CELL) \
	  --toggles $(POWER_DIR)/vcd_toggles
