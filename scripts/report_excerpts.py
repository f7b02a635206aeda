#!/usr/bin/env python3
"""Worst setup and hold paths of each mode, cut from a sign-off run's timing reports."""

import argparse
import os
import re
import sys

EXCERPTS = [
    ("func", "SS", "setup"),
    ("capture", "SS", "setup"),
    ("shift", "SS", "setup"),
    ("func", "FF", "hold"),
    ("capture", "FF", "hold"),
    ("shift", "FF", "hold"),
]
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", re.MULTILINE)


def worst_path(path, endpoint=None):
    if not os.path.isfile(path):
        sys.exit(f"report_excerpts: no report {path}")
    best = None
    for block in open(path).read().split("\n\n\n"):
        match = SLACK.search(block)
        if not match:
            continue
        if endpoint and not re.search(r"^Endpoint: \S*" + re.escape(endpoint), block, re.MULTILINE):
            continue
        if "Startpoint:" not in block:
            sys.exit(f"report_excerpts: a path without a start point in {path}")
        slack = float(match.group(1))
        if best is None or slack < best[0]:
            best = (slack, block.strip("\n"))
    if best is None:
        sys.exit(f"report_excerpts: no path with a slack{' to ' + endpoint if endpoint else ''} in {path}")
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", default="build/signoff", help="the sign-off run's output folder")
    parser.add_argument("--run", required=True, help="run name for the header, for example 009")
    parser.add_argument("--out", default="runs/reports")
    parser.add_argument("--gates", action="store_true",
                        help="also the worst setup path in func mode at SS that ends at a clock gate of synthesis")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for mode, corner, kind in EXCERPTS:
        source = os.path.join(args.signoff, "timing", mode, corner, f"{kind}.rpt")
        slack, block = worst_path(source)
        target = os.path.join(args.out, f"{kind}_{mode}_{corner}.rpt")
        with open(target, "w") as out:
            out.write(f"# Worst {kind} path, {mode} mode, {corner}, sign-off run {args.run}\n")
            out.write(f"# Cut by scripts/report_excerpts.py from timing/{mode}/{corner}/{kind}.rpt\n\n")
            out.write(block + "\n")
        print(f"{kind} {mode} {corner}: {slack * 1000:+.1f} ps -> {target}")
    if args.gates:
        source = os.path.join(args.signoff, "timing", "func", "SS", "setup.rpt")
        slack, block = worst_path(source, "clockgate$")
        target = os.path.join(args.out, "setup_gate_func_SS.rpt")
        with open(target, "w") as out:
            out.write(f"# Worst setup path to a clock gate's enable among the reported paths, func mode, SS, sign-off run {args.run}\n")
            out.write("# Cut by scripts/report_excerpts.py from timing/func/SS/setup.rpt\n\n")
            out.write(block + "\n")
        print(f"setup to a clock gate func SS: {slack * 1000:+.1f} ps -> {target}")


if __name__ == "__main__":
    main()
