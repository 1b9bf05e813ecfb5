TARGETS_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
TARGETS_ROOT := $(abspath $(TARGETS_DIR)/..)
ifndef LAYOUT
include $(TARGETS_ROOT)/tools/tools.mk
endif
ifndef CHIP_EXTRACT_ARGS
include $(TARGETS_ROOT)/tools/chip_layout.mk
endif
ACTIVITY_RUN = $(TARGETS_ROOT)/tools/activity_sim.sh
TARGETS_SIM_RUN = $(TARGETS_ROOT)/tools/four_state_sim.sh
EXPECT = $(TARGETS_DIR)/expect.sh

TARGETS_BUILD = $(TARGETS_ROOT)/build/targets
TARGETS_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
TARGETS_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
TARGETS_MACROS = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
TARGETS_CORE_RESULTS = $(TARGETS_ROOT)/build/core/flow/results/ihp-sg13g2/crx_core/base
TARGETS_CHIP_RESULTS = $(TARGETS_ROOT)/build/chip_flow/flow/results/ihp-sg13g2/crx_chip/base

# each corner's views of cells, pads and memories
targets_libs = $(TARGETS_PLATFORM)/lib/sg13g2_stdcell_$(1).lib $(TARGETS_KIT)/sg13g2_io/lib/sg13g2_io_$(2).lib \
  $(foreach macro,$(TARGETS_MACROS),$(TARGETS_KIT)/sg13g2_sram/lib/$(macro)_$(3).lib)
TARGETS_LIBS_slow = $(call targets_libs,slow_1p08V_125C,slow_1p08V_3p0V_125C,slow_1p08V_125C)
TARGETS_LIBS_fast = $(call targets_libs,fast_1p32V_m40C,fast_1p32V_3p6V_m40C,fast_1p32V_m55C)
TARGETS_LIBS_typ = $(call targets_libs,typ_1p20V_25C,typ_1p2V_3p3V_25C,typ_1p20V_25C)

# routed netlists and parasitics of both levels; a level without its own
# parasitics gets them extracted here
LEVEL_CORE_NETLIST ?= $(TARGETS_CORE_RESULTS)/6_final.v
LEVEL_CHIP_NETLIST ?= $(TARGETS_CHIP_RESULTS)/6_final.v
LEVEL_CORE_SPEF ?= $(or $(wildcard $(TARGETS_CORE_RESULTS)/6_final.spef),$(TARGETS_BUILD)/extract/crx_core.spef)
LEVEL_CHIP_SPEF ?= $(or $(wildcard $(TARGETS_CHIP_RESULTS)/6_final.spef),$(TARGETS_BUILD)/extract/crx_chip.spef)
LEVEL_EXTRACTED = $(filter $(TARGETS_BUILD)/extract/%,$(LEVEL_CORE_SPEF) $(LEVEL_CHIP_SPEF))

$(TARGETS_BUILD)/extract/crx_core.spef: DATABASE = $(TARGETS_CORE_RESULTS)/6_final.odb
$(TARGETS_BUILD)/extract/crx_core.spef: EXTRACT_ARGS =
$(TARGETS_BUILD)/extract/crx_chip.spef: DATABASE = $(TARGETS_CHIP_RESULTS)/6_final.odb
$(TARGETS_BUILD)/extract/crx_chip.spef: EXTRACT_ARGS = $(CHIP_EXTRACT_ARGS)
$(TARGETS_BUILD)/extract/%.spef:
	@mkdir -p $(@D)
	DATABASE=$(DATABASE) SPEF=$@.new PLATFORM_DIR=$(TARGETS_PLATFORM) EXTRACT_ARGS="$(EXTRACT_ARGS)" \
	  $(LAYOUT) $(TARGETS_DIR)/extract_spef.tcl > $(@D)/$*.log 2>&1 || { tail -5 $(@D)/$*.log; exit 1; }
	mv $@.new $@

.PHONY: flat-timing flat-timing-test power power-test chip-targets

# flat timing: one session for each mode and corner
FLAT_BUILD = $(TARGETS_BUILD)/flat
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_LIMITS ?=
FLAT_SDC_func = $(TARGETS_ROOT)/constraints/crx_chip.sdc
FLAT_SDC_shift = $(TARGETS_ROOT)/constraints/crx_chip_shift.sdc
flat_session = env FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_TREE=$(if $(filter func,$(1)),1,0) \
  FLAT_LIBS="$(TARGETS_LIBS_$(2))" FLAT_SDC=$(FLAT_SDC_$(1)) \
  FLAT_NETLISTS="$(LEVEL_CORE_NETLIST) $(LEVEL_CHIP_NETLIST)" \
  FLAT_CHIP_SPEF=$(LEVEL_CHIP_SPEF) FLAT_CORE_SPEF=$(LEVEL_CORE_SPEF) \
  $(LAYOUT) $(TARGETS_DIR)/flat_timing.tcl

