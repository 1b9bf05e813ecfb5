VIEWS_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))/views
VIEWS_ROOT := $(abspath $(VIEWS_FLOW)/../..)

# Hand-off views of both levels, from the final layouts. VIEWS_SNAPSHOT=DIR
# takes the layouts from a copy of build/core and build/chip_flow instead
# (DIR/core_results, chip_results, core_views and the chip's DEF and GDS).
VIEWS_OUT ?= $(VIEWS_ROOT)/build/views
VIEWS_WORK = $(VIEWS_OUT)/work
ifdef VIEWS_SNAPSHOT
VIEWS_CORE_RESULTS = $(VIEWS_SNAPSHOT)/core_results/ihp-sg13g2/crx_core/base
VIEWS_CHIP_RESULTS = $(VIEWS_SNAPSHOT)/chip_results/ihp-sg13g2/crx_chip/base
VIEWS_CORE_VIEWS = $(VIEWS_SNAPSHOT)/core_views
VIEWS_CHIP_DEF = $(VIEWS_SNAPSHOT)/crx_chip_final.def
VIEWS_CHIP_GDS = $(VIEWS_SNAPSHOT)/crx_chip_filled.gds
else
VIEWS_CORE_RESULTS = $(CORE_RESULTS)
VIEWS_CHIP_RESULTS = $(CHIP_RESULTS)
VIEWS_CORE_VIEWS = $(CHIP_VIEWS)
VIEWS_CHIP_DEF = $(CHIP_BUILD)/crx_chip_final.def
VIEWS_CHIP_GDS = $(CHIP_BUILD)/crx_chip_filled.gds
endif

# the make target named in the views' first lines
VIEWS_BY ?= make views

# VIEWS_CONSTRAINTS=DIR reads the constraints from a copy, such as a commit's
VIEWS_CONSTRAINTS ?= $(VIEWS_ROOT)/constraints

VIEWS_CORNERS = slow typ fast
VIEWS_MODES = func shift
VIEWS_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
VIEWS_LYP = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
VIEWS_PYTHON = $(or $(PYTHON_EXE),python3)

# cell libraries of each corner
views_cells = $(CORE_PLATFORM)/lib/sg13g2_stdcell_$(word $(1),slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C).lib
views_srams = $(foreach macro,$(CORE_MACROS),$(CORE_SRAM)/lib/$(macro)_$(word $(1),slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C).lib)
views_pads = $(CHIP_IO)/lib/sg13g2_io_$(word $(1),slow_1p08V_3p0V_125C typ_1p2V_3p3V_25C fast_1p32V_3p6V_m40C).lib
views_index = $(if $(filter slow,$(1)),1,$(if $(filter typ,$(1)),2,3))
VIEWS_CORE_LIBS_slow = $(call views_cells,1) $(call views_srams,1)
VIEWS_CORE_LIBS_typ = $(call views_cells,2) $(call views_srams,2)
VIEWS_CORE_LIBS_fast = $(call views_cells,3) $(call views_srams,3)
VIEWS_CHIP_LIBS_slow = $(call views_cells,1) $(call views_pads,1) $(VIEWS_CORE_VIEWS)/crx_core_slow.lib
VIEWS_CHIP_LIBS_typ = $(call views_cells,2) $(call views_pads,2) $(VIEWS_CORE_VIEWS)/crx_core_typ.lib
VIEWS_CHIP_LIBS_fast = $(call views_cells,3) $(call views_pads,3) $(VIEWS_CORE_VIEWS)/crx_core_fast.lib
VIEWS_SCALE_slow = 1.12
VIEWS_SCALE_typ = 1
VIEWS_SCALE_fast = 0.88

VIEWS_CORE = $(VIEWS_OUT)/crx_core
VIEWS_CHIP = $(VIEWS_OUT)/crx_chip
views_set = $(addprefix $(1)/$(2),.gds .lef .v .pg.v $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),_$(mode).sdc))
VIEWS_STAMP = python3 $(VIEWS_FLOW)/stamp.py

