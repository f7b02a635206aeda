#!/usr/bin/env python3
"""Route latency of lone PDUs in the RTL, from the FIFO read of the first beat to the first bank row write."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import checklib  # noqa: E402
from checklib import CheckError  # noqa: E402

LIMIT = 12
CASES = {"one_beat": "pdu", "pdu_252": "pdu", "signal_rule": "signal"}
BENCH = ["pre_model_pkg.sv", "latency_probe.sv", "latency_tb.sv"]

CASE_LINE = re.compile(r"^CASE (\w+) (pdu|signal) ([0-9a-f]{6})$")
FIGURE_LINE = re.compile(r"^PROBE (pdu|signal) id ([0-9a-f]{6}) read (-?\d+) (row write|reservation) (\d+) "
                         r"cycles (-?\d+) (uncontended|contended)$")
SIGNAL_ROW_LINE = re.compile(r"^PROBE signal-row id ([0-9a-f]{6}) read (-?\d+) row write (\d+) cycles (-?\d+)$")
OPEN_LINE = re.compile(r"^PROBE open id ([0-9a-f]{6}) read (-?\d+)$")
DONE_LINE = re.compile(r"^PROBE done items (\d+) measured (\d+) over (\d+)$")


def design(path):
    """RTL files of a design file, and its copy of the latency bench beside the model package."""
    if not os.path.isfile(path):
        return [], []
    description = json.load(open(path))
    folder = os.path.dirname(description.get("model", "tb/pre_model_pkg.sv"))
    return description["files"], [os.path.join(folder, name) for name in BENCH]


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default=os.path.join(checklib.ROOT, "design.json"),
                        help="design file whose RTL and testbench folder are read")
    parser.add_argument("--files", nargs="*", default=None,
                        help="RTL files, relative to the checkout, in place of the design file's")
    parser.add_argument("--bench", nargs="*", default=None, help="testbench files, relative to the checkout")
    parser.add_argument("--patch", help="patch applied to a copy of the RTL before the run")
    parser.add_argument("--sw-period", type=float, default=1.0, help="switch clock period of the judged run, in ns")
    parser.add_argument("--switch-clock", type=float, default=1.6, help="specified switch clock period, in ns")
    parser.add_argument("--cells", default=os.path.join(checklib.ROOT, "build/checks/cells/asap7_cells.v"))
    parser.add_argument("--work", default=os.path.join(checklib.ROOT, "build/checks/pdu_latency"))
    parser.add_argument("--sim", default=os.environ.get("SIM"))
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    files, bench = design(args.design)
    args.given = args.files is not None
    if not args.given:
        args.files = files
    if args.bench is None:
        args.bench = bench
    return args


def design_copy(files, patch, work):
    """The RTL as listed, or a patched copy of it under the work folder."""
    sources = [os.path.join(checklib.ROOT, name) for name in files]
    for path in sources:
        checklib.need_file(path, "RTL file")
    if not patch:
        return sources
    files = [os.path.relpath(path, checklib.ROOT) for path in sources]
    if any(name.startswith("..") for name in files):
        raise CheckError("a patched run takes only RTL files inside the checkout")
    checklib.need_file(patch, "patch")
    copy = os.path.join(work, "rtl_copy")
    shutil.rmtree(copy, ignore_errors=True)
    for name in files:
        os.makedirs(os.path.dirname(os.path.join(copy, name)), exist_ok=True)
        shutil.copyfile(os.path.join(checklib.ROOT, name), os.path.join(copy, name))
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", copy, "-i", os.path.abspath(patch)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"patch {patch} does not apply: {checklib.tail(result.stdout + result.stderr)}")
    return [os.path.join(copy, name) for name in files]


def read_log(text):
    cases = {}
    figures = {}
    signal_rows = {}
    unfinished = {}
    done = None
    for line in text.splitlines():
        line = line.strip()
        match = CASE_LINE.match(line)
        if match:
            cases[match.group(1)] = (match.group(2), match.group(3))
            continue
        if not line.startswith("PROBE"):
            continue
        match = FIGURE_LINE.match(line)
        if match:
            kind, ident, read, end_point, end, cycles, contention = match.groups()
            figures.setdefault(ident, []).append({"kind": kind, "read": int(read), "end_point": end_point,
                                                  "end": int(end), "cycles": int(cycles),
                                                  "uncontended": contention == "uncontended"})
            continue
        match = SIGNAL_ROW_LINE.match(line)
        if match:
            signal_rows[match.group(1)] = (int(match.group(3)), int(match.group(4)))
            continue
        match = OPEN_LINE.match(line)
        if match:
            unfinished[match.group(1)] = int(match.group(2))
            continue
        match = DONE_LINE.match(line)
        if match:
            done = tuple(int(value) for value in match.groups())
            continue
        raise CheckError(f"unparsed probe line: {line}")
    return cases, figures, signal_rows, unfinished, done


def simulate(args, sources, models, bench, sw_period, measure_only, name):
    """One run of the latency bench. Returns the exit status and the parsed log."""
    work = os.path.join(args.work, name)
    os.makedirs(work, exist_ok=True)
    filelist = os.path.join(work, "files.f")
    with open(filelist, "w") as out:
        out.write("\n".join(os.path.abspath(path) for path in [args.cells, *models, *sources, *bench]))
        out.write(f"\n+sw_period_ns={sw_period}\n")
        if measure_only:
            out.write("+measure_only\n")

    log = os.path.join(work, "sim.log")
    if os.path.exists(log):
        os.remove(log)
    status, text = checklib.run([args.sim, "rtl", filelist, "latency_tb", log], log + ".run", args.timeout)
    text = open(log, errors="replace").read() if os.path.exists(log) else text
    if "LATENCY BENCH FAIL" in text:
        failure = next(line for line in text.splitlines() if "LATENCY BENCH FAIL" in line)
        raise CheckError(f"testbench gave up at a switch clock of {sw_period} ns: {failure.strip()}")
    if "LATENCY BENCH DONE" not in text:
        raise CheckError(f"simulation at a switch clock of {sw_period} ns ended with status {status} "
                         f"before the end of the bench: {checklib.tail(text)}")
    parsed = read_log(text)
    if parsed[4] is None:
        raise CheckError(f"no probe summary in the simulation log at a switch clock of {sw_period} ns")
    return status, text, parsed


def case_figure(parsed, name, kind):
    """The case's first figure, or the reason it has none."""
    cases, figures, signal_rows, unfinished, done = parsed
    if name not in cases:
        return None, "not sent by the testbench"
    sent_kind, ident = cases[name]
    entries = [entry for entry in figures.get(ident, []) if entry["kind"] == kind]
    if sent_kind != kind or not entries:
        where = f", first beat read in cycle {unfinished[ident]} and no end point" if ident in unfinished else ""
        return None, f"{kind} route {ident} not seen by the probe{where}"
    entry = entries[0]
    end_point = "bank write of its first row" if kind == "pdu" else "reservation of its first signal PDU"
    text = f"{entry['cycles']} cycles, FIFO read in cycle {entry['read']} to the {end_point} in cycle {entry['end']}"
    if kind == "signal" and ident in signal_rows:
        row, cycles = signal_rows[ident]
        text += f" (first row written in cycle {row}, {cycles} cycles after the read)"
    return entry, text


