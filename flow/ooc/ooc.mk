# Out-of-context synthesis and timing of the dsp datapath units

OOC_DIR := $(BUILD)/datapath/ooc
OOC_FREQ ?= 120
OOC_SEED ?= 1
OOC_DSP := rtl/common/amber_pkg.sv rtl/dsp/sincos_table.sv rtl/dsp/tone_engine.sv \
           rtl/dsp/frame_unit.sv rtl/dsp/mixer.sv rtl/dsp/conditioning.sv

.PHONY: ooc ooc-tone ooc-frame ooc-mixer ooc-datapath-synth ooc-datapath

ooc: ooc-tone ooc-frame ooc-mixer ooc-datapath-synth

# synthesis, placement and routing of one unit: $(1) name, $(2) top, $(3) sources
define ooc_unit
	rm -rf $(OOC_DIR)/$(1) && mkdir -p $(OOC_DIR)/$(1)
	yosys -q -l $(OOC_DIR)/$(1)/synth.log \
	  -p "read_slang $(3) --top $(2)" \
	  -p "synth_ecp5 -nowidelut -top $(2) -json $(OOC_DIR)/$(1)/$(1).json" \
	  -p "tee -q -o $(OOC_DIR)/$(1)/stat.json stat -json"
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
	  --freq $(OOC_FREQ) --seed $(OOC_SEED) --timing-allow-fail \
	  --json $(OOC_DIR)/$(1)/$(1).json --report $(OOC_DIR)/$(1)/report.json \
	  > $(OOC_DIR)/$(1)/pnr.log 2>&1
	python3 flow/ooc/ooc_check.py --unit $(1) --target $(OOC_FREQ) \
	  --stat $(OOC_DIR)/$(1)/stat.json --report $(OOC_DIR)/$(1)/report.json \
	  --summary $(OOC_DIR)/$(1)/summary.txt
endef

ooc-tone:
	$(call ooc_unit,tone,tone_engine,$(OOC_DSP))

ooc-frame:
	$(call ooc_unit,frame,frame_unit,$(OOC_DSP))

ooc-mixer:
	$(call ooc_unit,mixer,mixer_conditioning_ooc,$(OOC_DSP) flow/ooc/mixer_conditioning_ooc.sv)

ooc-datapath-synth:
	rm -rf $(OOC_DIR)/datapath && mkdir -p $(OOC_DIR)/datapath
	yosys -q -l $(OOC_DIR)/datapath/synth.log \
	  -p "read_slang $(OOC_DSP) rtl/dsp/dsp_datapath.sv --top dsp_datapath" \
	  -p "synth_ecp5 -nowidelut -top dsp_datapath -json $(OOC_DIR)/datapath/datapath.json" \
	  -p "tee -q -o $(OOC_DIR)/datapath/stat.json stat -json"
	python3 flow/ooc/ooc_check.py --unit datapath --stat $(OOC_DIR)/datapath/stat.json \
	  --summary $(OOC_DIR)/datapath/summary.txt

# Whole datapath placed and routed alone, for reference (over an hour). It is
# placed against the unit constraint but checked against the dsp clock.
OOC_DATAPATH_TARGET ?= 90

ooc-datapath: ooc-datapath-synth
	rm -rf $(OOC_DIR)/datapath_pnr && mkdir -p $(OOC_DIR)/datapath_pnr
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
	  --freq $(OOC_FREQ) --seed $(OOC_SEED) --timing-allow-fail \
	  --json $(OOC_DIR)/datapath/datapath.json --report $(OOC_DIR)/datapath_pnr/report.json \
	  > $(OOC_DIR)/datapath_pnr/pnr.log 2>&1
	python3 flow/ooc/ooc_check.py --unit datapath --target $(OOC_DATAPATH_TARGET) \
	  --stat $(OOC_DIR)/datapath/stat.json --report $(OOC_DIR)/datapath_pnr/report.json \
	  --summary $(OOC_DIR)/datapath_pnr/summary.txt
