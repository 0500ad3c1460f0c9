# Out-of-context synthesis and timing of sram_subsystem
SHELL := /bin/bash
BUILD ?= build
export TMPDIR ?= /tmp

OOC_SRAM_DIR := $(BUILD)/ooc-sram
OOC_SRAM_SEED ?= 1
# the table block RAMs are instantiated, and read_slang needs their declaration
OOC_SRAM_CELLS := flow/cells/DP16KD.sv
OOC_SRAM_FILES := rtl/common/amber_pkg.sv rtl/common/sync_bit.sv rtl/common/async_fifo.sv \
                  $(sort $(wildcard rtl/sram/*.sv))

.PHONY: ooc-sram

ooc-sram: $(OOC_SRAM_DIR)/summary.txt

# The I/O cells need pins, so this run builds the I/O registers from fabric
# flops (AMBER_FABRIC_IO). Every clock is a third above its rate.
$(OOC_SRAM_DIR)/sram_subsystem.json: $(OOC_SRAM_FILES) $(OOC_SRAM_CELLS) flow/ooc/sram.mk
	mkdir -p $(OOC_SRAM_DIR)
	yosys -l $(OOC_SRAM_DIR)/synth.log -q -p "read_slang -D AMBER_FABRIC_IO -v $(OOC_SRAM_CELLS) --blackboxed-module DP16KD --top sram_subsystem $(OOC_SRAM_FILES); \
	  synth_ecp5 -nowidelut -top sram_subsystem -json $@; stat"

# Clocks are set before packing, because an LPF would also ask for pins.
$(OOC_SRAM_DIR)/clocks.py: flow/ooc/sram.mk
	mkdir -p $(OOC_SRAM_DIR)
	printf '%s\n' \
	  'ctx.addClock("sram_clk", 160)' \
	  'ctx.addClock("sram_rd_clk", 160)' \
	  'ctx.addClock("dsp_clk", 120)' \
	  'ctx.addClock("ctl_clk", 67)' > $@

$(OOC_SRAM_DIR)/report.json: $(OOC_SRAM_DIR)/sram_subsystem.json $(OOC_SRAM_DIR)/clocks.py
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 160 --seed $(OOC_SRAM_SEED) \
	  --json $< --pre-pack $(OOC_SRAM_DIR)/clocks.py --report $@.part \
	  --log $(OOC_SRAM_DIR)/pnr.log -q
	mv $@.part $@

# A clock or resource missing from the report fails the target.
$(OOC_SRAM_DIR)/summary.txt: $(OOC_SRAM_DIR)/report.json
	python3 flow/ooc/sram_summary.py $< sram_clk sram_rd_clk dsp_clk ctl_clk > $@.part || { cat $@.part; exit 1; }
	mv $@.part $@
	cat $@
