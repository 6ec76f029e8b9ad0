#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# cone_count.py : logic cells in the ECO's changed register cones
# ---------------------------------------------------------------------------

import argparse
import collections
import json
import re
import sys

BOUNDARY = ("DFF", "SDF", "ICG", "fakeram")


def load(path, top):
    with open(path) as handle:
        module = json.load(handle)["modules"][top]
    cells = module["cells"]
    driver = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    driver[bit] = name
    registers = {name for name, cell in cells.items() if cell["type"].startswith(BOUNDARY)}
    return module, cells, driver, registers


def inputs(cell):
    for port, bits in cell["connections"].items():
        if cell["port_directions"].get(port) == "input":
            yield from bits


def cone(cells, driver, registers, bits):
    found = set()
    stack = list(bits)
    while stack:
        bit = stack.pop()
        name = driver.get(bit) if isinstance(bit, int) else None
        if name is None or name in registers or name in found:
            continue
        found.add(name)
        stack.extend(inputs(cells[name]))
    return found


def matcher(patterns):
    # Only * is a wildcard, because register names hold brackets
    text = "|".join(".*".join(re.escape(part) for part in pattern.split("*")) for pattern in patterns.split(","))
    return re.compile("(?:%s)$" % text)


def count(path, top, patterns):
    module, cells, driver, registers = load(path, top)

    # Every logic cell and the sinks that read it
    readers = collections.defaultdict(set)
    for name in registers:
        for logic in cone(cells, driver, registers, inputs(cells[name])):
            readers[logic].add(name)
    for port, body in module["ports"].items():
        if body["direction"] == "output":
            for logic in cone(cells, driver, registers, body["bits"]):
                readers[logic].add("port " + port)

    # Logic that only the named registers read
    result = {}
    for label, pattern in patterns:
        chosen = {name for name in registers if matcher(pattern).match(name)}
        if not chosen:
            sys.exit("cone_count: %s matches no register in %s" % (pattern, path))
        own = sum(1 for users in readers.values() if users <= chosen)
        result[label] = (len(chosen), own)
    return len(cells), len(registers), result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="base netlist as Yosys JSON")
    parser.add_argument("eco", help="ECO netlist as Yosys JSON")
    parser.add_argument("--top", default="btag_slice")
    parser.add_argument("--cone", action="append", nargs=2, metavar=("LABEL", "PATTERNS"), required=True,
                        help="comma-separated register name patterns of one group")
    args = parser.parse_args()

    base_cells, base_registers, base = count(args.base, args.top, args.cone)
    eco_cells, eco_registers, eco = count(args.eco, args.top, args.cone)

    print("%-10s %10s %10s %10s %10s %8s" % ("group", "registers", "registers", "own logic", "own logic", "added"))
    print("%-10s %10s %10s %10s %10s %8s" % ("", "base", "eco", "base", "eco", ""))
    total = 0
    for label, _ in args.cone:
        added = (eco[label][0] - base[label][0]) + (eco[label][1] - base[label][1])
        total += added
        print("%-10s %10d %10d %10d %10d %+8d" % (label, base[label][0], eco[label][0],
                                                   base[label][1], eco[label][1], added))
    print("%-10s %53s %+8d" % ("groups", "", total))
    print("netlist cells %d base, %d eco (%+d); registers and macros %d base, %d eco"
          % (base_cells, eco_cells, eco_cells - base_cells, base_registers, eco_registers))


if __name__ == "__main__":
    main()
