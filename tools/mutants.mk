# -----------------------------------------------------------------------------
# mutants.mk : proofs for the surviving mutants of the top
# -----------------------------------------------------------------------------

# Sign-off numbers of the survivors. Each proof takes its settings (boxed
# tiles, reset rule) from the table in scripts/mutate.py.
MUTANT_PROOFS  ?= 2 22 95 100 102
MUTANT_WALL    ?= 1800
MUTANT_ROOT     = $(realpath $(BUILD))/mutants

# =============================================================================
# Open-tool proofs
# =============================================================================

# Each mutant is proved against the frozen RTL by a miter, signal
# correspondence and property directed reachability (scripts/mutate_prove.py).
# eqcheck ends these jobs without a verdict (mutant-equiv below).
mutant-proofs:
	@mkdir -p $(BUILD)/mutants
	@failed=0; \
	for mutant in $(MUTANT_PROOFS); do \
	    python3 scripts/mutate_prove.py $$mutant --build $(MUTANT_ROOT) --wall $(MUTANT_WALL) || failed=1; \
	done; \
	exit $$failed

# =============================================================================
# eqcheck attempts
# =============================================================================

# The mutated copy is synthesized and checked against the reference of the
# frozen RTL in mode replace, from 16 cycles of rst_n at 0 with scan_en at 0.
# Only exit 0 passes.
MUTANT_EQUIV_WALL ?= 600
mutant-equiv:
	@mkdir -p $(BUILD)/mutants
	@failed=0; \
	for mutant in $(MUTANT_PROOFS); do \
	    folder=$(MUTANT_ROOT)/equiv_$$mutant; rm -rf $$folder; mkdir -p $$folder/in; \
	    hold=$$(python3 scripts/mutate.py --hold-of $$mutant); \
	    python3 scripts/mutate.py --out $$folder/golden --wrap --boot 0 --hold $$hold && \
	    python3 scripts/mutate.py --out $$folder/mutated --mutant $$mutant --wrap --boot 0 --hold $$hold || exit 1; \
	    $(SYNTH) ref --top tkmu_proof $(addprefix --lib ,$(KIT_LIBS_SS)) --blackbox fakeregfile_128x64 \
	        -o $$folder/in/ref.v $$folder/golden/tkmu_pkg.sv $$(ls $$folder/golden/*.sv | grep -v tkmu_pkg) \
	        $(ROOT)/tb/models/fakeregfile_128x64.sv > $$folder/ref.log 2>&1 || { tail -n 20 $$folder/ref.log; exit 1; }; \
	    $(SYNTH) --top tkmu_proof $(addprefix --lib ,$(KIT_LIBS_SS)) --blackbox fakeregfile_128x64 \
	        --threads $(EQUIV_THREADS) $(foreach pattern,$(KIT_SYNTH_DONT_USE),--dont-use '$(pattern)') \
	        --registers keep --same-polarity --stages $$folder/in/stages -o $$folder/in/net.v \
	        $$folder/mutated/tkmu_pkg.sv $$(ls $$folder/mutated/*.sv | grep -v tkmu_pkg) \
	        $(ROOT)/tb/models/fakeregfile_128x64.sv > $$folder/synth.log 2>&1 || { tail -n 20 $$folder/synth.log; exit 1; }; \
	    ( cd $$folder && $(call equiv_job,tkmu_proof,dont_care,scan_en: 0,16,$(MUTANT_EQUIV_WALL)) \
	      && $(EQUIV) --config job.yaml > eq.log 2>&1 ); status=$$?; \
	    echo "mutant $$mutant: exit $$status, $$(grep -m 1 'Verdict:' $$folder/eq.log | sed 's/.*Verdict: //' | cut -c1-120)"; \
	    [ $$status -eq 0 ] || failed=1; \
	done; \
	exit $$failed

# Miter of a mutant with legal tile results and its invariants, as
# scripts/mutate_prove.py builds it, checked against a reference whose bad
# output stays 0 after reset. Needs a run of mutant-proofs first, which
# leaves the two designs and the wrapper in the proof folder.
MUTANT_LEGAL      ?= 22
MUTANT_LEGAL_WALL ?= 600
mutant-equiv-legal:
	@folder=$(MUTANT_ROOT)/equiv_legal_$(MUTANT_LEGAL); proof=$(MUTANT_ROOT)/proof_$(MUTANT_LEGAL); rm -rf $$folder; mkdir -p $$folder/in; \
	test -f $$proof/legal.sv || { echo "mutant $(MUTANT_LEGAL): no miter in $$proof, run make mutant-proofs first"; exit 1; }; \
	yosys -q -l $$folder/candidate.log -p "read_json $$proof/golden.ready.json; rename tkmu_proof gold; \
	    read_json $$proof/mutated.ready.json; rename tkmu_proof gate; \
	    miter -equiv -make_outputs -ignore_gold_x -flatten gold gate miter; read_verilog -sv $$proof/legal.sv; \
	    hierarchy -top tkmu_legal; proc; flatten; opt_clean; setundef -zero; techmap; opt_expr; opt_clean; \
	    rename -enumerate; write_verilog -noattr -noexpr $$folder/in/candidate.v" || exit 1; \
	python3 -c "import re, sys; text = open(sys.argv[1]).read(); \
	    header = re.search(r'module tkmu_legal\((.*?)\);', text, re.S); \
	    ports = [line.strip() for line in text[header.end():].splitlines() if line.strip().startswith(('input', 'output'))]; \
	    open(sys.argv[2], 'w').write('module tkmu_legal(' + header.group(1) + ');\n' + '\n'.join(ports) \
	    + '\nreg held;\nalways @(posedge in_clk) held <= in_rst_n & held & in_sec0_valid;\nassign bad = held;\nendmodule\n')" \
	    $$folder/in/candidate.v $$folder/reference_source.v || exit 1; \
	yosys -q -p "read_verilog $$folder/reference_source.v; proc; techmap; write_verilog -noattr -noexpr $$folder/in/reference.v" || exit 1; \
	printf '%s\n' 'input_paths: [in/reference.v, in/candidate.v]' 'verilog_design1_top: tkmu_legal' \
	    'verilog_design2_top: tkmu_legal' 'mode: reset' 'clock: "in_clk[0]"' 'reset: {"in_rst_n[0]": 0}' \
	    'reset_cycles: 16' 'unset_registers: fixed' 'fine_cells: both' 'report_json: report.json' 'log_file: eq.log' \
	    'budget_wall_s: $(MUTANT_LEGAL_WALL)' 'threads: 2' > $$folder/job.yaml; \
	( cd $$folder && $(EQUIV) --config job.yaml > eq.out 2>&1 ); status=$$?; \
	echo "mutant $(MUTANT_LEGAL), legal tile results: exit $$status, $$(grep -m 1 'Verdict:' $$folder/eq.out | sed 's/.*Verdict: //' | cut -c1-160)"; \
	exit $$status

.PHONY: mutant-proofs mutant-equiv mutant-equiv-legal

# =============================================================================
# Tile rules
# =============================================================================

# Open-tool proofs of the tile rules that the mutant miters take for the
# boxed tiles (scripts/tile_rules.py). mutant-proofs runs them first. T2up
# and T3up start the tile's registers without reset at any value.
# TILE_RULES_OPTIONS passes a damaged tile or another power-up to each rule.
TILE_RULES         ?= T1 shared T2 T3 T2up T3up T4 load
TILE_RULES_WALL    ?= 900
TILE_RULES_OPTIONS ?=

tile-rules:
	@mkdir -p $(BUILD)/mutants/rules
	@failed=0; \
	for rule in $(TILE_RULES); do \
	    python3 scripts/tile_rules.py $$rule --build $(MUTANT_ROOT)/rules --wall $(TILE_RULES_WALL) \
	        $(TILE_RULES_OPTIONS) || failed=1; \
	done; \
	exit $$failed

mutant-proofs: tile-rules

# Input rules I2 to I5 of the tile rules, on the top with the tiles and the
# units outside the replay path as boxes (scripts/input_rules.py), with
# resets of 16 cycles or more. INPUT_RULES_OPTIONS passes a damaged copy,
# other resets or another power-up to each rule.
INPUT_RULES         ?= I2 I3 I4 I5
INPUT_RULES_WALL    ?= 900
INPUT_RULES_OPTIONS ?=

input-rules:
	@mkdir -p $(MUTANT_ROOT)/inputs
	@failed=0; \
	for rule in $(INPUT_RULES); do \
	    python3 scripts/input_rules.py $$rule --build $(MUTANT_ROOT)/inputs --wall $(INPUT_RULES_WALL) \
	        $(INPUT_RULES_OPTIONS) || failed=1; \
	done; \
	exit $$failed

mutant-proofs: input-rules

# T1 and the ld_data rule compare two sides of a pair of tiles, which
# eqcheck takes as two designs with the same ports, in mode reset from 16
# cycles of rst_n at 0. Only exit 0 passes. With threads: 1 eqcheck still
# took about 2.8 cores, so it is pinned to one CPU.
TILE_RULES_EQUIV_WALL ?= 600
TILE_RULES_EQUIV_CPU  ?= 0
tile-rules-equiv:
	@failed=0; \
	for rule in T1 load; do \
	    folder=$(MUTANT_ROOT)/rules/$${rule}_sides; rm -rf $$folder; \
	    python3 scripts/tile_rules.py $$rule --sides --build $(MUTANT_ROOT)/rules || exit 1; \
	    printf '%s\n' 'input_paths: [in/design1.v, in/design2.v]' 'verilog_design1_top: tile_rule_side' \
	        'verilog_design2_top: tile_rule_side' 'mode: reset' 'clock: clk' 'reset: {rst_n: 0}' \
	        'reset_cycles: 16' 'unset_registers: fixed' 'fine_cells: both' 'report_json: report.json' \
	        'log_file: eq.log' 'budget_wall_s: $(TILE_RULES_EQUIV_WALL)' 'threads: 1' > $$folder/job.yaml; \
	    ( cd $$folder && taskset -c $(TILE_RULES_EQUIV_CPU) $(EQUIV) --config job.yaml > eq.out 2>&1 ); status=$$?; \
	    echo "tile rule $$rule, two sides: exit $$status, $$(grep -m 1 'Verdict:' $$folder/eq.out | sed 's/.*Verdict: //' | cut -c1-160)"; \
	    [ $$status -eq 0 ] || failed=1; \
	done; \
	exit $$failed

.PHONY: tile-rules tile-rules-equiv input-rules

# =============================================================================
# Load stage of mutant 95
# =============================================================================

# The mutated load stage of pair 1 against the frozen one, with ld_data
# compared only in cycles with an ld_we bit or ld_cfg at 1
# (scripts/load_stage.py). LOAD_STAGE_DAMAGE names a damaged stage, which
# must fail.
LOAD_STAGE_DAMAGE ?=
LOAD_STAGE_WALL   ?= 300

load-stage:
	@mkdir -p $(MUTANT_ROOT)/load_stage
	@python3 scripts/load_stage.py --build $(MUTANT_ROOT)/load_stage --wall $(LOAD_STAGE_WALL) \
	    $(if $(LOAD_STAGE_DAMAGE),--damage $(LOAD_STAGE_DAMAGE))

# The same claim as two designs with the same ports, whose ld_data reads 0
# outside loads. eqcheck takes the mutated side as the candidate in mode
# replace, from one cycle of rst_n at 0. Only exit 0 passes.
load-stage-equiv:
	@folder=$(MUTANT_ROOT)/load_stage/sides$(if $(LOAD_STAGE_DAMAGE),_$(LOAD_STAGE_DAMAGE)); rm -rf $$folder; \
	python3 scripts/load_stage.py --sides --build $(MUTANT_ROOT)/load_stage \
	    $(if $(LOAD_STAGE_DAMAGE),--damage $(LOAD_STAGE_DAMAGE)) || exit 1; \
	printf '%s\n' 'input_paths: [in/design1.v, in/design2.v]' 'verilog_design1_top: load_stage_side' \
	    'verilog_design2_top: load_stage_side' 'mode: replace' 'clock: clk' 'reset: {rst_n: 0}' \
	    'reset_cycles: 1' 'unset_registers: fixed' 'fine_cells: both' 'report_json: report.json' \
	    'log_file: eq.log' 'budget_wall_s: $(LOAD_STAGE_WALL)' 'threads: 1' > $$folder/job.yaml; \
	( cd $$folder && taskset -c $(TILE_RULES_EQUIV_CPU) $(EQUIV) --config job.yaml > eq.out 2>&1 ); status=$$?; \
	echo "load stage$(if $(LOAD_STAGE_DAMAGE), ($(LOAD_STAGE_DAMAGE))), two sides: exit $$status, $$(grep -m 1 'Verdict:' $$folder/eq.out | sed 's/.*Verdict: //' | cut -c1-160)"; \
	exit $$status

.PHONY: load-stage load-stage-equiv

# =============================================================================
# Mutant 102 on the tile
# =============================================================================

# The frozen and the mutated tile behind the same reset masks
# (scripts/tile_mutant.py --sides) as two designs with the same ports, in
# mode reset from 16 cycles of rst_n at 0. Only exit 0 passes. eqcheck is
# pinned to one CPU as in tile-rules-equiv. unset_registers other than
# fixed weakens the claim.
TILE_MUTANT_EQUIV_WALL  ?= 600
TILE_MUTANT_EQUIV_CPU   ?= 0
TILE_MUTANT_EQUIV_UNSET ?= fixed
tile-mutant-equiv:
	@folder=$(MUTANT_ROOT)/tiles/tile_102_sides; rm -rf $$folder; \
	python3 scripts/tile_mutant.py 102 --sides --build $(MUTANT_ROOT)/tiles || exit 1; \
	printf '%s\n' 'input_paths: [in/design1.v, in/design2.v]' 'verilog_design1_top: tile_mutant_side' \
	    'verilog_design2_top: tile_mutant_side' 'mode: reset' 'clock: clk' 'reset: {rst_n: 0}' \
	    'reset_cycles: 16' 'unset_registers: $(TILE_MUTANT_EQUIV_UNSET)' 'fine_cells: both' 'report_json: report.json' \
	    'log_file: eq.log' 'budget_wall_s: $(TILE_MUTANT_EQUIV_WALL)' 'threads: 1' > $$folder/job.yaml; \
	( cd $$folder && taskset -c $(TILE_MUTANT_EQUIV_CPU) $(EQUIV) --config job.yaml > eq.out 2>&1 ); status=$$?; \
	echo "mutant 102 on the tile, two sides: exit $$status, $$(grep -m 1 'Verdict:' $$folder/eq.out | sed 's/.*Verdict: //' | cut -c1-160)"; \
	exit $$status

.PHONY: tile-mutant-equiv

# =============================================================================
# Boot of the tile rules
# =============================================================================

# The tile rules hold each tile in reset for its first 16 cycles. The top
# gives every tile that boot from the wrapper of the mutant proofs (16
# cycles at the pin), with resets of any length after it, as the proofs of
# mutants 2 and 22 take them (scripts/input_rules.py).
tile-boot:
	@mkdir -p $(MUTANT_ROOT)/inputs
	@python3 scripts/input_rules.py boot --min-reset 1 --build $(MUTANT_ROOT)/inputs --wall $(INPUT_RULES_WALL)

mutant-proofs: tile-boot

.PHONY: tile-boot

# =============================================================================
# Result bus request after power-up
# =============================================================================

# The result bus requests a word only after a res_done since the last tile
# reset, with every top register without reset free at power-up
# (scripts/request_rule.py). REQUEST_RULE_DAMAGE names a damaged copy,
# which must fail.
REQUEST_RULE_DAMAGE ?=
REQUEST_RULE_WALL   ?= 600

request-rule:
	@mkdir -p $(MUTANT_ROOT)/request
	@python3 scripts/request_rule.py --build $(MUTANT_ROOT)/request --wall $(REQUEST_RULE_WALL) \
	    $(if $(REQUEST_RULE_DAMAGE),--damage $(REQUEST_RULE_DAMAGE))

mutant-proofs: request-rule

.PHONY: request-rule