flat-timing: $(LEVEL_EXTRACTED)
	@mkdir -p $(FLAT_BUILD)
	@ls -lL --time-style=+%Y-%m-%d.%H:%M $(LEVEL_CORE_NETLIST) $(LEVEL_CHIP_NETLIST) $(LEVEL_CORE_SPEF) $(LEVEL_CHIP_SPEF) \
	  | awk '{print "INPUT", $$6, $$7}'
	@status=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
	  FLAT_LIMITS="$(FLAT_LIMITS)" $(call flat_session,$(mode),$(corner)) > $(FLAT_BUILD)/$(mode)_$(corner).txt 2>&1 || status=1; \
	  grep "^FIGURE\|^CLOCK\|^FLAT" $(FLAT_BUILD)/$(mode)_$(corner).txt || tail -5 $(FLAT_BUILD)/$(mode)_$(corner).txt;)) \
	exit $$status

# Each case must fail on its own fault, and the relaxed one must pass, which
# shows that the figures themselves are read.
flat-timing-test: $(LEVEL_EXTRACTED)
	@mkdir -p $(FLAT_BUILD)/test
	@$(EXPECT) fail $(FLAT_BUILD)/test/missing_spef.txt "FLAT FAIL missing input" \
	  env FLAT_LIMITS= $(subst $(LEVEL_CORE_SPEF),$(FLAT_BUILD)/test/none.spef,$(call flat_session,func,slow))
	@$(EXPECT) fail $(FLAT_BUILD)/test/setup_target.txt "setup_wns .* >= 50.000  FAIL" \
	  env FLAT_LIMITS="setup_wns=50 hold_wns=-50 hold_tns=-1e9 core_insertion=50 core_skew=50" $(call flat_session,func,slow)
	@$(EXPECT) fail $(FLAT_BUILD)/test/skew_target.txt "core_skew .* <= 0.010  FAIL" \
	  env FLAT_LIMITS="setup_wns=-50 setup_tns=-1e9 hold_wns=-50 hold_tns=-1e9 core_insertion=50 core_skew=0.01" $(call flat_session,func,fast)
	@$(EXPECT) fail $(FLAT_BUILD)/test/unknown_target.txt "FLAT FAIL unknown target" \
	  env FLAT_LIMITS="core_latency=3.5" $(call flat_session,func,slow)
	@$(EXPECT) fail $(FLAT_BUILD)/test/missing_database.txt "EXTRACT FAIL missing database" \
	  env DATABASE=$(FLAT_BUILD)/test/none.odb SPEF=$(FLAT_BUILD)/test/none.spef PLATFORM_DIR=$(TARGETS_PLATFORM) EXTRACT_ARGS= \
	  $(LAYOUT) $(TARGETS_DIR)/extract_spef.tcl
	@$(EXPECT) pass $(FLAT_BUILD)/test/relaxed.txt "FLAT func slow: all met" \
	  env FLAT_LIMITS="setup_wns=-50 setup_tns=-1e9 hold_wns=-50 hold_tns=-1e9 core_insertion=50 core_skew=50" $(call flat_session,func,slow)
	@echo "FLAT TIMING TEST PASS"

