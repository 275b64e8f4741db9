#!/usr/bin/env python3
# ===========================================================================
# hold_classes.py  Hold buffers by class of the path they serve
# ===========================================================================
"""Reads the table of flow/hold_paths.tcl and writes the buffers, endpoints,
clock arrivals and data delays of each class as reStructuredText."""

import argparse
import csv
import re
import statistics
import sys
from collections import defaultdict

# Derates of the constraints, early and late
EARLY = 0.95
LATE = 1.05

# ---------------------------------------------------------------------------
# Classes
# ---------------------------------------------------------------------------
TOP_CLASSES = [
    "bus entry", "bus hop", "bus exit", "AXI beats", "requests and results",
    "ring, TAP and BIST", "scan", "clocked outputs", "other",
]
SLICE_CLASSES = [
    "bank inputs", "request and tile ports", "bus and ring ports", "scan", "other",
]


def slice_index(name):
    found = re.match(r"g_slice\[(\d+)\]", name)
    return int(found.group(1)) if found else None


def top_class(start, end):
    if end.endswith("/SI") or "scan_in" in start or "scan_in" in end or "scan_out" in end \
            or "lockup" in end:
        return "scan"
    if start.startswith("fsw_in") or end.startswith("u_bus_entry"):
        return "bus entry"
    if end.startswith("u_bus_exit"):
        return "bus exit"
    if "/fsw_in" in end and (start.startswith("u_bus_entry") or "/fsw_out" in start):
        return "bus hop"
    if start.startswith("axi_r") or "/tile_" in end or end.startswith("u_beat_dist") \
            or start.startswith("u_beat_dist"):
        return "AXI beats"
    if re.match(r"(req_|res_)", start) or re.search(r"/(req_|res_)", end) \
            or re.search(r"/(req_|res_)", start):
        return "requests and results"
    if re.search(r"ring|u_tap|bist|^tms|^tdi|^tdo", start + " " + end):
        return "ring, TAP and BIST"
    if "/" not in end:
        return "clocked outputs"
    return "other"


def slice_class(start, end):
    if end.endswith("/SI") or "scan_in" in start or "scan_out" in end or "lockup" in end:
        return "scan"
    if re.search(r"u_bank|fakeram", end):
        return "bank inputs"
    if re.match(r"(req_|res_|tile_|bist_)", start):
        return "request and tile ports"
    if re.match(r"(fsw_|ring_)", start):
        return "bus and ring ports"
    return "other"


# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------
def mean(rows, key):
    return statistics.mean(float(row[key]) for row in rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths", help="table written by flow/hold_paths.tcl")
    parser.add_argument("--level", choices=["top", "slice"], default="top")
    parser.add_argument("--title", default="Hold buffers by class")
    parser.add_argument("--worst", help="also write the corner and endpoint of each class's worst path here")
    args = parser.parse_args()

    rows = list(csv.DictReader(open(args.paths), delimiter="\t"))
    if not rows:
        sys.exit("hold_classes: no buffers in " + args.paths)
    missing = [row["buffer"] for row in rows if row["endpoint"] == "-"]
    if missing:
        sys.exit("hold_classes: no path through %d buffers, first %s" % (len(missing), missing[0]))

    classify = top_class if args.level == "top" else slice_class
    order = TOP_CLASSES if args.level == "top" else SLICE_CLASSES
    groups = defaultdict(list)
    for row in rows:
        groups[classify(row["startpoint"], row["endpoint"])].append(row)

    print(args.title)
    print("=" * len(args.title))
    print()
    print("Each buffer is counted on the worst hold path through it, at the corner where that path is")
    print("worst. Clock arrivals are the early launch and the late capture in ps, at the top's register,")
    print("the slice's clock pin (its view adds the insertion) or a port's reference pin. Data is the")
    print("delay from the launch clock to the endpoint, own is that delay without the hold buffers.")
    print("Skew is the capture clock's nominal arrival less the launch clock's, and OCV what the 5%")
    print("early and late derates add to it.")
    print()
    head = ("Class", "Buffers", "CTS", "Routed", "Ends", "Launch", "Capture", "Skew", "OCV", "Data", "Own",
            "Check", "Slack")
    widths = [22, 7, 5, 6, 5, 7, 7, 5, 5, 6, 6, 6, 6]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(head, widths)).rstrip())
    print(rule)
    total = 0
    for name in order:
        members = groups.get(name, [])
        if not members:
            continue
        total += len(members)
        cts = sum(1 for row in members if row["stage"] == "6_cts")
        ends = len({row["endpoint"] for row in members})
        check = mean(members, "library_ps") + 10.0
        launch = mean(members, "launch_ps")
        capture = mean(members, "capture_ps")
        skew = capture / LATE - launch / EARLY
        ocv = capture - launch - skew
        fields = (name, len(members), cts, len(members) - cts, ends,
                  "%.0f" % launch, "%.0f" % capture, "%.0f" % skew, "%.0f" % ocv,
                  "%.0f" % mean(members, "data_ps"),
                  "%.0f" % (mean(members, "data_ps") - mean(members, "hold_data_ps")),
                  "%.0f" % check, "%.1f" % mean(members, "slack_ps"))
        print("  ".join(str(text).ljust(width) for text, width in zip(fields, widths)).rstrip())
    print(rule)
    print()
    print("Total: %d buffers. Check is the library hold time plus the 10 ps hold uncertainty." % total)
    print()
    print("Worst path of each class:")
    print()
    worst_lines = []
    for name in order:
        members = groups.get(name, [])
        if not members:
            continue
        worst = min(members, key=lambda row: float(row["slack_ps"]))
        print("- %s: %s to %s at %s, slack %.1f ps, %s hold buffers on it." % (
            name, worst["startpoint"], worst["endpoint"], worst["corner"],
            float(worst["slack_ps"]), worst["hold_count"]))
        worst_lines.append("%s %s" % (worst["corner"], worst["endpoint"]))
    if args.worst:
        with open(args.worst, "w") as out:
            out.write("\n".join(worst_lines) + "\n")


if __name__ == "__main__":
    main()
