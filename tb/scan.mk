# -----------------------------------------------------------------------------
# scan.mk : scan shift simulation of the final netlists
# -----------------------------------------------------------------------------

FLOW_HOME      ?= /opt/orfs/flow
SCAN_BUILD     := $(BUILD)/scan_sim
SCAN_THREADS   ?= 2
SCAN_SIM        = $(call sim_gate_run,$(SCAN_THREADS)) --timescale 1ns/1ps

# The databases are named by absolute path, so that make never reaches
# the flow's own rules for them and a scan run never starts a layout
# stage. Build them with tile-final and top-final first.
SCAN_TILE_DB   ?= $(abspath $(BUILD)/tkmu_tile/final.odb)
SCAN_TOP_DB    ?= $(abspath $(BUILD)/tkmu/final.odb)
SCAN_TILE      := $(SCAN_BUILD)/tkmu_tile
SCAN_TOP       := $(SCAN_BUILD)/tkmu

# =============================================================================
# Cell models
# =============================================================================

SCAN_KIT       := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_KIT_FILES := $(sort $(wildcard $(SCAN_KIT)/asap7sc7p5t_*_RVT_TT_*.v)) $(SCAN_KIT)/empty.v
SCAN_FLAVOURS  := LVT SLVT

# The kit models its RVT cells alone. The other flavours have the same
# function, so a run-time copy under their cell names stands in. The SRAM
# model of the kit has other pins than its LEF, so the project's own is read.
$(SCAN_BUILD)/models.f: $(SCAN_KIT_FILES) tb/models/fakeregfile_128x64.sv tb/scan.mk
	@test -n "$(wildcard $(SCAN_KIT)/asap7sc7p5t_*_RVT_TT_*.v)" || { echo "scan: no cell models in $(SCAN_KIT)"; exit 1; }
	@mkdir -p $(addprefix $(SCAN_BUILD)/models/,$(SCAN_FLAVOURS))
	@$(foreach vt,$(SCAN_FLAVOURS),$(foreach file,$(SCAN_KIT_FILES), \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$(call asap7_tag,$(vt))/g' $(file) > $(SCAN_BUILD)/models/$(vt)/$(subst RVT,$(vt),$(notdir $(file))) &&)) true
	@printf '%s\n' $(SCAN_KIT_FILES) \
	    $(foreach vt,$(SCAN_FLAVOURS),$(addprefix $(SCAN_BUILD)/models/$(vt)/,$(subst RVT,$(vt),$(notdir $(SCAN_KIT_FILES))))) \
	    tb/models/fakeregfile_128x64.sv > $@

# =============================================================================
# Netlists, chain tables and testbenches
# =============================================================================

# $(call scan_netlist,DATABASE,NETLIST)
define scan_netlist
	@test -f $(1) || { echo "scan: $(1) is missing"; exit 1; }
	@mkdir -p $(dir $(2))
	@NETLIST_DB=$(1) NETLIST_OUT=$(2) $(call pnr_run,1) scripts/write_netlist.tcl > $(dir $(2))netlist.log 2>&1 \
	    || { tail -n 20 $(dir $(2))netlist.log; exit 1; }
endef

$(SCAN_TILE)/netlist.v: $(SCAN_TILE_DB) scripts/write_netlist.tcl
	$(call scan_netlist,$<,$@)

$(SCAN_TOP)/netlist.v: $(SCAN_TOP_DB) scripts/write_netlist.tcl
	$(call scan_netlist,$<,$@)

# The chains are traced in the DEF that the stage wrote beside its database.
$(SCAN_TILE)/chains.txt: $(SCAN_TILE_DB:.odb=.def) scripts/scan_bench.py scripts/check_floorplan.py
	@mkdir -p $(@D)
	@python3 scripts/scan_bench.py chains --def $< --out $@ --members $(@D)/members.txt

$(SCAN_TOP)/chains.txt: $(SCAN_TOP_DB:.odb=.def) $(SCAN_TILE)/chains.txt scripts/scan_bench.py scripts/check_floorplan.py
	@mkdir -p $(@D)
	@python3 scripts/scan_bench.py chains --def $< --macro tkmu_tile=$(SCAN_TILE)/chains.txt \
	    --out $@ --members $(@D)/members.txt

$(SCAN_BUILD)/%/scan_tb.sv: $(SCAN_BUILD)/%/netlist.v $(SCAN_BUILD)/%/chains.txt scripts/scan_bench.py
	@python3 scripts/scan_bench.py bench --netlist $< --table $(@D)/chains.txt --out $@

# Every copy of the tile in the top runs the tile's final netlist.
$(SCAN_TILE)/files.f: $(SCAN_BUILD)/models.f $(SCAN_TILE)/netlist.v $(SCAN_TILE)/scan_tb.sv
	@cat $< > $@
	@printf '%s\n' $(filter-out $<,$^) >> $@

$(SCAN_TOP)/files.f: $(SCAN_BUILD)/models.f $(SCAN_TOP)/netlist.v $(SCAN_TILE)/netlist.v $(SCAN_TOP)/scan_tb.sv
	@cat $< > $@
	@printf '%s\n' $(filter-out $<,$^) >> $@

# =============================================================================
# Runs
# =============================================================================

# A level passes when the run exits cleanly with its SCAN PASS line and
# no chain has failed.
define scan_run
	@start=$$(date +%s%N); \
	$(SCAN_SIM) -f $(SCAN_BUILD)/$(1)/files.f --top $(1)_scan_tb > $(SCAN_BUILD)/$(1)/scan.log 2>&1; \
	status=$$?; \
	elapsed=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	grep '^chain ' $(SCAN_BUILD)/$(1)/scan.log; \
	verdict=$$(grep '^SCAN ' $(SCAN_BUILD)/$(1)/scan.log | tail -n 1); \
	if [ $$status -eq 0 ] && [[ "$$verdict" == "SCAN PASS"* ]] && ! grep -q -e 'FAIL' $(SCAN_BUILD)/$(1)/scan.log; then \
	  printf '%s: %s, %d.%03d s\n' $(1) "$$verdict" $$((elapsed / 1000)) $$((elapsed % 1000)); \
	else \
	  printf '%s: %s (see %s)\n' $(1) "$${verdict:-SCAN FAIL: no verdict}" $(SCAN_BUILD)/$(1)/scan.log; \
	  exit 1; \
	fi
endef

scan-sim-tile: $(SCAN_TILE)/files.f
	$(call scan_run,tkmu_tile)

scan-sim-top: $(SCAN_TOP)/files.f
	$(call scan_run,tkmu)

scan-sim: scan-sim-tile scan-sim-top

# A cut and a swapped chain link in a copy of a level's netlist must
# each fail the run on exactly the chains that they touch. The tile's
# netlist stays intact in the top's cases.
scan_test = python3 scripts/test_scan_sim.py --work $(SCAN_BUILD)/test/$(1) --models $(SCAN_BUILD)/models.f \
    --netlist $(SCAN_BUILD)/$(1)/netlist.v --table $(SCAN_BUILD)/$(1)/chains.txt \
    --members $(SCAN_BUILD)/$(1)/members.txt $(2) --simulator "$(SCAN_SIM)"

scan-sim-test: $(SCAN_BUILD)/models.f $(SCAN_TILE)/netlist.v $(SCAN_TILE)/chains.txt
	@$(call scan_test,tkmu_tile)

scan-sim-test-top: $(SCAN_BUILD)/models.f $(SCAN_TOP)/netlist.v $(SCAN_TOP)/chains.txt $(SCAN_TILE)/netlist.v
	@$(call scan_test,tkmu,--link $(SCAN_TILE)/netlist.v)

.PHONY: scan-sim scan-sim-tile scan-sim-top scan-sim-test scan-sim-test-top
