TOOLS_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# synthesis
SYNTHESIS = gatesyn $(TOOLS_DIR)/synth.tcl
SYNTHESIS_ECO = gatesyn $(TOOLS_DIR)/synth_eco.tcl

# layout: the router runs OpenROAD's scripts and the stock flow
export OPENROAD_EXE := $(shell command -v laypnr)
LAYOUT = $(OPENROAD_EXE) -no_splash -exit

# equivalence
EQUIVALENCE = $(TOOLS_DIR)/eqcheck.sh

# clock tree: the builder would spend skew on timing unless bounded
export CTS_TREE_LIMITS = -max_skew 0.1
