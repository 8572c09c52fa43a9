# ============================================================================
# ci.mk : the checks run on every landing
# ============================================================================

CI_OUT := $(BUILD)/ci

.PHONY: ci

# Functional groups with mutants on both levels, the slice through placement with its
# flow guard, constraints held to the limits at each level, and the own
# checks with their self-test: floorplan and cell list, the placed slice's
# chains flushed, and the four-state reset run on both synthesized netlists.
ci:
	CI_LOG_DIR=$(CI_OUT)/logs bash scripts/ci/steps.sh \
	    "lock=signoff lock" \
	    "slice-function=signoff run signoff/ha_slice.toml --only lock,design,bench,mutants -j $(NUM_CORES) --out $(CI_OUT)/slice_function" \
	    "top-function=signoff run signoff/ha_top.toml --only lock,design,bench,mutants -j $(NUM_CORES) --out $(CI_OUT)/top_function" \
	    "slice-place=$(MAKE) --no-print-directory slice-place" \
	    "slice-early=signoff run signoff/ha_slice.toml --early $(BUILD)/ha_slice/placed.odb --out $(CI_OUT)/slice_early" \
	    "top-views=$(MAKE) --no-print-directory top-views TOP_SLICE_DB=$(BUILD)/ha_slice/placed.odb" \
	    "top-synth=$(MAKE) --no-print-directory top-synth" \
	    "top-early=signoff run signoff/ha_top.toml --early $(BUILD)/ha_top/synth.v --out $(CI_OUT)/top_early" \
	    "check-slice=$(MAKE) --no-print-directory check-slice" \
	    "check-selftest=$(MAKE) --no-print-directory check-selftest" \
	    "scan-shift=$(MAKE) --no-print-directory check-scan-shift SCAN_LEVELS=slice" \
	    "four-state=$(MAKE) --no-print-directory check-four-state" \
	    "sim-selftest=$(MAKE) --no-print-directory check-sim-selftest"
