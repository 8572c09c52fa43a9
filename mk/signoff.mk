# ============================================================================
# signoff.mk : every level to GDS, sign-off and own checks
# ============================================================================

SIGNOFF_OUT   := $(BUILD)/signoff
SLICE_SIGNOFF := $(SIGNOFF_OUT)/ha_slice
TOP_SIGNOFF   := $(SIGNOFF_OUT)/ha_top
FLAT_CORNERS  := slow fast
FLAT_MODES    := func shift capture

.PHONY: signoff signoff-slice signoff-top top-bumps check-flat check-flat-selftest check-final \
        check-shift-domains check-shift-domains-selftest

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
	for job in $(foreach corner,$(FLAT_CORNERS),$(FLAT_MODES)); do wait -n || status=1; done; \
	grep -h "^FLAT" $(SIGNOFF_OUT)/flat_*.log; \
	test $$(grep -h "^FLAT PASS" $(SIGNOFF_OUT)/flat_*.log | wc -l) -eq $(words $(foreach corner,$(FLAT_CORNERS),$(FLAT_MODES))) \
	    && test $$status -eq 0

# Flat timing must fail on a core clock that nothing meets and on a missing
# extraction.
check-flat-selftest: slice-settings
	FLAT_SETTINGS=$(SLICE_SETTINGS) FLAT_CORNER=slow FLAT_MODE=func \
	FLAT_TOP=$(TOP_SIGNOFF) FLAT_SLICE=$(SLICE_SIGNOFF) FLAT_SDC=tests/cases/flat_tight_clock.sdc \
	    sta -no_init -no_splash -exit scripts/check/flat_timing.tcl > $(SIGNOFF_OUT)/selftest_flat_clock.log 2>&1 \
	    && { echo "SELFTEST FAIL: flat timing passed a 500 ps clock"; exit 1; } || true
	tail -n 1 $(SIGNOFF_OUT)/selftest_flat_clock.log | grep -q "^FLAT FAIL func slow setup"
	FLAT_SETTINGS=$(SLICE_SETTINGS) FLAT_CORNER=slow FLAT_MODE=func \
	FLAT_TOP=$(TOP_SIGNOFF) FLAT_SLICE=$(SIGNOFF_OUT)/missing \
	    sta -no_init -no_splash -exit scripts/check/flat_timing.tcl > $(SIGNOFF_OUT)/selftest_flat_missing.log 2>&1 \
	    && { echo "SELFTEST FAIL: flat timing passed without the slice"; exit 1; } || true
	tail -n 1 $(SIGNOFF_OUT)/selftest_flat_missing.log | grep -q "^FLAT FAIL setup"
	echo "SELFTEST PASS: flat timing"

# ---------------------------------------------------------------- shift between the domains
# Every path between the top's two clock domains, whose hold is cut in shift,
# must end on an input that scan_en deselects.
SHIFT_DB ?= $(TOP_DIR)/final.odb

check-shift-domains: top-settings
	mkdir -p $(SIGNOFF_OUT)
	SHIFT_DB=$(SHIFT_DB) SHIFT_SETTINGS=$(TOP_SETTINGS) SHIFT_LIST=$(SIGNOFF_OUT)/shift_domains.txt \
	    $(TOP_OPENROAD) scripts/check/shift_domains.tcl

# The check must fail on a chain stitched across the domains and on a
# missing database.
check-shift-domains-selftest: top-settings
	mkdir -p $(SIGNOFF_OUT)
	SELFTEST_IN=$(SHIFT_DB) SELFTEST_OUT=$(SIGNOFF_OUT)/shift_crossed_chain.odb \
	    $(TOP_OPENROAD) tests/cases/shift_crossed_chain.tcl > $(SIGNOFF_OUT)/shift_crossed_chain.edit.log 2>&1
	SHIFT_DB=$(SIGNOFF_OUT)/shift_crossed_chain.odb SHIFT_SETTINGS=$(TOP_SETTINGS) \
	    $(TOP_OPENROAD) scripts/check/shift_domains.tcl > $(SIGNOFF_OUT)/selftest_shift_crossed.log 2>&1 \
	    && { echo "SELFTEST FAIL: shift domains passed a chain across the domains"; exit 1; } || true
	tail -n 1 $(SIGNOFF_OUT)/selftest_shift_crossed.log | grep -q "^SHIFT DOMAINS FAIL .* not deselected in shift"
	rm -f $(SIGNOFF_OUT)/shift_crossed_chain.odb
	SHIFT_DB=$(SIGNOFF_OUT)/missing.odb SHIFT_SETTINGS=$(TOP_SETTINGS) \
	    $(TOP_OPENROAD) scripts/check/shift_domains.tcl > $(SIGNOFF_OUT)/selftest_shift_missing.log 2>&1 \
	    && { echo "SELFTEST FAIL: shift domains passed without a database"; exit 1; } || true
	tail -n 1 $(SIGNOFF_OUT)/selftest_shift_missing.log | grep -q "^SHIFT DOMAINS FAIL setup"
	echo "SELFTEST PASS: shift domains"

# ---------------------------------------------------------------- own checks on the final layouts
# The cell list and the SLVT share at every saved stage of both levels, the
# slice's floorplan and scan checks and the top's channel, pin and layer
# checks on the final databases.
FINAL_SLICE_DBS := $(addprefix $(SLICE_RESULTS)/,$(addsuffix .odb,$(SLICE_STAGE_DBS) 4_cts 5_1_grt 5_route 6_final))
FINAL_TOP_DBS   := $(addprefix $(TOP_RESULTS)/,$(addsuffix .odb,1_synth 2_1_floorplan 2_floorplan \
                     3_3_place_gp 3_4_place_resized 3_place 4_cts 5_1_grt 5_route 6_final))
TOP_CELL_CHECK   = CHECK_SETTINGS=$(TOP_SETTINGS) CHECK_APPROVED=$(TOP_CELLS)/approved.txt \
                   CHECK_ONLY="cells slvt" $(TOP_OPENROAD) scripts/check/slice_checks.tcl

check-final: slice-settings top-settings
	for db in $(FINAL_SLICE_DBS); do \
	    echo "== $$db"; CHECK_DB=$$db CHECK_ONLY="cells slvt" $(SLICE_CHECK) || exit 1; \
	done
	for db in $(FINAL_TOP_DBS); do \
	    echo "== $$db"; CHECK_DB=$$db $(TOP_CELL_CHECK) || exit 1; \
	done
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
	    "flat-selftest=$(MAKE) --no-print-directory check-flat-selftest" \
	    "shift-domains=$(MAKE) --no-print-directory check-shift-domains" \
	    "shift-selftest=$(MAKE) --no-print-directory check-shift-domains-selftest" \
	    "final-checks=$(MAKE) --no-print-directory check-final" \
	    "check-selftest=$(MAKE) --no-print-directory check-selftest" \
	    "scan-shift=$(MAKE) --no-print-directory check-scan-shift \
	        SCAN_SLICE_DB=$(SLICE_DIR)/final.odb SCAN_TOP_DB=$(TOP_DIR)/final.odb" \
	    "four-state=$(MAKE) --no-print-directory check-four-state \
	        FOUR_STATE_SLICE_NETLIST=$(SLICE_DIR)/final.v FOUR_STATE_TOP_NETLIST=$(TOP_DIR)/final.v" \
	    "sim-selftest=$(MAKE) --no-print-directory check-sim-selftest" \
	    "same-line=$(MAKE) --no-print-directory check-same-line" \
	    "line-selftest=$(MAKE) --no-print-directory check-same-line-selftest"
