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

# crx_core's views come from its routed database, as the core flow writes
# them, so that the chip tree meets the block's own clock latency. A copy is
# taken, because the core flow rewrites its views while the chip is built.
# With CHIP_CORE_DB (a placed database, as in CI) they are written here
# instead, with ideal clocks inside the block.
CHIP_CORE_VIEWS ?= $(CHIP_ROOT)/build/core/views
CHIP_CORE_FINAL = $(CHIP_ROOT)/build/core/flow/results/ihp-sg13g2/crx_core/base/6_final.odb
CHIP_CORE_VIEW_FILES = $(addprefix $(CHIP_CORE_VIEWS)/,crx_core.lef crx_core_slow.lib crx_core_typ.lib crx_core_fast.lib)
CHIP_CORE_PLACED = $(if $(CORE_BUILD),$(CORE_BUILD)/crx_core_placed.def)

# a stage reruns when the content of its inputs changes, not their dates
define chip_stamp
	@mkdir -p $(CHIP_STAMPS)
	@{ echo $(1); cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

ifdef CHIP_CORE_DB
CHIP_VIEW_INPUTS = $(CHIP_CORE_DB) $(CHIP_ROOT)/constraints/crx_core.sdc $(CHIP_FLOW)/core_views.tcl
else
CHIP_VIEW_INPUTS = $(CHIP_CORE_VIEW_FILES)
endif
CHIP_SYNTH_INPUTS = $(addprefix $(CHIP_ROOT)/,$(CHIP_RTL)) $(CHIP_SDC) $(CHIP_TOOLS_DIR)/synth_chip.tcl
CHIP_FLOORPLAN_INPUTS = $(addprefix $(CHIP_FLOW)/,config.mk pads.tcl scan_replace.tcl floorplan.tcl capture.tcl pdn.tcl) \
  $(addprefix $(CHIP_ROOT)/flow/crx_core/,tracks.tcl layers.tcl rows.tcl)
CHIP_PLACE_INPUTS = $(CHIP_FLOW)/config.mk $(CHIP_FLOW)/scan_stitch.tcl $(CHIP_FLOW)/place_prep.tcl $(CHIP_ROOT)/flow/crx_core/place_repair.tcl
CHIP_CTS_INPUTS = $(addprefix $(CHIP_FLOW)/,cts.mk clock_balance.tcl core_pin_balance.tcl host_balance.tcl host_delays.tcl mode_repair.tcl) $(CHIP_SDC) \
  $(CHIP_ROOT)/constraints/crx_chip_shift.sdc $(CHIP_TOOLS_DIR)/chip_layout.mk
CHIP_GRT_INPUTS = $(addprefix $(CHIP_FLOW)/,route.mk route_prep.tcl)
CHIP_ROUTE_INPUTS = $(CHIP_FLOW)/route.mk
CHIP_FINISH_INPUTS = $(addprefix $(CHIP_FLOW)/,finish.mk final.tcl extract.tcl) $(CHIP_TOOLS_DIR)/chip_layout.mk

.PHONY: chip-views chip-synth chip-floorplan chip-place chip-report chip-image chip-early FORCE \
  chip-cts chip-grt chip-route chip-final chip-gds chip-clocks chip-routed-image chip-picture chip-stage-figures chip-spi-timing \
  chip-figures-test chip-fill chip-density chip-recommended chip-wide-space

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

chip-views: $(CHIP_VIEWS)/crx_core.lef
ifndef CHIP_CORE_DB
$(CHIP_VIEWS)/crx_core.lef: $(CHIP_STAMPS)/views.sum $(if $(CORE_VIEWS),$(CORE_VIEWS)/crx_core.lef)
	@mkdir -p $(CHIP_VIEWS)
	@for file in $(CHIP_CORE_VIEW_FILES); do test -s $$file || { echo "chip-views: no $$file (make core-views)"; exit 1; }; done
	cp $(CHIP_CORE_VIEW_FILES) $(CHIP_VIEWS)/
	@grep -q max_clock_tree_path $(CHIP_VIEWS)/crx_core_slow.lib \
	  || { echo "chip-views: the slow view carries no clock latency of the block"; exit 1; }
	@ls -l --time-style=+%Y-%m-%d.%H:%M $(CHIP_CORE_VIEW_FILES) | awk '{print "VIEW", $$6, $$7}' | tee $(CHIP_VIEWS)/source.txt
else
# crx_core's abstract and one timing view per corner, each corner in a
# session of its own; the constraints lose their driving cells first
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
endif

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
	CORE_DB=$(or $(CHIP_CORE_DB),$(CHIP_CORE_FINAL)) $(LAYOUT) $(CHIP_FLOW)/core_figures.tcl > $(CHIP_BUILD)/core_figures.txt 2>&1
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

# the README's picture: the filled and sealed GDS, drawn with the kit's colours
chip-picture: $(CHIP_ROOT)/doc/img/crx_chip.png
$(CHIP_ROOT)/doc/img/crx_chip.png: $(CHIP_BUILD)/crx_chip_filled.gds $(CHIP_FLOW)/gds_image.py
	@mkdir -p $(@D) $(CHIP_BUILD)/img
	IMAGE_GDS=$< IMAGE_FILE=$(CHIP_BUILD)/img/gds.png IMAGE_WIDTH=480 \
	  IMAGE_LYP=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp \
	  QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) $(CHIP_FLOW)/gds_image.py
	magick $(CHIP_BUILD)/img/gds.png -colors 64 PNG8:$@

