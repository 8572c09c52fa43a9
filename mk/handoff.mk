# ============================================================================
# handoff.mk : hand-off views of both levels and their load check
# ============================================================================

HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
# Capture is a mode of the top alone, since a slice has one clock
HANDOFF_SLICE_MODES := func shift
HANDOFF_TOP_MODES   := func shift capture
HANDOFF_JOBS    ?= 2
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads 1 -exit
HANDOFF_STA      = sta -no_init -no_splash -exit
HANDOFF_REGFILE  = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib

# A load fails on any error and on a warning of a missing pin, arc, port,
# cell or corner.
HANDOFF_FAULTS := ^\[?(ERROR|Error)|(WARNING|Warning).*(pin|arc|port|cell|corner|not found|missing|unannotated)

HANDOFF_NAMES := PLATFORM_DIR TECH_LEF SLOW_LIB_FILES FAST_LIB_FILES TC_NLDM_LIB_FILES \
                 WC_NLDM_LIB_FILES BC_NLDM_LIB_FILES ADDITIONAL_LIBS RCX_RULES

.PHONY: handoff handoff-inputs handoff-slice handoff-top handoff-load handoff-selftest

# ---------------------------------------------------------------- signed inputs
# Views come from the signed layouts and extractions alone, never from a
# stage that sign-off did not see.
HANDOFF_SIGNED  = $(foreach level,ha_slice ha_top,$(addprefix $(BUILD)/$(level)/final.,odb gds v) \
                    $(addprefix $(SIGNOFF_OUT)/$(level)/parasitics/,SS.spef TT.spef FF.spef)) \
                  $(addprefix $(TOP_VIEWS)/ha_slice_,slow.lib typical.lib fast.lib)

handoff-inputs: slice-cells
	for file in $(HANDOFF_SIGNED); do \
	    test -s $$file || { echo "handoff: $$file is missing; make signoff writes it"; exit 1; }; \
	done

# ---------------------------------------------------------------- common views
# $(1) level, $(2) its flow configuration, $(3) make variables for it,
# $(4) the hardened blocks inside it, $(5) the build of that level whose
# views are written, which names their folder, $(6) its modes
define handoff_common
	rm -rf $(HANDOFF_DIR)/$(5)
	mkdir -p $(HANDOFF_DIR)/$(5)/logs
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(2)) \
	    WORK_HOME=$(abspath $(BUILD)/$(5)) $(3) $(addprefix print-,$(HANDOFF_NAMES)) \
	    | sed -n 's/^\([A-Z_0-9]*\): *\(.*\)$$/set setting(\1) {\2}/p' > $(HANDOFF_DIR)/$(5)/logs/settings.tcl
	test $$(grep -c '^set setting' $(HANDOFF_DIR)/$(5)/logs/settings.tcl) -eq $(words $(HANDOFF_NAMES))

	cp $(BUILD)/$(5)/final.gds $(HANDOFF_DIR)/$(5)/$(1).gds
	for corner in $(HANDOFF_CORNERS); do \
	    spef=$$(case $$corner in slow) echo SS;; typical) echo TT;; fast) echo FF;; esac); \
	    cp $(SIGNOFF_OUT)/$(5)/parasitics/$$spef.spef $(HANDOFF_DIR)/$(5)/$(1)_$$corner.spef; \
	done

	NETLIST_DB=$(BUILD)/$(5)/final.odb NETLIST_OUT=$(HANDOFF_DIR)/$(5)/$(1).v \
	NETLIST_SIM_OUT=$(HANDOFF_DIR)/$(5)/$(1).sim.v \
	    $(HANDOFF_OPENROAD) flow/common/write_netlists.tcl > $(HANDOFF_DIR)/$(5)/logs/netlists.log 2>&1
	grep "^netlists:" $(HANDOFF_DIR)/$(5)/logs/netlists.log

	printf "%s\n" $(6) | xargs -P $(HANDOFF_JOBS) -I {} bash -c \
	    'SDC_SETTINGS=$(HANDOFF_DIR)/$(5)/logs/settings.tcl SDC_DB=$(BUILD)/$(5)/final.odb \
	     SDC_SPEF=$(SIGNOFF_OUT)/$(5)/parasitics/SS.spef SDC_IN=constraints/$(1).sdc SDC_MODE={} \
	     SDC_OUT=$(HANDOFF_DIR)/$(5)/$(1)_{}.sdc \
	         $(HANDOFF_OPENROAD) flow/common/write_mode_sdc.tcl > $(HANDOFF_DIR)/$(5)/logs/sdc_{}.log 2>&1 \
	     || { tail -5 $(HANDOFF_DIR)/$(5)/logs/sdc_{}.log; exit 1; }'

	REPORT_DB=$(BUILD)/$(5)/final.odb REPORT_APPROVED=$(SLICE_CELLS)/approved.txt \
	REPORT_MACROS="$(4)" REPORT_OUT=$(HANDOFF_DIR)/$(5)/$(1).cells.txt \
	    $(HANDOFF_OPENROAD) scripts/check/cell_report.tcl > $(HANDOFF_DIR)/$(5)/logs/cells.log 2>&1 \
	    || { tail -3 $(HANDOFF_DIR)/$(5)/logs/cells.log; exit 1; }
	grep "^CELLS" $(HANDOFF_DIR)/$(5)/logs/cells.log
