# ============================================================================
# signoff.mk : every level to GDS, sign-off and own checks
# ============================================================================

SIGNOFF_OUT   := $(BUILD)/signoff
SLICE_SIGNOFF := $(SIGNOFF_OUT)/ha_slice
TOP_SIGNOFF   := $(SIGNOFF_OUT)/ha_top
FLAT_CORNERS  := slow fast
FLAT_MODES    := func shift

.PHONY: signoff signoff-slice signoff-top top-bumps check-flat check-final

# ---------------------------------------------------------------- sign-off runs
# The slice's run must say PASS before the top's levels check can, so the
# slice runs first. Both keep the command's default output folders, where
# the top's run looks for the slice's report.
signoff-slice: slice-final
	signoff run signoff/ha_slice.toml -j $(NUM_CORES)

signoff-top: top-final
	signoff run signoff/ha_top.toml -j $(NUM_CORES)

# ---------------------------------------------------------------- bumps
# The feed points follow the top's M9 straps. The generated file is
# committed, because the sign-off configuration includes it.
top-bumps: top-grid
	BUMPS_DB=$(TOP_RESULTS)/2_floorplan.odb BUMPS_OUT=signoff/ha_top.bumps.toml \
	    $(TOP_OPENROAD) flow/ha_top/write_bumps.tcl

# ---------------------------------------------------------------- flat timing
# The top with all eight slices from both levels' sign-off netlists and
# extracted parasitics, in one sta session per corner and mode.
check-flat: slice-settings
	status=0; \
	for corner in $(FLAT_CORNERS); do \
	    for mode in $(FLAT_MODES); do \
	        FLAT_SETTINGS=$(SLICE_SETTINGS) FLAT_CORNER=$$corner FLAT_MODE=$$mode \
	        FLAT_TOP=$(TOP_SIGNOFF) FLAT_SLICE=$(SLICE_SIGNOFF) \
	        sta -no_init -no_splash -exit scripts/check/flat_timing.tcl \
	            > $(SIGNOFF_OUT)/flat_$${mode}_$$corner.log 2>&1 & \
	    done; \
	done; \
	for job in $(FLAT_CORNERS) $(FLAT_CORNERS); do wait -n || status=1; done; \
	grep -h "^FLAT" $(SIGNOFF_OUT)/flat_*.log; \
	test $$(grep -h "^FLAT PASS" $(SIGNOFF_OUT)/flat_*.log | wc -l) -eq 4 && test $$status -eq 0

# ---------------------------------------------------------------- own checks on the final layouts
check-final: slice-settings
	CHECK_DB=$(SLICE_DIR)/final.odb $(SLICE_CHECK)
	$(MAKE) --no-print-directory check-top TOP_CHECK_DB=$(TOP_DIR)/final.odb

# ---------------------------------------------------------------- everything
# Every step runs, even after a failure, and the summary counts them.
signoff:
	CI_LOG_DIR=$(SIGNOFF_OUT)/logs bash scripts/ci/steps.sh \
	    "slice-signoff=$(MAKE) --no-print-directory signoff-slice" \
	    "top-views=$(MAKE) --no-print-directory top-views" \
	    "top-signoff=$(MAKE) --no-print-directory signoff-top" \
	    "flat-timing=$(MAKE) --no-print-directory check-flat" \
	    "final-checks=$(MAKE) --no-print-directory check-final" \
	    "check-selftest=$(MAKE) --no-print-directory check-selftest" \
	    "scan-shift=$(MAKE) --no-print-directory check-scan-shift \
	        SCAN_SLICE_DB=$(SLICE_DIR)/final.odb SCAN_TOP_DB=$(TOP_DIR)/final.odb" \
	    "four-state=$(MAKE) --no-print-directory check-four-state" \
	    "sim-selftest=$(MAKE) --no-print-directory check-sim-selftest"
