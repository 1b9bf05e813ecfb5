ROOT := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

include $(ROOT)/flow/crx_core/core.mk
include $(ROOT)/flow/crx_chip/chip.mk
include $(ROOT)/verify/verify.mk
include $(ROOT)/model/murphi/model.mk
include $(ROOT)/flow/views.mk

.PHONY: ci test units model-checks bench powerup docs signoff-rtl signoff-rtl-core early \
  place signoff signoff-core signoff-chip scan-sim-chip flat-utilization exit-figures release release-core release-chip

# the landing test: every step runs, and the last line counts them
ci test:
	$(ROOT)/scripts/run_steps.sh model-checks units signoff-rtl signoff-rtl-core \
	  core-gpl core-check core-check-test core-equivalence early docs powerup

# reference model checks
model-checks:
	cd $(ROOT) && python3 model/check_edge_channel.py
	cd $(ROOT) && python3 -m model.check_discriminator
	cd $(ROOT) && python3 model/gen_coef.py --check

# unit benches
units:
	bash $(ROOT)/tests/unit/chan/run.sh
	bash $(ROOT)/tests/unit/det/run.sh
	bash $(ROOT)/tests/unit/arb/run.sh
	bash $(ROOT)/tests/unit/chip/run.sh

# the chip bench alone, outside the sign-off command
bench:
	bash $(ROOT)/tests/run_bench.sh

# the idle and spi runs from 16 random start states each, as from a power-up with rst_n low
POWERUP_SEEDS = 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16
powerup:
	SEEDS="$(POWERUP_SEEDS)" bash $(ROOT)/tests/run_bench.sh idle spi

# sign-off of the sources: lock, design description and bench, at both levels
signoff-rtl:
	cd $(ROOT) && signoff run signoff/crx_chip.toml --only lock,design,bench,coverage,mutants -j 4
signoff-rtl-core:
	cd $(ROOT) && signoff run signoff/crx_core.toml --only lock,design,bench

# constraints held to the limits before routing, at both levels
early: core-early chip-early

docs:
	bash $(ROOT)/doc/check_docs.sh

place: core-place chip-place

# every level from the sources to GDS and its hand-off views, the sign-off command on each (which
# compares the committed views with the built ones), then the project's own scripts;
# each step runs even when an earlier one fails, and the last line counts them.
# SIGNOFF_ARGS=--record renews runs/signoff.csv from the run.
signoff:
	$(ROOT)/scripts/run_steps.sh core-gds core-views core-equivalence-routed core-clocks chip-gds chip-fill views \
	  signoff-core signoff-chip flat-timing power chip-clocks chip-spi-timing chip-signal-layers chip-wide-space scan-sim scan-sim-chip xcheck xcheck-netlist flat-utilization \
	  views-check pad-order-check core-crossings

# the exit-criteria figures of this checkout's build, as a table for the integration notes
# (doc/exit_figures.rst) and for the README (build/exit_figures.md); EXIT_RUN names the run
EXIT_RUN ?= working folder
exit-figures:
	python3 $(ROOT)/verify/exit_figures.py --build $(ROOT)/build --run "$(EXIT_RUN)" \
	  --commit $$(git -C $(ROOT) rev-parse --short HEAD) --rst $(ROOT)/doc/exit_figures.rst --markdown $(ROOT)/build/exit_figures.md

# a release, after make signoff in the same checkout: the views' sizes and checksums, then the
# release bars on each level, one after the other, each into a folder of its own
release:
	$(ROOT)/scripts/run_steps.sh views-manifest release-core release-chip

release-core release-chip: release-%:
	cd $(ROOT) && signoff run signoff/crx_$*.toml -j 8 --release --out build/release/crx_$*

signoff-core:
	cd $(ROOT) && signoff run signoff/crx_core.toml -j 8 $(SIGNOFF_ARGS)
signoff-chip:
	cd $(ROOT) && signoff run signoff/crx_chip.toml -j 8 $(SIGNOFF_ARGS)
scan-sim-chip:
	$(MAKE) --no-print-directory scan-sim SCAN_LEVEL=crx_chip
flat-utilization: $(CORE_RESULTS)/6_final.gds
	python3 $(ROOT)/flow/check_floorplan.py $(CORE_RESULTS)/6_final.def --config $(ROOT)/flow/crx_core/config.mk \
	  $(addprefix --lef ,$(CORE_LEFS) $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef) --chip-def $(CHIP_BUILD)/crx_chip_final.def
