#!/usr/bin/env python3
"""Power of the routed block with clocks running and no traffic, after reset and the table clear."""

import argparse
import glob
import json
import os
import re
import sys

sys.dont_write_bytecode = True
HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "checks"))
sys.path.insert(0, HERE)
import checklib  # noqa: E402
from checklib import CheckError  # noqa: E402
import breakdown  # noqa: E402

TCL = os.path.join(HERE, "idle_power.tcl")
BENCH_TOP = "idle_tb"

# Both resets are held low for 20 ns, above the 16 ns minimum. The route table clear takes 256
# core cycles once the reset has passed its synchronizer, which ends at about 280 ns, so the
# window starts at 500 ns with margin.
RESET_NS = 20.0
CLEAR_CYCLES = 256
START_NS = 500.0
WINDOW_NS = 2000.0

# Share of the connected pins that the dump must annotate, as the sign-off asks of its run
ANNOTATED_MIN = 0.95


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", default=os.path.join(checklib.ROOT, "build/eco1/flow"),
                        help="layout folder with final.v, final.odb and final.spef")
    parser.add_argument("--spef", help="parasitics in place of the layout folder's final.spef")
    parser.add_argument("--sdc", default=os.path.join(checklib.ROOT, "constraints/func.sdc"))
    parser.add_argument("--config", default=os.path.join(checklib.ROOT, "signoff/mirandela_pre_lp.toml"),
                        help="sign-off configuration, for the macros' added power")
    parser.add_argument("--clocks", default=os.path.join(checklib.ROOT, "constraints/clocks.tcl"))
    parser.add_argument("--cells", default=os.path.join(checklib.ROOT, "build/checks/cells/asap7_cells.v"))
    parser.add_argument("--models", nargs="*", default=checklib.macro_models())
    parser.add_argument("--work", default=os.path.join(checklib.ROOT, "build/power_idle"))
    parser.add_argument("--sim", default=os.environ.get("SIM"))
    parser.add_argument("--timer", default=os.environ.get("POWER_TIMER"),
                        help="command that runs a layout-tool script, without the script")
    parser.add_argument("--vcd", help="read this dump in place of simulating")
    parser.add_argument("--scope", default=f"{BENCH_TOP}/dut")
    parser.add_argument("--start-ns", type=float, default=START_NS)
    parser.add_argument("--window-ns", type=float, default=WINDOW_NS)
    parser.add_argument("--timeout", type=int, default=3600)
    return parser.parse_args()


def clock_periods(path):
    """Periods in ns of the SDC's clocks, which are written in ps."""
    text = open(checklib.need_file(path, "clock constraints")).read()
    periods = {name: float(period) / 1000.0 for period, name in
               re.findall(r"create_clock\s+-name\s+\S+\s+-period\s+(\S+)\s+\[get_ports\s+(\w+)\]", text)}
    if set(periods) != {"clk_core", "clk_sw", "clk_shift"}:
        raise CheckError(f"{path}: expected the periods of clk_core, clk_sw and clk_shift, read {periods}")
    return periods


