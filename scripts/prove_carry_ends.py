#!/usr/bin/env python3
# ----------------------------------------------------------------------
# prove_carry_ends.py  Carry chains before and after open_carry_ends
# ----------------------------------------------------------------------
import argparse
import collections
import itertools
import json
import os
import subprocess
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from open_carry_ends import count_users, find_chains  # noqa: E402

ROOT = Path(__file__).resolve().parents[1]
PROJECT_MODEL = ROOT / "sim" / "primitives" / "CCU2C.v"
OUTPUTS = ("S0", "S1", "COUT")


def fail(message):
    print(f"prove_carry_ends: {message}", file=sys.stderr)
    sys.exit(1)


def load(path):
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    modules = {name: module for name, module in design.get("modules", {}).items() if "cells" in module}
    if not modules:
        fail(f"{path} holds no module")
    return modules


def chains_by_head(module):
    return {chain[0]: chain for chain in find_chains(module["cells"])}


# ----------------------------------------------------------------------
# Chain shapes
# ----------------------------------------------------------------------
# A chain is cut out with the bits it reads from outside as inputs and the
# bits that the rest of the design reads as outputs. Bits are renumbered in
# order of first use, so chains of the same shape give the same text and
# are proved once. An open input ("x") becomes a free input of its own, so
# the proof also shows that nothing depends on it.

def outside_reads(module, chain, users):
    inside = collections.Counter()
    for name in chain:
        cell = module["cells"][name]
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "output":
                inside.update(bit for bit in bits if isinstance(bit, int))
    return lambda bit: users[bit] - inside[bit]


def cut(module, chain, outputs):
    driven = set()
    for name in chain:
        for port in OUTPUTS:
            driven.update(bit for bit in module["cells"][name]["connections"][port] if isinstance(bit, int))
    missing = [bit for bit in outputs if bit not in driven]
    if missing:
        return None
    cells = []
    for name in chain:
        cell = module["cells"][name]
        cells.append({
            "parameters": {key: cell["parameters"][key] for key in sorted(cell["parameters"])},
            "connections": {port: list(cell["connections"][port]) for port in sorted(cell["connections"])},
        })
    return cells


def shape(gold, gate, outputs):
    numbers = {}
    inputs = []
    free = itertools.count()

    def renumber(cells, role):
        result = []
        for cell in cells:
            connections = {}
            for port, bits in cell["connections"].items():
                mapped = []
                for bit in bits:
                    if bit in ("0", "1"):
                        mapped.append(bit)
                    elif bit == "x" or bit == "z":
                        mapped.append(f"free{next(free)}" if port not in OUTPUTS else "x")
                    else:
                        if bit not in numbers:
                            numbers[bit] = f"n{len(numbers)}"
                            if bit not in driven[role] and bit not in outputs:
                                inputs.append(numbers[bit])
                        mapped.append(numbers[bit])
                connections[port] = mapped
            result.append({"parameters": cell["parameters"], "connections": connections})
        return result

    driven = {}
    for role, cells in (("gold", gold), ("gate", gate)):
        driven[role] = {bit for cell in cells for port in OUTPUTS
                        for bit in cell["connections"][port] if isinstance(bit, int)}
    for bit in outputs:
        numbers[bit] = f"n{len(numbers)}"
    gold_cells = renumber(gold, "gold")
    gate_cells = renumber(gate, "gate")
    return {
        "outputs": [numbers[bit] for bit in outputs],
        "inputs": inputs,
        "free": [f"free{number}" for number in range(next(free))],
        "gold": gold_cells,
        "gate": gate_cells,
    }


def collect(before, after):
    shapes = {}
    counts = collections.Counter()
    for name, module in before.items():
        if name not in after:
            fail(f"module {name} is missing after the pass")
        moved = after[name]
        others_before = {key: cell for key, cell in module["cells"].items() if cell["type"] != "CCU2C"}
        others_after = {key: cell for key, cell in moved["cells"].items() if cell["type"] != "CCU2C"}
        if others_before != others_after:
            fail(f"{name}: cells other than CCU2C differ after the pass")
        if module.get("ports") != moved.get("ports"):
            fail(f"{name}: ports differ after the pass")

        users = count_users(module)
        heads_after = chains_by_head(moved)
        seen = set()
        for head, chain in chains_by_head(module).items():
            if head not in heads_after:
                fail(f"{name}: chain {head} is missing after the pass")
            chain_after = heads_after[head]
            seen.update(chain_after)
            reads = outside_reads(module, chain, users)
            outputs = [bit for cell_name in chain for port in OUTPUTS
                       for bit in module["cells"][cell_name]["connections"][port]
                       if isinstance(bit, int) and reads(bit) > 0]
            gold = cut(module, chain, outputs)
            gate = cut(moved, chain_after, outputs)
            if gate is None:
                fail(f"{name}: chain {head} no longer drives a bit that the design reads")
            if gold == gate:
                counts["unchanged"] += 1
                continue
            counts["changed"] += 1
            entry = shape(gold, gate, outputs)
            shapes.setdefault(json.dumps(entry, sort_keys=True), entry)
        extra = [cell for cell, value in moved["cells"].items() if value["type"] == "CCU2C" and cell not in seen]
        if extra:
            fail(f"{name}: CCU2C outside every chain after the pass: {extra[0]}")
    return list(shapes.values()), counts


# ----------------------------------------------------------------------
# Proof netlist
# ----------------------------------------------------------------------

