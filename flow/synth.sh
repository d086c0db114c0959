#!/bin/sh
# ----------------------------------------------------------------------
# synth.sh  Full-chip synthesis of one image
# ----------------------------------------------------------------------
set -eu
image=${1:?usage: synth.sh barrel|endcap [outdir]}
case "$image" in
    barrel) image_value=0 ;;
    endcap) image_value=1 ;;
    *) echo "synth.sh: unknown image '$image'" >&2; exit 2 ;;
esac
root=$(cd "$(dirname "$0")/.." && pwd)
out=${2:-$root/build/synth/$image}
mkdir -p "$out"
export TMPDIR=/tmp
cd "$root"

sources=$(find "$root/rtl" -name '*.v' ! -name pin_skeleton_top.v | sort | tr '\n' ' ')

cells=$(yosys-config --datdir)/ecp5/cells_bb.v
carry_model=$root/sim/primitives/CCU2C.v
ram_model=$root/sim/primitives/DP16KD.v

# Skip when the sources, this script and the tool are unchanged. The stamp
# holds a content hash, because a fresh checkout gives every file a new date.
stamp=$( (cat $sources "$0" "$carry_model" "$ram_model" "$root/scripts/open_carry_ends.py" "$root/scripts/prove_carry_ends.py"; echo "$image_value"; yosys -V) \
    | sha256sum | cut -d' ' -f1)
if [ -s "$out/corrientes_top.json" ] && [ "$(cat "$out/inputs.sha256" 2>/dev/null)" = "$stamp" ]; then
    echo "synth.sh: $image is up to date"
    exit 0
fi
rm -f "$out/inputs.sha256"

yosys -q -l "$out/yosys.log" -p "
    read_slang -D SYNTHESIS --blackboxed-module CCU2C --blackboxed-module DP16KD $carry_model $ram_model $cells $sources --top corrientes_top -G IMAGE=$image_value
    synth_ecp5 -nowidelut -top corrientes_top -json $out/corrientes_top.json
    tee -o $out/utilization.txt stat
"
# A net with several drivers is a design error, never a warning to live with
conflicts="multiple conflicting drivers|Driver-driver conflict"
if grep -Eq "$conflicts" "$out/yosys.log"; then
    grep -E "$conflicts" "$out/yosys.log" | head -20 >&2
    echo "synth.sh: $image has nets with several drivers" >&2
    exit 1
fi

# Carry chains whose ends the logic never reads are opened, so that
# nextpnr packs them without feed cells. Every chain changed is proved
# against its original on both CCU2C models, and the build fails otherwise.
cp "$out/corrientes_top.json" "$out/corrientes_top.synth.json"
python3 "$root/scripts/open_carry_ends.py" "$out/corrientes_top.json"
python3 "$root/scripts/prove_carry_ends.py" --workdir "$out/carry_proof" \
    "$out/corrientes_top.synth.json" "$out/corrientes_top.json"
echo "$stamp" > "$out/inputs.sha256"
