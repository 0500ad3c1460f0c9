# amber-ms build and test entry points
SHELL := /bin/bash
BUILD ?= build
export TMPDIR ?= /tmp

RTL_PKG := rtl/common/amber_pkg.sv
RTL_FILES := $(RTL_PKG) $(filter-out $(RTL_PKG),$(sort $(wildcard rtl/*/*.sv)))
RTL_SIM_FILES := $(RTL_FILES)

.PHONY: test lint model-test sim sim-unit pin-check synth pack pnr model mutation clean

# the CI test command
test: lint model-test client-test sim sim-host sim-unit sim-x sim-coverage netlist-cells-check pin-check synth pack mutation

include model/model.mk
include host/client.mk
include tb/tb.mk
include tb/host.mk
include tb/netlist.mk
include tb/rate.mk
include tb/netlist/cells.mk
include flow/flow.mk
include formal/murphi.mk
include flow/mutation.mk
include flow/ooc/ooc.mk

# out-of-context timing of every unit, each against a third more than its clock
ooc-all: ooc
	$(MAKE) -f flow/ooc/link.mk ooc-link-all BUILD=$(BUILD)
	$(MAKE) -f flow/ooc/sram.mk ooc-sram BUILD=$(BUILD)
	$(MAKE) -f flow/ooc/dspcore.mk ooc-dspcore BUILD=$(BUILD)

clean:
	rm -rf $(BUILD)/*
