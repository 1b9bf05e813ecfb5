# Sign-off of release 1.1: the sign-off command on both ECO configurations,
# then the project's own checks of release 1.0 on release 1.1's layouts
# (make eco first). Each check is release 1.0's target, called with release
# 1.1's layouts and an output folder under build/eco.
ECO_CHECKS = $(ECO_BUILD)/checks
ECO_CALL = $(MAKE) --no-print-directory -f $(ECO_ROOT)/Makefile
ECO_TARGETS_VARS = TARGETS_BUILD=$(ECO_CHECKS)/targets TARGETS_CORE_RESULTS=$(ECO_CORE_LAYOUT) \
  TARGETS_CHIP_RESULTS=$(ECO_CHIP_RESULTS) TARGETS_CHIP_DEF=$(ECO_CHIP_BUILD)/crx_chip_final.def \
  TARGETS_CORE_DEF=$(ECO_CORE_LAYOUT)/6_final.def CHIP_BUILD=$(ECO_CHIP_BUILD) ECO_CHIP_CALL=1
ECO_VERIFY_VARS = VERIFY_BUILD=$(ECO_CHECKS)/verify CHIP_BUILD=$(ECO_CHIP_BUILD) ECO_CHIP_CALL=1

ECO_SIGNOFF_STEPS = eco-core-equivalence eco-core-clocks eco-signoff-core eco-signoff-chip eco-flat-timing eco-power \
  eco-chip-clocks eco-chip-spi-timing eco-chip-signal-layers eco-scan-sim eco-scan-sim-chip eco-xcheck eco-xcheck-netlist \
  eco-flat-utilization eco-views-check eco-pad-order-check eco-core-crossings eco-chip-frozen

.PHONY: eco-signoff $(ECO_SIGNOFF_STEPS) eco-release eco-release-core eco-release-chip

# every step runs even when an earlier one fails, and the last line counts them
eco-signoff:
	$(ECO_ROOT)/scripts/run_steps.sh $(ECO_SIGNOFF_STEPS)

eco-signoff-core:
	cd $(ECO_ROOT) && signoff run signoff/crx_core_eco.toml -j 8 $(SIGNOFF_ARGS)
eco-signoff-chip:
	cd $(ECO_ROOT) && signoff run signoff/crx_chip_eco.toml -j 8 $(SIGNOFF_ARGS)

# the ECO'd block's own tree against its budgets
eco-core-clocks:
	$(ECO_CALL) core-clocks CORE_CLOCK_DB=$(ECO_CORE_BUILD)/crx_core.odb CORE_CLOCK_OUT=$(ECO_CHECKS)/core_clocks

# flat timing and power over both levels; the ECO'd block's parasitics are extracted afresh
eco-flat-timing:
	rm -rf $(ECO_CHECKS)/targets/extract
	$(ECO_CALL) flat-timing $(ECO_TARGETS_VARS)
eco-power:
	rm -rf $(ECO_CHECKS)/targets/extract $(ECO_CHECKS)/targets/power
	$(ECO_CALL) power $(ECO_TARGETS_VARS) POWER_DESIGN=$(ECO_SRC)/designs/crx_chip.json POWER_PKG=$(ECO_SRC)/rtl/crx_pkg.sv

# the chip's clock, port and SPI figures with the ECO'd block's views
eco-chip-clocks:
	$(ECO_CALL) chip-clocks CHIP_BUILD=$(ECO_CHIP_BUILD) ECO_CHIP_CALL=1
eco-chip-spi-timing:
	$(ECO_CALL) chip-spi-timing CHIP_BUILD=$(ECO_CHIP_BUILD) ECO_CHIP_CALL=1
eco-chip-signal-layers:
	$(ECO_CALL) chip-signal-layers CHIP_BUILD=$(ECO_CHIP_BUILD) ECO_CHIP_CALL=1 -o $(ECO_CHIP_BUILD)/crx_chip_final.def

# every scan chain shifted through the routed netlists of each level
eco-scan-sim:
	$(ECO_CALL) scan-sim $(ECO_VERIFY_VARS) SCAN_DEF=$(ECO_CORE_LAYOUT)/6_final.def
