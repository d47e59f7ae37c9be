# Static IR drop reports of the functional, shift and peak workloads

IR_SOURCE ?= $(BUILD)/signoff/$(TOP)
IR_SHIFT_SOURCE ?= $(BUILD)/signoff/$(TOP)_shift
IR_PEAK_SOURCE ?= $(BUILD)/signoff/$(TOP)_peak
IR_DIR ?= $(HANDOFF_DIR)/ir
IR_NOTE ?= make ir-reports

.PHONY: ir-reports ir-reports-test

ir-reports:
	$(PYTHON) flow/ir_reports.py $(IR_SOURCE) --workload func --out $(IR_DIR) --note "$(IR_NOTE)"
	$(PYTHON) flow/ir_reports.py $(IR_SHIFT_SOURCE) --workload shift --out $(IR_DIR) --note "$(IR_NOTE)"
	$(PYTHON) flow/ir_reports.py $(IR_PEAK_SOURCE) --workload peak --window peak_from_ns peak_to_ns \
	  --out $(IR_DIR) --note "$(IR_NOTE)"

# The report on broken copies of the functional sign-off output
ir-reports-test:
	$(PYTHON) flow/ir_reports_test.py --source $(IR_SOURCE) --work $(BUILD)/$(TOP)/ir_reports_test
