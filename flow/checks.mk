# Checks of the flow and its inputs, none of which the netlist or bitstream is made from

FLOW_DEVICE := --85k --package CABGA756 --speed 8

.PHONY: pack pin-check flow-lint crossing-check usercode-check build-id-test reference-check global-check-test \
  pnr-watch-test reset-fanout-check clock-trace-test

# packing only
PACK_NETLIST ?= $(FLOW_NETLIST)

pack: $(PACK_NETLIST) $(FLOW_LPF)
	nextpnr-ecp5 $(FLOW_DEVICE) --lpf $(FLOW_LPF) --json $(PACK_NETLIST) --pack-only \
	  -q -l $(FLOW)/pack.log
	sed -n '/Device utilisation/,/^$$/p' $(FLOW)/pack.log | grep -v ' 0%$$'

# the USERCODE check on ecppack bitstreams of an empty design with this
# netlist, and the digest and netlist rule on a scratch copy of the tree
usercode-check: $(FLOW_NETLIST)
	python3 flow/usercode_check_test.py --netlist $(FLOW_NETLIST) --build-id-file $(FLOW_NETLIST).build_id \
	  --work $(FLOW)/usercode-check

build-id-test:
	python3 flow/build_id_test.py --work $(FLOW)/build-id-test

# the route hook on clock_plls alone, and the run record's D and bound-route
# checks on hand-written inputs
reference-check:
	python3 flow/reference_route_test.py
	python3 flow/reference_check_test.py

# the dsp reset copies in the synthesized netlist: 49 copies kept apart and
# no reset net of the dsp domain with more than 1,000 loads
reset-fanout-check: $(FLOW_NETLIST)
	python3 flow/reset_fanout.py $(FLOW_NETLIST) 49 1000

# the global network allocation and the run record's unrouted-clock check on
# the clock orders of release 1.2, which left four clocks out, and 1.3
global-check-test:
	python3 flow/global_check_test.py
	TMPDIR=/tmp bash flow/global_check_run.sh $(FLOW)/global-check

# the clock trees traced in the bitstream of a small design, and in four
# copies with one clock arc edited, which must fail
clock-trace-test:
	TMPDIR=/tmp bash flow/clock_trace_run.sh $(FLOW)/clock-trace

# the ceiling and progress rule on recorded router1 tables and a stand-in for nextpnr
pnr-watch-test:
	python3 flow/pnr_watch_test.py --work $(FLOW)/pnr-watch-test

# clock crossings of an existing run, RUN=<run folder>
crossing-check:
	@test -n "$(RUN)" || { echo "crossing-check: give RUN=<run folder>"; exit 1; }
	python3 flow/crossing_check.py $(RUN)

# pins
pin-check:
	python3 flow/pin_check.py --lpf $(FLOW_LPF)

# lint of the bus, host and I/O modules
FLOW_LINT := verilator --lint-only -Wall --timescale 1ns/1ps flow/lint/package.vlt

flow-lint:
	$(FLOW_LINT) --top-module reg_bus rtl/common/amber_pkg.sv rtl/common/sync_bit.sv rtl/bus/reg_bridge.sv rtl/bus/reg_bus.sv
	$(FLOW_LINT) --top-module ctl_regs rtl/common/sync_bit.sv rtl/bus/ctl_regs.sv tb/models/LUT4.sv
	$(FLOW_LINT) --top-module flash_engine rtl/bus/flash_engine.sv
	$(FLOW_LINT) --top-module host_port rtl/common/amber_pkg.sv rtl/common/sync_bit.sv rtl/common/pulse_sync.sv rtl/common/async_fifo.sv rtl/host/*.sv rtl/bus/reg_bridge.sv
	$(FLOW_LINT) --top-module rgmii_io rtl/io/rgmii_io.sv flow/lint/ecp5_io_cells.sv tb/models/DCCA.sv
