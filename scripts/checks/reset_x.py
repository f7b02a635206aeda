#!/usr/bin/env python3
"""Four-state simulation of the RTL from an all-X start: no control output may be unknown after reset."""

import argparse
import json
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import checklib  # noqa: E402
from checklib import CheckError  # noqa: E402

CONTROL_OUTPUTS = ["s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser", "scan_out"]

# Both resets held for the specified minimum of 16 ns, then 600 ns of idle ports, which
# covers the 256-cycle route table clear with room to spare.
RESET_NS = 16
WATCH_NS = 600


def design_files(path):
    if not os.path.isfile(path):
        return []
    design = json.load(open(path))
    models = sorted(os.path.join("models", name) for name in os.listdir(os.path.join(checklib.ROOT, "models"))
                    if name.endswith(".sv"))
    return [os.path.join(checklib.ROOT, name) for name in models + design["files"]]


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default=os.path.join(checklib.ROOT, "design.json"),
                        help="design file whose RTL is simulated, with the macro models")
    parser.add_argument("--files", nargs="*", default=None, help="RTL files in place of the design file's")
    parser.add_argument("--top", default="mirandela_pre")
    parser.add_argument("--cells", default=os.path.join(checklib.ROOT, "build/checks/cells/asap7_cells.v"))
    parser.add_argument("--work", default=os.path.join(checklib.ROOT, "build/checks/reset_x"))
    parser.add_argument("--sim", default=os.environ.get("SIM"))
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    args.given = args.files is not None
    if not args.given:
        args.files = design_files(args.design)
    return args