# constraints held to the specification's limits on the placed design
chip-early: $(CHIP_BUILD)/crx_chip_placed.def
	signoff run $(CHIP_ROOT)/signoff/crx_chip.toml --early $<

# clock trees with the ADC balancing delays, the constraints again and repair
# in the flow's session, then the host trees balanced at one corner and repair
# in a session for each mode
chip-cts: $(CHIP_RESULTS)/4_cts.odb
$(CHIP_RESULTS)/4_cts.odb: $(CHIP_BUILD)/crx_chip_placed.def $(CHIP_STAMPS)/cts.sum
	$(CHIP_STAGE) do-4_1_cts
	$(CHIP_TIMING) DATABASE=$(CHIP_RESULTS)/4_1_cts.odb RESULT=$(CHIP_RESULTS)/4_2_core_pin.odb SDC=$(CHIP_SDC) \
	  $(LAYOUT) $(CHIP_FLOW)/core_pin_balance.tcl > $(CHIP_LOGS)/4_2_core_pin.log 2>&1 \
	  || { tail -20 $(CHIP_LOGS)/4_2_core_pin.log; exit 1; }
	grep "FLW-103[34]" $(CHIP_LOGS)/4_2_core_pin.log
	$(CHIP_TIMING) DATABASE=$(CHIP_RESULTS)/4_2_core_pin.odb RESULT=$(CHIP_RESULTS)/4_2_host_balance.odb SDC=$(CHIP_SDC) \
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
PYTHON_EXE ?= python3
CHIP_KLAYOUT = env PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
$(CHIP_BUILD)/sealring.gds: $(CHIP_FLOW)/config.mk
	$(CHIP_KLAYOUT) -r $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py \
	  -rd width=2520 -rd height=2520 -rd output=$@ > $(CHIP_BUILD)/sealring.log 2>&1 || { tail $(CHIP_BUILD)/sealring.log; exit 1; }

