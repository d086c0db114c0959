#!/usr/bin/env python3
# ----------------------------------------------------------------------
# open_carry_ends.py  Open unused carry chain ends before packing
# ----------------------------------------------------------------------
import argparse
import collections
import itertools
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


def count_users(module):
    users = collections.Counter()
    for cell in module["cells"].values():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port, "input") != "output":
                users.update(bit for bit in bits if isinstance(bit, int))
    for port in module.get("ports", {}).values():
        if port["direction"] != "input":
            users.update(bit for bit in port["bits"] if isinstance(bit, int))
    return users


def open_ends(module):
    users = count_users(module)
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


# ----------------------------------------------------------------------
# Chain ends moved into the chain
# ----------------------------------------------------------------------
# A constant carry in becomes a first half with propagate 0 and generate
# equal to the constant, and a carry out that the logic reads leaves on the
# sum of a last half with propagate 0. Every other half keeps its INIT,
# INJECT1, pins and sum, and moves one place along when a first half is
# added. Unread halves at the open end are dropped, and a chain is changed
# only where the CCU2C and feed cells together go down.
#
# nextpnr folds constant CCU2C pins into INIT, but the generate LUT2 keeps
# INIT[3:0], so new halves tie all four pins high and put the generate
# value in INIT[3] and propagate 0 in INIT[15].

GENERATE_INIT = {0: "0000000000000000", 1: "0000000000001000"}
PASS_INIT = "0000000000000000"


def new_half(init):
    return {"init": init, "inject": "NO", "pins": {pin: ["1"] for pin in "ABCD"}, "sum": ["x"]}


def read_half(cell, index):
    connections = cell["connections"]
    return {
        "init": cell["parameters"].get(f"INIT{index}", "0" * 16),
        "inject": cell["parameters"].get(f"INJECT1_{index}", "YES"),
        "pins": {pin: connections.get(f"{pin}{index}", ["x"]) for pin in "ABCD"},
        "sum": connections.get(f"S{index}", ["x"]),
    }


def write_half(cell, index, half):
    cell["parameters"][f"INIT{index}"] = half["init"]
    cell["parameters"][f"INJECT1_{index}"] = half["inject"]
    for pin in "ABCD":
        cell["connections"][f"{pin}{index}"] = half["pins"][pin]
    cell["connections"][f"S{index}"] = half["sum"]


def find_chains(cells):
    carry_drivers = {}
    for name, cell in cells.items():
        if cell["type"] == "CCU2C" and isinstance(cell["connections"]["COUT"][0], int):
            carry_drivers[cell["connections"]["COUT"][0]] = name
    following = {}
    for name, cell in cells.items():
        if cell["type"] == "CCU2C" and cell["connections"]["CIN"][0] in carry_drivers:
            following[carry_drivers[cell["connections"]["CIN"][0]]] = name
    chains = []
    for name, cell in cells.items():
        if cell["type"] != "CCU2C" or cell["connections"]["CIN"][0] in carry_drivers:
            continue
        chain = [name]
        while chain[-1] in following:
            chain.append(following[chain[-1]])
        chains.append(chain)
    return chains


def highest_bit(module):
    bits = [0]
    for cell in module["cells"].values():
        for connection in cell["connections"].values():
            bits.extend(bit for bit in connection if isinstance(bit, int))
    for group in ("ports", "netnames"):
        for entry in module.get(group, {}).values():
            bits.extend(bit for bit in entry["bits"] if isinstance(bit, int))
    return max(bits)


def move_ends(module):
    cells = module["cells"]
    users = count_users(module)
    fresh = itertools.count(highest_bit(module) + 1)
    moved = collections.Counter()

    for chain in find_chains(cells):
        first = cells[chain[0]]["connections"]
        last = cells[chain[-1]]["connections"]
        if len(first["CIN"]) != 1 or len(last["COUT"]) != 1:
            fail(f"{chain[0]} has a carry port wider than one bit")
        constant = pin_value(first["CIN"])
        carry_out = last["COUT"][0]

        # A carry between two cells that the logic also reads would move
        # with the halves, so such chains are left alone
        links = [cells[name]["connections"]["COUT"][0] for name in chain[:-1]]
        if any(users[link] != 1 for link in links):
            moved["skipped"] += 1
            continue
        reads_out = isinstance(carry_out, int) and users[carry_out] > 0

        halves = [read_half(cells[name], index) for name in chain for index in (0, 1)]
        if constant is not None:
            halves.insert(0, new_half(GENERATE_INIT[constant]))
        if reads_out:
            halves.append(new_half(PASS_INIT) | {"sum": [carry_out]})
        else:
            while halves and not any(isinstance(bit, int) and users[bit] for bit in halves[-1]["sum"]):
                halves.pop()
        if len(halves) % 2:
            halves.append(new_half(PASS_INIT))

        feeds = (first["CIN"][0] != "x") + reads_out
        length = len(halves) // 2
        remaining_feeds = constant is None and first["CIN"][0] != "x"
        if length == 0 or length + remaining_feeds >= len(chain) + feeds:
            continue

        # Cells past the original end copy the last one and are linked
        # by new nets
        names = list(chain)
        for number in range(length - len(chain)):
            name = f"{chain[-1]}$carry_end{number}"
            if name in cells:
                fail(f"{name} already exists")
            cells[name] = json.loads(json.dumps(cells[chain[-1]]))
            cells[name]["connections"]["CIN"] = [next(fresh)]
            cells[names[-1]]["connections"]["COUT"] = cells[name]["connections"]["CIN"]
            names.append(name)
        for name in names[length:]:
            del cells[name]
        names = names[:length]

        if constant is not None:
            cells[names[0]]["connections"]["CIN"] = ["x"]
        cells[names[-1]]["connections"]["COUT"] = ["x"]
        for position, half in enumerate(halves):
            write_half(cells[names[position // 2]], position % 2, half)

        kind = "both" if constant is not None and reads_out else "in" if constant is not None else "out"
        moved[kind] += 1
        moved["added"] += length - len(chain)
    return moved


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
    moved = collections.Counter()
    for module in design["modules"].values():
        if "cells" not in module:
            continue
        opened = open_ends(module)
        inputs += opened[0]
        outputs += opened[1]
        moved.update(move_ends(module))

    with open(arguments.netlist, "w") as handle:
        json.dump(design, handle)
    print(f"open_carry_ends: {inputs} chain inputs and {outputs} chain outputs opened")
    print(f"open_carry_ends: {moved['in']} chains take a constant carry in, {moved['out']} bring the carry out "
          f"on S1 and {moved['both']} do both, with {moved['added']} CCU2C added")
    if moved["skipped"]:
        print(f"open_carry_ends: {moved['skipped']} chains left alone, because the logic reads a carry inside them")


if __name__ == "__main__":
    main()
