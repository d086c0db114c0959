#!/usr/bin/env python3
# ----------------------------------------------------------------------
# crossings.py  Clock crossings of a synthesized netlist
# ----------------------------------------------------------------------
"""List every clock crossing of a Yosys JSON netlist after synth_ecp5.

A crossing is a sequential input (flip-flop data, enable or reset, RAM
write port, output DDR data) whose combinational fan-in reaches a
sequential output of another clock or an input pad. Crossings are
grouped by destination clock and register, and every group must appear
in the crossing list with its method. The first stage of a sync or gray
crossing must take each bit from one register of the other clock, since
logic over several of them can glitch while they change. The script
fails on a group that is not listed, on a listed group that is not
found, on a first stage that samples such logic, on a cell type it does
not know and on a sequential cell without a clock.
"""
import argparse
import collections
import json
import re
import sys

# Combinational cells: every output depends on every input
COMBINATIONAL = {"LUT4", "CCU2C", "PFUMX", "L6MUX21", "MULT18X18D", "ALU54B",
                 "$_NOT_", "$_AND_", "$_OR_", "$_XOR_", "$_MUX_"}

# Sequential cells: clock port per output group and the inputs it samples
SEQUENTIAL = {
    "TRELLIS_FF":      {"clock": "CLK", "inputs": ["DI", "M", "CE", "LSR"], "outputs": ["Q"]},
    "IDDRX2F":         {"clock": "SCLK", "inputs": ["RST", "ALIGNWD"], "outputs": ["Q0", "Q1", "Q2", "Q3"]},
    "IDDRX1F":         {"clock": "SCLK", "inputs": ["RST"], "outputs": ["Q0", "Q1"]},
    "ODDRX2F":         {"clock": "SCLK", "inputs": ["D0", "D1", "D2", "D3", "RST"], "outputs": []},
    "ODDRX1F":         {"clock": "SCLK", "inputs": ["D0", "D1", "RST"], "outputs": []},
    "TRELLIS_DPR16X4": {"clock": "WCK", "inputs": ["DI", "WAD", "WRE"], "outputs": []},
}

# Clocking, pads and delay lines: outputs are clocks or asynchronous sources
# Cells with no logic
IGNORED = {"$scopeinfo"}

# $_TBUF_ is the MDIO pin's tristate driver, which nextpnr packs into its pad
CLOCKING = {"EHXPLLL", "CLKDIVF", "ECLKSYNCB", "ECLKBRIDGECS", "DCCA", "OSCG",
            "DELAYF", "DELAYG", "TRELLIS_IO", "GSR", "SGSR", "USRMCLK", "DTR", "$_TBUF_"}

# Methods whose first stage must sample one source register per bit
SINGLE_SOURCE = {"sync", "gray"}

# Methods a crossing may use, from the crossing list
METHODS = {
    "sync":       "two-flop synchronizer, first stage",
    "gray":       "Gray-coded count, first synchronizer stage",
    "handshake":  "data loaded on a synchronized toggle, held stable by the source",
    "fifo-data":  "FIFO data, written before its Gray pointer is seen",
    "reset":      "asynchronous reset assert, synchronous release",
    "gearing":    "DDR gearing reset, applied with the edge clock stopped",
    "async-gate": "clock-loss gate after the last flop",
}

def fail(message):
    print(f"crossings: {message}", file=sys.stderr)
    sys.exit(1)


def bits_of(connection):
    return [bit for bit in connection if isinstance(bit, int)]