def testbench(top):
    lines = [
        "`timescale 1ns/1ps",
        "module reset_x_tb;",
        "",
        "  logic clk_core = 1'b0;",
        "  logic clk_sw = 1'b0;",
        "  logic clk_shift = 1'b0;",
        "  logic rst_core_n = 1'b0;",
        "  logic rst_sw_n = 1'b0;",
        "  logic watching = 1'b0;",
        "  wire s_axis_tready;",
        "  wire m_axis_tvalid;",
        "  wire m_axis_tlast;",
        "  wire [0:0] m_axis_tuser;",
        "  wire [15:0] scan_out;",
        f"  int unknown [{len(CONTROL_OUTPUTS)}];",
        f"  realtime first_unknown [{len(CONTROL_OUTPUTS)}];",
        "  int samples = 0;",
        "",
        "  always #0.5 clk_core = ~clk_core;",
        "  always #0.8 clk_sw = ~clk_sw;",
        "  always #5 clk_shift = ~clk_shift;",
        "",
        "  // Functional mode with idle streams; every data input is known",
        f"  {top} dut (",
        "    .clk_core (clk_core),",
        "    .clk_sw (clk_sw),",
        "    .clk_shift (clk_shift),",
        "    .rst_core_n (rst_core_n),",
        "    .rst_sw_n (rst_sw_n),",
        "    .test_mode (1'b0),",
        "    .test_capture_core (1'b0),",
        "    .test_capture_sw (1'b0),",
        "    .scan_en (1'b0),",
        "    .scan_in (16'h0000),",
        "    .scan_out (scan_out),",
        "    .s_axis_tdata ('0),",
        "    .s_axis_tkeep ('0),",
        "    .s_axis_tlast (1'b0),",
        "    .s_axis_tvalid (1'b0),",
        "    .s_axis_tready (s_axis_tready),",
        "    .m_axis_tdata (),",
        "    .m_axis_tkeep (),",
        "    .m_axis_tlast (m_axis_tlast),",
        "    .m_axis_tuser (m_axis_tuser),",
        "    .m_axis_tvalid (m_axis_tvalid),",
        "    .m_axis_tready (1'b1),",
        "    .noc_w_data ('0),",
        "    .noc_w_credit (),",
        "    .noc_e_data (),",
        "    .noc_e_credit ('0)",
        "  );",
        "",
        "  wire [" + str(len(CONTROL_OUTPUTS) - 1) + ":0] unknown_now = {" +
        ", ".join(f"$isunknown({name})" for name in reversed(CONTROL_OUTPUTS)) + "};",
        "",
        "  // Sample on the falling edge of either functional clock",
        "  always @(negedge clk_core or negedge clk_sw) begin",
        "    if (watching) begin",
        "      samples++;",
        f"      for (int index = 0; index < {len(CONTROL_OUTPUTS)}; index++) begin",
        "        if (unknown_now[index]) begin",
        "          if (unknown[index] == 0) first_unknown[index] = $realtime;",
        "          unknown[index]++;",
        "        end",
        "      end",
        "    end",
        "  end",
        "",
        "  initial begin",
        f"    for (int index = 0; index < {len(CONTROL_OUTPUTS)}; index++) unknown[index] = 0;",
        "",
        "    // Before the first clock edge the registers still hold X",
        "    #0.2;",
        "    $display(\"START %b\", unknown_now);",
        "",
        f"    #{RESET_NS - 0.2};",
        "    rst_core_n = 1'b1;",
        "    rst_sw_n = 1'b1;",
        "    watching = 1'b1;",
        f"    #{WATCH_NS};",
        "    watching = 1'b0;",
        "",
        f"    for (int index = 0; index < {len(CONTROL_OUTPUTS)}; index++)",
        "      $display(\"OUTPUT %0d unknown %0d first %0.1f samples %0d\",",
        "               index, unknown[index], first_unknown[index], samples);",
        "    $display(\"RESET DONE\");",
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
    if not args.files:
        raise CheckError(f"no RTL files given and no design file {args.design}")
    for path in args.files:
        checklib.need_file(path, "RTL file")
    origin = "as given" if args.given else f"of {os.path.relpath(args.design, checklib.ROOT)} with the macro models"
    verdict.note(f"RTL {origin}, {len(args.files)} files")
    # The clock controllers and their wrappers instantiate kit cells
    checklib.need_file(args.cells, "cell models")

    os.makedirs(args.work, exist_ok=True)
    bench = os.path.join(args.work, "reset_x_tb.sv")
    with open(bench, "w") as out:
        out.write(testbench(args.top))
    filelist = os.path.join(args.work, "files.f")
    with open(filelist, "w") as out:
        out.write("\n".join(os.path.abspath(path) for path in [args.cells, *args.files, bench]) + "\n")

    log = os.path.join(args.work, "sim.log")
    status, text = checklib.run([args.sim, "rtl", filelist, "reset_x_tb", log], log + ".run", args.timeout)
    text = open(log, errors="replace").read() if os.path.exists(log) else text
    if status != 0 or "RESET DONE" not in text:
        raise CheckError(f"simulation ended with status {status} before the end of the bench: {checklib.tail(text)}")

    # The run only shows something if the design really started unknown
    start = re.search(r"^START ([01]+)$", text, re.M)
    if not start:
        raise CheckError("no start line in the simulation log")
    unknown_at_start = [name for name, flag in zip(CONTROL_OUTPUTS, reversed(start.group(1))) if flag == "1"]
    verdict.item(bool(unknown_at_start), "all-X start",
                 f"unknown before the first clock edge: {', '.join(unknown_at_start) or 'none'}")

    for index, name in enumerate(CONTROL_OUTPUTS):
        match = re.search(rf"^OUTPUT {index} unknown (\d+) first ([0-9.]+) samples (\d+)$", text, re.M)
        if not match:
            verdict.item(False, name, "no result in the simulation log")
            continue
        unknown, first, samples = int(match.group(1)), float(match.group(2)), int(match.group(3))
        if unknown:
            verdict.item(False, name, f"unknown in {unknown} of {samples} samples after a {RESET_NS} ns reset, "
                                      f"first at {first:.1f} ns")
        else:
            verdict.item(samples > 0, name, f"known in all {samples} samples over {WATCH_NS} ns after a "
                                            f"{RESET_NS} ns reset of both domains")


if __name__ == "__main__":
    checklib.main("reset_x", body)
