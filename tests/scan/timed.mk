# Scan simulation of the final netlist with routed delays

include tools/timed_scan.mk

CORNER ?= fast
TIMED_DIR ?= $(SCAN_DIR)/timed
TIMED_ARGUMENTS = --chains $(SCAN_CHAINS) --netlist $(FINAL_NETLIST) --reference $(NETLIST) --corner $(CORNER) \
  --sdf $(TIMED_DIR)/$(TOP)_$(CORNER).sdf
export TIMED_SCAN_SIM_COMMAND TIMED_SCAN_SIM_SUMMARY

.PHONY: scan-sim-timed scan-sim-timed-test check-corner

# Routed delays of one corner, each in a layout session of its own
$(TIMED_DIR)/$(TOP)_%.sdf: $(LAYOUT_DIR)/9_final.odb $(HANDOFF_DIR)/$(TOP)_%.spef tests/scan/timed_sdf.tcl $(BACKEND_SHARED)
	@test -n "$(OPENROAD_EXE)" || { echo "sdf: OPENROAD_EXE is not set (tools/tools.mk)" >&2; exit 1; }
	@mkdir -p $(@D)
	@echo "sdf: corner $*, log in $(TIMED_DIR)/sdf_$*.log"
	@SDF_CORNER=$* SDF_SPEF=$(HANDOFF_DIR)/$(TOP)_$*.spef SDF_FILE=$@ $(OPENROAD_EXE) -exit tests/scan/timed_sdf.tcl \
	  > $(TIMED_DIR)/sdf_$*.log 2>&1 || { tail -20 $(TIMED_DIR)/sdf_$*.log; rm -f $@; echo "sdf: corner $* FAILED" >&2; exit 1; }
	@grep '^sdf: ' $(TIMED_DIR)/sdf_$*.log

check-corner:
	@case "$(CORNER)" in fast|slow) ;; *) echo "scan: CORNER is '$(CORNER)', not fast or slow" >&2; exit 1;; esac

scan-sim-timed: check-corner $(SCAN_CHAINS) $(FINAL_NETLIST) $(NETLIST)
	$(MAKE) $(TIMED_DIR)/$(TOP)_$(CORNER).sdf
	$(PYTHON) tests/scan/run_scan_sim_timed.py $(TIMED_ARGUMENTS) --work $(TIMED_DIR)/sim_$(CORNER)

# The timed simulation on damaged delays, and without delays
scan-sim-timed-test: check-corner $(SCAN_CHAINS) $(FINAL_NETLIST) $(NETLIST)
	$(MAKE) $(TIMED_DIR)/$(TOP)_$(CORNER).sdf
	$(PYTHON) tests/scan/scan_sim_timed_break_test.py $(TIMED_ARGUMENTS) --work $(TIMED_DIR)/break_$(CORNER)
