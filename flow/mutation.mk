# Planted faults: each row of the table on its own mutated copy of the design

MUTATION_TABLE ?= tests/mutation/faults.tsv
MUTATION_OUT ?= $(BUILD)/mutation
MUTATION_JOBS ?= 3
MUTATION_CPU_LIMIT ?= 7200
MUTATION_STALL ?= 600
MUTATION_CASE_CPU ?= 300
MUTATION_CASE_TIMEOUT ?= 1200

# sim rows run every case; name some here to run fewer
MUTATION_CASES ?=

.PHONY: mutation

mutation: model-lib
	python3 flow/mutate.py run --table $(MUTATION_TABLE) --out $(MUTATION_OUT) \
	  --model-build $(MODEL_BUILD) --sim-cache $(abspath $(SIM_CACHE)) --jobs $(MUTATION_JOBS) \
	  --cpu-limit $(MUTATION_CPU_LIMIT) --stall $(MUTATION_STALL) \
	  --case-cpu $(MUTATION_CASE_CPU) --case-timeout $(MUTATION_CASE_TIMEOUT) \
	  --main-build $(BUILD) --reuse sim=$(TB_SIM) --reuse sim-host=$(TB_HOST_SIM) \
	  $(if $(strip $(MUTATION_CASES)),--cases $(MUTATION_CASES))
