#!/usr/bin/env python3
"""Counts the capture pulses of both clock controllers in the routed netlist, at zero delay."""

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import checklib  # noqa: E402
from checklib import CheckError  # noqa: E402

# Window order: each controller alone, twice, with a window where neither is selected
WINDOWS = ["core", "sw", "core", "none", "sw", "sw", "core"]
CONTROLLERS = {"core": "u_occ_core", "sw": "u_occ_sw"}


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default=checklib.newest("build/flow/final.v"))
    parser.add_argument("--top", default="mirandela_pre")
    parser.add_argument("--cells", default=os.path.join(checklib.ROOT, "build/checks/cells/asap7_cells.v"))
    parser.add_argument("--models", nargs="*", default=checklib.macro_models())
    parser.add_argument("--work", default=os.path.join(checklib.ROOT, "build/checks/capture_pulses"))
    parser.add_argument("--sim", default=os.environ.get("SIM"))
    parser.add_argument("--timeout", type=int, default=1800)
    return parser.parse_args()


def testbench(top, probes):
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
        f"  int rising [{count}];",
        f"  int unknown [{count}];",
        "",
        "  always #0.5 clk_core = ~clk_core;",
        "  always #0.8 clk_sw = ~clk_sw;",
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
        "  // Rising edges and unknown values at each probe while a window is open",
    ]
    for index, name in enumerate(names):
        reference = probes[name]
        lines += [
            f"  always @(posedge {reference}) if (counting && {reference} === 1'b1) rising[{index}]++;",
            f"  always @({reference}) if (counting && $isunknown({reference})) unknown[{index}]++;",
        ]
    lines += [
        "",
        "  task automatic shift_cycles(input int cycles);",
        "    repeat (cycles) begin",
        "      #5 clk_shift = 1'b1;",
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
        "    shift_cycles(4);",
    ]
    for window, select in enumerate(WINDOWS):
        lines += [
            "",
            f"    // Window {window}: {select}",
            f"    test_capture_core = 1'b{1 if select == 'core' else 0};",
            f"    test_capture_sw = 1'b{1 if select == 'sw' else 0};",
            "    shift_cycles(4);",
            "    #3;",
            f"    for (int index = 0; index < {count}; index++) begin",
            "      rising[index] = 0;",
            "      unknown[index] = 0;",
            "    end",
            "    counting = 1'b1;",
            "    scan_en = 1'b0;",
            "    #64;",
            "    counting = 1'b0;",
            "    #1;",
            f"    $write(\"WINDOW {window} {select}\");",
            f"    for (int index = 0; index < {count}; index++) $write(\" %0d/%0d\", rising[index], unknown[index]);",
            "    $write(\"\\n\");",
            "    scan_en = 1'b1;",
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


def body(verdict):
    args = arguments()
    if not args.sim:
        raise CheckError("no simulator given (--sim or SIM)")
    netlist_path = checklib.need_file(args.netlist, "routed netlist")
    checklib.need_file(args.cells, "cell models")
    for model in args.models:
        checklib.need_file(model, "macro model")
    verdict.note(f"netlist {checklib.describe(netlist_path)}")

    netlist = checklib.Netlist(netlist_path)
    drivers = netlist.drivers(checklib.cell_directions())

    # Probes: each controller's output, and the clock pin of one register behind it
    probes = {}
    for select, controller in CONTROLLERS.items():
        mux = netlist.instances.get(f"{controller}/u_mux/u_cell")
        if mux is None or "Y" not in mux[1]:
            raise CheckError(f"{controller}/u_mux/u_cell has no output in the netlist")
        probes[f"{select}_out"] = "dut." + checklib.verilog_name(mux[1]["Y"])
    cache = {}
    for select in CONTROLLERS:
        domain = "clk_" + select
        leaf = next((name for name in sorted(netlist.instances)
                     if "SI" in netlist.instances[name][1]
                     and checklib.clock_domain(netlist, drivers, name, cache) == domain), None)
        if leaf is None:
            raise CheckError(f"no scan cell is clocked through the {domain} controller")
        probes[f"{select}_leaf"] = f"dut.{checklib.verilog_name(leaf)}.CLK"
        verdict.note(f"{select}_leaf is the clock pin of {leaf}")

    os.makedirs(args.work, exist_ok=True)
    bench = os.path.join(args.work, "capture_pulses_tb.sv")
    with open(bench, "w") as out:
        out.write(testbench(args.top, probes))
    filelist = os.path.join(args.work, "files.f")
    with open(filelist, "w") as out:
        out.write("\n".join(os.path.abspath(path) for path in [args.cells, *args.models, netlist_path, bench]) + "\n")

    log = os.path.join(args.work, "sim.log")
    status, text = checklib.run([args.sim, "netlist", filelist, "capture_pulses_tb", log], log + ".run", args.timeout)
    text = open(log, errors="replace").read() if os.path.exists(log) else text
    if status != 0 or "CAPTURE DONE" not in text:
        raise CheckError(f"simulation ended with status {status} before the end of the bench: {checklib.tail(text)}")

    names = list(probes)
    for window, select in enumerate(WINDOWS):
        match = re.search(rf"^WINDOW {window} {select}((?: \d+/\d+){{{len(names)}}})\s*$", text, re.M)
        if not match:
            verdict.item(False, f"window {window}", "no result in the simulation log")
            continue
        figures = dict(zip(names, (tuple(int(value) for value in pair.split("/")) for pair in match.group(1).split())))
        for controller in CONTROLLERS:
            want = 2 if controller == select else 0
            out_edges, out_unknown = figures[f"{controller}_out"]
            leaf_edges, leaf_unknown = figures[f"{controller}_leaf"]
            ok = out_edges == want and leaf_edges == want and out_unknown == 0 and leaf_unknown == 0
            chosen = f"test_capture_{select} high" if select != "none" else "both test_capture inputs low"
            figure = (f"{chosen}, "
                      f"{CONTROLLERS[controller]} clk_out {out_edges} rising edges, register clock {leaf_edges}, "
                      f"expected {want}")
            if out_unknown or leaf_unknown:
                figure += f", unknown {out_unknown} and {leaf_unknown} times"
            verdict.item(ok, f"window {window} {CONTROLLERS[controller]}", figure)


if __name__ == "__main__":
    checklib.main("capture_pulses", body)
