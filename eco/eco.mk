# ============================================================================
# eco.mk : release 1.1, outside-mask ECO on the released top
# ============================================================================

# Kept out of the build: the outside-mask compare is in the RTL from release
# 1.2 on. These targets run at commit 63eec5a, where mk/eco.mk is included
# and make signoff ends with make eco.

ECO_DIR     := $(BUILD)/ha_top_eco1
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCH   := eco/outside_mask.patch
ECO_DESIGN  := designs/ha_top_eco1.json
ECO_RESULTS := $(ECO_DIR)/results/asap7/ha_top/base
ECO_STAMPS  := $(ECO_DIR)/stamps
ECO_CHECKS  := $(ECO_DIR)/checks
ECO_SIGNOFF  = $(SIGNOFF_OUT)/ha_top_eco1

# The patched copy's RTL, in the order of its design file, without models
ECO_RTL      = $(shell python3 -c 'import json,sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if "/models/" not in f))' $(ECO_DESIGN))
ECO_ORFS     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(abspath $(ECO_DIR)) \
               TOP_VIEWS=$(abspath $(TOP_VIEWS)) NUM_CORES=$(NUM_CORES) \
               DONT_USE_CELLS="$(TOP_DONT_USE)"

.PHONY: eco eco-src eco-synth eco-threads eco-edit eco-settings eco-repair eco-final eco-signoff eco-flat eco-shift-domains \
        eco-final-checks eco-scan-shift eco-four-state

# ---------------------------------------------------------------- patched copy
# Release 1.0's RTL, bench and model with the ECO's patch applied
eco-src:
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp -r rtl tb model $(ECO_SRC).new/
	patch -p0 -s --no-backup-if-mismatch -d $(ECO_SRC).new < $(ECO_PATCH)
	rm -rf $(ECO_SRC)
	mv $(ECO_SRC).new $(ECO_SRC)

# ---------------------------------------------------------------- reference netlist
# The patched copy synthesized with the release's settings
eco-synth: eco-src top-cells
	$(TOP_STAGE) $(ECO_STAMPS)/rtl.key \
	    -inputs "$(ECO_RTL) $(ECO_DESIGN) flow/ha_top/synth_blackbox.tcl" \
	    $(TOP_DESIGN) "design synthesis" \
	    -outputs "$(ECO_RESULTS)/1_1_yosys_canonicalize.rtlil" \
	    -- $(ECO_ORFS) $(TOP_NO_VIEWS) VERILOG_FILES="$(abspath $(ECO_RTL))" do-yosys-canonicalize
	$(TOP_STAGE) $(ECO_STAMPS)/synth.key \
	    -inputs "$(ECO_RESULTS)/1_1_yosys_canonicalize.rtlil constraints/ha_top.sdc \
	             $(TOP_CELLS)/dont_use.txt" \
	    $(TOP_DESIGN) "design synthesis" \
	    -outputs "$(ECO_RESULTS)/1_2_yosys.v $(ECO_DIR)/synth.v" \
	    -- bash -c '$(ECO_ORFS) $(TOP_NO_VIEWS) VERILOG_FILES="$(abspath $(ECO_RTL))" do-yosys && \
	                cp $(ECO_RESULTS)/1_2_yosys.v $(ECO_DIR)/synth.v'

# ---------------------------------------------------------------- thread counts
# The counts of run R041, whatever NUM_CORES is, because the release top's
# repair took another path at another count (run R042). The file puts them
# in the stages' keys.
ECO_EDIT_THREADS   := 7
ECO_REPAIR_THREADS := 12
ECO_THREADS_FILE   := $(ECO_DIR)/threads.txt

eco-threads:
	@mkdir -p $(ECO_DIR)
	echo "edit $(ECO_EDIT_THREADS) repair $(ECO_REPAIR_THREADS)" > $(ECO_THREADS_FILE)

# ---------------------------------------------------------------- netlist edit
# The change entered into the released routed top, and routed
eco-edit: eco-synth top-final top-settings eco-threads
	@mkdir -p $(ECO_DIR)/edit
	$(TOP_STAGE) $(ECO_STAMPS)/edit.key \
	    -inputs "$(TOP_DIR)/final.odb $(ECO_DIR)/synth.v $(TOP_SETTINGS) flow/ha_top/eco_outside_mask.tcl \
	             $(ECO_THREADS_FILE)" \
	    -outputs "$(ECO_DIR)/edit/edit.odb" \
	    -- bash -c 'rm -f $(ECO_DIR)/edit/edit.odb && \
	                EDIT_SETTINGS=$(TOP_SETTINGS) EDIT_DB=$(TOP_DIR)/final.odb \
	                EDIT_REFERENCE=$(ECO_DIR)/synth.v EDIT_DIR=$(ECO_DIR)/edit \
	                openroad -no_init -no_splash -threads $(ECO_EDIT_THREADS) -exit \
	                flow/ha_top/eco_outside_mask.tcl > $(ECO_DIR)/edit/edit.log 2>&1'

# ---------------------------------------------------------------- repair
# The top's own ECO stage, unchanged, on the edited database. Its start
# cells are locked, so it may only add and size new cells. Setup is repaired
# to zero slack, as hold is, because the released top met both on the same
# extraction and only what the edit breaks is the ECO's to mend.
ECO_SETTINGS := $(ECO_DIR)/settings.tcl

