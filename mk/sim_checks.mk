# ============================================================================
# sim_checks.mk : scan shift and four-state reset simulations
# ============================================================================

SIM_DIR := $(BUILD)/sim_checks

# ---------------------------------------------------------------- scan shift
SCAN_LEVELS   ?= slice top
SCAN_SLICE_DB ?= $(BUILD)/ha_slice/placed.odb
SCAN_TOP_DB   ?= $(BUILD)/ha_top/placed.odb

# ---------------------------------------------------------------- four-state reset
# Synthesized netlists, because the RTL's X behaviour is not the gates'. They
# have no chains yet, so scan_out is checked only when the netlists that
# check-scan-shift writes under $(SIM_DIR)/scan_shift/top are given instead.
FOUR_STATE_LEVELS        ?= slice top
FOUR_STATE_SLICE_NETLIST ?= $(BUILD)/ha_slice/synth.v
FOUR_STATE_TOP_NETLIST   ?= $(BUILD)/ha_top/synth.v

.PHONY: check-scan-shift check-four-state check-sim-selftest

check-scan-shift:
	@test -n "$(strip $(SCAN_LEVELS))" || { echo "SCAN SHIFT FAIL: no level given"; exit 1; }
	@for level in $(SCAN_LEVELS); do \
	    echo "== scan shift, $$level"; \
	    SCAN_LEVEL=$$level SCAN_SLICE_DB=$(SCAN_SLICE_DB) SCAN_TOP_DB=$(SCAN_TOP_DB) \
	    SCAN_DIR=$(SIM_DIR)/scan_shift tclsh scripts/check/scan_shift.tcl || exit 1; \
	done

check-four-state:
	@FOUR_STATE_LEVELS="$(FOUR_STATE_LEVELS)" FOUR_STATE_SLICE_NETLIST=$(FOUR_STATE_SLICE_NETLIST) \
	 FOUR_STATE_TOP_NETLIST=$(FOUR_STATE_TOP_NETLIST) FOUR_STATE_DIR=$(SIM_DIR)/four_state \
	 tclsh scripts/check/four_state.tcl

# ---------------------------------------------------------------- self-test
# Each check must fail on every bad input, and on an input that is missing.
# The scan cases edit the placed slice database and the four-state cases the
# slice netlist, so the self-test runs at slice level only.
SIM_SELFTEST := $(SIM_DIR)/selftest

check-sim-selftest:
	@rm -rf $(SIM_SELFTEST)
	@mkdir -p $(SIM_SELFTEST)
	@missed=""; \
	expect_failure() { \
	    local label=$$1 pattern=$$2 log=$(SIM_SELFTEST)/$$1.log; shift 2; \
	    if env "$$@" > $$log 2>&1; then \
	        echo "MISSED   $$label (passed)"; missed="$$missed $$label"; \
	    elif tail -n 1 $$log | grep -q "^$$pattern"; then \
	        echo "caught   $$label: $$(tail -n 1 $$log)"; \
	    else \
	        echo "MISSED   $$label: $$(tail -n 1 $$log)"; missed="$$missed $$label"; \
	    fi; \
	}; \
	scan="SCAN_LEVEL=slice SCAN_DIR=$(SIM_SELFTEST)/scan_shift"; \
	for case in $$(ls tests/cases/scan_*.tcl); do \
	    name=$$(basename $$case .tcl); \
	    SELFTEST_IN=$(SCAN_SLICE_DB) SELFTEST_OUT=$(SIM_SELFTEST)/$$name.odb \
	        openroad -no_init -no_splash -threads 2 -exit $$case > $(SIM_SELFTEST)/$$name.edit.log 2>&1 || \
	        { echo "SELFTEST FAIL: $$case did not run"; exit 1; }; \
	    expect_failure $$name "SCAN SHIFT FAIL: " $$scan SCAN_SLICE_DB=$(SIM_SELFTEST)/$$name.odb \
	        tclsh scripts/check/scan_shift.tcl; \
	done; \
	expect_failure scan_missing_database "SCAN SHIFT FAIL: " $$scan \
	    SCAN_SLICE_DB=$(SIM_SELFTEST)/missing.odb tclsh scripts/check/scan_shift.tcl; \
	four_state="FOUR_STATE_LEVELS=slice FOUR_STATE_DIR=$(SIM_SELFTEST)/four_state"; \
	for case in $$(ls tests/cases/four_state_*.tcl); do \
	    name=$$(basename $$case .tcl); \
	    SELFTEST_IN=$(FOUR_STATE_SLICE_NETLIST) SELFTEST_OUT=$(SIM_SELFTEST)/$$name.v \
	        tclsh $$case > $(SIM_SELFTEST)/$$name.edit.log 2>&1 || \
	        { echo "SELFTEST FAIL: $$case did not run"; exit 1; }; \
	    expect_failure $$name "FOUR STATE FAIL: " $$four_state \
	        FOUR_STATE_SLICE_NETLIST=$(SIM_SELFTEST)/$$name.v tclsh scripts/check/four_state.tcl; \
	done; \
	expect_failure four_state_missing_netlist "FOUR STATE FAIL: " $$four_state \
	    FOUR_STATE_SLICE_NETLIST=$(SIM_SELFTEST)/missing.v tclsh scripts/check/four_state.tcl; \
	if [ -n "$$missed" ]; then echo "SELFTEST FAIL: not caught:$$missed"; exit 1; fi; \
	echo "SELFTEST PASS"

