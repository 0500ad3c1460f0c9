# Host port testbench: the protocol cases and the host port scenarios at the RGMII pins

TB_HOST_DIR := $(TB_BUILD)/host
TB_HOST_SIM := $(TB_HOST_DIR)/Vtb_host
TB_HOST_SOURCES := tb/tb_pkg.sv tb/phy_model.sv tb/eeprom_model.sv tb/eth_host.sv tb/reference_source.sv \
  tb/sram_model.sv tb/flash_model.sv tb/tb_host.sv
TB_HOST_CASES := $(sort $(wildcard tests/cases/protocol_*.txt) $(wildcard tests/cases/*.host))

TB_HOST_GENERATED := $(TB_BUILD)/host-generated
TB_HOST_READ_ONLY := $(TB_HOST_GENERATED)/read_only_registers.svh

.PHONY: sim-host sim-host-build read-only-test

sim-host-build: $(TB_HOST_SIM)

# the read-only registers of host_read_only, from the register tables
$(TB_HOST_READ_ONLY): doc/interface.rst tb/read_only_registers.py
	@mkdir -p $(TB_HOST_GENERATED)
	python3 tb/read_only_registers.py doc/interface.rst --out $@

read-only-test:
	python3 tb/read_only_registers_test.py doc/interface.rst

# The host testbench's scenarios become one coroutine of about 200,000 lines,
# which g++ takes about 8 minutes to optimize, so the model is compiled
# without optimization: the build takes about 70 s and the host cases run
# about twice as long (140 s on eight jobs against 65 s).
TB_HOST_BUILD_FLAGS := -MAKEFLAGS OPT_FAST=-O0

$(TB_HOST_SIM): $(TB_MODELS) $(RTL_SIM_FILES) $(TB_HOST_SOURCES) tb/latency.svh tb/host_flash.svh $(TB_HOST_READ_ONLY) \
  $(BUILD_ID_FILE)
	@mkdir -p $(TB_HOST_DIR)
	@rm -f $@.stamp
	$(BUILD_ID_KEEP)
	verilator --binary --timing -j $(TB_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  $(TB_HOST_BUILD_FLAGS) $(BUILD_ID_GENERIC) \
	  --top-module tb_host -Itb -I$(TB_HOST_GENERATED) -Mdir $(TB_HOST_DIR) $(TB_MODELS) $(RTL_SIM_FILES) $(TB_HOST_SOURCES) \
	  > $(TB_BUILD)/host-build.log 2>&1 || { tail -40 $(TB_BUILD)/host-build.log; exit 1; }
	python3 flow/sim_stamp.py write --binary $@ --build $(BUILD) --skip $(BUILD_ID_FILE) $^ \
	  doc/interface.rst tb/read_only_registers.py

sim-host: $(TB_HOST_SIM)
	python3 tb/host_cases.py --sim $(TB_HOST_SIM) --logs $(TB_HOST_DIR)/logs --jobs $(TB_JOBS) \
	  --timeout $(TB_CASE_TIMEOUT) $(if $(TB_CASE_CPU),--cpu-limit $(TB_CASE_CPU)) $(call build_id_plusarg,$(TB_HOST_SIM)) $(addprefix --plusarg=,$(TB_PLUSARGS)) $(TB_HOST_CASES)
