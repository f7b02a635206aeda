#!/usr/bin/env python3
"""Registers of a gated netlist per unit by how they load, and gated bits by enable duty."""

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
import checklib  # noqa: E402
from checklib import CheckError  # noqa: E402

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "tools"))
import synth_log  # noqa: E402

BEHIND = re.compile(r"behind the clock gate (\S+)")
# Register types of the record: an E in the type is an enable (DFFE, SDFFE, SDFFCE)
ENABLE_TYPE = re.compile(r"\$_S?DFFC?E_")
BANDS = [(0.0, 0.01, "<1%"), (0.01, 0.10, "1-10%"), (0.10, 0.50, "10-50%"), (0.50, 1.01, ">50%")]


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--registers", default=os.path.join(checklib.ROOT, "build/lp/synth/registers.tsv"))
    parser.add_argument("--netlist", default=os.path.join(checklib.ROOT, "build/lp/synth/mirandela_pre.v"))
    parser.add_argument("--log", default=os.path.join(checklib.ROOT, "build/lp/synth/synth.log"),
                        help="synthesis log with the clock gating summary")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--duty", help="table of enable_sim.py")
    source.add_argument("--activity", help="activity file of a sign-off power run of the gated layout")
    parser.add_argument("--except", dest="excepted", nargs="*", default=[],
                        help="patterns of the registers that the synthesis was told not to gate")
    parser.add_argument("--out", default=os.path.join(checklib.ROOT, "build/power_enables/enables.txt"))
    return parser.parse_args()


def unit_of(name):
    return name.split("/", 1)[0] if "/" in name else "(top)"


def read_record(path):
    checklib.need_file(path, "register record")
    registers = []
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            raise CheckError(f"{path}:{number}: unreadable line")
        source, fate, instance, _, _, detail = fields
        if fate != "kept":
            continue
        gate = BEHIND.search(detail)
        registers.append((source, instance, gate.group(1) if gate else None))
    if not registers:
        raise CheckError(f"{path} records no kept register")
    return registers


def read_duty_table(path):
    checklib.need_file(path, "duty table")
    duty = {}
    with open(path) as table:
        if table.readline().split("\t")[:2] != ["gate", "clock"]:
            raise CheckError(f"{path}: not a table of enable_sim.py")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise CheckError(f"{path}:{number}: unreadable line")
            duty[fields[0]] = float(fields[4])
    return duty


def read_activity(path, gates):
    """Duty of each gate's ENA pin. Entries are {toggle_rate duty}, named with dots for slashes."""
    checklib.need_file(path, "activity file")
    wanted = {name.replace("/", "."): name for name in gates}
    duty = {}
    entry = re.compile(r'^set "::so::activity\((.*)\.ENA\)" \{(\S+) (\S+)\}')
    for line in open(path, errors="replace"):
        if ".ENA)" not in line:
            continue
        match = entry.match(line)
        if match:
            name = match.group(1).replace("\\", "")
            if name in wanted:
                duty[wanted[name]] = float(match.group(3))
    return duty


def read_gating_summary(path):
    """Gates, gated bits, bits in small sets and late or untimed bits, from the synthesis log."""
    try:
        return synth_log.gating_summary(open(checklib.need_file(path, "synthesis log")).read())
    except ValueError as error:
        raise CheckError(f"{path}: {error}")


def body(verdict):
    args = arguments()
    registers = read_record(args.registers)
    netlist = checklib.Netlist(args.netlist)
    gates = {name for name, (master, _) in netlist.instances.items()
             if "clockgate$" in name and master.startswith("ICG")}

    # Every gate the record names must be a clock gate cell of the netlist
    named = {gate for _, _, gate in registers if gate}
    strangers = sorted(named - gates)
    verdict.item(not strangers, "gates", f"{len(named)} gates in the record, {len(gates)} in the netlist"
                 + (f", {len(strangers)} not found, first {strangers[0]}" if strangers else ""))
    absent = [instance for _, instance, _ in registers if instance not in netlist.instances]
    verdict.item(not absent, "registers", f"{len(registers)} kept registers, {len(absent)} not in the netlist"
                 + (f", first {absent[0]}" if absent else ""))

    duty = read_duty_table(args.duty) if args.duty else read_activity(args.activity, gates)
    missing = sorted(named - set(duty))
    verdict.item(not missing, "duty", f"{len(named) - len(missing)} of {len(named)} gates have a duty from "
                 f"{os.path.relpath(os.path.abspath(args.duty or args.activity), checklib.ROOT)}"
                 + (f", first missing {missing[0]}" if missing else ""))

    # Classes per unit
    rows = defaultdict(lambda: defaultdict(int))
    bands = defaultdict(lambda: [0] * len(BANDS))
    weighted = defaultdict(float)
    for source, instance, gate in registers:
        unit = unit_of(source)
        rows[unit]["registers"] += 1
        if gate:
            rows[unit]["gated"] += 1
            value = duty.get(gate)
            if value is None:
                continue
            weighted[unit] += value
            for index, (low, high, _) in enumerate(BANDS):
                if low <= value < high:
                    bands[unit][index] += 1
        elif ENABLE_TYPE.search(instance):
            if any(fnmatch.fnmatchcase(source, pattern) for pattern in args.excepted):
                rows[unit]["enable_excepted"] += 1
            else:
                rows[unit]["enable_ungated"] += 1
        else:
            rows[unit]["every_cycle"] += 1
    gates_per_unit = defaultdict(set)
    for source, _, gate in registers:
        if gate:
            gates_per_unit[unit_of(source)].add(gate)

    stated_gates, stated_bits, small, late = read_gating_summary(args.log)
    gated = sum(row["gated"] for row in rows.values())
    verdict.item(stated_gates == len(named) and stated_bits == gated, "synthesis summary",
                 f"{stated_gates} gates for {stated_bits} bits in the log, {len(named)} gates for {gated} bits "
                 "in the record")
    ungated = sum(row["enable_ungated"] for row in rows.values())
    verdict.note(f"the log has {small + late} enable bits without a gate ({small} in small sets, {late} late or "
                 f"untimed); the record's register types show {ungated} outside the exceptions")

    titles = ("registers", "gated", "gates", "enable, no gate", "excepted", "every cycle")
    lines = ["unit".ljust(18) + "".join(f"{title:>16}" for title in titles)
             + "".join(f"{label:>9}" for _, _, label in BANDS) + f"{'mean duty':>11}"]
    totals = defaultdict(int)
    total_bands = [0] * len(BANDS)
    for unit in sorted(rows):
        row = rows[unit]
        values = [row["registers"], row["gated"], len(gates_per_unit[unit]), row["enable_ungated"],
                  row["enable_excepted"], row["every_cycle"]]
        for key, value in zip(titles, values):
            totals[key] += value
        for index, count in enumerate(bands[unit]):
            total_bands[index] += count
        mean = f"{100 * weighted[unit] / row['gated']:10.1f}%" if row["gated"] else f"{'-':>11}"
        lines.append(unit.ljust(18) + "".join(f"{value:>16,}" for value in values)
                     + "".join(f"{count:>9,}" for count in bands[unit]) + mean)
    mean = 100 * sum(weighted.values()) / totals["gated"] if totals["gated"] else 0.0
    lines.append("total".ljust(18) + "".join(f"{totals[key]:>16,}" for key in titles)
                 + "".join(f"{count:>9,}" for count in total_bands) + f"{mean:10.1f}%")
    text = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write(text)
    print(text, end="")


if __name__ == "__main__":
    checklib.main("power_enables", body)
