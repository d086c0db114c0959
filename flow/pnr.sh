#!/bin/bash
# ----------------------------------------------------------------------
# pnr.sh  Place, route and pack one image
# ----------------------------------------------------------------------
set -euo pipefail
image=${1:?usage: pnr.sh barrel|endcap seed [outdir]}
seed=${2:?seed}
root=$(cd "$(dirname "$0")/.." && pwd)
synth=$root/build/synth/$image
out=${3:-$root/build/pnr/$image/seed$seed}
mkdir -p "$out"

# fit check after packing, exit 3 when the design exceeds the device
"$root/flow/fit.sh" "$image" "$out"

# The images fill about 89 % of the LUT positions. HeAP placed them only
# at a density of 0.97 and left more wire than router2 could route. The
# static placer legalises at this fill and leaves about a third less
# wire (run record 2026-12-22-full-pnr-barrel). router1 had routed 44,000
# of 357,000 arcs after eight minutes. With its default weights router2
# doubles the present congestion cost every iteration, and the overuse
# rose again after the sixth; the alternative weights keep it falling.
#
# router2 has no limit on its iterations and runs on without end when it
# cannot resolve the overuse, so nextpnr runs under a time limit
# (PNR_TIME_LIMIT seconds); a run that reaches it fails with status 124.
# The placement is written before routing (scripts/placement_dump.py),
# so that a run that does not route still leaves its picture.
status=0
PLACEMENT_DUMP="$out/placement.tsv" timeout "${PNR_TIME_LIMIT:-14400}" \
nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
    --json "$synth/corrientes_top.json" \
    --lpf "$root/constraints/corrientes.lpf" \
    --placer static --threads 4 \
    --router router2 --router2-alt-weights \
    --seed "$seed" ${PNR_ALLOW_FAIL:+--timing-allow-fail} \
    --pre-route "$root/scripts/placement_dump.py" \
    --report "$out/report.json" --detailed-timing-report \
    --placed-svg "$out/placed.svg" \
    --write "$out/routed.json" \
    --textcfg "$out/corrientes_top.config" \
    --log "$out/nextpnr.log" || status=$?

if [ "$status" -ne 0 ]; then
    if [ -s "$out/placement.tsv" ]; then
        python3 "$root/scripts/placement_png.py" "$out/placement.tsv" "$out/placement.png" || true
    fi
    if [ "$status" -eq 124 ]; then
        echo "pnr.sh: $image seed $seed stopped after ${PNR_TIME_LIMIT:-14400} s, not routed" >&2
    else
        echo "pnr.sh: $image seed $seed: nextpnr-ecp5 failed with status $status" >&2
    fi
    exit "$status"
fi

ecppack --compress "$out/corrientes_top.config" "$out/corrientes_top.bit"
python3 "$root/scripts/pnr_summary.py" "$out" > "$out/summary.txt"
python3 "$root/scripts/placement_png.py" "$out/routed.json" "$out/placement.png"