# The layout merged with the cells' own, crx_core's routed layout and the
# seal ring. The block's layout must be the one its views were written from.
CHIP_CORE_GDS ?= $(CHIP_ROOT)/build/core/flow/results/ihp-sg13g2/crx_core/base/6_final.gds
chip-gds: $(CHIP_BUILD)/crx_chip.gds
$(CHIP_BUILD)/crx_chip.gds: $(CHIP_BUILD)/crx_chip_final.def $(CHIP_BUILD)/sealring.gds $(CHIP_CORE_GDS)
	@test $(CHIP_CORE_GDS) -ot $(CHIP_VIEWS)/crx_core.lef || { echo "chip-gds: $(CHIP_CORE_GDS) is newer than the views the chip was built on"; exit 1; }
	$(CHIP_STAGE) CRX_CORE_GDS=$(CHIP_CORE_GDS) do-gds > $(CHIP_LOGS)/6_gds.log 2>&1 || { tail -20 $(CHIP_LOGS)/6_gds.log; exit 1; }
	cp $(CHIP_RESULTS)/6_final.gds $@

# Metal fill by the kit's own generator, Metal1 to TopMetal2, leaves out
# its Activ and GatPoly step, which takes far longer at this size. fill.py
# then adds Activ and GatPoly tiles in the free area of the top cell and
# Metal2 to Metal5 fill over crx_core, which the generator leaves empty.
chip-fill: $(CHIP_BUILD)/crx_chip_filled.gds
$(CHIP_BUILD)/crx_chip_filled.gds: $(CHIP_BUILD)/crx_chip.gds $(CHIP_FLOW)/fill.py
	@mkdir -p $(CHIP_BUILD)/fill
	cd $(CHIP_BUILD)/fill && $(CHIP_KLAYOUT) -r $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/filler.py \
	  -rd output_file=$(CHIP_BUILD)/fill/crx_chip_kit_fill.gds -rd no_activ $< > $(CHIP_BUILD)/fill/filler.log 2>&1 \
	  || { tail $(CHIP_BUILD)/fill/filler.log; exit 1; }
	$(CHIP_KLAYOUT) -r $(CHIP_FLOW)/fill.py -rd input=$(CHIP_BUILD)/fill/crx_chip_kit_fill.gds \
	  -rd output=$(CHIP_BUILD)/fill/crx_chip_filled.gds > $(CHIP_BUILD)/fill/fill.log 2>&1 \
	  || { tail $(CHIP_BUILD)/fill/fill.log; exit 1; }
	mv $(CHIP_BUILD)/fill/crx_chip_filled.gds $@

# routed nets within Metal5, the ports apart: they stand on the bond pads,
# whose pins reach TopMetal2
.PHONY: chip-signal-layers
chip-signal-layers: $(CHIP_BUILD)/crx_chip_final.def
	python3 $(CHIP_ROOT)/flow/check_signal_layers.py $< --top Metal5 --lef $(CHIP_PLATFORM)/lef/sg13g2_tech.lef
	python3 $(CHIP_ROOT)/flow/test_check_signal_layers.py $< Metal5 $(CHIP_PLATFORM)/lef/sg13g2_tech.lef

# the kit's rule TM2.bR on the filled layout, by the project's own check,
# since the kit's deck misses it here (Euporie-CRX Integration Notes,
# section Physical checks), then the check's own cases
.PHONY: chip-wide-space
chip-wide-space: $(CHIP_BUILD)/crx_chip_filled.gds
	python3 $(CHIP_ROOT)/flow/check_wide_space.py $< --top crx_chip
	python3 $(CHIP_ROOT)/flow/test_check_wide_space.py

# the kit's density rules alone, on the filled layout
chip-density: $(CHIP_BUILD)/crx_chip_filled.gds
	rm -rf $(CHIP_BUILD)/density
	python3 $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=$< --topcell=crx_chip --density_only \
	  --density_thr=$(CHIP_THREADS) --run_dir=$(CHIP_BUILD)/density > $(CHIP_BUILD)/density.log 2>&1 || { tail $(CHIP_BUILD)/density.log; exit 1; }
	@grep -i "total\|violation\|error" $(CHIP_BUILD)/density.log | tail -5

