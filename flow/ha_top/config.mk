# ============================================================================
# config.mk : OpenROAD flow settings of ha_top
# ============================================================================

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR  := $(abspath $(TOP_FLOW_DIR)/../..)

export DESIGN_NAME     = ha_top
export DESIGN_NICKNAME = ha_top
export PLATFORM        = asap7
export WORK_HOME      ?= $(PROJECT_DIR)/build/ha_top
export TOP_VIEWS      ?= $(WORK_HOME)/views

# ---------------------------------------------------------------- design
# The slice enters as a black box with the ports of its RTL.
ifneq ($(wildcard $(PROJECT_DIR)/designs/ha_top.json),)
TOP_RTL := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
               $(PROJECT_DIR)/designs/ha_top.json)
else
TOP_RTL := $(patsubst $(PROJECT_DIR)/%,%,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
endif
export VERILOG_FILES    = $(addprefix $(PROJECT_DIR)/,$(filter-out rtl/models/%,$(TOP_RTL)))
export SDC_FILE         = $(PROJECT_DIR)/constraints/ha_top.sdc
export SYNTH_BLACKBOXES = ha_slice
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW_DIR)/synth_blackbox.tcl

# ---------------------------------------------------------------- corners
# Synthesis maps at the slow corner, and every later stage loads both corners
# with the slice's view of each.
export CORNER            = WC
export CORNERS           = slow fast
export ADDITIONAL_LEFS   = $(TOP_VIEWS)/ha_slice.lef
export ADDITIONAL_LIBS   = $(TOP_VIEWS)/ha_slice_slow.lib
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(TOP_VIEWS)/ha_slice_slow.lib
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(TOP_VIEWS)/ha_slice_fast.lib

# ---------------------------------------------------------------- synthesis
# As in the slice: LVT flops and clock buffers, and no adder map
export ASAP7_USE_VT           = LVT RVT SLVT
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 1250

# ---------------------------------------------------------------- floorplan
# The die follows the slice outline (outline.tcl), so it is known only once
# the slice views exist.
TOP_SLICE_LEF := $(TOP_VIEWS)/ha_slice.lef
ifneq ($(wildcard $(TOP_SLICE_LEF)),)
export DIE_AREA  := $(shell tclsh $(TOP_FLOW_DIR)/outline.tcl $(TOP_SLICE_LEF) die)
export CORE_AREA := $(shell tclsh $(TOP_FLOW_DIR)/outline.tcl $(TOP_SLICE_LEF) core)
endif

