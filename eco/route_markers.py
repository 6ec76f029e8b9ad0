#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# route_markers.py : held nets named by the router's markers
# ---------------------------------------------------------------------------

import argparse
import re
import sys

CLEAN = 0
RELEASED = 10
STUCK = 11


def read_names(path, required):
    try:
        with open(path) as file:
            return {line.strip() for line in file if line.strip()}
    except FileNotFoundError:
        if required:
            sys.exit("route_markers: no list %s" % path)
        return set()


def final_count(path, check):
    # The router's log ends with its count; the check's log (eco_drc.tcl)
    # with the count of markers that it kept
    pattern = (r"check_drc: (\d+) markers after the filter" if check
               else r"DRT-0199\]\s+Number of violations = (\d+)")
    counts = []
    try:
        with open(path) as file:
            for line in file:
                match = re.search(pattern, line)
                if match:
                    counts.append(int(match.group(1)))
    except FileNotFoundError:
        sys.exit("route_markers: no log %s" % path)
    if not counts:
        sys.exit("route_markers: %s gives no count of violations" % path)
    return counts[-1]


def read_markers(path, count):
    markers = []
    try:
        file = open(path)
    except FileNotFoundError:
        # The router may leave no report when it ends clean
        if count == 0:
            return markers
        sys.exit("route_markers: no report %s" % path)
    with file:
        for number, line in enumerate(file, 1):
            text = line.rstrip("\n")
            if not text.strip():
                continue
            match = re.match(r"violation type: (.+)$", text)
            if match:
                markers.append({"type": match.group(1).strip(), "sources": [], "layer": None})
                continue
            if not markers:
                sys.exit("route_markers: %s:%d: text before the first marker: %s" % (path, number, text))
            match = re.match(r"\s+srcs:(.*)$", text)
            if match:
                markers[-1]["sources"] = match.group(1).split()
                continue
            match = re.match(r"\s+bbox = \(.*\) - \(.*\) on Layer (\S+)$", text)
            if match:
                markers[-1]["layer"] = match.group(1)
                continue
            sys.exit("route_markers: %s:%d: unparsed line: %s" % (path, number, text))
    for marker in markers:
        if marker["layer"] is None:
            sys.exit("route_markers: %s: a %s marker has no box" % (path, marker["type"]))
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="log of the route stage")
    parser.add_argument("report", help="detailed_route -output_drc report")
    parser.add_argument("changed", help="nets that the stage routes, one a line")
    parser.add_argument("released", help="held nets released so far; new ones are appended")
    parser.add_argument("--check", action="store_true",
                        help="the log and report are those of the rule check after the splice (eco_drc.tcl)")
    arguments = parser.parse_args()

    count = final_count(arguments.log, arguments.check)
    markers = read_markers(arguments.report, count)
    if len(markers) != count:
        sys.exit("route_markers: %d markers in %s, but the log ends with %d violations"
                 % (len(markers), arguments.report, count))
    changed = read_names(arguments.changed, True)
    released = read_names(arguments.released, False)

    # A held net is released only where the marker also names a net that
    # the stage routes: the router can then move both. Supply nets and
    # obstructions stay.
    fresh = set()
    against_held = 0
    ours = 0
    for marker in markers:
        nets = [source[4:] for source in marker["sources"] if source.startswith("net:")]
        routed = [net for net in nets if net in changed or net in released]
        held = [net for net in nets if net not in changed and net not in released and net not in ("VDD", "VSS")]
        if routed:
            ours += 1
        if routed and held:
            against_held += 1
            fresh.update(held)
        if arguments.check and not routed:
            # Between held nets only: the base route's, not this stage's
            print("route_markers: held nets only: %s %s on %s" % (marker["type"], " ".join(nets), marker["layer"]))

    with open(arguments.released, "a") as file:
        for name in sorted(fresh):
            file.write(name + "\n")
    print("route_markers: %d markers, %d between a routed and a held net; %d held nets released now, %d before"
          % (len(markers), against_held, len(fresh), len(released)))
    if not markers or (arguments.check and not ours):
        return CLEAN
    return RELEASED if fresh else STUCK


if __name__ == "__main__":
    sys.exit(main())
