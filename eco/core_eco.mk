ECO_CORE_THREADS ?= 4
ECO_CORE_BUILD ?= $(CORE_ROOT)/build/eco/core
ECO_CORE_MASK = $(ECO_CORE_BUILD)/mask
ECO_CORE_WORK = $(ECO_CORE_BUILD)/flow
ECO_CORE_RESULTS = $(ECO_CORE_WORK)/results/ihp-sg13g2/crx_core/base
ECO_CORE_LOGS = $(ECO_CORE_WORK)/logs/ihp-sg13g2/crx_core/base
ECO_CORE_STAGE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CORE_FLOW)/config.mk WORK_HOME=$(ECO_CORE_WORK) NUM_CORES=$(ECO_CORE_THREADS) SKIP_REPORT_METRICS=1

# The new flops join clock leaves and reset and scan enable nets below
# Liberty's fanout limit of 8, and a clock leaf only within a cluster's
# diameter (40 um) of them.
ECO_CORE_LEAF_LOADS ?= 8
ECO_CORE_LEAF_REACH ?= 40
ECO_CORE_NEW_LEAF_LOADS ?= 4
ECO_CORE_WEAK_LEAF_LOADS ?= 4
ECO_CORE_SIGNAL_LOADS ?= 8

# repair rounds, the first on estimated wires
ECO_CORE_ROUNDS ?= 4

# Setup repair of the new and changed paths aims at 0.3 ns, so that they end
# no worse than release 1.0's own worst path (0.305 ns in the stage's timing);
# hold keeps the margin of release 1.0's routing stage.
ECO_CORE_SETUP_MARGIN ?= 0.3

.PHONY: eco-core

# release 1.1 on the routed crx_core of release 1.0: the bin mask as a
# functional ECO, then its GDS and a picture
eco-core: $(ECO_CORE_BUILD)/crx_core.gds $(ECO_CORE_BUILD)/crx_core.png

# the new logic alone, and the calls that add its cells to the layout
$(ECO_CORE_MASK)/mask_logic.v: $(CORE_FLOW)/eco/mask_logic.sv $(CORE_FLOW)/eco/mask_logic.sdc $(TOOLS_DIR)/synth_eco.tcl
	@mkdir -p $(ECO_CORE_MASK)
	SYNTH_TOP=mask_logic SYNTH_OUT=$(ECO_CORE_MASK) SYNTH_FILES=$(CORE_FLOW)/eco/mask_logic.sv \
	SYNTH_SDC=$(CORE_FLOW)/eco/mask_logic.sdc SYNTH_THREADS=$(ECO_CORE_THREADS) PLATFORM_DIR=$(CORE_PLATFORM) \
	$(SYNTHESIS_ECO) > $(ECO_CORE_MASK)/synth.log 2>&1 || { tail -20 $(ECO_CORE_MASK)/synth.log; exit 1; }

$(ECO_CORE_MASK)/mask_cells.tcl: $(ECO_CORE_MASK)/mask_logic.v $(CORE_FLOW)/eco/netlist_cells.py
	python3 $(CORE_FLOW)/eco/netlist_cells.py $< --prefix eco_mask_ -o $@ \
	  --path mask_q=u_regs --path mask_count_q=u_regs --path mask_inc=u_playback.u_arbiter

# the stage on release 1.0's final database, with its fill
$(ECO_CORE_BUILD)/crx_core.odb: $(CORE_RESULTS)/6_final.gds $(ECO_CORE_MASK)/mask_cells.tcl \
  $(CORE_FLOW)/eco_mask.tcl $(CORE_FLOW)/scale_spef.py
	@mkdir -p $(ECO_CORE_BUILD)
	$(CORE_TIMING) DATABASE=$(CORE_RESULTS)/6_final.odb SDC=$(CORE_RESULTS)/6_final.sdc THREADS=$(ECO_CORE_THREADS) \
	  ECO_CELLS=$(ECO_CORE_MASK)/mask_cells.tcl SPEF=$(ECO_CORE_BUILD)/crx_core.spef SCALE_SPEF=$(CORE_FLOW)/scale_spef.py \
	  ECO_LEAF_LOADS=$(ECO_CORE_LEAF_LOADS) ECO_LEAF_REACH=$(ECO_CORE_LEAF_REACH) ECO_NEW_LEAF_LOADS=$(ECO_CORE_NEW_LEAF_LOADS) ECO_WEAK_LEAF_LOADS=$(ECO_CORE_WEAK_LEAF_LOADS) ECO_SIGNAL_LOADS=$(ECO_CORE_SIGNAL_LOADS) ECO_ROUNDS=$(ECO_CORE_ROUNDS) \
	  ECO_HOLD_MARGIN=$(CORE_ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_CORE_SETUP_MARGIN) \
	  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" \
	  DRC_REPORT=$(ECO_CORE_BUILD)/drc.rpt ECO_REPORT=$(ECO_CORE_BUILD)/eco_report.txt \
	  DATABASE_OUT=$@.new DEF_OUT=$(ECO_CORE_BUILD)/crx_core.def NETLIST_OUT=$(ECO_CORE_BUILD)/crx_core.v \
	  $(LAYOUT) $(CORE_FLOW)/eco_mask.tcl > $(ECO_CORE_BUILD)/eco_mask.log 2>&1 \
	  || { tail -20 $(ECO_CORE_BUILD)/eco_mask.log; exit 1; }
	grep "FLW-09[7-9]" $(ECO_CORE_BUILD)/eco_mask.log
	mv $@.new $@

