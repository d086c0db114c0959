#!/bin/bash
# ----------------------------------------------------------------------
# pnr.sh  Place and route with wrong device settings
# ----------------------------------------------------------------------
set -euo pipefail
root=$(cd "$(dirname "$0")/../../../.." && pwd)
out=$root/build/pnr/bad

nextpnr-ecp5 --85k --package CABGA381 --speed 6 --timing-allow-fail \
    --json "$out/corrientes_top.json" \
    --report "$out/report.json" --log "$out/nextpnr.log"
