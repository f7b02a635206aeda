#!/usr/bin/env python3
"""Scan chains against the netlist: count, one domain each, stitching, inversions and balance."""

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import checklib  # noqa: E402
from checklib import CheckError  # noqa: E402

CHAIN_COUNT = 16
BALANCE_LIMIT = 0.10


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default=checklib.newest("build/flow/final.v"))
    parser.add_argument("--chains", default=checklib.newest("build/flow/scan_chains.txt"))
    return parser.parse_args()


def label(source):
    """An instance, or a port for a net without a driving cell."""
    return source[0] or source[1]


def stitch_faults(netlist, drivers, chain, by_path):
    """Follows each SI back to its driver and compares it with the description."""
    faults = []
    expected_source = (None, f"scan_in[{chain.port}]")
    inversion = 0
    for order, path, listed in chain.cells:
        name = by_path.get(path)
        if name is None:
            faults.append(f"cell {order} ({path}) is not in the netlist")
            return faults
        pins = netlist.instances[name][1]
        if "SI" not in pins:
            faults.append(f"cell {order} ({path}) has no SI pin")
            return faults
        source, inverters = netlist.trace_back(drivers, pins["SI"])
        if source != expected_source:
            faults.append(f"cell {order} takes SI from {label(source)}, not {label(expected_source)}")
        inversion ^= inverters % 2
        if listed != inversion:
            faults.append(f"cell {order} listed with inversion {listed}, the wiring gives {inversion}")
        expected_source = (name, "QN")
        inversion ^= 1
    output = f"scan_out[{chain.port}]"
    source, inverters = netlist.trace_back(drivers, output)
    if source != expected_source:
        faults.append(f"{output} is driven from {source[0] or source[1]}, not the last cell")
    if chain.scan_out_inversion != inversion ^ (inverters % 2):
        wired = inversion ^ (inverters % 2)
        faults.append(f"scan_out inversion listed as {chain.scan_out_inversion}, the wiring gives {wired}")
    return faults


def body(verdict):
    args = arguments()
    netlist_path = checklib.need_file(args.netlist, "netlist")
    chains_path = checklib.need_file(args.chains, "scan chain description")
    verdict.note(f"netlist {checklib.describe(netlist_path)}, chains {checklib.describe(chains_path)}")
    checklib.same_run(verdict, netlist_path, chains_path)

    chains = checklib.read_chains(chains_path)
    netlist = checklib.Netlist(netlist_path)
    drivers = netlist.drivers(checklib.cell_directions())
    by_path = {name.replace(".", "/"): name for name in netlist.instances}
    cache = {}

    verdict.item(len(chains) == CHAIN_COUNT and sorted(chains) == list(range(CHAIN_COUNT)), "count",
                 f"{len(chains)} chains on ports {sorted(chains)}")

    # Each chain: one domain, its listed one, and stitched as described
    lengths = {}
    listed_cells = {}
    for port, chain in sorted(chains.items()):
        domains = {}
        for order, path, _ in chain.cells:
            listed_cells.setdefault(path, []).append(port)
            name = by_path.get(path)
            if name is None:
                label = "not in the netlist"
            else:
                label = "on " + (checklib.clock_domain(netlist, drivers, name, cache) or "no controller")
            domains[label] = domains.get(label, 0) + 1
        faults = []
        if len(chain.cells) != chain.length:
            faults.append(f"header says {chain.length} cells, {len(chain.cells)} listed")
        if set(domains) != {"on " + chain.domain}:
            faults.append("cells " + ", ".join(f"{count} {label}" for label, count in sorted(domains.items())))
        faults += stitch_faults(netlist, drivers, chain, by_path)
        if faults:
            verdict.item(False, f"chain {port}", f"{chain.domain}, {len(chain.cells)} cells: " + "; ".join(faults[:4])
                         + (f"; {len(faults) - 4} more" if len(faults) > 4 else ""))
        else:
            verdict.item(True, f"chain {port}", f"{chain.domain}, {len(chain.cells)} cells, every cell on "
                                                f"{chain.domain}, stitched and inverted as described")
        lengths.setdefault(chain.domain, []).append(len(chain.cells))

    # Order by clock gate: a chain stitched so visits each gate's registers in one run
    if any("stitched by clock gate" in line for line in open(chains_path) if line.startswith("#")):
        revisits = []
        runs = 0
        for port, chain in sorted(chains.items()):
            seen = set()
            last = None
            for order, path, _ in chain.cells:
                name = by_path.get(path)
                gates = checklib.clock_source(netlist, drivers, name, cache)[1] if name else ()
                gate = gates[0] if gates else None
                if gate != last and gate is not None:
                    runs += 1
                    if gate in seen:
                        revisits.append(f"chain {port} returns to {gate} at cell {order}")
                    seen.add(gate)
                last = gate
        verdict.item(not revisits, "gate order",
                     f"{runs} runs of gated registers, {len(revisits)} of them a gate's second visit in its chain"
                     + (f", first: {revisits[0]}" if revisits else ""))

    # Balance inside each domain
    for domain, counts in sorted(lengths.items()):
        shortest, longest = min(counts), max(counts)
        spread = (longest - shortest) / shortest if shortest else float("inf")
        verdict.item(spread <= BALANCE_LIMIT, f"balance {domain}",
                     f"{len(counts)} chain{'s' if len(counts) > 1 else ''}, {shortest} to {longest} cells, "
                     f"spread {100 * spread:.1f}% (limit {100 * BALANCE_LIMIT:.0f}%)")

    # Every scan cell on exactly one chain, and only controller flops and first stages left off
    scan_cells = {name.replace(".", "/") for name, (master, pins) in netlist.instances.items() if "SI" in pins}
    twice = sorted(path for path, ports in listed_cells.items() if len(ports) > 1)
    off = sorted(scan_cells - set(listed_cells))
    verdict.item(not twice and not off, "scan cells",
                 f"{len(scan_cells)} scan cells, {len(off)} on no chain, {len(twice)} on two"
                 + (f", first {(off or twice)[0]}" if off or twice else ""))
    flops = [name.replace(".", "/") for name, (master, _) in netlist.instances.items()
             if re.match(r"(DFF|SDF|ASYNC)", checklib.base_cell(master))]
    plain_flops = sorted(path for path in flops if path not in scan_cells)
    unexpected = [path for path in plain_flops
                  if not path.startswith(("u_occ_core/", "u_occ_sw/")) and "/stage1_q" not in path]
    verdict.item(not unexpected, "left off",
                 f"{len(plain_flops)} flops off the chains, {len(unexpected)} of them neither a controller's flop "
                 f"nor a first synchronizer stage" + (f", first {unexpected[0]}" if unexpected else ""))


if __name__ == "__main__":
    checklib.main("chains", body)