.PHONY: views views-check views-check-test views-commit views-manifest

views: $(call views_set,$(VIEWS_CORE),crx_core) $(call views_set,$(VIEWS_CHIP),crx_chip)
	@cd $(VIEWS_OUT) && ls -l crx_core crx_chip | awk 'NF > 5 {print "VIEW", $$5, $$9}'

# layouts
$(VIEWS_CORE)/crx_core.gds: $(VIEWS_CORE_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS_CHIP)/crx_chip.gds: $(VIEWS_CHIP_GDS)
	@mkdir -p $(@D)
	cp $< $@

# Netlists and nominal parasitics from the routed DEF, in the open tool's
# session, as sign-off reads and extracts the layout; each corner scales them.
$(VIEWS_WORK)/crx_core/crx_core.nom.spef: $(VIEWS_CORE_RESULTS)/6_final.gds $(VIEWS_FLOW)/export.tcl
	@mkdir -p $(@D)
	cd $(@D) && env VIEW_LEFS="$(CORE_LEFS)" VIEW_DEF=$(VIEWS_CORE_RESULTS)/6_final.def VIEW_TOP=crx_core \
	  VIEW_NETLIST=crx_core.v VIEW_PG_NETLIST=crx_core.pg.v VIEW_RULES=$(VIEWS_RULES) VIEW_SPEF=crx_core.nom.spef \
	  openroad -no_splash -threads 4 -exit $(VIEWS_FLOW)/export.tcl > export.log 2>&1 || { tail -20 export.log; exit 1; }
$(VIEWS_WORK)/crx_chip/crx_chip.nom.spef: $(VIEWS_CHIP_DEF) $(VIEWS_CORE_VIEWS)/crx_core.lef $(VIEWS_FLOW)/export.tcl
	@mkdir -p $(@D)
	cd $(@D) && env VIEW_LEFS="$(filter-out %/crx_core.lef,$(CHIP_LEFS)) $(VIEWS_CORE_VIEWS)/crx_core.lef" VIEW_DEF=$(VIEWS_CHIP_DEF) \
	  VIEW_TOP=crx_chip VIEW_NETLIST=crx_chip.v VIEW_PG_NETLIST=crx_chip.pg.v VIEW_RULES=$(VIEWS_RULES) VIEW_SPEF=crx_chip.nom.spef \
	  openroad -no_splash -threads 4 -exit $(VIEWS_FLOW)/export.tcl > export.log 2>&1 || { tail -20 export.log; exit 1; }

$(VIEWS_OUT)/%.v: $(VIEWS_WORK)/%.nom.spef
	@mkdir -p $(@D)
	cp $(VIEWS_WORK)/$*.v $@
$(VIEWS_OUT)/%.pg.v: $(VIEWS_WORK)/%.nom.spef
	@mkdir -p $(@D)
	cp $(VIEWS_WORK)/$*.pg.v $@
define views_spef
$(VIEWS_CORE)/crx_core_$(1).spef: $(VIEWS_WORK)/crx_core/crx_core.nom.spef $(VIEWS_FLOW)/corner_spef.py
	@mkdir -p $$(@D)
	python3 $(VIEWS_FLOW)/corner_spef.py $$< $$@ $(VIEWS_SCALE_$(1))
$(VIEWS_CHIP)/crx_chip_$(1).spef: $(VIEWS_WORK)/crx_chip/crx_chip.nom.spef $(VIEWS_FLOW)/corner_spef.py
	@mkdir -p $$(@D)
	python3 $(VIEWS_FLOW)/corner_spef.py $$< $$@ $(VIEWS_SCALE_$(1))
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_spef,$(corner))))

