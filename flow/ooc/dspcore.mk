# Out-of-context synthesis and timing of dsp_core at 120 MHz
#   make -f flow/ooc/dspcore.mk ooc-dspcore
#   make -f flow/ooc/dspcore.mk ooc-dspcore DSPCORE_DATAPATH=path/to/stand-in.sv

SHELL := /bin/bash
BUILD ?= build
export TMPDIR ?= /tmp

DSPCORE_OUT := $(BUILD)/dsp/ooc
DSPCORE_FREQ ?= 120
DSPCORE_SEED ?= 1
DSPCORE_DATAPATH ?= rtl/dsp/dsp_datapath.sv

DSPCORE_RTL := rtl/common/amber_pkg.sv \
  $(filter-out rtl/common/amber_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(filter-out rtl/dsp/dsp_datapath.sv,$(sort $(wildcard rtl/dsp/*.sv))) \
  $(DSPCORE_DATAPATH)

.PHONY: ooc-dspcore dspcore-force

ooc-dspcore: $(DSPCORE_OUT)/summary.txt
	cat $<

# The IDDRX1F needs a pad, which an out-of-context run does not have, so a
# fabric flop takes its place. It is flattened in, which also drops its
# module, before synth_ecp5 reads the cell library with the real IDDRX1F.
$(DSPCORE_OUT)/iddrx1f_fabric.v:
	mkdir -p $(@D)
	printf '%s\n' \
	  'module IDDRX1F(input D, input SCLK, input RST, output reg Q0, output reg Q1);' \
	  '  always @(posedge SCLK) Q0 <= D;' \
	  '  always @(negedge SCLK) Q1 <= D;' \
	  'endmodule' > $@

# The source list is kept in a file so that a changed list, not only a newer
# file, starts a new synthesis.
$(DSPCORE_OUT)/sources.txt: dspcore-force
	mkdir -p $(@D)
	echo '$(DSPCORE_RTL)' > $@.tmp
	if cmp -s $@.tmp $@; then rm $@.tmp; else mv $@.tmp $@; fi

$(DSPCORE_OUT)/dsp_core.json: $(DSPCORE_RTL) $(DSPCORE_OUT)/sources.txt $(DSPCORE_OUT)/iddrx1f_fabric.v flow/ooc/dspcore.mk
	rm -f $(DSPCORE_OUT)/pnr.log $(DSPCORE_OUT)/summary.txt
	yosys -q -l $(DSPCORE_OUT)/synth.log -p "\
	  read_verilog $(DSPCORE_OUT)/iddrx1f_fabric.v; \
	  read_slang $(DSPCORE_RTL) --top dsp_core; \
	  hierarchy -top dsp_core; flatten; \
	  synth_ecp5 -top dsp_core -nowidelut -json $@; \
	  tee -q -o $(DSPCORE_OUT)/stat.txt stat"

$(DSPCORE_OUT)/pnr.log: $(DSPCORE_OUT)/dsp_core.json
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
	  --freq $(DSPCORE_FREQ) --seed $(DSPCORE_SEED) --json $< \
	  --report $(DSPCORE_OUT)/report.json --log $@.tmp > /dev/null
	mv $@.tmp $@

# The last report of each clock and the utilisation lines; a missing one
# fails the target.
$(DSPCORE_OUT)/summary.txt: $(DSPCORE_OUT)/pnr.log
	grep -E 'Max frequency for clock' $< | tail -n 2 > $@.tmp
	grep -E '^Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D):' $< >> $@.tmp
	grep -q "clock *'clk': .*(PASS" $@.tmp
	grep -q "clock *'cap_clk': .*(PASS" $@.tmp
	test $$(grep -c -E 'TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D' $@.tmp) -eq 4
	mv $@.tmp $@
