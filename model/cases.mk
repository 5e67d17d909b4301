# -----------------------------------------------------------------------------
# cases.mk : reference model test and generated bench cases
# -----------------------------------------------------------------------------

PYTHON       ?= python3
CASES_DIR    := tests/cases
CASES_BUILD  := $(BUILD)/cases

cases:
	$(PYTHON) model/gen_cases.py --out $(CASES_DIR)

cases-check:
	rm -rf $(CASES_BUILD)
	$(PYTHON) model/gen_cases.py --out $(CASES_BUILD)
	diff -r $(CASES_DIR) $(CASES_BUILD)

model-test:
	$(PYTHON) model/test_model.py

.PHONY: cases cases-check model-test