# crx_core's abstract and timing views are the ones the chip was built on
$(VIEWS_CORE)/crx_core.lef: $(VIEWS_CORE_VIEWS)/crx_core.lef $(VIEWS_FLOW)/stamp.py
	@mkdir -p $(@D)
	$(VIEWS_STAMP) $< $@ "crx_core abstract, written by flow/crx_core/views.tcl from the routed block ($(VIEWS_BY))"
$(VIEWS_CORE)/crx_core_%.lib: $(VIEWS_CORE_VIEWS)/crx_core.lef $(VIEWS_FLOW)/stamp.py
	@mkdir -p $(@D)
	$(VIEWS_STAMP) $(VIEWS_CORE_VIEWS)/crx_core_$*.lib $@ "crx_core at the $* corner, written by flow/crx_core/views.tcl from the routed block in a session of its own ($(VIEWS_BY))"

# crx_chip's timing view at each corner in a session of its own, on that
# corner's parasitics; the abstract comes with the slow one
$(VIEWS_WORK)/crx_chip/crx_chip_%.lib: $(VIEWS_CHIP)/crx_chip_%.spef $(VIEWS_CHIP_DEF) $(VIEWS_CORE_VIEWS)/crx_core.lef \
  $(VIEWS_FLOW)/liberty.tcl $(VIEWS_CONSTRAINTS)/crx_chip.sdc
	cd $(@D) && env VIEW_LIBS="$(VIEWS_CHIP_LIBS_$*)" DATABASE=$(VIEWS_CHIP_RESULTS)/6_final.odb VIEW_SDC=$(VIEWS_CONSTRAINTS)/crx_chip.sdc \
	  VIEW_SPEF=$< VIEW_TOP=crx_chip VIEW_CORNER=$* VIEW_LIB=$@ $(if $(filter slow,$*),VIEW_LEF=crx_chip.lef) \
	  $(LAYOUT) $(VIEWS_FLOW)/liberty.tcl > liberty_$*.log 2>&1 || { tail -20 liberty_$*.log; exit 1; }
.PRECIOUS: $(VIEWS_WORK)/crx_chip/crx_chip_%.lib
$(VIEWS_CHIP)/crx_chip_%.lib: $(VIEWS_WORK)/crx_chip/crx_chip_%.lib $(VIEWS_FLOW)/stamp.py
	$(VIEWS_STAMP) $< $@ "crx_chip at the $* corner, written by flow/views/liberty.tcl from the routed chip in a session of its own ($(VIEWS_BY))"
$(VIEWS_CHIP)/crx_chip.lef: $(VIEWS_WORK)/crx_chip/crx_chip_slow.lib $(VIEWS_FLOW)/stamp.py
	$(VIEWS_STAMP) $(VIEWS_WORK)/crx_chip/crx_chip.lef $@ "crx_chip abstract, written by flow/views/liberty.tcl from the routed chip ($(VIEWS_BY))"

# Constraints of each mode as sign-off reads them on the routed layout, with
# every corner loaded and the port budgets counted from the built tree
define views_sdc
$(VIEWS_WORK)/$(1)/$(1)_$(2).sdc: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/$(1)/$(1)_$(corner).spef) $(VIEWS_FLOW)/sdc.tcl $(3)
	cd $$(@D) && env VIEW_CORNERS="$(VIEWS_CORNERS)" $(foreach corner,$(VIEWS_CORNERS),VIEW_LIBS_$(corner)="$(VIEWS_$(4)_LIBS_$(corner))" \
	  VIEW_SPEF_$(corner)=$(VIEWS_OUT)/$(1)/$(1)_$(corner).spef) DATABASE=$(5)/6_final.odb VIEW_SDC=$(3) VIEW_OUT=$$@ \
	  $(LAYOUT) $(VIEWS_FLOW)/sdc.tcl > sdc_$(2).log 2>&1 || { tail -20 sdc_$(2).log; exit 1; }
$(VIEWS_OUT)/$(1)/$(1)_$(2).sdc: $(VIEWS_WORK)/$(1)/$(1)_$(2).sdc $(VIEWS_FLOW)/stamp.py
	$(VIEWS_STAMP) $$< $$@ "$(1) in $(2) mode, constraints/$(notdir $(3)) as read on the routed layout and written by flow/views/sdc.tcl ($(VIEWS_BY))"