def testbench(top, periods, vcd, start_ns, window_ns):
    lines = [
        "`timescale 1ns/1ps",
        f"module {BENCH_TOP};",
        "",
        "  logic clk_core = 1'b0;",
        "  logic clk_sw = 1'b0;",
        "  logic clk_shift = 1'b0;",
        "  logic rst_core_n = 1'b0;",
        "  logic rst_sw_n = 1'b0;",
        "  wire s_axis_tready;",
        "  wire m_axis_tvalid;",
        "",
        f"  always #{periods['clk_core'] / 2} clk_core = ~clk_core;",
        f"  always #{periods['clk_sw'] / 2} clk_sw = ~clk_sw;",
        f"  always #{periods['clk_shift'] / 2} clk_shift = ~clk_shift;",
        "",
        "  // Functional mode, streams and link idle, the egress side ready",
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
        "    .scan_out (),",
        "    .s_axis_tdata ('0),",
        "    .s_axis_tkeep ('0),",
        "    .s_axis_tlast (1'b0),",
        "    .s_axis_tvalid (1'b0),",
        "    .s_axis_tready (s_axis_tready),",
        "    .m_axis_tdata (),",
        "    .m_axis_tkeep (),",
        "    .m_axis_tlast (),",
        "    .m_axis_tuser (),",
        "    .m_axis_tvalid (m_axis_tvalid),",
        "    .m_axis_tready (1'b1),",
        "    .noc_w_data ('0),",
        "    .noc_w_credit (),",
        "    .noc_e_data (),",
        "    .noc_e_credit ('0)",
        "  );",
        "",
        "  initial begin",
        f"    #{RESET_NS};",
        "    rst_core_n = 1'b1;",
        "    rst_sw_n = 1'b1;",
        "",
        f"    #{start_ns - RESET_NS};",
        "    $display(\"WINDOW START %0t s_axis_tready %b m_axis_tvalid %b\", $realtime, s_axis_tready, m_axis_tvalid);",
        f"    $dumpfile(\"{vcd}\");",
        "    $dumpvars(1, dut);",
        "",
        f"    #{window_ns};",
        "    $dumpflush;",
        "    $display(\"WINDOW END %0t s_axis_tready %b m_axis_tvalid %b\", $realtime, s_axis_tready, m_axis_tvalid);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def scan_vcd(path):
    """Time unit in ps, first and last time, the number of signals, and each signal's last value
    ('t' where it changed after the first time)."""
    checklib.need_file(path, "VCD")
    units = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
    unit = None
    names = {}
    values = {}
    changed = set()
    first = last = None
    header = True
    with open(path, errors="replace") as dump:
        pending = ""
        for line in dump:
            if header:
                pending += line
                if "$enddefinitions" not in line:
                    continue
                header = False
                scale = re.search(r"\$timescale\s+(\d+)\s*(fs|ps|ns|us)\s+\$end", pending)
                if not scale:
                    raise CheckError(f"{path}: no timescale in the header")
                unit = int(scale.group(1)) * units[scale.group(2)]
                for code, name in re.findall(r"\$var\s+\S+\s+\d+\s+(\S+)\s+(\S+)", pending):
                    names.setdefault(code, []).append(checklib.plain(name))
                continue
            if line.startswith("#"):
                stamp = int(line[1:])
                first = stamp if first is None else first
                last = stamp
                continue
            if line[:1] in "01xXzZ":
                value, code = line[0].lower(), line[1:].strip()
            elif line[:1] in "bB":
                word, code = line[1:].split()
                value = "x" if "x" in word.lower() else "0"
            else:
                continue
            if last != first and values.get(code, value) != value:
                changed.add(code)
            values[code] = value
    if header or first is None:
        raise CheckError(f"{path}: no value changes")
    final = {}
    for code, value in values.items():
        for name in names.get(code, []):
            final[name] = "t" if code in changed else value
    return unit, first, last, sum(len(items) for items in names.values()), final


def open_gates(netlist, final):
    """Clock gates whose enable is high or moving in the dump, and the flops behind them, by unit."""
    loads = {}
    for name, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin, checklib.base_cell(master)))

    def flops(net):
        count = 0
        for name, pin, base in loads.get(net, []):
            if pin == "CLK" and breakdown.SEQUENTIAL.match(base):
                count += 1
            elif pin == "A" and checklib.BUFFER.match(base):
                count += sum(flops(out) for out in netlist.instances[name][1].values() if out != net)
        return count

    units = {}
    for name, (master, pins) in netlist.instances.items():
        if "clockgate$" not in name or not master.startswith("ICG"):
            continue
        entry = units.setdefault(breakdown.unit_of(name), [0, 0, 0, 0])
        entry[0] += 1
        entry[1] += flops(pins.get("GCLK"))
        if final.get(pins.get("ENA")) in ("1", "t"):
            entry[2] += 1
            entry[3] += flops(pins.get("GCLK"))
    return units