endef

# ---------------------------------------------------------------- slice
# LEF and Liberty as the top uses them, one session per corner. The writer
# leaves its own SDC and SPEF files behind under the names of the hand-off
# files, so it works in a folder of its own.
handoff-slice: handoff-inputs
	$(call handoff_common,ha_slice,$(SLICE_CONFIG),,fakeregfile_64x64,ha_slice,$(HANDOFF_SLICE_MODES))
	printf "%s\n" $(HANDOFF_CORNERS) | xargs -P $(HANDOFF_JOBS) -I {} bash -c \
	    'VIEW_CORNER={} VIEW_SETTINGS=$(HANDOFF_DIR)/ha_slice/logs/settings.tcl \
	     SLICE_DB=$(BUILD)/ha_slice/final.odb SLICE_SDC=constraints/ha_slice.sdc VIEWS_DIR=$(HANDOFF_DIR)/ha_slice/logs/views \
	         $(HANDOFF_OPENROAD) flow/ha_top/write_views.tcl > $(HANDOFF_DIR)/ha_slice/logs/views_{}.log 2>&1 \
	     || { tail -5 $(HANDOFF_DIR)/ha_slice/logs/views_{}.log; exit 1; }'
	mv $(HANDOFF_DIR)/ha_slice/logs/views/ha_slice.lef $(HANDOFF_DIR)/ha_slice/logs/views/ha_slice_*.lib $(HANDOFF_DIR)/ha_slice/

# ---------------------------------------------------------------- top
# Liberty per corner and mode, because func and the test modes clock the
# registers from different ports (clk_core and clk_reg, or clk_scan). $(1)
# is the build of the top.
define handoff_top
	$(call handoff_common,ha_top,$(TOP_CONFIG),TOP_VIEWS=$(abspath $(TOP_VIEWS)),ha_slice,$(1),$(HANDOFF_TOP_MODES))
	for mode in $(HANDOFF_TOP_MODES); do for corner in $(HANDOFF_CORNERS); do echo $$mode $$corner; done; done \
	| xargs -P $(HANDOFF_JOBS) -L 1 bash -c \
	    'VIEW_MODE=$$0 VIEW_CORNER=$$1 VIEW_SETTINGS=$(HANDOFF_DIR)/$(1)/logs/settings.tcl \
	     VIEW_SLICE_VIEWS=$(TOP_VIEWS) TOP_DB=$(BUILD)/$(1)/final.odb TOP_SDC=constraints/ha_top.sdc \
	     TOP_SPEF=$(HANDOFF_DIR)/$(1)/ha_top_$$1.spef VIEWS_DIR=$(HANDOFF_DIR)/$(1) \
	         $(HANDOFF_OPENROAD) flow/ha_top/write_top_views.tcl > $(HANDOFF_DIR)/$(1)/logs/views_$$0_$$1.log 2>&1 \
	     || { tail -5 $(HANDOFF_DIR)/$(1)/logs/views_$$0_$$1.log; exit 1; }'
