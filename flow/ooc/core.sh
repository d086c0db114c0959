#!/bin/sh
# ----------------------------------------------------------------------
# core.sh  Out-of-context build of core, one image
# ----------------------------------------------------------------------
set -eu
image=${1:?usage: core.sh barrel|endcap [outdir]}
case "$image" in
    barrel) image_value=0 ;;
    endcap) image_value=1 ;;
    *) echo "core.sh: unknown image '$image'" >&2; exit 2 ;;
esac
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${2:-$root/build/ooc/core/$image}
seeds=${SEEDS:-1 2 3}
mkdir -p "$out"
export TMPDIR=/tmp

# read_slang, because the Verilog frontend takes about ten minutes to
# elaborate the core's generate loops
yosys -q -l "$out/yosys.log" -p "
    read_slang -D SYNTHESIS --blackboxed-module CCU2C $root/sim/primitives/CCU2C.v \
        $root/rtl/common/energy_compare.v $root/rtl/core/core.v -G IMAGE=$image_value --top core
    synth_ecp5 -nowidelut -top core -json $out/core.json
    tee -q -o $out/utilization.txt stat
"
python3 "$root/scripts/open_carry_ends.py" "$out/core.json"

# nextpnr is single-threaded, so at most three seeds run side by side
for seed in $seeds; do echo "$seed"; done | xargs -P 3 -I SEED \
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
        --placer static --seed SEED --freq 167 \
        --json "$out/core.json" \
        --report "$out/report_seedSEED.json" --detailed-timing-report \
        --log "$out/nextpnr_seedSEED.log" -q || true

python3 "$root/flow/ooc/core_report.py" "$out" 167 $seeds | tee "$out/summary.txt"
