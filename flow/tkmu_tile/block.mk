# -----------------------------------------------------------------------------
# block.mk : tile flow from synthesis to the hand-off views
# -----------------------------------------------------------------------------

FLOW_HOME        ?= /opt/orfs/flow
include flow/lib/asap7.mk
include flow/lib/stamp.mk

TILE_BUILD       := $(BUILD)/tkmu_tile
TILE_FLOW        := flow/tkmu_tile
# The package gives the slot count; a trial may set TILE_SLOTS alone.
TILE_SLOTS       ?= $(shell sed -n 's/.*localparam int SLOTS *= *\([0-9]*\);.*/\1/p' $(TILE_RTL)/tkmu_pkg.sv)

# Six threads unless THREADS is given on the command line or in the
# environment; the count is part of every stamp, since it can change
# the layout.
TILE_THREADS     := $(if $(filter command line environment,$(origin THREADS)),$(THREADS),6)

TILE_RTL         ?= rtl
TILE_SOURCES     := $(TILE_RTL)/tkmu_pkg.sv $(TILE_RTL)/tkmu_clock_gate.sv \
                    $(sort $(wildcard $(TILE_RTL)/tkmu_slot*.sv)) $(sort $(wildcard $(TILE_RTL)/tkmu_tile*.sv))
TILE_FUNC_SDC    := constraints/tkmu_tile.func.sdc
TILE_SHIFT_SDC   := constraints/tkmu_tile.shift.sdc
TILE_RCX         := $(FLOW_RCX_RULES)
TILE_LIBRARY     := $(sort $(wildcard flow/lib/*.tcl)) flow/lib/asap7.mk flow/lib/rc_factors.tsv \
                    flow/lib/spares.tsv flow/lib/spare_sites.py
TILE_SETUP       := $(TILE_FLOW)/setup.tcl $(TILE_LIBRARY)
TILE_KIT_WORDS   := $(ASAP7_VTS) $(KIT_DONT_USE) $(TILE_THREADS)

# One layout stage: the script, its log, and a short tail on failure
define tile_stage
	@echo "tkmu_tile: $(1)$(if $(2), $(2))$(if $(3), $(3))"
	@FLOW_BUILD=$(TILE_BUILD) FLOW_CORNER=$(2) FLOW_MODE=$(3) KIT_RCX=$(TILE_RCX) \
	    $(call pnr_run,$(TILE_THREADS)) $(TILE_FLOW)/$(1).tcl \
	    > $(TILE_BUILD)/$(1)$(if $(2),_$(2))$(if $(3),_$(3)).log 2>&1 \
	    || { tail -n 40 $(TILE_BUILD)/$(1)$(if $(2),_$(2))$(if $(3),_$(3)).log; exit 1; }
endef

# =============================================================================
# Synthesis
# =============================================================================

$(TILE_BUILD)/synth.stamp: stamp-check
	$(call content_stamp,$@,$(TILE_SOURCES) $(TILE_FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk flow/lib/asap7.mk,\
	    $(TILE_SLOTS) $(TILE_KIT_WORDS) $(SYNTH_EFFORT))

$(TILE_BUILD)/synth.v: $(TILE_BUILD)/synth.stamp
	@echo "tkmu_tile: synth"
	@SYNTH_TOP=tkmu_tile \
	 SYNTH_SOURCES="$(TILE_SOURCES)" \
	 SYNTH_PARAMETERS="SLOTS=$(TILE_SLOTS)" \
	 SYNTH_SDC=$(TILE_FUNC_SDC) \
	 SYNTH_SDC_DIR=/opt/signoff \
	 SYNTH_LIBERTY="$(KIT_LIBS_SS)" \
	 SYNTH_LEF="$(KIT_TECH_LEF) $(KIT_CELL_LEFS)" \
	 SYNTH_RC=$(KIT_RC) \
	 SYNTH_DONT_USE="$(KIT_SYNTH_DONT_USE)" \
	 SYNTH_OUTPUT=$(TILE_BUILD) \
	 SYNTH_THREADS=$(TILE_THREADS) \
	 $(SYNTH_RUN) > $(TILE_BUILD)/synth.log 2>&1 \
	 || { tail -n 40 $(TILE_BUILD)/synth.log; exit 1; }

# =============================================================================
# Floorplan, scan swap and placement
# =============================================================================

$(TILE_BUILD)/floorplan.stamp: stamp-check $(TILE_BUILD)/synth.v
	$(call content_stamp,$@,$(TILE_BUILD)/synth.v $(TILE_FUNC_SDC) $(TILE_SETUP) $(TILE_FLOW)/floorplan.tcl,\
	    $(TILE_KIT_WORDS) $(FLOW_TOOL_HOOK))

$(TILE_BUILD)/floorplan.odb: $(TILE_BUILD)/floorplan.stamp
	$(call tile_stage,floorplan)

$(TILE_BUILD)/scan.stamp: stamp-check $(TILE_BUILD)/floorplan.odb
	$(call content_stamp,$@,$(TILE_BUILD)/floorplan.odb $(TILE_SETUP) $(TILE_FLOW)/scan.tcl,\
	    $(TILE_KIT_WORDS) $(FLOW_TOOL_HOOK))

$(TILE_BUILD)/scan.odb: $(TILE_BUILD)/scan.stamp
	$(call tile_stage,scan)

$(TILE_BUILD)/place.stamp: stamp-check $(TILE_BUILD)/scan.odb
	$(call content_stamp,$@,$(TILE_BUILD)/scan.odb $(TILE_FUNC_SDC) $(TILE_SETUP) $(TILE_FLOW)/place.tcl,\
	    $(TILE_KIT_WORDS) $(FLOW_TOOL_HOOK))

$(TILE_BUILD)/place.odb: $(TILE_BUILD)/place.stamp
	$(call tile_stage,place)

# =============================================================================
# Clock tree and routing
# =============================================================================

$(TILE_BUILD)/cts.stamp: stamp-check $(TILE_BUILD)/place.odb
	$(call content_stamp,$@,$(TILE_BUILD)/place.odb $(TILE_FUNC_SDC) $(TILE_SETUP) $(TILE_FLOW)/clock.tcl,\
	    $(TILE_KIT_WORDS) $(FLOW_TOOL_HOOK))

$(TILE_BUILD)/cts.odb: $(TILE_BUILD)/cts.stamp
	$(call tile_stage,clock)

$(TILE_BUILD)/route.stamp: stamp-check $(TILE_BUILD)/cts.odb
	$(call content_stamp,$@,$(TILE_BUILD)/cts.odb $(TILE_FUNC_SDC) $(TILE_SETUP) $(TILE_FLOW)/route.tcl,\
	    $(TILE_KIT_WORDS) $(FLOW_TOOL_HOOK))

$(TILE_BUILD)/route.odb: $(TILE_BUILD)/route.stamp
	$(call tile_stage,route)

# =============================================================================
# ECO on the routed layout
# =============================================================================

# An edit list (ECO_EDITS) is given only by the change procedure of eco/.
define tile_eco
	@echo "tkmu_tile: eco $(1)"
	@FLOW_BUILD=$(TILE_BUILD) ECO_STEP=$(1) ECO_EDITS=$(ECO_EDITS) ECO_TOOL_HOOK=$(ECO_TOOL_HOOK) KIT_RCX=$(TILE_RCX) \
	    $(call pnr_run,$(TILE_THREADS)) $(TILE_FLOW)/eco.tcl > $(TILE_BUILD)/eco_$(1).log 2>&1 \
	    || { tail -n 40 $(TILE_BUILD)/eco_$(1).log; exit 1; }
endef

$(TILE_BUILD)/eco.stamp: stamp-check $(TILE_BUILD)/route.odb $(TILE_RCX)
	$(call content_stamp,$@,$(TILE_BUILD)/route.odb $(TILE_FUNC_SDC) $(TILE_SHIFT_SDC) $(TILE_SETUP) \
	    $(TILE_FLOW)/eco.tcl $(ECO_TOOL_HOOK) $(ECO_EDITS) $(TILE_RCX),$(TILE_KIT_WORDS) $(FLOW_TOOL_HOOK))

$(TILE_BUILD)/eco.odb: $(TILE_BUILD)/eco.stamp
	$(call tile_eco,extract)
	$(call tile_eco,repair)

# =============================================================================
# Final layout
# =============================================================================

$(TILE_BUILD)/final.stamp: stamp-check $(TILE_BUILD)/eco.odb $(TILE_RCX)
	$(call content_stamp,$@,$(TILE_BUILD)/eco.odb $(TILE_FUNC_SDC) $(TILE_SHIFT_SDC) $(TILE_SETUP) \
	    $(TILE_FLOW)/final.tcl $(TILE_FLOW)/timing.tcl $(TILE_RCX),$(TILE_KIT_WORDS) $(FLOW_TOOL_HOOK))

# The final session writes the layout and times the functional mode; the
# shift mode is timed in a session of its own on the same parasitics.
$(TILE_BUILD)/final.odb: $(TILE_BUILD)/final.stamp
	$(call tile_stage,final)
	$(call tile_stage,timing,,shift)

$(TILE_BUILD)/final.def $(TILE_BUILD)/final.v $(TILE_BUILD)/final.spef: $(TILE_BUILD)/final.odb
	@test -f $@ || { echo "tkmu_tile: $@ was not written"; exit 1; }

# =============================================================================
# GDS
# =============================================================================

PYTHON_EXE       ?= python3
TILE_CELL_GDS    := $(foreach vt,$(ASAP7_VTS),$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(call asap7_tag,$(vt))_220121a.gds)
TILE_KIT_LEFS    := $(addprefix --lef ,$(KIT_TECH_LEF) $(KIT_CELL_LEFS))

$(TILE_BUILD)/final.gds: $(TILE_BUILD)/final.def flow/lib/stream.py
	@echo "tkmu_tile: gds"
	@$(PYTHON_EXE) flow/lib/stream.py --def $< --tech $(ASAP7_DIR)/KLayout/asap7.lyt $(TILE_KIT_LEFS) \
	    $(addprefix --cells ,$(TILE_CELL_GDS)) --out $@ > $(TILE_BUILD)/gds.log 2>&1 \
	    || { tail -n 20 $(TILE_BUILD)/gds.log; rm -f $@; exit 1; }

doc/tkmu_tile.png: $(TILE_BUILD)/final.def scripts/tkmu_tile_picture.py
	@echo "tkmu_tile: picture"
	@$(PYTHON_EXE) scripts/tkmu_tile_picture.py --def $< $(TILE_KIT_LEFS) --png $@ > $(TILE_BUILD)/picture.log 2>&1 \
	    || { tail -n 20 $(TILE_BUILD)/picture.log; exit 1; }

# =============================================================================
# Abstract for the top: LEF and a timing model at each corner
# =============================================================================

$(TILE_BUILD)/abstract.stamp: stamp-check $(TILE_BUILD)/final.odb
	$(call content_stamp,$@,$(TILE_BUILD)/final.odb $(TILE_BUILD)/final.spef $(TILE_FUNC_SDC) $(TILE_SETUP) \
	    $(TILE_FLOW)/abstract.tcl,$(TILE_KIT_WORDS) $(FLOW_TOOL_HOOK))

$(TILE_BUILD)/tkmu_tile_%.lib: $(TILE_BUILD)/abstract.stamp
	$(call tile_stage,abstract,$*)

# The slow corner's session also writes the LEF.
$(TILE_BUILD)/tkmu_tile.lef: $(TILE_BUILD)/tkmu_tile_ss.lib
	@test -f $@ || { echo "tkmu_tile: $@ was not written"; exit 1; }

# =============================================================================
# Hand-off views
# =============================================================================

# The committed views that the top reads, held equal to the build by the
# sign-off's rebuilt check
TILE_VIEWS       := views/tkmu_tile
TILE_VIEW_FILES  := tkmu_tile.lef tkmu_tile_ss.lib tkmu_tile_tt.lib tkmu_tile_ff.lib

# The top reads the committed copies, so a build never writes them. After
# a change of the tile, tile-views copies the new ones for commit.
tile-views: $(addprefix $(TILE_BUILD)/,$(TILE_VIEW_FILES))
	@mkdir -p $(TILE_VIEWS)
	cp $^ $(TILE_VIEWS)/

# Every view of the tile for chip integration
TILE_HANDOFF     := $(BUILD)/views/tkmu_tile
TILE_HANDOFF_FILES := $(addprefix $(TILE_HANDOFF)/,$(TILE_VIEW_FILES) tkmu_tile.gds tkmu_tile.v \
                      tkmu_tile_ss.spef tkmu_tile_ff.spef tkmu_tile.func.sdc tkmu_tile.shift.sdc \
                      tkmu_tile.spares.csv)

$(TILE_HANDOFF)/tkmu_tile%: $(TILE_BUILD)/tkmu_tile%
	@mkdir -p $(@D)
	cp $< $@

$(TILE_HANDOFF)/tkmu_tile.%: $(TILE_BUILD)/final.%
	@mkdir -p $(@D)
	cp $< $@

# The kit has one set of extraction rules, so the SS and FF parasitics
# are the same extraction.
$(TILE_HANDOFF)/tkmu_tile_%.spef: $(TILE_BUILD)/final.spef
	@mkdir -p $(@D)
	cp $< $@

$(TILE_HANDOFF)/tkmu_tile.%.sdc: constraints/tkmu_tile.%.sdc
	@mkdir -p $(@D)
	cp $< $@

# =============================================================================
# Targets
# =============================================================================

tile-synth: $(TILE_BUILD)/synth.v
tile-floorplan: $(TILE_BUILD)/floorplan.odb
tile-place: $(TILE_BUILD)/place.odb
tile-cts: $(TILE_BUILD)/cts.odb
tile-route: $(TILE_BUILD)/route.odb
tile-eco: $(TILE_BUILD)/eco.odb
tile-final: $(TILE_BUILD)/final.odb
tile-gds: $(TILE_BUILD)/final.gds
tile-picture: doc/tkmu_tile.png
views: $(TILE_HANDOFF_FILES)
tile-abstract: $(TILE_BUILD)/tkmu_tile.lef $(addprefix $(TILE_BUILD)/tkmu_tile_,ss.lib tt.lib ff.lib)

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-eco tile-final tile-gds tile-abstract \
        tile-views tile-picture views
