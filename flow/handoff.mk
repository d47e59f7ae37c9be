# Hand-off views of the finished layout

HANDOFF_DIR ?= $(BUILD)/$(TOP)/handoff
HANDOFF_CORNERS := slow fast
HANDOFF_MODES := func capture shift
HANDOFF_LEF := $(HANDOFF_DIR)/$(TOP).lef
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef)
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(mode).sdc)
HANDOFF_MODEL_STAMPS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/model_$(corner).stamp)
HANDOFF_LIBERTY := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib)
HANDOFF_SHIFT_STAMPS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/model_shift_$(corner).stamp)
HANDOFF_SHIFT_LIBERTY := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_shift_$(corner).lib)
HANDOFF_COPIES := $(HANDOFF_DIR)/final.gds $(HANDOFF_DIR)/final.v $(HANDOFF_DIR)/chains.txt
HANDOFF_CHAINS_DOC := $(HANDOFF_DIR)/chains.rst
HANDOFF_SPARES := $(HANDOFF_DIR)/spare_cells.txt
HANDOFF_INPUTS := $(LAYOUT_DIR)/9_final.odb $(BACKEND_SHARED) $(BACKEND_CONSTRAINTS)
export HANDOFF_DIR

.PHONY: handoff handoff-check-test

# Run a hand-off session: name, environment, script
define run_handoff
@test -n "$(OPENROAD_EXE)" || { echo "handoff: OPENROAD_EXE is not set (tools/tools.mk)" >&2; exit 1; }
@echo "handoff: $(1), log in $(HANDOFF_DIR)/$(1).log"
@$(2) $(OPENROAD_EXE) -exit flow/$(3).tcl > $(HANDOFF_DIR)/$(1).log 2>&1 || { \
  tail -30 $(HANDOFF_DIR)/$(1).log; echo "handoff: $(1) FAILED" >&2; exit 1; }
@grep -E '^(handoff|parasitics): ' $(HANDOFF_DIR)/$(1).log || true
endef

# Abstract and constraints of each mode
$(HANDOFF_DIR)/views.stamp: $(HANDOFF_INPUTS) flow/handoff.tcl FORCE
	$(stamp)
$(HANDOFF_LEF): $(HANDOFF_DIR)/views.stamp
	$(call run_handoff,views,,handoff)
$(HANDOFF_SDC): $(HANDOFF_LEF)
	@test -f $@ || { echo "handoff: $@ is missing after the views session" >&2; exit 1; }

# Parasitics of each corner, extracted from the final DEF as sign-off extracts
# them. The layout program's extraction reads far less wire resistance.
HANDOFF_EXTRACTION := $(HANDOFF_DIR)/extraction.stamp
$(HANDOFF_EXTRACTION): $(FINAL_DEF) flow/handoff_extract.tcl flow/settings.tcl FORCE
	$(stamp)
$(HANDOFF_SPEF) &: $(HANDOFF_EXTRACTION)
	@mkdir -p $(HANDOFF_DIR)
	@echo "handoff: extraction, log in $(HANDOFF_DIR)/extraction.log"
	@LAYOUT_DIR=$(LAYOUT_DIR) $(EXTRACTION_EXE) -no_init -exit flow/handoff_extract.tcl \
	  > $(HANDOFF_DIR)/extraction.log 2>&1 || { tail -20 $(HANDOFF_DIR)/extraction.log; \
	  echo "handoff: extraction FAILED" >&2; exit 1; }
	@grep -E '^extraction: ' $(HANDOFF_DIR)/extraction.log

# Timing model of each corner, in a session of its own
$(HANDOFF_MODEL_STAMPS): $(HANDOFF_DIR)/model_%.stamp: $(HANDOFF_DIR)/$(TOP)_%.spef $(HANDOFF_INPUTS) \
    flow/handoff_model.tcl FORCE
	$(stamp)
$(HANDOFF_LIBERTY): $(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_DIR)/model_%.stamp
	$(call run_handoff,model_$*,HANDOFF_CORNER=$*,handoff_model)

# Shift-mode model of each corner. Capture gives the same port slacks in the
# flat sign-off timing, so it has no model of its own.
$(HANDOFF_SHIFT_STAMPS): $(HANDOFF_DIR)/model_shift_%.stamp: $(HANDOFF_DIR)/$(TOP)_%.spef $(HANDOFF_INPUTS) \
    flow/handoff_model.tcl FORCE
	$(stamp)
$(HANDOFF_SHIFT_LIBERTY): $(HANDOFF_DIR)/$(TOP)_shift_%.lib: $(HANDOFF_DIR)/model_shift_%.stamp
	$(call run_handoff,model_shift_$*,HANDOFF_CORNER=$* HANDOFF_MODE=shift,handoff_model)

# Stream, netlist and chain description as the layout flow wrote them
$(HANDOFF_DIR)/final.gds: $(FINAL_GDS)
$(HANDOFF_DIR)/final.v: $(FINAL_NETLIST)
$(HANDOFF_DIR)/chains.txt: $(SCAN_CHAINS)
$(HANDOFF_COPIES):
	@mkdir -p $(@D)
	cp $< $@

