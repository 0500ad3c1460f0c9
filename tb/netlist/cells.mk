# Block RAM and multiplier netlist models against synthesis of small RTL checks

NETLIST_CELLS_BUILD := $(BUILD)/netlist-cells
NETLIST_CELLS_CYCLES ?= 40000

.PHONY: netlist-cells-check

netlist-cells-check:
	python3 tb/netlist/cells_check.py --build $(NETLIST_CELLS_BUILD) --cycles $(NETLIST_CELLS_CYCLES)
