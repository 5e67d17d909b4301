# -----------------------------------------------------------------------------
# checks.mk : flat timing, SLVT, hold cell, lockup and spare checks
# -----------------------------------------------------------------------------

CHECK_BUILD      := $(BUILD)/checks
CHECK_THREADS    ?= 2

# Every flavour is read, so that a netlist with SLVT cells links too.
CHECK_VTS        := RVT LVT SLVT
check_libs        = $(foreach vt,$(CHECK_VTS), \
                      $(ASAP7_NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                      $(ASAP7_NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                      $(ASAP7_NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                      $(ASAP7_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                      $(ASAP7_NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) $(TOP_SRAM_LIB)
CHECK_LIBS_ss    := $(strip $(call check_libs,SS))
CHECK_LIBS_ff    := $(strip $(call check_libs,FF))

# Routed views that the final stages of both levels write: top netlist
# and SPEF, then the tile's
FINAL_VIEWS      := $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef $(TILE_BUILD)/final.v $(TILE_BUILD)/final.spef

# Views of the placed levels, with trial trees and estimated parasitics,
# in the same order
PLACED_VIEWS     := $(CHECK_BUILD)/place
PLACED_FILES     := $(PLACED_VIEWS)/tkmu.v $(PLACED_VIEWS)/tkmu.spef \
                    $(PLACED_VIEWS)/tkmu_tile.v $(PLACED_VIEWS)/tkmu_tile.spef

# =============================================================================
# Flat timing and skew
# =============================================================================

# One session of one corner. Arguments: stage, corner, and the views as
# top netlist, top SPEF, tile netlist and tile SPEF.
flat_session = FLAT_STAGE=$(1) FLAT_CORNER=$(2) \
    FLAT_TOP_NETLIST=$(word 1,$(3)) FLAT_TOP_SPEF=$(word 2,$(3)) \
    FLAT_TILE_NETLIST=$(word 3,$(3)) FLAT_TILE_SPEF=$(word 4,$(3)) \
    FLAT_SDC=$(TOP_FUNC_SDC) FLAT_LIBS="$(CHECK_LIBS_$(2))" \
    FLAT_FIGURES=$(CHECK_BUILD)/$(1)/flat_$(2).figures \
    $(call pnr_run,$(CHECK_THREADS)) scripts/flat_timing.tcl > $(CHECK_BUILD)/$(1)/flat_$(2).log 2>&1

# Both corners, each in its own session. A corner that ends without its
# PASS line fails, whatever the exit status.
define flat_corners
	@mkdir -p $(CHECK_BUILD)/$(1)
	@status=0; \
	for corner in ss ff; do rm -f $(CHECK_BUILD)/$(1)/flat_$$corner.figures; done; \
	$(call flat_session,$(1),ss,$(2)); \
	grep -q '^FLAT TIMING PASS' $(CHECK_BUILD)/$(1)/flat_ss.log || status=1; \
	$(call flat_session,$(1),ff,$(2)); \
	grep -q '^FLAT TIMING PASS' $(CHECK_BUILD)/$(1)/flat_ff.log || status=1; \
	grep -h -e '^pass' -e '^FAIL' -e '^FLAT' $(CHECK_BUILD)/$(1)/flat_ss.log $(CHECK_BUILD)/$(1)/flat_ff.log; \
	cat $(CHECK_BUILD)/$(1)/flat_ss.figures $(CHECK_BUILD)/$(1)/flat_ff.figures \
	    > $(CHECK_BUILD)/$(1)/flat_timing.figures || status=1; \
	exit $$status
endef

# The routed views are the only ones that count for sign-off.
flat-timing:
	@for file in $(FINAL_VIEWS); do \
	    test -f $$file || { echo "FLAT TIMING FAIL: $$file is missing, so the routed views are not there yet"; exit 1; }; \
	done
	$(call flat_corners,final,$(FINAL_VIEWS))

flat-timing-placed: $(PLACED_FILES)
	$(call flat_corners,place,$(PLACED_FILES))

# One placed level. Arguments: level, database, SDC, extra Liberty.
define placed_views
	@mkdir -p $(PLACED_VIEWS)
	@echo "$(1): placed views"
	@VIEWS_DB=$(2) VIEWS_SDC=$(3) VIEWS_OUT=$(PLACED_VIEWS)/$(1) \
	 VIEWS_LIBS="$(KIT_LIBS_SS) $(TOP_SRAM_LIB) $(4)" \
	 $(call pnr_run,$(CHECK_THREADS)) scripts/flat_views.tcl > $(PLACED_VIEWS)/$(1).log 2>&1 \
	 || { tail -n 20 $(PLACED_VIEWS)/$(1).log; exit 1; }
endef

$(PLACED_VIEWS)/tkmu_tile.v $(PLACED_VIEWS)/tkmu_tile.spef &: $(TILE_BUILD)/place.odb scripts/flat_views.tcl
	$(call placed_views,tkmu_tile,$(TILE_BUILD)/place.odb,$(TILE_FUNC_SDC))

$(PLACED_VIEWS)/tkmu.v $(PLACED_VIEWS)/tkmu.spef &: $(TOP_BUILD)/place.odb $(TOP_TILE_LIB) scripts/flat_views.tcl
	$(call placed_views,tkmu,$(TOP_BUILD)/place.odb,$(TOP_FUNC_SDC),$(TOP_TILE_LIB))

# =============================================================================
# SLVT share
# =============================================================================

# Each level's final netlist, or its placed DEF while there is none
vt_view = $(firstword $(wildcard $(1)/final.v) $(1)/place.def)

check-vt:
	python3 scripts/check_vt.py --level tkmu_tile $(call vt_view,$(TILE_BUILD)) --level tkmu $(call vt_view,$(TOP_BUILD))

# =============================================================================
# Hold cells
# =============================================================================

HOLD_THREADS     ?= 4
HOLD_TEST        := $(CHECK_BUILD)/hold_cells_test

# One level's census from the final database and SPEF of a build folder.
# Arguments: level, build folder, log. A run without its PASS line fails.
define hold_cells
	@mkdir -p $(2)/reports
	@rm -f $(2)/reports/hold_cells.*
	@HOLD_LEVEL=$(1) FLOW_BUILD=$(2) HOLD_REPORT=$(2)/reports/hold_cells.txt \
	 HOLD_FIGURES=$(2)/reports/hold_cells.figures \
	 $(call pnr_run,$(HOLD_THREADS)) scripts/hold_cells.tcl > $(3) 2>&1; \
	grep -h -e '^HOLD CELLS' $(3); grep -q '^HOLD CELLS PASS' $(3)
endef

top-hold-cells:
	$(call hold_cells,tkmu,$(TOP_BUILD),$(TOP_BUILD)/hold_cells.log)

tile-hold-cells:
	$(call hold_cells,tkmu_tile,$(TILE_BUILD),$(TILE_BUILD)/hold_cells.log)

hold-cells: top-hold-cells tile-hold-cells

# The census of a copy of the tile with one hold cell cut off must fail and
# name that cell; the intact tile must pass first.
hold-cells-test:
	@mkdir -p $(HOLD_TEST)
	@status=0; \
	HOLD_LEVEL=tkmu_tile FLOW_BUILD=$(TILE_BUILD) HOLD_REPORT=$(HOLD_TEST)/intact.txt \
	    HOLD_FIGURES=$(HOLD_TEST)/intact.figures \
	    $(call pnr_run,$(HOLD_THREADS)) scripts/hold_cells.tcl > $(HOLD_TEST)/intact.log 2>&1; \
	if grep -q '^HOLD CELLS PASS' $(HOLD_TEST)/intact.log; then echo "pass  intact tile passes"; \
	else echo "TEST FAIL: the intact tile does not pass"; status=1; fi; \
	for damage in open_output undriven_input; do \
	    folder=$(HOLD_TEST)/$$damage; mkdir -p $$folder/reports; rm -f $$folder/reports/hold_cells.*; \
	    HOLD_DAMAGE=$$damage HOLD_SOURCE=$(TILE_BUILD)/final.odb HOLD_COPY=$$folder/final.odb \
	        $(call pnr_run,1) scripts/hold_cells_damage.tcl > $$folder/damage.log 2>&1; \
	    cell=$$(sed -n "s/^hold_cells_damage: $$damage //p" $$folder/damage.log); \
	    if [ -z "$$cell" ]; then echo "TEST FAIL: no damaged copy for $$damage"; status=1; continue; fi; \
	    ln -sf $(abspath $(TILE_BUILD))/final.spef $$folder/final.spef; \
	    HOLD_LEVEL=tkmu_tile FLOW_BUILD=$$folder HOLD_REPORT=$$folder/reports/hold_cells.txt \
	        HOLD_FIGURES=$$folder/reports/hold_cells.figures \
	        $(call pnr_run,$(HOLD_THREADS)) scripts/hold_cells.tcl > $$folder/hold_cells.log 2>&1; \
	    result=$$?; \
	    if [ $$result -ne 0 ] && grep -q "^HOLD CELLS FAIL: $$cell " $$folder/hold_cells.log \
	        && ! grep -q '^HOLD CELLS PASS' $$folder/hold_cells.log && [ ! -f $$folder/reports/hold_cells.txt ]; then \
	        echo "pass  $$damage of $$cell fails: $$(grep -m 1 "^HOLD CELLS FAIL: $$cell " $$folder/hold_cells.log)"; \
	    else echo "TEST FAIL: $$damage of $$cell was not caught (exit $$result)"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "HOLD CELLS TEST PASS"; fi; \
	exit $$status

.PHONY: top-hold-cells tile-hold-cells hold-cells hold-cells-test

# =============================================================================
# Lockup latches
# =============================================================================

# The functional SDC cuts the latches' data pins. This traces, on the routed
# netlist, that every latch takes a scan output and drives scan inputs alone.
LOCKUP_CHECK     := $(CHECK_BUILD)/lockup
LOCKUP_LEFS      := $(foreach lef,$(KIT_CELL_LEFS) $(TKMU_MACRO_LEFS),--lef $(lef))

lockup-check:
	@test -f $(TOP_BUILD)/final.v || { echo "LOCKUP CHECK FAIL: $(TOP_BUILD)/final.v is missing"; exit 1; }
	@mkdir -p $(LOCKUP_CHECK)
	@python3 scripts/check_lockup.py --netlist $(TOP_BUILD)/final.v $(LOCKUP_LEFS) > $(LOCKUP_CHECK)/check.log 2>&1; \
	status=$$?; cat $(LOCKUP_CHECK)/check.log; \
	grep -q '^LOCKUP CHECK PASS' $(LOCKUP_CHECK)/check.log && exit $$status; exit 1

# A latch output moved onto a flop's D, and a latch input onto a gate, must
# each fail the check.
lockup-check-test:
	@test -f $(TOP_BUILD)/final.v || { echo "LOCKUP TEST FAIL: $(TOP_BUILD)/final.v is missing"; exit 1; }
	@python3 scripts/test_check_lockup.py --netlist $(TOP_BUILD)/final.v $(LOCKUP_LEFS) --work $(LOCKUP_CHECK)/test

.PHONY: lockup-check lockup-check-test

# Worst setup path of each class of start and end (flop, tile, SRAM, port),
# one corner a session, on the routed top with the flow's extraction.
# SETUP_SDC may name another copy of the functional constraints.
SETUP_REPORTS    := $(CHECK_BUILD)/setup
SETUP_SDC        ?= $(TOP_FUNC_SDC)

register-setup:
	@test -f $(TOP_BUILD)/final.odb || { echo "register-setup: $(TOP_BUILD)/final.odb is missing"; exit 1; }
	@mkdir -p $(SETUP_REPORTS)
	@for corner in ss ff; do \
	    FLOW_BUILD=$(TOP_BUILD) SETUP_CORNER=$$corner SETUP_SDC=$(SETUP_SDC) SETUP_OUT=$(SETUP_REPORTS) \
	        $(call pnr_run,$(CHECK_THREADS)) scripts/register_setup.tcl > $(SETUP_REPORTS)/setup_$$corner.log 2>&1; \
	    grep -q '^SETUP DONE' $(SETUP_REPORTS)/setup_$$corner.log || { tail -n 20 $(SETUP_REPORTS)/setup_$$corner.log; exit 1; }; \
	    echo "$$corner"; cat $(SETUP_REPORTS)/setup_$$corner.figures; \
	done

.PHONY: register-setup

# =============================================================================
# Spare cells
# =============================================================================

SPARE_CHECK      := $(CHECK_BUILD)/spares
SPARE_TEST       := $(CHECK_BUILD)/spares_test
SPARE_PLAN       := flow/lib/spares.tsv
SPARE_LEFS       := $(foreach lef,$(KIT_CELL_LEFS) $(TKMU_MACRO_LEFS),--lef $(lef))
TILE_SPARE_REACH := 15
TOP_SPARE_REACH  := 20
SPARE_DAMAGES    := input_off_tie output_load resized cell_removed ninth_load group_far clock_port \
                    enable_inverted

# One check of a level. Arguments: level, DEF, sites, reach, log, and
# extra options. A run without its PASS line fails.
spare_run = python3 scripts/check_spares.py --level $(1) --def $(2) --sites $(3) --reach $(4) \
    --plan $(SPARE_PLAN) $(SPARE_LEFS) $(6) > $(5) 2>&1

# A level's missed reach stays open while signoff/pending lists it under
# spare_reach_LEVEL.
spare_level = $(call spare_run,$(1),$(2)/final.def,$(2)/spare_sites.txt,$(3),$(SPARE_CHECK)/$(1).log,\
    --pending signoff/pending --key spare_reach_$(1)); \
    cat $(SPARE_CHECK)/$(1).log; grep -q -e '^SPARE CHECK PASS' -e '^SPARE CHECK OPEN' $(SPARE_CHECK)/$(1).log

tile-spare-check:
	@mkdir -p $(SPARE_CHECK)
	@$(call spare_level,tkmu_tile,$(TILE_BUILD),$(TILE_SPARE_REACH))

top-spare-check:
	@mkdir -p $(SPARE_CHECK)
	@$(call spare_level,tkmu,$(TOP_BUILD),$(TOP_SPARE_REACH))

spare-check:
	@mkdir -p $(SPARE_CHECK)
	@status=0; \
	$(call spare_level,tkmu_tile,$(TILE_BUILD),$(TILE_SPARE_REACH)) || status=1; \
	$(call spare_level,tkmu,$(TOP_BUILD),$(TOP_SPARE_REACH)) || status=1; \
	exit $$status

# Each damaged copy of the tile's final DEF must fail, and list the failure
# that its damage causes, which the intact tile must not list. The intact
# tile must pass first. All failures are listed, so that one already
# present in the intact tile cannot hide the new one.
spare-check-test:
	@mkdir -p $(SPARE_TEST)
	@status=0; \
	python3 scripts/test_check_spares.py || status=1; \
	$(call spare_run,tkmu_tile,$(TILE_BUILD)/final.def,$(TILE_BUILD)/spare_sites.txt,$(TILE_SPARE_REACH),$(SPARE_TEST)/intact.log,--show 0); \
	if grep -q '^SPARE CHECK PASS' $(SPARE_TEST)/intact.log; then echo "pass  intact tile passes"; \
	else echo "TEST FAIL: the intact tile does not pass ($$(tail -n 1 $(SPARE_TEST)/intact.log))"; status=1; fi; \
	for damage in $(SPARE_DAMAGES); do \
	    copy=$(SPARE_TEST)/$$damage.def; rm -f $$copy; \
	    python3 scripts/spare_damage.py --damage $$damage --source $(TILE_BUILD)/final.def --copy $$copy \
	        --plan $(SPARE_PLAN) --reach $(TILE_SPARE_REACH) $(SPARE_LEFS) > $(SPARE_TEST)/$$damage.damage.log 2>&1; \
	    reason=$$(sed -n "s/^spare_damage: $$damage //p" $(SPARE_TEST)/$$damage.damage.log); \
	    if [ -z "$$reason" ] || [ ! -f $$copy ]; then echo "TEST FAIL: no damaged copy for $$damage"; status=1; continue; fi; \
	    $(call spare_run,tkmu_tile,$$copy,$(TILE_BUILD)/spare_sites.txt,$(TILE_SPARE_REACH),$(SPARE_TEST)/$$damage.log,--show 0); \
	    result=$$?; \
	    if [ $$result -ne 0 ] && grep -q '^SPARE CHECK FAIL' $(SPARE_TEST)/$$damage.log \
	        && grep '^FAIL  ' $(SPARE_TEST)/$$damage.log | grep -qF -- "$$reason" \
	        && ! grep '^FAIL  ' $(SPARE_TEST)/intact.log | grep -qF -- "$$reason"; then \
	        echo "pass  $$damage fails: $$(grep '^FAIL  ' $(SPARE_TEST)/$$damage.log | grep -m 1 -F -- "$$reason")"; \
	    else echo "TEST FAIL: $$damage was not caught (exit $$result, expected '$$reason')"; status=1; fi; \
	done; \
	printf 'spare_reach_tkmu_tile  test row\n' > $(SPARE_TEST)/pending; \
	$(call spare_run,tkmu_tile,$(SPARE_TEST)/group_far.def,$(TILE_BUILD)/spare_sites.txt,$(TILE_SPARE_REACH),$(SPARE_TEST)/open.log,\
	    --pending $(SPARE_TEST)/pending --key spare_reach_tkmu_tile); \
	if [ $$? -eq 0 ] && grep -q '^SPARE CHECK OPEN' $(SPARE_TEST)/open.log; then echo "pass  a listed reach miss is open"; \
	else echo "TEST FAIL: a listed reach miss is not open"; status=1; fi; \
	$(call spare_run,tkmu_tile,$(TILE_BUILD)/final.def,$(TILE_BUILD)/spare_sites.txt,$(TILE_SPARE_REACH),$(SPARE_TEST)/stale.log,\
	    --pending $(SPARE_TEST)/pending --key spare_reach_tkmu_tile); \
	if [ $$? -ne 0 ] && grep -q '^SPARE CHECK FAIL: .* but every register is within reach' $(SPARE_TEST)/stale.log; then \
	    echo "pass  a listed reach that is met fails"; \
	else echo "TEST FAIL: a listed reach that is met does not fail"; status=1; fi; \
	if [ $$status -eq 0 ]; then echo "SPARE CHECK TEST PASS"; fi; \
	exit $$status

# Spare lists for the hand-off views
$(TILE_HANDOFF)/tkmu_tile.spares.csv: $(TILE_BUILD)/final.def scripts/spare_list.py
	@mkdir -p $(@D)
	python3 scripts/spare_list.py --def $< --out $@

$(TOP_HANDOFF)/tkmu.spares.csv: $(TOP_BUILD)/final.def scripts/spare_list.py
	@mkdir -p $(@D)
	python3 scripts/spare_list.py --def $< --out $@

# Area, leakage and clock power of the spares at TT, for the run records
spare_power = SPARE_LEVEL=$(1) SPARE_SDC=$(2) FLOW_BUILD=$(abspath $(3)) \
    $(call pnr_run,$(CHECK_THREADS)) scripts/spare_power.tcl > $(SPARE_CHECK)/$(1).power.log 2>&1 \
    && grep '^spare_power:' $(SPARE_CHECK)/$(1).power.log

spare-power:
	@mkdir -p $(SPARE_CHECK)
	@$(call spare_power,tkmu_tile,$(TILE_FUNC_SDC),$(TILE_BUILD))
	@$(call spare_power,tkmu,$(TOP_FUNC_SDC),$(TOP_BUILD))

.PHONY: tile-spare-check top-spare-check spare-check spare-check-test spare-power

# =============================================================================
# Bad-input tests for CI
# =============================================================================

checks: $(PLACED_FILES)
	@python3 scripts/test_checks.py --work $(CHECK_BUILD)/tests \
	    --session "$(call pnr_run,$(CHECK_THREADS)) scripts/flat_timing.tcl" \
	    --top $(PLACED_VIEWS)/tkmu.v $(PLACED_VIEWS)/tkmu.spef \
	    --tile $(PLACED_VIEWS)/tkmu_tile.v $(PLACED_VIEWS)/tkmu_tile.spef \
	    --sdc $(TOP_FUNC_SDC) --libs "$(CHECK_LIBS_ss)"

# The scaled extraction rules against the kit's, and damaged rules and
# factor tables, each of which must be refused
rcx-rules-test:
	@python3 scripts/test_scale_rcx_rules.py --rules $(KIT_RCX_RULES) --factors $(FLOW_RC_FACTORS)

.PHONY: flat-timing flat-timing-placed check-vt checks rcx-rules-test

# =============================================================================
# Scan enable in shift
# =============================================================================

# Worst setup and hold from scan_en to the scan flops and clock gates of the
# top and of the tiles, read flat at SS and FF with the shift constraints.
# A report for the integration notes, which fails only when it cannot run.
scan_enable_session = SCAN_CORNER=$(1) \
    SCAN_TOP_NETLIST=$(word 1,$(FINAL_VIEWS)) SCAN_TOP_SPEF=$(word 2,$(FINAL_VIEWS)) \
    SCAN_TILE_NETLIST=$(word 3,$(FINAL_VIEWS)) SCAN_TILE_SPEF=$(word 4,$(FINAL_VIEWS)) \
    SCAN_SDC=$(TOP_SHIFT_SDC) SCAN_LIBS="$(CHECK_LIBS_$(1))" \
    SCAN_FIGURES=$(CHECK_BUILD)/scan_enable/scan_enable_$(1).figures \
    $(call pnr_run,$(CHECK_THREADS)) scripts/scan_enable_timing.tcl > $(CHECK_BUILD)/scan_enable/scan_enable_$(1).log 2>&1

scan-enable-timing:
	@mkdir -p $(CHECK_BUILD)/scan_enable
	@status=0; \
	$(call scan_enable_session,ss); grep -q '^SCAN ENABLE TIMING DONE' $(CHECK_BUILD)/scan_enable/scan_enable_ss.log || status=1; \
	$(call scan_enable_session,ff); grep -q '^SCAN ENABLE TIMING DONE' $(CHECK_BUILD)/scan_enable/scan_enable_ff.log || status=1; \
	grep -h -e '^top_' -e '^tile_' -e 'FAIL' $(CHECK_BUILD)/scan_enable/scan_enable_ss.log $(CHECK_BUILD)/scan_enable/scan_enable_ff.log; \
	exit $$status

.PHONY: scan-enable-timing