def module_json(entry, role):
    names = entry["outputs"] + entry["inputs"] + entry["free"]
    bits = {name: number + 2 for number, name in enumerate(names)}
    fresh = itertools.count(len(names) + 2)
    ports = {name: {"direction": "output", "bits": [bits[name]]} for name in entry["outputs"]}
    ports.update({name: {"direction": "input", "bits": [bits[name]]} for name in entry["inputs"] + entry["free"]})
    cells = {}
    for number, cell in enumerate(entry[role]):
        connections = {}
        for port, values in cell["connections"].items():
            mapped = []
            for value in values:
                if value in ("0", "1"):
                    mapped.append(value)
                elif value == "x":
                    mapped.append(next(fresh))
                else:
                    if value not in bits:
                        bits[value] = next(fresh)
                    mapped.append(bits[value])
            connections[port] = mapped
        cells[f"cell{number}"] = {
            "type": "CCU2C",
            "parameters": cell["parameters"],
            "attributes": {},
            "port_directions": {port: "output" if port in OUTPUTS else "input" for port in connections},
            "connections": connections,
        }
    return {"ports": ports, "cells": cells, "netnames": {}}


def write_proof_netlist(shapes, path):
    modules = {}
    for number, entry in enumerate(shapes):
        modules[f"gold{number}"] = module_json(entry, "gold")
        modules[f"gate{number}"] = module_json(entry, "gate")
    with open(path, "w") as handle:
        json.dump({"creator": "scripts/prove_carry_ends.py", "modules": modules}, handle)


# One copy of every changed chain shape as it was before the pass, in one
# module whose ports are the inputs and outputs of the chains
def write_extract(shapes, path, source):
    bits = itertools.count(2)
    ports = {}
    cells = {}
    for number, entry in enumerate(shapes):
        numbers = {name: next(bits) for name in entry["outputs"] + entry["inputs"]}
        for name in entry["outputs"]:
            ports[f"chain{number}_{name}"] = {"direction": "output", "bits": [numbers[name]]}
        for name in entry["inputs"]:
            ports[f"chain{number}_{name}"] = {"direction": "input", "bits": [numbers[name]]}
        for position, cell in enumerate(entry["gold"]):
            connections = {}
            for port, values in cell["connections"].items():
                mapped = []
                for value in values:
                    if value in ("0", "1", "x") or value.startswith("free"):
                        mapped.append("x" if value.startswith("free") else value)
                    else:
                        if value not in numbers:
                            numbers[value] = next(bits)
                        mapped.append(numbers[value])
                connections[port] = mapped
            cells[f"chain{number}.cell{position}"] = {
                "type": "CCU2C",
                "parameters": cell["parameters"],
                "attributes": {},
                "port_directions": {port: "output" if port in OUTPUTS else "input" for port in connections},
                "connections": connections,
            }
    creator = f"scripts/prove_carry_ends.py --extract, generated from {source}; do not edit"
    with open(path, "w") as handle:
        json.dump({"creator": creator, "modules": {"carry_chains": {
            "ports": ports, "cells": cells, "netnames": {}}}}, handle)
        handle.write("\n")


def run_yosys(commands, log):
    result = subprocess.run(["yosys", "-q", "-w", "limited support for tri-state", "-l", str(log),
                             "-p", "; ".join(commands)], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    return result.returncode == 0


# All shapes are proved in one run per model. When that run fails, each
# shape is proved on its own to name the ones that differ.
def prove(shapes, workdir):
    netlist = Path(workdir) / "carry_shapes.json"
    write_proof_netlist(shapes, netlist)
    library = Path(subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                                  check=True).stdout.strip()) / "ecp5" / "cells_sim.v"
    models = {"project": f"read_verilog {PROJECT_MODEL}", "yosys": f"read_verilog -DNO_INCLUDES {library}"}

    def proved(log, count):
        text = log.read_text() if log.exists() else ""
        return text.count("SAT proof finished - no model found: SUCCESS!") == count

    def commands(read, numbers):
        steps = [read, f"read_json {netlist}", "hierarchy"]
        for number in numbers:
            steps.append(f"miter -equiv -flatten -make_assert gold{number} gate{number} miter{number}")
            steps.append(f"sat -verify -prove-asserts -show-ports miter{number}")
        return steps

    failures = 0
    for model, read in models.items():
        log = Path(workdir) / f"{model}.log"
        if run_yosys(commands(read, range(len(shapes))), log) and proved(log, len(shapes)):
            continue
        for number in range(len(shapes)):
            log = Path(workdir) / f"{model}.{number}.log"
            if not run_yosys(commands(read, [number]), log) or not proved(log, 1):
                failures += 1
                print(f"prove_carry_ends: shape {number} differs on the {model} model, see {log}",
                      file=sys.stderr)
        if not failures:
            fail(f"the {model} run failed, but every shape passed on its own")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Prove that every carry chain is unchanged in function")
    parser.add_argument("before", help="Yosys JSON netlist before scripts/open_carry_ends.py")
    parser.add_argument("after", help="the same netlist after it")
    parser.add_argument("--workdir", help="folder for the proof netlist and logs")
    parser.add_argument("--extract", metavar="JSON", help="also write one copy of each changed shape here")
    parser.add_argument("--source", default="the netlist given", help="origin named in the extract")
    arguments = parser.parse_args()

    shapes, counts = collect(load(arguments.before), load(arguments.after))
    if arguments.extract:
        write_extract(shapes, arguments.extract, arguments.source)
    workdir = arguments.workdir or tempfile.mkdtemp(prefix="prove_carry_ends.")
    os.makedirs(workdir, exist_ok=True)
    print(f"prove_carry_ends: {counts['changed']} chains changed in {len(shapes)} shapes, "
          f"{counts['unchanged']} unchanged")
    if not shapes:
        fail("no changed chain to prove")
    failures = prove(shapes, workdir)
    if failures:
        fail(f"{failures} proofs failed")
    print(f"prove_carry_ends: {len(shapes)} shapes proved on the project and the Yosys CCU2C models")


if __name__ == "__main__":
    main()
