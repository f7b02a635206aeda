#!/usr/bin/env python3
"""Compare two LEF abstracts of the block pin by pin."""
import argparse
import re
import sys


def parse_lef(path):
    macro = {"pins": {}, "obs": [], "size": None, "class": None, "foreign": None}
    with open(path) as handle:
        lines = [line.strip() for line in handle]
    index = 0
    count = len(lines)
    inside = False
    while index < count:
        line = lines[index]
        if line.startswith("MACRO "):
            inside = True
        elif not inside:
            pass
        elif line.startswith("SIZE "):
            macro["size"] = line
        elif line.startswith("CLASS "):
            macro["class"] = line
        elif line.startswith("FOREIGN "):
            macro["foreign"] = line
        elif line.startswith("PIN "):
            name = line.split(None, 1)[1]
            pin = {"direction": None, "use": None, "shapes": []}
            layer = None
            index += 1
            while index < count and lines[index] != f"END {name}":
                entry = lines[index]
                if entry.startswith("DIRECTION "):
                    pin["direction"] = entry
                elif entry.startswith("USE "):
                    pin["use"] = entry
                elif entry.startswith("LAYER "):
                    layer = entry.split()[1]
                elif entry.startswith("RECT "):
                    pin["shapes"].append((layer, tuple(round(float(value), 4) for value in entry.split()[1:5])))
                index += 1
            if index == count:
                raise ValueError(f"{path}: pin {name} has no END")
            pin["shapes"].sort()
            if name in macro["pins"]:
                raise ValueError(f"{path}: pin {name} twice")
            macro["pins"][name] = pin
        elif line == "OBS":
            layer = None
            index += 1
            while index < count and lines[index] != "END":
                entry = lines[index]
                if entry.startswith("LAYER "):
                    layer = entry.split()[1]
                elif entry.startswith("RECT "):
                    macro["obs"].append((layer, tuple(round(float(value), 4) for value in entry.split()[1:5])))
                index += 1
            macro["obs"].sort()
        elif re.match(r"END \S+$", line) and not line.startswith("END UNITS"):
            inside = False
        index += 1
    if macro["size"] is None or not macro["pins"]:
        raise ValueError(f"{path}: no MACRO with a SIZE and pins")
    return macro


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="LEF of the released abstract")
    parser.add_argument("candidate", help="LEF that must match it")
    args = parser.parse_args()
    try:
        reference = parse_lef(args.reference)
        candidate = parse_lef(args.candidate)
    except (OSError, ValueError) as error:
        print(f"FAIL abstracts run: {error}")
        return 1

    failed = False

    def item(name, good, detail):
        nonlocal failed
        failed |= not good
        print(f"{'PASS' if good else 'FAIL'} abstracts {name}: {detail}")

    for key in ("size", "class", "foreign"):
        item(key, reference[key] == candidate[key], f"{reference[key]} against {candidate[key]}")

    missing = sorted(set(reference["pins"]) - set(candidate["pins"]))
    extra = sorted(set(candidate["pins"]) - set(reference["pins"]))
    item("pin names", not missing and not extra,
         f"{len(reference['pins'])} against {len(candidate['pins'])}, missing {missing[:5]}, extra {extra[:5]}")
    differing = []
    for name in sorted(set(reference["pins"]) & set(candidate["pins"])):
        if reference["pins"][name] != candidate["pins"][name]:
            differing.append(name)
    item("pins", not differing,
         f"{len(differing)} of {len(reference['pins'])} differ in direction, use, layer or shape"
         + (f", first {differing[:5]}" if differing else ""))
    item("obstructions", reference["obs"] == candidate["obs"],
         f"{len(reference['obs'])} shapes against {len(candidate['obs'])}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
