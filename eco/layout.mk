# Metal-only change on the routed layout

ECO_DIR ?= $(BUILD)/$(TOP)/eco
ECO_LAYOUT_DIR ?= $(ECO_DIR)/layout
ECO_FROZEN_DEF := $(LAYOUT_DIR)/final.def
ECO_PARASITICS := $(ECO_DIR)/parasitics
ECO_LOGIC := $(ECO_CHANGE)/logic.sv
ECO_LOGIC_TOP ?= eco_logic
ECO_TAPS := $(ECO_CHANGE)/taps.csv
ECO_REWIRES := $(ECO_CHANGE)/rewires.csv
# Clusters to bind into, nearest the change first, and how many it may take
ECO_CLUSTERS ?=
ECO_MAX_CLUSTERS ?= 10
# Further options of the binding, such as inverter pairs on long nets
# (--repeaters --pair-um N)
ECO_BIND_ARGS ?=
ECO_SCRIPTS := eco/eco_common.tcl $(FLOW_SHARED) flow/backend.tcl
ECO_ENV = ECO_DIR=$(ECO_DIR) FROZEN_DEF=$(ECO_FROZEN_DEF) LAYOUT_DIR=$(ECO_LAYOUT_DIR)

.PHONY: eco-final eco-bind eco-route eco-timing eco-picture

# Run a layout session of the change: name, extra environment, script
define run_eco
@mkdir -p $(ECO_LAYOUT_DIR)
@echo "eco: $(1), log in $(ECO_DIR)/$(1).log"
@$(ECO_ENV) $(2) $(OPENROAD_EXE) -exit eco/$(3).tcl > $(ECO_DIR)/$(1).log 2>&1 || { \
  tail -30 $(ECO_DIR)/$(1).log; echo "eco: $(1) FAILED" >&2; exit 1; }
@grep -E '^(eco|access|taps|drc|antenna|final|timing|parasitics): ' $(ECO_DIR)/$(1).log || true
endef

# Map the status logic onto the spare kinds
$(ECO_DIR)/logic.v: $(ECO_LOGIC) tools/tools.mk
	$(eco_change_defined)
	@mkdir -p $(@D)
	@echo "eco: mapping $(ECO_LOGIC) onto the spare kinds, log in $(ECO_DIR)/map.log"
	@$(ECO_MAP_COMMAND) > $(ECO_DIR)/map.log 2>&1 || { tail -20 $(ECO_DIR)/map.log; exit 1; }

# Probe which spare pins the router can reach with every frozen net held
$(ECO_DIR)/spare_access.txt: $(ECO_FROZEN_DEF) eco/spare_access.tcl $(ECO_SCRIPTS)
	$(call run_eco,spare_access,ECO_LOG=$(ECO_DIR)/spare_access.log ECO_CLUSTERS="$(ECO_CLUSTERS)",spare_access)

# Arrival and required times of the taps on the frozen layout's hand-off parasitics
$(ECO_DIR)/tap_timing.txt: $(LAYOUT_DIR)/9_final.odb $(HANDOFF_DIR)/$(TOP)_slow.spef $(ECO_TAPS) eco/tap_timing.tcl \
    $(ECO_SCRIPTS) $(BACKEND_CONSTRAINTS)
	$(call run_eco,tap_timing,LAYOUT_DIR=$(LAYOUT_DIR) ECO_PARASITICS=$(HANDOFF_DIR) ECO_TAPS=$(ECO_TAPS),tap_timing)

# Bind each mapped cell to a spare. The binding fixes the nets that change,
# whose count the ECO configuration's nets_rerouted goal must hold.
ECO_BINDING_FILES := $(ECO_DIR)/binding.csv $(ECO_DIR)/connections.csv $(ECO_DIR)/changed_nets.csv
$(ECO_BINDING_FILES) &: $(ECO_DIR)/logic.v $(ECO_DIR)/spare_access.txt $(ECO_DIR)/tap_timing.txt \
    $(ECO_TAPS) $(ECO_REWIRES) eco/bind.py eco/layout.mk $(ECO_FROZEN_DEF)
	@echo "eco: binding, log in $(ECO_DIR)/bind.log"
	@$(PYTHON) eco/bind.py --mapped $(ECO_DIR)/logic.v --taps $(ECO_TAPS) --rewires $(ECO_REWIRES) \
	  --def $(ECO_FROZEN_DEF) --access $(ECO_DIR)/spare_access.txt --timing $(ECO_DIR)/tap_timing.txt \
	  --clusters $(ECO_MAX_CLUSTERS) $(ECO_BIND_ARGS) --out $(ECO_DIR) > $(ECO_DIR)/bind.log 2>&1 || { cat $(ECO_DIR)/bind.log; exit 1; }
	@grep -E '^bind: (annealed|estimated worst|[0-9]+ spares|[0-9]+ nets|nets_rerouted|.* leaves)' $(ECO_DIR)/bind.log
	@bound=$$(sed -n 's/^bind: nets_rerouted bound //p' $(ECO_DIR)/bind.log); \
	  goal=$$(grep -A2 'figure = "nets_rerouted"' $(ECO_CONFIG) | sed -n 's/^max = //p'); \
	  test "$$bound" = "$$goal" || { echo "eco: FAILED, the binding changes $$bound nets, the goal holds $$goal" >&2; exit 1; }

eco-bind: $(ECO_BINDING_FILES)

