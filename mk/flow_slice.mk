# ============================================================================
# flow_slice.mk : slice flow to placement, own checks and their self-test
# ============================================================================

SLICE_DIR      := $(BUILD)/ha_slice
SLICE_CONFIG   := flow/ha_slice/config.mk
SLICE_RESULTS  := $(SLICE_DIR)/results/asap7/ha_slice/base
SLICE_STAMPS   := $(SLICE_DIR)/stamps
SLICE_CELLS    := $(SLICE_DIR)/cells
SLICE_PLATFORM  = $(FLOW_HOME)/platforms/asap7

SLICE_STAGE     = tclsh flow/common/stage.tcl
SLICE_RC        = flow/ha_slice/layer_rc.tcl

# Read when a recipe runs, after slice-cells has written the list. It goes on
# make's command line because the platform's config.mk overwrites it.
SLICE_DONT_USE  = $(strip $(file <$(SLICE_CELLS)/dont_use.txt))
SLICE_ORFS      = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=$(abspath $(SLICE_CONFIG)) WORK_HOME=$(abspath $(SLICE_DIR)) \
                  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(SLICE_DONT_USE)"
SLICE_OPENROAD  = openroad -no_init -no_splash -threads $(NUM_CORES) -exit
SLICE_OPENROAD_ONE = openroad -no_init -no_splash -threads 2 -exit

SLICE_DESIGN    = -config $(SLICE_CONFIG) -sections
SLICE_COMMON    = flow/common/helpers.tcl
SLICE_SCAN      = flow/common/scan.tcl $(SLICE_COMMON)

.PHONY: slice-rc slice-cells slice-synth slice-floorplan slice-macros slice-taps slice-grid \
        slice-global slice-resize slice-place slice-cts slice-grt slice-route slice-final slice-eco slice-settings slice-guard slice-early \
        check-slice check-selftest

# ---------------------------------------------------------------- cell list
slice-cells:
	@$(SLICE_STAGE) $(SLICE_STAMPS)/cells.key \
	    -inputs "flow/common/cell_list.tcl $(sort $(wildcard $(SLICE_PLATFORM)/lib/NLDM/asap7sc7p5t_*_SS_*)) \
	             $(sort $(wildcard $(SLICE_PLATFORM)/lef/asap7sc7p5t_28_*_1x_*.lef))" \
	    -outputs "$(SLICE_CELLS)/dont_use.txt $(SLICE_CELLS)/approved.txt" \
	    -- tclsh flow/common/cell_list.tcl $(SLICE_PLATFORM) $(SLICE_CELLS)

# ---------------------------------------------------------------- synthesis
# Canonical RTLIL first: it changes only when the slice's own sources do.
slice-synth: slice-cells
	@$(SLICE_STAGE) $(SLICE_STAMPS)/rtl.key \
	    -inputs "$(sort $(wildcard rtl/*.sv designs/ha_slice.json))" \
	    $(SLICE_DESIGN) "design corners synthesis" \
	    -outputs "$(SLICE_RESULTS)/1_1_yosys_canonicalize.rtlil" \
	    -- $(SLICE_ORFS) do-yosys-canonicalize
	@$(SLICE_STAGE) $(SLICE_STAMPS)/synth.key \
	    -inputs "$(SLICE_RESULTS)/1_1_yosys_canonicalize.rtlil constraints/ha_slice.sdc \
	             $(SLICE_CELLS)/dont_use.txt" \
	    $(SLICE_DESIGN) "design corners synthesis" \
	    -outputs "$(SLICE_RESULTS)/1_synth.odb $(SLICE_DIR)/synth.v" \
	    -- bash -c '$(SLICE_ORFS) do-yosys do-1_synth && \
	                cp $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_DIR)/synth.v'

# ---------------------------------------------------------------- floorplan
slice-floorplan: slice-synth
	@$(SLICE_STAGE) $(SLICE_STAMPS)/floorplan.key \
	    -inputs "$(SLICE_RC) $(SLICE_RESULTS)/1_synth.odb $(SLICE_RESULTS)/1_synth.sdc \
	             flow/ha_slice/pins.tcl flow/ha_slice/scan_swap.tcl $(SLICE_SCAN)" \
	    $(SLICE_DESIGN) "design corners floorplan" \
	    -outputs "$(SLICE_RESULTS)/2_1_floorplan.odb" \
	    -- $(SLICE_ORFS) do-2_1_floorplan

