# -----------------------------------------------------------------------------
# block.mk : top flow from synthesis to placement
# -----------------------------------------------------------------------------

FLOW_HOME        ?= /opt/orfs/flow
ifndef KIT_TECH_LEF
include flow/lib/asap7.mk
endif
include flow/lib/stamp.mk

TOP_BUILD        := $(BUILD)/tkmu
TOP_FLOW         := flow/tkmu
# The tile's committed views from its routed layout; its GDS is built
TOP_TILE_VIEWS   := views/tkmu_tile
TOP_TILE_GDS     := $(BUILD)/tkmu_tile/final.gds

# Four threads unless THREADS is given on the command line or in the
# environment; the count is part of every stamp.
TOP_THREADS      := $(if $(filter command line environment,$(origin THREADS)),$(THREADS),4)

# The tile is a black box here: its slots stay out, and its own module
# gives the box its ports. TOP_RTL may name a snapshot of a committed RTL.
TOP_RTL          ?= rtl
TOP_SOURCES      := $(TOP_RTL)/tkmu_pkg.sv \
                    $(filter-out $(TOP_RTL)/tkmu_pkg.sv $(TOP_RTL)/tkmu_slot%,$(sort $(wildcard $(TOP_RTL)/*.sv)))
TOP_FUNC_SDC     := constraints/tkmu.func.sdc
TOP_SHIFT_SDC    := constraints/tkmu.shift.sdc
TOP_LIBRARY      := $(sort $(wildcard flow/lib/*.tcl)) flow/lib/asap7.mk flow/lib/rc_factors.tsv \
                    flow/lib/spares.tsv flow/lib/spare_sites.py
TOP_SETUP        := $(TOP_FLOW)/setup.tcl $(TOP_LIBRARY) $(TOP_TOOL_HOOK)
TOP_KIT_WORDS    := $(ASAP7_VTS) $(KIT_DONT_USE) $(TOP_THREADS)

# Macros: the sector SRAM from the kit and the tile's abstract
TOP_SRAM_LEF     := $(ASAP7_DIR)/lef/fakeregfile_128x64.lef
TOP_SRAM_LIB     := $(ASAP7_NLDM)/fakeregfile_128x64.lib
TOP_TILE_LEF     := $(TOP_TILE_VIEWS)/tkmu_tile.lef
TOP_TILE_LIB     := $(TOP_TILE_VIEWS)/tkmu_tile_ss.lib
TOP_TILE_LIB_FF  := $(TOP_TILE_VIEWS)/tkmu_tile_ff.lib
TOP_TILE_LIB_TT  := $(TOP_TILE_VIEWS)/tkmu_tile_tt.lib
TOP_MACROS       := $(TOP_SRAM_LEF) $(TOP_SRAM_LIB) $(TOP_TILE_LEF) $(TOP_TILE_LIB)

export TKMU_MACRO_LEFS  := $(TOP_SRAM_LEF) $(TOP_TILE_LEF)
export TKMU_MACRO_LIBS  := $(TOP_SRAM_LIB) $(TOP_TILE_LIB)
export TKMU_SRAM_LIB    := $(TOP_SRAM_LIB)
export TKMU_TILE_LIB_SS := $(TOP_TILE_LIB)
export TKMU_TILE_LIB_FF := $(TOP_TILE_LIB_FF)
export TKMU_TILE_LIB_TT := $(TOP_TILE_LIB_TT)

# One layout stage: the script, its log, and a short tail on failure. A
# second argument names the corner of a one-corner session.
define top_stage
	@echo "tkmu: $(1) $(2)"
	@FLOW_BUILD=$(TOP_BUILD) FLOW_CORNER=$(2) FLOW_TOOL_HOOK=$(TOP_TOOL_HOOK) $(call pnr_run,$(TOP_THREADS)) \
	    $(TOP_FLOW)/$(1).tcl > $(TOP_BUILD)/$(1)$(if $(2),_$(2)).log 2>&1 \
	    || { tail -n 40 $(TOP_BUILD)/$(1)$(if $(2),_$(2)).log; exit 1; }
endef

# =============================================================================
# Synthesis
# =============================================================================

$(TOP_BUILD)/synth.stamp: stamp-check $(TOP_TILE_LIB) $(TOP_TILE_LEF)
	$(call content_stamp,$@,$(TOP_SOURCES) $(TOP_FUNC_SDC) $(TOP_SRAM_LIB) $(TOP_TILE_LIB) $(TOP_TILE_LEF) \
	    $(SYNTH_SCRIPT) tools/tools.mk flow/lib/asap7.mk,$(TOP_KIT_WORDS) $(SYNTH_EFFORT))

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.stamp
	@echo "tkmu: synth"
	@SYNTH_TOP=tkmu \
	 SYNTH_SOURCES="$(TOP_SOURCES)" \
	 SYNTH_SDC=$(TOP_FUNC_SDC) \
	 SYNTH_SDC_DIR=/opt/signoff \
	 SYNTH_LIBERTY="$(KIT_LIBS_SS) $(TOP_SRAM_LIB) $(TOP_TILE_LIB)" \
	 SYNTH_LEF="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(TKMU_MACRO_LEFS)" \
	 SYNTH_RC=$(KIT_RC) \
	 SYNTH_BLACKBOXES="tkmu_tile fakeregfile_128x64" \
	 SYNTH_DONT_USE="$(KIT_SYNTH_DONT_USE)" \
	 SYNTH_OUTPUT=$(TOP_BUILD) \
	 SYNTH_THREADS=$(TOP_THREADS) \
	 $(SYNTH_RUN) > $(TOP_BUILD)/synth.log 2>&1 \
	 || { tail -n 40 $(TOP_BUILD)/synth.log; exit 1; }

# =============================================================================
# Floorplan, scan swap and placement
# =============================================================================

$(TOP_BUILD)/floorplan.stamp: stamp-check $(TOP_BUILD)/synth.v $(TOP_TILE_LEF)
	$(call content_stamp,$@,$(TOP_BUILD)/synth.v $(TOP_MACROS) $(TOP_SETUP) \
	    $(TOP_FLOW)/floorplan.tcl,$(TOP_KIT_WORDS))

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.stamp
	$(call top_stage,floorplan)

$(TOP_BUILD)/scan.stamp: stamp-check $(TOP_BUILD)/floorplan.odb
	$(call content_stamp,$@,$(TOP_BUILD)/floorplan.odb $(TOP_MACROS) $(TOP_SETUP) $(TOP_FLOW)/scan.tcl,\
	    $(TOP_KIT_WORDS))

$(TOP_BUILD)/scan.odb: $(TOP_BUILD)/scan.stamp
	$(call top_stage,scan)

$(TOP_BUILD)/place.stamp: stamp-check $(TOP_BUILD)/scan.odb
	$(call content_stamp,$@,$(TOP_BUILD)/scan.odb $(TOP_FUNC_SDC) $(TOP_MACROS) $(TOP_SETUP) \
	    $(TOP_FLOW)/place.tcl $(TOP_FLOW)/scan_chains.tcl,\
	    $(TOP_KIT_WORDS))

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/place.stamp
	$(call top_stage,place)

# =============================================================================
# Clock trunk and tree, repair at both corners
# =============================================================================

$(TOP_BUILD)/cts.stamp: stamp-check $(TOP_BUILD)/place.odb $(TOP_TILE_LIB_FF)
	$(call content_stamp,$@,$(TOP_BUILD)/place.odb $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) $(TOP_MACROS) $(TOP_TILE_LIB_FF) $(TOP_SETUP) \
	    $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/clock.tcl $(TOP_FLOW)/scan_chains.tcl $(TOP_FLOW)/lockup.tcl $(TOP_FLOW)/latency.tcl,$(TOP_KIT_WORDS))

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.stamp
	$(call top_stage,cts)

# =============================================================================
# Routing
# =============================================================================

export KIT_FILL_CELLS ?= $(foreach vt,$(ASAP7_VTS),FILLERxp5_ASAP7_75t_$(call asap7_tag,$(vt)) FILLER_ASAP7_75t_$(call asap7_tag,$(vt)))

$(TOP_BUILD)/route.stamp: stamp-check $(TOP_BUILD)/cts.odb $(FLOW_RCX_RULES)
	$(call content_stamp,$@,$(TOP_BUILD)/cts.odb $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) $(TOP_MACROS) $(TOP_TILE_LIB_FF) $(TOP_SETUP) \
	    $(TOP_FLOW)/route.tcl $(TOP_FLOW)/latency.tcl $(FLOW_RCX_RULES),$(TOP_KIT_WORDS))

$(TOP_BUILD)/route.odb: $(TOP_BUILD)/route.stamp
	$(call top_stage,route)

# =============================================================================
# ECO on the routed layout
# =============================================================================

# An edit list (ECO_EDITS) is given only by the change procedure of eco/.
define top_eco
	@echo "tkmu: eco $(1)"
	@FLOW_BUILD=$(TOP_BUILD) ECO_STEP=$(1) ECO_EDITS=$(ECO_EDITS) FLOW_TOOL_HOOK=$(TOP_TOOL_HOOK) \
	    ECO_TOOL_HOOK=$(ECO_TOOL_HOOK) $(call pnr_run,$(TOP_THREADS)) $(TOP_FLOW)/eco.tcl \
	    > $(TOP_BUILD)/eco_$(1).log 2>&1 || { tail -n 40 $(TOP_BUILD)/eco_$(1).log; exit 1; }
endef

$(TOP_BUILD)/eco.stamp: stamp-check $(TOP_BUILD)/route.odb $(TOP_TILE_LEF) $(FLOW_RCX_RULES)
	$(call content_stamp,$@,$(TOP_BUILD)/route.odb $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) $(TOP_MACROS) $(TOP_TILE_LIB_FF) \
	    $(TOP_SETUP) $(TOP_FLOW)/eco.tcl $(ECO_TOOL_HOOK) $(ECO_EDITS) $(FLOW_RCX_RULES),$(TOP_KIT_WORDS) $(KIT_FILL_CELLS))

$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/eco.stamp
	$(call top_eco,extract)
	$(call top_eco,repair)

# =============================================================================
# Fill, parasitics and GDS
# =============================================================================

$(TOP_BUILD)/final.stamp: stamp-check $(TOP_BUILD)/eco.odb $(FLOW_RCX_RULES)
	$(call content_stamp,$@,$(TOP_BUILD)/eco.odb $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) $(TOP_MACROS) $(TOP_TILE_LIB_FF) \
	    $(TOP_SETUP) $(TOP_FLOW)/final.tcl $(TOP_FLOW)/latency.tcl $(FLOW_RCX_RULES),$(TOP_KIT_WORDS) $(KIT_FILL_CELLS))

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/final.stamp
	$(call top_stage,final)

$(TOP_BUILD)/final.def $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef: $(TOP_BUILD)/final.odb
	@test -f $@ || { echo "tkmu: $@ was not written"; exit 1; }

# The GDS keeps every cell as an instance. The tile's layout comes from
# its own GDS, and the SRAM stays a black box with no layout.
TOP_CELL_GDS     := $(foreach vt,$(ASAP7_VTS),$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(call asap7_tag,$(vt))_220121a.gds)

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.def $(TOP_TILE_GDS) $(TOP_FLOW)/stream.py
	@echo "tkmu: gds"
	@klayout -zz -rd tech=$(ASAP7_DIR)/KLayout/asap7.lyt \
	    -rd lefs="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(TKMU_MACRO_LEFS)" \
	    -rd layout_def=$(TOP_BUILD)/final.def \
	    -rd layouts="$(TOP_CELL_GDS) $(TOP_TILE_GDS)" \
	    -rd black_boxes=fakeregfile_128x64 -rd top=tkmu -rd gds=$@ \
	    -r $(TOP_FLOW)/stream.py > $(TOP_BUILD)/gds.log 2>&1 \
	    || { rm -f $@; tail -n 20 $(TOP_BUILD)/gds.log; exit 1; }

# Routed nets across the bands at every channel between tiles
$(TOP_BUILD)/reports/band_cuts.txt: $(TOP_BUILD)/final.def $(TOP_FLOW)/band_cuts.py
	@mkdir -p $(@D)
	@python3 $(TOP_FLOW)/band_cuts.py $< $@ > /dev/null

# =============================================================================
# Hand-off views: LEF, Liberty at each corner, GDS, netlist, SPEF, SDC
# =============================================================================

# The timing views and the SPEF come from the sign-off's extraction, so
# a sign-off run of this very layout must come first (make signoff).
TOP_SIGNOFF_RUN  := $(BUILD)/signoff/tkmu
TOP_SIGNOFF_SPEF := $(addprefix $(TOP_SIGNOFF_RUN)/parasitics/,SS.spef TT.spef FF.spef)

$(TOP_SIGNOFF_SPEF):
	@echo "tkmu: $@ is missing: the views need a sign-off run of the top first"; exit 1

$(TOP_BUILD)/abstract.stamp: stamp-check $(TOP_BUILD)/final.odb $(TOP_SIGNOFF_SPEF)
	@python3 scripts/signoff_layout.py $(TOP_SIGNOFF_RUN)/report.json $(TOP_BUILD)/final.def
	$(call content_stamp,$@,$(TOP_BUILD)/final.odb $(TOP_SIGNOFF_SPEF) $(TOP_FUNC_SDC) $(TOP_MACROS) \
	    $(TOP_TILE_LIB_FF) $(TOP_TILE_LIB_TT) $(TOP_SETUP) $(TOP_FLOW)/abstract.tcl,$(TOP_KIT_WORDS))

$(TOP_BUILD)/tkmu_%.lib: export TOP_VIEWS_SPEF = $(TOP_SIGNOFF_RUN)/parasitics/$(call corner_name,$*).spef
$(TOP_BUILD)/tkmu_%.lib: $(TOP_BUILD)/abstract.stamp
	$(call top_stage,abstract,$*)

# The slow corner's session also writes the LEF
$(TOP_BUILD)/tkmu.lef: $(TOP_BUILD)/tkmu_ss.lib
	@test -f $@ || { echo "tkmu: $@ was not written"; exit 1; }

TOP_HANDOFF      := $(BUILD)/views/tkmu
TOP_HANDOFF_FILES := $(addprefix $(TOP_HANDOFF)/,tkmu.lef tkmu_ss.lib tkmu_tt.lib tkmu_ff.lib \
                     tkmu.gds tkmu.v tkmu_ss.spef tkmu_ff.spef tkmu.func.sdc tkmu.shift.sdc \
                     tkmu.spares.csv)

$(TOP_HANDOFF)/tkmu%: $(TOP_BUILD)/tkmu%
	@mkdir -p $(@D)
	cp $< $@

$(TOP_HANDOFF)/tkmu.%: $(TOP_BUILD)/final.%
	@mkdir -p $(@D)
	cp $< $@

# The sign-off's extraction at each corner
$(TOP_HANDOFF)/tkmu_ss.spef: $(TOP_SIGNOFF_RUN)/parasitics/SS.spef $(TOP_BUILD)/abstract.stamp
	@mkdir -p $(@D)
	cp $< $@

$(TOP_HANDOFF)/tkmu_ff.spef: $(TOP_SIGNOFF_RUN)/parasitics/FF.spef $(TOP_BUILD)/abstract.stamp
	@mkdir -p $(@D)
	cp $< $@

$(TOP_HANDOFF)/tkmu.%.sdc: constraints/tkmu.%.sdc
	@mkdir -p $(@D)
	cp $< $@

views: $(TOP_HANDOFF_FILES)

.PRECIOUS: $(TOP_BUILD)/tkmu_%.lib

# =============================================================================
# View checks
# =============================================================================

VIEWS_CHECK      := $(BUILD)/checks/views
VIEWS_THREADS    ?= 2
KIT_LYT          := $(ASAP7_DIR)/KLayout/asap7.lyt

# Pin groups by edge and layer, as the interface gives them
TILE_LEF_PINS    := --pins south M3,M5 'grp_* adv rst_n scan_en scan_in* scan_out* clk' \
                    --pins north M3,M5 'ld_* res_*' --supply-layer M6
TOP_LEF_PINS     := --pins south M5 'sec*' --pins north M5 'mu_* out_* sts_*' \
                    --pins west M4 'clk rst_n scan_*' --supply-layer M7

# $(call lef_check,LEVEL,LEF,DEF,GDS,PIN GROUPS)
lef_check = python3 scripts/check_views_lef.py --macro $(1) --lef $(2) --def $(3) --gds $(4) --tech $(KIT_LYT) \
    --supply VDD POWER --supply VSS GROUND $(5)

check-views-lef: $(TILE_HANDOFF_FILES) $(TOP_HANDOFF_FILES)
	@mkdir -p $(VIEWS_CHECK)
	@status=0; \
	$(call lef_check,tkmu_tile,$(TILE_HANDOFF)/tkmu_tile.lef,$(TILE_BUILD)/final.def,$(TILE_HANDOFF)/tkmu_tile.gds,$(TILE_LEF_PINS)) \
	    > $(VIEWS_CHECK)/lef_tkmu_tile.log 2>&1 || status=1; \
	$(call lef_check,tkmu,$(TOP_HANDOFF)/tkmu.lef,$(TOP_BUILD)/final.def,$(TOP_HANDOFF)/tkmu.gds,$(TOP_LEF_PINS)) \
	    > $(VIEWS_CHECK)/lef_tkmu.log 2>&1 || status=1; \
	grep -h -e '^FAIL' -e '^VIEWS' $(VIEWS_CHECK)/lef_tkmu_tile.log $(VIEWS_CHECK)/lef_tkmu.log; \
	exit $$status

# The top timed with the tile's Liberty against the flat netlist of both
# levels. Arguments: session (model or flat), corner, tile Liberty, folder.
views_flat_session = VIEWS_MODE=$(1) VIEWS_CORNER=$(2) \
    VIEWS_TOP_NETLIST=$(TOP_BUILD)/final.v VIEWS_TOP_SPEF=$(TOP_BUILD)/final.spef \
    VIEWS_TILE_NETLIST=$(TILE_BUILD)/final.v VIEWS_TILE_SPEF=$(TILE_BUILD)/final.spef \
    VIEWS_TILE_LIB=$(3) VIEWS_SDC=$(TOP_FUNC_SDC) VIEWS_LIBS="$(CHECK_LIBS_$(2))" \
    VIEWS_SLACKS=$(4)/model_$(2).tsv VIEWS_FIGURES=$(4)/flat_$(2).figures \
    $(call pnr_run,$(VIEWS_THREADS)) scripts/check_views_flat.tcl > $(4)/$(1)_$(2).log 2>&1

# Both sessions of one corner, with the committed tile Liberty unless a
# second argument names another. The corner fails without its PASS line.
views_flat_corner = rm -f $(VIEWS_CHECK)/model_$(1).tsv $(VIEWS_CHECK)/flat_$(1).figures; \
    $(call views_flat_session,model,$(1),$(TOP_TILE_VIEWS)/tkmu_tile_$(1).lib,$(VIEWS_CHECK)); \
    $(call views_flat_session,flat,$(1),,$(VIEWS_CHECK)); \
    grep -h -e '^FAIL' -e '^VIEWS' -e '^model' -e '^largest' $(VIEWS_CHECK)/model_$(1).log $(VIEWS_CHECK)/flat_$(1).log; \
    grep -q '^VIEWS FLAT PASS' $(VIEWS_CHECK)/flat_$(1).log || status=1

VIEWS_FLAT_INPUTS := $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef $(TILE_BUILD)/final.v $(TILE_BUILD)/final.spef

check-views-flat: $(VIEWS_FLAT_INPUTS)
	@mkdir -p $(VIEWS_CHECK)
	@status=0; $(call views_flat_corner,ss); $(call views_flat_corner,ff); exit $$status

# The top's own Liberty at its ports against the port slacks of a sign-off
# run of the same layout. VIEWS_SIGNOFF may name another run's folder.
# Arguments: session (reference or model), corner, libraries, top Liberty
# and folder.
VIEWS_SIGNOFF    ?= $(TOP_SIGNOFF_RUN)
corner_name       = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))

views_ports_session = VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_LIBS="$(3)" \
    VIEWS_REPORT=$(VIEWS_SIGNOFF)/timing/func/$(call corner_name,$(2))/sta.tsv \
    VIEWS_ARRIVAL=$(5)/reference_$(2).txt \
    VIEWS_SIGNOFF_NETLIST=$(VIEWS_SIGNOFF)/layout/final.v \
    VIEWS_SIGNOFF_SPEF=$(VIEWS_SIGNOFF)/parasitics/$(call corner_name,$(2)).spef \
    VIEWS_TILE_LIB=$(TOP_TILE_VIEWS)/tkmu_tile_$(2).lib VIEWS_SDC=$(TOP_FUNC_SDC) \
    VIEWS_BLOCK_LIB=$(4) VIEWS_NETLIST=$(TOP_HANDOFF)/tkmu.v \
    VIEWS_WORK=$(5) VIEWS_FIGURES=$(5)/ports_$(2).figures \
    $(call pnr_run,$(VIEWS_THREADS)) scripts/check_views_ports.tcl > $(5)/ports_$(1)_$(2).log 2>&1

views_ports_corner = rm -f $(VIEWS_CHECK)/reference_$(1).txt $(VIEWS_CHECK)/ports_$(1).figures; \
    $(call views_ports_session,reference,$(1),$(call check_libs,$(call corner_name,$(1))),,$(VIEWS_CHECK)); \
    $(call views_ports_session,model,$(1),$(KIT_LIBS_$(call corner_name,$(1))),$(TOP_HANDOFF)/tkmu_$(1).lib,$(VIEWS_CHECK)); \
    grep -h -e '^FAIL' -e '^VIEWS' -e '^port_' $(VIEWS_CHECK)/ports_reference_$(1).log $(VIEWS_CHECK)/ports_model_$(1).log; \
    grep -q '^VIEWS PORTS PASS' $(VIEWS_CHECK)/ports_model_$(1).log || status=1

check-views-ports: $(TOP_HANDOFF_FILES)
	@mkdir -p $(VIEWS_CHECK)
	@status=0; $(call views_ports_corner,ss); $(call views_ports_corner,tt); $(call views_ports_corner,ff); \
	exit $$status

check-views:
	@status=0; \
	for check in check-views-lef check-views-flat check-views-ports; do \
	    $(MAKE) --no-print-directory $$check || { echo "$$check failed"; status=1; }; \
	done; \
	exit $$status

# =============================================================================
# View checks on damaged inputs
# =============================================================================

# Each check must fail here: the LEF check on damaged copies of the tile's
# LEF, the two timing checks on the FF Liberty given at SS, which reads
# far better on setup.
VIEWS_TEST       := $(VIEWS_CHECK)/test

check-views-test: $(TILE_HANDOFF_FILES) $(TOP_HANDOFF_FILES) $(VIEWS_FLAT_INPUTS)
	@mkdir -p $(VIEWS_TEST)
	@status=0; \
	python3 scripts/test_check_views.py --lef $(TILE_HANDOFF)/tkmu_tile.lef --work $(VIEWS_TEST) -- \
	    --macro tkmu_tile --def $(TILE_BUILD)/final.def --gds $(TILE_HANDOFF)/tkmu_tile.gds --tech $(KIT_LYT) \
	    --supply VDD POWER --supply VSS GROUND $(TILE_LEF_PINS) || status=1; \
	$(call views_flat_session,model,ss,$(TOP_TILE_VIEWS)/tkmu_tile_ff.lib,$(VIEWS_TEST)); \
	$(call views_flat_session,flat,ss,,$(VIEWS_TEST)); \
	if grep -q '^FAIL  setup_ss' $(VIEWS_TEST)/flat_ss.log; then echo "pass  flat, FF tile model at SS fails"; \
	else echo "TEST FAIL: the flat check passed the FF tile model at SS"; status=1; fi; \
	$(call views_ports_session,reference,ss,$(CHECK_LIBS_ss),,$(VIEWS_TEST)); \
	$(call views_ports_session,model,ss,$(KIT_LIBS_SS),$(TOP_HANDOFF)/tkmu_ff.lib,$(VIEWS_TEST)); \
	if grep -q '^FAIL  setup_ss' $(VIEWS_TEST)/ports_model_ss.log; then echo "pass  ports, FF top model at SS fails"; \
	else echo "TEST FAIL: the ports check passed the FF top model at SS"; status=1; fi; \
	exit $$status

.PHONY: check-views check-views-lef check-views-flat check-views-ports check-views-test

# Clock path stages to the tiles, an output register and the SRAMs at SS
$(TOP_BUILD)/reports/clock_paths.txt: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef scripts/clock_paths.tcl
	@mkdir -p $(@D)
	@FLOW_BUILD=$(TOP_BUILD) $(call pnr_run,$(TOP_THREADS)) scripts/clock_paths.tcl > $(TOP_BUILD)/clock_paths.log 2>&1 \
	    || { tail -n 20 $(TOP_BUILD)/clock_paths.log; exit 1; }

# Global route of the placement, for the congestion of each band
$(TOP_BUILD)/reports/congestion.figures: $(TOP_BUILD)/place.odb $(TOP_FLOW)/congestion.tcl
	$(call top_stage,congestion)

# =============================================================================
# Picture of the placed top
# =============================================================================

doc/tkmu_placed.png: $(TOP_BUILD)/final.def scripts/tkmu_picture.py
	@echo "tkmu: picture"
	@klayout -zz -rd placed_def=$(TOP_BUILD)/final.def -rd picture_png=$@ -r scripts/tkmu_picture.py \
	    > $(TOP_BUILD)/picture.log 2>&1 \
	    || { tail -n 20 $(TOP_BUILD)/picture.log; exit 1; }

# =============================================================================
# Targets
# =============================================================================

top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-place: $(TOP_BUILD)/place.odb
top-cts: $(TOP_BUILD)/cts.odb
top-route: $(TOP_BUILD)/route.odb
top-eco: $(TOP_BUILD)/eco.odb
top-final: $(TOP_BUILD)/final.odb
top-gds: $(TOP_BUILD)/final.gds
top-views: $(TOP_HANDOFF_FILES)
top-bands: $(TOP_BUILD)/reports/band_cuts.txt
top-congestion: $(TOP_BUILD)/reports/congestion.figures
top-clock-paths: $(TOP_BUILD)/reports/clock_paths.txt
top-picture: doc/tkmu_placed.png

.PHONY: top-synth top-floorplan top-place top-cts top-route top-eco top-final top-gds top-views top-bands top-congestion top-clock-paths top-picture
