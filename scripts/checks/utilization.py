#!/usr/bin/env python3
"""Starting utilization of the floorplan: cells and macros over the core area."""

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import checklib  # noqa: E402
from checklib import CheckError  # noqa: E402

TARGET = 48.0
TOLERANCE = 0.5


def measure(def_path, masters, sites):
    """Core size, cell and macro area and utilization of one floorplan DEF."""
    design = checklib.read_def(def_path)
    if not design["rows"]:
        raise CheckError(f"{def_path} has no rows")

    # Core: the box around every row
    units = design["units"]
    left = bottom = float("inf")
    right = top = float("-inf")
    for site, x, y, across, up in design["rows"]:
        if sites.get(site) is None:
            raise CheckError(f"site {site} is not in the LEF files")
        width, height = sites[site]
        left = min(left, x / units)
        bottom = min(bottom, y / units)
        right = max(right, x / units + across * width)
        top = max(top, y / units + up * height)
    core_area = (right - left) * (top - bottom)

    # Cells at the size they will have once scan is in: every flop that will become a scan
    # cell is counted as its SDFH twin. The controllers' flops and the first stage of each
    # synchronizer stay plain. Taps are left out, as in the outline calculation.
    cell_area = macro_area = 0.0
    swapped = 0
    for name, master in design["components"].items():
        if master not in masters or masters[master]["size"] is None:
            raise CheckError(f"{master} ({name}) is not in the LEF files")
        if checklib.is_physical_only(master):
            continue
        counted = master
        twin = re.sub(r"^DFFHQNx(\d)_", r"SDFHx\1_", master)
        if twin != master and not name.startswith(("u_occ_core/", "u_occ_sw/")) and "/stage1_q" not in name:
            if twin not in masters:
                raise CheckError(f"no scan twin {twin} for {master}")
            counted = twin
            swapped += 1
        width, height = masters[counted]["size"]
        if masters[master]["class"] == "BLOCK":
            macro_area += width * height
        else:
            cell_area += width * height

    utilization = 100.0 * (cell_area + macro_area) / core_area
    summary = (f"core {right - left:.3f} x {top - bottom:.3f} um, cells {cell_area:.1f} um2 "
               f"({swapped} flops at scan size), macros {macro_area:.1f} um2")
    return utilization, summary


def body(verdict):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default=checklib.newest("build/flow/1_floorplan.def"))
    parser.add_argument("--report", nargs="*", default=[],
                        help="further floorplans whose utilization is printed and not judged")
    parser.add_argument("--lef", nargs="*", default=None)
    args = parser.parse_args()
    def_path = checklib.need_file(args.def_file, "floorplan DEF")
    verdict.note(f"floorplan {checklib.describe(def_path)}")
    masters, sites = checklib.read_lef_sizes(args.lef or checklib.kit_lefs())

    utilization, summary = measure(def_path, masters, sites)
    verdict.note(summary)
    verdict.item(abs(utilization - TARGET) <= TOLERANCE, "utilization",
                 f"{utilization:.2f}% of the core (target {TARGET:.0f}% within {TOLERANCE} points)")

    # A layout in an outline that another netlist sized is measured, not judged
    for path in args.report:
        checklib.need_file(path, "floorplan DEF")
        utilization, summary = measure(path, masters, sites)
        verdict.note(f"not judged: floorplan {checklib.describe(path)} at {utilization:.2f}% of the core, {summary}")


if __name__ == "__main__":
    checklib.main("utilization", body)
