# Measurement reports of the finished layout

MEASURE_DIR ?= $(BUILD)/$(TOP)/measure
HOLD_LAYOUT ?= $(LAYOUT_DIR)/9_final.odb
HOLD_AREA_REPORT ?= $(LAYOUT_DIR)/reports/finish_area.rpt
GATING_NETLIST ?= $(FINAL_NETLIST)
POWER_REPORT ?= $(BUILD)/signoff/$(TOP)/report.json

.PHONY: hold-classes hold-classes-test clock-gating clock-gating-test

# Hold cells by the endpoints they feed
hold-classes: $(HOLD_LAYOUT)
	@test -n "$(OPENROAD_EXE)" || { echo "hold classes: OPENROAD_EXE is not set (tools/tools.mk)" >&2; exit 1; }
	@mkdir -p $(MEASURE_DIR)
	@echo "hold classes: $(HOLD_LAYOUT), log in $(MEASURE_DIR)/hold_classes.log"
	@HOLD_LAYOUT=$(HOLD_LAYOUT) HOLD_AREA_REPORT=$(HOLD_AREA_REPORT) HOLD_TABLE=$(MEASURE_DIR)/hold_classes.tsv \
	  HOLD_SUMMARY=$(MEASURE_DIR)/hold_classes.txt $(OPENROAD_EXE) -exit flow/hold_classes.tcl \
	  > $(MEASURE_DIR)/hold_classes.log 2>&1 || { rm -f $(MEASURE_DIR)/hold_classes.txt; \
	  grep -E '^(unclassified|HOLD FAIL)' $(MEASURE_DIR)/hold_classes.log || tail -20 $(MEASURE_DIR)/hold_classes.log; \
	  echo "hold classes: FAILED" >&2; exit 1; }
	@cat $(MEASURE_DIR)/hold_classes.txt

hold-classes-test: $(HOLD_LAYOUT)
	$(PYTHON) flow/hold_classes_test.py --exe $(OPENROAD_EXE) --layout $(HOLD_LAYOUT) \
	  --area-report $(HOLD_AREA_REPORT) --work $(MEASURE_DIR)/hold_classes_test

# Clock gating share of the final netlist, and the power check's split
clock-gating: $(GATING_NETLIST)
	@mkdir -p $(MEASURE_DIR)
	$(PYTHON) flow/clock_gating.py $(GATING_NETLIST) $(addprefix --liberty ,$(LIBERTY_FILES)) \
	  --table $(MEASURE_DIR)/clock_gating.tsv
	$(PYTHON) flow/power_split.py $(POWER_REPORT)

clock-gating-test: $(GATING_NETLIST)
	$(PYTHON) flow/clock_gating_test.py --netlist $(GATING_NETLIST) $(addprefix --liberty ,$(LIBERTY_FILES)) \
	  --report $(POWER_REPORT) --work $(MEASURE_DIR)/clock_gating_test
