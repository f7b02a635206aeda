#!/usr/bin/env python3
"""Registers and macros on each clock, clock insertion, skew, functional against capture
arrival, clock-tree slew and the gating checks of the clock controllers and of the clock gates
of synthesis in the final layout."""

import argparse
import collections
import concurrent.futures
import glob
import gzip
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import checklib  # noqa: E402
from checklib import CheckError  # noqa: E402

INSERTION_LIMIT = 350.0
SKEW_LIMIT = 80.0
MODE_DIFFERENCE_LIMIT = 20.0
DOMAINS = ["clk_core", "clk_sw"]
CORNERS = ["SS", "TT", "FF"]
GATING_CORNERS = ["SS", "FF"]
CONTROLLERS = ["u_occ_core", "u_occ_sw"]
CLOCK_PORTS = ["clk_core", "clk_sw", "clk_shift"]
LIBRARY_DATES = {"AO": "211120.lib.gz", "INVBUF": "220122.lib.gz", "OA": "211120.lib.gz",
                 "SEQ": "220123.lib", "SIMPLE": "211120.lib.gz"}
MACROS = ["fakeram_256x64", "fakeram_256x128", "fakeregfile_64x64"]
CLOCK_PINS = ("CLK", "clk", "wclk", "rclk")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
TCL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_report.tcl")
# The release's sign-off folders are named rather than found as build/signoff*, because the ECO's
# run in build/signoff_eco1 is newer than the release DEF and would be taken as its extraction.
RELEASE_SIGNOFF = ["build/signoff", "build/signoff_timing", "build/signoff_full"]


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default=checklib.newest("build/flow/final.def"))
    parser.add_argument("--sdc-dir", default=os.path.join(checklib.ROOT, "constraints"))
    parser.add_argument("--modes", nargs="*", default=["func", "capture", "shift"])
    parser.add_argument("--spef-dir", default=None,
                        help="folder with SS.spef, TT.spef and FF.spef; default the newest sign-off run's")
    parser.add_argument("--signoff", nargs="*", default=RELEASE_SIGNOFF,
                        help="sign-off output folders of this layout, relative to the checkout, searched for "
                             "the newest extraction")
    parser.add_argument("--spef", default=None, help="one SPEF for every corner, in place of the sign-off run's")
    parser.add_argument("--estimate", action="store_true", help="estimate parasitics from placement")
    parser.add_argument("--work", default=os.path.join(checklib.ROOT, "build/checks/clock_report"))
    parser.add_argument("--timer", default="openroad")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600)
    return parser.parse_args()


def clock_slew_limit(sdc_dir):
    """The SDC's set_max_transition -clock_path limit in ps, or None where it sets none."""
    limits = []
    for path in sorted(glob.glob(os.path.join(sdc_dir, "*.sdc")) + glob.glob(os.path.join(sdc_dir, "*.tcl"))):
        for line in open(path, errors="replace"):
            line = line.split("#")[0]
            if "set_max_transition" not in line or "-clock_path" not in line:
                continue
            values = re.findall(r"(?<![\w\-\[])(\d+(?:\.\d+)?)(?![\w\]])", line)
            if not values:
                raise CheckError(f"cannot read the clock-path transition limit in {path}: {line.strip()}")
            limits.append(float(values[0]))
    return min(limits) if limits else None