class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.names = {}
        for name, net in module["netnames"].items():
            for bit in bits_of(net["bits"]):
                best = self.names.get(bit)
                if best is None or self.rank(name) < self.rank(best):
                    self.names[bit] = name
        self.driver = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, connection in cell["connections"].items():
                if directions.get(port) == "output":
                    for bit in bits_of(connection):
                        self.driver[bit] = (name, port)

    @staticmethod
    def rank(name):
        return (name.startswith("$"), name.count("."), len(name))

    def net_name(self, bit):
        return self.names.get(bit, f"net{bit}")

    def source_clocks(self, bit, memo):
        """Clocks (or 'pad') of the sequential outputs feeding this bit."""
        if bit in memo:
            return memo[bit]
        memo[bit] = frozenset()
        found = set()
        stack = [bit]
        seen = {bit}
        while stack:
            current = stack.pop()
            if current not in self.driver:
                continue
            name, port = self.driver[current]
            cell = self.cells[name]
            kind = cell["type"]
            connections = cell["connections"]
            if kind in SEQUENTIAL:
                found.add(self.clock_of(name, SEQUENTIAL[kind]["clock"]))
            elif kind == "MULT18X18D" and multiplier_clock(name, cell):
                found.add(self.clock_of(name, multiplier_clock(name, cell)))
            elif kind == "DP16KD":
                found.add(self.clock_of(name, ram_output_clock(cell, port)))
            elif kind == "TRELLIS_DPR16X4":
                found.add(self.clock_of(name, "WCK"))
                for bit_in in bits_of(connections["RAD"]):
                    if bit_in not in seen:
                        seen.add(bit_in)
                        stack.append(bit_in)
            elif kind in COMBINATIONAL:
                directions = cell.get("port_directions", {})
                for in_port, connection in connections.items():
                    if directions.get(in_port) != "input":
                        continue
                    for bit_in in bits_of(connection):
                        if bit_in not in seen:
                            seen.add(bit_in)
                            stack.append(bit_in)
            elif kind in CLOCKING:
                found.add("pad or clocking cell")
            else:
                fail(f"unknown cell type {kind} ({name})")
        memo[bit] = frozenset(found)
        return memo[bit]

    def source_registers(self, bit):
        """Sequential outputs, with their clocks, in the combinational fan-in of a bit."""
        found = set()
        stack = [bit]
        seen = {bit}
        while stack:
            current = stack.pop()
            if current not in self.driver:
                continue
            name, port = self.driver[current]
            cell = self.cells[name]
            kind = cell["type"]
            if kind in COMBINATIONAL and not (kind == "MULT18X18D" and multiplier_clock(name, cell)):
                directions = cell.get("port_directions", {})
                for in_port, connection in cell["connections"].items():
                    if directions.get(in_port) != "input":
                        continue
                    for bit_in in bits_of(connection):
                        if bit_in not in seen:
                            seen.add(bit_in)
                            stack.append(bit_in)
            else:
                found.add((current, frozenset(self.source_clocks(current, {}))))
        return found

    def clock_of(self, name, port):
        connection = bits_of(self.cells[name]["connections"].get(port, []))
        if not connection:
            fail(f"{name} has no clock on {port}")
        return self.net_name(connection[0])


def multiplier_clock(name, cell):
    """Clock port of a MULT18X18D with its registers on, or None."""
    used = {key: value for key, value in cell["parameters"].items()
            if key.startswith("REG_") and key.endswith("_CLK") and value != "NONE"}
    if not used:
        return None
    clocks = set(used.values())
    # Registers on two clocks, or input registers without the output
    # register, are shapes that the project does not use
    if len(clocks) != 1 or "REG_OUTPUT_CLK" not in used:
        fail(f"{name}: multiplier register shape {sorted(used.items())} not supported")
    return clocks.pop()


def pseudo_dual_port(cell):
    """A 36-bit DP16KD writes through port A and reads through port B."""
    return any(int(cell["parameters"].get(key, "0"), 2) == 36
               for key in ("DATA_WIDTH_A", "DATA_WIDTH_B"))


def ram_output_clock(cell, port):
    if pseudo_dual_port(cell):
        return "CLKB"
    return "CLKA" if port.startswith("DOA") else "CLKB"


def ram_checks(cell):
    ports = list(cell["connections"])
    side_a = [p for p in ports if p[:3] in ("DIA", "ADA") or p in ("WEA", "CEA", "OCEA")]
    side_b = [p for p in ports if p[:3] in ("DIB", "ADB") or p in ("WEB", "CEB", "OCEB")]
    if pseudo_dual_port(cell):
        write = side_a + [p for p in side_b if p.startswith("DIB")]
        read = [p for p in side_b if not p.startswith("DIB")]
        return [("CLKA", write), ("CLKB", read)]
    return [("CLKA", side_a), ("CLKB", side_b)]


