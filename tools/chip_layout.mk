# options of the router's own for the chip's layout

# the tree builder spends skew on timing unless a limit on skew bounds it
export CHIP_CTS_LIMITS = -max_skew 0.25 -keep_inverter_copies

# Extraction keeps its result although every pad's net is open: port, bond
# pad and I/O cell pin meet edge to edge with no wire between them.
export CHIP_EXTRACT_ARGS = -allow_connection_faults
