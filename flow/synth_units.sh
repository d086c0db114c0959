#!/bin/sh
# ----------------------------------------------------------------------
# synth_units.sh  Hierarchical synthesis for per-unit figures
# ----------------------------------------------------------------------
set -eu
image=${1:?usage: synth_units.sh barrel|endcap [outdir]}
case "$image" in
    barrel) image_value=0 ;;
    endcap) image_value=1 ;;
    *) echo "synth_units.sh: unknown image '$image'" >&2; exit 2 ;;
esac
root=$(cd "$(dirname "$0")/.." && pwd)
out=${2:-$root/build/synth_units/$image}
mkdir -p "$out"
export TMPDIR=/tmp
cd "$root"

sources=$(find "$root/rtl" -name '*.v' ! -name pin_skeleton_top.v | sort | tr '\n' ' ')
cells=$(yosys-config --datdir)/ecp5/cells_bb.v

# Same options as flow/synth.sh, but the hierarchy is kept, so that each
# unit is counted on its own. Figures differ a little from the flat netlist.
yosys -q -l "$out/yosys.log" -p "
    read_slang -D SYNTHESIS --best-effort-hierarchy --blackboxed-module CCU2C --blackboxed-module DP16KD $root/sim/primitives/CCU2C.v $root/sim/primitives/DP16KD.v $cells $sources --top corrientes_top -G IMAGE=$image_value
    synth_ecp5 -nowidelut -noflatten -top corrientes_top
    tee -o $out/stat.txt stat
"
python3 "$root/scripts/unit_table.py" "$out/stat.txt" > "$out/units.txt"
