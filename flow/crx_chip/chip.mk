CHIP_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
CHIP_ROOT := $(abspath $(CHIP_FLOW)/../..)
include $(CHIP_ROOT)/tools/tools.mk
include $(CHIP_ROOT)/tools/chip.mk
include $(CHIP_ROOT)/tools/chip_layout.mk

CHIP_THREADS ?= 4
CHIP_BUILD = $(CHIP_ROOT)/build/chip_flow
CHIP_STAMPS = $(CHIP_BUILD)/stamps
CHIP_SYNTH = $(CHIP_BUILD)/synth
CHIP_VIEWS = $(CHIP_BUILD)/core_views
CHIP_WORK = $(CHIP_BUILD)/flow
CHIP_RESULTS = $(CHIP_WORK)/results/ihp-sg13g2/crx_chip/base
CHIP_LOGS = $(CHIP_WORK)/logs/ihp-sg13g2/crx_chip/base
CHIP_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(CHIP_ROOT)/design.json"))["files"]))')
CHIP_SDC = $(CHIP_ROOT)/constraints/crx_chip.sdc
CHIP_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
CHIP_IO = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
CHIP_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CHIP_MACROS = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
CHIP_LEFS = $(CHIP_PLATFORM)/lef/sg13g2_tech.lef $(CHIP_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(CHIP_PLATFORM)/lef/sg13g2_io.lef $(CHIP_PLATFORM)/lef/bondpad_70x70.lef $(CHIP_VIEWS)/crx_core.lef
CHIP_STAGE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CHIP_FLOW)/config.mk WORK_HOME=$(CHIP_WORK) CRX_VIEWS=$(CHIP_VIEWS) \
  NUM_CORES=$(CHIP_THREADS) SKIP_REPORT_METRICS=1

# the placed crx_core that the views are taken from; with core.mk included
# first, its placement is built on demand
CHIP_CORE_DB ?= $(CHIP_ROOT)/build/core/flow/results/ihp-sg13g2/crx_core/base/3_place.odb
CHIP_CORE_PLACED = $(if $(CORE_BUILD),$(CORE_BUILD)/crx_core_placed.def)

