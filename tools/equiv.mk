# -----------------------------------------------------------------------------
# equiv.mk : eqcheck of the last layout netlist against the RTL
# -----------------------------------------------------------------------------

# eqcheck refuses a path through a symbolic link, so it runs in the real
# folder behind build/, with its inputs one folder below.
EQUIV_ROOT      = $(realpath $(BUILD))/equiv
EQUIV_WALL     ?= 1200
EQUIV_UNIT_WALL ?= 300
EQUIV_THREADS  ?= 4

equiv_quote   = $(subst $(eval) ,$(comma) ,$(foreach file,$(1),'$(file)'))
comma        := ,

# Findings of gatesyn ref that leave a value of the RTL open
EQUIV_OPEN      = ^(x|z|undriven|full_case|parallel_case)[[:space:]]

equiv_modules   = $(shell sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' $(1))

# =============================================================================
# Job file
# =============================================================================

# $(call equiv_job,TOP,GOLDEN_X,CONSTANTS,RESET_CYCLES,WALL[,UNSET]) writes
# job.yaml in the current folder; CONSTANTS may be empty. Under golden_x:
# free the netlist has to agree whatever an x of the reference holds.
# UNSET sets unset_registers (fixed unless given).
define equiv_job
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(1)'"; \
  echo "verilog_design2_top: '$(1)'"; \
  echo "liberty_files: [$(call equiv_quote,$(KIT_LIBS_SS))]"; \
  echo "mode: replace"; \
  echo "golden_x: $(2)"; \
  echo "coarse_cells: true"; \
  echo "clock: ['clk']"; \
  echo "hints: ['in/stages']"; \
  [ -z "$(3)" ] || echo "constants: {$(3)}"; \
  echo "reset: {rst_n: 0}"; \
  echo "reset_cycles: $(4)"; \
  echo "threads: $(EQUIV_THREADS)"; \
  echo "budget_wall_s: $(5)"; \
  [ -z "$(6)" ] || echo "unset_registers: $(6)"; \
  echo "report_json: 'report.json'"; } > job.yaml
endef

# The stages hold the black boxes as bare instances, and eqcheck leaves out
# the whole ladder of stages when one of them names a module that it cannot
# find. Each stage therefore gets the box declarations of the reference.
# $(call equiv_stage_boxes,FOLDER)
define equiv_stage_boxes
for stage in $(1)/in/stages/*.v; do \
    grep -q '(\* blackbox \*)' $$stage || cat $(1)/in/ref.v.boxes >> $$stage; \
done
endef

# =============================================================================
# Units that leave values open
# =============================================================================

# Every module of a level is read alone, as the level instantiates it and
# with its own instances as boxes. A module whose reference leaves values
# open is synthesized alone and proved against its reference under
# golden_x: free, from one cycle of its reset on. That shows that no such
# value reaches its outputs, whatever its inputs do, so the level's own
# job can take those values as don't care. A register without reset may
# hold any power-up value in both designs, and such a value is no open
# value of the RTL, so the unit jobs let it be chosen after the reset
# (the muon FIFO's head word is read while the FIFO is empty).
# $(call equiv_units,BLOCK,TOP,SOURCES,BLACKBOXES)
define equiv_units
	@rm -rf $(EQUIV_ROOT)/$(1)/units && mkdir -p $(EQUIV_ROOT)/$(1)/units
	@cd $(EQUIV_ROOT)/$(1)/units && echo "$(2) $(2)" > queue.txt && index=1 && \
	while line=$$(sed -n "$${index}p" queue.txt) && [ -n "$$line" ]; do \
	    set -- $$line; name=$$1; module=$$2; shift 2; \
	    parameters=$$(for setting in "$$@"; do echo -G $$setting; done); \
	    boxes=$$(for other in $(call equiv_modules,$(3)); do [ $$other = $$module ] || echo --blackbox $$other; done); \
	    $(SYNTH) ref --top $$module $$parameters $(addprefix --lib ,$(KIT_LIBS_SS)) --boxes-by-parameters $$boxes \
	        --findings $$name.findings -o $$name.v $(abspath $(3)) > $$name.log 2>&1 \
	        || { echo "$(1): unit $$name not read"; tail -n 20 $$name.log; exit 1; }; \
	    python3 $(ROOT)/scripts/box_variants.py $$name.v.boxes $(addprefix --skip ,$(4)) | while read -r box rest; do \
	        grep -q "^$$box " queue.txt || echo "$$box $$rest" >> queue.txt; \
	    done; \
	    if grep -Eq '$(EQUIV_OPEN)' $$name.findings; then \
	        mkdir -p $$name/in; \
	        $(SYNTH) ref --top $$module $$parameters $(addprefix --lib ,$(KIT_LIBS_SS)) $(addprefix --blackbox ,$(4)) \
	            -o $$name/in/ref.v $(abspath $(3)) > $$name/ref.log 2>&1 \
	            || { tail -n 20 $$name/ref.log; exit 1; }; \
	        $(SYNTH) --top $$module $$parameters $(addprefix --lib ,$(KIT_LIBS_SS)) $(addprefix --blackbox ,$(4)) \
	            $(foreach pattern,$(KIT_SYNTH_DONT_USE),--dont-use '$(pattern)') --registers keep --same-polarity \
	            --stages $$name/in/stages -o $$name/in/net.v $(abspath $(3)) \
	            > $$name/synth.log 2>&1 || { tail -n 20 $$name/synth.log; exit 1; }; \
	        $(call equiv_stage_boxes,$$name); \
	        constants=; grep -q '^ *input scan_en;' $$name/in/ref.v && constants="scan_en: 0"; \
	        ( cd $$name && $(call equiv_job,$$module,free,$$constants,1,$(EQUIV_UNIT_WALL),chosen_after_reset) \
	          && $(EQUIV) --config job.yaml > eq.log 2>&1 ); status=$$?; \
	        grep -m 1 'Verdict:' $$name/eq.log | sed "s/.*Verdict: /$(1): unit $$name: /" | cut -c1-160; \
	        [ $$status -eq 0 ] || exit $$status; \
	    fi; \
	    index=$$((index + 1)); \
	done
endef

# =============================================================================
# Level against its RTL
# =============================================================================

# Values that the RTL leaves open are taken as don't care only where the
# units above proved that none of them reaches an output.
# The top's scan lockup latches drive scan inputs alone, which scan_en at
# 0 deselects; prepare_netlist.py checks that and joins each latch's
# output to its input, since the latches have no partner in the RTL.
# $(call equiv_run,BLOCK,TOP,DATABASE,SOURCES,BLACKBOXES,STAGES,PREPARE_OPTIONS)
define equiv_run
	@echo "$(1): equivalence of $(notdir $(3)) with the RTL"
	@rm -rf $(EQUIV_ROOT)/$(1) && mkdir -p $(EQUIV_ROOT)/$(1)/in
	$(call equiv_units,$(1),$(2),$(4),$(5))
	@NETLIST_DB=$(3) NETLIST_OUT=$(EQUIV_ROOT)/$(1)/in/layout.v $(call pnr_run,1) scripts/write_netlist.tcl \
	    > $(EQUIV_ROOT)/$(1)/netlist.log 2>&1 || { tail -n 20 $(EQUIV_ROOT)/$(1)/netlist.log; exit 1; }
	@python3 scripts/prepare_netlist.py $(EQUIV_ROOT)/$(1)/in/layout.v $(EQUIV_ROOT)/$(1)/in/net.v --drop-port scan_out $(7)
	@$(SYNTH) ref --top $(2) $(addprefix --lib ,$(KIT_LIBS_SS)) $(addprefix --blackbox ,$(5)) --remove-port scan_out \
	    --findings $(EQUIV_ROOT)/$(1)/in/findings.txt -o $(EQUIV_ROOT)/$(1)/in/ref.v $(abspath $(4)) \
	    > $(EQUIV_ROOT)/$(1)/ref.log 2>&1 || { tail -n 20 $(EQUIV_ROOT)/$(1)/ref.log; exit 1; }
	@cp -r $(6) $(EQUIV_ROOT)/$(1)/in/stages
	@$(call equiv_stage_boxes,$(EQUIV_ROOT)/$(1))
	@cd $(EQUIV_ROOT)/$(1) && golden_x=free && { grep -Eq '$(EQUIV_OPEN)' in/findings.txt && golden_x=dont_care; }; \
	  $(call equiv_job,$(2),$$golden_x,scan_en: 0,16,$(EQUIV_WALL)); \
	  $(EQUIV) --config job.yaml > eq.log 2>&1; status=$$?; \
	  grep -m 1 'Verdict:' eq.log | sed 's/.*Verdict: /$(1): /' | cut -c1-160; \
	  exit $$status
endef

TOP_EQUIV_SOURCES = $(TOP_SOURCES) tb/models/fakeregfile_128x64.sv

equiv-tile: $(TILE_BUILD)/final.odb
	$(call equiv_run,tkmu_tile,tkmu_tile,$(TILE_BUILD)/final.odb,$(TILE_SOURCES),,$(TILE_BUILD)/stages)

equiv-top: $(TOP_BUILD)/final.odb
	$(call equiv_run,tkmu,tkmu,$(TOP_BUILD)/final.odb,$(TOP_EQUIV_SOURCES),tkmu_tile fakeregfile_128x64,$(TOP_BUILD)/stages,--bridge-latches '^DLL')

.PHONY: equiv-tile equiv-top
