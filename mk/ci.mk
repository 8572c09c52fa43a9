# ============================================================================
# ci.mk : the checks run on every landing
# ============================================================================

CI_OUT    := $(BUILD)/ci
CI_GROUPS := lock,design,bench,coverage,mutants

.PHONY: ci

# ---------------------------------------------------------------- thread shares
# The top's function run is the longest step, so it takes two thirds of the
# cores. The slice flow takes the rest, and the short steps fill in as
# threads come free. Each step gets its share on its command line, because
# signoff otherwise takes every core of the machine and the flow NUM_CORES.
CI_WIDE   := $(shell echo $$(( $(NUM_CORES) * 2 / 3 > 0 ? $(NUM_CORES) * 2 / 3 : 1 )))
CI_NARROW := $(shell echo $$(( $(NUM_CORES) - $(CI_WIDE) > 0 ? $(NUM_CORES) - $(CI_WIDE) : 1 )))
CI_MAKE    = $(MAKE) --no-print-directory

# ---------------------------------------------------------------- function
# Lock, design, bench, coverage and mutants on both levels.
CI_FUNCTION = \
    "top-function threads $(CI_WIDE)=signoff run signoff/ha_top.toml --only $(CI_GROUPS) \
        -j $(CI_WIDE) --out $(CI_OUT)/top_function" \
    "slice-function threads $(CI_NARROW)=signoff run signoff/ha_slice.toml --only $(CI_GROUPS) \
        -j $(CI_NARROW) --out $(CI_OUT)/slice_function" \
    "lock=signoff lock"

# ---------------------------------------------------------------- slice flow
# Placement with its flow guard, then the slice's constraints and taps.
CI_SLICE = \
    "slice-place threads $(CI_NARROW)=$(CI_MAKE) slice-place NUM_CORES=$(CI_NARROW)" \
    "slice-early after slice-place threads 2=signoff run signoff/ha_slice.toml -j 2 \
        --early $(BUILD)/ha_slice/placed.odb --out $(CI_OUT)/slice_early"

# ---------------------------------------------------------------- top
# The top is synthesized with the slice as a black box, and its views come
# from the placed slice. The early run reads those views, so it waits for
# them as well as for the netlist.
CI_TOP = \
    "top-synth=$(CI_MAKE) top-synth NUM_CORES=1" \
    "top-views after slice-place=$(CI_MAKE) top-views TOP_SLICE_DB=$(BUILD)/ha_slice/placed.odb NUM_CORES=1" \
    "top-early after top-synth top-views threads 2=signoff run signoff/ha_top.toml -j 2 \
        --early $(BUILD)/ha_top/synth.v --out $(CI_OUT)/top_early"

# ---------------------------------------------------------------- own checks
# Floorplan and cell list, the placed slice's chains flushed, the
# four-state reset run on both synthesized netlists and the slice bench with
# the same-line monitor on the RTL, with their self-tests.
# check-slice and check-selftest each rewrite the slice's settings file while
# the other may read it, so they run one after the other.
CI_PLACED = \
    "sim-selftest after slice-place=$(CI_MAKE) check-sim-selftest" \
    "check-slice after slice-place=$(CI_MAKE) check-slice NUM_CORES=1" \
    "check-selftest after check-slice=$(CI_MAKE) check-selftest NUM_CORES=1"

CI_CHECKS = \
    "scan-shift after slice-place=$(CI_MAKE) check-scan-shift SCAN_LEVELS=slice" \
    "four-state after slice-place top-synth=$(CI_MAKE) check-four-state" \
    "same-line threads 2=$(CI_MAKE) check-same-line" \
    "line-selftest threads 2=$(CI_MAKE) check-same-line-selftest"

# ---------------------------------------------------------------- run
# The order is the order of start when threads are short, so the two long
# steps, the slice's placement and the top's function run, start first.
# The top's function run still holds its threads when the placement ends, so
# the slice's two self-tests, of about two and a half minutes each on one
# thread, take the first threads that the placement frees. Started later,
# they end the run.
ci:
	CI_LOG_DIR=$(CI_OUT)/logs CI_THREADS=$(NUM_CORES) bash scripts/ci/steps.sh \
	    $(CI_SLICE) $(CI_FUNCTION) $(CI_PLACED) $(CI_TOP) $(CI_CHECKS)
