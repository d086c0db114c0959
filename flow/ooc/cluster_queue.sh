#!/bin/sh
# ----------------------------------------------------------------------
# cluster_queue.sh  Out-of-context build of cluster_queue
# ----------------------------------------------------------------------
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/ooc/cluster_queue}
seeds=${SEEDS:-"1 2 3"}
mkdir -p "$out"
export TMPDIR=/tmp

# The history's head bodies are block RAM output registers, placed as
# DP16KD primitives, so the primitive library is read first
yosys -q -l "$out/yosys.log" -p "
    read_verilog -lib +/ecp5/cells_bb.v
    read_verilog $root/rtl/trigger/cluster_queue.v $root/rtl/trigger/cluster_history.v $root/rtl/map/map_ram.v
    synth_ecp5 -nowidelut -top cluster_queue -json $out/cluster_queue.json
    tee -q -o $out/utilization.txt stat
"

# nextpnr is single-threaded, so the seeds run side by side
for seed in $seeds; do echo "$seed"; done | xargs -P 3 -I SEED \
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
        --placer static --seed SEED --freq 167 \
        --json "$out/cluster_queue.json" \
        --report "$out/report_seedSEED.json" --detailed-timing-report \
        --log "$out/nextpnr_seedSEED.log" -q || true

status=0
python3 "$root/flow/ooc/ooc_report.py" "$out" clock=167 -- $seeds > "$out/summary.txt" || status=$?
cat "$out/summary.txt"
exit $status
