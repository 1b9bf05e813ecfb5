CRX_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
CRX_ROOT := $(abspath $(CRX_FLOW)/../..)
CRX_VIEWS ?= $(CRX_ROOT)/build/chip_flow/core_views

export DESIGN_NAME = crx_chip
export DESIGN_NICKNAME = crx_chip
export PLATFORM = ihp-sg13g2
export VERILOG_FILES = $(CRX_ROOT)/rtl/crx_chip.sv
export SDC_FILE = $(CRX_ROOT)/constraints/crx_chip.sdc

# crx_core as a hardened block
export ADDITIONAL_LEFS = $(CRX_VIEWS)/crx_core.lef
export ADDITIONAL_SLOW_LIBS = $(CRX_VIEWS)/crx_core_slow.lib
export ADDITIONAL_FAST_LIBS = $(CRX_VIEWS)/crx_core_fast.lib
export ADDITIONAL_TYP_LIBS = $(CRX_VIEWS)/crx_core_typ.lib
export CORNERS = slow fast

# pad ring; the footprint script also brings the kit's I/O views
export FOOTPRINT_TCL = $(CRX_FLOW)/pads.tcl
export CRX_PAD_OFFSET = 140
export DONT_BUFFER_PORTS = 1
export DONT_USE_CELLS += sg13g2_IOPad*

# floorplan
export DIE_AREA = 0 0 2520 2520
export CORE_AREA = 349.92 347.76 2170.08 2169.72
export MAKE_TRACKS = $(CRX_ROOT)/flow/crx_core/tracks.tcl
export FASTROUTE_TCL = $(CRX_ROOT)/flow/crx_core/layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MACRO_PLACEMENT_TCL = $(CRX_FLOW)/floorplan.tcl
export MACRO_PLACE_HALO = 4 4
export TAPCELL_TCL = $(CRX_ROOT)/flow/crx_core/rows.tcl
export POST_TAPCELL_TCL = $(CRX_FLOW)/capture.tcl
export PDN_TCL = $(CRX_FLOW)/pdn.tcl
export REMOVE_ABC_BUFFERS = 1

# scan: twins after the floorplan, chains stitched after global placement
export POST_FLOORPLAN_TCL = $(CRX_FLOW)/scan_replace.tcl
export POST_GLOBAL_PLACE_TCL = $(CRX_FLOW)/scan_stitch.tcl

# placement
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export DONT_USE_CELLS += sg13g2_dlygate4sd1_1

# repair
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0
export TNS_END_PERCENT = 100
export PRE_RESIZE_TCL = $(CRX_FLOW)/place_prep.tcl
export POST_RESIZE_TCL = $(CRX_ROOT)/flow/crx_core/place_repair.tcl

# clock trees, routing and finishing, each stage's settings in a file of its own
include $(CRX_FLOW)/cts.mk
include $(CRX_FLOW)/route.mk
include $(CRX_FLOW)/finish.mk
