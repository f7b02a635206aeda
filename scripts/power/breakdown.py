#!/usr/bin/env python3
"""Power of a sign-off power run by group (registers, clock tree, logic, macros) and by unit."""

import argparse
import json
import os
import re
import sys
import tomllib
from collections import defaultdict

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
import checklib  # noqa: E402
from checklib import CheckError  # noqa: E402

CLOCK_PORTS = ("clk_core", "clk_sw", "clk_shift")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^(fakeram|fakeregfile)")
COLUMNS = ("internal", "switching", "leakage", "added")

GROUPS = [
    ("registers", "registers"),
    ("clock_ports_root", "clock tree: root and port buffers"),
    ("clock_controllers", "clock tree: controllers (u_occ_*)"),
    ("clock_tree_buffers", "clock tree: tree buffers"),
    ("clock_gates", "clock tree: clock gates"),
    ("logic", "logic"),
    ("macros", "macros"),
    ("spare_flops", "spare cells: flops"),
    ("spare_logic", "spare cells: gates and ties"),
]
CLOCK_TREE = ("clock_ports_root", "clock_controllers", "clock_tree_buffers", "clock_gates")

# Tolerance of the sum against the report, in mW: the report rounds nothing, so only float error
TOLERANCE_MW = 0.01


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", action="append", required=True,
                        help="sign-off output folder with power/instances.tsv and report.json; repeat to compare")
    parser.add_argument("--netlist", action="append",
                        help="netlist of each run's layout (default RUN/layout/final.v)")
    parser.add_argument("--config", action="append",
                        help="sign-off configuration of each run (default signoff/NAME.toml from report.json)")
    parser.add_argument("--out", default=os.path.join(checklib.ROOT, "build/power_breakdown"))
    args = parser.parse_args()
    for option in ("netlist", "config"):
        given = getattr(args, option)
        if given and len(given) != len(args.run):
            parser.error(f"give --{option} once for each --run")
    return args


def read_config(path):
    """The configuration with its includes, the including file winning."""
    checklib.need_file(path, "sign-off configuration")
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    if "include" in config:
        base = read_config(os.path.join(checklib.ROOT, config.pop("include")))
        config = merge(base, config)
    return config


def merge(base, over):
    result = dict(base)
    for key, value in over.items():
        if isinstance(value, dict) and isinstance(result.get(key), dict):
            result[key] = merge(result[key], value)
        else:
            result[key] = value
    return result


