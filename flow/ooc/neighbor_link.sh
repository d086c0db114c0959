#!/bin/sh
# ----------------------------------------------------------------------
# neighbor_link.sh  Out-of-context build of neighbor_link
# ----------------------------------------------------------------------
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/ooc/neighbor_link}
seeds=${SEEDS:-1 2 3}
mkdir -p "$out"
export TMPDIR=/tmp

yosys -q -l "$out/yosys.log" -p "
    read_verilog $root/rtl/neighbor/neighbor_timeline.v
    read_verilog $root/rtl/neighbor/neighbor_whitening.v
    read_verilog $root/rtl/neighbor/neighbor_check.v
    read_verilog $root/rtl/neighbor/neighbor_relay_pass.v
    read_verilog $root/rtl/neighbor/neighbor_relay.v
    read_verilog $root/rtl/neighbor/neighbor_transmit.v
    read_verilog $root/rtl/neighbor/neighbor_receive.v
    read_verilog $root/rtl/neighbor/neighbor_halo_fifo.v
    read_verilog $root/rtl/neighbor/neighbor_link.v
    read_verilog $root/rtl/platform/lane_io.v
    chparam -set LANES 0 neighbor_link
    synth_ecp5 -nowidelut -top neighbor_link -json $out/neighbor_link.json
    tee -q -o $out/utilization.txt stat
"

# nextpnr is single-threaded, so at most three seeds run side by side
for seed in $seeds; do echo "$seed"; done | xargs -P 3 -I SEED \
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
        --placer static --seed SEED \
        --pre-pack "$root/flow/ooc/neighbor_link_clocks.py" \
        --json "$out/neighbor_link.json" \
        --report "$out/report_seedSEED.json" --detailed-timing-report \
        --log "$out/nextpnr_seedSEED.log" -q || true

python3 "$root/flow/ooc/ooc_report.py" "$out" core_clock=167 link_clock=200 -- $seeds \
    > "$out/summary.txt" && status=0 || status=$?
cat "$out/summary.txt"
exit $status