# a probe, outside the sign-off steps: the kit's tables that hold its
# recommended rules (TM2.bR, Pad.fR, the npn and MIM totals), with those rules
# on, on the filled layout; the kit's runner exits 1 on any marker, and
# drc_markers.py lists the markers rule by rule
CHIP_RECOMMENDED_TABLES = topmetal2 pad npnsubstratetie mim
chip-recommended: $(CHIP_BUILD)/crx_chip_filled.gds
	rm -rf $(CHIP_BUILD)/recommended
	python3 $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=$< --topcell=crx_chip \
	  $(addprefix --table=,$(CHIP_RECOMMENDED_TABLES)) --mp=$(CHIP_THREADS) --run_dir=$(CHIP_BUILD)/recommended \
	  > $(CHIP_BUILD)/recommended.log 2>&1 \
	  || { grep -i "violat\|error" $(CHIP_BUILD)/recommended.log | tail -8; python3 $(CHIP_FLOW)/drc_markers.py $(CHIP_BUILD)/recommended; exit 1; }
	python3 $(CHIP_FLOW)/drc_markers.py $(CHIP_BUILD)/recommended

# clock and port figures at each corner, one session a corner; a figure that
# misses its target or cannot be measured fails the target
# Parasitics: extracted (written and read back, every driver annotated),
# spef (CHIP_FIGURES_SPEF, held to the same), global_route or placement.
CHIP_FIGURES_DB ?= $(CHIP_RESULTS)/6_final.odb
CHIP_FIGURES_PARASITICS ?= extracted
CHIP_FIGURES_SPEF ?=
chip_figures_spef = $(if $(filter spef,$(CHIP_FIGURES_PARASITICS)),$(CHIP_FIGURES_SPEF),$(CHIP_BUILD)/figures/$(1).spef)
chip-clocks:
	@status=0; for corner in slow fast; do \
	  case $$corner in \
	    slow) libs="$(CHIP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(CHIP_IO)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $(CHIP_VIEWS)/crx_core_slow.lib" ;; \
	    fast) libs="$(CHIP_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(CHIP_IO)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib $(CHIP_VIEWS)/crx_core_fast.lib" ;; \
	  esac; \
	  env FIGURE_LIBS="$$libs" DATABASE=$(CHIP_FIGURES_DB) SDC=$(CHIP_SDC) CORNER=$$corner FIGURE_LIMITS="$(FIGURE_LIMITS)" \
	    PARASITICS=$(CHIP_FIGURES_PARASITICS) SPEF=$(call chip_figures_spef,clocks_$$corner) \
	    PLATFORM_DIR=$(CHIP_PLATFORM) EXTRACT_ARGS="$(CHIP_EXTRACT_ARGS)" \
	    $(LAYOUT) $(CHIP_FLOW)/clock_figures.tcl > $(CHIP_BUILD)/clocks_$$corner.txt 2>&1 || status=1; \
	  grep "^PARASITICS\|^FIGURE\|^FAIL" $(CHIP_BUILD)/clocks_$$corner.txt || tail -5 $(CHIP_BUILD)/clocks_$$corner.txt; \
	done; exit $$status

