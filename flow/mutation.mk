# Planted faults: each row of the table on its own mutated copy of the design

MUTATION_TABLE ?= tests/mutation/faults.tsv
MUTATION_OUT ?= $(BUILD)/mutation
MUTATION_JOBS ?= 3
MUTATION_TIMEOUT ?= 900
MUTATION_CASE_TIMEOUT ?= 120

# sim rows run every case; name some here to run fewer
MUTATION_CASES ?=

.PHONY: mutation

mutation: model-lib
	python3 flow/mutate.py run --table $(MUTATION_TABLE) --out $(MUTATION_OUT) \
	  --model-build $(MODEL_BUILD) --sim-cache $(abspath $(SIM_CACHE)) --jobs $(MUTATION_JOBS) \
	  --timeout $(MUTATION_TIMEOUT) --case-timeout $(MUTATION_CASE_TIMEOUT) \
	  $(if $(strip $(MUTATION_CASES)),--cases $(MUTATION_CASES))
