#!/usr/bin/env python3
"""Clock insertion, skew, functional against capture arrival and clock-tree slew of the final layout."""

import argparse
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
LIBRARY_DATES = {"AO": "211120.lib.gz", "INVBUF": "220122.lib.gz", "OA": "211120.lib.gz",
                 "SEQ": "220123.lib", "SIMPLE": "211120.lib.gz"}
MACROS = ["fakeram_256x64", "fakeram_256x128", "fakeregfile_64x64"]
TCL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_report.tcl")


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default=checklib.newest("build/flow/final.def"))
    parser.add_argument("--sdc-dir", default=os.path.join(checklib.ROOT, "constraints"))
    parser.add_argument("--modes", nargs="*", default=["func", "capture", "shift"])
    parser.add_argument("--spef-dir", default=None,
                        help="folder with SS.spef, TT.spef and FF.spef; default the newest sign-off run's")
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
        runs = [path for path in glob.glob(os.path.join(checklib.ROOT, "build", "signoff*", "parasitics", "SS.spef"))
                if os.path.getmtime(path) >= os.path.getmtime(args.def_file)]
        folder = os.path.dirname(max(runs, key=os.path.getmtime)) if runs else None
    if folder is None:
        verdict.note("no sign-off extraction newer than the layout, parasitics estimated from placement")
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
    if os.path.exists(table):
        os.remove(table)
    env = {
        "CHECK_OUT": table,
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
    sinks, slews = [], []
    ended = False
    for number, line in enumerate(open(table), 1):
        fields = line.rstrip("\n").split("\t")
        if line.startswith("#"):
            continue
        if fields[0] == "sink" and len(fields) == 6:
            sinks.append((fields[1], fields[2], fields[3], float(fields[4]), float(fields[5])))
        elif fields[0] == "slew" and len(fields) == 3:
            slews.append((fields[1], float(fields[2])))
        elif fields[0] == "end":
            ended = True
        else:
            raise CheckError(f"{table}:{number}: unreadable line")
    if not ended:
        raise CheckError(f"{table} is cut short")
    return sinks, slews


def body(verdict):
    args = arguments()
    def_path = checklib.need_file(args.def_file, "final DEF")
    for mode in args.modes:
        checklib.need_file(os.path.join(args.sdc_dir, f"{mode}.sdc"), f"{mode} constraints")
    verdict.note(f"layout {checklib.describe(def_path)}")

    limit = clock_slew_limit(args.sdc_dir)
    corners = CORNERS if limit is not None else ["SS"]
    spefs = parasitics(args, verdict)
    libraries = {corner: liberty_files(args.work, corner) for corner in corners}

    sessions = [(mode, corner) for mode in args.modes for corner in corners]
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_session, args, mode, corner, libraries[corner], spefs[corner],
                               limit is not None): (mode, corner) for mode, corner in sessions}
        for future in concurrent.futures.as_completed(futures):
            results[futures[future]] = future.result()

    # Insertion and skew at SS, late derate, per mode and domain
    late_by_mode = {}
    for mode in args.modes:
        sinks, _ = results[(mode, "SS")]
        for domain in DOMAINS:
            flops = [(name, early, late) for sink_domain, kind, name, early, late in sinks
                     if sink_domain == domain and kind == "flop"]
            macros = [late for sink_domain, kind, name, early, late in sinks
                      if sink_domain == domain and kind == "macro"]
            # A pin that no clock edge reaches reads as an infinite arrival
            unclocked = [name for sink_domain, kind, name, early, late in sinks
                         if sink_domain == domain and not (abs(late) < 1e6 and abs(early) < 1e6)]
            if not flops:
                verdict.item(False, f"insertion {mode} {domain}", "no register of the domain found")
                continue
            if unclocked:
                verdict.item(False, f"insertion {mode} {domain}",
                             f"{len(unclocked)} clock pins get no clock edge, first {unclocked[0]}")
                continue
            lates = [late for _, _, late in flops]
            worst = max(lates + macros)
            verdict.item(worst <= INSERTION_LIMIT, f"insertion {mode} {domain}",
                         f"{worst:.1f} ps latest at SS with derate over {len(flops)} registers and {len(macros)} macro "
                         f"clock pins (limit {INSERTION_LIMIT:.0f} ps)")
            skew = max(lates) - min(lates)
            verdict.item(skew <= SKEW_LIMIT, f"skew {mode} {domain}",
                         f"{skew:.1f} ps between registers, {min(lates):.1f} to {max(lates):.1f} ps "
                         f"(limit {SKEW_LIMIT:.0f} ps)")
            late_by_mode[(mode, domain)] = {name: late for name, _, late in flops}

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

    # Clock-tree slew, where the constraints limit it
    if limit is None:
        verdict.note(f"no set_max_transition -clock_path in {os.path.relpath(args.sdc_dir, checklib.ROOT)}/, "
                     "so clock-tree slew is not judged")
        return
    for mode, corner in sessions:
        _, slews = results[(mode, corner)]
        if not slews:
            verdict.item(False, f"clock slew {mode} {corner}", "no clock-tree pin found")
            continue
        name, worst = max(slews, key=lambda entry: entry[1])
        over = sum(1 for _, slew in slews if slew > limit)
        verdict.item(over == 0, f"clock slew {mode} {corner}",
                     f"{worst:.1f} ps worst at {name}, {over} of {len(slews)} tree pins over {limit:g} ps")


if __name__ == "__main__":
    checklib.main("clock_report", body)
