# Patched source of a metal-only change

# A change is a folder (ECO_CHANGE) that holds the RTL patch (change.patch),
# the new logic as one module (logic.sv), the nets it taps (taps.csv) and the
# nets it rewires (rewires.csv). The source tree holds none at this release.
ECO_CHANGE ?=
ECO_SRC := $(BUILD)/eco/src
ECO_PATCH := $(ECO_CHANGE)/change.patch
ECO_PATCH_LOG := $(BUILD)/eco/patch.log
ECO_FROZEN_FILES := $(wildcard rtl/*.sv tb/*.sv model/*.py model/*.rst tests/cases/README.rst tests/cases/*/*.hex) \
  tests/generate_cases.py design.json

.PHONY: eco-source eco-model-test

eco-source: $(ECO_SRC)/design.json

define eco_change_defined
@test -n "$(ECO_CHANGE)" || { echo "eco: no metal-only change is defined; set ECO_CHANGE to its folder" >&2; exit 1; }
endef

ifeq ($(ECO_CHANGE),)
$(ECO_PATCH):
	$(eco_change_defined)
endif

# Copy the frozen files into a fresh folder and apply the change's patch.
# A hunk that does not apply stops the build. The folder is then left for
# inspection without its design.json, so the next make starts again. The
# patched design.json names its files under build/eco/src, so BUILD must stay
# build here.
$(ECO_SRC)/design.json: $(ECO_PATCH) $(ECO_FROZEN_FILES) eco/source.mk
	$(eco_change_defined)
	@echo "eco: copying the frozen files into $(ECO_SRC)"
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)/tests
	@cp -R rtl tb model design.json $(ECO_SRC)/
	@cp -R tests/generate_cases.py tests/cases $(ECO_SRC)/tests/
	@find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	@echo "eco: applying $(ECO_PATCH)"
	@patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_SRC) -i $(CURDIR)/$(ECO_PATCH) \
	  > $(ECO_PATCH_LOG) 2>&1 || { cat $(ECO_PATCH_LOG); rm -f $@; \
	  echo "eco: FAILED, $(ECO_PATCH) does not apply to the frozen files" >&2; exit 1; }
	@if find $(ECO_SRC) -name '*.rej' | grep -q .; then cat $(ECO_PATCH_LOG); rm -f $@; \
	  echo "eco: FAILED, rejected hunks in $(ECO_SRC)" >&2; exit 1; fi
	@echo "eco: $(ECO_SRC) is ready, sign-off reads $@"

# Model test and case check of the patched copy
eco-model-test: $(ECO_SRC)/design.json
	cd $(ECO_SRC) && $(PYTHON) model/test_model.py
	cd $(ECO_SRC) && $(PYTHON) tests/generate_cases.py --check