# GDS merged with the cells' and memories' own layouts, as for release 1.0
$(ECO_CORE_BUILD)/crx_core.gds: $(ECO_CORE_BUILD)/crx_core.odb
	@mkdir -p $(ECO_CORE_RESULTS) $(ECO_CORE_LOGS)
	cp $(ECO_CORE_BUILD)/crx_core.def $(ECO_CORE_RESULTS)/6_final.def
	$(ECO_CORE_STAGE) do-gds
	python3 $(CORE_FLOW)/gds_names.py $(ECO_CORE_RESULTS)/6_final.gds
	cp $(ECO_CORE_RESULTS)/6_final.gds $@

$(ECO_CORE_BUILD)/crx_core.png: $(ECO_CORE_BUILD)/crx_core.odb
	@mkdir -p $(ECO_CORE_BUILD)/img
	IMAGE_LEFS="$(CORE_LEFS)" IMAGE_DEF=$(ECO_CORE_BUILD)/crx_core.def IMAGE_FILE=$(ECO_CORE_BUILD)/img/routed.png IMAGE_WIDTH=800 \
	  IMAGE_HIDDEN="Metal1 TopMetal1 TopMetal2 Via1 TopVia1 TopVia2" \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(CORE_FLOW)/image.tcl > $(ECO_CORE_BUILD)/img/routed.log 2>&1
	magick $(ECO_CORE_BUILD)/img/routed.png -colors 64 PNG8:$@

# release 1.1's RTL synthesized as crx_core is for release 1.0, the reference
# netlist against which the ECO'd layout is compared
ECO_CORE_SYNTH = $(ECO_CORE_BUILD)/synth
.PHONY: eco-core-synth
eco-core-synth: eco-src
	$(MAKE) --no-print-directory $(ECO_CORE_SYNTH)/crx_core.v
$(ECO_CORE_SYNTH)/crx_core.v: $(addprefix $(ECO_SRC)/,$(CORE_RTL)) $(CORE_SDC)
	@rm -rf $(ECO_CORE_SYNTH)/rtl
	@mkdir -p $(ECO_CORE_SYNTH)/stages $(ECO_CORE_SYNTH)/rtl
	cp $(addprefix $(ECO_SRC)/,$(CORE_RTL)) $(ECO_CORE_SYNTH)/rtl/
	SYNTH_TOP=crx_core SYNTH_OUT=$(ECO_CORE_SYNTH) SYNTH_FILES="$(addprefix $(ECO_CORE_SYNTH)/rtl/,$(notdir $(CORE_RTL)))" \
	SYNTH_SDC=$(CORE_SDC) SYNTH_MACROS="$(CORE_MACROS)" SYNTH_THREADS=$(ECO_CORE_THREADS) \
	PLATFORM_DIR=$(CORE_PLATFORM) SRAM_DIR=$(CORE_SRAM) \
	$(SYNTHESIS) > $(ECO_CORE_SYNTH)/synth.log 2>&1 || { tail -20 $(ECO_CORE_SYNTH)/synth.log; exit 1; }

# the ECO's cells alone beside the macros, as placed
.PHONY: eco-core-image
eco-core-image: $(CORE_ROOT)/doc/img/crx_core_eco_cells.png
$(CORE_ROOT)/doc/img/crx_core_eco_cells.png: $(ECO_CORE_BUILD)/crx_core.odb $(CORE_FLOW)/eco/def_cells.py
	@mkdir -p $(@D) $(ECO_CORE_BUILD)/img
	python3 $(CORE_FLOW)/eco/def_cells.py $(ECO_CORE_BUILD)/crx_core.def $(ECO_CORE_BUILD)/img/cells.def --keep "eco_mask_*"
	IMAGE_LEFS="$(CORE_LEFS)" IMAGE_DEF=$(ECO_CORE_BUILD)/img/cells.def IMAGE_FILE=$(ECO_CORE_BUILD)/img/cells.png IMAGE_WIDTH=800 \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(CORE_FLOW)/image.tcl > $(ECO_CORE_BUILD)/img/cells.log 2>&1
	magick $(ECO_CORE_BUILD)/img/cells.png -colors 64 PNG8:$@

# the ECO'd layout against release 1.1's RTL, from reset, as core-equivalence-routed for release 1.0
.PHONY: eco-core-equivalence
eco-core-equivalence: $(ECO_CORE_BUILD)/crx_core.odb eco-core-synth
	LIBS="$(CORE_SLOW_LIBS)" THREADS=$(ECO_CORE_THREADS) $(EQUIVALENCE) $(ECO_CORE_BUILD)/eq_routed $(ECO_CORE_BUILD)/crx_core.odb \
	  $(ECO_CORE_SYNTH)/stages crx_core $(addprefix $(ECO_CORE_SYNTH)/rtl/,$(notdir $(CORE_RTL)))

# release 1.1's abstract and one timing view per corner of the ECO'd crx_core,
# each corner in a session of its own, as core-views writes release 1.0's
ECO_CORE_VIEWS = $(ECO_CORE_BUILD)/views
.PHONY: eco-core-views
eco-core-views: $(ECO_CORE_VIEWS)/crx_core.lef
$(ECO_CORE_VIEWS)/crx_core.lef: $(ECO_CORE_BUILD)/crx_core.gds $(CORE_SDC) $(CORE_FLOW)/views.tcl
	$(call core_views_write,$(ECO_CORE_BUILD)/crx_core.odb,$(ECO_CORE_VIEWS))
