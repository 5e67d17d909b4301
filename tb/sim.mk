# -----------------------------------------------------------------------------
# sim.mk : testbench runs in the simulator and in Verilator
# -----------------------------------------------------------------------------

SIM_BUILD    := $(BUILD)/sim
SIM_THREADS  ?= 2
SIM_PERIOD   ?= 0.693
SIM_CASES    ?= $(sort $(patsubst tests/cases/%/stim.hex,%,$(wildcard tests/cases/*/stim.hex)))
SIM_SOURCES  := $(shell sed -e 's|//.*||' tb/files.f 2>/dev/null)

# Verilator options as the sign-off command builds the bench
VERILATOR    ?= verilator
VL_BUILD     := $(SIM_BUILD)/verilator
VL_BENCH     := $(VL_BUILD)/tkmu_tb
VL_FLAGS     := --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique \
                -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -j $(SIM_THREADS)

# Verdict of one run
# A run passes when it exits cleanly and its last line, Verilator's own
# report and the figures aside, is BENCH PASS. A failed run is counted and
# the rest still run, so one known failure hides no other result.
define sim_verdict
status=$$?; \
elapsed=$$(( ($$(date +%s%N) - start) / 1000000 )); \
verdict=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^[[:space:]]*$$' $(2) | tail -n 1); \
figures=$$(sed -n 's/^FIGURE //p' $(2) | tr '\n' ' '); \
if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $(2); then \
  printf '%-24s pass  %3d.%03d s  %s\n' $(1) $$((elapsed / 1000)) $$((elapsed % 1000)) "$$figures"; \
else \
  printf '%-24s FAIL  %s (see %s)\n' $(1) "$$(grep -m 1 -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $(2) || echo "$$verdict")" $(2); \
  failed=$$((failed + 1)); \
fi
endef

define sim_total
elapsed=$$(( ($$(date +%s%N) - total) / 1000000 )); \
if [ $$failed -eq 0 ]; then \
  printf '%-24s pass  %3d.%03d s\n' "all runs" $$((elapsed / 1000)) $$((elapsed % 1000)); \
else \
  printf '%-24s FAIL  %d failed, %3d.%03d s\n' "all runs" $$failed $$((elapsed / 1000)) $$((elapsed % 1000)); \
  exit 1; \
fi
endef

# Simulator runs
sim: tb/files.f $(SIM_SOURCES)
	@test -n "$(SIM_CASES)" || { echo "no cases under tests/cases"; exit 1; }
	@mkdir -p $(SIM_BUILD)/logs
	@total=$$(date +%s%N); failed=0; \
	for test in $(SIM_CASES); do \
	  log=$(SIM_BUILD)/logs/$$test.log; \
	  start=$$(date +%s%N); \
	  $(SIM_RUN) -f tb/files.f --top tkmu_tb --timescale 1ns/1ps \
	    +test=$$test +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  $(call sim_verdict,$$test,$$log); \
	done; \
	$(sim_total)

# Verilator runs
$(VL_BENCH): tb/files.f $(SIM_SOURCES)
	@mkdir -p $(VL_BUILD)
	$(VERILATOR) $(VL_FLAGS) --top-module tkmu_tb --Mdir $(VL_BUILD)/obj -o $(abspath $@) \
	  -f tb/files.f > $(VL_BUILD)/build.log 2>&1 || { tail -n 20 $(VL_BUILD)/build.log; exit 1; }

sim-verilator: $(VL_BENCH)
	@test -n "$(SIM_CASES)" || { echo "no cases under tests/cases"; exit 1; }
	@mkdir -p $(VL_BUILD)/logs
	@total=$$(date +%s%N); failed=0; \
	for test in $(SIM_CASES); do \
	  log=$(VL_BUILD)/logs/$$test.log; \
	  start=$$(date +%s%N); \
	  $(VL_BENCH) +test=$$test +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  $(call sim_verdict,$$test,$$log); \
	done; \
	$(sim_total)

.PHONY: sim sim-verilator

# =============================================================================
# Four-state run from an unknown start
# =============================================================================

XCHECK_BUILD   := $(SIM_BUILD)/xcheck
XCHECK_SOURCES := $(filter-out tb/tkmu_tb.sv,$(SIM_SOURCES)) tb/tkmu_xcheck_tb.sv
XCHECK_SIM      = $(SIM_RUN) --top tkmu_xcheck_tb --timescale 1ns/1ps $(XCHECK_SOURCES)

# The 2-cycle reset is shorter than the reset pipeline, so it must leave
# unknown outputs, and the rule fails if that run passes.
xcheck: $(XCHECK_SOURCES)
	@mkdir -p $(XCHECK_BUILD)
	@$(XCHECK_SIM) +reset_cycles=16 > $(XCHECK_BUILD)/reset_16.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(XCHECK_BUILD)/reset_16.log)" = "XCHECK PASS" ]; then \
	  echo "xcheck reset 16 cycles     pass  $$(grep '^reset' $(XCHECK_BUILD)/reset_16.log)"; \
	else \
	  echo "xcheck reset 16 cycles     FAIL  (see $(XCHECK_BUILD)/reset_16.log)"; exit 1; \
	fi
	@$(XCHECK_SIM) +reset_cycles=2 > $(XCHECK_BUILD)/reset_2.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'XCHECK FAIL' $(XCHECK_BUILD)/reset_2.log && grep -q '^cycle .*: out_valid x' $(XCHECK_BUILD)/reset_2.log; then \
	  echo "xcheck reset 2 cycles      caught  $$(grep '^reset' $(XCHECK_BUILD)/reset_2.log)"; \
	else \
	  echo "xcheck reset 2 cycles      NOT CAUGHT  (see $(XCHECK_BUILD)/reset_2.log)"; exit 1; \
	fi

.PHONY: xcheck

# =============================================================================
# Rule-breaking traffic
# =============================================================================

STRESS_BUILD   := $(SIM_BUILD)/stress
STRESS_SOURCES := $(filter-out tb/tkmu_tb.sv,$(SIM_SOURCES)) tb/tkmu_stress_tb.sv
STRESS_RUNS    ?= rising:1 rising:2 mixed:3 spaced:4 chaos:5
STRESS_CYCLES  ?= 200000

# Each run passes when neither the RTL's assertions nor the bench's FIFO
# bound fail, and ends with BENCH PASS.
stress: $(STRESS_SOURCES)
	@mkdir -p $(STRESS_BUILD)
	@total=$$(date +%s%N); failed=0; \
	for run in $(STRESS_RUNS); do \
	  traffic=$${run%%:*}; seed=$${run##*:}; log=$(STRESS_BUILD)/$$traffic-$$seed.log; \
	  start=$$(date +%s%N); \
	  $(SIM_RUN) --top tkmu_stress_tb --timescale 1ns/1ps $(STRESS_SOURCES) \
	    +traffic=$$traffic +seed=$$seed +cycles=$(STRESS_CYCLES) > $$log 2>&1; \
	  $(call sim_verdict,stress-$$traffic-$$seed,$$log); \
	done; \
	$(sim_total)

.PHONY: stress
