#!/bin/sh
# ----------------------------------------------------------------------
# map_store.sh  Out-of-context build of the map store
# ----------------------------------------------------------------------
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/ooc/map_store}
seeds=${SEEDS:-"1 2 3"}
image=${IMAGE:-0}
rtl=${MAP_STORE_RTL:-$root/rtl/map}
mkdir -p "$out"
export TMPDIR=/tmp

# Synthesis. The map RAMs are placed as DP16KD with their output register,
# so the primitive library is read first.
yosys -q -l "$out/yosys.log" -p "
    read_verilog -lib +/ecp5/cells_bb.v
    read_verilog $rtl/map_ram.v $rtl/map_banks.v $rtl/map_status.v $rtl/map_codes.v $rtl/map_writer.v $rtl/map_store.v
    hierarchy -top map_store -chparam IMAGE $image
    synth_ecp5 -nowidelut -top map_store -json $out/map_store.json
    tee -q -o $out/utilization.txt stat
"

# Carry chain ends that the logic never reads are opened, as in the
# full-chip flow, so that nextpnr adds no feed cells for them
python3 "$root/scripts/open_carry_ends.py" "$out/map_store.json"

# Exactly 72 map RAMs and 10 kept-hit tables, each with its output
# register, and no multiplier
rams=$(awk '$2 == "DP16KD" { n = $1 } END { print n + 0 }' "$out/utilization.txt")
multipliers=$(awk '$2 == "MULT18X18D" { n = $1 } END { print n + 0 }' "$out/utilization.txt")
registered=$(grep -o '"REGMODE_B": "OUTREG"' "$out/map_store.json" | wc -l)
if [ "$rams" -ne 82 ] || [ "$multipliers" -ne 0 ] || [ "$registered" -ne 82 ]; then
    echo "map_store: $rams DP16KD ($registered with OUTREG) and $multipliers MULT18X18D," \
         "expected 82 (82) and 0" >&2
    exit 1
fi

# Place and route, the seeds side by side
status=0
for seed in $seeds; do echo "$seed"; done | xargs -P 3 -I SEED \
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
        --placer static --seed SEED --freq 167 \
        --json "$out/map_store.json" \
        --report "$out/report_seedSEED.json" --detailed-timing-report \
        --log "$out/nextpnr_seedSEED.log" -q || status=1

# Summary
{
    echo "IMAGE=$image"
    for seed in $seeds; do
        grep "Max frequency for clock" "$out/nextpnr_seed$seed.log" | tail -1 \
            | sed -e "s/^Info: *//" -e "s/^ERROR: *//" -e "s/^/seed $seed: /" || echo "seed $seed: no timing result"
        grep -E "TRELLIS_COMB:|TRELLIS_FF:|DP16KD:|TRELLIS_RAMW:" "$out/nextpnr_seed$seed.log" | head -4 \
            | sed -e "s/^Info: *//" -e "s/^/seed $seed: /"
    done
    grep -E "LUT4|TRELLIS_FF|CCU2C|DP16KD|DPR16X4|MULT18X18D" "$out/utilization.txt"
} > "$out/summary.txt"
cat "$out/summary.txt"
exit $status
