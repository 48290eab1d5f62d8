# Mutant proofs

MUTANT_BUILD ?= $(BUILD)/mutants
MUTANT_BUDGET ?= 1800
MUTANT_JOBS ?= 3
MUTANT_ONLY ?=

.PHONY: mutant_proofs

# Every mutant of tests/mutants/mutants.toml against the RTL, one process a job
mutant_proofs:
	$(PYTHON) scripts/mutant_proofs.py --build $(MUTANT_BUILD) --budget $(MUTANT_BUDGET) \
	  --jobs $(MUTANT_JOBS) $(if $(MUTANT_ONLY),--only $(MUTANT_ONLY))