export FOOTPRINT_TCL        = $(TOP_FLOW_DIR)/place_pins.tcl
export POST_FLOORPLAN_TCL   = $(TOP_FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(TOP_FLOW_DIR)/place_slices.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/channels.tcl
export MACRO_ROWS_HALO_X    = 1.08
export MACRO_ROWS_HALO_Y    = 1.08
export PDN_TCL              = $(TOP_FLOW_DIR)/pdn.tcl

export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7

# Every stage from here estimates wires with layer values fitted to the
# routed top's extraction (layer_rc.tcl, from make top-rc). Over the 36,620
# signal nets of run R031 they give resistance within 0.3% and capacitance
# within 3.2% in total, where the platform's values put M5 and M6
# capacitance 10% and 19% low.
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/layer_rc.tcl

# ---------------------------------------------------------------- placement
# Global placement runs inside the band fences (bands.tcl) and by wire length
# alone. Buffers that a timing-driven pass adds belong to no fence and would
# be pushed out into the channels, so timing is repaired after the fences are
# gone. The placer's congestion estimate sees the slices as open area with
# only M7 above them and finds half the die overflowed whatever it does, so
# its routability passes are off too. Congestion is judged at global routing.
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL   = $(TOP_FLOW_DIR)/bands.tcl
export POST_GLOBAL_PLACE_TCL  = $(TOP_FLOW_DIR)/global_place.tcl
export POST_DETAIL_PLACE_TCL  = $(TOP_FLOW_DIR)/supplies.tcl

# ---------------------------------------------------------------- clock tree
# An LVT buffer tree on the wire model of M6 and M7. The slices' clock pins
# form a macro tree, and their views carry each slice's own insertion, so the
# register tree is delayed to meet the slices' registers. Clusters of at most
# 20 registers within 30 um keep the leaves of the dense north band short: the
# default clusters left one leaf at 268 ps and 354 ps of skew on the response
# steering path. Registers that no cluster takes hang on the trunk nets at
# fewer levels, which left a request port register 84 ps early and three skid
# flops at 121 ps of clock slew on a 115 um trunk net (run R013), so the
# levels are balanced. Each slice's clock pin is a macro cluster of its own.
# Repair waits for the constraints to be read again against the built tree
# (clock_repair.tcl).
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -balance_levels \
                                -sink_clustering_size 20 -sink_clustering_max_diameter 30 \
                                -macro_clustering_size 1 \
                                -root_buf BUFx12f_ASAP7_75t_L \
                                -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
export PRE_CTS_TCL            = $(TOP_FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC_FILE           = $(PROJECT_DIR)/constraints/ha_top.sdc

# On the 100 worst setup endpoints at SS of run R031's layout, the
# global-route estimate read setup 29 ps better than sign-off extraction
# (run R032) at the median and 64 ps at the 90th percentile, with the fitted
# layer values as with the platform's. Long wires and the slews they give
# make up the gap, so setup is repaired to 65 ps.
export SETUP_SLACK_MARGIN     = 65

# On release 1.1's routed top at FF, the global-route estimate read hold
# 0.7 ps better than the extraction at the median, 3.0 ps at the 90th
# percentile and 15.9 ps at the 99th over the 9,418 endpoints under 50 ps,
# 9.7 ps at the 99th over the 4,667 scan inputs among them, and 14.1 ps at
# the 99th over the 335 endpoints that the repair had left at its margin
# (run R046). Hold is repaired to 10 ps, which leaves about one endpoint in
# forty short at extraction, and the ECO stage repairs those on its own
# extraction. The 20 ps used before put a buffer on almost every scan hop,
# whose hold is met by 17 ps at the median.
export HOLD_SLACK_MARGIN      = 10

# Extraction read the 40 pins over the slew limit in run R032 at 1.35 times
# the fitted estimate on average and up to 1.63 times (the inputs of the
# resizer's long-wire buffers), so slew is repaired to 60% of the limit.
# Capacitance fits within 3% in total.
export SLEW_MARGIN            = 40
export CAP_MARGIN             = 20

# ---------------------------------------------------------------- global route
# Clock nets take M6 and M7 only. On M4 to M7 the router took the wires from
# the channel between the slice rows to the upper slices' clock pins round
# through the vertical channels on M4 and M5 (200 to 300 um, 40 to 51 fF),
# 109 ps later at FF than the tree had planned, and hold at those slices'
# inputs read -96 ps at FF before repair; on M6 and M7 it read -5 to -21 ps
# (run R029).
export MIN_CLK_ROUTING_LAYER        = M6
export POST_GLOBAL_ROUTE_TCL        = $(TOP_FLOW_DIR)/global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export SKIP_REPORT_METRICS          = 1

# The routing stages run at fixed thread counts, so that two clean builds on
# one kind of machine repeat each other stage for stage (runs R044, R045).
# The count did not decide the repair after global route: clean builds at
# 13 threads inserted 7 setup buffers (run R044) and 8 (run R046).
TOP_GRT_THREADS = 13

# ---------------------------------------------------------------- detailed route
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
TOP_ROUTE_THREADS = 13

# ---------------------------------------------------------------- finish
# The slices' layout comes from their own run.
export ADDITIONAL_GDS  = $(WORK_HOME)/../ha_slice/final.gds
export GDS_ALLOW_EMPTY = fake.*

# The flow's own IR-drop report stops on the top (PSM-0021), because it
# knows no feed points. The bump points live in the sign-off configuration.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

# ---------------------------------------------------------------- ECO
# The repair on the routed top times the same extraction as sign-off, so its
# margins cover only the nets that it routes again. Hold is repaired to 5 ps,
# which takes the endpoints that the flow's 10 ps margin leaves short and
# keeps hold at FF at release 1.1's +4.0 ps at least.
ECO_SETUP_MARGIN = 10
ECO_HOLD_MARGIN  = 5
ECO_SLEW_MARGIN  = 10
ECO_CAP_MARGIN   = 10

# A second pass repairs hold at the chains' inputs in shift, which the flow
# times against clk_core. Two legal builds read 4.2 and -1.1 ps at FF at the
# same slice chain input (runs R039 and R044), so the pass repairs to twice
# their 5.3 ps spread. Shift gives those paths 4 ns of setup.
ECO_SHIFT_HOLD_MARGIN = 10

# A third pass repairs hold between the two domains in capture, which the
# flow does not time, to the same margin as shift.
ECO_CAPTURE_HOLD_MARGIN = 10

# The thread count of the release's own ECO stage (run R039)
TOP_ECO_THREADS  = 12
