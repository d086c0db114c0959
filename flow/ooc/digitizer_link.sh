#!/bin/sh
# ----------------------------------------------------------------------
# digitizer_link.sh  Out-of-context build of one digitizer link
# ----------------------------------------------------------------------
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/ooc/digitizer_link}
seeds=${SEEDS:-"1 2 3"}
link=$root/rtl/link
mkdir -p "$out/fabric" "$out/timing" "$out/links"
export TMPDIR=/tmp

# Synthesis. The lane deserializers and delays need package pins, so the
# link's top is the logic behind them. The header timing is shared by the
# eight links of a side and is built on its own, and then with all eight.
yosys -q -l "$out/fabric/yosys.log" -p "
    read_verilog $link/digitizer_fabric.v $link/digitizer_receiver.v $link/range_compare.v
    read_verilog $link/lane_align.v $link/lane_delay.v $link/record_fifo.v
    synth_ecp5 -nowidelut -top digitizer_fabric -json $out/fabric/netlist.json
    tee -q -o $out/fabric/utilization.txt stat
"
yosys -q -l "$out/timing/yosys.log" -p "
    read_verilog $link/digitizer_timing.v $link/range_compare.v
    synth_ecp5 -nowidelut -top digitizer_timing -json $out/timing/netlist.json
    tee -q -o $out/timing/utilization.txt stat
"
yosys -q -l "$out/links/yosys.log" -p "
    read_verilog $root/flow/ooc/digitizer_links_ooc.v $link/digitizer_timing.v
    read_verilog $link/digitizer_fabric.v $link/digitizer_receiver.v $link/range_compare.v
    read_verilog $link/lane_align.v $link/lane_delay.v $link/record_fifo.v
    synth_ecp5 -nowidelut -top digitizer_links_ooc -json $out/links/netlist.json
    tee -q -o $out/links/utilization.txt stat
"

# Place and route, one run per core
for seed in $seeds; do
    echo "fabric $seed digitizer_link_clocks.py"
    echo "timing $seed digitizer_timing_clocks.py"
    echo "links $seed digitizer_link_clocks.py"
done | xargs -P 3 -L 1 sh -c '
    root=$1 out=$2 unit=$3 seed=$4 clocks=$5
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
        --placer static --seed "$seed" \
        --pre-pack "$root/flow/ooc/$clocks" \
        --json "$out/$unit/netlist.json" \
        --report "$out/$unit/report_seed$seed.json" --detailed-timing-report \
        --log "$out/$unit/nextpnr_seed$seed.log" -q || true' sh "$root" "$out"

status=0
python3 "$root/flow/ooc/ooc_report.py" "$out/fabric" link_clock=200 core_clock=167 -- $seeds \
    > "$out/summary.txt" || status=$?
python3 "$root/flow/ooc/ooc_report.py" "$out/timing" clock=200 -- $seeds \
    >> "$out/summary.txt" || status=$?
python3 "$root/flow/ooc/ooc_report.py" "$out/links" link_clock=200 core_clock=167 -- $seeds \
    >> "$out/summary.txt" || status=$?
cat "$out/summary.txt"
exit $status
