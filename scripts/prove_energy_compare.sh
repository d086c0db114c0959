#!/bin/sh
# ----------------------------------------------------------------------
# prove_energy_compare.sh  Carry chain compare against the plain compare
# ----------------------------------------------------------------------
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
source=${1:-$root/rtl/common/energy_compare.v}
out=${2:-$root/build/prove_energy_compare}
mkdir -p "$out"
export TMPDIR=/tmp

model=$root/sim/primitives/CCU2C.v
library=$(yosys-config --datdir)/ecp5/cells_sim.v

# Gate design in, gold read beside it, one SAT proof per value of the
# open chain input
prove() {
    name=$1
    strict=$2
    gate=$3
    for carry_in in zero one; do
        yosys -q -w "limited support for tri-state" -l "$out/$name.$carry_in.log" -p "
            $gate
            setundef -undriven -$carry_in
            rename energy_compare gate
            design -stash gate
            read_verilog -nosynthesis $source
            hierarchy -top energy_compare -chparam STRICT $strict
            proc
            rename energy_compare gold
            design -copy-from gate -as gate gate
            miter -equiv -flatten -make_assert gold gate miter
            hierarchy -top miter
            sat -verify -prove-asserts -show-ports miter
        " > /dev/null
    done
}

for strict in 0 1; do

    # RTL on the project model
    prove model_$strict $strict "
        read_verilog $model $source
        hierarchy -top energy_compare -chparam STRICT $strict
        proc
        flatten"

    # RTL on the Yosys model
    prove yosys_$strict $strict "
        read_verilog -DNO_INCLUDES $library
        read_verilog $source
        hierarchy -top energy_compare -chparam STRICT $strict
        proc
        flatten"

    # Netlist after synthesis and open_carry_ends.py
    yosys -q -w "limited support for tri-state" -l "$out/synth_$strict.log" -p "
        read_slang --blackboxed-module CCU2C $model $source --top energy_compare -G STRICT=$strict
        synth_ecp5 -nowidelut -top energy_compare -json $out/netlist_$strict.json
    " > /dev/null
    python3 "$root/scripts/open_carry_ends.py" "$out/netlist_$strict.json"

    # Yosys rejects an output port tied to x, so each open output gets a
    # net of its own for the proof. The cell library is read afresh.
    python3 - "$out/netlist_$strict.json" "$out/proof_$strict.json" <<'EOF'
import itertools, json, sys
design = json.load(open(sys.argv[1]))
design["modules"] = {"energy_compare": design["modules"]["energy_compare"]}
fresh = itertools.count(1 << 30)
for module in design["modules"].values():
    for cell in module["cells"].values():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                cell["connections"][port] = [next(fresh) if bit == "x" else bit for bit in bits]
json.dump(design, open(sys.argv[2], "w"))
EOF
    prove netlist_$strict $strict "
        read_json $out/proof_$strict.json
        read_verilog -DNO_INCLUDES $library
        hierarchy -top energy_compare
        proc
        flatten"

    echo "prove_energy_compare: STRICT $strict proved on both models and the netlist"
done
