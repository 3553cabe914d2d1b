# atc_slice layout settings for OpenROAD-flow-scripts

SLICE_REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SLICE_HOOK_DIR := $(SLICE_REPO)/flow/atc_slice
SLICE_TECH ?= $(SLICE_REPO)/build/tech

export DESIGN_NAME     = atc_slice
export DESIGN_NICKNAME = atc_slice
export PLATFORM        = asap7

# Netlist from synthesis, constraints of the flow mode
export VERILOG_FILES       = $(sort $(wildcard $(SLICE_REPO)/rtl/atc_slice*.sv))
export SYNTH_NETLIST_FILES ?= $(SLICE_REPO)/build/syn_slice/atc_slice.v
export SDC_FILE            = $(SLICE_REPO)/constraints/atc_slice.sdc
export SLICE_SDC           = $(SDC_FILE)

# Libraries: RVT for flops and clock tree, LVT beside it; slow and fast corners
export ASAP7_USE_VT   = RVT LVT
export CORNER         = WC
export CORNERS        = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Wire values of the technology set-up
export LAYER_PARASITICS_FILE = $(SLICE_TECH)/layer_rc.tcl
export SLICE_STAGE_MARGINS   = $(SLICE_TECH)/stage_margins.tcl

# Outline: core 142.020 x 139.860 um (2630 sites by 518 rows) in a die of
# 142.560 x 140.400 um, 0.27 um margin all round (5 sites, 1 row).
# The routed slice on RTL 574f60c used 10,521.4 um2 of cells, taps and SRAMs
# (sign-off's utilisation_pct 53.38% on the 140.40 um square core), so 53.0%
# needs 19,852 um2 of core. The die is held to 19,650 to 20,100 um2, which
# leaves no room for the old 1.08 um margin. Die sides are multiples of 2.16 um
# (site 0.054, row 0.27, M2 to M5 tracks 0.036 and 0.048), so the copies at the
# top, placed on that grid and mirrored about X, keep every track. The core
# gives 53.0% on that area and the die 20,015 um2.
export DIE_AREA  = 0 0 142.560 140.400
export CORE_AREA = 0.270 0.270 142.290 140.130

# Floorplan hooks: stage margins, scan swap, SRAMs, taps, grid
export PRE_FLOORPLAN_TCL   = $(SLICE_HOOK_DIR)/floorplan_margins.tcl
export POST_FLOORPLAN_TCL  = $(SLICE_HOOK_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_HOOK_DIR)/macro_place.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export TAPCELL_TCL         = $(SLICE_HOOK_DIR)/tapcell.tcl
export PDN_TCL             = $(SLICE_HOOK_DIR)/pdn.tcl

# Pins on the north edge, grouped by function
export IO_PLACER_H          = M4
export IO_PLACER_V          = M5
export PRE_IO_PLACEMENT_TCL = $(SLICE_HOOK_DIR)/pins.tcl

# Placement: scan chains stitched after the first global placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SLICE_HOOK_DIR)/scan_stitch.tcl
export PLACE_DENSITY                 = 0.60

# Routing layers: signals and supply on M1 to M5
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M5
export MIN_CLK_ROUTING_LAYER = M4

# Clock tree, then repair against the port budgets that follow the tree
-include $(SLICE_TECH)/tech.mk
export CTS_BUF_LIST           = $(TECH_CLOCK_BUFFERS)
export PRE_CTS_TCL            = $(SLICE_HOOK_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(SLICE_HOOK_DIR)/post_cts.tcl
export PRE_GLOBAL_ROUTE_TCL   = $(SLICE_HOOK_DIR)/grt_margins.tcl