# Chain description from the stitching's list, the final netlist and the test
# clocks, with the settling of scan_en and test_mode once the sign-off has
# written it. make signoff writes the description again before the package.
HANDOFF_SETTLING := $(wildcard $(SETTLING_REPORT))
$(HANDOFF_CHAINS_DOC): $(HANDOFF_DIR)/chains.txt $(HANDOFF_DIR)/final.v flow/constraints/test.tcl flow/handoff_chains.py \
    $(HANDOFF_SETTLING)
	$(PYTHON) flow/handoff_chains.py --chains $(HANDOFF_DIR)/chains.txt --netlist $(HANDOFF_DIR)/final.v \
	  --constraints flow/constraints/test.tcl --top $(TOP) --out $@ \
	  $(if $(HANDOFF_SETTLING),--settling $(HANDOFF_SETTLING) --layout $(FINAL_DEF))

# Spare cells with their places and scan positions
$(HANDOFF_SPARES): $(FINAL_DEF) $(HANDOFF_DIR)/chains.txt flow/spare_list.py
	$(PYTHON) flow/spare_list.py --def $(FINAL_DEF) --chains $(HANDOFF_DIR)/chains.txt --out $@

handoff: $(FINAL_GDS) $(FINAL_DEF) $(FINAL_NETLIST) $(HANDOFF_LEF) $(HANDOFF_SDC) $(HANDOFF_SPEF) $(HANDOFF_LIBERTY) \
    $(HANDOFF_SHIFT_LIBERTY) $(HANDOFF_COPIES) $(HANDOFF_CHAINS_DOC) $(HANDOFF_SPARES)
	$(call run_handoff,sdc_check,,handoff_sdc_check)
	tclsh flow/handoff_check.tcl $(HANDOFF_DIR) $(TOP)

# The folder check on broken copies of the hand-off folder
HANDOFF_SDC_TEST := $(HANDOFF_DIR)/check_test/sdc

handoff-check-test: handoff-package
	tclsh flow/handoff_check_test.tcl $(HANDOFF_DIR) $(TOP) $(HANDOFF_DIR)/check_test
	@rm -rf $(HANDOFF_SDC_TEST) && mkdir -p $(HANDOFF_SDC_TEST)
	@sed 's/get_ports {m_axis_tvalid}/get_ports {m_axis_tvalid_absent}/' $(HANDOFF_DIR)/func.sdc > $(HANDOFF_SDC_TEST)/func.sdc
	@if HANDOFF_DIR=$(HANDOFF_SDC_TEST) $(OPENROAD_EXE) -exit flow/handoff_sdc_check.tcl > $(HANDOFF_SDC_TEST)/check.log 2>&1; then \
	  echo "handoff check test: the read-back passed an SDC naming a missing port" >&2; exit 1; fi
	@grep -E '^(matches nothing|FLOW FAIL)' $(HANDOFF_SDC_TEST)/check.log
	@echo "handoff check test: the read-back stopped an SDC naming a missing port"

# The package: the views read by a top at each corner and compared with the
# flat sign-off timing, the documents and sign-off reports, and the manifest.
# It needs the sign-off output, so it runs after make signoff.
.PHONY: handoff-top handoff-package handoff-package-test handoff-top-run handoff-top-once
HANDOFF_SIGNOFF ?= $(BUILD)/signoff/$(TOP)
HANDOFF_SIGNOFF_SHIFT ?= $(BUILD)/signoff/$(TOP)_shift
HANDOFF_SIGNOFF_PEAK ?= $(BUILD)/signoff/$(TOP)_peak
HANDOFF_TOP_DIR := $(HANDOFF_DIR)/top
HANDOFF_TOP_WORK := $(HANDOFF_DIR)/top_work
HANDOFF_TAPS ?= $(LAYOUT_DIR)/power_taps.toml
HANDOFF_DOCUMENTS := doc/specification.rst doc/interface.rst doc/integration.rst
handoff_flat_corner = $(if $(filter slow,$(1)),slow_1p08V_125C,fast_1p32V_m40C)

# Run the top at one corner and mode: corner, model, comparison output, mode
handoff_mode = $(or $(1),func)
handoff_view = $(if $(filter func,$(call handoff_mode,$(2))),$(1),$(2)_$(1))
define handoff_top
@test -n "$(OPENROAD_EXE)" || { echo "handoff: OPENROAD_EXE is not set (tools/tools.mk)" >&2; exit 1; }
@test -d $(HANDOFF_SIGNOFF) || { echo "handoff: no sign-off output in $(HANDOFF_SIGNOFF)" >&2; exit 1; }
@mkdir -p $(HANDOFF_TOP_WORK) $(dir $(3))
@echo "handoff: top at corner $(1) in mode $(call handoff_mode,$(4)), log in $(HANDOFF_TOP_WORK)/top_$(call handoff_view,$(1),$(4)).log"
@HANDOFF_CORNER=$(1) HANDOFF_MODE=$(call handoff_mode,$(4)) HANDOFF_MODEL=$(2) HANDOFF_TOP_DIR=$(HANDOFF_TOP_WORK) \
  HANDOFF_TAPS=$(HANDOFF_TAPS) \
  HANDOFF_FLAT_TIMING=$(HANDOFF_SIGNOFF)/timing/$(call handoff_mode,$(4))/$(call handoff_flat_corner,$(1))/sta.tsv \
  $(OPENROAD_EXE) -exit flow/handoff_top.tcl > $(HANDOFF_TOP_WORK)/top_$(call handoff_view,$(1),$(4)).log 2>&1 || { \
  tail -20 $(HANDOFF_TOP_WORK)/top_$(call handoff_view,$(1),$(4)).log; \
  echo "handoff: top at corner $(1) in mode $(call handoff_mode,$(4)) FAILED" >&2; exit 1; }
