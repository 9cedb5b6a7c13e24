#!/usr/bin/env bash
# Pilcomayo place and route
set -euo pipefail

netlist=$1
out=$2
seed=$3
mkdir -p "$out"

# Apply the floorplan regions after packing unless FLOORPLAN=0 asks for a
# free placement. The packer replaces every carry and RAM cell with new
# cells that would not keep a region given before packing.
floorplan=(--pre-place flow/floorplan.py)
if [ "${FLOORPLAN:-1}" = "0" ]; then
    floorplan=()
fi

# Take extra nextpnr options from PNR_OPTIONS; CI uses them for a faster router
read -r -a options <<< "${PNR_OPTIONS:-}"

# Place and route the full device; a missed clock fails the run
echo "pnr: seed $seed into $out"
status=0
PLACEMENT_CSV="$out/placement.csv" \
nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
    --json "$netlist" \
    --lpf constraints/pilcomayo.lpf \
    "${floorplan[@]}" \
    --post-route flow/dump_placement.py \
    --placer "${PLACER:-static}" \
    "${options[@]}" \
    --seed "$seed" \
    --report "$out/report.json" \
    --textcfg "$out/pilcomayo.config" \
    --log "$out/nextpnr.log" > "$out/nextpnr.out" 2>&1 || status=$?

# Summarize what the run gives, whether or not it met timing
grep "^floorplan:" "$out/nextpnr.out" || true
python3 scripts/check_timing.py "$out/nextpnr.log" | tee "$out/timing.txt" || true
python3 scripts/check_crossings.py "$out/report.json" > "$out/crossings.txt" 2>&1 || true
tail -1 "$out/crossings.txt"
if [ -f "$out/placement.csv" ]; then
    python3 scripts/placement_png.py "$out/placement.csv" "$out/placement.png"
fi
exit $status
