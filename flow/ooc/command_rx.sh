#!/bin/sh
# ----------------------------------------------------------------------
# command_rx.sh  Out-of-context build of the command receiver
# ----------------------------------------------------------------------
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/ooc/command_rx}
seeds=${SEEDS:-"1 2 3"}
mkdir -p "$out"
export TMPDIR=/tmp

# Synthesis, the command lane deserializer stays outside the receiver
yosys -q -l "$out/yosys.log" -p "
    read_verilog $root/rtl/command/command_rx.v
    synth_ecp5 -nowidelut -top command_rx -json $out/command_rx.json
    tee -q -o $out/utilization.txt stat
"

# Place and route, one seed per core
pids=""
for seed in $seeds; do
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
        --placer static --seed "$seed" \
        --json "$out/command_rx.json" \
        --pre-pack "$root/flow/ooc/command_rx_clocks.py" \
        --report "$out/seed$seed.json" \
        --log "$out/seed$seed.log" >/dev/null 2>&1 &
    pids="$pids $!"
done
status=0
for pid in $pids; do
    wait "$pid" || status=1
done

# Summary
for seed in $seeds; do
    grep "Max frequency" "$out/seed$seed.log" | tail -1 | sed "s/^/seed $seed: /"
done > "$out/summary.txt"
grep -E "LUT4|TRELLIS_FF|CCU2C|DP16KD|MULT18X18D" "$out/utilization.txt" >> "$out/summary.txt"
cat "$out/summary.txt"
exit $status
