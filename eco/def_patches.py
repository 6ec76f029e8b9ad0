#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# def_patches.py : add patch rectangles to nets of a routed DEF
# ---------------------------------------------------------------------------
# Reads the list that flow/eco_z0_ends.tcl writes (net, layer, x, y and the
# rectangle's four offsets, in database units, one patch a line) and adds
# each as 'NEW layer ( x y ) RECT ( dx1 dy1 dx2 dy2 )' to the routing of
# its net in the DEF, the form in which the router writes its own patches.
# Every other line is copied as it is. A net that the DEF does not hold,
# or holds without routing, stops the script, as does a line of the list
# that it cannot read.

import argparse
import re
import sys


def read_patches(path):
    patches = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 8:
                sys.exit("def_patches: %s:%d: unparsed line: %s" % (path, number, line.rstrip()))
            name, layer = words[0], words[1]
            try:
                values = [int(word) for word in words[2:]]
            except ValueError:
                sys.exit("def_patches: %s:%d: unparsed line: %s" % (path, number, line.rstrip()))
            # Names come as Tcl list elements: braces around names with brackets
            if name.startswith("{") and name.endswith("}"):
                name = name[1:-1]
            patches.setdefault(name, []).append((layer, values))
    return patches


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patches", help="list of patches (flow/eco_z0_ends.tcl)")
    parser.add_argument("input", help="routed DEF")
    parser.add_argument("output", help="DEF written with the patches")
    arguments = parser.parse_args()

    patches = read_patches(arguments.patches)
    done = set()
    section = False
    entry = None
    with open(arguments.input) as source, open(arguments.output, "w") as target:
        for line in source:
            if re.match(r"^NETS \d+", line):
                section = True
            elif line.startswith("END NETS"):
                section = False
            if section and entry is None:
                match = re.match(r"^\s*- (\S+)", line)
                if match and match.group(1) in patches:
                    entry = match.group(1)
                    routed = False
            if entry is not None:
                if "+ ROUTED" in line:
                    routed = True
                if line.rstrip().endswith(";"):
                    if not routed:
                        sys.exit("def_patches: net %s has no routing in %s" % (entry, arguments.input))
                    text = line.rstrip()[:-1].rstrip()
                    target.write(text + "\n")
                    for layer, (x, y, dx1, dy1, dx2, dy2) in patches[entry]:
                        target.write("      NEW %s ( %d %d ) RECT ( %d %d %d %d )\n" % (layer, x, y, dx1, dy1, dx2, dy2))
                    target.write("      ;\n")
                    done.add(entry)
                    entry = None
                    continue
            target.write(line)
    missing = sorted(set(patches) - done)
    if missing:
        sys.exit("def_patches: %d nets not found in %s, first %s" % (len(missing), arguments.input, missing[0]))
    print("def_patches: %d patches on %d nets written to %s"
          % (sum(len(value) for value in patches.values()), len(done), arguments.output))


if __name__ == "__main__":
    main()
