# ============================================================================
# config.mk : flow settings of the slice
# ============================================================================

SLICE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR    := $(abspath $(SLICE_FLOW_DIR)/../..)
ASAP7_DIR      := $(FLOW_HOME)/platforms/asap7

# ---------------------------------------------------------------- design
export DESIGN_NAME     = ha_slice
export DESIGN_NICKNAME = ha_slice
export PLATFORM        = asap7

ifneq ($(wildcard $(PROJECT_DIR)/designs/ha_slice.json),)
SLICE_RTL := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                 $(PROJECT_DIR)/designs/ha_slice.json)
else
SLICE_TOP_ONLY := ha_top ha_steer ha_out_merge ha_regs ha_reg_cdc ha_sync ha_rst_sync ha_clk_mux
SLICE_RTL := rtl/ha_pkg.sv \
             $(filter-out rtl/ha_pkg.sv $(foreach name,$(SLICE_TOP_ONLY),rtl/$(name).sv), \
                 $(patsubst $(PROJECT_DIR)/%,%,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))))
endif
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(filter-out rtl/models/%,$(SLICE_RTL)))
export SDC_FILE      = $(PROJECT_DIR)/constraints/ha_slice.sdc

export ADDITIONAL_LEFS = $(ASAP7_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# ---------------------------------------------------------------- corners
# Synthesis maps at the slow corner. Every later stage loads both corners,
# with the register file's single typical view in each.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ---------------------------------------------------------------- synthesis
# LVT comes first, so flops and clock buffers are LVT. SLVT is left to the
# logic only, and the cell list withdraws its flops anyway.
export ASAP7_USE_VT           = LVT RVT SLVT
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_REPEATABLE_BUILD = 1
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export ABC_AREA               = 0

# ---------------------------------------------------------------- floorplan
# Die of 2252 sites by 282 rows (121.608 x 76.14 um, 1.6:1), the outline
# proposed for freeze: it holds the routed cells, taps and register files of
# run R007 at 48% of the core. The core sits 20 sites and 4 rows in from each
# edge, so both stay on the site grid and the signal pins on the north edge
# clear the core's straps.
export DIE_AREA   = 0 0 121.608 76.14
export CORE_AREA  = 1.08 1.08 120.528 75.06

export FOOTPRINT_TCL      = $(SLICE_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(SLICE_FLOW_DIR)/scan_swap.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Every stage from here estimates wires with layer values fitted to the
# routed slice's extraction (layer_rc.tcl, from scripts/correlate_rc.py).
export LAYER_PARASITICS_FILE = $(SLICE_FLOW_DIR)/layer_rc.tcl

# ---------------------------------------------------------------- macros, taps and grid
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export PDN_TCL             = $(SLICE_FLOW_DIR)/pdn.tcl

# ---------------------------------------------------------------- placement
export PLACE_DENSITY_LB_ADDON = 0.20
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(SLICE_FLOW_DIR)/scan_stitch.tcl

# Extracted wires read slew up to 14% worse than the resizer's estimates did
# on run R009 (the retimed reset's net), so the resizer keeps 20% in hand.
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 20

# ---------------------------------------------------------------- detailed placement
export POST_DETAIL_PLACE_TCL  = $(SLICE_FLOW_DIR)/supplies.tcl

# ---------------------------------------------------------------- clock tree
# An LVT buffer tree on M5's wire model. The flow's own repair after the tree
# is skipped, because the port budgets must first be read again against the
# built tree (clock_repair.tcl). On the 100 worst endpoints of run R019 the
# global-route estimate with the fitted layer values read setup 42 ps better
# than sign-off extraction at the median and 50 ps at the 90th percentile
# (87 ps and 97 ps with the platform's values), so the setup margin is 60 ps.
# The hold margin covers the 4 to 6 ps by which flat timing reads hold
# inside a slice worse than the slice alone.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -root_buf BUFx12f_ASAP7_75t_L \
                                -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
export PRE_CTS_TCL            = $(SLICE_FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL           = $(SLICE_FLOW_DIR)/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SLICE_SDC_FILE         = $(PROJECT_DIR)/constraints/ha_slice.sdc
export SETUP_SLACK_MARGIN     = 60
export HOLD_SLACK_MARGIN      = 15

# ---------------------------------------------------------------- global route
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export SKIP_REPORT_METRICS          = 1

# ---------------------------------------------------------------- detailed route
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ---------------------------------------------------------------- ECO
# The repair on the routed slice times the extracted wires, so its setup
# margin covers only the nets that it routes again. The hold margin covers
# the 1.6 ps by which sign-off reads hold worse than the repair's own timer.
ECO_SETUP_MARGIN = 10
ECO_HOLD_MARGIN  = 5
ECO_SLEW_MARGIN  = 20
ECO_CAP_MARGIN   = 20
