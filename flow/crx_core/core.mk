CORE_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
CORE_ROOT := $(abspath $(CORE_FLOW)/../..)
include $(CORE_ROOT)/tools/tools.mk

CORE_THREADS ?= 6
CORE_BUILD ?= $(CORE_ROOT)/build/core
CORE_STAMPS = $(CORE_BUILD)/stamps
CORE_SYNTH = $(CORE_BUILD)/synth
CORE_WORK = $(CORE_BUILD)/flow
CORE_RESULTS = $(CORE_WORK)/results/ihp-sg13g2/crx_core/base
CORE_LOGS = $(CORE_WORK)/logs/ihp-sg13g2/crx_core/base
CORE_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(CORE_ROOT)/designs/crx_core.json"))["files"]))')
CORE_MACROS = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
CORE_SDC = $(CORE_ROOT)/constraints/crx_core.sdc
CORE_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
CORE_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CORE_LEFS = $(CORE_PLATFORM)/lef/sg13g2_tech.lef $(CORE_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(CORE_MACROS),$(CORE_SRAM)/lef/$(macro).lef)
CORE_SLOW_LIBS = $(CORE_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(CORE_MACROS),$(CORE_SRAM)/lib/$(macro)_slow_1p08V_125C.lib)
CORE_FAST_LIBS = $(CORE_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(CORE_MACROS),$(CORE_SRAM)/lib/$(macro)_fast_1p32V_m55C.lib)
CORE_TIMING = PLATFORM_DIR=$(CORE_PLATFORM) SLOW_LIBS="$(CORE_SLOW_LIBS)" FAST_LIBS="$(CORE_FAST_LIBS)"
CORE_STAGE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CORE_FLOW)/config.mk WORK_HOME=$(CORE_WORK) NUM_CORES=$(CORE_THREADS) SKIP_REPORT_METRICS=1