def liberty_files(work, corner):
    """Kit Liberty of one corner, the SEQ views from a patched copy.

    Each ICG's first falling arc from CLK to GCLK has a when condition on ENA. With ENA held
    at 1 (functional mode) the timer then passes no rising edge through the gate, so the copy
    drops that condition."""
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set")
    source = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    files = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group, date in LIBRARY_DATES.items():
            path = os.path.join(source, f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{date}")
            checklib.need_file(path, "Liberty")
            if group != "SEQ":
                files.append(path)
                continue
            patched = os.path.join(work, "liberty", os.path.basename(path))
            if not os.path.isfile(patched) or os.path.getmtime(patched) < os.path.getmtime(path):
                os.makedirs(os.path.dirname(patched), exist_ok=True)
                opener = gzip.open if path.endswith(".gz") else open
                removed = 0
                last_type = ""
                with opener(path, "rt") as text, open(patched + ".tmp", "w") as out:
                    for line in text:
                        if line.strip() == 'when : "(ENA) + (!ENA * SE)";' and last_type.startswith("combinational"):
                            removed += 1
                            continue
                        if "timing_type" in line:
                            last_type = line.split(":")[1].strip(" ;\n")
                        elif "timing ()" in line or "internal_power ()" in line:
                            last_type = ""
                        out.write(line)
                if removed == 0:
                    raise CheckError(f"no clock gate arc to patch in {path}")
                os.replace(patched + ".tmp", patched)
            files.append(patched)
    for macro in MACROS:
        files.append(checklib.need_file(os.path.join(source, f"{macro}.lib"), "macro Liberty"))
    return files


def parasitics(args, verdict):
    """SPEF per corner: the newest sign-off extraction, or nothing for an estimate."""
    if args.estimate:
        verdict.note("parasitics estimated from placement, not extracted")
        return {corner: "" for corner in CORNERS}
    if args.spef:
        checklib.need_file(args.spef, "parasitics")
        verdict.note(f"parasitics {checklib.describe(args.spef)} at every corner")
        return {corner: os.path.abspath(args.spef) for corner in CORNERS}
    folder = args.spef_dir
    if folder is None:
        # Only an extraction written after the layout can belong to it
        runs = [path for run in args.signoff
                for path in glob.glob(os.path.join(checklib.ROOT, run, "parasitics", "SS.spef"))
                if os.path.getmtime(path) >= os.path.getmtime(args.def_file)]
        folder = os.path.dirname(max(runs, key=os.path.getmtime)) if runs else None
    if folder is None:
        verdict.note(f"no sign-off extraction newer than the layout in {' '.join(args.signoff)}, parasitics "
                     "estimated from placement")
        return {corner: "" for corner in CORNERS}
    files = {corner: os.path.join(folder, f"{corner}.spef") for corner in CORNERS}
    for corner, path in files.items():
        checklib.need_file(path, f"{corner} parasitics")
    verdict.note(f"parasitics {checklib.describe(files['SS'])} and its TT and FF companions")
    return files


def run_session(args, mode, corner, libraries, spef, with_slew):
    work = os.path.join(args.work, f"{mode}_{corner}")
    os.makedirs(work, exist_ok=True)
    table = os.path.join(work, "clock.tsv")
    sdc_copy = os.path.join(work, "constraints.sdc")
    for stale in (table, sdc_copy):
        if os.path.exists(stale):
            os.remove(stale)
    env = {
        "CHECK_OUT": table,
        "CHECK_SDC_COPY": sdc_copy,
        "CHECK_MODE": mode,
        "CHECK_DEF": os.path.abspath(args.def_file),
        "CHECK_SDC": os.path.join(os.path.abspath(args.sdc_dir), f"{mode}.sdc"),
        "CHECK_SPEF": spef,
        "CHECK_LEFS": " ".join(checklib.kit_lefs()),
        "CHECK_LIBS": " ".join(libraries),
        "CHECK_SLEW": "1" if with_slew else "0",
    }
    log = os.path.join(work, "timer.log")
    status, text = checklib.run([*args.timer.split(), "-exit", "-no_splash", "-threads", "1", TCL], log,
                                args.timeout, env=env, cwd=checklib.ROOT)
    if status != 0 or "CLOCK TABLE WRITTEN" not in text or not os.path.isfile(table):
        raise CheckError(f"{mode} at {corner}: timer ended with status {status}: {checklib.tail(text, 4)}")
    session = {"sinks": [], "slews": [], "clocks": {}, "constants": {}, "checks": [], "arrivals": {},
               "missing": [], "period": None, "gates": {}, "gate_checks": []}
    ended = False
    for number, line in enumerate(open(table), 1):
        fields = line.rstrip("\n").split("\t")
        if line.startswith("#"):
            continue
        if fields[0] == "sink" and len(fields) == 7:
            gates = () if fields[6] == "-" else tuple(fields[6].split(","))
            session["sinks"].append((fields[1], fields[2], fields[3], float(fields[4]), float(fields[5]), gates))
        elif fields[0] == "slew" and len(fields) == 3:
            session["slews"].append((fields[1], float(fields[2])))
        elif fields[0] == "clocks" and len(fields) == 3:
            session["clocks"][fields[1]] = fields[2].split()
        elif fields[0] == "constant" and len(fields) == 4:
            session["constants"][(fields[1], fields[2])] = fields[3]
        elif fields[0] == "check" and len(fields) == 6:
            session["checks"].append((fields[1], fields[2], fields[3], float(fields[4]), fields[5]))
        elif fields[0] == "period" and len(fields) == 3:
            session["period"] = float(fields[2])
        elif fields[0] == "arrival" and len(fields) == 8:
            session["arrivals"][(fields[1], fields[2])] = (fields[3], *(float(value) for value in fields[4:]))
        elif fields[0] == "arrival" and len(fields) == 4 and fields[2] == "none":
            session["missing"].append((fields[1], fields[3]))
        elif fields[0] == "gate" and len(fields) == 4:
            session["gates"][fields[1]] = (fields[2], fields[3])
        elif fields[0] == "gate_check" and len(fields) == 7:
            session["gate_checks"].append((fields[1], fields[2], fields[3], fields[4].rsplit("/", 1)[0],
                                           float(fields[5]), fields[6]))
        elif fields[0] == "end":
            ended = True
        else:
            raise CheckError(f"{table}:{number}: unreadable line")
    if not ended:
        raise CheckError(f"{table} is cut short")
    session.update(constraints_as_read(sdc_copy))
    return session


def constraints_as_read(path):
    """Global derates and the clk_shift uncertainty from the SDC that the timer wrote back."""
    checklib.need_file(path, "constraints written by the timer")
    derates = {"early": [], "late": []}
    uncertainty = {"setup": 0.0, "hold": 0.0}
    for number, line in enumerate(open(path, errors="replace"), 1):
        words = line.split()
        if not words or words[0] not in ("set_timing_derate", "set_clock_uncertainty"):
            continue
        values = [word for word in words[1:] if re.fullmatch(r"-?\d+(\.\d*)?(e-?\d+)?", word)]
        if len(values) != 1:
            raise CheckError(f"{path}:{number}: unreadable line: {line.strip()}")
        value = float(values[0])
        if words[0] == "set_timing_derate":
            # A derate on named cells or nets ends with the objects, a global one with its value
            if words[-1] != values[0]:
                continue
            kinds = [kind for kind in ("early", "late") if f"-{kind}" in words]
            if len(kinds) != 1:
                raise CheckError(f"{path}:{number}: unreadable line: {line.strip()}")
            scope = next((word[1:].replace("_", " ") for word in words
                          if word in ("-cell_delay", "-cell_check", "-net_delay", "-data", "-clock")), None)
            derates[kinds[0]].append((scope, value))
            continue
        clocks = [word.strip("{}[]") for word in words[words.index(values[0]) + 1:]]
        if "clk_shift" not in clocks:
            continue
        if any(word.startswith(("-from", "-to", "-rise_", "-fall_")) for word in words):
            raise CheckError(f"{path}:{number}: uncertainty between clocks is not read: {line.strip()}")
        for kind in ("setup", "hold"):
            if f"-{kind}" in words or not ({"-setup", "-hold"} & set(words)):
                uncertainty[kind] = value
    return {"derates": derates, "uncertainty": uncertainty}


def read_def_connections(path):
    """Masters of the components, the pins on every net of a DEF and the net of every port,
    routing skipped."""
    components = {}
    connections = {}
    ports = {}
    section = None
    net = None
    collecting = False
    with open(path, errors="replace") as text:
        for line in text:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("NETS "):
                    section = "nets"
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section == "components":
                words = stripped.split()
                if len(words) >= 3 and words[0] == "-":
                    components[checklib.plain(words[1])] = words[2]
                continue
            if stripped.startswith("- "):
                name = stripped.split()[1]
                net = checklib.plain(name)
                connections[net] = []
                stripped = stripped[2:].lstrip()[len(name):]
                collecting = True
            if not collecting:
                continue
            # The pin list ends where the net's first property or its semicolon starts
            end = min([position for position in (stripped.find("+"), stripped.find(";")) if position >= 0],
                      default=-1)
            if end >= 0:
                stripped = stripped[:end]
                collecting = False
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", stripped):
                if inst == "PIN":
                    ports[checklib.plain(pin)] = net
                else:
                    connections[net].append((checklib.plain(inst), pin))
    if not components or not connections:
        raise CheckError(f"no components or nets read from {path}")
    return components, connections, ports


def clock_network(def_path):
    """Register and macro clock pins in the fan-out of each controller's mux and of each clock
    port, from the DEF.

    The search goes forward through every cell that is not a register, whatever its function,
    so a register that the timer session's walk misses shows up in the comparison, and so does
    one that hangs on a clock port beside its controller."""
    directions = checklib.cell_directions()
    components, connections, ports = read_def_connections(def_path)
    net_of = {}
    for net, pins in connections.items():
        for pin in pins:
            net_of[pin] = net

    def fan_out(root):
        found = set()
        seen = set()
        pending = [root]
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in connections.get(net, []):
                master = components.get(inst)
                if master is None:
                    raise CheckError(f"net {net} reaches {inst}, which is not a component of {def_path}")
                if master in MACROS or REGISTER.match(checklib.base_cell(master)):
                    if pin in CLOCK_PINS:
                        found.add(f"{inst}/{pin}")
                    continue
                kinds = directions.get(checklib.base_cell(master))
                if kinds is None:
                    raise CheckError(f"no pin directions for {master} ({inst}) on the clock network")
                if kinds.get(pin) != "input":
                    continue
                for output, kind in kinds.items():
                    if kind == "output" and (inst, output) in net_of:
                        pending.append(net_of[(inst, output)])
        return found

    network = {}
    for controller, domain in zip(CONTROLLERS, DOMAINS):
        root = net_of.get((f"{controller}/u_mux/u_cell", "Y"))
        if root is None:
            raise CheckError(f"no net on {controller}/u_mux/u_cell/Y in {def_path}")
        network[domain] = fan_out(root)
    port_pins = {}
    for port in CLOCK_PORTS:
        if port not in ports:
            raise CheckError(f"no net on port {port} in {def_path}")
        port_pins[port] = fan_out(ports[port])
    return network, port_pins


def derate_text(derates, kind):
    entries = derates[kind]
    if not entries:
        return f"no {kind} derate"
    return f"{kind} derate " + ", ".join(f"{value:g}" + (f" on {scope}" if scope else "") for scope, value in entries)


def finite(value):
    # A pin that no clock edge reaches reads as an infinite arrival
    return abs(value) < 1e6


def gating_items(verdict, mode, corner, session):
    """The gating checks of both controllers in one session.

    The mux is an AND-OR cell, and clk_shift and the select meet in one AND term. That term
    passes a clean clk_shift only if the select moves while clk_shift is low at the mux,
    which is the gating check of an AND gate: the select must settle before the next rising
    edge (setup) and must not move before the falling edge that opened the latch (hold).
    Select and strobe come from the same clk_shift edges within one period, so the late
    select is held against the early rise one period on, and the early select against the
    late fall. The other term carries the gated PLL clock, which is low while the select
    moves because the gate is closed then. The ICG's own arcs time that enable."""
    uncertainty = session["uncertainty"]
    missing = dict(session["missing"])
    for controller in CONTROLLERS:
        name = f"gating {mode} {corner} {controller}"

        # Gate enable
        value = session["constants"].get((controller, "enable"))
        for role in ("setup", "hold"):
            if value is not None:
                # Only functional mode may hold the gate, and only open
                ok = mode == "func" and value == "1"
                state = "open" if value == "1" else "closed"
                verdict.item(ok, f"{name} enable {role}",
                             f"ENA held at {value} by the mode's constants, so the gate stays {state} "
                             "and there is no path to time")
                continue
            slacks = [(slack, start) for check_controller, kind, check_role, slack, start in session["checks"]
                      if check_controller == controller and kind == "enable" and check_role == role]
            if not slacks:
                verdict.item(False, "run", f"{name} enable {role}: no path to the gate's ENA")
                continue
            slack, start = min(slacks)
            verdict.item(slack >= 0, f"{name} enable {role}", f"{slack:.1f} ps slack from {start}")

        # Mux select
        value = session["constants"].get((controller, "select"))
        if value is not None:
            for role in ("setup", "hold"):
                verdict.item(False, f"{name} select {role}", f"the select latch output is held at {value}")
            continue
        select = session["arrivals"].get((controller, "select"))
        clock = session["arrivals"].get((controller, "clock"))
        if controller in missing or select is None or clock is None:
            verdict.item(False, "run", f"{name} select: {missing.get(controller, 'no arrivals at the mux')}")
            continue
        select_pin, select_min_rise, select_max_rise, select_min_fall, select_max_fall = select
        clock_pin, clock_min_rise, _, _, clock_max_fall = clock
        lates = [arrival for arrival in (select_max_rise, select_max_fall) if finite(arrival)]
        earlies = [arrival for arrival in (select_min_rise, select_min_fall) if finite(arrival)]
        if not lates or not earlies:
            verdict.item(False, "run", f"{name} select: no path from the select latch to {select_pin}")
            continue
        select_late, select_early = max(lates), min(earlies)
        if session["period"] is None or not (finite(clock_min_rise) and finite(clock_max_fall)):
            verdict.item(False, "run", f"{name} select: no clk_shift edge at {clock_pin}")
            continue
        select_input = select_pin.rsplit("/", 1)[-1]
        clock_input = clock_pin.rsplit("/", 1)[-1]

        rise = session["period"] + clock_min_rise
        slack = rise - uncertainty["setup"] - select_late
        verdict.item(slack >= 0, f"{name} select setup",
                     f"{slack:.1f} ps slack, select settles at {select_input} by {select_late:.1f} ps, "
                     f"clk_shift rises at {clock_input} at {rise:.1f} ps, {uncertainty['setup']:g} ps uncertainty")
        slack = select_early - clock_max_fall - uncertainty["hold"]
        verdict.item(slack >= 0, f"{name} select hold",
                     f"{slack:.1f} ps slack, select moves at {select_input} from {select_early:.1f} ps, "
                     f"clk_shift falls at {clock_input} at {clock_max_fall:.1f} ps, "
                     f"{uncertainty['hold']:g} ps uncertainty")


def synthesis_gate_items(verdict, mode, corner, session):
    """Enable and test enable of every clock gate of synthesis in one session.

    ENA is timed by the gate's own arcs. In shift mode SE (scan_en) must hold every gate
    open, so that every register shifts whatever its enable does, and ENA is then only
    reported. In functional mode SE must be held at 0. In capture mode SE is free, because
    scan_en falls inside the mode, and its setup is the bound on scan_en."""
    gates = session["gates"]
    name = f"gating {mode} {corner} clock gates"
    total = len(gates)
    test_values = collections.Counter(test for _, test in gates.values())
    held_open = test_values.get("1", 0) == total

    # Enable
    for role, min_max in (("setup", "max"), ("hold", "min")):
        slacks = {gate: (slack, start) for pin, path_min_max, _, gate, slack, start in session["gate_checks"]
                  if pin == "ENA" and path_min_max == min_max}
        free = [gate for gate, (enable, _) in gates.items() if enable == "-"]
        closed = sorted(gate for gate, (enable, _) in gates.items() if enable == "0")
        untimed = sorted(gate for gate in free if gate not in slacks)
        parts = []
        if slacks:
            worst = min(slacks, key=lambda gate: slacks[gate][0])
            negative = sum(1 for slack, _ in slacks.values() if slack < 0)
            parts.append(f"{slacks[worst][0]:.1f} ps worst at {worst}/ENA from {slacks[worst][1]}, "
                         f"{len(slacks)} of {total} enables timed, {negative} below 0")
        if total - len(free):
            parts.append(f"{total - len(free)} held by the mode's constants ({len(closed)} at 0)")
        if untimed:
            parts.append(f"{len(untimed)} free with no path, first {untimed[0]}/ENA")
        if mode == "shift":
            verdict.item(held_open, f"{name} enable {role}",
                         ("not judged, SE held at 1 by scan_en keeps every gate open: " if held_open else
                          f"SE is held at 1 on only {test_values.get('1', 0)} of {total} gates: ")
                         + "; ".join(parts))
            continue
        ok = not untimed and not closed and all(slack >= 0 for slack, _ in slacks.values())
        verdict.item(ok, f"{name} enable {role}", "; ".join(parts) or "no enable found")

    # Test enable
    wanted = {"func": "0", "shift": "1"}.get(mode)
    if wanted is not None:
        held = test_values.get(wanted, 0)
        others = ", ".join(f"{count} {'free' if value == '-' else 'at ' + value}"
                           for value, count in sorted(test_values.items()) if value != wanted)
        verdict.item(held == total, f"{name} test enable",
                     f"SE held at {wanted} on {held} of {total} gates" + (f", {others}" if others else ""))
        return
    slacks = {gate: (slack, start) for pin, path_min_max, _, gate, slack, start in session["gate_checks"]
              if pin == "SE" and path_min_max == "max"}
    free = [gate for gate, (_, test) in gates.items() if test == "-"]
    untimed = sorted(gate for gate in free if gate not in slacks)
    parts = []
    if slacks:
        worst = min(slacks, key=lambda gate: slacks[gate][0])
        negative = sum(1 for slack, _ in slacks.values() if slack < 0)
        parts.append(f"setup {slacks[worst][0]:.1f} ps worst at {worst}/SE from {slacks[worst][1]}, "
                     f"{len(slacks)} of {total} timed, {negative} below 0")
    if len(free) < total:
        parts.append(", ".join(f"{count} held at {value}" for value, count in sorted(test_values.items())
                               if value != "-"))
    if untimed:
        parts.append(f"{len(untimed)} free with no path, first {untimed[0]}/SE")
    ok = bool(slacks) and not untimed and len(free) == total and all(slack >= 0 for slack, _ in slacks.values())
    verdict.item(ok, f"{name} test enable", "; ".join(parts))


def body(verdict):
    args = arguments()
    def_path = checklib.need_file(args.def_file, "final DEF")
    for mode in args.modes:
        checklib.need_file(os.path.join(args.sdc_dir, f"{mode}.sdc"), f"{mode} constraints")
    verdict.note(f"layout {checklib.describe(def_path)}")

    limit = clock_slew_limit(args.sdc_dir)
    corners = [corner for corner in CORNERS if corner in GATING_CORNERS or limit is not None]
    spefs = parasitics(args, verdict)
    libraries = {corner: liberty_files(args.work, corner) for corner in corners}

    sessions = [(mode, corner) for mode in args.modes for corner in corners]
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_session, args, mode, corner, libraries[corner], spefs[corner],
                               limit is not None): (mode, corner) for mode, corner in sessions}
        for future in concurrent.futures.as_completed(futures):
            results[futures[future]] = future.result()

    # Registers of each domain: the session's walk against the DEF's clock network
    network, port_pins = clock_network(def_path)
    for mode in args.modes:
        sinks = results[(mode, "SS")]["sinks"]
        for domain, controller in zip(DOMAINS, CONTROLLERS):
            walked = {name for sink_domain, _, name, _, _, _ in sinks if sink_domain == domain}
            flops = [gates for sink_domain, kind, _, _, _, gates in sinks if sink_domain == domain and kind == "flop"]
            gated = sum(1 for gates in flops if gates)
            gate_count = len({gate for gates in flops for gate in gates})
            macro_pins = len(walked) - len(flops)
            missing = sorted(network[domain] - walked)
            extra = sorted(walked - network[domain])
            figure = (f"{len(flops)} registers ({gated} behind {gate_count} clock gates) and {macro_pins} macro "
                      f"clock pins in the report, {len(network[domain])} clock pins behind {controller} in the DEF")
            if missing:
                figure += f", {len(missing)} of them not in the report, first {missing[0]}"
            if extra:
                figure += f", {len(extra)} in the report only, first {extra[0]}"
            verdict.item(not missing and not extra, f"registers {mode} {domain}", figure)

    # Registers on a clock port that no controller clocks. Only the controllers' own cells
    # may sit there (their pulse logic and synchronizers on the PLL clock, the select latch
    # on clk_shift).
    behind = set().union(*network.values())
    own_prefixes = tuple(f"{controller}/" for controller in CONTROLLERS)
    parts = []
    strays = []
    for port in CLOCK_PORTS:
        outside = sorted(port_pins[port] - behind)
        own = [pin for pin in outside if pin.startswith(own_prefixes)]
        others = [pin for pin in outside if not pin.startswith(own_prefixes)]
        strays += [(pin, port) for pin in others]
        parts.append(f"{port} reaches {len(port_pins[port])} clock pins, {len(port_pins[port]) - len(outside)} "
                     f"behind a controller, {len(own)} of controller cells and {len(others)} on no controller")
    figure = "; ".join(parts)
    if strays:
        figure += f"; first {strays[0][0]} on {strays[0][1]}"
    verdict.item(not strays, "registers off the controllers", figure)

    # Macros keep ungated clocks: no clock gate of synthesis above a macro clock pin
    for mode in args.modes:
        sinks = results[(mode, "SS")]["sinks"]
        for domain in DOMAINS:
            macros = [(name, gates) for sink_domain, kind, name, _, _, gates in sinks
                      if sink_domain == domain and kind == "macro"]
            gated = [(name, gates) for name, gates in macros if gates]
            figure = f"{len(gated)} of {len(macros)} macro clock pins behind a clock gate of synthesis"
            if gated:
                figure += f", first {gated[0][0]} behind {gated[0][1][0]}"
            verdict.item(not gated, f"macro clocks {mode} {domain}", figure)

    # Insertion and skew at SS, late derate, per mode and domain, and apart for the registers
    # behind a clock gate of synthesis
    late_by_mode = {}
    split = []
    for mode in args.modes:
        session = results[(mode, "SS")]
        sinks = session["sinks"]
        derate = derate_text(session["derates"], "late")
        for domain in DOMAINS:
            # In shift mode the domain's registers take clk_shift, which the name says
            clocks = session["clocks"].get(domain, [])
            label = domain if clocks in ([], [domain]) else f"{' and '.join(clocks)} to {domain} registers"
            flops = [(name, early, late, gates) for sink_domain, kind, name, early, late, gates in sinks
                     if sink_domain == domain and kind == "flop"]
            macros = [late for sink_domain, kind, name, early, late, _ in sinks
                      if sink_domain == domain and kind == "macro"]
            unclocked = [name for sink_domain, kind, name, early, late, _ in sinks
                         if sink_domain == domain and not (finite(late) and finite(early))]
            if not flops:
                verdict.item(False, f"insertion {mode} {label}", "no register of the domain found")
                continue
            if unclocked:
                verdict.item(False, f"insertion {mode} {label}",
                             f"{len(unclocked)} clock pins get no clock edge, first {unclocked[0]}")
                continue
            lates = [late for _, _, late, _ in flops]
            worst = max(lates + macros)
            gated = sum(1 for *_, gates in flops if gates)
            verdict.item(worst <= INSERTION_LIMIT, f"insertion {mode} {label}",
                         f"{worst:.1f} ps latest at SS with {derate} over {len(flops)} registers ({gated} gated) "
                         f"and {len(macros)} macro clock pins (limit {INSERTION_LIMIT:.0f} ps)")
            skew = max(lates) - min(lates)
            latest = max(flops, key=lambda flop: flop[2])
            verdict.item(skew <= SKEW_LIMIT, f"skew {mode} {label}",
                         f"{skew:.1f} ps between registers at SS with {derate}, {min(lates):.1f} to "
                         f"{max(lates):.1f} ps, latest {latest[0]}"
                         + (f" behind {latest[3][0]}" if latest[3] else "") + f" (limit {SKEW_LIMIT:.0f} ps)")
            late_by_mode[(mode, domain)] = {name: late for name, _, late, _ in flops}
            for group in ("ungated", "gated"):
                members = [late for *_, late, gates in flops if bool(gates) == (group == "gated")]
                if members:
                    split.append(f"{mode:8} {label:36} {group:8} {len(members):6d} {max(members):9.1f} "
                                 f"{max(members) - min(members):7.1f} {min(members):9.1f}")
                else:
                    split.append(f"{mode:8} {label:36} {group:8} {0:6d} {'-':>9} {'-':>7} {'-':>9}")
    if any(gates for session in results.values() for *_, gates in session["sinks"]):
        verdict.note("insertion and skew of registers behind a clock gate of synthesis (gated) and of the "
                     "others (ungated), at SS with the late derate, in ps")
        verdict.note(f"{'mode':8} {'clock at the registers':36} {'group':8} {'count':>6} {'insertion':>9} "
                     f"{'skew':>7} {'earliest':>9}")
        for line in split:
            verdict.note(line)

    # Functional against capture, register by register
    if "func" in args.modes and "capture" in args.modes:
        for domain in DOMAINS:
            func = late_by_mode.get(("func", domain))
            capture = late_by_mode.get(("capture", domain))
            if not func or not capture:
                verdict.item(False, f"func against capture {domain}", "arrivals missing in one of the modes")
                continue
            if set(func) != set(capture):
                verdict.item(False, f"func against capture {domain}",
                             f"{len(set(func) ^ set(capture))} registers are clocked in one mode only")
                continue
            name = max(func, key=lambda key: abs(func[key] - capture[key]))
            difference = abs(func[name] - capture[name])
            verdict.item(difference <= MODE_DIFFERENCE_LIMIT, f"func against capture {domain}",
                         f"{difference:.1f} ps at most, at {name} (limit {MODE_DIFFERENCE_LIMIT:.0f} ps)")

    # Clock gating in the controllers, and at the clock gates of synthesis, every mode at SS and FF
    for mode in args.modes:
        for corner in GATING_CORNERS:
            gating_items(verdict, mode, corner, results[(mode, corner)])
    if any(results[session]["gates"] for session in sessions):
        for mode in args.modes:
            for corner in GATING_CORNERS:
                synthesis_gate_items(verdict, mode, corner, results[(mode, corner)])
    else:
        verdict.note("no clock gate of synthesis in the layout, so the gating checks cover the controllers alone")

    # Clock-tree slew, where the constraints limit it
    if limit is None:
        verdict.note(f"no set_max_transition -clock_path in {os.path.relpath(args.sdc_dir, checklib.ROOT)}/, "
                     "so clock-tree slew is not judged")
        return
    for mode, corner in sessions:
        slews = results[(mode, corner)]["slews"]
        if not slews:
            verdict.item(False, f"clock slew {mode} {corner}", "no clock-tree pin found")
            continue
        name, worst = max(slews, key=lambda entry: entry[1])
        over = sum(1 for _, slew in slews if slew > limit)
        verdict.item(over == 0, f"clock slew {mode} {corner}",
                     f"{worst:.1f} ps worst at {name}, {over} of {len(slews)} tree pins over {limit:g} ps")


if __name__ == "__main__":
    checklib.main("clock_report", body)
