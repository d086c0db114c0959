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

# nextpnr stops with an error on an image larger than the device, after
# the utilisation is written, so its status is judged after the check.
pack=0
nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
    --json "$synth/corrientes_top.json" \
    --lpf "$root/constraints/corrientes.lpf" \
    --pack-only --log "$out/pack.log" > /dev/null 2>&1 || pack=$?

# exit 3 when the image exceeds the device or the resource bar
fit=0
python3 "$root/scripts/check_fit.py" "$out/pack.log" > "$out/fit.txt" || fit=$?
cat "$out/fit.txt"
if [ "$fit" -eq 0 ] && [ "$pack" -ne 0 ]; then
    echo "fit.sh: nextpnr-ecp5 failed with status $pack on an image that fits" >&2
    exit 1
fi
exit "$fit"
