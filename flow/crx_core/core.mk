CORE_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
CORE_ROOT := $(abspath $(CORE_FLOW)/../..)
include $(CORE_ROOT)/tools/tools.mk

CORE_THREADS ?= 8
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
CORE_FLOORPLAN_INPUTS = $(addprefix $(CORE_FLOW)/,config.mk macros.tcl floorplan.tcl bands.tcl rows.tcl pdn.tcl scan_replace.tcl tracks.tcl layers.tcl)
CORE_GPL_INPUTS = $(addprefix $(CORE_FLOW)/,config.mk macros.tcl pins.tcl scan_stitch.tcl read_registers.tcl global_place_skip_io.tcl)
CORE_PLACE_INPUTS = $(addprefix $(CORE_FLOW)/,config.mk place_repair.tcl)

.PHONY: core-synth core-floorplan core-gpl core-place core-check core-check-placed core-check-test core-report core-image core-equivalence core-early FORCE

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
core-equivalence: $(CORE_RESULTS)/3_3_place_gp.odb
	LIBS="$(CORE_SLOW_LIBS)" THREADS=$(CORE_THREADS) $(EQUIVALENCE) $(CORE_BUILD)/eq $< $(CORE_SYNTH)/stages crx_core $(addprefix $(CORE_SYNTH)/rtl/,$(notdir $(CORE_RTL)))

# constraints held to the specification's limits on the design that CI placed
core-early: $(CORE_BUILD)/crx_core_gpl.def
	cd $(CORE_ROOT) && signoff run signoff/crx_core.toml --early $<

# clock tree and its timing repair
CORE_CTS_INPUTS = $(addprefix $(CORE_FLOW)/,config.mk read_registers.tcl cts_prepare.tcl cts_repair.tcl) $(CORE_SDC) $(TOOLS_DIR)/tools.mk

.PHONY: core-cts
$(CORE_STAMPS)/cts.sum: FORCE
	$(call core_stamp,$(CORE_CTS_INPUTS))

core-cts: $(CORE_RESULTS)/4_cts.odb
$(CORE_RESULTS)/4_cts.odb: $(CORE_BUILD)/crx_core_placed.def $(CORE_STAMPS)/cts.sum
	$(CORE_STAGE) do-4_1_cts do-4_cts

# insertion and skew of core_clk over registers and memory clock pins, at the
# slow and fast corners, on the routed database; fails on a missed target or a
# figure it cannot take. The block takes half of the flat skew limit (0.7 ns)
# and 2 of the 3.5 ns of insertion; the chip keeps the rest.
CORE_CLOCK_INSERTION_MAX ?= 2.0
CORE_CLOCK_SKEW_MAX ?= 0.35
CORE_CLOCK_MACRO_LEAF_MAX ?= 0.15
CORE_CLOCK_GATE_TRUNK_MAX ?= 0.1
CORE_CLOCK_DB ?= $(CORE_RESULTS)/6_final.odb
CORE_CLOCK_PARASITICS ?= extracted
CORE_CLOCK_OUT ?= $(CORE_BUILD)/clocks
CORE_CLOCK_INPUT = $(if $(filter $(CORE_RESULTS)/6_final.odb,$(CORE_CLOCK_DB)),$(CORE_RESULTS)/6_final.gds,$(CORE_CLOCK_DB))
.PHONY: core-clocks core-clocks-test
core-clocks: $(CORE_CLOCK_INPUT)
	@mkdir -p $(CORE_CLOCK_OUT)
	@status=0; for corner in slow fast; do \
	  case $$corner in slow) libs="$(CORE_SLOW_LIBS)" ;; fast) libs="$(CORE_FAST_LIBS)" ;; esac; \
	  CLOCK_LIBS="$$libs" CLOCK_CORNER=$$corner DATABASE=$(CORE_CLOCK_DB) SDC=$(CORE_SDC) \
	  PLATFORM_DIR=$(CORE_PLATFORM) PARASITICS=$(CORE_CLOCK_PARASITICS) CLOCK_SPEF=$(CORE_CLOCK_OUT)/$$corner.spef \
	  CLOCK_INSERTION_MAX=$(CORE_CLOCK_INSERTION_MAX) CLOCK_SKEW_MAX=$(CORE_CLOCK_SKEW_MAX) \
	  CLOCK_MACRO_LEAF_MAX=$(CORE_CLOCK_MACRO_LEAF_MAX) CLOCK_GATE_TRUNK_MAX=$(CORE_CLOCK_GATE_TRUNK_MAX) \
	  $(LAYOUT) $(CORE_FLOW)/clock_report.tcl > $(CORE_CLOCK_OUT)/$$corner.txt 2>&1 || status=1; \
	  grep "^FIGURE\|^FAIL\|^clock_report" $(CORE_CLOCK_OUT)/$$corner.txt || status=1; \
	done; exit $$status

