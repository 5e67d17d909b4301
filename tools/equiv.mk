# -----------------------------------------------------------------------------
# equiv.mk : eqcheck of the last layout netlist against the RTL
# -----------------------------------------------------------------------------

# eqcheck refuses a path through a symbolic link, so it runs in the real
# folder behind build/, with its inputs one folder below.
EQUIV_ROOT    = $(realpath $(BUILD))/equiv
EQUIV_WALL   ?= 1800
EQUIV_THREADS ?= 4

equiv_quote   = $(subst $(eval) ,$(comma) ,$(foreach file,$(1),'$(file)'))
comma        := ,

# $(call equiv_run,BLOCK,TOP,DATABASE,SOURCES,BLACKBOXES,STAGES)
define equiv_run
	@echo "$(1): equivalence of $(notdir $(3)) with the RTL"
	@rm -rf $(EQUIV_ROOT)/$(1) && mkdir -p $(EQUIV_ROOT)/$(1)/in
	@NETLIST_DB=$(3) NETLIST_OUT=$(EQUIV_ROOT)/$(1)/in/layout.v $(call pnr_run,1) scripts/write_netlist.tcl \
	    > $(EQUIV_ROOT)/$(1)/netlist.log 2>&1 || { tail -n 20 $(EQUIV_ROOT)/$(1)/netlist.log; exit 1; }
	@python3 scripts/prepare_netlist.py $(EQUIV_ROOT)/$(1)/in/layout.v $(EQUIV_ROOT)/$(1)/in/net.v --drop-port scan_out
	@$(SYNTH) ref --top $(2) $(addprefix --lib ,$(KIT_LIBS_SS)) $(addprefix --blackbox ,$(5)) --remove-port scan_out \
	    --findings $(EQUIV_ROOT)/$(1)/in/findings.txt -o $(EQUIV_ROOT)/$(1)/in/ref.v $(abspath $(4)) \
	    > $(EQUIV_ROOT)/$(1)/ref.log 2>&1 || { tail -n 20 $(EQUIV_ROOT)/$(1)/ref.log; exit 1; }
	@cp -r $(6) $(EQUIV_ROOT)/$(1)/in/stages
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(2)'"; \
	   echo "verilog_design2_top: '$(2)'"; \
	   echo "liberty_files: [$(call equiv_quote,$(KIT_LIBS_SS))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk']"; \
	   echo "hints: ['in/stages']"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "reset: {rst_n: 0}"; \
	   echo "reset_cycles: 16"; \
	   echo "threads: $(EQUIV_THREADS)"; \
	   echo "budget_wall_s: $(EQUIV_WALL)"; \
	   echo "report_json: 'report.json'"; } > $(EQUIV_ROOT)/$(1)/job.yaml
	@cd $(EQUIV_ROOT)/$(1) && $(EQUIV) --config job.yaml > eq.log 2>&1; status=$$?; \
	  grep -m 1 'Verdict:' eq.log | sed 's/.*Verdict: /$(1): /' | cut -c1-160; \
	  exit $$status
endef

TOP_EQUIV_SOURCES = $(TOP_SOURCES) tb/models/fakeregfile_128x64.sv

equiv-tile: $(TILE_BUILD)/final.odb
	$(call equiv_run,tkmu_tile,tkmu_tile,$(TILE_BUILD)/final.odb,$(TILE_SOURCES),,$(TILE_BUILD)/stages)

equiv-top: $(TOP_BUILD)/final.odb
	$(call equiv_run,tkmu,tkmu,$(TOP_BUILD)/final.odb,$(TOP_EQUIV_SOURCES),tkmu_tile fakeregfile_128x64,$(TOP_BUILD)/stages)

.PHONY: equiv-tile equiv-top
