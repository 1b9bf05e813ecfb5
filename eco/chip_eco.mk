# Release 1.1's crx_chip: release 1.0's routed chip, unchanged, on the ECO'd
# crx_core. The block's abstract is the same as release 1.0's (the recipe
# stops if it is not), so the chip's database, netlist, parasitics and DEF are
# release 1.0's; the chip's GDS is merged again with the ECO'd block's GDS and
# filled, and its timing is read with the ECO'd block's timing views.
ECO_CHIP_BUILD = $(ECO_BUILD)/chip
ECO_CHIP_WORK = $(ECO_CHIP_BUILD)/flow
ECO_CHIP_RESULTS = $(ECO_CHIP_WORK)/results/ihp-sg13g2/crx_chip/base
ECO_CHIP_VIEWS = $(ECO_CHIP_BUILD)/core_views

# the chip's own targets, run on the folder of release 1.1's chip; the
# chip's DEF there is a copy and is never made by the chip flow
ECO_CHIP_MAKE = $(MAKE) --no-print-directory -f $(ECO_ROOT)/Makefile ECO_CHIP_CALL=1 CHIP_BUILD=$(ECO_CHIP_BUILD) \
  CHIP_CORE_GDS=$(ECO_CORE_BUILD)/crx_core.gds -o $(ECO_CHIP_BUILD)/crx_chip_final.def

# Both levels' final layouts of release 1.1 in the shape that the views and
# the project's checks read (see VIEWS_SNAPSHOT in flow/views.mk): links to
# the ECO'd crx_core and to release 1.1's crx_chip.
ECO_LAYOUTS = $(ECO_BUILD)/layouts
ECO_CORE_LAYOUT = $(ECO_LAYOUTS)/core_results/ihp-sg13g2/crx_core/base
ECO_VIEWS = $(ECO_BUILD)/views
ECO_VIEWS_MAKE = $(MAKE) --no-print-directory -f $(ECO_ROOT)/Makefile VIEWS_SNAPSHOT=$(ECO_LAYOUTS) VIEWS_OUT=$(ECO_VIEWS) \
  VIEWS_BY="make eco-views"

.PHONY: eco eco-chip eco-layouts eco-views eco-views-check eco-views-commit eco-views-manifest

# release 1.1 from the sources: release 1.0's layouts, the ECO stage of crx_core,
# the ECO'd block's views, release 1.1's crx_chip, the hand-off views and the
# picture of the ECO's cells
eco: eco-src
	$(MAKE) --no-print-directory eco-core eco-core-synth eco-core-views eco-chip eco-layouts eco-views eco-core-image

eco-chip: $(ECO_CHIP_BUILD)/crx_chip_filled.gds

$(ECO_CHIP_BUILD)/crx_chip_final.def: $(CHIP_BUILD)/crx_chip_final.def $(ECO_CORE_VIEWS)/crx_core.lef
	@mkdir -p $(ECO_CHIP_RESULTS) $(ECO_CHIP_VIEWS)
	@cmp -s $(CHIP_VIEWS)/crx_core.lef $(ECO_CORE_VIEWS)/crx_core.lef \
	  || { echo "eco-chip: the ECO'd crx_core's abstract differs from the one release 1.0's chip was built on"; exit 1; }
	cp $(addprefix $(ECO_CORE_VIEWS)/,crx_core.lef crx_core_slow.lib crx_core_typ.lib crx_core_fast.lib) $(ECO_CHIP_VIEWS)/
	cp $(addprefix $(CHIP_RESULTS)/6_final.,odb def v sdc spef) $(ECO_CHIP_RESULTS)/
	cp $< $@.new
	mv $@.new $@

# the chip's merge takes release 1.0's seal ring (flow/crx_chip/finish.mk)
$(ECO_CHIP_BUILD)/crx_chip_filled.gds: $(ECO_CHIP_BUILD)/crx_chip_final.def $(ECO_CORE_BUILD)/crx_core.gds $(CHIP_BUILD)/sealring.gds
	@mkdir -p $(ECO_CHIP_WORK)/logs/ihp-sg13g2/crx_chip/base
	$(ECO_CHIP_MAKE) chip-fill

eco-layouts: $(ECO_LAYOUTS)/layouts.txt
$(ECO_LAYOUTS)/layouts.txt: $(ECO_CHIP_BUILD)/crx_chip_filled.gds $(ECO_CORE_BUILD)/crx_core.gds
	rm -rf $(ECO_LAYOUTS)
	mkdir -p $(ECO_CORE_LAYOUT)
	ln -s $(ECO_CORE_BUILD)/crx_core.odb $(ECO_CORE_LAYOUT)/6_final.odb
	ln -s $(ECO_CORE_BUILD)/crx_core.def $(ECO_CORE_LAYOUT)/6_final.def
	ln -s $(ECO_CORE_BUILD)/crx_core.gds $(ECO_CORE_LAYOUT)/6_final.gds
	ln -s $(ECO_CORE_BUILD)/crx_core.v $(ECO_CORE_LAYOUT)/6_final.v
	ln -s $(ECO_CHIP_WORK)/results $(ECO_LAYOUTS)/chip_results
	ln -s $(ECO_CHIP_VIEWS) $(ECO_LAYOUTS)/core_views
	ln -s $(ECO_CHIP_BUILD)/crx_chip_final.def $(ECO_LAYOUTS)/crx_chip_final.def
	ln -s $(ECO_CHIP_BUILD)/crx_chip_filled.gds $(ECO_LAYOUTS)/crx_chip_filled.gds
	find -L $(ECO_LAYOUTS) -type f ! -name layouts.txt | sort | xargs ls -lL --time-style=+%Y-%m-%d.%H:%M | awk '{print "LAYOUT", $$5, $$7}' > $@
	cat $@

# the hand-off views of both levels of release 1.1, as make views writes release 1.0's
eco-views: $(ECO_LAYOUTS)/layouts.txt
	$(ECO_VIEWS_MAKE) views
eco-views-check: $(ECO_LAYOUTS)/layouts.txt
	$(ECO_VIEWS_MAKE) views-check
eco-views-commit: $(ECO_LAYOUTS)/layouts.txt
	$(ECO_VIEWS_MAKE) views-commit VIEWS_COMMITTED=$(ECO_ROOT)/views/eco
eco-views-manifest: $(ECO_LAYOUTS)/layouts.txt
	$(ECO_VIEWS_MAKE) views-manifest
