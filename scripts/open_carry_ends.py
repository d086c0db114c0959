#!/usr/bin/env python3
# ----------------------------------------------------------------------
# open_carry_ends.py  Open unused carry chain ends before packing
# ----------------------------------------------------------------------
import argparse
import collections
import json
import sys

# nextpnr-ecp5 adds a feed-in CCU2C to every chain whose first CIN has a
# net, constants included, and a feed-out CCU2C to every chain whose last
# COUT has a net, even one without loads. Yosys ties an open CIN to 0 and
# gives an open COUT a net of its own, so both are set to "x" here where
# the logic does not depend on them. The ports stay in the netlist, because
# nextpnr 0.11 aborts on a CCU2C whose COUT port is missing.


def fail(message):
    print(f"open_carry_ends: {message}", file=sys.stderr)
    sys.exit(1)


def pin_value(connection):
    if connection is None or connection[0] not in ("0", "1"):
        return None
    return int(connection[0])


def lut_values(init, pins):
    values = set()
    for index in range(16):
        if all(pin is None or (index >> position) & 1 == pin for position, pin in enumerate(pins)):
            values.add((init >> index) & 1)
    return values


def init_value(cell, name):
    value = cell["parameters"].get(name, "0" * 16)
    if isinstance(value, int):
        return value
    if not value or set(value) - {"0", "1"}:
        return None
    return int(value, 2)


# CIN only reaches the carry out of half 0 through a LUT4 that is 1, and
# reaches S0 unless INJECT1_0 is "YES"
def ignores_carry_in(cell, users):
    init = init_value(cell, "INIT0")
    if init is None:
        return False
    connections = cell["connections"]
    pins = [pin_value(connections.get(name)) for name in ("A0", "B0", "C0", "D0")]
    if lut_values(init, pins) != {0}:
        return False
    if cell["parameters"].get("INJECT1_0", "YES") == "YES":
        return True
    sum_bits = connections.get("S0", [])
    return all(not isinstance(bit, int) or users[bit] == 0 for bit in sum_bits)


def open_ends(module):
    users = collections.Counter()
    for cell in module["cells"].values():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port, "input") != "output":
                users.update(bit for bit in bits if isinstance(bit, int))
    for port in module.get("ports", {}).values():
        if port["direction"] != "input":
            users.update(bit for bit in port["bits"] if isinstance(bit, int))

    inputs = outputs = 0
    for name, cell in module["cells"].items():
        if cell["type"] != "CCU2C":
            continue
        connections = cell["connections"]
        if "CIN" not in connections or "COUT" not in connections:
            fail(f"{name} has no CIN or COUT port")

        if connections["CIN"] in (["0"], ["1"]) and ignores_carry_in(cell, users):
            connections["CIN"] = ["x"]
            inputs += 1

        carry_out = connections["COUT"][0]
        if isinstance(carry_out, int) and users[carry_out] == 0:
            connections["COUT"] = ["x"]
            outputs += 1
    return inputs, outputs


def main():
    parser = argparse.ArgumentParser(description="Open unused carry chain ends of a Yosys netlist")
    parser.add_argument("netlist", help="Yosys JSON netlist, rewritten in place")
    arguments = parser.parse_args()

    try:
        with open(arguments.netlist) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {arguments.netlist}: {error}")
    if not design.get("modules"):
        fail(f"{arguments.netlist} holds no module")

    inputs = outputs = 0
    for module in design["modules"].values():
        if "cells" not in module:
            continue
        opened = open_ends(module)
        inputs += opened[0]
        outputs += opened[1]

    with open(arguments.netlist, "w") as handle:
        json.dump(design, handle)
    print(f"open_carry_ends: {inputs} chain inputs and {outputs} chain outputs opened")


if __name__ == "__main__":
    main()
