#!/usr/bin/env python3
"""Duty of every clock gate's enable in the workload's traffic window, on a gated netlist."""

import argparse
import json
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
import checklib  # noqa: E402
from checklib import CheckError  # noqa: E402

GATE = re.compile(r"clockgate\$")


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default=os.path.join(checklib.ROOT, "build/lp/synth/mirandela_pre.v"))
    parser.add_argument("--design", default=os.path.join(checklib.ROOT, "eco/eco1_design.json"),
                        help="design file that names the testbench")
    parser.add_argument("--cells", default=os.path.join(checklib.ROOT, "build/checks/cells/asap7_cells.v"))
    parser.add_argument("--models", nargs="*", default=checklib.macro_models())
    parser.add_argument("--work", default=os.path.join(checklib.ROOT, "build/power_enables"))
    parser.add_argument("--sim", default=os.environ.get("SIM"))
    # The bench's traffic window, which it prints and the run compares
    parser.add_argument("--start-ns", type=float, default=2105.2)
    parser.add_argument("--end-ns", type=float, default=11705.2)
    parser.add_argument("--timeout", type=int, default=7200)
    return parser.parse_args()


def monitor(bench_top, gates, start_ns, end_ns):
    lines = [
        "`timescale 1ns/1ps",
        "module enable_monitor #(parameter real START_NS = 0.0, parameter real END_NS = 0.0);",
        f"  localparam int GATES = {len(gates)};",
        "  longint cycles [GATES];",
        "  longint high [GATES];",
        "  longint unknown [GATES];",
        "",
        "  initial for (int index = 0; index < GATES; index++) begin",
        "    cycles[index] = 0;",
        "    high[index] = 0;",
        "    unknown[index] = 0;",
        "  end",
        "",
        "  function automatic bit inside_window();",
        "    return $realtime >= START_NS && $realtime < END_NS;",
        "  endfunction",
        "",
    ]
    for index, name in enumerate(gates):
        path = f"{bench_top}.dut.{checklib.verilog_name(name)}"
        lines += [
            f"  always @(posedge {path}.CLK) if (inside_window()) begin",
            f"    cycles[{index}]++;",
            f"    if ($isunknown({path}.ENA)) unknown[{index}]++;",
            f"    else if ({path}.ENA) high[{index}]++;",
            "  end",
        ]
    lines += [
        "",
        "  final begin",
        "    for (int index = 0; index < GATES; index++)",
        "      $display(\"GATE %0d %0d %0d %0d\", index, cycles[index], high[index], unknown[index]);",
        "    $display(\"MONITOR DONE\");",
        "  end",
        "",
        "endmodule",
        "",
        f"bind {bench_top} enable_monitor #(.START_NS({start_ns}), .END_NS({end_ns})) enable_monitor ();",
    ]
    return "\n".join(lines) + "\n"


def body(verdict):
    args = arguments()
    if not args.sim:
        raise CheckError("no simulator given (--sim or SIM)")
    checklib.need_file(args.cells, "cell models")
    design = json.load(open(checklib.need_file(args.design, "design file")))
    bench = design["bench"]
    bench_files = [os.path.join(checklib.ROOT, path) for path in bench["files"]]
    for path in bench_files:
        checklib.need_file(path, "testbench file")

    netlist = checklib.Netlist(args.netlist)
    gates = sorted(name for name, (master, _) in netlist.instances.items()
                   if GATE.search(name) and master.startswith("ICG"))
    if not gates:
        raise CheckError(f"no clock gate named clockgate$ in {args.netlist}")
    directions = checklib.cell_directions()
    drivers = netlist.drivers(directions)
    cache = {}
    domains = {name: checklib.clock_domain(netlist, drivers, name, cache) or "none" for name in gates}

    os.makedirs(args.work, exist_ok=True)
    monitor_file = os.path.join(args.work, "enable_monitor.sv")
    with open(monitor_file, "w") as out:
        out.write(monitor(bench["top"], gates, args.start_ns, args.end_ns))
    filelist = os.path.join(args.work, "files.f")
    includes = [f"-I {os.path.join(checklib.ROOT, path)}" for path in bench.get("inc", [])]
    with open(filelist, "w") as out:
        out.write("\n".join(includes + [os.path.abspath(path) for path in
                                        [args.cells, *args.models, args.netlist, *bench_files, monitor_file]]) + "\n")

    log = os.path.join(args.work, "sim.log")
    status, text = checklib.run([args.sim, "netlist", filelist, bench["top"], log], log + ".run", args.timeout)
    text = open(log, errors="replace").read() if os.path.exists(log) else text
    if status != 0 or "MONITOR DONE" not in text or "BENCH PASS" not in text:
        raise CheckError(f"the workload ended with status {status} before the monitor's counts: {checklib.tail(text)}")

    # The window must be the one the bench measured, or the counts cover other traffic
    figures = dict(re.findall(r"^FIGURE (workload_(?:start|end)_ns) (\S+)", text, re.M))
    for key, used in (("workload_start_ns", args.start_ns), ("workload_end_ns", args.end_ns)):
        if key not in figures:
            raise CheckError(f"the bench printed no {key}")
        verdict.item(abs(float(figures[key]) - used) < 0.5, f"window {key}",
                     f"bench {figures[key]} ns, counted from {used} ns")

    counts = {int(index): (int(cycles), int(high), int(unknown))
              for index, cycles, high, unknown in re.findall(r"^GATE (\d+) (\d+) (\d+) (\d+)", text, re.M)}
    missing = [gates[index] for index in range(len(gates)) if index not in counts]
    verdict.item(not missing, "gates counted", f"{len(counts)} of {len(gates)}"
                 + (f", first missing {missing[0]}" if missing else ""))
    unknown = sum(1 for value in counts.values() if value[2])
    verdict.item(unknown == 0, "known enables", f"{unknown} gates with an unknown enable in the window")
    idle = [gates[index] for index, value in counts.items() if value[0] == 0]
    verdict.item(not idle, "clocked gates", f"{len(idle)} gates saw no clock edge in the window"
                 + (f", first {idle[0]}" if idle else ""))

    table = os.path.join(args.work, "duty.tsv")
    with open(table, "w") as out:
        out.write("gate\tclock\tcycles\thigh\tduty\n")
        for index, name in enumerate(gates):
            cycles, high, _ = counts.get(index, (0, 0, 0))
            duty = high / cycles if cycles else 0.0
            out.write(f"{name}\t{domains[name]}\t{cycles}\t{high}\t{duty:.6f}\n")
    verdict.note(f"duty of {len(gates)} gates written to {os.path.relpath(table, checklib.ROOT)}")


if __name__ == "__main__":
    checklib.main("enable_sim", body)
