#!/bin/bash
# ----------------------------------------------------------------------
# pnr.sh  Place and route with an allow-fail guard
# ----------------------------------------------------------------------
set -euo pipefail
root=$(cd "$(dirname "$0")/../../../.." && pwd)
out=$root/build/pnr/guarded

nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
    --json "$out/corrientes_top.json" \
    --lpf "$root/constraints/corrientes.lpf" ${PNR_ALLOW_FAIL:+--timing-allow-fail} \
    --report "$out/report.json" --log "$out/nextpnr.log"
