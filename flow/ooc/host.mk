# Out-of-context synthesis and timing of the protocol engine, the management or the whole host port
#   make -f flow/ooc/host.mk ooc-host OOC_HOST_TOP=proto_engine OOC_HOST_SEED=2
SHELL := /bin/bash
BUILD ?= build
export TMPDIR ?= /tmp

OOC_HOST_TOP ?= proto_engine
OOC_HOST_SEED ?= 1
OOC_HOST_DIR := $(BUILD)/ooc-host/$(OOC_HOST_TOP)-seed$(OOC_HOST_SEED)
OOC_HOST_FILES := rtl/common/amber_pkg.sv rtl/common/sync_bit.sv rtl/common/pulse_sync.sv \
                  rtl/common/async_fifo.sv $(filter-out rtl/host/jtag_bridge.sv,$(sort $(wildcard rtl/host/*.sv)))

# eth and rgmii_rx a third above 125 MHz, ctl a third above 50 MHz
OOC_HOST_CLOCKS := eth_clk ctl_clk
OOC_HOST_PLACER := heap
ifeq ($(OOC_HOST_TOP),host_port)
OOC_HOST_CLOCKS += rx_clk
endif

# host_mgmt runs on eth alone through its port clk and has no block RAM, so
# it keeps the static placer of its earlier runs
ifeq ($(OOC_HOST_TOP),host_mgmt)
OOC_HOST_CLOCKS := clk
OOC_HOST_PLACER := static
endif

.PHONY: ooc-host

ooc-host: $(OOC_HOST_DIR)/summary.txt

# The frame FIFO instantiates its block RAMs, declared for read_slang by the flow
$(OOC_HOST_DIR)/$(OOC_HOST_TOP).json: $(OOC_HOST_FILES) flow/cells/DP16KD.sv flow/ooc/host.mk
	mkdir -p $(OOC_HOST_DIR)
	yosys -l $(OOC_HOST_DIR)/synth.log -q -p "read_slang -v flow/cells/DP16KD.sv --blackboxed-module DP16KD \
	  --top $(OOC_HOST_TOP) $(OOC_HOST_FILES); \
	  synth_ecp5 -nowidelut -top $(OOC_HOST_TOP) -json $@; tee -q -o $(OOC_HOST_DIR)/stat.txt stat"

$(OOC_HOST_DIR)/clocks.py: flow/ooc/host.mk
	mkdir -p $(OOC_HOST_DIR)
	if [ "$(OOC_HOST_TOP)" = host_mgmt ]; then \
	  echo 'ctx.addClock("clk", 166)' > $@; \
	else \
	  printf '%s\n' 'ctx.addClock("eth_clk", 166)' 'ctx.addClock("ctl_clk", 67)' > $@; \
	fi
	if [ "$(OOC_HOST_TOP)" = host_port ]; then echo 'ctx.addClock("rx_clk", 166)' >> $@; fi

# The static placer does not legalize the block RAMs of this small region,
# so the heap placer is used for the units with block RAMs, as in the earlier
# host port runs.
$(OOC_HOST_DIR)/report.json: $(OOC_HOST_DIR)/$(OOC_HOST_TOP).json $(OOC_HOST_DIR)/clocks.py
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer $(OOC_HOST_PLACER) \
	  --threads 1 --seed $(OOC_HOST_SEED) --json $< --pre-pack $(OOC_HOST_DIR)/clocks.py \
	  --report $@.part --log $(OOC_HOST_DIR)/pnr.log -q
	mv $@.part $@

$(OOC_HOST_DIR)/summary.txt: $(OOC_HOST_DIR)/report.json
	python3 flow/ooc/sram_summary.py $< $(OOC_HOST_CLOCKS) > $@.part || { cat $@.part; exit 1; }
	mv $@.part $@
	cat $@
