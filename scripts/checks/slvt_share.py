#!/usr/bin/env python3
"""Share of SLVT cells in the final layout."""

import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import checklib  # noqa: E402

LIMIT = 0.25


def body(verdict):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default=checklib.newest("build/flow/final.def"))
    args = parser.parse_args()
    def_path = checklib.need_file(args.def_file, "final DEF")
    verdict.note(f"layout {checklib.describe(def_path)}")

    # Fillers and taps carry no logic and are left out. Macros have no flavour.
    counts = {"R": 0, "L": 0, "SL": 0}
    physical = 0
    other = []
    for master in checklib.read_def(def_path)["components"].values():
        if checklib.is_physical_only(master):
            physical += 1
            continue
        kind = checklib.flavour(master)
        if kind:
            counts[kind] += 1
        elif not master.startswith("fake"):
            other.append(master)
    if other:
        raise checklib.CheckError(f"{len(other)} cells of no known flavour, first {other[0]}")
    cells = sum(counts.values())
    if cells == 0:
        raise checklib.CheckError("no standard cells in the layout")

    share = counts["SL"] / cells
    verdict.note(f"{physical} fillers and taps left out; LVT {counts['L']}, RVT {counts['R']}")
    verdict.item(share <= LIMIT, "slvt", f"{counts['SL']} of {cells} cells are SLVT, {100 * share:.2f}% "
                                         f"(limit {100 * LIMIT:.0f}%)")


if __name__ == "__main__":
    checklib.main("slvt_share", body)