# capture slack of spi_mosi and spi_cs_n at each corner, one session a
# corner, into CHIP_SPI_OUT
CHIP_SPI_OUT ?= $(CHIP_BUILD)/spi
chip-spi-timing:
	@mkdir -p $(CHIP_SPI_OUT)
	@status=0; for corner in slow fast; do \
	  case $$corner in \
	    slow) libs="$(CHIP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(CHIP_IO)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $(CHIP_VIEWS)/crx_core_slow.lib" ;; \
	    fast) libs="$(CHIP_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(CHIP_IO)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib $(CHIP_VIEWS)/crx_core_fast.lib" ;; \
	  esac; \
	  spef=$(if $(filter spef,$(CHIP_FIGURES_PARASITICS)),$(CHIP_FIGURES_SPEF),$(CHIP_SPI_OUT)/spi_$$corner.spef); \
	  env FIGURE_LIBS="$$libs" DATABASE=$(CHIP_FIGURES_DB) SDC=$(CHIP_SDC) CORNER=$$corner \
	    PARASITICS=$(CHIP_FIGURES_PARASITICS) SPEF=$$spef PLATFORM_DIR=$(CHIP_PLATFORM) EXTRACT_ARGS="$(CHIP_EXTRACT_ARGS)" \
	    $(LAYOUT) $(CHIP_FLOW)/spi_timing.tcl > $(CHIP_SPI_OUT)/spi_$$corner.txt 2>&1 || status=1; \
	  grep "^PARASITICS\|^SPI \|^FAIL" $(CHIP_SPI_OUT)/spi_$$corner.txt || tail -5 $(CHIP_SPI_OUT)/spi_$$corner.txt; \
	done; exit $$status

# worst slack of both modes at both corners, and the chip's cell area
chip-stage-figures:
	@for mode in func shift; do \
	  sdc=$(CHIP_SDC); if [ $$mode = shift ]; then sdc=$(CHIP_ROOT)/constraints/crx_chip_shift.sdc; fi; \
	  $(CHIP_TIMING) DATABASE=$(CHIP_FIGURES_DB) SDC=$$sdc MODE=$$mode PARASITICS=$(CHIP_FIGURES_PARASITICS) \
	    SPEF=$(call chip_figures_spef,stage_$$mode) EXTRACT_ARGS="$(CHIP_EXTRACT_ARGS)" \
	    $(LAYOUT) $(CHIP_FLOW)/stage_figures.tcl > $(CHIP_BUILD)/stage_$$mode.txt 2>&1 \
	    || { tail -5 $(CHIP_BUILD)/stage_$$mode.txt; exit 1; }; \
	  grep "^PARASITICS\|^STAGE" $(CHIP_BUILD)/stage_$$mode.txt; \
	done

# Each case must fail on its own fault: a figures session with no parasitics
# file, with a file that holds one net of the routed chip alone, and on a
# database that is not routed.
chip-figures-test:
	@mkdir -p $(CHIP_BUILD)/figures/test
	@awk '{ print } /^\*END/ { exit }' $(CHIP_RESULTS)/6_final.spef > $(CHIP_BUILD)/figures/test/one_net.spef
	@for case in "spef $(CHIP_BUILD)/figures/test/none.spef $(CHIP_FIGURES_DB) FAIL.no.parasitics.file" \
	  "spef $(CHIP_BUILD)/figures/test/one_net.spef $(CHIP_FIGURES_DB) FAIL.[0-9]*.drivers.without.parasitics" \
	  "extracted $(CHIP_BUILD)/figures/test/cts.spef $(CHIP_RESULTS)/4_cts.odb FAIL.[0-9]*.signal.nets.without.routed.metal"; do \
	  set -- $$case; \
	  if $(CHIP_TIMING) DATABASE=$$3 SDC=$(CHIP_SDC) MODE=func PARASITICS=$$1 SPEF=$$2 EXTRACT_ARGS="$(CHIP_EXTRACT_ARGS)" \
	    $(LAYOUT) $(CHIP_FLOW)/stage_figures.tcl > $(CHIP_BUILD)/figures/test/$$1_$$(basename $$2).txt 2>&1; then \
	    echo "chip-figures-test: $$1 $$2 passed"; exit 1; fi; \
	  grep -q "$$(echo $$4 | tr . ' ')" $(CHIP_BUILD)/figures/test/$$1_$$(basename $$2).txt \
	    || { echo "chip-figures-test: $$1 $$2 failed without '$$4'"; exit 1; }; \
	  echo "chip-figures-test: $$1 on $$(basename $$2) fails as it must"; \
	done