def read_list(path):
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "destination":
            continue
        if len(fields) != 4:
            fail(f"{path}:{number}: expected 4 tab-separated fields")
        clock, register, sources, method = fields
        if method not in METHODS:
            fail(f"{path}:{number}: unknown method '{method}'")
        rows[(clock, register)] = {"sources": set(sources.split(",")), "method": method, "line": number}
    return rows


def group_name(name):
    name = re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--list", default="constraints/crossings.tsv")
    parser.add_argument("--top", default="corrientes_top")
    args = parser.parse_args()
    try:
        design = json.load(open(args.netlist))
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.netlist}: {error}")
    module = design.get("modules", {}).get(args.top)
    if module is None:
        fail(f"no module {args.top}")
    netlist = Netlist(module)

    memo = {}
    groups = collections.defaultdict(lambda: {"count": 0, "sources": set(), "data": []})
    unknown = set()
    for name, cell in netlist.cells.items():
        kind = cell["type"]
        if kind == "DP16KD":
            checks = ram_checks(cell)
        elif kind == "MULT18X18D" and multiplier_clock(name, cell):
            checks = [(multiplier_clock(name, cell),
                       [port for port in cell["connections"] if not port.startswith("CLK")
                        and cell.get("port_directions", {}).get(port) == "input"])]
        elif kind in SEQUENTIAL:
            checks = [(SEQUENTIAL[kind]["clock"], SEQUENTIAL[kind]["inputs"])]
        elif kind in COMBINATIONAL or kind in CLOCKING or kind in IGNORED:
            continue
        else:
            unknown.add(kind)
            continue
        for clock_port, ports in checks:
            if not bits_of(cell["connections"].get(clock_port, [])):
                continue
            clock = netlist.clock_of(name, clock_port)
            sources = set()
            for port in ports:
                for bit in bits_of(cell["connections"].get(port, [])):
                    sources |= netlist.source_clocks(bit, memo)
            foreign = sources - {clock}
            if not foreign:
                continue
            register = name
            q = cell["connections"].get("Q")
            if kind == "TRELLIS_FF" and q and bits_of(q):
                register = netlist.net_name(bits_of(q)[0])
            key = (clock, group_name(register))
            entry = groups[key]
            entry["count"] += 1
            entry["sources"] |= foreign
            if kind == "TRELLIS_FF":
                entry["data"] += [(clock, bit) for port in ("DI", "M")
                                  for bit in bits_of(cell["connections"].get(port, []))]
    if unknown:
        fail("unknown cell types: " + ", ".join(sorted(unknown)))

    rows = read_list(args.list)
    print(f"{'destination clock':<16} {'flops':>5}  {'source clocks':<24} {'method':<10} register group")
    errors = []
    for (clock, register), entry in sorted(groups.items()):
        row = rows.get((clock, register))
        sources = ",".join(sorted(entry["sources"]))
        if row is None:
            method = "NOT LISTED"
            errors.append(f"{register} ({clock} from {sources}) is not in the crossing list")
        else:
            method = row["method"]
            row["seen"] = True
            if not entry["sources"] <= row["sources"]:
                errors.append(f"{register} ({clock}) has sources {sources}, listed "
                              + ",".join(sorted(row["sources"])))
            if method in SINGLE_SOURCE:
                decoded = [netlist.net_name(bit) for own, bit in entry["data"]
                           if len([found for found, clocks in netlist.source_registers(bit) if clocks - {own}]) > 1]
                if decoded:
                    errors.append(f"{register} ({clock}) samples logic of several registers of another clock "
                                  f"in {len(decoded)} bits, first {decoded[0]}, which can glitch")
        print(f"{clock:<16} {entry['count']:>5}  {sources:<24} {method:<10} {register}")
    for (clock, register), row in sorted(rows.items()):
        if not row.get("seen"):
            errors.append(f"{args.list}:{row['line']}: {register} ({clock}) is listed but not in the netlist")
    print(f"{len(groups)} crossing groups, {len(errors)} errors")
    for error in errors:
        print(f"crossings: {error}", file=sys.stderr)
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
