# -----------------------------------------------------------------------------
# eco.mk : post-freeze changes on a copy of the frozen layout
# -----------------------------------------------------------------------------

ECO              ?=
LEVEL            ?= tkmu_tile
ECO_PATCH        := eco/$(ECO)
ECO_ROOT         := $(BUILD)/eco/$(ECO)
ECO_BUILD        := $(ECO_ROOT)/$(LEVEL)
ECO_FROZEN       := $(BUILD)/$(LEVEL)
ECO_CONFIG       := signoff/eco_$(ECO).toml
ECO_CHECKS       ?=
ECO_METAL        := $(wildcard $(ECO_PATCH)/metal_only)

# Frozen layout, rebuilt by the frozen rules, and the change's own goal
ECO_FROZEN_GOAL_tkmu_tile := tile-gds
ECO_FROZEN_GOAL_tkmu      := top-gds
ECO_GOAL_tkmu_tile        := tile-gds
ECO_GOAL_tkmu             := top-gds
ECO_RTL_GOAL_tkmu_tile    := tile-synth TILE_RTL=$(ECO_ROOT)/rtl
ECO_RTL_GOAL_tkmu         := top-synth TOP_RTL=$(ECO_ROOT)/rtl

# The top of a change keeps the frozen tile's GDS.
ECO_MAKE          = $(MAKE) --no-print-directory BUILD=$(ECO_ROOT) TOP_TILE_GDS=$(abspath $(BUILD))/tkmu_tile/final.gds

# Metal-only stage of each level, with the level's own settings and threads
ECO_FLOW_tkmu_tile        := flow/tkmu_tile
ECO_FLOW_tkmu             := flow/tkmu
ECO_THREADS_tkmu_tile      = $(TILE_THREADS)
ECO_THREADS_tkmu           = $(TOP_THREADS)
ECO_HOOK_tkmu_tile        :=
ECO_HOOK_tkmu              = $(TOP_TOOL_HOOK)

# Stages whose stamps a metal-only change holds to the frozen build
ECO_STAGES       := synth floorplan scan place cts route eco final
ECO_OUTPUTS      := synth.v floorplan.odb scan.odb place.odb cts.odb route.odb eco.odb final.odb
ECO_STAMPS        = $(addprefix $(ECO_FROZEN)/,$(addsuffix .stamp,$(ECO_STAGES)))

define eco_metal_step
	@echo "$(LEVEL): metal-only eco $(1)"
	@FLOW_BUILD=$(ECO_BUILD) ECO_FLOW=$(ECO_FLOW_$(LEVEL)) ECO_STEP=$(1) ECO_EDITS=$(ECO_PATCH)/edits.tcl \
	    FLOW_TOOL_HOOK=$(ECO_HOOK_$(LEVEL)) $(call pnr_run,$(ECO_THREADS_$(LEVEL))) eco/metal.tcl \
	    > $(ECO_BUILD)/eco_$(1).log 2>&1 || { tail -n 40 $(ECO_BUILD)/eco_$(1).log; exit 1; }
endef

# =============================================================================
# Checks of the arguments
# =============================================================================

eco-arguments:
	@test -n "$(ECO)" || { echo "eco: give ECO=NAME, a folder of eco/"; exit 1; }
	@test -d $(ECO_PATCH) || { echo "eco: $(ECO_PATCH) does not exist"; exit 1; }
	@test -n "$(ECO_GOAL_$(LEVEL))" || { echo "eco: LEVEL is tkmu_tile or tkmu"; exit 1; }
	@test -f $(ECO_PATCH)/edits.tcl -o -f $(ECO_PATCH)/rtl.diff \
	    || { echo "eco: $(ECO_PATCH) holds neither edits.tcl nor rtl.diff"; exit 1; }
	@test -z "$(ECO_METAL)" -o -f $(ECO_PATCH)/edits.tcl \
	    || { echo "eco: the metal-only change $(ECO_PATCH) holds no edits.tcl"; exit 1; }

# =============================================================================
# Change on a copy of the frozen layout
# =============================================================================

# The frozen final database becomes the routed start of the change, and
# the change's own ECO, final and GDS stages run on it in ECO_BUILD.
eco: eco-arguments
ifneq ($(ECO_METAL),)
	@mkdir -p $(ECO_ROOT)/frozen_stamps
	@cp -p $(ECO_STAMPS) $(ECO_ROOT)/frozen_stamps/ \
	    || { echo "eco: a metal-only change needs the frozen build of $(LEVEL) in $(ECO_FROZEN)"; exit 1; }
	@$(MAKE) --no-print-directory $(addprefix -o $(ECO_FROZEN)/,$(ECO_OUTPUTS)) $(ECO_STAMPS) > /dev/null
	@for stage in $(ECO_STAGES); do \
	    cmp -s $(ECO_ROOT)/frozen_stamps/$$stage.stamp $(ECO_FROZEN)/$$stage.stamp || { \
	        cp -p $(ECO_ROOT)/frozen_stamps/*.stamp $(ECO_FROZEN)/; \
	        echo "eco: the inputs of $(LEVEL) $$stage differ from its frozen build, which a metal-only change must not rebuild"; \
	        exit 1; }; \
	done
endif
	@$(MAKE) --no-print-directory $(ECO_FROZEN_GOAL_$(LEVEL))
	@mkdir -p $(ECO_BUILD)
	@for suffix in odb def; do \
	    cmp -s $(ECO_FROZEN)/final.$$suffix $(ECO_BUILD)/route.$$suffix \
	    || cp $(ECO_FROZEN)/final.$$suffix $(ECO_BUILD)/route.$$suffix; \
	done
	@if [ -f $(ECO_PATCH)/rtl.diff ]; then \
	    echo "eco: $(ECO) RTL patch"; \
	    rm -rf $(ECO_ROOT)/rtl && cp -r rtl $(ECO_ROOT)/rtl \
	    && patch -s -p1 -d $(ECO_ROOT) < $(ECO_PATCH)/rtl.diff \
	    && $(ECO_MAKE) $(ECO_RTL_GOAL_$(LEVEL)); \
	fi
ifeq ($(ECO_METAL),)
	@$(ECO_MAKE) $(if $(wildcard $(ECO_PATCH)/edits.tcl),ECO_EDITS=$(ECO_PATCH)/edits.tcl) \
	    -o $(ECO_BUILD)/route.odb $(ECO_GOAL_$(LEVEL))
else
	@rm -f $(ECO_BUILD)/eco.odb $(ECO_BUILD)/eco.def
	$(call eco_metal_step,extract)
	$(call eco_metal_step,metal)
	@$(ECO_MAKE) -o $(ECO_BUILD)/route.odb -o $(ECO_BUILD)/eco.odb $(ECO_GOAL_$(LEVEL))
endif
	@cat $(ECO_BUILD)/reports/eco.rpt

# =============================================================================
# Sign-off of the change
# =============================================================================

# ECO_CHECKS narrows the run to some checks or groups. The record check
# fails until a whole run of the change is made with SIGNOFF_RECORD=--record.
eco-signoff: eco-arguments
	@test -f $(ECO_CONFIG) || { echo "eco: $(ECO_CONFIG) does not exist"; exit 1; }
	$(SIGNOFF) run $(ECO_CONFIG) $(if $(ECO_CHECKS),--only $(ECO_CHECKS)) -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) \
	    --out $(SIGNOFF_OUT)/eco_$(ECO)

eco-clean: eco-arguments
	rm -rf $(ECO_ROOT)

.PHONY: eco eco-arguments eco-signoff eco-clean
