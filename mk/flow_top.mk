# ============================================================================
# flow_top.mk : top flow through placement and its own checks
# ============================================================================

TOP_DIR       := $(BUILD)/ha_top
TOP_CONFIG    := flow/ha_top/config.mk
TOP_RESULTS   := $(TOP_DIR)/results/asap7/ha_top/base
TOP_STAMPS    := $(TOP_DIR)/stamps
TOP_CELLS     := $(TOP_DIR)/cells
TOP_VIEWS     := $(TOP_DIR)/views
TOP_SLICE_DB  ?= $(BUILD)/ha_slice/final.odb
TOP_PLATFORM   = $(FLOW_HOME)/platforms/asap7

TOP_STAGE      = tclsh flow/common/stage.tcl
TOP_RC         = flow/ha_top/layer_rc.tcl

# Read when a recipe runs, after top-cells has written the list. It goes on
# make's command line because the platform's config.mk overwrites it.
TOP_DONT_USE   = $(strip $(file <$(TOP_CELLS)/dont_use.txt))
top_orfs_at    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(abspath $(TOP_DIR)) \
                 TOP_VIEWS=$(abspath $(TOP_VIEWS)) NUM_CORES=$(1) \
                 DONT_USE_CELLS="$(TOP_DONT_USE)"
TOP_ORFS       = $(call top_orfs_at,$(NUM_CORES))
TOP_OPENROAD   = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

# Routing and ECO thread counts, pinned in the flow settings
top_setting       = $(or $(shell sed -n 's/^$(1) *= *//p' $(TOP_CONFIG)),$(error $(1) is not set in $(TOP_CONFIG)))
TOP_GRT_THREADS   = $(call top_setting,TOP_GRT_THREADS)
TOP_ROUTE_THREADS = $(call top_setting,TOP_ROUTE_THREADS)
TOP_ECO_THREADS   = $(call top_setting,TOP_ECO_THREADS)

TOP_DESIGN     = -config $(TOP_CONFIG) -sections
TOP_SCAN       = flow/common/scan.tcl flow/common/helpers.tcl
TOP_VIEW_FILES = $(TOP_VIEWS)/ha_slice.lef $(TOP_VIEWS)/ha_slice_slow.lib \
                 $(TOP_VIEWS)/ha_slice_typical.lib $(TOP_VIEWS)/ha_slice_fast.lib

.PHONY: top-eco top-eco-shift top-eco-capture top-cells top-views top-synth top-floorplan top-macros top-taps top-grid \
        top-global top-resize top-place top-cts top-grt top-route top-final top-rc top-settings top-guard top-early check-top

# ---------------------------------------------------------------- cell list
top-cells:
	$(TOP_STAGE) $(TOP_STAMPS)/cells.key \
	    -inputs "flow/common/cell_list.tcl $(sort $(wildcard $(TOP_PLATFORM)/lib/NLDM/asap7sc7p5t_*_SS_*)) \
	             $(sort $(wildcard $(TOP_PLATFORM)/lef/asap7sc7p5t_28_*_1x_*.lef))" \
	    -outputs "$(TOP_CELLS)/dont_use.txt $(TOP_CELLS)/approved.txt" \
	    -- tclsh flow/common/cell_list.tcl $(TOP_PLATFORM) $(TOP_CELLS)

# ---------------------------------------------------------------- slice views
# One session per corner. The Liberty lists are the slice's own, printed from
# its configuration.
TOP_SLICE_SETTINGS := $(TOP_DIR)/slice_settings.tcl
TOP_SLICE_NAMES    := PLATFORM_DIR SLOW_LIB_FILES FAST_LIB_FILES TC_NLDM_LIB_FILES ADDITIONAL_LIBS RCX_RULES