endef

handoff-top: handoff-inputs
	$(call handoff_top,ha_top)

# ---------------------------------------------------------------- load check
# The abstract and models under a parent netlist in openroad, then each
# netlist with every extraction and mode's SDC in sta. The top's models are
# checked per mode, each under the parent.
handoff-load:
	set -e; \
	load() { log=$$1; shift; "$$@" > $$log 2>&1 || { tail -5 $$log; return 1; }; \
	         if grep -E "$(HANDOFF_FAULTS)" $$log; then echo "LOAD FAIL: see $$log"; return 1; fi; \
	         grep "^LOAD" $$log; }; \
	for level in ha_slice ha_top; do \
	    test -d $(HANDOFF_DIR)/$$level || { echo "handoff: $(HANDOFF_DIR)/$$level is missing"; exit 1; }; \
	done; \
	tech=$$(sed -n 's/^set setting(TECH_LEF) {\(.*\)}/\1/p' $(HANDOFF_DIR)/ha_slice/logs/settings.tcl); \
	load $(HANDOFF_DIR)/ha_slice/logs/load_views.log env LOAD_PART=views LOAD_NAME=ha_slice \
	    LOAD_DIR=$(HANDOFF_DIR)/ha_slice LOAD_TECH_LEF=$$tech $(HANDOFF_OPENROAD) scripts/check/handoff_load.tcl; \
	for top in ha_top; do for mode in $(HANDOFF_TOP_MODES); do \
	    mkdir -p $(HANDOFF_DIR)/$$top/load/$$mode; \
	    cp $(HANDOFF_DIR)/$$top/ha_top.lef $(HANDOFF_DIR)/$$top/load/$$mode/; \
	    for corner in $(HANDOFF_CORNERS); do \
	        cp $(HANDOFF_DIR)/$$top/ha_top_$${mode}_$$corner.lib $(HANDOFF_DIR)/$$top/load/$$mode/ha_top_$$corner.lib; \
	    done; \
	    load $(HANDOFF_DIR)/$$top/logs/load_views_$$mode.log env LOAD_PART=views LOAD_NAME=ha_top \
	        LOAD_DIR=$(HANDOFF_DIR)/$$top/load/$$mode LOAD_TECH_LEF=$$tech \
	        $(HANDOFF_OPENROAD) scripts/check/handoff_load.tcl; \
	done; done; \
	for level in ha_slice ha_top; do \
	    settings=$(HANDOFF_DIR)/$$level/logs/settings.tcl; \
	    libs() { sed -n "s/^set setting($$1) {\(.*\)}/\1/p" $$settings; }; \
	    extra=$$(test $$level = ha_slice && echo $(HANDOFF_REGFILE) || echo $(TOP_VIEWS)/ha_slice_typical.lib); \
	    modes=$$(test $$level = ha_slice && echo "$(HANDOFF_SLICE_MODES)" || echo "$(HANDOFF_TOP_MODES)"); \
	    for corner in $(HANDOFF_CORNERS); do \
	        case $$corner in \
	            slow)    corner_libs="$$(libs SLOW_LIB_FILES)";; \
	            fast)    corner_libs="$$(libs FAST_LIB_FILES)";; \
	            typical) corner_libs="$$(libs TC_NLDM_LIB_FILES) $$extra";; \
	        esac; \
	        for mode in $$modes; do \
	            echo "$$level $$level $$corner $$mode $$corner_libs"; \
	        done; \
	    done; \
	done | xargs -P $(HANDOFF_JOBS) -L 1 bash -c \
	    'log=$(HANDOFF_DIR)/$$0/logs/load_netlist_$$3_$$2.log; \
	     LOAD_PART=netlist LOAD_NAME=$$1 LOAD_DIR=$(HANDOFF_DIR)/$$0 LOAD_CORNER=$$2 LOAD_MODE=$$3 \
	     LOAD_LIBS="$${*:4}" $(HANDOFF_STA) scripts/check/handoff_load.tcl > $$log 2>&1 \
	         || { tail -5 $$log; exit 1; }; \
	     if grep -E "$(HANDOFF_FAULTS)" $$log; then echo "LOAD FAIL: see $$log"; exit 1; fi; \
	     grep "^LOAD" $$log'