slice-macros: slice-floorplan
	@$(SLICE_STAGE) $(SLICE_STAMPS)/macros.key \
	    -inputs "$(SLICE_RC) $(SLICE_RESULTS)/2_1_floorplan.odb flow/ha_slice/macros.tcl $(SLICE_COMMON)" \
	    $(SLICE_DESIGN) "design corners floorplan {macros, taps and grid}" \
	    -outputs "$(SLICE_RESULTS)/2_2_floorplan_macro.odb" \
	    -- $(SLICE_ORFS) do-2_2_floorplan_macro

slice-taps: slice-macros
	@$(SLICE_STAGE) $(SLICE_STAMPS)/taps.key \
	    -inputs "$(SLICE_RC) $(SLICE_RESULTS)/2_2_floorplan_macro.odb" \
	    $(SLICE_DESIGN) "design corners floorplan {macros, taps and grid}" \
	    -outputs "$(SLICE_RESULTS)/2_3_floorplan_tapcell.odb" \
	    -- $(SLICE_ORFS) do-2_3_floorplan_tapcell

slice-grid: slice-taps
	@$(SLICE_STAGE) $(SLICE_STAMPS)/grid.key \
	    -inputs "$(SLICE_RC) $(SLICE_RESULTS)/2_3_floorplan_tapcell.odb $(SLICE_RESULTS)/2_1_floorplan.sdc flow/ha_slice/pdn.tcl" \
	    $(SLICE_DESIGN) "design corners floorplan {macros, taps and grid}" \
	    -outputs "$(SLICE_RESULTS)/2_floorplan.odb $(SLICE_RESULTS)/2_floorplan.sdc" \
	    -- $(SLICE_ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# ---------------------------------------------------------------- placement
slice-global: slice-grid
	@$(SLICE_STAGE) $(SLICE_STAMPS)/global.key \
	    -inputs "$(SLICE_RC) $(SLICE_RESULTS)/2_floorplan.odb $(SLICE_RESULTS)/2_floorplan.sdc \
	             flow/ha_slice/scan_stitch.tcl $(SLICE_SCAN)" \
	    $(SLICE_DESIGN) "design corners placement" \
	    -outputs "$(SLICE_RESULTS)/3_3_place_gp.odb" \
	    -- $(SLICE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

slice-resize: slice-global
	@$(SLICE_STAGE) $(SLICE_STAMPS)/resize.key \
	    -inputs "$(SLICE_RC) $(SLICE_RESULTS)/3_3_place_gp.odb $(SLICE_RESULTS)/2_floorplan.sdc" \
	    $(SLICE_DESIGN) "design corners placement" \
	    -outputs "$(SLICE_RESULTS)/3_4_place_resized.odb" \
	    -- $(SLICE_ORFS) do-3_4_place_resized

slice-place: slice-resize
	@$(SLICE_STAGE) $(SLICE_STAMPS)/detail.key \
	    -inputs "$(SLICE_RC) $(SLICE_RESULTS)/3_4_place_resized.odb $(SLICE_RESULTS)/2_floorplan.sdc flow/ha_slice/supplies.tcl" \
	    $(SLICE_DESIGN) "design corners placement {detailed placement}" \
	    -outputs "$(SLICE_DIR)/placed.odb" \
	    -- bash -c '$(SLICE_ORFS) do-3_5_place_dp do-3_place do-3_place.sdc && \
	                cp $(SLICE_RESULTS)/3_place.odb $(SLICE_DIR)/placed.odb'
	$(MAKE) --no-print-directory slice-guard

# ---------------------------------------------------------------- clock tree
slice-cts: slice-place
	@$(SLICE_STAGE) $(SLICE_STAMPS)/cts.key \
	    -inputs "$(SLICE_RC) $(SLICE_DIR)/placed.odb $(SLICE_RESULTS)/3_place.sdc constraints/ha_slice.sdc \
	             flow/ha_slice/clock_tree.tcl flow/ha_slice/clock_repair.tcl" \
	    $(SLICE_DESIGN) "design corners {clock tree}" \
	    -outputs "$(SLICE_RESULTS)/4_cts.odb $(SLICE_RESULTS)/4_cts.sdc" \
	    -- $(SLICE_ORFS) do-4_1_cts do-4_cts

# ---------------------------------------------------------------- routing
slice-grt: slice-cts
	@$(SLICE_STAGE) $(SLICE_STAMPS)/grt.key \
	    -inputs "$(SLICE_RC) $(SLICE_RESULTS)/4_cts.odb $(SLICE_RESULTS)/4_cts.sdc" \
	    $(SLICE_DESIGN) "design corners {clock tree} {global route}" \
	    -outputs "$(SLICE_RESULTS)/5_1_grt.odb $(SLICE_RESULTS)/5_1_grt.sdc" \
	    -- $(SLICE_ORFS) do-5_1_grt

slice-route: slice-grt
	@$(SLICE_STAGE) $(SLICE_STAMPS)/route.key \
	    -inputs "$(SLICE_RC) $(SLICE_RESULTS)/5_1_grt.odb $(SLICE_RESULTS)/5_1_grt.sdc" \
	    $(SLICE_DESIGN) "design corners {detailed route}" \
	    -outputs "$(SLICE_RESULTS)/5_route.odb $(SLICE_RESULTS)/5_route.sdc" \
	    -- bash -c 'rm -f $(SLICE_ECO_DIR)/eco.odb && \
	                $(SLICE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc'

# ---------------------------------------------------------------- ECO
# Setup, hold, slew and capacitance repaired on the routed slice with its
# own extraction, in mode func, and the touched nets routed again. The stage
# writes its database only when it ends clean, and a new route removes it.
SLICE_ECO_DIR := $(SLICE_DIR)/eco

slice-eco: slice-route slice-settings
	@mkdir -p $(SLICE_ECO_DIR)
	@$(SLICE_STAGE) $(SLICE_STAMPS)/eco.key \
	    -inputs "$(SLICE_RESULTS)/5_route.odb constraints/ha_slice.sdc $(SLICE_CELLS)/dont_use.txt \
	             $(SLICE_SETTINGS) flow/common/eco.tcl" \
	    $(SLICE_DESIGN) "design corners {detailed route} ECO" \
	    -outputs "$(SLICE_ECO_DIR)/eco.odb $(SLICE_ECO_DIR)/eco.v" \
	    -- bash -c 'rm -f $(SLICE_ECO_DIR)/eco.odb && \
	                ECO_SETTINGS=$(SLICE_SETTINGS) ECO_DONT_USE=$(SLICE_CELLS)/dont_use.txt \
	                ECO_DB=$(SLICE_RESULTS)/5_route.odb ECO_SDC=constraints/ha_slice.sdc \
	                ECO_MODE=func ECO_DIR=$(SLICE_ECO_DIR) \
	                $(SLICE_OPENROAD) flow/common/eco.tcl > $(SLICE_ECO_DIR)/eco.log 2>&1'

# ---------------------------------------------------------------- finish
# The final database and netlist, and the GDS with the register files'
# empty cells, from the ECO's database when the ECO has written one and
# from the routed one otherwise. The name is read when the recipe runs, after
# any ECO of the same make call. The slice takes no metal fill, so the flow's
# fill step would only copy the database.
SLICE_FINAL_DB = $(firstword $(wildcard $(SLICE_ECO_DIR)/eco.odb) $(SLICE_RESULTS)/5_route.odb)

slice-final: slice-route
	@$(SLICE_STAGE) $(SLICE_STAMPS)/final.key \
	    -inputs "$(SLICE_RC) $(SLICE_FINAL_DB) $(SLICE_RESULTS)/5_route.sdc" \
	    $(SLICE_DESIGN) "design corners" \
	    -outputs "$(SLICE_DIR)/final.odb $(SLICE_DIR)/final.gds $(SLICE_DIR)/final.v" \
	    -- bash -c 'cp $(SLICE_FINAL_DB) $(SLICE_RESULTS)/6_1_fill.odb && \
	                $(SLICE_ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds && \
	                cp $(SLICE_RESULTS)/6_final.odb $(SLICE_DIR)/final.odb && \
	                cp $(SLICE_RESULTS)/6_final.gds $(SLICE_DIR)/final.gds && \
	                cp $(SLICE_RESULTS)/6_final.v $(SLICE_DIR)/final.v'

# ---------------------------------------------------------------- settings for the checks
SLICE_SETTINGS := $(SLICE_DIR)/settings.tcl
SLICE_SETTING_NAMES := PLATFORM_DIR SLOW_LIB_FILES FAST_LIB_FILES ADDITIONAL_LEFS RCX_RULES FILL_CELLS \
                       MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y \
                       ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SLEW_MARGIN ECO_CAP_MARGIN

slice-settings: slice-cells
	@$(SLICE_ORFS) $(addprefix print-,$(SLICE_SETTING_NAMES)) \
	    | sed -n 's/^\([A-Z_0-9]*\): *\(.*\)$$/set setting(\1) {\2}/p' > $(SLICE_SETTINGS)
	@test $$(grep -c '^set setting' $(SLICE_SETTINGS)) -eq $(words $(SLICE_SETTING_NAMES))

# ---------------------------------------------------------------- flow guard
# The flow stops on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an unconnected supply, in every mode.
SLICE_GUARD_DB  ?= $(SLICE_DIR)/placed.odb
SLICE_GUARD_SDC ?= constraints/ha_slice.sdc

slice-guard: slice-settings
	@$(SLICE_STAGE) $(SLICE_STAMPS)/guard.key \
	    -inputs "$(SLICE_GUARD_DB) $(SLICE_GUARD_SDC) scripts/check/flow_guard.tcl $(SLICE_COMMON)" \
	    -- bash -c 'status=0; \
	        for mode in flow func shift; do \
	            GUARD_DB=$(SLICE_GUARD_DB) GUARD_SDC=$(SLICE_GUARD_SDC) GUARD_MODE=$$mode \
	            GUARD_SETTINGS=$(SLICE_SETTINGS) $(SLICE_OPENROAD_ONE) scripts/check/flow_guard.tcl \
	                > $(SLICE_DIR)/guard_$$mode.log 2>&1 & \
	        done; \
	        for job in 1 2 3; do wait -n || status=1; done; \
	        grep -h "^GUARD\|^guard" $(SLICE_DIR)/guard_*.log; exit $$status'

# ---------------------------------------------------------------- own checks
# The cell list and the SLVT share hold at every stage, the rest on the
# placed database.
SLICE_STAGE_DBS := 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_floorplan \
                   3_3_place_gp 3_4_place_resized 3_place
SLICE_CHECK = CHECK_SETTINGS=$(SLICE_SETTINGS) CHECK_APPROVED=$(SLICE_CELLS)/approved.txt \
              $(SLICE_OPENROAD) scripts/check/slice_checks.tcl

check-slice: slice-settings
	@for stage in $(SLICE_STAGE_DBS); do \
	    echo "== $$stage"; \
	    CHECK_DB=$(SLICE_RESULTS)/$$stage.odb CHECK_ONLY="cells slvt" $(SLICE_CHECK) || exit 1; \
	done
	@echo "== placed"
	@CHECK_DB=$(SLICE_DIR)/placed.odb $(SLICE_CHECK)

# Each own check and each flow guard must fail once on its bad input.
check-selftest: slice-settings
	@SLICE_DIR=$(SLICE_DIR) SLICE_SETTINGS=$(SLICE_SETTINGS) SLICE_CELLS=$(SLICE_CELLS) \
	OPENROAD="$(SLICE_OPENROAD)" tclsh scripts/check/slice_selftest.tcl

# ---------------------------------------------------------------- early sign-off
slice-early:
	signoff run signoff/ha_slice.toml -j $(NUM_CORES) --early $(SLICE_DIR)/placed.odb --out $(SLICE_DIR)/early

# ---------------------------------------------------------------- layer RC
# Fits the layer values of layer_rc.tcl to the routed slice and its sign-off
# extraction at SS. The result is committed, because every stage from the
# floorplan on reads it.
SLICE_RC_SPEF ?= $(BUILD)/signoff/ha_slice/parasitics/SS.spef
SLICE_RC_RUN  ?= the routed slice and its sign-off extraction at SS

slice-rc: slice-final slice-settings
	NET_RC_SETTINGS=$(SLICE_SETTINGS) NET_RC_DB=$(SLICE_DIR)/final.odb NET_RC_SDC=constraints/ha_slice.sdc \
	NET_RC_SPEF=$(SLICE_RC_SPEF) NET_RC_CSV=$(SLICE_DIR)/net_rc.csv \
	    $(SLICE_OPENROAD) flow/common/net_rc.tcl > $(SLICE_DIR)/net_rc.log 2>&1
	python3 scripts/correlate_rc.py $(SLICE_DIR)/net_rc.csv "$(SLICE_RC_RUN)" $(SLICE_RC)
