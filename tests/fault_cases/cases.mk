# Fault cases

FAULT_CASES_DIR = $(BUILD)/fault_cases/$(REVISION)

.PHONY: fault-cases

# Run every case of the revision's sources, four at once, one line a case
fault-cases: source
	python3 tests/fault_cases/run_cases.py --design $(DESIGN_JSON) --revision $(REVISION) --out $(FAULT_CASES_DIR) \
	  --simulator tools/simulate.sh $(FOUR_STATE_CELLS) --jobs 4 $(foreach name,$(FAULT_CASES),--case $(name))
