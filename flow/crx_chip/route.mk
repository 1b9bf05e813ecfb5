# global routing: diodes at the block's edge first, then the routes and repair
export PRE_GLOBAL_ROUTE_TCL = $(CRX_FLOW)/route_prep.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3

# detailed routing, antenna repair and filler
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
