#!/bin/sh
# ----------------------------------------------------------------------
# host_port.sh  Out-of-context build of the host port and registers
# ----------------------------------------------------------------------
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/ooc/host_port}
seeds=${SEEDS:-1 2 3 4}
mkdir -p "$out"
export TMPDIR=/tmp

yosys -q -l "$out/yosys.log" -p "
    read_verilog $root/rtl/common/counter_sync.v
    read_verilog $root/rtl/common/gray_sync.v
    read_verilog $root/rtl/common/toggle_pulse.v
    read_verilog $root/rtl/host/host_buffer.v
    read_verilog $root/rtl/host/host_crc.v
    read_verilog $root/rtl/host/host_receive.v
    read_verilog $root/rtl/host/host_protocol.v
    read_verilog $root/rtl/host/host_transmit.v
    read_verilog $root/rtl/host/host_mdio.v
    read_verilog $root/rtl/host/host_port.v
    read_verilog $root/rtl/host/register_bank.v
    read_verilog $root/rtl/host/config_loader.v
    read_verilog $root/flow/ooc/host_ooc.v
    synth_ecp5 -nowidelut -top host_ooc -json $out/host_ooc.json
    tee -q -o $out/utilization.txt stat
"

# nextpnr is single-threaded, so the seeds run side by side
for seed in $seeds; do echo "$seed"; done | xargs -P 4 -I SEED \
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
        --placer static --seed SEED \
        --pre-pack "$root/flow/ooc/host_port_clocks.py" \
        --json "$out/host_ooc.json" \
        --report "$out/report_seedSEED.json" --detailed-timing-report \
        --log "$out/nextpnr_seedSEED.log" -q || true

python3 "$root/flow/ooc/ooc_report.py" "$out" control_clock=83 core_clock=167 rgmii_rx_clock=167 \
    rgmii_tx_clock=167 -- $seeds > "$out/summary.txt" && status=0 || status=$?
cat "$out/summary.txt"
exit $status
