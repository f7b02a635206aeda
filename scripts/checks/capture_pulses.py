#!/usr/bin/env python3
"""Counts the capture pulses of both clock controllers in the routed netlist, at zero delay and
with the layout's delays at SS and FF."""

import argparse
import concurrent.futures
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import checklib  # noqa: E402
import clock_report  # noqa: E402
from checklib import CheckError  # noqa: E402

# Window order: each controller alone, twice, with a window where neither is selected
WINDOWS = ["core", "sw", "core", "none", "sw", "sw", "core"]
# Enable forced on the gated probes in each window, so that each controller has a window with
# its gated register enabled and one with it disabled
GATE_ENABLES = [1, 1, 0, 1, 0, 1, 1]
CONTROLLERS = {"core": "u_occ_core", "sw": "u_occ_sw"}
HALF_PERIODS = {"core": 500, "sw": 800}
SHORTEST_HIGH = 0.8
# The slow corner takes the SDF's max delays and the fast one its min delays
SDF_VALUES = {"SS": "max", "TT": "max", "FF": "min"}

SDF_TCL = """\
# SDF of the routed layout at one corner, for the capture runs with delays
foreach lef $::env(CHECK_LEFS) { read_lef $lef }
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_def $::env(CHECK_DEF)

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}

write_sdf -no_timestamp -no_version $::env(CHECK_SDF)
puts "SDF WRITTEN"
"""


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default=checklib.newest("build/flow/final.v"))
    parser.add_argument("--top", default="mirandela_pre")
    parser.add_argument("--cells", default=os.path.join(checklib.ROOT, "build/checks/cells/asap7_cells.v"))
    parser.add_argument("--models", nargs="*", default=checklib.macro_models())
    parser.add_argument("--work", default=os.path.join(checklib.ROOT, "build/checks/capture_pulses"))
    parser.add_argument("--sim", default=os.environ.get("SIM"))
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--corners", nargs="*", default=["SS", "FF"],
                        help="corners of the runs with delays; none for the zero-delay run alone")
    parser.add_argument("--def", dest="def_file", default=checklib.newest("build/flow/final.def"),
                        help="layout that the SDF is written from")
    parser.add_argument("--spef", default=checklib.newest("build/flow/final.spef"))
    parser.add_argument("--estimate", action="store_true", help="estimate parasitics from placement")
    parser.add_argument("--sdc", default=os.path.join(checklib.ROOT, "constraints", "flow.sdc"),
                        help="constraints for the SDF's slews, without case analysis on the controllers")
    parser.add_argument("--timer", default="openroad")
    return parser.parse_args()


