#!/bin/bash
# ----------------------------------------------------------------------
# fit.sh  Pack one image and check it fits the device
# ----------------------------------------------------------------------
set -euo pipefail
image=${1:?usage: fit.sh barrel|endcap [outdir]}
root=$(cd "$(dirname "$0")/.." && pwd)
synth=$root/build/synth/$image
out=${2:-$root/build/fit/$image}
mkdir -p "$out"

# exit 3 when the packed design exceeds the device
nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
    --json "$synth/corrientes_top.json" \
    --lpf "$root/constraints/corrientes.lpf" \
    --pack-only --log "$out/pack.log" > /dev/null 2>&1 || true
python3 "$root/scripts/check_fit.py" "$out/pack.log" | tee "$out/fit.txt"
exit "${PIPESTATUS[0]}"