# idle and full-load power: the bench's window from an RTL run, the
# activity of that window from a run on both routed netlists, then power at
# the typical corner
POWER_BUILD = $(TARGETS_BUILD)/power
POWER_LIMITS ?=
# the design description whose RTL and bench give the window
POWER_DESIGN ?= $(TARGETS_ROOT)/design.json
POWER_RTL = $(addprefix $(TARGETS_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(POWER_DESIGN)"))["files"]))'))
POWER_BENCH = $(addprefix $(TARGETS_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(POWER_DESIGN)"))["bench"]["files"]))'))
POWER_INC = $(addprefix +incdir+$(TARGETS_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(POWER_DESIGN)"))["bench"].get("inc", [])))'))
POWER_MODELS = $(TARGETS_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(TARGETS_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(TARGETS_KIT)/sg13g2_io/verilog/sg13g2_io.v \
  $(TARGETS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(TARGETS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(foreach macro,$(TARGETS_MACROS),$(TARGETS_KIT)/sg13g2_sram/verilog/$(macro).v)
POWER_SCOPE = crx_power_tb/bench/dut
# the package that the netlists' bench reads beside them
POWER_PKG ?= $(TARGETS_ROOT)/rtl/crx_pkg.sv
# run, bench test, first and last FIGURE of its window
POWER_RUNS = idle:idle:idle_start_ns:idle_end_ns full:workload:activity_start_ns:activity_end_ns
# The layouts are copied first, because a level's flow can rewrite them
# while the simulation runs.
POWER_INPUTS = $(POWER_BUILD)/inputs
power_session = env POWER_LIBS="$(TARGETS_LIBS_typ)" POWER_SDC=$(FLAT_SDC_func) \
  POWER_NETLISTS="$(POWER_INPUTS)/crx_core.v $(POWER_INPUTS)/crx_chip.v" \
  POWER_CHIP_SPEF=$(POWER_INPUTS)/crx_chip.spef POWER_CORE_SPEF=$(POWER_INPUTS)/crx_core.spef \
  $(LAYOUT) $(TARGETS_DIR)/power.tcl

# the simulator takes the bench's plusargs from the file list
$(POWER_BUILD)/rtl.f $(POWER_BUILD)/netlist.f &: $(LEVEL_EXTRACTED) FORCE_POWER
	@for file in $(LEVEL_CORE_NETLIST) $(LEVEL_CHIP_NETLIST) $(LEVEL_CORE_SPEF) $(LEVEL_CHIP_SPEF) $(POWER_MODELS); do \
	  test -f $$file || { echo "power: no $$file"; exit 1; }; done
	@mkdir -p $(POWER_INPUTS)
	@cp -p $(LEVEL_CORE_NETLIST) $(POWER_INPUTS)/crx_core.v
	@cp -p $(LEVEL_CHIP_NETLIST) $(POWER_INPUTS)/crx_chip.v
	@cp -p $(LEVEL_CORE_SPEF) $(POWER_INPUTS)/crx_core.spef
	@cp -p $(LEVEL_CHIP_SPEF) $(POWER_INPUTS)/crx_chip.spef
	@ls -l --time-style=+%Y-%m-%d.%H:%M $(POWER_INPUTS) | awk 'NF > 5 {print "INPUT", $$6, $$7}'
	@printf '%s\n' "-D FUNCTIONAL" $(POWER_INC) $(addprefix "-v ",$(POWER_MODELS)) $(POWER_RTL) $(POWER_BENCH) > $(POWER_BUILD)/rtl.f
	@printf '%s\n' "-D FUNCTIONAL" $(POWER_INC) $(addprefix "-v ",$(POWER_MODELS)) $(POWER_PKG) \
	  $(POWER_INPUTS)/crx_core.v $(POWER_INPUTS)/crx_chip.v $(POWER_BENCH) $(TARGETS_DIR)/power_tb.sv > $(POWER_BUILD)/netlist.f

$(POWER_BUILD)/activity.done: $(POWER_BUILD)/rtl.f $(POWER_BUILD)/netlist.f
	@rm -f $@
	@cd $(TARGETS_ROOT) && for entry in $(POWER_RUNS); do \
	  set -- $$(echo $$entry | tr : ' '); run=$$1; test=$$2; first=$$3; last=$$4; \
	  { cat $(POWER_BUILD)/rtl.f; echo "+test=$$test"; } > $(POWER_BUILD)/$${run}_rtl.f; \
	  $(TARGETS_SIM_RUN) $(POWER_BUILD)/$${run}_rtl.f crx_tb 1 $(POWER_BUILD)/$${run}_rtl.log; \
	  start=$$(sed -n "s/^FIGURE $$first //p" $(POWER_BUILD)/$${run}_rtl.log); \
	  end=$$(sed -n "s/^FIGURE $$last //p" $(POWER_BUILD)/$${run}_rtl.log); \
	  if [ -z "$$start" ] || [ -z "$$end" ]; then echo "power: no window in the $$test run"; exit 1; fi; \
	  echo "ACTIVITY $$run: bench $$test, window $$start to $$end ns"; \
	  $(ACTIVITY_RUN) $(POWER_BUILD)/netlist.f crx_power_tb $(POWER_BUILD)/$${run}_netlist.log \
	    $(POWER_BUILD)/$${run}.saif crx_power_tb.bench.dut $$start +test=$$test +activity_end_ns=$$end \
	    || { echo "power: the $$run run on the netlists failed"; tail -5 $(POWER_BUILD)/$${run}_netlist.log; exit 1; }; \
	  again=$$(sed -n "s/^FIGURE $$first //p" $(POWER_BUILD)/$${run}_netlist.log); \
	  if [ "$$again" != "$$start" ]; then echo "power: the netlists open the $$run window at '$$again', the RTL at $$start"; exit 1; fi; \
	  grep -c "^ERROR" $(POWER_BUILD)/$${run}_netlist.log | sed "s/^/ACTIVITY $$run: bench ERROR lines on the netlists: /"; \
	done
	@touch $@

power: $(POWER_BUILD)/activity.done
	@POWER_LIMITS="$(POWER_LIMITS)" POWER_SCOPE=$(POWER_SCOPE) POWER_IDLE_ACTIVITY=$(POWER_BUILD)/idle.saif POWER_FULL_ACTIVITY=$(POWER_BUILD)/full.saif \
	  $(power_session) > $(POWER_BUILD)/power.txt 2>&1; status=$$?; \
	  grep "^ACTIVITY\|^FIGURE\|^POWER" $(POWER_BUILD)/power.txt || tail -5 $(POWER_BUILD)/power.txt; exit $$status

# the same analysis on the activity and layout copies that power left
power-test:
	@test -f $(POWER_BUILD)/activity.done || { echo "power-test: no activity, run power first"; exit 1; }
	@mkdir -p $(POWER_BUILD)/test
	@$(EXPECT) fail $(POWER_BUILD)/test/missing_activity.txt "POWER FAIL missing input" \
	  env POWER_LIMITS= POWER_SCOPE=$(POWER_SCOPE) POWER_IDLE_ACTIVITY=$(POWER_BUILD)/test/none.saif POWER_FULL_ACTIVITY=$(POWER_BUILD)/full.saif $(power_session)
	@$(EXPECT) fail $(POWER_BUILD)/test/ratio_target.txt "idle_full_ratio_pct .* <= 0.100  FAIL" \
	  env POWER_LIMITS="ratio_pct=0.1" POWER_SCOPE=$(POWER_SCOPE) POWER_IDLE_ACTIVITY=$(POWER_BUILD)/idle.saif POWER_FULL_ACTIVITY=$(POWER_BUILD)/full.saif $(power_session)
	@$(EXPECT) fail $(POWER_BUILD)/test/wrong_scope.txt "idle_annotated_pct .* FAIL" \
	  env POWER_LIMITS="ratio_pct=100" POWER_SCOPE=crx_power_tb/bench \
	  POWER_IDLE_ACTIVITY=$(POWER_BUILD)/idle.saif POWER_FULL_ACTIVITY=$(POWER_BUILD)/full.saif $(power_session)
	@$(EXPECT) pass $(POWER_BUILD)/test/relaxed.txt "POWER: all met" \
	  env POWER_LIMITS="ratio_pct=100" POWER_SCOPE=$(POWER_SCOPE) POWER_IDLE_ACTIVITY=$(POWER_BUILD)/idle.saif POWER_FULL_ACTIVITY=$(POWER_BUILD)/full.saif $(power_session)
	@echo "POWER TEST PASS"

.PHONY: FORCE_POWER
FORCE_POWER:

# The ADC, host and core tree figures at the chip's own level, and flat
# utilization, come from the flows' own checks.
TARGETS_CHIP_DEF ?= $(TARGETS_ROOT)/build/chip_flow/crx_chip_final.def
TARGETS_CORE_DEF ?= $(TARGETS_CORE_RESULTS)/6_final.def
TARGETS_CORE_LEFS = $(TARGETS_PLATFORM)/lef/sg13g2_tech.lef $(TARGETS_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(TARGETS_MACROS),$(TARGETS_KIT)/sg13g2_sram/lef/$(macro).lef)
chip-targets:
	$(MAKE) --no-print-directory -f $(TARGETS_ROOT)/flow/crx_chip/chip.mk chip-clocks
	python3 $(TARGETS_ROOT)/flow/check_floorplan.py $(TARGETS_CORE_DEF) --chip-def $(TARGETS_CHIP_DEF) \
	  --util-max 53 --config $(TARGETS_ROOT)/flow/crx_core/config.mk $(addprefix --lef ,$(TARGETS_CORE_LEFS))
