FLOW_DIR    := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

# DESIGN
export DESIGN_NAME     = cromarty_mtc
export DESIGN_NICKNAME = cromarty_mtc
export PLATFORM        = asap7
export NUM_CORES       = 8
export SKIP_REPORT_METRICS = 1

export VERILOG_FILES      = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE          ?= $(PROJECT_DIR)/constraints/flow.sdc

# SRAM MACROS
MACRO_TYPES = fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_64x28
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_TYPES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_TYPES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# CORNERS
# The fakeram views are typical only, so the same Liberty serves both corners.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# LVT comes first, so flops and clock buffers are LVT and SLVT is taken only
# where a path needs it.
export ASAP7_USE_VT = LVT SLVT

# SYNTHESIS
# The stock full and half adder map builds slow ripple chains at this clock.
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS  = 943
# Register arrays are mapped to flops per element before synthesis, so that
# each flop keeps the name of its RTL element for the rtl check.
export SYNTH_CANONICALIZE_TCL  = $(FLOW_DIR)/synth_arrays.tcl

# FLOORPLAN
# PRE_FLOORPLAN_TCL sets the frozen outline and reports the area, FOOTPRINT_TCL
# places the ports and POST_FLOORPLAN_TCL swaps the flops to scan flops.
# The core is the outline frozen with the RTL: run 06's 124,114 cells and
# nine macros at 53% utilization and aspect 1.5, rounded to whole rows and
# sites.
export CORE_UTILIZATION_TARGET = 0.53
export CORE_ASPECT_TARGET      = 1.5
export CORE_WIDTH_UM           = 290.412
export CORE_HEIGHT_UM          = 193.590
export CORE_MARGIN_UM          = 2.16
export PRE_FLOORPLAN_TCL       = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL           = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL      = $(FLOW_DIR)/scan_swap.tcl
export SCAN_CHAINS             = 16

export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 5 5
export MACRO_ROWS_HALO_X   = 5
export MACRO_ROWS_HALO_Y   = 5

export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# PLACEMENT
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
# The standard cells take about 45% of the area left beside the SRAMs and
# their halos. At a density of 0.62 they sat in a few dense blocks with empty
# channels between them, and the first detailed routing iteration left 52,050
# violations, most of them on M2 where the pins are reached (run 09). A target
# nearer the real share spreads them.
export PLACE_DENSITY          = 0.52
export PRE_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/chain_ends.tcl
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/gpl_post.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/place_repair.tcl

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# CLOCK TREE
# Repair after the tree runs in POST_CTS_TCL, once the SRAM clock pins are on
# the tree and the port budgets follow it. SDC_FILE is unset by then.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export PROJECT_SDC            = $(PROJECT_DIR)/constraints/flow.sdc
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0

# ROUTING
# The stock repair after global routing spent over 300 iterations at -68.8 ps
# on one path without gaining (run 06), and its incremental reroute took 25
# minutes. The project's own repair in POST_GLOBAL_ROUTE_TCL runs after the
# antenna repair instead, with design rules first and a bounded setup repair,
# and the ECO on the routed database does the rest with extracted parasitics.
export SKIP_INCREMENTAL_REPAIR      = 1
export PRE_GLOBAL_ROUTE_TCL         = $(FLOW_DIR)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL        = $(FLOW_DIR)/grt_post.tcl
export PRE_DETAIL_ROUTE_TCL         = $(FLOW_DIR)/drt_pre.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export SKIP_ANTENNA_REPAIR_POST_DRT = 0
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
