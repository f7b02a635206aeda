#!/usr/bin/env python3
"""Shifts a random pattern through every scan chain of the routed netlist, at zero delay."""

import argparse
import os
import random
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import checklib  # noqa: E402
from checklib import CheckError  # noqa: E402

PORTS = 16


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default=checklib.newest("build/flow/final.v"))
    parser.add_argument("--chains", default=checklib.newest("build/flow/scan_chains.txt"))
    parser.add_argument("--top", default="mirandela_pre")
    parser.add_argument("--cells", default=os.path.join(checklib.ROOT, "build/checks/cells/asap7_cells.v"))
    parser.add_argument("--models", nargs="*", default=checklib.macro_models())
    parser.add_argument("--work", default=os.path.join(checklib.ROOT, "build/checks/scan_shift"))
    parser.add_argument("--sim", default=os.environ.get("SIM"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    return parser.parse_args()


def bit(word, index):
    return (word >> index) & 1


def testbench(top, chains, cycles, stimulus, references):
    """The bench applies one stimulus word a cycle and compares scan_out after each falling edge."""
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        "",
        "  logic clk_shift = 1'b0;",
        f"  logic [{PORTS - 1}:0] scan_in = '0;",
        f"  wire [{PORTS - 1}:0] scan_out;",
        f"  int mismatches [{PORTS}];",
        f"  int early [{PORTS}];",
        f"  int compared [{PORTS}];",
        f"  int first_bad [{PORTS}];",
        f"  int cell_faults [{PORTS}];",
        "  int chains_listed [] = '{" + ", ".join(str(port) for port in sorted(chains)) + "};",
        "",
        "  // Shift mode: test_mode and scan_en high, functional clocks stopped, resets idle",
        f"  {top} dut (",
        "    .clk_core (1'b0),",
        "    .clk_sw (1'b0),",
        "    .clk_shift (clk_shift),",
        "    .rst_core_n (1'b1),",
        "    .rst_sw_n (1'b1),",
        "    .test_mode (1'b1),",
        "    .test_capture_core (1'b0),",
        "    .test_capture_sw (1'b0),",
        "    .scan_en (1'b1),",
        "    .scan_in (scan_in),",
        "    .scan_out (scan_out)",
        "  );",
        "",
        f"  logic [{PORTS - 1}:0] stimulus [{cycles}];",
        f"  logic [{PORTS - 1}:0] expected [{cycles}];",
        f"  logic [{PORTS - 1}:0] compare [{cycles}];",
        f"  logic [{PORTS - 1}:0] still_unknown [{cycles}];",
        "",
        "  initial begin",
    ]
    for index, (word, want, care, unknown) in enumerate(stimulus):
        lines.append(f"    stimulus[{index}] = 16'h{word:04x}; expected[{index}] = 16'h{want:04x}; "
                     f"compare[{index}] = 16'h{care:04x}; still_unknown[{index}] = 16'h{unknown:04x};")
    lines += [
        f"    for (int port = 0; port < {PORTS}; port++) begin",
        "      mismatches[port] = 0;",
        "      early[port] = 0;",
        "      compared[port] = 0;",
        "      first_bad[port] = -1;",
        "      cell_faults[port] = 0;",
        "    end",
        "",
        "    // Shift",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      scan_in = stimulus[cycle];",
        "      #2 clk_shift = 1'b1;",
        "      #5 clk_shift = 1'b0;",
        "      #3;",
        f"      for (int port = 0; port < {PORTS}; port++) begin",
        "        if (compare[cycle][port]) begin",
        "          compared[port]++;",
        "          if (scan_out[port] !== expected[cycle][port]) begin",
        "            mismatches[port]++;",
        "            if (first_bad[port] < 0) first_bad[port] = cycle + 1;",
        "          end",
        "        end",
        "        if (still_unknown[cycle][port] && scan_out[port] !== 1'bx) early[port]++;",
        "      end",
        "    end",
        "",
        "    // Contents of every listed cell, inversion included",
    ]
    for port, reference, want in references:
        lines.append(f"    if (dut.{reference}.QN !== 1'b{want}) cell_faults[{port}]++;")
    lines += [
        "",
        "    foreach (chains_listed[index]) begin",
        "      automatic int port = chains_listed[index];",
        "      $display(\"CHAIN %0d compared %0d mismatches %0d first_bad %0d early %0d cell_faults %0d\",",
        "               port, compared[port], mismatches[port], first_bad[port], early[port], cell_faults[port]);",
        "    end",
        "    $display(\"SHIFT DONE\");",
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
    chains_path = checklib.need_file(args.chains, "scan chain description")
    checklib.need_file(args.cells, "cell models")
    for model in args.models:
        checklib.need_file(model, "macro model")
    verdict.note(f"netlist {checklib.describe(netlist_path)}, chains {checklib.describe(chains_path)}")
    checklib.same_run(verdict, netlist_path, chains_path)

    chains = checklib.read_chains(chains_path)
    netlist = checklib.Netlist(netlist_path)
    by_path = {name.replace(".", "/"): name for name in netlist.instances}

    # Description against itself and the netlist
    usable = {}
    for port, chain in sorted(chains.items()):
        orders = [order for order, _, _ in chain.cells]
        problems = []
        if port >= PORTS:
            problems.append(f"no port scan_in[{port}]")
        if orders != list(range(len(orders))) or len(orders) != chain.length:
            problems.append(f"lists {len(orders)} cells in order against a header of {chain.length}")
        if chain.cells and chain.scan_out_inversion != 1 - chain.cells[-1][2]:
            problems.append("scan_out inversion does not follow from the last cell's")
        missing = [path for _, path, _ in chain.cells if path not in by_path]
        if missing:
            problems.append(f"{len(missing)} cells not in the netlist, first {missing[0]}")
        not_scan = [path for _, path, _ in chain.cells
                    if path in by_path and "SI" not in netlist.instances[by_path[path]][1]]
        if not_scan:
            problems.append(f"{len(not_scan)} cells without SI, first {not_scan[0]}")
        if problems:
            verdict.item(False, f"chain {port}", "; ".join(problems))
        else:
            usable[port] = chain
    listed = sorted(chains)
    described = set(listed) == set(range(PORTS))
    verdict.item(described and "scan_out" in netlist.ports, "coverage",
                 f"{len(listed)} chains described for scan_out[{PORTS - 1}:0]"
                 + ("" if described else f", missing {sorted(set(range(PORTS)) - set(listed))}"))
    if not usable:
        raise CheckError("no chain can be simulated")

    # Pattern: random bits, long enough to pass twice the longest chain, so every chain
    # is read out over more than its own length and every cell is full at the end.
    longest = max(chain.length for chain in usable.values())
    cycles = 2 * longest + 32
    generator = random.Random(args.seed)
    bits = {port: [generator.randint(0, 1) for _ in range(cycles)] for port in usable}
    stimulus = []
    for cycle in range(cycles):
        word = want = care = unknown = 0
        edge = cycle + 1
        for port, chain in usable.items():
            word |= bits[port][cycle] << port
            # After edge e the last cell holds the bit applied before edge e - L + 1
            if edge >= chain.length:
                want |= (bits[port][edge - chain.length] ^ chain.scan_out_inversion) << port
                care |= 1 << port
            elif edge == chain.length - 1:
                unknown |= 1 << port
        stimulus.append((word, want, care, unknown))
    references = []
    for port, chain in usable.items():
        for order, path, inversion in chain.cells:
            held = bits[port][cycles - 1 - order] ^ inversion
            references.append((port, checklib.verilog_name(by_path[path]), 1 - held))

    os.makedirs(args.work, exist_ok=True)
    bench = os.path.join(args.work, "scan_shift_tb.sv")
    with open(bench, "w") as out:
        out.write(testbench(args.top, usable, cycles, stimulus, references))
    filelist = os.path.join(args.work, "files.f")
    with open(filelist, "w") as out:
        out.write("\n".join(os.path.abspath(path) for path in [args.cells, *args.models, netlist_path, bench]) + "\n")

    log = os.path.join(args.work, "sim.log")
    status, text = checklib.run([args.sim, "netlist", filelist, "scan_shift_tb", log], log + ".run", args.timeout)
    text = open(log, errors="replace").read() if os.path.exists(log) else text
    if status != 0 or "SHIFT DONE" not in text:
        raise CheckError(f"simulation ended with status {status} before the end of the bench: {checklib.tail(text)}")

    pattern = r"^CHAIN (\d+) compared (\d+) mismatches (\d+) first_bad (-?\d+) early (\d+) cell_faults (\d+)"
    results = {int(match[0]): [int(value) for value in match[1:]] for match in re.findall(pattern, text, re.M)}
    for port, chain in sorted(usable.items()):
        if port not in results:
            verdict.item(False, f"chain {port}", "no result in the simulation log")
            continue
        compared, mismatches, first_bad, early, cell_faults = results[port]
        ok = compared > chain.length and mismatches == 0 and early == 0 and cell_faults == 0
        figure = (f"{chain.domain}, {chain.length} cells, scan_out inversion {chain.scan_out_inversion}, "
                  f"{compared} bits compared, {mismatches} wrong")
        if first_bad >= 0:
            figure += f" (first after edge {first_bad})"
        if early:
            figure += ", scan_out known one cycle before the first bit can arrive"
        figure += f", {cell_faults} of {chain.length} cells hold the wrong value"
        verdict.item(ok, f"chain {port}", figure)


if __name__ == "__main__":
    checklib.main("scan_shift", body)
