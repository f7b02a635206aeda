#!/usr/bin/env python3
"""Spare cells of a placed or routed DEF by unit, their area and their share of the
utilization. A report: it judges nothing, and fails only when the DEF cannot be read
or holds no spare cell."""
import argparse
import math
import re
import sys

REACH = 16.0
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
SPARE = re.compile(r"^spare_([^_/]+)_(.+)$")
SPARE_TYPES = ["inv", "nand", "nor", "aoi22", "oai22", "xor2", "ao22", "buf", "tie", "sdf_core", "sdf_sw"]
TYPE_OF_CELL = {"inv0": "inv", "inv1": "inv", "nand0": "nand", "nand1": "nand", "nor0": "nor", "nor1": "nor"}
LEFT_OUT = ("CORE WELLTAP", "CORE SPACER", "ENDCAP")


CHANGE_REACH = 28.0


def read_lef(paths):
    sizes = {}
    classes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO" and len(fields) > 1:
                    name = fields[1]
                elif name and fields[0] == "CLASS":
                    classes[name] = " ".join(fields[1:]).rstrip(" ;")
                elif name and fields[0] == "SIZE" and len(fields) >= 4:
                    sizes[name] = (float(fields[1]), float(fields[3]))
                elif name and fields[0] == "END" and fields[1:] == [name]:
                    name = None
    if not sizes:
        raise ValueError("the LEF files hold no macro sizes")
    return sizes, classes


