# Top-level testbench: lint, case runs under Verilator, four-state run under Icarus

TB_BUILD := $(BUILD)/tb
TB_SIM_DIR := $(TB_BUILD)/sim
TB_SIM := $(TB_SIM_DIR)/Vtb_top
TB_MODELS := tb/models/ecp5_sim_hooks.sv $(filter-out tb/models/ecp5_sim_hooks.sv,$(sort $(wildcard tb/models/*.sv)))
TB_SOURCES := tb/tb_pkg.sv tb/phy_model.sv tb/eeprom_model.sv tb/eth_host.sv tb/reference_source.sv \
  tb/sram_model.sv tb/link_rx.sv tb/flash_model.sv tb/tb_top.sv
TB_CASES := $(sort $(wildcard tests/cases/*.case))
TB_JOBS ?= 3
TB_CASE_TIMEOUT ?= 900
TB_CASE_CPU ?=
TB_PLUSARGS ?=

# Sim builds leave style to the lint step, and the behavioural models and
# testbench wait for delays computed at run time. A start trigger with
# sixteen tones of 32-sample segments needs more than Verilator's default
# 100 zero-delay passes (DIDNOTCONVERGE in upload_count_in_flight), so the
# limit is raised as in the rate build.
TB_VERILATOR_FLAGS := --binary --timing -j $(TB_JOBS) --timescale 1ns/1ps --converge-limit 1000 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  --top-module tb_top -Itb -CFLAGS -I$(abspath model/include)

.PHONY: sim sim-case sim-build sim-x sim-coverage tb-lint-models sim-unit

sim-build: $(TB_SIM)

# Verilator's own makefile does not list the model library, so the old
# binary is removed to have a changed library linked in.
$(TB_SIM): $(TB_MODELS) $(RTL_SIM_FILES) $(TB_SOURCES) tb/latency.svh tb/dpi/case_dpi.cpp $(MODEL_LIB) $(BUILD_ID_FILE)
	@mkdir -p $(TB_SIM_DIR)
	@rm -f $@ $@.stamp
	$(BUILD_ID_KEEP)
	verilator $(TB_VERILATOR_FLAGS) $(BUILD_ID_GENERIC) -Mdir $(TB_SIM_DIR) \
	  $(TB_MODELS) $(RTL_SIM_FILES) $(TB_SOURCES) tb/dpi/case_dpi.cpp $(abspath $(MODEL_LIB)) \
	  > $(TB_BUILD)/sim-build.log 2>&1 || { tail -40 $(TB_BUILD)/sim-build.log; exit 1; }
	python3 flow/sim_stamp.py write --binary $@ --build $(BUILD) --skip $(BUILD_ID_FILE) $^

sim: $(TB_SIM)
	python3 tb/run_cases.py --sim $(TB_SIM) --logs $(TB_BUILD)/logs --jobs $(TB_JOBS) \
	  --timeout $(TB_CASE_TIMEOUT) $(if $(TB_CASE_CPU),--cpu-limit $(TB_CASE_CPU)) --sram-timing doc/sram_timing.rst $(call build_id_plusarg,$(TB_SIM)) \
	  $(addprefix --plusarg=,$(TB_PLUSARGS)) $(TB_CASES)

sim-case: $(TB_SIM)
	@test -n "$(CASE)" || { echo "sim-case: give CASE=name"; exit 1; }
	python3 tb/run_cases.py --sim $(TB_SIM) --logs $(TB_BUILD)/logs --jobs 1 \
	  --timeout $(TB_CASE_TIMEOUT) --sram-timing doc/sram_timing.rst $(call build_id_plusarg,$(TB_SIM)) \
	  $(addprefix --plusarg=,$(TB_PLUSARGS)) --show tests/cases/$(basename $(CASE)).case

# Line coverage of the RTL over every case, in a separate build
TB_COV_DIR := $(TB_BUILD)/coverage
TB_COVERAGE_MIN ?= 90

$(TB_COV_DIR)/Vtb_top: $(TB_MODELS) $(RTL_SIM_FILES) $(TB_SOURCES) tb/latency.svh tb/dpi/case_dpi.cpp $(MODEL_LIB) \
  $(BUILD_ID_FILE)
	@mkdir -p $(TB_COV_DIR)
	@rm -f $@
	$(BUILD_ID_KEEP)
	verilator $(TB_VERILATOR_FLAGS) $(BUILD_ID_GENERIC) --coverage-line -Mdir $(TB_COV_DIR) \
	  $(TB_MODELS) $(RTL_SIM_FILES) $(TB_SOURCES) tb/dpi/case_dpi.cpp $(abspath $(MODEL_LIB)) \
	  > $(TB_BUILD)/coverage-build.log 2>&1 || { tail -40 $(TB_BUILD)/coverage-build.log; exit 1; }

sim-coverage: $(TB_COV_DIR)/Vtb_top
	rm -rf $(TB_COV_DIR)/data
	-python3 tb/run_cases.py --sim $(TB_COV_DIR)/Vtb_top --logs $(TB_COV_DIR)/logs --jobs $(TB_JOBS) \
	  --timeout $(TB_CASE_TIMEOUT) --sram-timing doc/sram_timing.rst --coverage $(TB_COV_DIR)/data \
	  $(call build_id_plusarg,$(TB_COV_DIR)/Vtb_top) \
	  $(addprefix --plusarg=,$(TB_PLUSARGS)) $(TB_CASES)
	verilator_coverage --write-info $(TB_COV_DIR)/coverage.info $(TB_COV_DIR)/data/*.dat
	python3 tb/coverage_summary.py --minimum $(TB_COVERAGE_MIN) $(TB_COV_DIR)/coverage.info

# CI lint: every RTL file with the primitive models, waivers in tb/lint_waivers.vlt
lint:
	verilator --lint-only -Wall --timing --timescale 1ns/1ps --top-module amber_top \
	  tb/lint_waivers.vlt $(TB_MODELS) $(RTL_FILES)

tb-lint-models:
	verilator --lint-only -Wall --timing --top-module tb_models_lint \
	  tb/lint_waivers.vlt $(TB_MODELS) tb/tb_models_lint.sv

# Four-state check of the outputs after reset, with the real host port
sim-x: $(BUILD_ID_FILE)
	@mkdir -p $(TB_BUILD)/x
	iverilog -g2012 -Itb -Ptb_x.BUILD_ID=32\'h$(BUILD_ID_HEX) -o $(TB_BUILD)/x/tb_x.vvp -s tb_x tb/timescale.sv $(TB_MODELS) $(RTL_FILES) \
	  tb/phy_model.sv tb/eeprom_model.sv tb/tb_x.sv \
	  > $(TB_BUILD)/x/build.log 2>&1 || \
	  { cat $(TB_BUILD)/x/build.log; echo "sim-x: Icarus cannot build the design, see the messages above"; exit 1; }
	timeout 1800 vvp -n $(TB_BUILD)/x/tb_x.vvp | tee $(TB_BUILD)/x/run.log
	@grep -q "^X PASS" $(TB_BUILD)/x/run.log || { echo "sim-x: failed"; exit 1; }

# Unit benches of rules that the top-level cases cannot reach on a given sample
TB_UNITS := $(sort $(wildcard tb/unit/*_tb.sv))
TB_UNIT_MODELS := tb/phy_model.sv tb/eeprom_model.sv tb/eth_host.sv tb/flash_model.sv tb/sram_model.sv

# Each bench runs for a few seconds, so its model is compiled without
# optimization, which more than halves its build time.
TB_UNIT_BUILD_FLAGS := -MAKEFLAGS OPT_FAST=-O0

sim-unit:
	@mkdir -p $(TB_BUILD)/unit
	@test -n "$(TB_UNITS)" || { echo "sim-unit: no unit benches"; exit 1; }
	@printf '%s\n' $(TB_UNITS) | xargs -P $(TB_JOBS) -I{} tb/run_unit.sh $(TB_BUILD)/unit {} \
	  $(TB_UNIT_BUILD_FLAGS) $(TB_MODELS) $(RTL_SIM_FILES) $(TB_UNIT_MODELS) | tee $(TB_BUILD)/unit/results.txt
	@passed=$$(grep -c "^PASS " $(TB_BUILD)/unit/results.txt); \
	failed=$$(( $(words $(TB_UNITS)) - passed )); \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0