# the report must fail on a skew target below the measured skew
core-clocks-test: $(CORE_CLOCK_INPUT)
	if $(MAKE) --no-print-directory -f $(CORE_FLOW)/core.mk core-clocks CORE_CLOCK_SKEW_MAX=0.01 \
	  CORE_CLOCK_OUT=$(CORE_BUILD)/clocks_test > $(CORE_BUILD)/clocks_test.log 2>&1; then \
	  echo "clock report passed a skew target of 0.01 ns"; exit 1; fi
	grep -q "FAIL slow skew" $(CORE_BUILD)/clocks_test.log
	@echo "clock report: rejects a skew target below the measured skew"

# global route with timing repair on its parasitics, then antenna repair
CORE_GRT_INPUTS = $(addprefix $(CORE_FLOW)/,config.mk layers.tcl tracks.tcl channels.tcl global_route_finish.tcl)
CORE_ROUTE_INPUTS = $(CORE_FLOW)/config.mk
CORE_ECO_INPUTS = $(CORE_FLOW)/config.mk $(CORE_FLOW)/eco.tcl $(CORE_FLOW)/scale_spef.py
CORE_ECO_HOLD_MARGIN ?= 0.05
CORE_ECO_SETUP_MARGIN ?= 0.1

# nets with pins both above and below the stacked ring rows, by unit and bus,
# on the placed database
.PHONY: core-crossings
core-crossings: $(CORE_RESULTS)/3_place.odb
	DATABASE=$< $(LAYOUT) $(CORE_FLOW)/crossings.tcl > $(CORE_BUILD)/crossings.txt 2>&1 \
	  || { tail -20 $(CORE_BUILD)/crossings.txt; exit 1; }
	grep "^CROSSING\|^BUS" $(CORE_BUILD)/crossings.txt

.PHONY: core-grt core-route core-gds core-views core-routed-image core-report-routed
$(CORE_STAMPS)/grt.sum: FORCE
	$(call core_stamp,$(CORE_GRT_INPUTS))
$(CORE_STAMPS)/route.sum: FORCE
	$(call core_stamp,$(CORE_ROUTE_INPUTS))
$(CORE_STAMPS)/eco.sum: FORCE
	$(call core_stamp,$(CORE_ECO_INPUTS))

core-grt: $(CORE_RESULTS)/5_1_grt.odb
$(CORE_RESULTS)/5_1_grt.odb: $(CORE_RESULTS)/4_cts.odb $(CORE_STAMPS)/grt.sum
	$(CORE_STAGE) do-5_1_grt

# detailed route with antenna repair, then a round of hold repair on the
# extracted wires that routes only the new and resized cells, and filler cells
core-route: $(CORE_RESULTS)/5_route.odb
$(CORE_RESULTS)/5_2_route.odb: $(CORE_RESULTS)/5_1_grt.odb $(CORE_STAMPS)/route.sum
	$(CORE_STAGE) do-5_2_route