def read_instances(path):
    checklib.need_file(path, "instance power table")
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:5] != ["instance", "cell", "internal_w", "switching_w", "leakage_w"]:
            raise CheckError(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                raise CheckError(f"{path}:{number}: unreadable line")
            try:
                values = [float(value) * 1e3 for value in fields[2:5]]
            except ValueError:
                raise CheckError(f"{path}:{number}: unreadable power")
            rows.append((checklib.plain(fields[0]), fields[1], values))
    if not rows:
        raise CheckError(f"{path} lists no instance")
    return rows


def clock_roles(netlist, directions):
    """Role of every cell that the clock ports reach through buffers, controllers and gates."""
    loads = defaultdict(list)
    outputs = {}
    for name, (master, pins) in netlist.instances.items():
        kinds = directions.get(checklib.base_cell(master), {})
        outputs[name] = [net for pin, net in pins.items() if kinds.get(pin) == "output"]
        for pin, net in pins.items():
            if kinds.get(pin) == "input":
                loads[net].append((name, pin))

    roles = {}
    seen = set()
    # Each entry: net, past a controller, buffers passed since the controller
    queue = [(port, False, 0) for port in CLOCK_PORTS if port in netlist.ports]
    if len(queue) != len(CLOCK_PORTS):
        raise CheckError(f"the netlist lacks clock ports: {set(CLOCK_PORTS) - set(netlist.ports)}")
    while queue:
        net, past_controller, depth = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            base = checklib.base_cell(netlist.instances[name][0])
            if name.startswith("u_occ_"):
                roles[name] = "clock_controllers"
                if not SEQUENTIAL.match(base):
                    queue += [(out, True, 0) for out in outputs[name]]
            elif checklib.BUFFER.match(base) and pin == "A":
                roles[name] = "clock_tree_buffers" if past_controller and depth > 0 else "clock_ports_root"
                queue += [(out, past_controller, depth + 1) for out in outputs[name]]
            elif CLOCK_GATE.match(base) and pin == "CLK":
                roles[name] = "clock_gates"
                queue += [(out, True, 1) for out in outputs[name]]
    return roles


def group_of(name, cell, roles):
    base = checklib.base_cell(cell)
    if MACRO.match(cell):
        return "macros"
    if name.startswith("spare_"):
        return "spare_flops" if SEQUENTIAL.match(base) else "spare_logic"
    if name.startswith("u_occ_"):
        return "clock_controllers"
    if name in roles:
        return roles[name]
    if CLOCK_GATE.match(base):
        return "clock_gates"
    if SEQUENTIAL.match(base):
        return "registers"
    return "logic"


def unit_of(name):
    if name.startswith("spare_"):
        return "(spares)"
    return name.split("/", 1)[0] if "/" in name else "(top)"


def layout_buffer_units(netlist, directions, roles):
    """Unit of each buffer or inverter that the layout added at the top, taken from the first
    cell behind it that is not one. Buffers behind a port stay at the top."""
    drivers = netlist.drivers(directions)
    units = {}
    for name, (master, pins) in netlist.instances.items():
        if "/" in name or name in roles or not checklib.BUFFER.match(checklib.base_cell(master)) or "A" not in pins:
            continue
        (source, _), _ = netlist.trace_back(drivers, pins["A"])
        if source and "/" in source:
            units[name] = unit_of(source)
    return units


def analyse(verdict, run, netlist_path, config_path, directions):
    label = os.path.relpath(os.path.abspath(run), checklib.ROOT)
    report_path = checklib.need_file(os.path.join(run, "report.json"), "sign-off report")
    report = json.load(open(report_path))
    figures = report.get("figures", {})
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            raise CheckError(f"{report_path} has no figure {key}: the power check did not run")

    config_path = config_path or os.path.join(checklib.ROOT, "signoff", f"{report.get('name')}.toml")
    added = read_config(config_path).get("power", {}).get("macro_mw", {})
    rows = read_instances(os.path.join(run, "power", "instances.tsv"))
    netlist = checklib.Netlist(netlist_path or os.path.join(run, "layout", "final.v"))
    roles = clock_roles(netlist, directions)
    moved = layout_buffer_units(netlist, directions, roles)

    groups = defaultdict(lambda: [0.0] * len(COLUMNS))
    counts = defaultdict(int)
    units = defaultdict(lambda: defaultdict(lambda: [0, 0.0]))
    hold = [0, 0.0]
    missing = []
    for name, cell, values in rows:
        if checklib.is_physical_only(checklib.base_cell(cell)):
            if any(values):
                missing.append(f"{name} ({cell}) draws power")
            continue
        if name not in netlist.instances:
            missing.append(name)
        group = group_of(name, cell, roles)
        extra = float(added.get(cell, 0.0)) if group == "macros" else 0.0
        total = sum(values) + extra
        for index, value in enumerate(values + [extra]):
            groups[group][index] += value
        counts[group] += 1
        entry = units[moved.get(name, unit_of(name))][group]
        entry[0] += 1
        entry[1] += total
        if group == "logic" and name.startswith("hold"):
            hold[0] += 1
            hold[1] += total
    verdict.item(not missing, f"{label} netlist",
                 f"{len(rows)} instances, {len(missing)} not in the netlist or physical cells with power"
                 + (f", first {missing[0]}" if missing else ""))

    sums = [sum(groups[group][index] for group in groups) for index in range(len(COLUMNS))]
    for index, key in enumerate(("internal_power_mw", "switching_power_mw", "leakage_power_mw")):
        verdict.item(abs(sums[index] - figures[key]) <= TOLERANCE_MW, f"{label} {key}",
                     f"groups {sums[index]:.3f} mW, report {figures[key]:.3f} mW")
    total = sum(sums)
    verdict.item(abs(total - figures["power_mw"]) <= TOLERANCE_MW, f"{label} power_mw",
                 f"groups {total:.3f} mW, report {figures['power_mw']:.3f} mW "
                 f"({sums[3]:.3f} mW of it the configuration's macro_mw)")
    window = [figures.get(key) for key in ("bench_workload_start_ns", "bench_workload_end_ns")]
    power_check = report.get("checks", {}).get("power", {})
    stated = [item.get("text", "") for item in power_check.get("items", []) if item.get("name") == "total"]
    stated = ["; ".join(stated + [note for note in power_check.get("notes", []) if "counted from" in note])]
    return {"run": label, "groups": groups, "counts": counts, "units": units, "total": total, "hold": hold,
            "stated": stated[0] or "no total item", "workload": window}


def write_tables(results, out):
    os.makedirs(out, exist_ok=True)
    lines = []
    header = "group".ljust(38) + "".join(f"{result['run'][-24:]:>26}" for result in results)
    lines.append(header)
    for group, title in GROUPS + [("hold", "logic: of it hold buffers"), ("clock_tree", "clock tree, all"),
                                  ("total", "total")]:
        cells = []
        for result in results:
            if group == "hold":
                count, value = result["hold"]
            elif group == "clock_tree":
                value = sum(sum(result["groups"][name]) for name in CLOCK_TREE)
                count = sum(result["counts"][name] for name in CLOCK_TREE)
            elif group == "total":
                value, count = result["total"], sum(result["counts"].values())
            else:
                value, count = sum(result["groups"][group]), result["counts"][group]
            cells.append(f"{value:9.3f} mW {count:>9,}")
        lines.append(title.ljust(38) + "".join(f"{cell:>26}" for cell in cells))
    text = "\n".join(lines) + "\n"

    for result in results:
        name = result["run"].replace("/", "_")
        with open(os.path.join(out, f"{name}_groups.tsv"), "w") as table:
            table.write("group\tcells\t" + "\t".join(f"{column}_mw" for column in COLUMNS) + "\ttotal_mw\n")
            for group, _ in GROUPS:
                values = result["groups"][group]
                table.write(f"{group}\t{result['counts'][group]}\t" + "\t".join(f"{value:.4f}" for value in values)
                            + f"\t{sum(values):.4f}\n")
        unit_lines = [f"{result['run']}: by unit (mW; registers and clock gates with their counts; buffers that "
                      "the layout added at the top are counted with the unit that drives them)",
                      "unit".ljust(18) + "".join(f"{title:>22}" for title in
                                                 ("registers", "clock gates", "other clock", "logic", "macros"))
                      + f"{'total':>12}"]
        with open(os.path.join(out, f"{name}_units.tsv"), "w") as table:
            table.write("unit\tregisters\tregisters_mw\tclock_gates\tclock_gates_mw\tother_clock_mw\tlogic_mw"
                        "\tmacros_mw\ttotal_mw\n")
            for unit in sorted(result["units"]):
                entry = result["units"][unit]
                other = sum(entry[group][1] for group in CLOCK_TREE if group != "clock_gates")
                total = sum(value[1] for value in entry.values())
                table.write(f"{unit}\t{entry['registers'][0]}\t{entry['registers'][1]:.4f}\t{entry['clock_gates'][0]}"
                            f"\t{entry['clock_gates'][1]:.4f}\t{other:.4f}\t{entry['logic'][1]:.4f}"
                            f"\t{entry['macros'][1]:.4f}\t{total:.4f}\n")
                unit_lines.append(
                    unit.ljust(18)
                    + f"{entry['registers'][1]:12.3f} {entry['registers'][0]:>9,}"
                    + f"{entry['clock_gates'][1]:12.3f} {entry['clock_gates'][0]:>9,}"
                    + f"{other:22.3f}{entry['logic'][1]:22.3f}{entry['macros'][1]:22.3f}{total:12.3f}")
        text += "\n" + "\n".join(unit_lines) + "\n"
    with open(os.path.join(out, "breakdown.txt"), "w") as summary:
        summary.write(text)
    return text


def body(verdict):
    args = arguments()
    directions = checklib.cell_directions()
    results = []
    for index, run in enumerate(args.run):
        netlist = args.netlist[index] if args.netlist else None
        config = args.config[index] if args.config else None
        results.append(analyse(verdict, run, netlist, config, directions))
    for result in results:
        start, end = result["workload"]
        window = f"; the bench's traffic window is {start} to {end} ns" if start is not None else ""
        verdict.note(f"{result['run']}: {result['stated']}{window}")
    print(write_tables(results, args.out), end="")


if __name__ == "__main__":
    checklib.main("power_breakdown", body)