eco-scan-sim-chip:
	$(ECO_CALL) scan-sim $(ECO_VERIFY_VARS) SCAN_LEVEL=crx_chip SCAN_DEF=$(ECO_CHIP_BUILD)/crx_chip_final.def \
	  SCAN_BLOCK_DEF=$(ECO_CORE_LAYOUT)/6_final.def
eco-xcheck:
	$(ECO_CALL) xcheck $(ECO_VERIFY_VARS) XCHECK_BENCH=$(ECO_SRC)/verify/xcheck_tb.sv XCHECK_BUILD=$(ECO_CHECKS)/verify/xcheck \
	  XCHECK_DESIGN="$(ECO_SRC)/rtl/crx_pkg.sv $(filter-out %/crx_pkg.sv %/crx_chip.sv,$(wildcard $(ECO_SRC)/rtl/*.sv)) $(ECO_SRC)/rtl/crx_chip.sv"
eco-xcheck-netlist:
	$(ECO_CALL) xcheck-netlist $(ECO_VERIFY_VARS) XCHECK_BENCH=$(ECO_SRC)/verify/xcheck_tb.sv

eco-flat-utilization:
	$(ECO_CALL) flat-utilization CORE_RESULTS=$(ECO_CORE_LAYOUT) ECO_CHIP_CALL=1 -o $(ECO_CORE_LAYOUT)/6_final.gds \
	  CHIP_BUILD=$(ECO_CHIP_BUILD)

eco-pad-order-check: $(ECO_LAYOUTS)/layouts.txt
	$(ECO_VIEWS_MAKE) pad-order-check

eco-core-crossings:
	@mkdir -p $(ECO_CHECKS)
	DATABASE=$(ECO_CORE_BUILD)/crx_core.odb $(LAYOUT) $(CORE_FLOW)/crossings.tcl > $(ECO_CHECKS)/crossings.txt 2>&1 \
	  || { tail -20 $(ECO_CHECKS)/crossings.txt; exit 1; }
	grep "^CROSSING\|^BUS" $(ECO_CHECKS)/crossings.txt

# the release bars on both ECO configurations, each into a folder of its own
eco-release:
	$(ECO_ROOT)/scripts/run_steps.sh eco-views-manifest eco-release-core eco-release-chip
eco-release-core eco-release-chip: eco-release-%:
	cd $(ECO_ROOT) && signoff run signoff/crx_$*_eco.toml -j 8 --release --out build/eco/release/crx_$*

# The sign-off command's frozen check refuses a start that equals the final
# layout, and release 1.1's crx_chip is release 1.0's layout unchanged
# (signoff/pending). This stands in: the chip's DEF and its final database,
# netlist, constraints and parasitics equal release 1.0's byte for byte, and a
# copy of the DEF with one cell moved by one site must differ.
eco-chip-frozen:
	@mkdir -p $(ECO_CHECKS)/frozen
	cmp $(CHIP_BUILD)/crx_chip_final.def $(ECO_CHIP_BUILD)/crx_chip_final.def
	for ext in odb def v sdc spef; do cmp $(CHIP_RESULTS)/6_final.$$ext $(ECO_CHIP_RESULTS)/6_final.$$ext || exit 1; done
	awk 'done != 1 && / PLACED \( [0-9]+ [0-9]+ \)/ { for (i = 1; i <= NF; i++) if ($$i == "(") { $$(i + 1) += 480; break }; done = 1 } { print }' \
	  $(ECO_CHIP_BUILD)/crx_chip_final.def > $(ECO_CHECKS)/frozen/moved.def
	@if cmp -s $(CHIP_BUILD)/crx_chip_final.def $(ECO_CHECKS)/frozen/moved.def; then \
	  echo "eco-chip-frozen: a DEF with a moved cell compared equal"; exit 1; fi
	@echo "ECO CHIP FROZEN PASS: release 1.1's crx_chip DEF, database, netlist, constraints and parasitics equal release 1.0's; a moved cell is found"