def read_def(path):
    units = None
    rows = []
    places = {}
    section = False
    entry = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
            elif stripped.startswith("ROW "):
                match = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", stripped)
                if not match:
                    raise ValueError(f"{path}: cannot read the row '{stripped}'")
                rows.append(tuple(int(value) for value in match.groups()))
            elif stripped.startswith("COMPONENTS "):
                section = True
            elif stripped.startswith("END COMPONENTS"):
                break
            elif section:
                entry.append(stripped)
                if not stripped.endswith(";"):
                    continue
                text = " ".join(entry)
                entry = []
                match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if not match:
                    raise ValueError(f"{path}: component not placed or not read: {text[:80]}")
                name = match.group(1).replace("\\", "")
                places[name] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    if units is None or not rows or not places:
        raise ValueError(f"{path}: no units, no rows or no placed components")
    return units, rows, places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--out", help="a copy of the report")
    args = parser.parse_args()
    try:
        sizes, classes = read_lef(args.lef)
        units, rows, places = read_def(args.def_file)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL report_spares run: {error}")
        return 1
    missing = sorted({master for master, _, _, _ in places.values() if master not in sizes})
    if missing:
        print(f"FAIL report_spares run: no LEF size for {', '.join(missing[:5])}")
        return 1

    # Core from the rows, as the floorplan report takes it
    heights = sorted({y for _, y, _, _, _, _ in rows})
    if len(heights) < 2:
        print("FAIL report_spares run: the DEF has a single row")
        return 1
    row_height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    core_left = min(x for x, _, _, _, _, _ in rows)
    core_right = max(x + count * step for x, _, count, _, step, _ in rows)
    core_area = (core_right - core_left) * (heights[-1] + row_height - heights[0]) / units ** 2

    # Instances by kind, with their centres
    spares = {}
    registers = {}
    function_count = 0
    function_area = 0.0
    macro_area = 0.0
    spare_area = 0.0
    for name, (master, x, y, orient) in places.items():
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        area = width * height
        kind = classes.get(master, "")
        if kind.startswith("BLOCK"):
            macro_area += area
            continue
        if kind.startswith(LEFT_OUT) or master.startswith("FILLER"):
            continue
        centre = (x / units + width / 2.0, y / units + height / 2.0)
        match = SPARE.match(name)
        if match:
            spare_type = TYPE_OF_CELL.get(match.group(2), match.group(2))
            spares[name] = (spare_type, centre, master)
            spare_area += area
            continue
        function_count += 1
        function_area += area
        if REGISTER.match(master):
            unit = name.split("/")[0] if name.startswith("u_") else "top"
            registers.setdefault(unit, []).append(centre)
    if not spares:
        print(f"FAIL report_spares run: {args.def_file} holds no spare cell")
        return 1
    unknown = sorted({spare_type for spare_type, _, _ in spares.values() if spare_type not in SPARE_TYPES})

    # Registers binned by reach, so each spare looks at nine bins of each unit
    bins = {}
    for unit, centres in registers.items():
        for x, y in centres:
            bins.setdefault((unit, math.floor(x / REACH), math.floor(y / REACH)), []).append((x, y))
    near = {unit: {spare_type: 0 for spare_type in SPARE_TYPES} for unit in registers}
    for spare_type, (x, y), _ in spares.values():
        if spare_type not in SPARE_TYPES:
            continue
        for unit in registers:
            found = False
            for step_x in (-1, 0, 1):
                for step_y in (-1, 0, 1):
                    for register_x, register_y in bins.get((unit, math.floor(x / REACH) + step_x,
                                                            math.floor(y / REACH) + step_y), []):
                        if abs(x - register_x) + abs(y - register_y) <= REACH:
                            found = True
                            break
                    if found:
                        break
                if found:
                    break
            if found:
                near[unit][spare_type] += 1

    lines = [f"spares of {args.def_file}"]
    totals = {spare_type: 0 for spare_type in SPARE_TYPES}
    for spare_type, _, _ in spares.values():
        if spare_type in totals:
            totals[spare_type] += 1
    lines.append(f"spare cells {len(spares)}, {spare_area:.1f} um2 (" +
                 ", ".join(f"{spare_type} {totals[spare_type]}" for spare_type in SPARE_TYPES) + ")")
    if unknown:
        lines.append(f"note: spare names of no known type, left out of the table: {', '.join(unknown)}")
    lines.append(f"function cells {function_count}, {function_area:.1f} um2 (placed instances less spares, taps and fillers)")
    lines.append(f"macros {macro_area:.1f} um2, core {core_area:.1f} um2 (rows)")
    without = 100.0 * (function_area + macro_area) / core_area
    with_spares = 100.0 * (function_area + spare_area + macro_area) / core_area
    lines.append(f"utilization (cells + macros) / core: {with_spares:.2f}% with spares, {without:.2f}% without, "
                 f"spares {with_spares - without:.2f} points")
    lines.append("")
    lines.append(f"spare cells within {REACH:.0f} um (x + y) of at least one register of the unit")
    header = ["unit", "registers"] + SPARE_TYPES
    table = [header]
    for unit in sorted(registers):
        table.append([unit, str(len(registers[unit]))] + [str(near[unit][spare_type]) for spare_type in SPARE_TYPES])
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    for row in table:
        lines.append("  ".join(value.ljust(widths[0]) if column == 0 else value.rjust(widths[column])
                               for column, value in enumerate(row)))

    # Room for a larger change: groups (by their tie cells) within 28 um of each register
    groups = [centre for spare_type, centre, _ in spares.values() if spare_type == "tie"]
    lines.append("")
    lines.append(f"groups within {CHANGE_REACH:.0f} um (x + y) of a register of the unit, over its registers")
    lines.append("unit".ljust(widths[0]) + "  least  5th pct  median")
    for unit in sorted(registers):
        counts = sorted(sum(1 for group_x, group_y in groups if abs(group_x - x) + abs(group_y - y) <= CHANGE_REACH)
                        for x, y in registers[unit])
        lines.append(unit.ljust(widths[0]) + f"  {counts[0]:5d}  {counts[len(counts) // 20]:7d}  {counts[len(counts) // 2]:6d}")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        try:
            with open(args.out, "w") as handle:
                handle.write(text)
        except OSError as error:
            print(f"FAIL report_spares run: {error}")
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