# Route the changed nets with every other net held, and splice them back
$(ECO_DIR)/routed.def $(ECO_DIR)/patched.v &: $(ECO_BINDING_FILES) $(ECO_FROZEN_DEF) eco/eco_route.tcl $(ECO_SCRIPTS)
	$(call run_eco,route,,eco_route)

$(ECO_DIR)/spliced.def: $(ECO_DIR)/routed.def $(ECO_FROZEN_DEF) eco/splice.py
	@$(PYTHON) eco/splice.py $(ECO_FROZEN_DEF) $(ECO_DIR)/routed.def --nets $(ECO_DIR)/changed_nets.csv \
	  --take new rerouted tapped -o $@

eco-route: $(ECO_DIR)/spliced.def

# Database, DEF and netlist of the changed layout, with the release's
# floorplan DEF and supply taps beside them for the own checks
$(ECO_LAYOUT_DIR)/9_final.odb $(ECO_LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/final.v &: $(ECO_DIR)/spliced.def \
    eco/eco_finish.tcl $(ECO_SCRIPTS)
	$(call run_eco,finish,,eco_finish)
	@cp $(LAYOUT_DIR)/1_floorplan.def $(LAYOUT_DIR)/power_taps.toml $(ECO_LAYOUT_DIR)/

# Parasitics from OpenROAD's extraction of the changed layout, as sign-off
# extracts them
$(ECO_PARASITICS)/$(TOP)_slow.spef $(ECO_PARASITICS)/$(TOP)_fast.spef &: $(ECO_LAYOUT_DIR)/final.def \
    flow/handoff_extract.tcl flow/settings.tcl
	@mkdir -p $(ECO_PARASITICS)
	@echo "eco: extraction, log in $(ECO_PARASITICS)/extraction.log"
	@HANDOFF_DIR=$(ECO_PARASITICS) LAYOUT_DIR=$(ECO_LAYOUT_DIR) $(EXTRACTION_EXE) -no_init -exit \
	  flow/handoff_extract.tcl > $(ECO_PARASITICS)/extraction.log 2>&1 || { \
	  tail -20 $(ECO_PARASITICS)/extraction.log; echo "eco: extraction FAILED" >&2; exit 1; }
	@grep -E '^extraction: ' $(ECO_PARASITICS)/extraction.log

# Timing of every mode and corner on those parasitics, and the worst paths
# through the new logic
$(ECO_LAYOUT_DIR)/reports/eco_summary.rpt: $(ECO_LAYOUT_DIR)/9_final.odb $(ECO_PARASITICS)/$(TOP)_slow.spef \
    eco/eco_timing.tcl $(ECO_SCRIPTS) $(BACKEND_CONSTRAINTS)
	$(call run_eco,timing,ECO_PARASITICS=$(ECO_PARASITICS),eco_timing)

eco-timing: $(ECO_LAYOUT_DIR)/reports/eco_summary.rpt

# GDS of the changed layout and its fill
$(ECO_LAYOUT_DIR)/unfilled.gds: $(ECO_LAYOUT_DIR)/final.def flow/gds.py
	@echo "eco: gds $@, log in $(ECO_DIR)/gds.log"
	@$(GDS_PYTHON) flow/gds.py $(ECO_LAYOUT_DIR)/final.def --top $(TOP) --map $(PLATFORM_DIR)/sg13g2.map \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_LAYOUTS)) -o $@ > $(ECO_DIR)/gds.log 2>&1 || { \
	  tail -20 $(ECO_DIR)/gds.log; rm -f $@; echo "eco: gds FAILED" >&2; exit 1; }

$(ECO_DIR)/final.gds: $(ECO_LAYOUT_DIR)/unfilled.gds $(ECO_LAYOUT_DIR)/final.def flow/fill.py
	@echo "eco: fill $@, log in $(ECO_DIR)/fill.log"
	@$(GDS_PYTHON) flow/fill.py $< --def $(ECO_LAYOUT_DIR)/final.def --top $(TOP) --jobs $(FILL_JOBS) -o $@ \
	  > $(ECO_DIR)/fill.log 2>&1 || { tail -20 $(ECO_DIR)/fill.log; rm -f $@; echo "eco: fill FAILED" >&2; exit 1; }
	@grep '^fill:' $(ECO_DIR)/fill.log

eco-final: $(ECO_DIR)/final.gds $(ECO_LAYOUT_DIR)/final.v $(ECO_DIR)/patched.v \
    $(ECO_LAYOUT_DIR)/reports/eco_summary.rpt $(ECO_PARASITICS)/$(TOP)_fast.spef

# Picture of the used clusters and the new wire
ECO_PICTURE ?= doc/layout_eco.png
eco-picture: $(ECO_LAYOUT_DIR)/final.def $(ECO_DIR)/binding.csv eco/eco_picture.py
	@$(PYTHON) eco/eco_picture.py --frozen $(ECO_FROZEN_DEF) --eco $(ECO_LAYOUT_DIR)/final.def \
	  --binding $(ECO_DIR)/binding.csv --changed $(ECO_DIR)/changed_nets.csv \
	  $(addprefix --lef ,$(filter-out %/sg13g2_tech.lef %/sg13g2_stdcell.lef,$(GDS_LEFS))) -o $(ECO_PICTURE)
	@$(PYTHON) flow/png_note.py $(ECO_PICTURE) "Generated by make eco-picture (eco/eco_picture.py) from the changed DEF of $(TOP)"
