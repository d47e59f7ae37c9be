# Glitch power: timed against zero-delay activity of the final netlist

include tools/glitch.mk

GLITCH_DIR ?= $(BUILD)/glitch
GLITCH_SIGNOFF ?= $(BUILD)/signoff/$(TOP)
GLITCH_SPEF ?= $(GLITCH_SIGNOFF)/parasitics/typ_1p20V_25C.spef
GLITCH_REPORT ?= $(GLITCH_SIGNOFF)/report.json
GLITCH_PEAK_REPORT ?= $(GLITCH_SIGNOFF)_peak/report.json
GLITCH_SDF := $(GLITCH_DIR)/$(TOP)_typ.sdf
GLITCH_RUN ?= +case=sustained +duty=100 +period_ns=7.14
GLITCH_TYP_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(SYNTH_MACROS),$(firstword $(wildcard $(PLATFORM_DIR)/lib/$(macro)_typ_1p20V_25C.lib \
  $(KIT_SRAM)/lib/$(macro)_typ_1p20V_25C.lib)))

# Stretches of 930 core cycles in frames 1 to 3 of the sustained run: the
# desired detection of pass 2 (the bench's peak window, frame 2) and the
# stretch half a frame (4,712 cycles) before each
GLITCH_STRETCHES ?= 118856.01-125496.21,152499.69-159139.89,186143.37-192783.57,219787.05-226427.25,253430.73-260070.93,287074.41-293714.61
GLITCH_KINDS ?= ordinary,peak,ordinary,peak,ordinary,peak

# With typical delays the input takes its first packet one sample edge later,
# and the core's whole workload lags the zero-delay run by 3 core cycles. The
# timed run moves its stretches by as much, so that both runs count the same
# cycles, and the ratio holds the bench's figures to that lag.
GLITCH_TIMED_LAG_CYCLES ?= 3
GLITCH_SIM := $(PYTHON) flow/glitch/run_glitch_sim.py --netlist $(FINAL_NETLIST) --bench tb/organza_icr_tb.sv \
  --top flow/glitch/glitch_top.sv --counter $(GLITCH_DIR)/net_toggles --stretches $(GLITCH_STRETCHES) \
  --run "$(GLITCH_RUN)"
GLITCH_SIM_INPUTS := $(GLITCH_DIR)/net_toggles $(FINAL_NETLIST) tb/organza_icr_tb.sv flow/glitch/glitch_top.sv \
  flow/glitch/run_glitch_sim.py tools/glitch.mk
GLITCH_RATIO := $(PYTHON) flow/glitch/glitch_ratio.py --spef $(GLITCH_SPEF) --liberty $(GLITCH_TYP_LIBERTY) \
  --units flow/power/units.txt --kinds $(GLITCH_KINDS) --stretches $(GLITCH_STRETCHES) \
  --timed-lag-cycles $(GLITCH_TIMED_LAG_CYCLES)

.PHONY: glitch-ratio glitch-ratio-test

$(GLITCH_DIR)/net_toggles: flow/glitch/net_toggles.cpp
	@mkdir -p $(@D)
	g++ -O2 -std=c++17 -Wall -o $@ $<

# Typical delays in a layout session of their own, from the power check's parasitics
$(GLITCH_SDF): $(LAYOUT_DIR)/9_final.odb $(GLITCH_SPEF) flow/glitch/typ_sdf.tcl $(BACKEND_SHARED)
	@test -n "$(OPENROAD_EXE)" || { echo "sdf: OPENROAD_EXE is not set (tools/tools.mk)" >&2; exit 1; }
	@mkdir -p $(@D)
	@echo "sdf: corner typ, log in $(GLITCH_DIR)/sdf_typ.log"
	@GLITCH_SPEF=$(GLITCH_SPEF) GLITCH_SDF=$@ $(OPENROAD_EXE) -exit flow/glitch/typ_sdf.tcl \
	  > $(GLITCH_DIR)/sdf_typ.log 2>&1 || { tail -20 $(GLITCH_DIR)/sdf_typ.log; rm -f $@; echo "sdf: FAILED" >&2; exit 1; }
	@grep '^sdf: ' $(GLITCH_DIR)/sdf_typ.log

# The same stretches of the workload with and without delays
$(GLITCH_DIR)/timed/nets.tsv: $(GLITCH_SIM_INPUTS) $(GLITCH_SDF)
	$(GLITCH_SIM) --sdf $(GLITCH_SDF) --lag-cycles $(GLITCH_TIMED_LAG_CYCLES) --work $(GLITCH_DIR)/timed
$(GLITCH_DIR)/zero/nets.tsv: $(GLITCH_SIM_INPUTS)
	$(GLITCH_SIM) --work $(GLITCH_DIR)/zero

glitch-ratio: $(GLITCH_DIR)/timed/nets.tsv $(GLITCH_DIR)/zero/nets.tsv flow/glitch/glitch_ratio.py
	$(GLITCH_RATIO) --timed $(GLITCH_DIR)/timed --zero $(GLITCH_DIR)/zero --report $(GLITCH_REPORT) \
	  $(if $(wildcard $(GLITCH_PEAK_REPORT)),--peak-report $(GLITCH_PEAK_REPORT)) --out $(GLITCH_DIR)/ratio.json

# The ratio on broken toggle logs, and the timed run on a delay file with cells left out
glitch-ratio-test: $(GLITCH_DIR)/timed/nets.tsv $(GLITCH_DIR)/zero/nets.tsv $(GLITCH_SDF)
	$(PYTHON) flow/glitch/glitch_ratio_test.py --ratio "$(GLITCH_RATIO) --report $(GLITCH_REPORT)" \
	  --timed $(GLITCH_DIR)/timed --zero $(GLITCH_DIR)/zero --sdf $(GLITCH_SDF) \
	  --sim '$(GLITCH_SIM)' --work $(GLITCH_DIR)/test
