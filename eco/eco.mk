ECO_HOME := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
ECO_ROOT := $(abspath $(ECO_HOME)/..)
ECO_BUILD := $(ECO_ROOT)/build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := rtl model tb verify

.PHONY: eco-src eco-bench eco-signoff-rtl eco-signoff-rtl-core

# release 1.1's sources: release 1.0's rtl/, tb/, model/, tests/ and the four-state reset bench
# (verify/xcheck_tb.sv) with the patches applied;
# rsync by checksum leaves the dates of unchanged files alone
eco-src:
	rm -rf $(ECO_BUILD)/patching
	mkdir -p $(ECO_BUILD)/patching $(ECO_SRC)
	cd $(ECO_ROOT) && cp -r rtl tb model tests $(ECO_BUILD)/patching/
	mkdir -p $(ECO_BUILD)/patching/verify
	cp $(ECO_ROOT)/verify/xcheck_tb.sv $(ECO_BUILD)/patching/verify/
	for name in $(ECO_PATCHES); do \
	  patch -p1 -s -N --no-backup-if-mismatch -d $(ECO_BUILD)/patching < $(ECO_HOME)/$$name.patch || exit 1; \
	done
	mkdir -p $(ECO_BUILD)/patching/designs
	python3 $(ECO_HOME)/design_json.py $(ECO_ROOT)/designs/crx_core.json $(ECO_BUILD)/patching/designs/crx_core.json
	python3 $(ECO_HOME)/design_json.py $(ECO_ROOT)/design.json $(ECO_BUILD)/patching/designs/crx_chip.json
	rsync -a --checksum --delete --exclude /build $(ECO_BUILD)/patching/ $(ECO_SRC)/
	rm -rf $(ECO_BUILD)/patching

# the chip bench on release 1.1's RTL, outside the sign-off command
eco-bench: eco-src
	bash $(ECO_SRC)/tests/run_bench.sh

# sign-off of release 1.1's sources at both levels
eco-signoff-rtl: eco-src
	cd $(ECO_ROOT) && signoff run signoff/crx_chip_eco.toml --only lock,design,bench,coverage,mutants -j 4 \
	  --out build/eco/signoff-rtl-chip
eco-signoff-rtl-core: eco-src
	cd $(ECO_ROOT) && signoff run signoff/crx_core_eco.toml --only lock,design,bench,coverage,mutants -j 4 \
	  --out build/eco/signoff-rtl-core
