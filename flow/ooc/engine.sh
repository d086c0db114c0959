#!/bin/sh
# ----------------------------------------------------------------------
# engine.sh  Out-of-context build of engine
# ----------------------------------------------------------------------
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/ooc/engine}
seeds=${SEEDS:-1 2 3}
mkdir -p "$out"
export TMPDIR=/tmp

# The reciprocal table path is relative to the repository root
cd "$root"
rtl=${ENGINE_RTL:-rtl/engine/engine.v}
yosys -q -l "$out/yosys.log" -p "
    read_verilog -DSYNTHESIS $rtl
    synth_ecp5 -nowidelut -top engine -json $out/engine.json
    tee -q -o $out/utilization.txt stat
"

# Carry chain ends that the logic never reads are opened as in the
# full-chip flow, and every changed chain is proved against its original
cp "$out/engine.json" "$out/engine.synth.json"
python3 "$root/scripts/open_carry_ends.py" "$out/engine.json"
python3 "$root/scripts/prove_carry_ends.py" --workdir "$out/carry_proof" \
    "$out/engine.synth.json" "$out/engine.json"

# Twelve multipliers, each with its own product register, and the one
# table RAM
rams=$(awk '$2 == "DP16KD" { n = $1 } END { print n + 0 }' "$out/utilization.txt")
multipliers=$(awk '$2 == "MULT18X18D" { n = $1 } END { print n + 0 }' "$out/utilization.txt")
registered=$(python3 -c '
import json, sys
cells = json.load(open(sys.argv[1]))["modules"]["engine"]["cells"].values()
print(sum(1 for c in cells if c["type"] == "MULT18X18D"
          and all(c["parameters"].get(f"REG_{p}_CLK") == "CLK0" for p in ("OUTPUT",))))
' "$out/engine.json")
if [ "$rams" -ne 1 ] || [ "$multipliers" -ne 12 ] || [ "$registered" -ne 12 ]; then
    echo "engine: $rams DP16KD, $multipliers MULT18X18D, $registered registered, expected 1, 12 and 12" >&2
    exit 1
fi

for seed in $seeds; do echo "$seed"; done | xargs -P 3 -I SEED \
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
        --placer static --seed SEED --freq 167 \
        --json "$out/engine.json" \
        --report "$out/report_seedSEED.json" --detailed-timing-report \
        --log "$out/nextpnr_seedSEED.log" -q || true

status=0
python3 "$root/flow/ooc/core_report.py" "$out" 167 $seeds > "$out/summary.txt" || status=$?
cat "$out/summary.txt"
exit $status
