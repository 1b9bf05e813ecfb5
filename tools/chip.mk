CHIP_TOOLS_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# synthesis of the chip level, crx_core a hardened block
CHIP_SYNTHESIS = gatesyn $(CHIP_TOOLS_DIR)/synth_chip.tcl
