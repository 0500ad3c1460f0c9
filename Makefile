# amber-ms build and test entry points
SHELL := /bin/bash
BUILD ?= build
export TMPDIR ?= /tmp

include flow/sources.mk
RTL_SIM_FILES := $(RTL_FILES)

.PHONY: test test-sim test-flow lint model-test sim sim-unit pin-check synth pack pnr model mutation clean

# The CI test command. Under make -j3 the single-threaded flow steps and the
# four-state run go beside the simulations, which keep their own TB_JOBS, and
# the planted faults (test-faults, defined below the includes) start as soon
# as both testbenches are built, beside the cases, the host cases and the
# coverage run, because they take the longest.
test: test-sim test-flow test-faults

test-sim: lint model-test read-only-test .WAIT client-test .WAIT sim sim-host-build .WAIT sim-host .WAIT client-rtl sim-unit \
  .WAIT netlist-cells-check .WAIT pin-check reference-check pnr-watch-test .WAIT sim-coverage

test-flow: build-id-test flash-image-test global-check-test clock-trace-test synth .WAIT pack usercode-check reset-fanout-check .WAIT sim-x

# Compiler cache of the Verilator builds. The mutant copies share the cache of
# the main build, and paths under each copy are hashed relative to it. The
# header times are not checked, because Verilator writes the headers just
# before their first compile and ccache would otherwise skip its direct mode.
SIM_CACHE ?= $(BUILD)/ccache
ifneq ($(shell command -v ccache),)
export OBJCACHE := ccache
export CCACHE_DIR := $(abspath $(SIM_CACHE))
export CCACHE_BASEDIR := $(CURDIR)
export CCACHE_SLOPPINESS := pch_defines,time_macros,include_file_mtime,include_file_ctime
export CCACHE_MAXSIZE := 8G
endif

include flow/build_id.mk
include model/model.mk
include host/client.mk
include tb/tb.mk
include tb/host.mk
include tb/client_rtl.mk
include tb/netlist.mk
include tb/rate.mk
include tb/netlist/cells.mk
include flow/flow.mk
include flow/flash_image.mk
include flow/checks.mk
include formal/murphi.mk
include flow/mutation.mk
include flow/ooc/ooc.mk
include flow/release.mk
include flow/budget.mk

# Planted faults once the main testbenches exist, so that their baseline
# reuses them
.PHONY: test-faults
test-faults: $(TB_SIM) $(TB_HOST_SIM) .WAIT mutation

# out-of-context timing of every unit, each against a third more than its clock
ooc-all: ooc
	$(MAKE) -f flow/ooc/link.mk ooc-link-all BUILD=$(BUILD)
	$(MAKE) -f flow/ooc/sram.mk ooc-sram BUILD=$(BUILD)
	$(MAKE) -f flow/ooc/dspcore.mk ooc-dspcore BUILD=$(BUILD)
	$(MAKE) -f flow/ooc/flash.mk -j2 ooc-flash BUILD=$(BUILD)

clean:
	rm -rf $(BUILD)/*