# a stage reruns when the content of its inputs changes, not their dates
define core_stamp
	@mkdir -p $(CORE_STAMPS)
	@{ echo $(1); cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

CORE_SYNTH_INPUTS = $(addprefix $(CORE_ROOT)/,$(CORE_RTL)) $(CORE_SDC) $(TOOLS_DIR)/synth.tcl
CORE_FLOORPLAN_INPUTS = $(addprefix $(CORE_FLOW)/,config.mk macros.tcl floorplan.tcl rows.tcl pdn.tcl scan_replace.tcl tracks.tcl layers.tcl)
CORE_GPL_INPUTS = $(addprefix $(CORE_FLOW)/,config.mk macros.tcl pins.tcl scan_stitch.tcl)
CORE_PLACE_INPUTS = $(addprefix $(CORE_FLOW)/,config.mk place_repair.tcl)

.PHONY: core-synth core-floorplan core-gpl core-place core-check core-check-placed core-check-test core-report core-image core-eqcheck core-early FORCE

$(CORE_STAMPS)/synth.sum: FORCE
	$(call core_stamp,$(CORE_SYNTH_INPUTS))
$(CORE_STAMPS)/floorplan.sum: FORCE
	$(call core_stamp,$(CORE_FLOORPLAN_INPUTS))
$(CORE_STAMPS)/gpl.sum: FORCE
	$(call core_stamp,$(CORE_GPL_INPUTS))
$(CORE_STAMPS)/place.sum: FORCE
	$(call core_stamp,$(CORE_PLACE_INPUTS))

# synthesis, then the database that the layout starts from; the RTL is copied
# first, so that the equivalence check reads exactly what was synthesized
core-synth: $(CORE_RESULTS)/1_synth.odb
$(CORE_RESULTS)/1_synth.odb: $(CORE_STAMPS)/synth.sum
	@rm -rf $(CORE_SYNTH)/rtl
	@mkdir -p $(CORE_SYNTH)/stages $(CORE_SYNTH)/rtl $(CORE_RESULTS) $(CORE_LOGS)
	cp $(addprefix $(CORE_ROOT)/,$(CORE_RTL)) $(CORE_SYNTH)/rtl/
	SYNTH_TOP=crx_core SYNTH_OUT=$(CORE_SYNTH) SYNTH_FILES="$(addprefix $(CORE_SYNTH)/rtl/,$(notdir $(CORE_RTL)))" \
	SYNTH_SDC=$(CORE_SDC) SYNTH_MACROS="$(CORE_MACROS)" SYNTH_THREADS=$(CORE_THREADS) \
	PLATFORM_DIR=$(CORE_PLATFORM) SRAM_DIR=$(CORE_SRAM) \
	$(SYNTHESIS) > $(CORE_SYNTH)/synth.log 2>&1 || { tail -20 $(CORE_SYNTH)/synth.log; exit 1; }
	cp $(CORE_SYNTH)/crx_core.v $(CORE_RESULTS)/1_2_yosys.v
	printf 'set ::scan_enable_free 1\nsource %s\n' $(CORE_SDC) > $(CORE_RESULTS)/1_2_yosys.sdc
	$(CORE_STAGE) do-1_synth

# floorplan: macros, rows, scan twins, power grid
core-floorplan: $(CORE_RESULTS)/2_floorplan.odb
$(CORE_RESULTS)/2_floorplan.odb: $(CORE_RESULTS)/1_synth.odb $(CORE_STAMPS)/floorplan.sum
	$(CORE_STAGE) do-floorplan

# global placement with the chains stitched and the pins placed
core-gpl: $(CORE_BUILD)/crx_core_gpl.def
$(CORE_RESULTS)/3_3_place_gp.odb: $(CORE_RESULTS)/2_floorplan.odb $(CORE_STAMPS)/gpl.sum
	$(CORE_STAGE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
$(CORE_BUILD)/crx_core_gpl.def: $(CORE_RESULTS)/3_3_place_gp.odb
	DATABASE=$< DEF=$@ $(LAYOUT) $(CORE_FLOW)/write_def.tcl

# repair and detailed placement
core-place: $(CORE_BUILD)/crx_core_placed.def
$(CORE_BUILD)/crx_core_placed.def: $(CORE_RESULTS)/3_3_place_gp.odb $(CORE_STAMPS)/place.sum
	$(CORE_STAGE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	DATABASE=$(CORE_RESULTS)/3_place.odb DEF=$@ $(LAYOUT) $(CORE_FLOW)/write_def.tcl

# the flow fails on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an unconnected supply, in both modes
core-check: $(CORE_BUILD)/crx_core_gpl.def
	$(CORE_TIMING) LEGAL=0 DATABASE=$(CORE_RESULTS)/3_3_place_gp.odb SDC=$(CORE_ROOT)/constraints/crx_core.sdc \
	  $(LAYOUT) $(CORE_FLOW)/check_flow.tcl > $(CORE_BUILD)/check_func.log 2>&1 || { grep FAIL $(CORE_BUILD)/check_func.log; exit 1; }
	$(CORE_TIMING) LEGAL=0 DATABASE=$(CORE_RESULTS)/3_3_place_gp.odb SDC=$(CORE_ROOT)/constraints/crx_core_shift.sdc \
	  $(LAYOUT) $(CORE_FLOW)/check_flow.tcl > $(CORE_BUILD)/check_shift.log 2>&1 || { grep FAIL $(CORE_BUILD)/check_shift.log; exit 1; }
	python3 $(CORE_ROOT)/flow/check_floorplan.py $< --global --config $(CORE_FLOW)/config.mk $(addprefix --lef ,$(CORE_LEFS))

core-check-placed: $(CORE_BUILD)/crx_core_placed.def
	$(CORE_TIMING) LEGAL=1 DATABASE=$(CORE_RESULTS)/3_place.odb SDC=$(CORE_ROOT)/constraints/crx_core.sdc \
	  $(LAYOUT) $(CORE_FLOW)/check_flow.tcl > $(CORE_BUILD)/check_placed.log 2>&1 || { grep FAIL $(CORE_BUILD)/check_placed.log; exit 1; }
	python3 $(CORE_ROOT)/flow/check_floorplan.py $< --config $(CORE_FLOW)/config.mk $(addprefix --lef ,$(CORE_LEFS))

# both checks fail on damaged input: DEFs with a turned macro, a pin on the
# wrong edge and a broken chain, and constraints naming a port that is missing
core-check-test: $(CORE_BUILD)/crx_core_placed.def
	python3 $(CORE_ROOT)/flow/test_check_floorplan.py $< $(CORE_FLOW)/config.mk $(CORE_LEFS)
	sed 's/get_ports tx_phase/get_ports tx_strobe/' $(CORE_SDC) > $(CORE_BUILD)/damaged.sdc
	if $(CORE_TIMING) LEGAL=1 DATABASE=$(CORE_RESULTS)/3_place.odb SDC=$(CORE_BUILD)/damaged.sdc \
	  $(LAYOUT) $(CORE_FLOW)/check_flow.tcl > $(CORE_BUILD)/check_damaged.log 2>&1; then \
	  echo "check_flow passed damaged constraints"; exit 1; fi
	grep -q "tx_strobe' not found" $(CORE_BUILD)/check_damaged.log
	grep -q "missing set_input_delay" $(CORE_BUILD)/check_damaged.log
	@echo "check_flow: rejects damaged constraints"

# placed timing at the slow corner, worst path of each unit
core-report: $(CORE_BUILD)/crx_core_placed.def
	$(CORE_TIMING) DATABASE=$(CORE_RESULTS)/3_place.odb SDC=$(CORE_RESULTS)/3_place.sdc \
	  $(LAYOUT) $(CORE_FLOW)/report.tcl > $(CORE_BUILD)/report_place.txt 2>&1
	grep "^FIGURES\|^UNIT" $(CORE_BUILD)/report_place.txt

core-image: $(CORE_ROOT)/doc/img/crx_core_placed.png
$(CORE_ROOT)/doc/img/crx_core_placed.png: $(CORE_BUILD)/crx_core_placed.def
	@mkdir -p $(@D) $(CORE_BUILD)/img
	IMAGE_LEFS="$(CORE_LEFS)" IMAGE_DEF=$< IMAGE_FILE=$(CORE_BUILD)/img/placed.png IMAGE_WIDTH=600 \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(CORE_FLOW)/image.tcl > $(CORE_BUILD)/img/image.log 2>&1
	magick $(CORE_BUILD)/img/placed.png -colors 32 PNG8:$@

# the netlist of the CI flow, scan stitched and placed, against the RTL
core-eqcheck: $(CORE_RESULTS)/3_3_place_gp.odb
	LIBS="$(CORE_SLOW_LIBS)" THREADS=$(CORE_THREADS) $(EQUIVALENCE) $(CORE_BUILD)/eq $< $(CORE_SYNTH)/stages crx_core $(addprefix $(CORE_SYNTH)/rtl/,$(notdir $(CORE_RTL)))

# constraints held to the specification's limits on the design that CI placed
core-early: $(CORE_BUILD)/crx_core_gpl.def
	cd $(CORE_ROOT) && signoff run signoff/crx_core.toml --early $<
