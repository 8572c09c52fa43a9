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