def tt_libraries():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set")
    nldm = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    libraries = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            found = glob.glob(os.path.join(nldm, f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*"))
            if len(found) != 1:
                raise CheckError(f"expected one TT library for {group} {vt} in {nldm}, found {len(found)}")
            libraries += found
    for macro in ("fakeram_256x64", "fakeram_256x128", "fakeregfile_64x64"):
        libraries.append(checklib.need_file(os.path.join(nldm, f"{macro}.lib"), "macro library"))
    return libraries


def simulate(args, periods, vcd):
    if not args.sim:
        raise CheckError("no simulator given (--sim or SIM)")
    checklib.need_file(args.cells, "cell models")
    netlist = checklib.need_file(os.path.join(args.flow, "final.v"), "routed netlist")
    bench = os.path.join(args.work, f"{BENCH_TOP}.sv")
    with open(bench, "w") as out:
        out.write(testbench("mirandela_pre", periods, vcd, args.start_ns, args.window_ns))
    filelist = os.path.join(args.work, "files.f")
    with open(filelist, "w") as out:
        out.write("\n".join(os.path.abspath(path) for path in [args.cells, *args.models, netlist, bench]) + "\n")
    if os.path.exists(vcd):
        os.remove(vcd)
    log = os.path.join(args.work, "sim.log")
    status, text = checklib.run([args.sim, "netlist-random", filelist, BENCH_TOP, log], log + ".run", args.timeout)
    text = open(log, errors="replace").read() if os.path.exists(log) else text
    if status != 0 or "WINDOW END" not in text:
        raise CheckError(f"simulation ended with status {status} before the end of the window: {checklib.tail(text)}")
    return text


def body(verdict):
    args = arguments()
    if not args.timer:
        raise CheckError("no layout tool given (--timer or POWER_TIMER)")
    periods = clock_periods(args.clocks)
    cleared_ns = RESET_NS + (CLEAR_CYCLES + 8) * periods["clk_core"]
    if not args.vcd and args.start_ns < cleared_ns:
        raise CheckError(f"the window starts at {args.start_ns} ns, before the table clear ends at {cleared_ns} ns")
    os.makedirs(args.work, exist_ok=True)
    for name in ("final.odb", "final.spef", "final.v"):
        checklib.need_file(os.path.join(args.flow, name), "layout file")
    if args.spef:
        checklib.need_file(args.spef, "parasitics")
    verdict.note("layout " + checklib.describe(os.path.join(args.flow, "final.odb")))

    # Simulation, or a dump given for a case
    vcd = os.path.abspath(args.vcd or os.path.join(args.work, "idle.vcd"))
    if not args.vcd:
        text = simulate(args, periods, vcd)
        ports = re.findall(r"^WINDOW (START|END) \S+ s_axis_tready (\S+) m_axis_tvalid (\S+)", text, re.M)
        idle = len(ports) == 2 and all(ready == "1" and valid == "0" for _, ready, valid in ports)
        verdict.item(idle, "ports", "s_axis_tready high and m_axis_tvalid low at both ends of the window"
                     if idle else f"read {ports}")
    unit, first, last, signals, final = scan_vcd(vcd)
    unknown = sorted(name for name, value in final.items() if value == "x")
    begin = int(round(args.start_ns * 1000.0 / unit)) if not args.vcd else first
    end = int(round((args.start_ns + args.window_ns) * 1000.0 / unit)) if not args.vcd else last
    covered = first <= begin and last >= end and end > begin
    verdict.item(covered, "dump", f"{signals} signals from {first} to {last} ({unit:g} ps steps), "
                 f"window {begin} to {end}")
    if not covered:
        raise CheckError("the dump does not cover the window")
    verdict.note(f"{len(unknown)} signals unknown at the end of the window"
                 + (f", first {unknown[0]}" if unknown else ""))

    # Power in the layout tool
    env = {"POWER_LIBS": " ".join(tt_libraries()), "POWER_ODB": os.path.join(args.flow, "final.odb"),
           "POWER_SPEF": args.spef or os.path.join(args.flow, "final.spef"), "POWER_SDC": args.sdc, "POWER_VCD": vcd,
           "POWER_SCOPE": args.scope, "POWER_BEGIN": str(begin), "POWER_END": str(end),
           "POWER_OUT": os.path.abspath(args.work)}
    table = os.path.join(args.work, "instances.tsv")
    if os.path.exists(table):
        os.remove(table)
    log = os.path.join(args.work, "power.log")
    status, text = checklib.run([*args.timer.split(), TCL], log, args.timeout, env=env)
    if status != 0 or "POWER TABLE DONE" not in text:
        raise CheckError(f"the layout tool ended with status {status}: {checklib.tail(text, 4)}")

    # Pins by the source of their activity, as the annotation report counts them
    sources = re.search(r"^(?:Annotated \d+ pin activities\.|POWER DUMP NOT READ: .*)\n((?:\w+\s+\d+\n)+)", text, re.M)
    if not sources:
        raise CheckError("no annotation report in the layout tool's log")
    counts = {name: int(count) for name, count in re.findall(r"^(\w+)\s+(\d+)$", sources.group(1), re.M)}
    if "unannotated" not in counts:
        raise CheckError(f"the annotation report has no unannotated line: {counts}")
    left = counts["unannotated"]
    unread = re.search(r"^POWER DUMP NOT READ: (.*)", text, re.M)
    if unread:
        verdict.note(f"the layout tool did not read the dump: {unread.group(1)}")
    total = sum(counts.values())
    share = (total - left) / total if total else 0.0
    verdict.item(share >= ANNOTATED_MIN, "annotated",
                 f"{100 * share:.1f}% of {total} pins from the dump (at least {100 * ANNOTATED_MIN:.0f}%)")
    if share < ANNOTATED_MIN:
        verdict.note("no power is given from a dump that annotates so few pins: wrong scope or wrong dump")
        return

    stated = re.search(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
    if not stated:
        raise CheckError("no Total line in the layout tool's power report")
    stated_mw = [float(value) * 1e3 for value in stated.groups()]

    # Groups, from the instance table against the routed netlist
    rows = breakdown.read_instances(table)
    netlist = checklib.Netlist(os.path.join(args.flow, "final.v"))
    directions = checklib.cell_directions()
    roles = breakdown.clock_roles(netlist, directions)
    added = breakdown.read_config(args.config).get("power", {}).get("macro_mw", {})
    groups = {group: [0, 0.0, 0.0, 0.0, 0.0] for group, _ in breakdown.GROUPS}
    for name, cell, values in rows:
        group = breakdown.group_of(name, cell, roles)
        entry = groups[group]
        entry[0] += 0 if checklib.is_physical_only(checklib.base_cell(cell)) else 1
        for index, value in enumerate(values):
            entry[1 + index] += value
        entry[4] += float(added.get(cell, 0.0)) if group == "macros" else 0.0
    liberty = sum(sum(entry[1:4]) for entry in groups.values())
    extra = sum(entry[4] for entry in groups.values())
    verdict.item(liberty > 0 and abs(liberty - stated_mw[3]) <= breakdown.TOLERANCE_MW, "total",
                 f"{liberty:.3f} mW from the cells, {stated_mw[3]:.3f} mW in the report; with the configuration's "
                 f"macro_mw {liberty + extra:.3f} mW")

    lines = [f"idle power, {args.window_ns:g} ns from {args.start_ns:g} ns, "
             f"{os.path.relpath(os.path.abspath(args.flow), checklib.ROOT)}",
             "group".ljust(38) + f"{'cells':>8}{'internal':>11}{'switching':>11}{'leakage':>11}{'total':>11}"
             f"{'macro_mw':>11}"]
    summary = {}
    for group, title in breakdown.GROUPS:
        count, internal, switching, leakage, added_mw = groups[group]
        lines.append(title.ljust(38) + f"{count:>8}{internal:11.3f}{switching:11.3f}{leakage:11.3f}"
                     f"{internal + switching + leakage:11.3f}{added_mw:11.3f}")
        summary[group] = {"cells": count, "internal_mw": internal, "switching_mw": switching, "leakage_mw": leakage,
                          "macro_mw": added_mw}
    lines.append("total".ljust(38) + f"{'':>8}{stated_mw[0]:11.3f}{stated_mw[1]:11.3f}{stated_mw[2]:11.3f}"
                 f"{liberty:11.3f}{extra:11.3f}")
    gates = open_gates(netlist, final)
    if gates:
        lines += ["", "clock gates open in the window (enable high or moving)",
                  "unit".ljust(18) + f"{'gates':>8}{'bits':>8}{'open':>8}{'bits':>8}"]
        for unit_name in sorted(gates):
            lines.append(unit_name.ljust(18) + "".join(f"{value:>8,}" for value in gates[unit_name]))
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.work, "idle_power.txt"), "w") as out:
        out.write(text)
    with open(os.path.join(args.work, "idle_power.json"), "w") as out:
        json.dump({"flow": args.flow, "start_ns": args.start_ns, "window_ns": args.window_ns,
                   "power_mw": liberty, "macro_mw": extra, "groups": summary}, out, indent=1)
    print(text, end="")


if __name__ == "__main__":
    checklib.main("idle_power", body)