# ---------------------------------------------------------------- same-line read order
# Every run of the slice bench in the design file, with the same-line monitor
# in a wrapper around the bench. The monitor reaches into the slice from
# outside, because signoff fails a bench that does. Icarus cannot build the
# bench's unpacked structs, so the check uses Verilator, as signoff does. The
# C++ is compiled at -O0, which cuts the build from 34 to 20 s, and the runs
# still take seconds.
SAME_LINE_DESIGN  ?= designs/ha_slice.json
SAME_LINE_RTL     ?= rtl
SAME_LINE_DIR     ?= $(SIM_DIR)/same_line/check
SAME_LINE_THREADS ?= 2
SAME_LINE_SECONDS ?= 60

.PHONY: check-same-line check-same-line-selftest

check-same-line:
	@rm -rf $(SAME_LINE_DIR)
	@mkdir -p $(SAME_LINE_DIR)
	@work=$(SAME_LINE_DIR); \
	fail() { echo "SAME LINE FAIL: $$1"; exit 1; }; \
	step() { \
	    local label=$$1 log=$$2 seconds=$$3 status=0; shift 3; \
	    timeout $$seconds "$$@" > $$log 2>&1 || status=$$?; \
	    test $$status -eq 0 && return 0; \
	    tail -n 15 $$log; \
	    test $$status -ne 124 || fail "$$label ran past $$seconds s ($$log)"; \
	    fail "$$label failed ($$log)"; \
	}; \
	for tool in jq yosys verilator timeout; do \
	    command -v $$tool > /dev/null || fail "$$tool is not on PATH"; \
	done; \
	echo "same_line: $$(verilator --version)"; \
	test -n "$(FLOW_HOME)" || fail "FLOW_HOME is not set"; \
	test -f $(SAME_LINE_DESIGN) || fail "no design file $(SAME_LINE_DESIGN)"; \
	test -d $(SAME_LINE_RTL) || fail "no RTL folder $(SAME_LINE_RTL)"; \
	\
	bench=$$(jq -r '.bench.top' $(SAME_LINE_DESIGN)) || fail "$(SAME_LINE_DESIGN) does not parse"; \
	test "$$bench" = ha_slice_tb || fail "the wrapper takes ha_slice_tb, not $$bench"; \
	period=$$(jq -r '.clocks[0].period_ns' $(SAME_LINE_DESIGN)); \
	test "$$period" != null || fail "no clock period in $(SAME_LINE_DESIGN)"; \
	sources=$$(jq -r '.files[], .bench.files[]' $(SAME_LINE_DESIGN) | sed 's#^rtl/#$(SAME_LINE_RTL)/#'); \
	for source in $$sources; do test -f $$source || fail "no source $$source"; done; \
	jq -r '.bench.plusargs[]' $(SAME_LINE_DESIGN) > $$work/runs.txt; \
	test -s $$work/runs.txt || fail "no bench runs in $(SAME_LINE_DESIGN)"; \
	\
	libraries=$$($(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(abspath flow/ha_slice/config.mk) WORK_HOME=$(abspath $(SAME_LINE_DIR))/orfs \
	    print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: *//p') || fail "no Liberty list from the slice configuration"; \
	test -n "$$libraries" || fail "no Liberty list from the slice configuration"; \
	step "cell models" $$work/cells.log 300 \
	    env CELLS_LIBS="$$libraries" CELLS_OUT=$$work/cells.v yosys -q -c scripts/check/scan_shift.cells.tcl; \
	\
	step "bench build" $$work/build.log 900 \
	    verilator --binary --timing -j $(SAME_LINE_THREADS) -fno-dfg --timescale 1ns/1ps \
	    -Wno-fatal -Wno-lint -Wno-style -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	    --x-initial unique --x-assign unique --top-module same_line_order_bench -Mdir $$work/obj -o bench \
	    $$work/cells.v $(SAME_LINE_RTL)/models/fakeregfile_64x64.sv $$sources scripts/check/same_line_order.sv; \
	\
	runs=0; reads=0; order_failure=""; other_failure=""; failed=0; \
	while read -r arguments; do \
	    log=$$work/$$(echo $$arguments | tr -d '+' | tr ' =' '_-').log; \
	    status=0; \
	    timeout $(SAME_LINE_SECONDS) $$work/obj/bench +verilator+seed+1 $$arguments +period_ns=$$period \
	        < /dev/null > $$log 2>&1 || status=$$?; \
	    verdict=$$(grep "^SAME LINE" $$log | tail -n 1 || true); \
	    if [ $$status -eq 124 ]; then \
	        verdict="SAME LINE FAIL: $$arguments ran past $(SAME_LINE_SECONDS) s"; \
	    elif [ -z "$$verdict" ]; then \
	        verdict="SAME LINE FAIL: $$arguments printed no verdict, exit $$status"; \
	    elif [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" $$log; then \
	        case "$$verdict" in "SAME LINE PASS"*) verdict="SAME LINE FAIL: $$arguments passed the monitor, not the bench";; esac; \
	    fi; \
	    grep "^same_line: " $$log || true; \
	    echo "$$verdict"; \
	    runs=$$((runs + 1)); \
	    case "$$verdict" in \
	        "SAME LINE PASS"*) reads=$$((reads + $$(echo "$$verdict" | sed -n 's/.* \([0-9]*\) reads .*/\1/p'))) ;; \
	        *"before its first link") failed=$$((failed + 1)); order_failure=$${order_failure:-$${verdict#SAME LINE FAIL: }} ;; \
	        *) failed=$$((failed + 1)); other_failure=$${other_failure:-$${verdict#SAME LINE FAIL: }} ;; \
	    esac; \
	done < $$work/runs.txt; \
	test $$failed -eq 0 || fail "$$failed of $$runs runs failed, first $${order_failure:-$$other_failure}"; \
	echo "SAME LINE PASS: $$runs runs, $$reads reads of the same-line bits after their links"

# The check must fail on a slice that reads a bit before its link and on a
# missing RTL folder. Each case is a patch to a copy of rtl/.
SAME_LINE_SELFTEST := $(SIM_DIR)/same_line/selftest

check-same-line-selftest:
	@rm -rf $(SAME_LINE_SELFTEST)
	@mkdir -p $(SAME_LINE_SELFTEST)
	@missed=""; \
	expect_failure() { \
	    local label=$$1 pattern=$$2 log=$(SAME_LINE_SELFTEST)/$$1.log last; shift 2; \
	    if "$$@" > $$log 2>&1; then \
	        echo "MISSED   $$label (passed)"; missed="$$missed $$label"; return; \
	    fi; \
	    last=$$(grep -v "^make\(\[[0-9]*\]\)\?: " $$log | tail -n 1); \
	    if echo "$$last" | grep -q "^$$pattern"; then \
	        echo "caught   $$label: $$last"; \
	    else \
	        echo "MISSED   $$label: $$last"; missed="$$missed $$label"; \
	    fi; \
	}; \
	check="$(MAKE) --no-print-directory check-same-line"; \
	cases=$$(ls tests/cases/same_line_*.patch 2> /dev/null || true); \
	test -n "$$cases" || { echo "SELFTEST FAIL: no same-line cases in tests/cases"; exit 1; }; \
	for case in $$cases; do \
	    name=$$(basename $$case .patch); \
	    mkdir -p $(SAME_LINE_SELFTEST)/$$name; \
	    cp -r rtl $(SAME_LINE_SELFTEST)/$$name/rtl; \
	    patch -s -p1 -d $(SAME_LINE_SELFTEST)/$$name < $$case > $(SAME_LINE_SELFTEST)/$$name.edit.log 2>&1 || \
	        { echo "SELFTEST FAIL: $$case did not apply"; exit 1; }; \
	    expect_failure $$name "SAME LINE FAIL: .*before its first link$$" $$check \
	        SAME_LINE_RTL=$(SAME_LINE_SELFTEST)/$$name/rtl SAME_LINE_DIR=$(SAME_LINE_SELFTEST)/$$name/check; \
	done; \
	expect_failure same_line_missing_rtl "SAME LINE FAIL: " $$check \
	    SAME_LINE_RTL=$(SAME_LINE_SELFTEST)/missing SAME_LINE_DIR=$(SAME_LINE_SELFTEST)/missing_check; \
	if [ -n "$$missed" ]; then echo "SELFTEST FAIL: not caught:$$missed"; exit 1; fi; \
	echo "SELFTEST PASS: same-line order"

# ---------------------------------------------------------------- kit cell models
# The kit's Verilog flops race in a zero-delay run (run S001). The case fails
# on them while they do, and must pass on the Liberty models.
KIT_VERILOG    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_RACE_DIR   := $(SIM_DIR)/kit_flop_race
KIT_RACE_CASE  := tests/cases/kit_flop_race.v tests/cases/kit_flop_race_tb.sv
KIT_RACE_CELLS := $(KIT_VERILOG)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                  $(KIT_VERILOG)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                  $(KIT_VERILOG)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

.PHONY: case-kit-flop-race

case-kit-flop-race:
	@rm -rf $(KIT_RACE_DIR)
	@mkdir -p $(KIT_RACE_DIR)
	@libraries=$$($(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(abspath flow/ha_slice/config.mk) WORK_HOME=$(abspath $(KIT_RACE_DIR))/orfs \
	    print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: *//p'); \
	test -n "$$libraries" || { echo "KIT FLOP RACE FAIL: no Liberty list"; exit 1; }; \
	CELLS_LIBS="$$libraries" CELLS_OUT=$(KIT_RACE_DIR)/cells.v \
	    yosys -q -c scripts/check/scan_shift.cells.tcl > $(KIT_RACE_DIR)/cells.log 2>&1
	@iverilog -g2012 -o $(KIT_RACE_DIR)/liberty.vvp $(KIT_RACE_CASE) -l $(KIT_RACE_DIR)/cells.v
	@iverilog -g2012 -o $(KIT_RACE_DIR)/kit.vvp $(KIT_RACE_CASE) $(addprefix -l ,$(KIT_RACE_CELLS)) \
	    2> $(KIT_RACE_DIR)/kit.build.log
	@liberty=$$(vvp -n $(KIT_RACE_DIR)/liberty.vvp | grep '^KIT FLOP RACE'); \
	kit=$$(vvp -n $(KIT_RACE_DIR)/kit.vvp | grep '^KIT FLOP RACE'); \
	echo "Liberty models: $${liberty:-no result}"; \
	echo "kit models:     $${kit:-no result}"; \
	case "$$liberty" in "KIT FLOP RACE PASS") ;; *) echo "KIT FLOP RACE FAIL: the case fails on the Liberty models"; exit 1;; esac; \
	case "$$kit" in "KIT FLOP RACE PASS") echo "KIT FLOP RACE PASS: the kit models no longer race";; \
	    *) echo "KIT FLOP RACE FAIL: the kit models race"; exit 1;; esac
