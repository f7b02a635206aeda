#!/usr/bin/env python3
"""Writes simulation models of every ASAP7 flavour into the build folder."""

import argparse
import glob
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import checklib  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(checklib.ROOT, "build", "checks", "cells", "asap7_cells.v"))
    args = parser.parse_args()

    # The kit ships RVT models only. LVT and SLVT cells have the same function, so each
    # RVT module is written three times under the three suffixes. dff.v is left out
    # because it redefines three SEQ cells.
    kit = checklib.kit_model_dir()
    sources = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*_RVT_*.v"))) + [os.path.join(kit, "empty.v")]
    if len(sources) < 6:
        sys.exit(f"cell_models: expected five RVT model files and empty.v in {kit}")

    os.makedirs(os.path.dirname(args.out), exist_ok=True)
    modules = 0
    with open(args.out + ".tmp", "w") as out:
        for suffix in ("R", "L", "SL"):
            for path in sources:
                text = open(path, errors="replace").read()
                out.write(f"// from {os.path.basename(path)}, suffix {suffix}\n")
                out.write(re.sub(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{suffix}", text))
                out.write("\n")
                modules += len(re.findall(r"^module\s", text, re.M))
    os.replace(args.out + ".tmp", args.out)
    print(f"cell_models: {modules} modules written to {args.out}")


if __name__ == "__main__":
    main()