# a stage reruns when the content of its inputs changes, not their dates
define chip_stamp
	@mkdir -p $(CHIP_STAMPS)
	@{ echo $(1); cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

CHIP_VIEW_INPUTS = $(CHIP_CORE_DB) $(CHIP_ROOT)/constraints/crx_core.sdc $(CHIP_FLOW)/core_views.tcl
CHIP_SYNTH_INPUTS = $(addprefix $(CHIP_ROOT)/,$(CHIP_RTL)) $(CHIP_SDC) $(CHIP_TOOLS_DIR)/synth_chip.tcl
CHIP_FLOORPLAN_INPUTS = $(addprefix $(CHIP_FLOW)/,config.mk pads.tcl scan_replace.tcl floorplan.tcl capture.tcl pdn.tcl) \
  $(addprefix $(CHIP_ROOT)/flow/crx_core/,tracks.tcl layers.tcl rows.tcl)
CHIP_PLACE_INPUTS = $(CHIP_FLOW)/config.mk $(CHIP_FLOW)/scan_stitch.tcl $(CHIP_FLOW)/place_prep.tcl $(CHIP_ROOT)/flow/crx_core/place_repair.tcl
CHIP_CTS_INPUTS = $(addprefix $(CHIP_FLOW)/,cts.mk clock_balance.tcl host_balance.tcl host_delays.tcl mode_repair.tcl) $(CHIP_SDC) \
  $(CHIP_ROOT)/constraints/crx_chip_shift.sdc $(CHIP_TOOLS_DIR)/chip_layout.mk
CHIP_GRT_INPUTS = $(addprefix $(CHIP_FLOW)/,route.mk route_prep.tcl)
CHIP_ROUTE_INPUTS = $(CHIP_FLOW)/route.mk
CHIP_FINISH_INPUTS = $(addprefix $(CHIP_FLOW)/,finish.mk final.tcl extract.tcl) $(CHIP_TOOLS_DIR)/chip_layout.mk

.PHONY: chip-views chip-synth chip-floorplan chip-place chip-report chip-image chip-early FORCE \
  chip-cts chip-grt chip-route chip-final chip-gds chip-clocks chip-routed-image chip-stage-figures

$(CHIP_STAMPS)/views.sum: FORCE
	$(call chip_stamp,$(CHIP_VIEW_INPUTS))
$(CHIP_STAMPS)/synth.sum: FORCE
	$(call chip_stamp,$(CHIP_SYNTH_INPUTS))
$(CHIP_STAMPS)/floorplan.sum: FORCE
	$(call chip_stamp,$(CHIP_FLOORPLAN_INPUTS))
$(CHIP_STAMPS)/place.sum: FORCE
	$(call chip_stamp,$(CHIP_PLACE_INPUTS))
$(CHIP_STAMPS)/cts.sum: FORCE
	$(call chip_stamp,$(CHIP_CTS_INPUTS))
$(CHIP_STAMPS)/grt.sum: FORCE
	$(call chip_stamp,$(CHIP_GRT_INPUTS))
$(CHIP_STAMPS)/route.sum: FORCE
	$(call chip_stamp,$(CHIP_ROUTE_INPUTS))
$(CHIP_STAMPS)/finish.sum: FORCE
	$(call chip_stamp,$(CHIP_FINISH_INPUTS))

# crx_core's abstract and one timing view per corner, each corner in a
# session of its own; the constraints lose their driving cells first
chip-views: $(CHIP_VIEWS)/crx_core.lef
$(CHIP_VIEWS)/crx_core.lef: $(CHIP_STAMPS)/views.sum $(CHIP_CORE_PLACED)
	@mkdir -p $(CHIP_VIEWS)
	grep -v set_driving_cell $(CHIP_ROOT)/constraints/crx_core.sdc > $(CHIP_VIEWS)/crx_core_views.sdc
	for corner in slow typ fast; do \
	  case $$corner in \
	    slow) cells=slow_1p08V_125C; srams=slow_1p08V_125C ;; \
	    typ) cells=typ_1p20V_25C; srams=typ_1p20V_25C ;; \
	    fast) cells=fast_1p32V_m40C; srams=fast_1p32V_m55C ;; \
	  esac; \
	  libs="$(CHIP_PLATFORM)/lib/sg13g2_stdcell_$$cells.lib"; \
	  for macro in $(CHIP_MACROS); do libs="$$libs $(CHIP_SRAM)/lib/$${macro}_$$srams.lib"; done; \
	  lef=; if [ $$corner = slow ]; then lef="VIEW_LEF=$@"; fi; \
	  env VIEW_LIBS="$$libs" CORE_DB=$(CHIP_CORE_DB) VIEW_SDC=$(CHIP_VIEWS)/crx_core_views.sdc \
	    PLATFORM_DIR=$(CHIP_PLATFORM) VIEW_CORNER=$$corner VIEW_LIB=$(CHIP_VIEWS)/crx_core_$$corner.lib $$lef \
	    $(LAYOUT) $(CHIP_FLOW)/core_views.tcl > $(CHIP_VIEWS)/$$corner.log 2>&1 \
	    || { tail -20 $(CHIP_VIEWS)/$$corner.log; exit 1; }; \
	done

# synthesis against the slow view, then the database that the layout starts from
chip-synth: $(CHIP_RESULTS)/1_synth.odb
$(CHIP_RESULTS)/1_synth.odb: $(CHIP_STAMPS)/synth.sum $(CHIP_VIEWS)/crx_core.lef
	@mkdir -p $(CHIP_SYNTH)/stages $(CHIP_RESULTS) $(CHIP_LOGS)
	SYNTH_OUT=$(CHIP_SYNTH) SYNTH_FILES="$(addprefix $(CHIP_ROOT)/,$(CHIP_RTL))" SYNTH_SDC=$(CHIP_SDC) \
	SYNTH_THREADS=$(CHIP_THREADS) PLATFORM_DIR=$(CHIP_PLATFORM) IO_DIR=$(CHIP_IO) \
	CORE_LIB=$(CHIP_VIEWS)/crx_core_slow.lib CORE_LEF=$(CHIP_VIEWS)/crx_core.lef \
	$(CHIP_SYNTHESIS) > $(CHIP_SYNTH)/synth.log 2>&1 || { tail -20 $(CHIP_SYNTH)/synth.log; exit 1; }
	cp $(CHIP_SYNTH)/crx_chip.v $(CHIP_RESULTS)/1_2_yosys.v
	printf 'source %s\n' $(CHIP_SDC) > $(CHIP_RESULTS)/1_2_yosys.sdc
	$(CHIP_STAGE) do-1_synth

