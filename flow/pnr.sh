#!/usr/bin/env bash
# Pilcomayo place and route
set -euo pipefail

netlist=$1
out=$2
seed=$3
mkdir -p "$out"

# Apply the floorplan regions after packing, because the packer replaces
# every carry and RAM cell with new cells that would not keep a region given
# before it. FLOORPLAN=0 places freely, FLOORPLAN=lanes constrains only the
# span pipelines and their texel lanes, and any other value every unit.
floorplan=(--pre-place flow/floorplan.py)
case "${FLOORPLAN:-1}" in
    0) floorplan=() ;;
    lanes) export FLOORPLAN_MODE=lanes ;;
    *) export FLOORPLAN_MODE=units ;;
esac

# Take extra nextpnr options from PNR_OPTIONS; CI uses them for a faster router
read -r -a options <<< "${PNR_OPTIONS:-}"

# Remove the last run's reports, so that a run that stops early leaves none
# for the seed gate to read
rm -f "$out/nextpnr.status" "$out/timing.txt" "$out/crossings.txt" "$out/report.json" "$out/pilcomayo.sdf"

# Place and route the full device; a missed clock fails the run
echo "pnr: seed $seed into $out"
status=0
rm -f "$out/floorplan_cells.csv" "$out/floorplan_regions.txt"
PLACEMENT_CSV="$out/placement.csv" FLOORPLAN_OUT="$out" \
nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
    --json "$netlist" \
    --lpf constraints/pilcomayo.lpf \
    "${floorplan[@]}" \
    --post-route flow/dump_placement.py \
    --placer "${PLACER:-static}" \
    "${options[@]}" \
    --seed "$seed" \
    --report "$out/report.json" \
    --detailed-timing-report \
    --sdf "$out/pilcomayo.sdf" \
    --textcfg "$out/pilcomayo.config" \
    --log "$out/nextpnr.log" > "$out/nextpnr.out" 2>&1 || status=$?

# Record how nextpnr ended, for the seed gate. A run that misses a clock
# exits 1 but still finishes and writes every report.
finish="did not finish"
if grep -q "^Info: Program finished normally" "$out/nextpnr.log" 2>/dev/null; then
    finish="finished normally"
fi
printf 'nextpnr: exit %s\nnextpnr: %s\n' "$status" "$finish" > "$out/nextpnr.status"
cat "$out/nextpnr.status"

# Summarize what the run gives, whether or not it met timing
grep "^floorplan:" "$out/nextpnr.out" || true
python3 scripts/check_timing.py "$out/nextpnr.log" > "$out/timing.txt" 2>&1 || true
cat "$out/timing.txt"
python3 scripts/check_crossings.py "$out/report.json" --sdf "$out/pilcomayo.sdf" > "$out/crossings.txt" 2>&1 || true
grep -E "release|passed" "$out/crossings.txt" || true
if [ -f "$out/placement.csv" ]; then
    python3 scripts/placement_png.py "$out/placement.csv" "$out/placement.png"
fi

# Check that every constrained cell stayed in its region
if [ -f "$out/floorplan_cells.csv" ]; then
    python3 scripts/check_regions.py "$out/placement.csv" "$out/floorplan_cells.csv" \
        "$out/floorplan_regions.txt" | tee "$out/regions.txt" || true
fi
exit $status
