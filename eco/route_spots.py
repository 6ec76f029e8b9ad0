#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# route_spots.py : nets to route again, and keep-out spots, from markers
# ---------------------------------------------------------------------------
# The route rounds of the held-wire method (flow/route_rounds.sh), in the
# base's hold route and in the late change's route. The next round routes
# the nets sent here, with every other net held.
#
# * A marker of the rule check after the splice (eco_drc.tcl, --check) that
#   names a routed net sends that net. A corner spacing, which the router of
#   the held-wire session does not judge against held wires, also gives its
#   box to the keep-outs (flow/eco_z0_route.tcl), so that the net is not
#   routed through the same place again. The box lies in the gap between
#   the two shapes; the box of a short or of a marker on one net lies on
#   the shapes themselves, and as a keep-out it cut a routed net off from
#   its pin (a trial on run eco_tile's patched DEF), so no other kind gives
#   one.
# * A marker that the router itself left (its -output_drc report) between
#   a routed and a held net is one that it saw and could not mend by moving
#   the routed net, most often a short where a new cell's pin lies under a
#   held wire: it sends the held net. A router marker on routed nets alone
#   sends them. Neither gives a keep-out.
# * A marker between a held net and a cell (a held wire over a new cell's
#   pin) sends the held net.
# Markers between held nets only are the base route's own and are counted.
#
# Lef58EolKeepOut markers send nothing: the rule check finds them at the
# same density between the base's own nets (77 of 128 markers in a
# 60 x 60 um box of the signed-off base), and sign-off's routing check
# named none on the signed-off base or on run eco_tile. On run eco_ends it
# named three, all at the one line end that the line-end step had
# lengthened into another net's end-of-line zone (runs/eco_z0.rst section
# 17), where the rounds sent the net for its end-of-line spacing anyway.
#
# Exit 0: no marker names a routed net or a cell, 10: nets to route again,
# 11: markers left but no net to send. Any file or line that cannot be
# read stops the round with another code.

import argparse
import re
import sys

CLEAN = 0
AGAIN = 10
STUCK = 11

IGNORED = {"Lef58EolKeepOut"}
SPOTS = {"Corner Spacing"}


def read_names(path):
    try:
        with open(path) as file:
            return {line.strip() for line in file if line.strip()}
    except FileNotFoundError:
        sys.exit("route_spots: no list %s" % path)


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
        sys.exit("route_spots: no log %s" % path)
    if not counts:
        sys.exit("route_spots: %s gives no count of violations" % path)
    return counts[-1]


def read_markers(path, count):
    markers = []
    try:
        file = open(path)
    except FileNotFoundError:
        if count == 0:
            return markers
        sys.exit("route_spots: no report %s" % path)
    box = re.compile(r"\s+bbox = \(\s*([-\d.]+),\s*([-\d.]+)\) - \(\s*([-\d.]+),\s*([-\d.]+)\) on Layer (\S+)$")
    with file:
        for number, line in enumerate(file, 1):
            text = line.rstrip("\n")
            if not text.strip():
                continue
            match = re.match(r"violation type: (.+)$", text)
            if match:
                markers.append({"type": match.group(1).strip(), "sources": [], "box": None})
                continue
            if not markers:
                sys.exit("route_spots: %s:%d: text before the first marker: %s" % (path, number, text))
            match = re.match(r"\s+srcs:(.*)$", text)
            if match:
                markers[-1]["sources"] = match.group(1).split()
                continue
            match = box.match(text)
            if match:
                markers[-1]["box"] = (match.group(5),) + tuple(float(match.group(i)) for i in range(1, 5))
                continue
            sys.exit("route_spots: %s:%d: unparsed line: %s" % (path, number, text))
    for marker in markers:
        if marker["box"] is None:
            sys.exit("route_spots: %s: a %s marker has no box" % (path, marker["type"]))
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="log of the route or of the rule check")
    parser.add_argument("report", help="its marker report")
    parser.add_argument("routed", nargs="+", help="lists of the nets that count as routed, one a line")
    parser.add_argument("--again", required=True, help="written: the nets for the next round")
    parser.add_argument("--keepouts", required=True, help="appended: the boxes of the markers, in um")
    parser.add_argument("--check", action="store_true",
                        help="the log and report are the rule check's after the splice (eco_drc.tcl)")
    arguments = parser.parse_args()

    count = final_count(arguments.log, arguments.check)
    markers = read_markers(arguments.report, count)
    if len(markers) != count:
        sys.exit("route_spots: %d markers in %s, but the log ends with %d violations"
                 % (len(markers), arguments.report, count))
    routed = set()
    for path in arguments.routed:
        routed |= read_names(path)

    again = set()
    spots = []
    ignored = 0
    held_only = 0
    counted = 0
    for marker in markers:
        if marker["type"] in IGNORED:
            ignored += 1
            continue
        nets = [source[4:] for source in marker["sources"] if source.startswith("net:")]
        cells = [source for source in marker["sources"] if source.startswith("inst:")]
        ours = [net for net in nets if net in routed]
        held = [net for net in nets if net not in routed and net not in ("VDD", "VSS")]
        if ours and held and not arguments.check:
            again.update(held)
            counted += 1
        elif ours:
            again.update(ours)
            if arguments.check and marker["type"] in SPOTS:
                spots.append(marker["box"])
            counted += 1
        elif held and cells:
            again.update(held)
            counted += 1
        else:
            held_only += 1

    with open(arguments.again, "w") as file:
        for name in sorted(again):
            file.write(name + "\n")
    with open(arguments.keepouts, "a") as file:
        for layer, x1, y1, x2, y2 in spots:
            file.write("%s %.4f %.4f %.4f %.4f\n" % (layer, x1, y1, x2, y2))
    print("route_spots: %d markers: %d name a routed net or a cell, %d held nets only, %d %s not counted;"
          " %d nets to route again, %d keep-outs added"
          % (len(markers), counted, held_only, ignored, "/".join(sorted(IGNORED)), len(again), len(spots)))
    if counted == 0:
        return CLEAN
    return AGAIN if again else STUCK


if __name__ == "__main__":
    sys.exit(main())
