# Earlier releases, rebuilt from their own commits

# Each release is checked out into a work tree under build/, built there by
# that commit's own rules and signed off with its own configuration and
# --release. The layout hashes are those of the release records.
RELEASE_TREES ?= $(abspath $(BUILD)/releases)
RELEASE_1_1_COMMIT := 9ea7560
RELEASE_1_2_COMMIT := a790051

RELEASE_1_1_HASHES := \
  9e94ef6ab580ba132f88369a43ddc921471416639b67eba50ae89c7789f3c518=build/organza_icr/layout/final.def \
  d958c3679173a2cf4bba10e17d86fe9f783fd2842d2d596b661b56e2eea03956=build/organza_icr/layout/final.v \
  2f88f6b7dc4f7d2c617a9166ed068d7c7904bba14c1bcba0c59f8178f4a607f5=build/organza_icr/layout/unfilled.gds
RELEASE_1_2_HASHES := $(RELEASE_1_1_HASHES) \
  f5560b6f939cf23db95771e4ad8bca80c5675afa3770834c8db01463b27f0bb0=build/organza_icr/eco/layout/final.def \
  dfb6f1d1c28a555afc42b2f07aabc2813b2da3a54f0e55867f505eaa861024ae=build/organza_icr/eco/layout/final.v \
  a2c8d95162f6d693caf3ab9e1e828d696c880df17209414af05e57194593fcc9=build/organza_icr/eco/layout/unfilled.gds \
  8639febcfcbc2f9570ffe0da3c6d4e4a62f9e12de151748c71ea3422bed2a9ae=build/organza_icr/eco/final.gds

# Work tree, build and hash check of one release: name, commit, make
# targets, expected hashes
define release_build
@echo "release $(1): work tree of $(2) in $(RELEASE_TREES)/$(1)"
@git rev-parse --verify -q $(2)^{commit} > /dev/null || { echo "release $(1): commit $(2) is not in this clone" >&2; exit 1; }
@git worktree remove --force $(RELEASE_TREES)/$(1) 2> /dev/null || rm -rf $(RELEASE_TREES)/$(1)
@git worktree prune
@mkdir -p $(RELEASE_TREES)
@git worktree add --detach $(RELEASE_TREES)/$(1) $(2) > /dev/null
@echo "release $(1): make $(3), log in $(RELEASE_TREES)/$(1).build.log"
@env -u MAKEFLAGS -u MAKELEVEL -u LAYOUT_DIR -u SCAN_DIR -u NETLIST -u FUNC_SDC \
  $(MAKE) -C $(RELEASE_TREES)/$(1) --no-print-directory $(3) > $(RELEASE_TREES)/$(1).build.log 2>&1 || { \
  tail -30 $(RELEASE_TREES)/$(1).build.log; echo "release $(1): build FAILED" >&2; exit 1; }
@status=0; for entry in $(4); do \
  expected=$${entry%%=*}; file=$${entry#*=}; \
  actual=$$(sha256sum $(RELEASE_TREES)/$(1)/$$file | cut -d' ' -f1); \
  if [ "$$actual" = "$$expected" ]; then echo "release $(1): $$file $${actual:0:8} as recorded"; \
  else echo "release $(1): $$file $${actual:0:8} differs from the recorded $${expected:0:8}" >&2; status=1; fi; \
  done; exit $$status
endef

# The release's own sign-off with --release: name, configuration
define release_signoff
@echo "release $(1): signoff run $(2) --release, log in $(RELEASE_TREES)/$(1).signoff.log"
@cd $(RELEASE_TREES)/$(1) && signoff run $(2) --release --out build/signoff/release \
  > $(RELEASE_TREES)/$(1).signoff.log 2>&1 || { tail -30 $(RELEASE_TREES)/$(1).signoff.log; \
  echo "release $(1): sign-off FAILED" >&2; exit 1; }
@tail -1 $(RELEASE_TREES)/$(1).signoff.log
endef

.PHONY: release-1.1 release-1.2 pin-table pin-compare pin-compare-test

release-1.1:
	$(call release_build,1.1,$(RELEASE_1_1_COMMIT),final,$(RELEASE_1_1_HASHES))
	$(call release_signoff,1.1,signoff/organza_icr.toml)

release-1.2:
	$(call release_build,1.2,$(RELEASE_1_2_COMMIT),final eco-final eco-source,$(RELEASE_1_2_HASHES))
	$(call release_signoff,1.2,signoff/organza_icr_eco.toml)

# Release 1.1's final layout, built without its sign-off where it is missing
RELEASE_1_1_LAYOUT := $(RELEASE_TREES)/1.1/build/organza_icr/layout
RELEASE_1_1_DEF := $(RELEASE_1_1_LAYOUT)/final.def

$(RELEASE_1_1_DEF):
	$(call release_build,1.1,$(RELEASE_1_1_COMMIT),final,$(RELEASE_1_1_HASHES))

# The pin table that placement follows, from release 1.1's final DEF
pin-table: $(RELEASE_1_1_DEF)
	$(PYTHON) flow/pin_table.py $(RELEASE_1_1_DEF) -o flow/pin_places.csv \
	  --source "the final DEF of release 1.1 ($(RELEASE_1_1_COMMIT), make release-1.1)"

# Outline, pins, pin order, power taps and grid of the final layout against
# release 1.1's, and the same check on broken copies of the stitched DEF
pin-compare: $(FINAL_DEF) $(RELEASE_1_1_DEF)
	$(PYTHON) flow/pin_compare.py --reference $(RELEASE_1_1_DEF) --reference-taps $(RELEASE_1_1_LAYOUT)/power_taps.toml \
	  --taps $(LAYOUT_DIR)/power_taps.toml $(FINAL_DEF)

pin-compare-test: $(STITCHED_DEF)
	$(PYTHON) flow/pin_compare_test.py --def $(STITCHED_DEF) --work $(LAYOUT_DIR)/pin_compare_test
