#!/bin/sh
# ----------------------------------------------------------------------
# map_store.sh  Out-of-context build of the map store
# ----------------------------------------------------------------------
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/ooc/map_store}
seeds=${SEEDS:-"1 2 3 4"}
image=${IMAGE:-0}
latency=${READ_LATENCY:-3}
rtl=${MAP_STORE_RTL:-$root/rtl/map}
mkdir -p "$out"
export TMPDIR=/tmp

# Synthesis
yosys -q -l "$out/yosys.log" -p "
    read_verilog $rtl/map_ram.v $rtl/map_status.v
    read_verilog $rtl/map_writer.v $rtl/map_store.v
    hierarchy -top map_store -chparam IMAGE $image -chparam READ_LATENCY $latency
    synth_ecp5 -nowidelut -top map_store -json $out/map_store.json
    tee -q -o $out/utilization.txt stat
"

# Exactly 72 block RAMs and no multiplier
rams=$(awk '$2 == "DP16KD" { n = $1 } END { print n + 0 }' "$out/utilization.txt")
multipliers=$(awk '$2 == "MULT18X18D" { n = $1 } END { print n + 0 }' "$out/utilization.txt")
if [ "$rams" -ne 72 ] || [ "$multipliers" -ne 0 ]; then
    echo "map_store: $rams DP16KD and $multipliers MULT18X18D, expected 72 and 0" >&2
    exit 1
fi

# Place and route, at most two seeds side by side
status=0
for seed in $seeds; do echo "$seed"; done | xargs -P 2 -I SEED \
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
        --placer static --seed SEED --freq 167 \
        --json "$out/map_store.json" \
        --report "$out/report_seedSEED.json" --detailed-timing-report \
        --log "$out/nextpnr_seedSEED.log" -q || status=1

# Summary
{
    echo "IMAGE=$image READ_LATENCY=$latency"
    for seed in $seeds; do
        grep "Max frequency for clock" "$out/nextpnr_seed$seed.log" | tail -1 \
            | sed -e "s/^Info: *//" -e "s/^ERROR: *//" -e "s/^/seed $seed: /" || echo "seed $seed: no timing result"
    done
    grep -E "LUT4|TRELLIS_FF|CCU2C|DP16KD|DPR16X4|MULT18X18D" "$out/utilization.txt"
} > "$out/summary.txt"
cat "$out/summary.txt"
exit $status
