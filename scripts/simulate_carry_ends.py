#!/usr/bin/env python3
# ----------------------------------------------------------------------
# simulate_carry_ends.py  Small carry netlists before and after the pass
# ----------------------------------------------------------------------
import argparse
import itertools
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "carry"
ENVIRONMENT = dict(os.environ, TMPDIR="/tmp")


def fail(message):
    print(f"simulate_carry_ends: {message}", file=sys.stderr)
    sys.exit(1)


def run(command, log):
    result = subprocess.run(command, capture_output=True, text=True, env=ENVIRONMENT)
    Path(log).write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"{command[0]} failed, see {log}")
    return result.stdout


# Yosys rejects an output port tied to x, so each open output gets a net
# of its own
def readable(netlist, copy):
    design = json.loads(Path(netlist).read_text())
    for module in design["modules"].values():
        bits = [bit for cell in module.get("cells", {}).values() for connection in cell["connections"].values()
                for bit in connection if isinstance(bit, int)]
        fresh = itertools.count(max(bits, default=1) + 1)
        for cell in module.get("cells", {}).values():
            for port, connection in cell["connections"].items():
                if cell.get("port_directions", {}).get(port) == "output":
                    cell["connections"][port] = [next(fresh) if bit == "x" else bit for bit in connection]
    Path(copy).write_text(json.dumps(design))
    return copy


def main():
    parser = argparse.ArgumentParser(description="Simulate a small netlist before and after open_carry_ends.py")
    parser.add_argument("out", help="folder for netlists and logs")
    parser.add_argument("--gate", help="use this netlist as the one after the pass")
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    library = Path(subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                                  check=True).stdout.strip()) / "ecp5"

    # Synthesis and the pass
    gold = out / "gold.json"
    run(["yosys", "-q", "-l", str(out / "synth.log"), "-p",
         f"read_verilog {CASES / 'arith.v'}; synth_ecp5 -nowidelut -top arith -json {gold}"], out / "synth.out")
    gate = out / "gate.json"
    if arguments.gate:
        shutil.copyfile(arguments.gate, gate)
    else:
        shutil.copyfile(gold, gate)
        report = run([sys.executable, str(ROOT / "scripts" / "open_carry_ends.py"), str(gate)], out / "pass.log")
        moved = re.search(r"(\d+) chains take a constant carry in, (\d+) bring the carry out on S1 "
                          r"and (\d+) do both", report)
        if not moved or int(moved.group(1)) == 0 or int(moved.group(3)) == 0:
            fail(f"the pass changed no chain of one kind: {report.strip()}")

    model = ROOT / "sim" / "primitives" / "CCU2C.v"

    # LUT4 and TRELLIS_FF are flattened from the Yosys library, and CCU2C
    # stays an instance of the project model. The library is read without
    # its includes, because cells_sim.v includes the flip-flops twice.
    for role, netlist in (("gold", gold), ("gate", gate)):
        netlist = readable(netlist, out / f"{role}_read.json")
        run(["yosys", "-q", "-w", "limited support for tri-state", "-l", str(out / f"{role}_netlist.log"), "-p",
             f"read_json {netlist}; read_verilog -DNO_INCLUDES {library / 'cells_sim.v'}; "
             f"read_verilog {library / 'cells_ff.vh'}; delete CCU2C; read_verilog -lib {model}; "
             f"hierarchy -top arith; proc; flatten; opt_clean; rename arith arith_{role}; "
             f"write_verilog -noattr -selected {out / f'arith_{role}.v'}"], out / f"{role}_netlist.out")

    simulation = out / "arith_tb.vvp"
    run(["iverilog", "-g2012", "-o", str(simulation), str(model),
         str(out / "arith_gold.v"), str(out / "arith_gate.v"), str(CASES / "arith_tb.v")], out / "iverilog.log")
    report = run(["vvp", "-n", str(simulation)], out / "vvp.log")
    print(report.strip())
    if "arith_tb: PASS" not in report:
        fail("the netlists differ in simulation")


if __name__ == "__main__":
    main()