top-views:
	mkdir -p $(TOP_VIEWS)
	$(TOP_STAGE) $(TOP_STAMPS)/views.key \
	    -inputs "$(TOP_SLICE_DB) constraints/ha_slice.sdc flow/ha_slice/config.mk \
	             flow/ha_top/write_views.tcl" \
	    -outputs "$(TOP_VIEW_FILES)" \
	    -- bash -c '$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	                    DESIGN_CONFIG=$(abspath flow/ha_slice/config.mk) WORK_HOME=$(abspath $(TOP_DIR)) \
	                    $(addprefix print-,$(TOP_SLICE_NAMES)) \
	                | sed -n "s/^\([A-Z_0-9]*\): *\(.*\)$$/set setting(\1) {\2}/p" > $(TOP_SLICE_SETTINGS) && \
	                test $$(grep -c "^set setting" $(TOP_SLICE_SETTINGS)) -eq $(words $(TOP_SLICE_NAMES)) && \
	                for corner in slow typical fast; do \
	                    VIEW_CORNER=$$corner VIEW_SETTINGS=$(TOP_SLICE_SETTINGS) SLICE_DB=$(TOP_SLICE_DB) \
	                    SLICE_SDC=constraints/ha_slice.sdc VIEWS_DIR=$(TOP_VIEWS) \
	                    $(TOP_OPENROAD) flow/ha_top/write_views.tcl > $(TOP_DIR)/views_$$corner.log 2>&1 || \
	                    { tail -20 $(TOP_DIR)/views_$$corner.log; exit 1; }; \
	                done'

# ---------------------------------------------------------------- synthesis
# The slice is a black box from its RTL, so synthesis needs no slice views.
# The register file's Liberty stands in for them, because the slang reader
# takes the kit cells in the RTL as black boxes only when ADDITIONAL_LIBS is
# set, and the register file inside the slice needs one too.
TOP_NO_VIEWS = ADDITIONAL_LIBS=$(TOP_PLATFORM)/lib/NLDM/fakeregfile_64x64.lib ADDITIONAL_LEFS= \
               SYNTH_REPEATABLE_BUILD=1

top-synth: top-cells
	$(TOP_STAGE) $(TOP_STAMPS)/rtl.key \
	    -inputs "$(sort $(wildcard rtl/*.sv designs/ha_top.json)) flow/ha_top/synth_blackbox.tcl" \
	    $(TOP_DESIGN) "design synthesis" \
	    -outputs "$(TOP_RESULTS)/1_1_yosys_canonicalize.rtlil" \
	    -- $(TOP_ORFS) $(TOP_NO_VIEWS) do-yosys-canonicalize
	$(TOP_STAGE) $(TOP_STAMPS)/synth.key \
	    -inputs "$(TOP_RESULTS)/1_1_yosys_canonicalize.rtlil constraints/ha_top.sdc \
	             $(TOP_CELLS)/dont_use.txt" \
	    $(TOP_DESIGN) "design synthesis" \
	    -outputs "$(TOP_RESULTS)/1_2_yosys.v $(TOP_DIR)/synth.v" \
	    -- bash -c '$(TOP_ORFS) $(TOP_NO_VIEWS) do-yosys && \
	                cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_DIR)/synth.v'

# ---------------------------------------------------------------- floorplan
top-floorplan: top-synth top-views
	$(TOP_STAGE) $(TOP_STAMPS)/floorplan.key \
	    -inputs "$(TOP_RC) $(TOP_RESULTS)/1_2_yosys.v constraints/ha_top.sdc $(TOP_VIEW_FILES) \
	             flow/ha_top/outline.tcl flow/ha_top/place_pins.tcl flow/ha_top/pin_order.txt \
	             flow/ha_top/scan_swap.tcl $(TOP_SCAN)" \
	    $(TOP_DESIGN) "design corners floorplan" \
	    -outputs "$(TOP_RESULTS)/2_1_floorplan.odb" \
	    -- $(TOP_ORFS) do-1_synth do-2_1_floorplan

top-macros: top-floorplan
	$(TOP_STAGE) $(TOP_STAMPS)/macros.key \
	    -inputs "$(TOP_RC) $(TOP_RESULTS)/2_1_floorplan.odb flow/ha_top/place_slices.tcl flow/ha_top/outline.tcl \
	             flow/ha_top/channels.tcl" \
	    $(TOP_DESIGN) "design corners floorplan" \
	    -outputs "$(TOP_RESULTS)/2_2_floorplan_macro.odb" \
	    -- $(TOP_ORFS) do-2_2_floorplan_macro

top-taps: top-macros
	$(TOP_STAGE) $(TOP_STAMPS)/taps.key \
	    -inputs "$(TOP_RC) $(TOP_RESULTS)/2_2_floorplan_macro.odb" \
	    $(TOP_DESIGN) "design corners floorplan" \
	    -outputs "$(TOP_RESULTS)/2_3_floorplan_tapcell.odb" \
	    -- $(TOP_ORFS) do-2_3_floorplan_tapcell

