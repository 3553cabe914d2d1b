# atc_top layout settings for OpenROAD-flow-scripts

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(TOP_ROOT)/flow/atc_top
TOP_TECH ?= $(TOP_ROOT)/build/tech

export DESIGN_NAME     = atc_top
export DESIGN_NICKNAME = atc_top
export PLATFORM        = asap7

# Netlist from synthesis, with the slice as a hardened block
export VERILOG_FILES       = $(TOP_ROOT)/build/syn_top/atc_top.v
export SYNTH_NETLIST_FILES = $(VERILOG_FILES)
export SDC_FILE            = $(TOP_ROOT)/constraints/atc_top.sdc

# Slice views: the slice flow's abstract and timing view
export ADDITIONAL_LEFS = $(TOP_SLICE_LEF)
export ADDITIONAL_LIBS = $(TOP_SLICE_LIB)

# Libraries: RVT for flops and clock tree, LVT beside it; slow corner for
# synthesis, slow and fast corners for repair, each with its slice view
export ASAP7_USE_VT   = RVT LVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_SLICE_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_SLICE_LIB_FAST)

# Wire values and stage margins of the technology set-up
export LAYER_PARASITICS_FILE = $(TOP_TECH)/layer_rc.tcl
export STAGE_MARGINS         = $(TOP_TECH)/stage_margins.tcl

# Floorplan: die from the slice size and the placement-stage margins, slices in
# two rows, pins by edge, regions, taps in every row, the pass-through bus placed
# by bit, the slice reset spine
export PRE_FLOORPLAN_TCL   = $(TOP_FLOW)/die_area.tcl
export FOOTPRINT_TCL       = $(TOP_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macro_place.tcl
export TAPCELL_TCL         = $(TOP_FLOW)/tapcell.tcl
export POST_TAPCELL_TCL    = $(TOP_FLOW)/post_tapcell.tcl
export PDN_TCL             = $(TOP_FLOW)/pdn.tcl

# Routing layers: top signals on M2 to M7; M8 and M9 carry supply only
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M5

# Supply layers' resistance for the flow's drop analysis
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/supply_rc.tcl

# Design-rule repair
# Every repair_design of the flow and of the ECO stage aims 15% below the
# slew limit. The estimates read the long top nets' slews lower than
# extraction: on the layout of commit b66bdf7 the ECO left u_slice2/mreq_vpn[30]
# at 218.9 ps and mreq_vpn[29] at 202.0 ps against 200 ps (sign-off electrical, SS).
export SLEW_MARGIN = 15

# Placement
# The top's cells fill a few percent of the channels, so a high target
# density keeps each unit together. Regions steer global placement only, and
# the DMA wires run from port buffer to slice pin without repeaters. Global
# route finds no edge over its capacity, so placement drives by timing alone.
export PLACE_DENSITY          = 0.60
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL  = $(TOP_FLOW)/post_global_place.tcl

# Clock tree
# The tree builder balances the top's registers against each slice's clock pin
# plus the insertion delay of the slice view (max_clock_tree_path), so the
# slices' registers and the top's port registers see one clock edge. Skew is
# bounded at 30 ps, or the builder spends it on timing.
-include $(TOP_TECH)/tech.mk
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -max_skew 30 -buf_list {$(TECH_CLOCK_BUFFERS)}
export PRE_CTS_TCL            = $(TOP_FLOW)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW)/post_cts.tcl
export TOP_SDC_FILE           = $(SDC_FILE)

# Global route: clock wire values and the stage's repair margins
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/grt_margins.tcl

# Final layout: the slice layout merged into the top's GDS
export ADDITIONAL_GDS = $(TOP_SLICE_GDS)
