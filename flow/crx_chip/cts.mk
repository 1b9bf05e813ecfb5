# The tree is built at the fanout limit of the kit's cells. Its own skew is
# kept well under the 0.5 ns of the ADC trees (CHIP_CTS_LIMITS), because the
# balancing delays come on top of it. At 300 um between buffers the trunks round crx_core get
# fewer, stronger stages, which took the core tree from 3.37 to 2.81 ns.
export CTS_ARGS = -sink_clustering_size 8 -distance_between_buffers 300 $(CHIP_CTS_LIMITS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CRX_FLOW)/clock_balance.tcl
export CRX_SDC = $(CRX_ROOT)/constraints/crx_chip.sdc
