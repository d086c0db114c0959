#!/bin/sh
# ----------------------------------------------------------------------
# trigger_link.sh  Out-of-context build of trigger_link
# ----------------------------------------------------------------------
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/ooc/trigger_link}
seeds=${SEEDS:-1 2 3 4}
mkdir -p "$out"
export TMPDIR=/tmp

yosys -q -l "$out/yosys.log" -p "
    read_verilog $root/rtl/trigger/trigger_link.v
    chparam -set SERIALIZERS 0 trigger_link
    synth_ecp5 -nowidelut -top trigger_link -json $out/trigger_link.json
    tee -q -o $out/utilization.txt stat
"

# nextpnr is single-threaded, and at most two seeds run side by side
for seed in $seeds; do echo "$seed"; done | xargs -P 2 -I SEED \
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
        --placer static --seed SEED --freq 167 \
        --json "$out/trigger_link.json" \
        --report "$out/report_seedSEED.json" --detailed-timing-report \
        --log "$out/nextpnr_seedSEED.log" -q || true

status=0
python3 "$root/flow/ooc/ooc_report.py" "$out" clock=167 -- $seeds > "$out/summary.txt" || status=$?
cat "$out/summary.txt"
exit $status