# floorplan: pad ring, scan twins, crx_core, unit regions, rows, capture flops, power grid
chip-floorplan: $(CHIP_RESULTS)/2_floorplan.odb
$(CHIP_RESULTS)/2_floorplan.odb: $(CHIP_RESULTS)/1_synth.odb $(CHIP_STAMPS)/floorplan.sum
	$(CHIP_STAGE) do-floorplan

# global placement, scan chains, repair and detailed placement
chip-place: $(CHIP_BUILD)/crx_chip_placed.def
$(CHIP_BUILD)/crx_chip_placed.def: $(CHIP_RESULTS)/2_floorplan.odb $(CHIP_STAMPS)/place.sum
	$(CHIP_STAGE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized \
	  do-3_5_place_dp do-3_place do-3_place.sdc
	DATABASE=$(CHIP_RESULTS)/3_place.odb DEF=$@ $(LAYOUT) $(CHIP_FLOW)/write_def.tcl

# repair in a session of one mode, beside the flow's own
CHIP_REPAIR = HOLD_SLACK_MARGIN=0.1 DONT_USE_CELLS="sg13g2_IOPad* sg13g2_dlygate4sd1_1 sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2"

# placed timing by interface, and the utilisation over both levels
CHIP_TIMING = PLATFORM_DIR=$(CHIP_PLATFORM) \
  SLOW_LIBS="$(CHIP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(CHIP_IO)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $(CHIP_VIEWS)/crx_core_slow.lib" \
  FAST_LIBS="$(CHIP_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(CHIP_IO)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib $(CHIP_VIEWS)/crx_core_fast.lib"
chip-report: $(CHIP_BUILD)/crx_chip_placed.def
	CORE_DB=$(CHIP_CORE_DB) $(LAYOUT) $(CHIP_FLOW)/core_figures.tcl > $(CHIP_BUILD)/core_figures.txt 2>&1
	$(CHIP_TIMING) DATABASE=$(CHIP_RESULTS)/3_place.odb SDC=$(CHIP_SDC) \
	  CORE_FIGURES="$$(sed -n 's/^CORE_FIGURES //p' $(CHIP_BUILD)/core_figures.txt)" \
	  $(LAYOUT) $(CHIP_FLOW)/report.tcl > $(CHIP_BUILD)/report_place.txt 2>&1
	grep "^FIGURES\|^INTERFACE\|^ADC_DATA" $(CHIP_BUILD)/report_place.txt

chip-image: $(CHIP_ROOT)/doc/img/crx_chip_placed.png
$(CHIP_ROOT)/doc/img/crx_chip_placed.png: $(CHIP_BUILD)/crx_chip_placed.def
	@mkdir -p $(@D) $(CHIP_BUILD)/img
	IMAGE_LEFS="$(CHIP_LEFS)" IMAGE_DEF=$< IMAGE_FILE=$(CHIP_BUILD)/img/placed.png IMAGE_WIDTH=600 \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(CHIP_FLOW)/image.tcl > $(CHIP_BUILD)/img/image.log 2>&1
	magick $(CHIP_BUILD)/img/placed.png -colors 32 PNG8:$@

# the routed chip with its signal wiring; the supply grid and the pads' own
# metal stay hidden
chip-routed-image: $(CHIP_ROOT)/doc/img/crx_chip_routed.png
$(CHIP_ROOT)/doc/img/crx_chip_routed.png: $(CHIP_BUILD)/crx_chip_final.def
	@mkdir -p $(@D) $(CHIP_BUILD)/img
	IMAGE_LEFS="$(CHIP_LEFS)" IMAGE_DEF=$< IMAGE_FILE=$(CHIP_BUILD)/img/routed.png IMAGE_WIDTH=800 \
	  IMAGE_HIDDEN="Metal1 TopMetal1 TopMetal2 Via1 TopVia1 TopVia2" \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(CHIP_FLOW)/image.tcl > $(CHIP_BUILD)/img/routed.log 2>&1
	magick $(CHIP_BUILD)/img/routed.png -colors 64 PNG8:$@

# constraints held to the specification's limits on the placed design
chip-early: $(CHIP_BUILD)/crx_chip_placed.def
	signoff run $(CHIP_ROOT)/signoff/crx_chip.toml --early $<

# clock trees with the ADC balancing delays, the constraints again and repair
# in the flow's session, then the host trees balanced at one corner and repair
# in a session for each mode
chip-cts: $(CHIP_RESULTS)/4_cts.odb
$(CHIP_RESULTS)/4_cts.odb: $(CHIP_BUILD)/crx_chip_placed.def $(CHIP_STAMPS)/cts.sum
	$(CHIP_STAGE) do-4_1_cts
	$(CHIP_TIMING) DATABASE=$(CHIP_RESULTS)/4_1_cts.odb RESULT=$(CHIP_RESULTS)/4_2_host_balance.odb SDC=$(CHIP_SDC) \
	  $(LAYOUT) $(CHIP_FLOW)/host_balance.tcl > $(CHIP_LOGS)/4_2_host_balance.log 2>&1 \
	  || { tail -20 $(CHIP_LOGS)/4_2_host_balance.log; exit 1; }
	$(CHIP_TIMING) DATABASE=$(CHIP_RESULTS)/4_2_host_balance.odb RESULT=$(CHIP_RESULTS)/4_3_func_repair.odb SDC=$(CHIP_SDC) \
	  REPAIR_ARGS="-setup_margin 0" $(CHIP_REPAIR) $(LAYOUT) $(CHIP_FLOW)/mode_repair.tcl > $(CHIP_LOGS)/4_3_func_repair.log 2>&1 \
	  || { tail -20 $(CHIP_LOGS)/4_3_func_repair.log; exit 1; }
	$(CHIP_TIMING) DATABASE=$(CHIP_RESULTS)/4_3_func_repair.odb RESULT=$@ SDC=$(CHIP_ROOT)/constraints/crx_chip_shift.sdc \
	  REPAIR_ARGS=-hold $(CHIP_REPAIR) $(LAYOUT) $(CHIP_FLOW)/mode_repair.tcl > $(CHIP_LOGS)/4_4_shift_repair.log 2>&1 \
	  || { tail -20 $(CHIP_LOGS)/4_4_shift_repair.log; exit 1; }

# global routing with repair; ideas are judged here
chip-grt: $(CHIP_RESULTS)/5_1_grt.odb
$(CHIP_RESULTS)/5_1_grt.odb: $(CHIP_RESULTS)/4_cts.odb $(CHIP_STAMPS)/grt.sum
	$(CHIP_STAGE) do-5_1_grt

# detailed routing, antenna repair and filler
chip-route: $(CHIP_RESULTS)/5_route.odb
$(CHIP_RESULTS)/5_route.odb: $(CHIP_RESULTS)/5_1_grt.odb $(CHIP_STAMPS)/route.sum
	$(CHIP_STAGE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# the final database, netlist and parasitics, and the DEF that sign-off reads
chip-final: $(CHIP_BUILD)/crx_chip_final.def
$(CHIP_BUILD)/crx_chip_final.def: $(CHIP_RESULTS)/5_route.odb $(CHIP_STAMPS)/finish.sum
	DATABASE=$(CHIP_RESULTS)/5_route.odb RESULTS_DIR=$(CHIP_RESULTS) PLATFORM_DIR=$(CHIP_PLATFORM) EXTRACT_ARGS="$(CHIP_EXTRACT_ARGS)" \
	  $(LAYOUT) $(CHIP_FLOW)/final.tcl > $(CHIP_LOGS)/6_final.log 2>&1 || { tail -20 $(CHIP_LOGS)/6_final.log; exit 1; }
	cp $(CHIP_RESULTS)/5_route.sdc $(CHIP_RESULTS)/6_final.sdc
	cp $(CHIP_RESULTS)/6_final.def $@

# seal ring from the kit's generator, as large as the die
CHIP_KLAYOUT = env PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
$(CHIP_BUILD)/sealring.gds: $(CHIP_FLOW)/config.mk
	$(CHIP_KLAYOUT) -r $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py \
	  -rd width=2500 -rd height=2500 -rd output=$@ > $(CHIP_BUILD)/sealring.log 2>&1 || { tail $(CHIP_BUILD)/sealring.log; exit 1; }

# The layout merged with the cells' own and the seal ring. crx_core's layout
# comes from its own flow and stays empty here while the chip is built on its
# placed views; the platform sets the list of empty cells, so it is given on
# the command line.
chip-gds: $(CHIP_BUILD)/crx_chip.gds
$(CHIP_BUILD)/crx_chip.gds: $(CHIP_BUILD)/crx_chip_final.def $(CHIP_BUILD)/sealring.gds
	$(CHIP_STAGE) GDS_ALLOW_EMPTY=crx_core do-gds > $(CHIP_LOGS)/6_gds.log 2>&1 || { tail -20 $(CHIP_LOGS)/6_gds.log; exit 1; }
	cp $(CHIP_RESULTS)/6_final.gds $@

# clock and port figures at each corner, one session a corner; a figure that
# misses its target or cannot be measured fails the target
CHIP_FIGURES_DB ?= $(CHIP_RESULTS)/6_final.odb
CHIP_FIGURES_PARASITICS ?= extracted
chip-clocks:
	@status=0; for corner in slow fast; do \
	  case $$corner in \
	    slow) libs="$(CHIP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(CHIP_IO)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $(CHIP_VIEWS)/crx_core_slow.lib" ;; \
	    fast) libs="$(CHIP_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(CHIP_IO)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib $(CHIP_VIEWS)/crx_core_fast.lib" ;; \
	  esac; \
	  env FIGURE_LIBS="$$libs" DATABASE=$(CHIP_FIGURES_DB) SDC=$(CHIP_SDC) CORNER=$$corner FIGURE_LIMITS="$(FIGURE_LIMITS)" \
	    PARASITICS=$(CHIP_FIGURES_PARASITICS) PLATFORM_DIR=$(CHIP_PLATFORM) EXTRACT_ARGS="$(CHIP_EXTRACT_ARGS)" \
	    $(LAYOUT) $(CHIP_FLOW)/clock_figures.tcl > $(CHIP_BUILD)/clocks_$$corner.txt 2>&1 || status=1; \
	  grep "^FIGURE" $(CHIP_BUILD)/clocks_$$corner.txt || tail -5 $(CHIP_BUILD)/clocks_$$corner.txt; \
	done; exit $$status

# worst slack of both modes at both corners, and the chip's cell area
chip-stage-figures:
	@for mode in func shift; do \
	  sdc=$(CHIP_SDC); if [ $$mode = shift ]; then sdc=$(CHIP_ROOT)/constraints/crx_chip_shift.sdc; fi; \
	  $(CHIP_TIMING) DATABASE=$(CHIP_FIGURES_DB) SDC=$$sdc MODE=$$mode PARASITICS=$(CHIP_FIGURES_PARASITICS) EXTRACT_ARGS="$(CHIP_EXTRACT_ARGS)" \
	    $(LAYOUT) $(CHIP_FLOW)/stage_figures.tcl > $(CHIP_BUILD)/stage_$$mode.txt 2>&1 \
	    || { tail -5 $(CHIP_BUILD)/stage_$$mode.txt; exit 1; }; \
	  grep "^STAGE" $(CHIP_BUILD)/stage_$$mode.txt; \
	done
