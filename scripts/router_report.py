#!/usr/bin/env python3
# ----------------------------------------------------------------------
# router_report.py : count a router violation report by rule, layer and
# place (within 1 um of a die edge, or inside)
# ----------------------------------------------------------------------
#
# Usage: router_report.py REPORT WIDTH_UM HEIGHT_UM
#
# Reads the report that detailed_route -output_drc writes and prints
# the markers by rule, layer and place, most first, and the nets that
# appear most often. A report with no marker prints 0; an entry that
# cannot be read stops the script with an error.

import collections
import re
import sys


def place(x, y, width, height):
    if y > height - 1.0:
        return "north edge"
    if y < 1.0:
        return "south edge"
    if x < 1.0:
        return "west edge"
    if x > width - 1.0:
        return "east edge"
    return "inside"


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: router_report.py REPORT WIDTH_UM HEIGHT_UM")
    text = open(sys.argv[1]).read()
    width, height = float(sys.argv[2]), float(sys.argv[3])
    entries = text.split("violation type:")[1:]
    pattern = re.compile(
        r"^\s*(?P<rule>.+?)\n\s*srcs:(?P<srcs>.*?)\n.*?"
        r"bbox = \(\s*(?P<x0>[\d.]+),\s*(?P<y0>[\d.]+)\s*\) - "
        r"\(\s*(?P<x1>[\d.]+),\s*(?P<y1>[\d.]+)\s*\) on Layer (?P<layer>\S+)",
        re.S)
    counts = collections.Counter()
    nets = collections.Counter()
    for entry in entries:
        match = pattern.match(entry)
        if not match:
            sys.exit(f"unread entry: {entry[:80]!r}")
        x = (float(match["x0"]) + float(match["x1"])) / 2
        y = (float(match["y0"]) + float(match["y1"])) / 2
        counts[(match["rule"].strip(), match["layer"], place(x, y, width, height))] += 1
        for source in match["srcs"].split():
            if source.startswith("net:"):
                nets[source[4:]] += 1
    print(f"{len(entries)} violations")
    for (rule, layer, where), count in counts.most_common():
        print(f"  {count:6d}  {rule:28s} {layer:4s} {where}")
    print("nets most often named: " + ", ".join(f"{net} {count}" for net, count in nets.most_common(6)))


if __name__ == "__main__":
    main()
