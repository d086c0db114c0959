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

# The images fill about 90 % of the LUT positions. The static placer's
# final legalisation did not end within an hour there, and HeAP needs a
# density above the fill and no limit on its attempts per cell, because
# flip-flops with a control set of their own find a slice only late.
# router1 had routed 44,000 of 357,000 arcs after eight minutes.
nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
    --json "$synth/corrientes_top.json" \
    --lpf "$root/constraints/corrientes.lpf" \
    --placer heap --placer-heap-beta 0.97 --placer-heap-cell-placement-timeout 0 \
    --router router2 \
    --seed "$seed" ${PNR_ALLOW_FAIL:+--timing-allow-fail} \
    --report "$out/report.json" --detailed-timing-report \
    --placed-svg "$out/placed.svg" \
    --write "$out/routed.json" \
    --textcfg "$out/corrientes_top.config" \
    --log "$out/nextpnr.log"

ecppack --compress "$out/corrientes_top.config" "$out/corrientes_top.bit"
python3 "$root/scripts/pnr_summary.py" "$out" > "$out/summary.txt"
python3 "$root/scripts/placement_png.py" "$out/routed.json" "$out/placement.png"
