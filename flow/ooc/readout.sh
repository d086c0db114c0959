#!/bin/sh
# ----------------------------------------------------------------------
# readout.sh  Out-of-context build of readout and monitor
# ----------------------------------------------------------------------
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
unit=${1:?unit readout or monitor}
out=${2:-$root/build/ooc/$unit}
seeds=${SEEDS:-"1 2 3"}
mkdir -p "$out"
export TMPDIR=/tmp

case $unit in
    readout)
        sources="$root/rtl/readout/readout.v $root/rtl/readout/hit_history.v $root/rtl/readout/event_buffer.v"
        clocks="clock=167 event_clock=167" ;;
    monitor)
        sources="$root/rtl/monitor/monitor.v $root/rtl/monitor/histogram_array.v"
        clocks="clock=167 control_clock=83" ;;
    *)
        echo "readout.sh: unknown unit $unit"; exit 2 ;;
esac

yosys -q -l "$out/yosys.log" -p "
    read_verilog $sources $root/rtl/common/gray_sync.v
    synth_ecp5 -nowidelut -top $unit -json $out/$unit.json
    tee -q -o $out/utilization.txt stat
"

# Clock targets a third above the core, rgmii_tx and control clocks
for seed in $seeds; do echo "$seed"; done | xargs -P 3 -I SEED \
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
        --placer static --seed SEED \
        --pre-pack "$root/flow/ooc/readout_clocks.py" \
        --json "$out/$unit.json" \
        --report "$out/report_seedSEED.json" --detailed-timing-report \
        --log "$out/nextpnr_seedSEED.log" -q || true

python3 "$root/flow/ooc/ooc_report.py" "$out" $clocks -- $seeds \
    > "$out/summary.txt" && status=0 || status=$?
cat "$out/summary.txt"
exit $status
