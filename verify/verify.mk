VERIFY_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
VERIFY_ROOT := $(abspath $(VERIFY_DIR)/..)
ifndef LAYOUT
include $(VERIFY_ROOT)/tools/tools.mk
endif
XCHECK_RUN = $(VERIFY_ROOT)/tools/xcheck.sh
FOUR_STATE_RUN = $(VERIFY_ROOT)/tools/four_state_sim.sh

VERIFY_BUILD = $(VERIFY_ROOT)/build/verify
VERIFY_THREADS ?= 2
VERIFY_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
VERIFY_MACROS = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
VERIFY_MODELS = $(VERIFY_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(VERIFY_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(VERIFY_KIT)/sg13g2_io/verilog/sg13g2_io.v \
  $(VERIFY_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(VERIFY_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(foreach macro,$(VERIFY_MACROS),$(VERIFY_KIT)/sg13g2_sram/verilog/$(macro).v)
VERIFY_LIBERTY = $(VERIFY_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(VERIFY_KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(foreach macro,$(VERIFY_MACROS),$(VERIFY_KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)

# scan shift: the level's routed layout, the routed layouts of its blocks,
# and how its pins are held while the chains shift
SCAN_LEVEL ?= crx_core
SCAN_BUILD = $(VERIFY_BUILD)/scan_$(SCAN_LEVEL)
SCAN_PLATFORM_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
SCAN_CORE_LEFS = $(SCAN_PLATFORM_LEFS) $(foreach macro,$(VERIFY_MACROS),$(VERIFY_KIT)/sg13g2_sram/lef/$(macro).lef)
SCAN_CORE_BUILD = $(if $(CORE_BUILD),$(CORE_BUILD),$(VERIFY_ROOT)/build/core)
SCAN_CHIP_BUILD = $(if $(CHIP_BUILD),$(CHIP_BUILD),$(VERIFY_ROOT)/build/chip_flow)
ifeq ($(SCAN_LEVEL),crx_chip)
SCAN_DEF ?= $(SCAN_CHIP_BUILD)/crx_chip_final.def
SCAN_LEFS ?= $(SCAN_PLATFORM_LEFS) $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef $(SCAN_CHIP_BUILD)/core_views/crx_core.lef
SCAN_BLOCK_DEF ?= $(SCAN_CORE_BUILD)/flow/results/ihp-sg13g2/crx_core/base/6_final.def
SCAN_CHAINS ?= 5
SCAN_CLOCKS ?= core_clk adc_clk0 adc_clk1 adc_clk2 spi_clk
SCAN_HOLDS ?= rst_n=1 test_mode=1 scan_en=1 spi_cs_n=1
else
SCAN_DEF ?= $(SCAN_CORE_BUILD)/flow/results/ihp-sg13g2/crx_core/base/6_final.def
SCAN_LEFS ?= $(SCAN_CORE_LEFS)
SCAN_BLOCK_DEF ?=
SCAN_CHAINS ?= 4
SCAN_CLOCKS ?= core_clk
SCAN_HOLDS ?= core_rst_n=1 test_mode=1 scan_en=1
endif
SCAN_SIMULATOR ?= four-state
SCAN_NETLISTS = $(SCAN_BUILD)/netlist.v $(if $(SCAN_BLOCK_DEF),$(SCAN_BUILD)/block.v)
SCAN_ARGS = --top $(SCAN_LEVEL) --chains $(SCAN_CHAINS) --threads $(VERIFY_THREADS) \
  $(if $(filter four-state,$(SCAN_SIMULATOR)),--four-state $(FOUR_STATE_RUN)) \
  $(addprefix --liberty ,$(VERIFY_LIBERTY)) $(addprefix --model ,$(VERIFY_MODELS)) \
  $(addprefix --clock ,$(SCAN_CLOCKS)) $(addprefix --hold ,$(SCAN_HOLDS))

# four-state reset check: the chip's sources, with crx_core's netlist in
# place of its RTL when XCHECK_CORE_NETLIST names one, and the bench
XCHECK_BUILD = $(VERIFY_BUILD)/xcheck
XCHECK_CORE_NETLIST ?=
XCHECK_DESIGN ?= $(VERIFY_ROOT)/rtl/crx_pkg.sv \
  $(filter-out %/crx_pkg.sv %/crx_chip.sv $(if $(XCHECK_CORE_NETLIST),%/crx_core.sv),$(wildcard $(VERIFY_ROOT)/rtl/*.sv)) \
  $(XCHECK_CORE_NETLIST) $(VERIFY_ROOT)/rtl/crx_chip.sv
XCHECK_SEED ?= 1
XCHECK_BENCH ?= $(VERIFY_DIR)/xcheck_tb.sv

.PHONY: scan-sim scan-sim-test xcheck xcheck-test xcheck-netlist

scan-sim:
	@for file in $(SCAN_DEF) $(SCAN_BLOCK_DEF); do test -f $$file || { echo "scan-sim: no layout $$file"; exit 1; }; done
	@mkdir -p $(SCAN_BUILD)
	NETLIST_LEFS="$(SCAN_LEFS)" NETLIST_DEF=$(SCAN_DEF) NETLIST_FILE=$(SCAN_BUILD)/netlist.v \
	  $(LAYOUT) $(VERIFY_DIR)/write_netlist.tcl > $(SCAN_BUILD)/netlist.log 2>&1 \
	  || { tail -5 $(SCAN_BUILD)/netlist.log; exit 1; }
	$(if $(SCAN_BLOCK_DEF),NETLIST_LEFS="$(SCAN_CORE_LEFS)" NETLIST_DEF=$(SCAN_BLOCK_DEF) NETLIST_FILE=$(SCAN_BUILD)/block.v \
	  $(LAYOUT) $(VERIFY_DIR)/write_netlist.tcl > $(SCAN_BUILD)/block.log 2>&1 \
	  || { tail -5 $(SCAN_BUILD)/block.log; exit 1; })
	python3 $(VERIFY_DIR)/scan_sim.py $(SCAN_ARGS) --work $(SCAN_BUILD)/good $(addprefix --netlist ,$(SCAN_NETLISTS))

# faulty copies of the netlist that scan-sim wrote must fail
scan-sim-test:
	@for file in $(SCAN_NETLISTS); do test -f $$file || { echo "scan-sim-test: no $$file, run scan-sim first"; exit 1; }; done
	python3 $(VERIFY_DIR)/test_scan_sim.py --work $(SCAN_BUILD)/faults --netlist $(SCAN_BUILD)/netlist.v \
	  -- $(SCAN_ARGS) $(addprefix --netlist ,$(filter-out $(SCAN_BUILD)/netlist.v,$(SCAN_NETLISTS)))

$(XCHECK_BUILD)/files.f: FORCE_XCHECK
	@mkdir -p $(@D)
	@printf '%s\n' "-D FUNCTIONAL" $(addprefix "-v ",$(VERIFY_MODELS)) $(XCHECK_DESIGN) $(XCHECK_BENCH) > $@

xcheck: $(XCHECK_BUILD)/files.f
	@for file in $(XCHECK_DESIGN); do test -f $$file || { echo "xcheck: no design file $$file"; exit 1; }; done
	$(XCHECK_RUN) $< xcheck_tb $(XCHECK_SEED) $(XCHECK_BUILD)/xcheck.log

# the same check on the routed netlists of both levels, as scan-sim-chip writes them
xcheck-netlist:
	$(MAKE) --no-print-directory xcheck XCHECK_BUILD=$(VERIFY_BUILD)/xcheck_netlist \
	  XCHECK_DESIGN="$(VERIFY_BUILD)/scan_crx_chip/netlist.v $(VERIFY_BUILD)/scan_crx_chip/block.v"

# a copy of the RTL with the control register's reset taken out must fail
xcheck-test:
	XCHECK_RUN=$(XCHECK_RUN) MODELS="$(VERIFY_MODELS)" BENCH=$(VERIFY_DIR)/xcheck_tb.sv \
	  $(VERIFY_DIR)/test_xcheck.sh $(VERIFY_ROOT)/rtl $(XCHECK_BUILD)/fault

.PHONY: FORCE_XCHECK
FORCE_XCHECK:

# flat timing and power over both levels
include $(VERIFY_DIR)/targets.mk
