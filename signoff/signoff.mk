# -----------------------------------------------------------------------------
# signoff.mk : CI and sign-off runs of both levels
# -----------------------------------------------------------------------------

SIGNOFF          ?= signoff
SIGNOFF_OUT      := $(BUILD)/signoff
SIGNOFF_CORES    ?= 8
CI_CHECKS        ?= lock,design,bench,mutants,coverage

# =============================================================================
# CI: function checks beside the flow at full size
# =============================================================================

ci:
	@$(MAKE) --no-print-directory -j 2 ci-function ci-layout
	@echo "CI PASS"

ci-function:
	python3 model/test_model.py
	$(MAKE) --no-print-directory cases-check
	$(MAKE) --no-print-directory xcheck
	$(MAKE) --no-print-directory stress
	$(MAKE) --no-print-directory rcx-rules-test
	$(SIGNOFF) run signoff/tkmu.toml --only $(CI_CHECKS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/ci_tkmu

ci-layout: tile-final top-final
	$(SIGNOFF) run signoff/tkmu_tile.toml --early $(TILE_BUILD)/place.def --out $(SIGNOFF_OUT)/early_tkmu_tile
	$(SIGNOFF) run signoff/tkmu.toml --early $(TOP_BUILD)/place.def --out $(SIGNOFF_OUT)/early_tkmu
	$(MAKE) --no-print-directory floorplan-check route-check
	$(MAKE) --no-print-directory check-vt checks
	$(MAKE) --no-print-directory lockup-check lockup-check-test
	$(MAKE) --no-print-directory spare-check spare-check-test
	$(MAKE) --no-print-directory flat-timing || $(call listed,flat_timing_routed)
	$(MAKE) --no-print-directory scan-sim scan-sim-test scan-sim-test-top
	$(MAKE) --no-print-directory equiv-tile
	$(MAKE) --no-print-directory equiv-top || $(call listed,equiv_top)

# An own check that fails passes CI only while signoff/pending lists it.
listed = { grep -q '^$(1) ' signoff/pending && echo "$(1): failed, listed in signoff/pending"; }

# =============================================================================
# Floorplan and scan targets
# =============================================================================

route-check: $(TILE_BUILD)/final.odb $(TOP_BUILD)/final.odb
	python3 scripts/check_route.py --level tkmu_tile=$(TILE_BUILD) --level tkmu=$(TOP_BUILD) --trunk tkmu=clock_trunk
	python3 scripts/test_check_route.py $(TILE_BUILD) $(TOP_BUILD)

floorplan-check: $(TILE_BUILD)/place.def $(TOP_BUILD)/place.def
	python3 scripts/check_floorplan.py --tile $(TILE_BUILD)/place.def --tile-chains $(TILE_CHAINS) \
	    --top $(TOP_BUILD)/place.def --top-chains $(TOP_SCAN_PORTS) \
	    --lef views/tkmu_tile/tkmu_tile.lef --lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
	python3 scripts/test_check_floorplan.py $(TILE_BUILD)/place.def $(TILE_CHAINS) $(TOP_BUILD)/place.def $(TOP_SCAN_PORTS) \
	    views/tkmu_tile/tkmu_tile.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef

TILE_CHAINS      = $(shell sed -n 's/.*TILE_CHAINS *= *\([0-9]*\).*/\1/p' rtl/tkmu_pkg.sv | head -n 1)
TOP_CHAINS       = $(shell sed -n 's/.*TOP_CHAINS *= *\([0-9]*\).*/\1/p' rtl/tkmu_pkg.sv | head -n 1)
TOP_SCAN_PORTS   = $(shell echo $$(( 16 * $(TILE_CHAINS) + $(TOP_CHAINS) )))

.PHONY: ci ci-function ci-layout floorplan-check route-check

# =============================================================================
# Sign-off of both levels from a clean checkout
# =============================================================================

# Every level is rebuilt to GDS, then judged; every step runs, and the
# target fails at the end if any of them failed. The tile's rebuilt check
# compares its freshly written LEF and Liberty with the committed ones.
# The top's views need its sign-off run. An own check that fails counts as
# in CI: only while signoff/pending lists it under the key given here.
# SIGNOFF_RECORD=--record writes both runs' figures to runs/signoff.csv,
# for commit after a change that moves them.
SIGNOFF_RECORD   ?=

SIGNOFF_OWN_CHECKS := views check-views-lef check-views-flat check-views-ports:views_ports \
                      floorplan-check route-check check-vt checks lockup-check flat-timing:flat_timing_routed \
                      scan-sim xcheck stress equiv-tile equiv-top:equiv_top hold-cells spare-check

signoff: tile-gds top-gds $(addprefix $(TILE_BUILD)/,$(TILE_VIEW_FILES))
	@status=0; \
	$(SIGNOFF) run signoff/tkmu_tile.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/tkmu_tile || status=1; \
	$(SIGNOFF) run signoff/tkmu.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/tkmu || status=1; \
	for entry in $(SIGNOFF_OWN_CHECKS); do \
	    check=$${entry%%:*}; key=$${entry#*:}; \
	    if $(MAKE) --no-print-directory $$check; then echo "signoff: $$check passed"; \
	    elif [ "$$key" != "$$entry" ] && grep -q "^$$key " signoff/pending; then \
	        echo "signoff: $$check failed, listed in signoff/pending as $$key"; \
	    else echo "signoff: $$check failed"; status=1; fi; \
	done; \
	exit $$status

.PHONY: signoff