def body(verdict):
    args = arguments()
    if not args.sim:
        raise CheckError("no simulator given (--sim or SIM)")
    if not args.files:
        raise CheckError(f"no RTL files given and no design file {args.design}")
    if not args.bench:
        raise CheckError(f"no testbench files given and no design file {args.design}")
    # The clock controllers instantiate kit cells
    checklib.need_file(args.cells, "cell models")
    bench = [checklib.need_file(os.path.join(checklib.ROOT, name), "testbench file") for name in args.bench]
    models = checklib.macro_models()
    for model in models:
        checklib.need_file(model, "macro model")

    origin = "as given" if args.given else f"of {os.path.relpath(args.design, checklib.ROOT)}"
    verdict.note(f"RTL {origin}, {len(args.files)} files, bench {', '.join(args.bench)}")

    os.makedirs(args.work, exist_ok=True)
    sources = design_copy(args.files, args.patch, args.work)
    if args.patch:
        verdict.note(f"RTL patched with {os.path.relpath(os.path.abspath(args.patch), checklib.ROOT)}")

    # Judged run. With the switch clock at the core clock's period the FIFO
    # hands over one beat per core cycle, so no route waits for the switch.
    verdict.note(f"judged run: core clock 1.0 ns, switch clock {args.sw_period} ns")
    status, text, parsed = simulate(args, sources, models, bench, args.sw_period, False, "judged")
    figures = parsed[1]
    over = sum(1 for entries in figures.values() for entry in entries if entry["uncontended"] and entry["cycles"] > LIMIT)
    if status != 0 and over == 0:
        raise CheckError(f"simulation ended with status {status} with no figure over the limit: {checklib.tail(text)}")
    for name, kind in CASES.items():
        entry, figure = case_figure(parsed, name, kind)
        if entry is None:
            verdict.item(False, name, figure)
        elif not entry["uncontended"]:
            verdict.item(False, name, f"{figure}, limit {LIMIT}, but the pipeline was not idle at the first read")
        else:
            verdict.item(entry["cycles"] <= LIMIT, name, f"{figure}, limit {LIMIT}")
    done = parsed[4]
    verdict.item((status != 0) == (over > 0) and done[2] == over, "assertion",
                 f"simulator exit status {status} with {over} uncontended figures over the limit "
                 f"({done[2]} counted by the probe)")

    # Run at the specified switch clock. The first PDU of a frame whose first
    # row spans two FIFO beats waits there for the switch's second beat, so
    # that case is printed and not judged. The others wait for nothing.
    verdict.note(f"run at the specified switch clock: core clock 1.0 ns, switch clock {args.switch_clock} ns")
    status, text, parsed = simulate(args, sources, models, bench, args.switch_clock, True, "switch_clock")
    for name, kind in CASES.items():
        entry, figure = case_figure(parsed, name, kind)
        if name == "pdu_252":
            if entry is None:
                verdict.item(False, f"{name}_switch_clock", figure)
            else:
                verdict.note(f"{name} at the switch clock: {figure}, not judged, since its second FIFO beat "
                             f"arrives after the first at the switch's rate")
            continue
        if entry is None:
            verdict.item(False, f"{name}_switch_clock", figure)
        elif not entry["uncontended"]:
            verdict.item(False, f"{name}_switch_clock", f"{figure}, but the pipeline was not idle at the first read")
        else:
            verdict.item(entry["cycles"] <= LIMIT, f"{name}_switch_clock", f"{figure}, limit {LIMIT}")
    if status != 0:
        raise CheckError(f"measuring run at the switch clock ended with status {status}: {checklib.tail(text)}")


if __name__ == "__main__":
    checklib.main("pdu_latency", body)
