#!/bin/bash
# flow/pnr.sh NETLIST SEED WORK_DIR RECORD_DIR
set -u
netlist=$1
seed=$2
work=$3
record=$4
device="--85k --package CABGA756 --speed 8"

rm -rf "$work" "$record"
mkdir -p "$work" "$record"
for tool in nextpnr-ecp5 ecppack ecpmulti python3 /usr/bin/python3; do
  command -v $tool > /dev/null || { echo "pnr: $tool not found"; exit 1; }
done
[ -f "$netlist" ] || { echo "pnr: no netlist $netlist"; exit 1; }

# The netlist comes with the BUILD_ID and listing that it was synthesized
# with. All three are copied, so that a make in the same build folder during
# the run cannot change what the run and its check read.
cp "$netlist" "$work/amber_top.json" && cp "$netlist.build_id" "$work/build_id" \
  && cp "$netlist.build_id.list" "$work/build_id.list" \
  || { echo "pnr: no build id beside $netlist"; exit 1; }
netlist=$work/amber_top.json
build_id=$(cat "$work/build_id")

# The LPF, placer and router come from the listing, so that the run uses
# exactly the settings that its USERCODE stands for.
setting() { sed -n "s/^$1=//p" "$work/build_id.list"; }
lpf=$(setting lpf)
router=$(setting router)
placer=$(setting placer)
if ! [[ $build_id =~ ^0x[0-9a-f]{8}$ ]] || [ -z "$lpf" ] || [ -z "$router" ] || [ -z "$placer" ] \
    || [ "$(setting seed)" != "$seed" ]; then
  echo "pnr: the build id beside $netlist is not one of seed $seed"; exit 1
fi

# place and route, static placer first, heap placer if the static one fails
# A failing clock makes nextpnr exit non-zero; that is recorded and the run
# goes on to the report, which then fails. nextpnr runs under flow/pnr_watch.py,
# which stops it when the ceiling or the progress rule of flow/pnr_limits.conf
# is broken (status 124). PNR_CEILING_S may only lower the ceiling, for trial
# runs, and the run record then shows the override.
place_and_route() {
  PLACEMENT_OUT="$work/placement.txt" ROUTE_DELAYS_OUT="$work/route_delays.tsv" UNROUTED_OUT="$work/unrouted.tsv" \
    REFERENCE_ROUTES_OUT="$work/reference_routes.tsv" \
    python3 flow/pnr_watch.py --limits flow/pnr_limits.conf --log "$work/pnr.log" \
    --record "$work/pnr_watch.json" --since $start --label "seed $seed" ${PNR_CEILING_S:+--ceiling $PNR_CEILING_S} -- \
    nextpnr-ecp5 $device --lpf $lpf --json "$netlist" \
    --placer "$1" --router "$router" --seed "$seed" --threads 1 \
    --report "$work/report.json" --detailed-timing-report \
    --textcfg "$work/amber.config" --pre-place flow/regions.py --pre-route flow/reference_route.py \
    --post-route flow/placement_dump.py --write "$work/routed.json" \
    -q -l "$work/pnr.log"
}

# The ceiling counts from here, so that a heap run after a failed static one
# gets only what is left of it. A run that the watcher stopped, or whose
# watch failed, is never placed again.
start=$(date +%s)
place_and_route $placer
pnr_status=$?
if [ $pnr_status -ne 0 ] && [ $pnr_status -ne 124 ] && [ -f "$work/pnr_watch.json" ] \
    && grep -q "Running Static placer" "$work/pnr.log" \
    && ! grep -q "Routing globals" "$work/pnr.log" && ! grep -q "reference_route.py" "$work/pnr.log"; then
  mv "$work/pnr.log" "$work/pnr_static.log"
  mv "$work/pnr_watch.json" "$work/pnr_watch_static.json"
  placer=heap
  place_and_route heap
  pnr_status=$?
fi
runtime=$(( $(date +%s) - start ))

# bitstream, flash images and manifest, kept in the build folder
# ecppack takes the USERCODE in decimal only.
pack_status=skipped
if [ -f "$work/amber.config" ]; then
  if ecppack --usercode $((build_id)) "$work/amber.config" "$work/amber.bit" > "$work/ecppack.log" 2>&1; then
    pack_status=ok
  else
    pack_status=failed
  fi
fi

# factory and slot images, both checked against the seed's BUILD_ID
image_status=skipped
images=()
if [ $pack_status = ok ]; then
  image_status=failed
  if python3 flow/flash_image.py --bit "$work/amber.bit" --out "$work" > "$work/flash_image.log" 2>&1; then
    factory_check=0
    slot_check=0
    PYTHONPATH=host PYTHONDONTWRITEBYTECODE=1 python3 -m amber_host.flash_image check --factory \
      "$work/amber.flash.bin" --usercode $build_id >> "$work/flash_image.log" 2>&1 || factory_check=1
    PYTHONPATH=host PYTHONDONTWRITEBYTECODE=1 python3 -m amber_host.flash_image check --slot \
      "$work/amber.slot.bin" --usercode $build_id >> "$work/flash_image.log" 2>&1 || slot_check=1
    [ $factory_check -eq 0 ] && [ $slot_check -eq 0 ] && image_status=ok
    images=(--slot "$work/amber.slot.bin" --factory "$work/amber.flash.bin")
  fi
fi

if [ $pack_status = ok ] && ! python3 flow/manifest.py --bit "$work/amber.bit" --build-id $build_id --seed $seed \
    --placer $placer --router $router "${images[@]}" >> "$work/ecppack.log" 2>&1; then
  pack_status=failed
fi

# clock trees traced in the bitstream against the routed netlist, under the
# system python, which loads pytrellis
trace_status=skipped
if [ $pack_status = ok ]; then
  trace_status=failed
  /usr/bin/python3 flow/clock_trace.py "$work/amber.bit" "$work/routed.json" --json "$work/clock_trace.json" \
    > "$work/clock_trace.log" 2>&1 && trace_status=ok
fi

python3 flow/pnr_report.py --work "$work" --record "$record" --seed "$seed" --placer "$placer, $router" \
  --pnr-status $pnr_status --pack-status $pack_status --image-status $image_status --trace-status $trace_status \
  --runtime $runtime \
  --netlist "$netlist" --build-id-file "$work/build_id"
report_status=$?

ending="nextpnr exit $pnr_status"
[ $pnr_status -eq 124 ] && ending="nextpnr run failed its watch"
echo "pnr: seed $seed, placer $placer, $ending, ecppack $pack_status, flash images $image_status," \
  "clock trace $trace_status, ${runtime} s, record $record"
[ $pnr_status -eq 0 ] && [ $pack_status = ok ] && [ $image_status = ok ] && [ $trace_status = ok ] \
  && [ $report_status -eq 0 ]
