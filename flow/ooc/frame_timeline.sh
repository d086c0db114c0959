#!/bin/sh
# ----------------------------------------------------------------------
# frame_timeline.sh  Out-of-context build of frame_timeline
# ----------------------------------------------------------------------
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/ooc/frame_timeline}
seeds=${SEEDS:-1 2 3 4}
mkdir -p "$out"
export TMPDIR=/tmp

yosys -q -l "$out/yosys.log" -p "
    read_verilog $root/rtl/timeline/frame_timeline.v
    synth_ecp5 -nowidelut -top frame_timeline -json $out/frame_timeline.json
    tee -q -o $out/utilization.txt stat
"

# nextpnr is single-threaded, so at most three seeds run side by side
for seed in $seeds; do echo "$seed"; done | xargs -P 3 -I SEED \
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
        --placer static --seed SEED --freq 167 \
        --json "$out/frame_timeline.json" \
        --report "$out/report_seedSEED.json" --detailed-timing-report \
        --log "$out/nextpnr_seedSEED.log" -q || true

status=0
python3 "$root/flow/ooc/ooc_report.py" "$out" clock=167 -- $seeds > "$out/summary.txt" || status=$?
cat "$out/summary.txt"
exit $status