endef
$(eval $(call views_sdc,crx_core,func,$(VIEWS_CONSTRAINTS)/crx_core.sdc,CORE,$(VIEWS_CORE_RESULTS)))
$(eval $(call views_sdc,crx_core,shift,$(VIEWS_CONSTRAINTS)/crx_core_shift.sdc,CORE,$(VIEWS_CORE_RESULTS)))
$(eval $(call views_sdc,crx_chip,func,$(VIEWS_CONSTRAINTS)/crx_chip.sdc,CHIP,$(VIEWS_CHIP_RESULTS)))
$(eval $(call views_sdc,crx_chip,shift,$(VIEWS_CONSTRAINTS)/crx_chip_shift.sdc,CHIP,$(VIEWS_CHIP_RESULTS)))

# each view read back, the SDC by the timer on the netlist view
VIEWS_CHECK = $(VIEWS_PYTHON) $(VIEWS_FLOW)/check_views.py --lyp $(VIEWS_LYP) --router "$(LAYOUT)"
VIEWS_CHECK_CORE = $(VIEWS_CHECK) --top crx_core --def $(VIEWS_CORE_RESULTS)/6_final.def --libs "$(VIEWS_CORE_LIBS_typ)"
VIEWS_CHECK_CHIP = $(VIEWS_CHECK) --top crx_chip --def $(VIEWS_CHIP_DEF) --libs "$(VIEWS_CHIP_LIBS_typ)" \
  --filled --sealed --block crx_core
views-check: views
	$(VIEWS_CHECK_CORE) $(VIEWS_CORE)
	$(VIEWS_CHECK_CHIP) $(VIEWS_CHIP)

# the check must fail on each damaged copy of a view
views-check-test: views
	$(VIEWS_PYTHON) $(VIEWS_FLOW)/test_check_views.py --work $(VIEWS_WORK)/test -- $(VIEWS_CHECK_CHIP) $(VIEWS_CHIP)

# sizes and checksums of every view, for the release record
views-manifest: views
	python3 $(VIEWS_FLOW)/manifest.py $(VIEWS_OUT) --commit $$(git -C $(VIEWS_ROOT) rev-parse --short HEAD) -o $(VIEWS_OUT)/manifest.rst

# the text views that integration reads, committed under views/
VIEWS_COMMITTED = $(VIEWS_ROOT)/views
views-commit: views-check
	@mkdir -p $(VIEWS_COMMITTED)/crx_core $(VIEWS_COMMITTED)/crx_chip
	cp $(addprefix $(VIEWS_CORE)/crx_core,.lef $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib) $(foreach mode,$(VIEWS_MODES),_$(mode).sdc)) \
	  $(VIEWS_COMMITTED)/crx_core/
	cp $(addprefix $(VIEWS_CHIP)/crx_chip,.lef $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib) $(foreach mode,$(VIEWS_MODES),_$(mode).sdc)) \
	  $(VIEWS_COMMITTED)/crx_chip/

# pad order of the routed chip, held to the interface's pin list
PAD_ORDER = $(VIEWS_ROOT)/doc/pad_order.rst
.PHONY: pad-order pad-order-check
pad-order: $(VIEWS_CHIP_DEF)
	python3 $(CHIP_FLOW)/pad_order.py $< -o $(PAD_ORDER)

# the check fails on swapped, missing and misplaced pads
pad-order-check: $(VIEWS_CHIP_DEF)
	python3 $(CHIP_FLOW)/check_pad_order.py $(PAD_ORDER) --interface $(VIEWS_ROOT)/doc/interface.rst --def $<
	python3 $(CHIP_FLOW)/test_pad_order.py $(PAD_ORDER) $(VIEWS_ROOT)/doc/interface.rst $<