$(CORE_RESULTS)/5_route.odb: $(CORE_RESULTS)/5_2_route.odb $(CORE_STAMPS)/eco.sum
	$(CORE_TIMING) DATABASE=$< SDC=$(CORE_RESULTS)/5_1_grt.sdc THREADS=$(CORE_THREADS) SPEF=$(CORE_RESULTS)/5_3_eco.spef \
	  ECO_HOLD_MARGIN=$(CORE_ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(CORE_ECO_SETUP_MARGIN) SCALE_SPEF=$(CORE_FLOW)/scale_spef.py MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	  DRC_REPORT=$(CORE_WORK)/reports/ihp-sg13g2/crx_core/base/5_3_eco_drc.rpt FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" \
	  DATABASE_OUT=$(CORE_RESULTS)/5_3_eco.odb $(LAYOUT) $(CORE_FLOW)/eco.tcl > $(CORE_LOGS)/5_3_eco.log 2>&1 \
	  || { tail -20 $(CORE_LOGS)/5_3_eco.log; exit 1; }
	grep "FLW-096" $(CORE_LOGS)/5_3_eco.log
	cp $(CORE_RESULTS)/5_3_eco.odb $@
	$(CORE_STAGE) do-5_route.sdc

# final database, its DEF, netlist and parasitics, then the GDS merged with
# the cells' and memories' own layouts
core-gds: $(CORE_RESULTS)/6_final.gds
$(CORE_RESULTS)/6_final.gds: $(CORE_RESULTS)/5_route.odb
	$(CORE_STAGE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(CORE_STAGE) do-gds
	python3 $(CORE_FLOW)/gds_names.py $@

# the routed database's abstract and one timing view per corner, each corner
# in a session of its own; the constraints lose their driving cells first
CORE_VIEWS = $(CORE_BUILD)/views
# $(1): the routed database, $(2): the folder of the views
define core_views_write
	@mkdir -p $(2)
	grep -v set_driving_cell $(CORE_SDC) > $(2)/crx_core_views.sdc
	for corner in slow typ fast; do \
	  case $$corner in \
	    slow) cells=slow_1p08V_125C; srams=slow_1p08V_125C ;; \
	    typ) cells=typ_1p20V_25C; srams=typ_1p20V_25C ;; \
	    fast) cells=fast_1p32V_m40C; srams=fast_1p32V_m55C ;; \
	  esac; \
	  libs="$(CORE_PLATFORM)/lib/sg13g2_stdcell_$$cells.lib"; \
	  for macro in $(CORE_MACROS); do libs="$$libs $(CORE_SRAM)/lib/$${macro}_$$srams.lib"; done; \
	  lef=; if [ $$corner = slow ]; then lef="VIEW_LEF=$(2)/crx_core.lef.new"; fi; \
	  env VIEW_LIBS="$$libs" DATABASE=$(1) VIEW_SDC=$(2)/crx_core_views.sdc \
	    PLATFORM_DIR=$(CORE_PLATFORM) VIEW_CORNER=$$corner VIEW_LIB=$(2)/crx_core_$$corner.lib VIEW_SPEF=$(2)/$$corner.spef $$lef \
	    $(LAYOUT) $(CORE_FLOW)/views.tcl > $(2)/$$corner.log 2>&1 \
	    || { tail -20 $(2)/$$corner.log; exit 1; }; \
	done
	rm -f $(2)/*.spef
	mv $(2)/crx_core.lef.new $(2)/crx_core.lef
endef
core-views: $(CORE_VIEWS)/crx_core.lef
$(CORE_VIEWS)/crx_core.lef: $(CORE_RESULTS)/6_final.gds $(CORE_SDC) $(CORE_FLOW)/views.tcl
	$(call core_views_write,$(CORE_RESULTS)/6_final.odb,$(CORE_VIEWS))

# picture of the routed block, wiring on Metal2 to Metal5
core-routed-image: $(CORE_ROOT)/doc/img/crx_core_routed.png
$(CORE_ROOT)/doc/img/crx_core_routed.png: $(CORE_RESULTS)/6_final.gds
	@mkdir -p $(@D) $(CORE_BUILD)/img
	IMAGE_LEFS="$(CORE_LEFS)" IMAGE_DEF=$(CORE_RESULTS)/6_final.def IMAGE_FILE=$(CORE_BUILD)/img/routed.png IMAGE_WIDTH=800 \
	  IMAGE_HIDDEN="Metal1 TopMetal1 TopMetal2 Via1 TopVia1 TopVia2" \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(CORE_FLOW)/image.tcl > $(CORE_BUILD)/img/routed.log 2>&1
	magick $(CORE_BUILD)/img/routed.png -colors 64 PNG8:$@

# routed timing at the slow corner (setup) and the fast one (hold) on the
# extracted parasitics, worst path of each unit
core-report-routed: $(CORE_RESULTS)/6_final.gds
	$(CORE_TIMING) DATABASE=$(CORE_RESULTS)/6_final.odb SDC=$(CORE_RESULTS)/6_final.sdc SPEF=$(CORE_RESULTS)/6_final.spef \
	  $(LAYOUT) $(CORE_FLOW)/report.tcl > $(CORE_BUILD)/report_routed.txt 2>&1
	grep "^FIGURES\|^UNIT" $(CORE_BUILD)/report_routed.txt

# the routed netlist, with the tree, repair buffers and the clock changes of
# the tree step, against the RTL
.PHONY: core-equivalence-routed
core-equivalence-routed: $(CORE_RESULTS)/6_final.gds
	LIBS="$(CORE_SLOW_LIBS)" THREADS=$(CORE_THREADS) $(EQUIVALENCE) $(CORE_BUILD)/eq_routed $(CORE_RESULTS)/6_final.odb $(CORE_SYNTH)/stages crx_core $(addprefix $(CORE_SYNTH)/rtl/,$(notdir $(CORE_RTL)))