eco-settings: top-settings
	@mkdir -p $(ECO_DIR)
	sed -e 's/^set setting(ECO_SETUP_MARGIN) .*/set setting(ECO_SETUP_MARGIN) {0}/' \
	    -e 's/^set setting(ECO_HOLD_MARGIN) .*/set setting(ECO_HOLD_MARGIN) {0}/' $(TOP_SETTINGS) > $(ECO_SETTINGS)
	grep -q '^set setting(ECO_SETUP_MARGIN) {0}$$' $(ECO_SETTINGS)
	grep -q '^set setting(ECO_HOLD_MARGIN) {0}$$' $(ECO_SETTINGS)

eco-repair: eco-edit eco-settings eco-threads
	@mkdir -p $(ECO_DIR)/repair
	$(TOP_STAGE) $(ECO_STAMPS)/repair.key \
	    -inputs "$(TOP_VIEW_FILES) $(ECO_DIR)/edit/edit.odb constraints/ha_top.sdc \
	             $(TOP_CELLS)/dont_use.txt $(ECO_SETTINGS) flow/common/eco.tcl $(ECO_THREADS_FILE)" \
	    -outputs "$(ECO_DIR)/repair/eco.odb $(ECO_DIR)/repair/eco.v" \
	    -- bash -c 'rm -f $(ECO_DIR)/repair/eco.odb && \
	                ECO_SETTINGS=$(ECO_SETTINGS) ECO_DONT_USE=$(TOP_CELLS)/dont_use.txt \
	                ECO_DB=$(ECO_DIR)/edit/edit.odb ECO_SDC=constraints/ha_top.sdc \
	                ECO_MODE=func ECO_DIR=$(ECO_DIR)/repair \
	                openroad -no_init -no_splash -threads $(ECO_REPAIR_THREADS) -exit \
	                flow/common/eco.tcl > $(ECO_DIR)/repair/eco.log 2>&1'

# ---------------------------------------------------------------- finish
# Reports, netlist and GDS as the release's finish makes them
eco-final: eco-repair
	$(TOP_STAGE) $(ECO_STAMPS)/final.key \
	    -inputs "$(ECO_DIR)/repair/eco.odb $(TOP_RESULTS)/5_route.sdc $(BUILD)/ha_slice/final.gds" \
	    $(TOP_DESIGN) "design corners finish" \
	    -outputs "$(ECO_DIR)/final.odb $(ECO_DIR)/final.gds $(ECO_DIR)/final.v" \
	    -- bash -c 'mkdir -p $(ECO_RESULTS) && \
	                cp $(ECO_DIR)/repair/eco.odb $(ECO_RESULTS)/6_1_fill.odb && \
	                cp $(TOP_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc && \
	                $(ECO_ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds && \
	                cp $(ECO_RESULTS)/6_final.odb $(ECO_DIR)/final.odb && \
	                cp $(ECO_RESULTS)/6_final.gds $(ECO_DIR)/final.gds && \
	                cp $(ECO_RESULTS)/6_final.v $(ECO_DIR)/final.v'

# ---------------------------------------------------------------- sign-off and own checks
eco-signoff: eco-final
	signoff run signoff/ha_top_eco1.toml -j $(NUM_CORES)

eco-flat: slice-settings
	mkdir -p $(ECO_CHECKS)
	$(MAKE) --no-print-directory check-flat SIGNOFF_OUT=$(ECO_CHECKS) \
	    TOP_SIGNOFF=$(ECO_SIGNOFF) SLICE_SIGNOFF=$(SLICE_SIGNOFF)

eco-shift-domains: top-settings
	$(MAKE) --no-print-directory check-shift-domains SIGNOFF_OUT=$(ECO_CHECKS) SHIFT_DB=$(ECO_DIR)/final.odb

# Cell list and SLVT share at every saved stage of the ECO, then the
# channel, pin and layer checks on its final database
eco-final-checks: top-settings
	for db in $(ECO_DIR)/edit/edit.odb $(ECO_DIR)/repair/eco.odb $(ECO_DIR)/final.odb; do \
	    echo "== $$db"; CHECK_DB=$$db $(TOP_CELL_CHECK) || exit 1; \
	done
	$(MAKE) --no-print-directory check-top TOP_CHECK_DB=$(ECO_DIR)/final.odb

eco-scan-shift:
	$(MAKE) --no-print-directory check-scan-shift SIM_DIR=$(ECO_CHECKS) SCAN_LEVELS=top \
	    SCAN_SLICE_DB=$(SLICE_DIR)/final.odb SCAN_TOP_DB=$(ECO_DIR)/final.odb

eco-four-state:
	$(MAKE) --no-print-directory check-four-state SIM_DIR=$(ECO_CHECKS) FOUR_STATE_LEVELS=top \
	    FOUR_STATE_SLICE_NETLIST=$(SLICE_DIR)/final.v FOUR_STATE_TOP_NETLIST=$(ECO_DIR)/final.v

# Every step runs, even after a failure, and the summary counts them. The
# released databases come from make signoff, which runs this last.
eco:
	CI_LOG_DIR=$(ECO_CHECKS)/logs bash scripts/ci/steps.sh \
	    "eco-build=$(MAKE) --no-print-directory eco-final" \
	    "eco-signoff after eco-build=$(MAKE) --no-print-directory eco-signoff" \
	    "eco-flat after eco-signoff=$(MAKE) --no-print-directory eco-flat" \
	    "eco-shift-domains after eco-build=$(MAKE) --no-print-directory eco-shift-domains" \
	    "eco-final-checks after eco-build=$(MAKE) --no-print-directory eco-final-checks" \
	    "eco-scan-shift after eco-build=$(MAKE) --no-print-directory eco-scan-shift" \
	    "eco-four-state after eco-build=$(MAKE) --no-print-directory eco-four-state"
