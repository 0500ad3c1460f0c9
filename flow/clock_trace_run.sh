#!/bin/bash
# flow/clock_trace_run.sh WORK: the clock trace on a small design and on four edited copies of its bitstream
set -u
work=$1
rm -rf "$work" && mkdir -p "$work"
for tool in yosys nextpnr-ecp5 ecppack ecpunpack /usr/bin/python3; do
  command -v $tool > /dev/null || { echo "clock-trace-run: $tool not found"; exit 1; }
done

yosys -q -p "read_verilog tests/cases/clock_trace_design.v; synth_ecp5 -top clock_trace_design \
  -json $work/design.json" > "$work/yosys.log" 2>&1 || { echo "clock-trace-run: FAIL synthesis"; exit 1; }

nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json "$work/design.json" --lpf tests/cases/clock_trace_design.lpf \
  --threads 1 --seed 1 --textcfg "$work/design.config" --write "$work/routed.json" -q -l "$work/pnr.log" \
  > "$work/pnr.out" 2>&1 || { echo "clock-trace-run: FAIL nextpnr, see $work/pnr.log"; exit 1; }
ecppack "$work/design.config" "$work/clean.bit" > "$work/ecppack.log" 2>&1 \
  || { echo "clock-trace-run: FAIL ecppack"; exit 1; }

# nextpnr's log must look clean, every promoted clock routed on a global
# network, so that only the bitstream tells the edited copies apart
promoted=$(grep -c 'promoting clock net' "$work/pnr.log")
routed=$(grep -c 'routing clock net' "$work/pnr.log")
if grep -q -E 'ERROR|Warning' "$work/pnr.log" || [ "$promoted" -eq 0 ] || [ "$routed" -ne "$promoted" ]; then
  echo "clock-trace-run: FAIL nextpnr's log is not clean ($promoted clocks promoted, $routed routed)"
  exit 1
fi

/usr/bin/python3 flow/clock_trace_test.py --work "$work" --bit "$work/clean.bit" --netlist "$work/routed.json"
