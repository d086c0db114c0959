#!/bin/sh
# ----------------------------------------------------------------------
# digitizer_link.sh  Out-of-context build of one digitizer link
# ----------------------------------------------------------------------
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/ooc/digitizer_link}
seeds=${SEEDS:-"1 2 3"}
mkdir -p "$out"
export TMPDIR=/tmp

# Synthesis. The lane deserializers and delays need package pins, so the
# top is the logic behind them.
yosys -q -l "$out/yosys.log" -p "
    read_verilog $root/rtl/link/digitizer_fabric.v $root/rtl/link/digitizer_receiver.v
    read_verilog $root/rtl/link/lane_align.v $root/rtl/link/lane_delay.v
    read_verilog $root/rtl/link/record_fifo.v
    synth_ecp5 -nowidelut -top digitizer_fabric -json $out/digitizer_fabric.json
    tee -q -o $out/utilization.txt stat
"

# Place and route, one seed per core
for seed in $seeds; do echo "$seed"; done | xargs -P 3 -I SEED \
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
        --placer static --seed SEED \
        --pre-pack "$root/flow/ooc/digitizer_link_clocks.py" \
        --json "$out/digitizer_fabric.json" \
        --report "$out/report_seedSEED.json" --detailed-timing-report \
        --log "$out/nextpnr_seedSEED.log" -q || true

python3 "$root/flow/ooc/ooc_report.py" "$out" link_clock=200 core_clock=167 -- $seeds \
    > "$out/summary.txt" && status=0 || status=$?
cat "$out/summary.txt"
exit $status