@grep -E '^top: ' $(HANDOFF_TOP_WORK)/top_$(call handoff_view,$(1),$(4)).log
$(PYTHON) flow/handoff_compare.py --model $(HANDOFF_TOP_WORK)/ports_$(call handoff_view,$(1),$(4)).tsv \
  --flat $(HANDOFF_SIGNOFF)/timing/$(call handoff_mode,$(4))/$(call handoff_flat_corner,$(1))/sta.tsv \
  --corner $(1) --mode $(call handoff_mode,$(4)) --out $(3)
endef

handoff-top: handoff
	$(call handoff_top,slow,$(HANDOFF_DIR)/$(TOP)_slow.lib,$(HANDOFF_TOP_DIR)/ports_slow.tsv)
	$(call handoff_top,fast,$(HANDOFF_DIR)/$(TOP)_fast.lib,$(HANDOFF_TOP_DIR)/ports_fast.tsv)
	$(call handoff_top,slow,$(HANDOFF_DIR)/$(TOP)_shift_slow.lib,$(HANDOFF_TOP_DIR)/ports_shift_slow.tsv,shift)
	$(call handoff_top,fast,$(HANDOFF_DIR)/$(TOP)_shift_fast.lib,$(HANDOFF_TOP_DIR)/ports_shift_fast.tsv,shift)
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_capture,$(corner)))

# Hold the capture mode's flat port slacks to the shift model at the top,
# which stands for both test modes
define handoff_capture
$(PYTHON) flow/handoff_compare.py --model $(HANDOFF_TOP_WORK)/ports_shift_$(1).tsv \
  --flat $(HANDOFF_SIGNOFF)/timing/capture/$(call handoff_flat_corner,$(1))/sta.tsv --corner $(1) --mode capture \
  --out $(HANDOFF_TOP_DIR)/ports_capture_$(1).tsv

endef

handoff-package: handoff-top
	$(PYTHON) flow/handoff_package.py --folder $(HANDOFF_DIR) --top $(TOP) --signoff $(HANDOFF_SIGNOFF) \
	  --signoff-shift $(HANDOFF_SIGNOFF_SHIFT) --signoff-peak $(HANDOFF_SIGNOFF_PEAK) --documents $(HANDOFF_DOCUMENTS)
	tclsh flow/handoff_check.tcl $(HANDOFF_DIR) $(TOP) --package

# The package's scripts on broken inputs
HANDOFF_TEST_DIR := $(HANDOFF_DIR)/package_test

handoff-package-test: handoff-package
	$(PYTHON) flow/handoff_package_test.py --folder $(HANDOFF_DIR) --top $(TOP) --work $(HANDOFF_TEST_DIR) \
	  --signoff $(HANDOFF_SIGNOFF) --signoff-shift $(HANDOFF_SIGNOFF_SHIFT) --signoff-peak $(HANDOFF_SIGNOFF_PEAK) \
	  --documents $(HANDOFF_DOCUMENTS) --taps $(HANDOFF_TAPS) --top-command "$(MAKE) --no-print-directory handoff-top-run HANDOFF_RUN_CORNER=slow HANDOFF_RUN_MODEL={model} \
	  HANDOFF_RUN_TAPS={taps} HANDOFF_RUN_OUT={out} HANDOFF_RUN_MODE={mode}"

# One top session with a given model and taps, for the test
handoff-top-run:
	$(MAKE) --no-print-directory handoff-top-once HANDOFF_TAPS=$(HANDOFF_RUN_TAPS) \
	  HANDOFF_TOP_WORK=$(dir $(HANDOFF_RUN_OUT))work
handoff-top-once:
	$(call handoff_top,$(HANDOFF_RUN_CORNER),$(HANDOFF_RUN_MODEL),$(HANDOFF_RUN_OUT),$(HANDOFF_RUN_MODE))

# The layout program's extraction of the final layout against the hand-off's
.PHONY: extraction-compare
extraction-compare: $(HANDOFF_DIR)/$(TOP)_fast.spef
	$(PYTHON) flow/spef_compare.py $(HANDOFF_DIR)/$(TOP)_fast.spef $(LAYOUT_DIR)/finish_fast.spef