handoff: handoff-slice handoff-top
	$(MAKE) --no-print-directory handoff-load
	echo "HANDOFF PASS: $(HANDOFF_DIR)/ha_slice and $(HANDOFF_DIR)/ha_top"

# ---------------------------------------------------------------- self-test
# The cell report must fail on an instance outside the list and on a
# missing layout, and the load check on a model that lacks a pin.
handoff-selftest: slice-cells
	mkdir -p $(HANDOFF_DIR)/selftest
	SELFTEST_IN=$(BUILD)/ha_slice/final.odb SELFTEST_OUT=$(HANDOFF_DIR)/selftest/outside.odb \
	    $(HANDOFF_OPENROAD) tests/cases/handoff_outside_cell.tcl > $(HANDOFF_DIR)/selftest/outside.edit.log 2>&1
	REPORT_DB=$(HANDOFF_DIR)/selftest/outside.odb REPORT_APPROVED=$(SLICE_CELLS)/approved.txt \
	REPORT_MACROS=fakeregfile_64x64 REPORT_OUT=$(HANDOFF_DIR)/selftest/outside.cells.txt \
	    $(HANDOFF_OPENROAD) scripts/check/cell_report.tcl > $(HANDOFF_DIR)/selftest/outside.log 2>&1 \
	    && { echo "SELFTEST FAIL: the cell report passed a withdrawn flop"; exit 1; } || true
	tail -n 1 $(HANDOFF_DIR)/selftest/outside.log | grep -q "^CELLS FAIL ha_slice: outside the list: SDFHx1_ASAP7_75t_SL"
	grep -q "^1 instance lies outside the approved list: SDFHx1_ASAP7_75t_SL (1)" $(HANDOFF_DIR)/selftest/outside.cells.txt
	rm -f $(HANDOFF_DIR)/selftest/outside.odb
	REPORT_DB=$(HANDOFF_DIR)/selftest/missing.odb REPORT_APPROVED=$(SLICE_CELLS)/approved.txt \
	REPORT_OUT=$(HANDOFF_DIR)/selftest/missing.cells.txt \
	    $(HANDOFF_OPENROAD) scripts/check/cell_report.tcl > $(HANDOFF_DIR)/selftest/missing.log 2>&1 \
	    && { echo "SELFTEST FAIL: the cell report passed without a layout"; exit 1; } || true
	tail -n 1 $(HANDOFF_DIR)/selftest/missing.log | grep -q "^CELLS FAIL setup"
	rm -rf $(HANDOFF_DIR)/selftest/views
	mkdir -p $(HANDOFF_DIR)/selftest/views
	cp $(HANDOFF_DIR)/ha_slice/ha_slice.lef $(HANDOFF_DIR)/ha_slice/ha_slice_*.lib $(HANDOFF_DIR)/selftest/views/
	tclsh tests/cases/handoff_missing_pin.tcl $(HANDOFF_DIR)/selftest/views/ha_slice_typical.lib
	LOAD_PART=views LOAD_NAME=ha_slice LOAD_DIR=$(HANDOFF_DIR)/selftest/views LOAD_TECH_LEF=unused \
	    $(HANDOFF_OPENROAD) scripts/check/handoff_load.tcl > $(HANDOFF_DIR)/selftest/missing_pin.log 2>&1 \
	    && { echo "SELFTEST FAIL: the load check passed a model without scan_en"; exit 1; } || true
	tail -n 1 $(HANDOFF_DIR)/selftest/missing_pin.log | grep -q "^LOAD FAIL ha_slice views: pin scan_en of the abstract is missing in the typical model"
	echo "SELFTEST PASS: hand-off cell report and load check"