def testbench(top, probes, enables):
    names = list(probes)
    count = len(names)
    lines = [
        "`timescale 1ns/1ps",
        "module capture_pulses_tb;",
        "",
        "  logic clk_core = 1'b0;",
        "  logic clk_sw = 1'b0;",
        "  logic clk_shift = 1'b0;",
        "  logic test_mode = 1'b0;",
        "  logic scan_en = 1'b0;",
        "  logic test_capture_core = 1'b0;",
        "  logic test_capture_sw = 1'b0;",
        "  logic counting = 1'b0;",
        "  logic measuring = 1'b0;",
        f"  int rising [{count}];",
        f"  int unknown [{count}];",
        f"  realtime rose [{count}];",
        f"  realtime shortest [{count}];",
        f"  realtime shift_delay [{count}];",
        "  realtime shift_rise;",
        "",
        f"  always #{HALF_PERIODS['core'] / 1000:g} clk_core = ~clk_core;",
        f"  always #{HALF_PERIODS['sw'] / 1000:g} clk_sw = ~clk_sw;",
        "",
        f"  {top} dut (",
        "    .clk_core (clk_core),",
        "    .clk_sw (clk_sw),",
        "    .clk_shift (clk_shift),",
        "    .rst_core_n (1'b1),",
        "    .rst_sw_n (1'b1),",
        "    .test_mode (test_mode),",
        "    .test_capture_core (test_capture_core),",
        "    .test_capture_sw (test_capture_sw),",
        "    .scan_en (scan_en),",
        "    .scan_in (16'h0000),",
        "    .scan_out ()",
        "  );",
        "",
        "  // Rising edges, unknown values and the shortest high time at each probe while a window",
        "  // is open, and the delay from clk_shift while shifting",
    ]
    for index, name in enumerate(names):
        reference = probes[name]
        lines += [
            f"  always @(posedge {reference}) if ({reference} === 1'b1) begin",
            f"    if (counting) begin",
            f"      rising[{index}]++;",
            f"      rose[{index}] = $realtime;",
            "    end",
            f"    if (measuring) shift_delay[{index}] = $realtime - shift_rise;",
            "  end",
            f"  always @(negedge {reference}) if (counting && rose[{index}] >= 0.0"
            f" && $realtime - rose[{index}] < shortest[{index}])",
            f"    shortest[{index}] = $realtime - rose[{index}];",
            f"  always @({reference}) if (counting && $isunknown({reference})) unknown[{index}]++;",
        ]
    lines += [
        "",
        "  task automatic shift_cycles(input int cycles);",
        "    repeat (cycles) begin",
        "      #5 shift_rise = $realtime;",
        "      clk_shift = 1'b1;",
        "      #5 clk_shift = 1'b0;",
        "    end",
        "  endtask",
        "",
        "  initial begin",
        "    // Functional mode first: low test_mode clears the controllers' sequence",
        "    #40;",
        "",
        "    test_mode = 1'b1;",
        "    scan_en = 1'b1;",
        f"    for (int index = 0; index < {count}; index++) shift_delay[index] = -1.0;",
        "    measuring = 1'b1;",
        "    shift_cycles(4);",
        "    measuring = 1'b0;",
        "    $write(\"SHIFT DELAY\");",
        f"    for (int index = 0; index < {count}; index++) $write(\" %0.1f\", shift_delay[index] * 1000.0);",
        "    $write(\"\\n\");",
    ]
    for window, select in enumerate(WINDOWS):
        lines += [
            "",
            f"    // Window {window}: {select}",
            f"    test_capture_core = 1'b{1 if select == 'core' else 0};",
            f"    test_capture_sw = 1'b{1 if select == 'sw' else 0};",
            "    shift_cycles(4);",
            "    #3;",
        ]
        lines += [f"    force {net} = 1'b{GATE_ENABLES[window]};" for net in enables]
        lines += [
            f"    for (int index = 0; index < {count}; index++) begin",
            "      rising[index] = 0;",
            "      unknown[index] = 0;",
            "      rose[index] = -1.0;",
            "      shortest[index] = 1.0e6;",
            "    end",
            "    counting = 1'b1;",
            "    scan_en = 1'b0;",
            "    #64;",
            "    // The window stays open while the select returns to clk_shift",
            "    scan_en = 1'b1;",
            "    #1;",
            "    counting = 1'b0;",
        ]
        lines += [f"    release {net};" for net in enables]
        lines += [
            f"    $write(\"WINDOW {window} {select}\");",
            f"    for (int index = 0; index < {count}; index++)",
            "      $write(\" %0d/%0d/%0.1f\", rising[index], unknown[index],"
            " shortest[index] < 1.0e6 ? shortest[index] * 1000.0 : -1.0);",
            "    $write(\"\\n\");",
        ]
    lines += [
        "",
        "    $display(\"CAPTURE DONE\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def write_sdf(args, corner, work, spef):
    """One timer session at one corner, which writes the layout's SDF."""
    os.makedirs(work, exist_ok=True)
    script = os.path.join(work, "write_sdf.tcl")
    with open(script, "w") as out:
        out.write(SDF_TCL)
    sdf = os.path.join(work, f"{args.top}.sdf")
    if os.path.exists(sdf):
        os.remove(sdf)
    env = {
        "CHECK_DEF": os.path.abspath(args.def_file),
        "CHECK_SDC": os.path.abspath(args.sdc),
        "CHECK_SPEF": spef,
        "CHECK_SDF": sdf,
        "CHECK_LEFS": " ".join(checklib.kit_lefs()),
        "CHECK_LIBS": " ".join(clock_report.liberty_files(work, corner)),
    }
    log = os.path.join(work, "timer.log")
    status, text = checklib.run([*args.timer.split(), "-exit", "-no_splash", "-threads", "1", script], log,
                                args.timeout, env=env, cwd=checklib.ROOT)
    if status != 0 or "SDF WRITTEN" not in text or not os.path.isfile(sdf):
        raise CheckError(f"SDF at {corner}: timer ended with status {status}: {checklib.tail(text, 4)}")
    return sdf


def simulate(args, command, log):
    status, text = checklib.run([args.sim, *command], log + ".run", args.timeout)
    text = open(log, errors="replace").read() if os.path.exists(log) else text
    if status != 0 or "CAPTURE DONE" not in text:
        raise CheckError(f"simulation ended with status {status} before the end of the bench: {checklib.tail(text)}")
    return text


def judge(verdict, text, names, prefix):
    for window, select in enumerate(WINDOWS):
        match = re.search(rf"^WINDOW {window} {select}((?: \d+/\d+/-?[\d.]+){{{len(names)}}})\s*$", text, re.M)
        if not match:
            verdict.item(False, f"{prefix}window {window}", "no result in the simulation log")
            continue
        figures = {}
        for name, triple in zip(names, match.group(1).split()):
            edges, unknown, shortest = triple.split("/")
            figures[name] = (int(edges), int(unknown), float(shortest))
        for controller in CONTROLLERS:
            want = 2 if controller == select else 0
            out_edges, out_unknown, out_shortest = figures[f"{controller}_out"]
            leaf_edges, leaf_unknown, leaf_shortest = figures[f"{controller}_leaf"]
            # A pulse cut by the mux is shorter than the clock's own high phase
            least = SHORTEST_HIGH * HALF_PERIODS[controller]
            shortest = min(out_shortest, leaf_shortest)
            short = want > 0 and shortest < least
            ok = (out_edges == want and leaf_edges == want and out_unknown == 0 and leaf_unknown == 0
                  and not short)
            chosen = f"test_capture_{select} high" if select != "none" else "both test_capture inputs low"
            figure = (f"{chosen}, "
                      f"{CONTROLLERS[controller]} clk_out {out_edges} rising edges, register clock {leaf_edges}, "
                      f"expected {want}")
            if want > 0 and shortest >= 0:
                figure += f", shortest high {shortest:.1f} ps (limit {least:.0f} ps)"
            elif want > 0:
                figure += ", no whole pulse"
            if out_unknown or leaf_unknown:
                figure += f", unknown {out_unknown} and {leaf_unknown} times"
            verdict.item(ok, f"{prefix}window {window} {CONTROLLERS[controller]}", figure)

            # The gated register sees the pulses only while its enable is forced high
            if f"{controller}_gated" not in figures:
                continue
            enabled = GATE_ENABLES[window] == 1
            want = 2 if controller == select and enabled else 0
            edges, unknown, shortest = figures[f"{controller}_gated"]
            short = want > 0 and shortest < least
            figure = (f"{chosen}, enable forced {'high' if enabled else 'low'}, gated register clock {edges} "
                      f"rising edges, expected {want}")
            if want > 0:
                figure += f", shortest high {shortest:.1f} ps (limit {least:.0f} ps)" if shortest >= 0 else \
                    ", no whole pulse"
            if unknown:
                figure += f", unknown {unknown} times"
            verdict.item(edges == want and unknown == 0 and not short,
                         f"{prefix}window {window} {CONTROLLERS[controller]} gated", figure)


def body(verdict):
    args = arguments()
    if not args.sim:
        raise CheckError("no simulator given (--sim or SIM)")
    netlist_path = checklib.need_file(args.netlist, "routed netlist")
    checklib.need_file(args.cells, "cell models")
    for model in args.models:
        checklib.need_file(model, "macro model")
    verdict.note(f"netlist {checklib.describe(netlist_path)}")
    corners = [corner for corner in args.corners if corner != "none"]
    for corner in corners:
        if corner not in SDF_VALUES:
            raise CheckError(f"unknown corner {corner}")
    spef = ""
    if corners:
        checklib.need_file(args.def_file, "layout DEF")
        checklib.need_file(args.sdc, "constraints for the SDF")
        verdict.note(f"SDF from {checklib.describe(args.def_file)} with {os.path.relpath(args.sdc, checklib.ROOT)}")
        if args.estimate:
            verdict.note("parasitics for the SDF estimated from placement, not extracted")
        else:
            spef = os.path.abspath(checklib.need_file(args.spef, "parasitics"))
            verdict.note(f"parasitics for the SDF {checklib.describe(spef)}")

    netlist = checklib.Netlist(netlist_path)
    drivers = netlist.drivers(checklib.cell_directions())

    # Probes: each controller's output, the clock pin of one register behind it, and of one
    # behind a clock gate of synthesis where the netlist has such gates
    probes = {}
    for select, controller in CONTROLLERS.items():
        mux = netlist.instances.get(f"{controller}/u_mux/u_cell")
        if mux is None or "Y" not in mux[1]:
            raise CheckError(f"{controller}/u_mux/u_cell has no output in the netlist")
        probes[f"{select}_out"] = "dut." + checklib.verilog_name(mux[1]["Y"])
    cache = {}
    enables = []
    for select in CONTROLLERS:
        domain = "clk_" + select
        sources = {name: checklib.clock_source(netlist, drivers, name, cache) for name in sorted(netlist.instances)
                   if "SI" in netlist.instances[name][1]}
        leaf = next((name for name, (source, gates) in sources.items() if source == domain and not gates), None)
        if leaf is None:
            raise CheckError(f"no scan cell is clocked through the {domain} controller without a clock gate")
        probes[f"{select}_leaf"] = f"dut.{checklib.verilog_name(leaf)}.CLK"
        verdict.note(f"{select}_leaf is the clock pin of {leaf}")
        gated = next((name for name, (source, gates) in sources.items() if source == domain and gates), None)
        if gated is None:
            verdict.note(f"no scan cell on {domain} is behind a clock gate of synthesis in this netlist, so there is "
                         f"no gated probe on {domain}")
            continue
        gate = sources[gated][1][0]
        enable = netlist.instances[gate][1].get("ENA")
        if enable is None:
            raise CheckError(f"clock gate {gate} has no net on ENA")
        probes[f"{select}_gated"] = f"dut.{checklib.verilog_name(gated)}.CLK"
        # The enable is forced, since the registers that drive it start unknown and no window loads them
        enables.append(f"dut.{checklib.verilog_name(enable)}")
        verdict.note(f"{select}_gated is the clock pin of {gated}, behind {gate}, whose enable (net {enable}) is "
                     f"forced to {''.join(str(value) for value in GATE_ENABLES)} in the seven windows")
    names = list(probes)

    os.makedirs(args.work, exist_ok=True)
    bench = os.path.join(args.work, "capture_pulses_tb.sv")
    with open(bench, "w") as out:
        out.write(testbench(args.top, probes, enables))
    filelist = os.path.join(args.work, "files.f")
    with open(filelist, "w") as out:
        out.write("\n".join(os.path.abspath(path) for path in [args.cells, *args.models, netlist_path, bench]) + "\n")

    # Zero delay
    log = os.path.join(args.work, "sim.log")
    judge(verdict, simulate(args, ["netlist", filelist, "capture_pulses_tb", log], log), names, "")

    # SDF of every corner, one timer session each
    sdfs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, len(corners))) as pool:
        futures = {pool.submit(write_sdf, args, corner, os.path.join(args.work, corner), spef): corner
                   for corner in corners}
        for future in concurrent.futures.as_completed(futures):
            sdfs[futures[future]] = future.result()

    # Delays of each corner
    for corner in corners:
        log = os.path.join(args.work, corner, "sim.log")
        text = simulate(args, ["sdf", filelist, "capture_pulses_tb", log, sdfs[corner], "capture_pulses_tb.dut",
                               SDF_VALUES[corner]], log)
        match = re.search(r"^sim_run: (\d+) timing-check violations", text, re.M)
        if match:
            verdict.note(f"{corner}: {match.group(1)} timing-check violations reported, none of them acted on")

        # Without delays on the clock path the run would only repeat the zero-delay one
        match = re.search(rf"^SHIFT DELAY((?: -?[\d.]+){{{len(names)}}})\s*$", text, re.M)
        if not match:
            verdict.item(False, f"{corner} delays", "no shift delays in the simulation log")
        else:
            delays = dict(zip(names, (float(value) for value in match.group(1).split())))
            figure = "; ".join(f"{CONTROLLERS[controller]} clk_out {delays[controller + '_out']:.1f} ps, "
                               f"register clock {delays[controller + '_leaf']:.1f} ps"
                               + (f", gated register clock {delays[controller + '_gated']:.1f} ps"
                                  if controller + "_gated" in delays else "") for controller in CONTROLLERS)
            verdict.item(all(delay > 0 for delay in delays.values()), f"{corner} delays",
                         f"clk_shift rise to {figure}")
        judge(verdict, text, names, f"{corner} ")


if __name__ == "__main__":
    checklib.main("capture_pulses", body)
