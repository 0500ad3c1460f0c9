# Full-length rate runs with host uploads over Ethernet, in a build of their
# own with the rate monitor bound in: sixteen tones of 32-sample segments, and
# the same with segments of 32 to 47 samples in spread/

RATE_DIR := $(TB_BUILD)/rate
RATE_SIM := $(RATE_DIR)/sim/Vtb_top
RATE_OUT ?= $(RATE_DIR)
RATE_TIMEOUT ?= 3600
RATE_PLUSARGS ?=

.PHONY: rate-run rate-build

rate-build: $(RATE_SIM)

$(RATE_SIM): $(TB_MODELS) $(RTL_SIM_FILES) $(TB_SOURCES) tb/rate_monitor.sv tb/latency.svh tb/dpi/case_dpi.cpp $(MODEL_LIB) \
  $(BUILD_ID_FILE)
	@mkdir -p $(RATE_DIR)/sim
	@rm -f $@
	$(BUILD_ID_KEEP)
	verilator $(TB_VERILATOR_FLAGS) $(BUILD_ID_GENERIC) -Mdir $(RATE_DIR)/sim \
	  $(TB_MODELS) $(RTL_SIM_FILES) $(TB_SOURCES) tb/rate_monitor.sv tb/dpi/case_dpi.cpp $(abspath $(MODEL_LIB)) \
	  > $(RATE_DIR)/build.log 2>&1 || { tail -40 $(RATE_DIR)/build.log; exit 1; }

# both runs go ahead even when the first fails
rate-run: $(RATE_SIM)
	status=0; \
	python3 tb/rate_run.py --layout fixed --sim $(RATE_SIM) --out $(RATE_OUT) --timeout $(RATE_TIMEOUT) \
	  --sram-timing doc/sram_timing.rst $(call build_id_plusarg,$(RATE_SIM)) $(addprefix --plusarg=,$(RATE_PLUSARGS)) \
	  || status=1; \
	python3 tb/rate_run.py --layout spread --sim $(RATE_SIM) --out $(RATE_OUT)/spread --timeout $(RATE_TIMEOUT) \
	  --sram-timing doc/sram_timing.rst $(call build_id_plusarg,$(RATE_SIM)) $(addprefix --plusarg=,$(RATE_PLUSARGS)) \
	  || status=1; \
	exit $$status
