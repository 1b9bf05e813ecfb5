CRX_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
CRX_ROOT := $(abspath $(CRX_FLOW)/../..)

export DESIGN_NAME = crx_core
export DESIGN_NICKNAME = crx_core
export PLATFORM = ihp-sg13g2
export VERILOG_FILES = $(CRX_ROOT)/rtl/crx_core.sv
export SDC_FILE = $(CRX_ROOT)/constraints/crx_core.sdc

# memories
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export CRX_MACROS = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(CRX_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(CRX_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(CRX_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(CRX_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(CRX_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# floorplan
export DIE_AREA = 0 0 1700.16 1648.08
export CORE_AREA = 15.36 3.78 1684.80 1644.30
export MAKE_TRACKS = $(CRX_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(CRX_FLOW)/layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_IO_PLACEMENT_TCL = $(CRX_FLOW)/pins.tcl
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks
export MACRO_PLACEMENT_TCL = $(CRX_FLOW)/floorplan.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(CRX_FLOW)/rows.tcl
export PDN_TCL = $(CRX_FLOW)/pdn.tcl
export REMOVE_ABC_BUFFERS = 1

# scan
export POST_FLOORPLAN_TCL = $(CRX_FLOW)/scan_replace.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(CRX_FLOW)/global_place_skip_io.tcl
export CRX_SCAN_CHAINS = 4
export CRX_SCAN_END_AVOID = *rst_sync.* *_sync.meta*

# placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# repair
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.3
export TNS_END_PERCENT = 100
export POST_RESIZE_TCL = $(CRX_FLOW)/place_repair.tcl
# sign-off extracts more capacitance than the estimates, so slew and
# capacitance are repaired with room to spare
export CAP_MARGIN = 50
export SLEW_MARGIN = 20

# clock tree
# Liberty's fanout limit of 8 binds the clock too, so leaves take eight sinks.
# The tree builder's own limits (skew bound) come from the tools' make include.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 40
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) $(CTS_TREE_LIMITS)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(CRX_FLOW)/cts_prepare.tcl
export POST_CTS_TCL = $(CRX_FLOW)/cts_repair.tcl
export CRX_SDC_FILE = $(CRX_ROOT)/constraints/crx_core.sdc

# global route
# The core's own layer adjustments replace FASTROUTE_TCL's before the route.
# Antennas are repaired after the last slew and capacitance repair on the
# global routes, in the stage's closing script.
export SKIP_ANTENNA_REPAIR = 1
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 20 -verbose
export PRE_GLOBAL_ROUTE_TCL = $(CRX_FLOW)/channels.tcl
export POST_GLOBAL_ROUTE_TCL = $(CRX_FLOW)/global_route_finish.tcl

# detailed route and fill
# Decap cells break Metal1 spacing beside some cells, so fill is plain filler.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
