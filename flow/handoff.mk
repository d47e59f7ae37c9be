# Hand-off views of the finished layout

HANDOFF_DIR ?= $(BUILD)/$(TOP)/handoff
HANDOFF_CORNERS := slow fast
HANDOFF_MODES := func capture shift
HANDOFF_LEF := $(HANDOFF_DIR)/$(TOP).lef
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef)
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(mode).sdc)
HANDOFF_MODEL_STAMPS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/model_$(corner).stamp)
HANDOFF_LIBERTY := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib)
HANDOFF_COPIES := $(HANDOFF_DIR)/final.gds $(HANDOFF_DIR)/final.v $(HANDOFF_DIR)/chains.txt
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

# Abstract, constraints of each mode and parasitics of each corner
$(HANDOFF_DIR)/views.stamp: $(HANDOFF_INPUTS) flow/handoff.tcl FORCE
	$(stamp)
$(HANDOFF_LEF): $(HANDOFF_DIR)/views.stamp
	$(call run_handoff,views,,handoff)
$(HANDOFF_SPEF) $(HANDOFF_SDC): $(HANDOFF_LEF)
	@test -f $@ || { echo "handoff: $@ is missing after the views session" >&2; exit 1; }

# Timing model of each corner, in a session of its own
$(HANDOFF_MODEL_STAMPS): $(HANDOFF_DIR)/model_%.stamp: $(HANDOFF_DIR)/$(TOP)_%.spef $(HANDOFF_INPUTS) \
    flow/handoff_model.tcl FORCE
	$(stamp)
$(HANDOFF_LIBERTY): $(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_DIR)/model_%.stamp
	$(call run_handoff,model_$*,HANDOFF_CORNER=$*,handoff_model)

# Stream, netlist and chain description as the layout flow wrote them
$(HANDOFF_DIR)/final.gds: $(FINAL_GDS)
$(HANDOFF_DIR)/final.v: $(FINAL_NETLIST)
$(HANDOFF_DIR)/chains.txt: $(SCAN_CHAINS)
$(HANDOFF_COPIES):
	@mkdir -p $(@D)
	cp $< $@

handoff: $(FINAL_GDS) $(FINAL_DEF) $(FINAL_NETLIST) $(HANDOFF_LEF) $(HANDOFF_SDC) $(HANDOFF_SPEF) $(HANDOFF_LIBERTY) \
    $(HANDOFF_COPIES)
	$(call run_handoff,sdc_check,,handoff_sdc_check)
	tclsh flow/handoff_check.tcl $(HANDOFF_DIR) $(TOP)

# The folder check on broken copies of the hand-off folder
HANDOFF_SDC_TEST := $(HANDOFF_DIR)/check_test/sdc

handoff-check-test: handoff
	tclsh flow/handoff_check_test.tcl $(HANDOFF_DIR) $(TOP) $(HANDOFF_DIR)/check_test
	@rm -rf $(HANDOFF_SDC_TEST) && mkdir -p $(HANDOFF_SDC_TEST)
	@sed 's/get_ports {m_axis_tvalid}/get_ports {m_axis_tvalid_absent}/' $(HANDOFF_DIR)/func.sdc > $(HANDOFF_SDC_TEST)/func.sdc
	@if HANDOFF_DIR=$(HANDOFF_SDC_TEST) $(OPENROAD_EXE) -exit flow/handoff_sdc_check.tcl > $(HANDOFF_SDC_TEST)/check.log 2>&1; then \
	  echo "handoff check test: the read-back passed an SDC naming a missing port" >&2; exit 1; fi
	@grep -E '^(matches nothing|FLOW FAIL)' $(HANDOFF_SDC_TEST)/check.log
	@echo "handoff check test: the read-back stopped an SDC naming a missing port"
