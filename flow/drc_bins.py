#!/usr/bin/env python3
"""Bin the detailed router's violation report (detailed_route -output_drc) in squares.

Usage: drc_bins.py REPORT [--bin UM] [--patch X0 X1 Y0 Y1] [--top N]

Prints the number of violations, those by layer and by type, the most crowded squares, the share
that has a supply net (VDD or VSS) as one party, and the count inside the patch given by --patch
(the pipe's threshold-array patch by default). Stops with an error on a line it cannot read or on a
violation without a box, so that a changed report format is never read as zero.
"""
import argparse
import collections
import re
import sys

BBOX = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)")


def read(path):
    items = []
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("violation type:"):
                if current is not None and "box" not in current:
                    raise SystemExit(f"drc_bins: violation without a box before line {number}")
                current = {"type": text.split(":", 1)[1].strip(), "srcs": []}
                items.append(current)
            elif text.startswith("srcs:"):
                if current is None:
                    raise SystemExit(f"drc_bins: sources before a violation at line {number}")
                current["srcs"] = text.split(":", 1)[1].split()
            elif text.startswith("bbox"):
                match = BBOX.search(text)
                if current is None or not match:
                    raise SystemExit(f"drc_bins: cannot read line {number}: {text}")
                x0, y0, x1, y1 = (float(v) for v in match.groups()[:4])
                current["box"] = ((x0 + x1) / 2, (y0 + y1) / 2)
                current["layer"] = match.group(5)
            elif text.startswith("congestion information") or text.startswith("comment"):
                continue
            else:
                raise SystemExit(f"drc_bins: cannot read line {number}: {text}")
    if current is not None and "box" not in current:
        raise SystemExit("drc_bins: the last violation has no box")
    return items


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--bin", type=float, default=10.0)
    parser.add_argument("--patch", type=float, nargs=4, default=[40, 60, 30, 60])
    parser.add_argument("--top", type=int, default=8)
    args = parser.parse_args()
    items = read(args.report)
    total = len(items)
    print(f"drc_bins: {total} violations in {args.report}")
    if total == 0:
        return
    layers = collections.Counter(item["layer"] for item in items)
    types = collections.Counter(item["type"] for item in items)
    print("by layer: " + ", ".join(f"{k} {v}" for k, v in layers.most_common()))
    print("by type: " + ", ".join(f"{k} {v}" for k, v in types.most_common()))
    supply = sum(1 for item in items if any(s.split(":")[-1] in ("VDD", "VSS") or s in ("net:VDD", "net:VSS") for s in item["srcs"]))
    print(f"with a supply net as a party: {supply} ({100.0 * supply / total:.1f}%)")
    bins = collections.Counter()
    for item in items:
        x, y = item["box"]
        bins[(int(x // args.bin), int(y // args.bin))] += 1
    for (bx, by), count in bins.most_common(args.top):
        print(f"  x {bx * args.bin:.0f}-{(bx + 1) * args.bin:.0f} y {by * args.bin:.0f}-{(by + 1) * args.bin:.0f}: "
              f"{count} ({100.0 * count / total:.1f}%)")
    x0, x1, y0, y1 = args.patch
    inside = sum(1 for item in items if x0 <= item["box"][0] < x1 and y0 <= item["box"][1] < y1)
    print(f"in the patch x {x0:g}-{x1:g} y {y0:g}-{y1:g}: {inside} ({100.0 * inside / total:.1f}%)")


if __name__ == "__main__":
    sys.exit(main())