top-grid: top-taps
	$(TOP_STAGE) $(TOP_STAMPS)/grid.key \
	    -inputs "$(TOP_RC) $(TOP_RESULTS)/2_3_floorplan_tapcell.odb $(TOP_RESULTS)/2_1_floorplan.sdc flow/ha_top/pdn.tcl" \
	    $(TOP_DESIGN) "design corners floorplan" \
	    -outputs "$(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc" \
	    -- $(TOP_ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# ---------------------------------------------------------------- placement
top-global: top-grid
	$(TOP_STAGE) $(TOP_STAMPS)/global.key \
	    -inputs "$(TOP_RC) $(TOP_VIEW_FILES) $(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc \
	             flow/ha_top/bands.tcl flow/ha_top/global_place.tcl flow/ha_top/scan_stitch.tcl \
	             $(TOP_SCAN)" \
	    $(TOP_DESIGN) "design corners placement" \
	    -outputs "$(TOP_DIR)/global.odb" \
	    -- bash -c '$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && \
	                cp $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_DIR)/global.odb'

# Port buffers and design repair, then legal rows, so that the guard can
# trace every supply pin to the grid.
top-resize: top-global
	$(TOP_STAGE) $(TOP_STAMPS)/resize.key \
	    -inputs "$(TOP_RC) $(TOP_VIEW_FILES) $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_RESULTS)/2_floorplan.sdc" \
	    $(TOP_DESIGN) "design corners placement" \
	    -outputs "$(TOP_RESULTS)/3_4_place_resized.odb" \
	    -- $(TOP_ORFS) do-3_4_place_resized

top-place: top-resize
	$(TOP_STAGE) $(TOP_STAMPS)/detail.key \
	    -inputs "$(TOP_RC) $(TOP_VIEW_FILES) $(TOP_RESULTS)/3_4_place_resized.odb $(TOP_RESULTS)/2_floorplan.sdc flow/ha_top/supplies.tcl" \
	    $(TOP_DESIGN) "design corners placement" \
	    -outputs "$(TOP_DIR)/placed.odb" \
	    -- bash -c '$(TOP_ORFS) do-3_5_place_dp do-3_place do-3_place.sdc && \
	                cp $(TOP_RESULTS)/3_place.odb $(TOP_DIR)/placed.odb'

# ---------------------------------------------------------------- clock tree
top-cts: top-place
	$(TOP_STAGE) $(TOP_STAMPS)/cts.key \
	    -inputs "$(TOP_RC) $(TOP_VIEW_FILES) $(TOP_DIR)/placed.odb $(TOP_RESULTS)/3_place.sdc constraints/ha_top.sdc \
	             flow/ha_top/clock_tree.tcl flow/ha_top/clock_repair.tcl" \
	    $(TOP_DESIGN) "design corners {clock tree}" \
	    -outputs "$(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc" \
	    -- $(TOP_ORFS) do-4_1_cts do-4_cts

# ---------------------------------------------------------------- routing
top-grt: top-cts
	$(TOP_STAGE) $(TOP_STAMPS)/grt.key \
	    -inputs "$(TOP_RC) $(TOP_VIEW_FILES) $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc \
	             flow/ha_top/global_route.tcl" \
	    $(TOP_DESIGN) "design corners {clock tree} {global route}" \
	    -outputs "$(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt.sdc" \
	    -- $(call top_orfs_at,$(TOP_GRT_THREADS)) do-5_1_grt

top-route: top-grt
	$(TOP_STAGE) $(TOP_STAMPS)/route.key \
	    -inputs "$(TOP_RC) $(TOP_VIEW_FILES) $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt.sdc" \
	    $(TOP_DESIGN) "design corners {detailed route}" \
	    -outputs "$(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc" \
	    -- $(call top_orfs_at,$(TOP_ROUTE_THREADS)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# ---------------------------------------------------------------- ECO
# Setup, hold, slew and capacitance repaired on the routed top with its own
# extraction, in mode func, and the touched nets routed again, as for the
# slice. The stage writes its database only when it ends clean.
TOP_ECO_DIR := $(TOP_DIR)/eco

top-eco: top-route top-settings
	@mkdir -p $(TOP_ECO_DIR)
	$(TOP_STAGE) $(TOP_STAMPS)/eco.key \
	    -inputs "$(TOP_VIEW_FILES) $(TOP_RESULTS)/5_route.odb constraints/ha_top.sdc \
	             $(TOP_CELLS)/dont_use.txt $(TOP_SETTINGS) flow/common/eco.tcl" \
	    $(TOP_DESIGN) "design corners {detailed route} ECO" \
	    -outputs "$(TOP_ECO_DIR)/eco.odb $(TOP_ECO_DIR)/eco.v" \
	    -- bash -c 'rm -f $(TOP_ECO_DIR)/eco.odb && \
	                ECO_SETTINGS=$(TOP_SETTINGS) ECO_DONT_USE=$(TOP_CELLS)/dont_use.txt \
	                ECO_DB=$(TOP_RESULTS)/5_route.odb ECO_SDC=constraints/ha_top.sdc \
	                ECO_MODE=func ECO_DIR=$(TOP_ECO_DIR) \
	                openroad -no_init -no_splash -threads $(TOP_ECO_THREADS) -exit \
	                flow/common/eco.tcl > $(TOP_ECO_DIR)/eco.log 2>&1'

# The same script in mode shift, on the chains' input nets alone, repairs
# their hold against clk_scan, which the flow does not see (run R044).
TOP_SHIFT_DIR := $(TOP_DIR)/eco_shift

top-eco-shift: top-eco top-settings
	@mkdir -p $(TOP_SHIFT_DIR)
	$(TOP_STAGE) $(TOP_STAMPS)/eco_shift.key \
	    -inputs "$(TOP_VIEW_FILES) $(TOP_ECO_DIR)/eco.odb constraints/ha_top.sdc \
	             $(TOP_CELLS)/dont_use.txt $(TOP_SETTINGS) flow/common/eco.tcl" \
	    $(TOP_DESIGN) "design corners {detailed route} ECO" \
	    -outputs "$(TOP_SHIFT_DIR)/eco.odb $(TOP_SHIFT_DIR)/eco.v" \
	    -- bash -c 'rm -f $(TOP_SHIFT_DIR)/eco.odb && \
	                ECO_SETTINGS=$(TOP_SETTINGS) ECO_DONT_USE=$(TOP_CELLS)/dont_use.txt \
	                ECO_DB=$(TOP_ECO_DIR)/eco.odb ECO_SDC=constraints/ha_top.sdc \
	                ECO_MODE=shift ECO_DIR=$(TOP_SHIFT_DIR) \
	                openroad -no_init -no_splash -threads $(TOP_ECO_THREADS) -exit \
	                flow/common/eco.tcl > $(TOP_SHIFT_DIR)/eco.log 2>&1'

# The same script in mode capture, on the paths between the two domains
# alone, which the flow does not time. Their hold binds at FF, and the
# register domain's generated clock is timed right only with one corner
# loaded.
TOP_CAPTURE_DIR := $(TOP_DIR)/eco_capture

top-eco-capture: top-eco-shift top-settings
	@mkdir -p $(TOP_CAPTURE_DIR)
	$(TOP_STAGE) $(TOP_STAMPS)/eco_capture.key \
	    -inputs "$(TOP_VIEW_FILES) $(TOP_SHIFT_DIR)/eco.odb constraints/ha_top.sdc \
	             $(TOP_CELLS)/dont_use.txt $(TOP_SETTINGS) flow/common/eco.tcl" \
	    $(TOP_DESIGN) "design corners {detailed route} ECO" \
	    -outputs "$(TOP_CAPTURE_DIR)/eco.odb $(TOP_CAPTURE_DIR)/eco.v" \
	    -- bash -c 'rm -f $(TOP_CAPTURE_DIR)/eco.odb && \
	                ECO_SETTINGS=$(TOP_SETTINGS) ECO_DONT_USE=$(TOP_CELLS)/dont_use.txt \
	                ECO_DB=$(TOP_SHIFT_DIR)/eco.odb ECO_SDC=constraints/ha_top.sdc \
	                ECO_MODE=capture ECO_CORNERS=fast ECO_DIR=$(TOP_CAPTURE_DIR) \
	                openroad -no_init -no_splash -threads $(TOP_ECO_THREADS) -exit \
	                flow/common/eco.tcl > $(TOP_CAPTURE_DIR)/eco.log 2>&1'

# ---------------------------------------------------------------- finish
# Fill, the final database and netlist, and the GDS with the slices' layout
# merged in, from the ECO's database. The name is read when the recipe
# runs, after the ECO of the same make call. The kit has no density fill, so
# the fill step would only copy the database.
TOP_FINAL_DB = $(firstword $(wildcard $(TOP_CAPTURE_DIR)/eco.odb) $(TOP_RESULTS)/5_route.odb)

top-final: top-eco-capture
	$(TOP_STAGE) $(TOP_STAMPS)/final.key \
	    -inputs "$(TOP_FINAL_DB) $(TOP_RESULTS)/5_route.sdc $(BUILD)/ha_slice/final.gds \
	             flow/ha_top/connect_supplies.tcl" \
	    $(TOP_DESIGN) "design corners finish" \
	    -outputs "$(TOP_DIR)/final.odb $(TOP_DIR)/final.gds $(TOP_DIR)/final.v" \
	    -- bash -c 'SUPPLY_DB_IN=$(TOP_FINAL_DB) SUPPLY_DB_OUT=$(TOP_RESULTS)/6_1_fill.odb \
	                    $(TOP_OPENROAD) flow/ha_top/connect_supplies.tcl > $(TOP_DIR)/supplies.log 2>&1 && \
	                $(TOP_ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds && \
	                cp $(TOP_RESULTS)/6_final.odb $(TOP_DIR)/final.odb && \
	                cp $(TOP_RESULTS)/6_final.gds $(TOP_DIR)/final.gds && \
	                cp $(TOP_RESULTS)/6_final.v $(TOP_DIR)/final.v'

# ---------------------------------------------------------------- layer RC
# Fits the layer values of layer_rc.tcl to the routed top and its sign-off
# extraction at SS, as slice-rc does for the slice. The result is committed.
TOP_RC_SPEF  ?= $(BUILD)/signoff/ha_top/parasitics/SS.spef
TOP_RC_RUN   ?= the routed top and its sign-off extraction at SS

top-rc: top-final top-settings
	NET_RC_SETTINGS=$(TOP_SETTINGS) NET_RC_DB=$(TOP_DIR)/final.odb NET_RC_SDC=constraints/ha_top.sdc \
	NET_RC_SPEF=$(TOP_RC_SPEF) NET_RC_CSV=$(TOP_DIR)/net_rc.csv \
	    $(TOP_OPENROAD) flow/common/net_rc.tcl > $(TOP_DIR)/net_rc.log 2>&1
	python3 scripts/correlate_rc.py $(TOP_DIR)/net_rc.csv "$(TOP_RC_RUN)" $(TOP_RC)

# ---------------------------------------------------------------- settings for the checks
TOP_SETTINGS      := $(TOP_DIR)/settings.tcl
TOP_SETTING_NAMES := PLATFORM_DIR SLOW_LIB_FILES FAST_LIB_FILES ADDITIONAL_LEFS RCX_RULES FILL_CELLS \
                     MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y \
                     ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SLEW_MARGIN ECO_CAP_MARGIN ECO_SHIFT_HOLD_MARGIN \
                     ECO_CAPTURE_HOLD_MARGIN

top-settings: top-cells
	$(TOP_ORFS) $(addprefix print-,$(TOP_SETTING_NAMES)) \
	    | sed -n 's/^\([A-Z_0-9]*\): *\(.*\)$$/set setting(\1) {\2}/p' > $(TOP_SETTINGS)
	test $$(grep -c '^set setting' $(TOP_SETTINGS)) -eq $(words $(TOP_SETTING_NAMES))

# ---------------------------------------------------------------- flow guard
# The placed top is refused on an unconstrained endpoint, a constraint that
# matches nothing, an illegal macro or an unconnected supply, in every mode.
TOP_GUARD_DB ?= $(TOP_DIR)/placed.odb

top-guard: top-settings
	for mode in flow func shift; do \
	    GUARD_DB=$(TOP_GUARD_DB) GUARD_SDC=constraints/ha_top.sdc GUARD_MODE=$$mode \
	    GUARD_SETTINGS=$(TOP_SETTINGS) $(TOP_OPENROAD) scripts/check/flow_guard.tcl || exit 1; \
	done

# ---------------------------------------------------------------- own checks
# Channels, pin order and sides, slice orientation and layers on the placed
# top, then each bad case in tests/cases, which exactly its check must catch.
TOP_CHECK_DB ?= $(TOP_DIR)/placed.odb
TOP_CASES    := $(sort $(wildcard tests/cases/top_*.tcl))

check-top:
	TOP_DB=$(TOP_CHECK_DB) $(TOP_OPENROAD) scripts/check/top_check.tcl
	for case in $(TOP_CASES); do \
	    TOP_DB=$(TOP_CHECK_DB) TOP_CASE=$$case $(TOP_OPENROAD) scripts/check/top_check.tcl || exit 1; \
	done

# ---------------------------------------------------------------- early sign-off
top-early: top-synth
	signoff run signoff/ha_top.toml --early $(TOP_DIR)/synth.v --out $(TOP_DIR)/early
