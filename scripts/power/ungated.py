#!/usr/bin/env python3
"""Enable registers of a gated netlist that got no clock gate, by the reason they got none."""

import argparse
import fnmatch
import os
import re
import sys
from collections import Counter, defaultdict

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import checklib  # noqa: E402
from checklib import CheckError  # noqa: E402
from enables import ENABLE_TYPE, read_gating_summary, read_record  # noqa: E402

# The log counts the bits in small sets and behind untimed enables but names none. These
# lists name them in release 2.0, from synthesis runs that took one register group at a
# time out of gating and watched those counts, and the count checks below fail once a
# netlist parts from them. The other classes follow from the record and the netlist.
SMALL_SETS = {
    "u_containers/drain_row_q", "u_containers/p8_last_q", "u_containers/p8_reopen_q",
    "u_egress/carry_bytes_q", "u_egress_fifo/skipping", "u_lookup/clear_index", "u_lookup/clearing",
    "u_lookup/done_copies", "u_lookup/done_epoch", "u_packer/command_phase_q", "u_packer/window_full_q",
    "u_unpacker/bus", "u_unpacker/checkpoint_head", "u_unpacker/checkpoint_tail", "u_unpacker/copies_total",
    "u_unpacker/copy_index", "u_unpacker/pdu_epoch", "u_unpacker/slot_tail",
}
UNTIMED = {"u_ingress_fifo/side_bits", "u_egress_fifo/side_q"}

RESET_TYPE = re.compile(r"\$_SDFFC?E_")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
CLOCKS = {"clk_core", "clk_sw", "clk_shift"}

CLASSES = [
    ("untimed", "the enable comes straight from the s_axis_tvalid or m_axis_tready input, and synthesis "
                "counts it among its late or untimed enables"),
    ("small set", "the enable's set is under the four-bit minimum, or synthesis split it below that"),
    ("reset beside enable", "synthesis kept core_reset as a synchronous reset beside the enable, and the gating "
                            "step left these registers out of its counts"),
    ("input, not taken", "the enable comes straight from the m_axis_tready, s_axis_tvalid or s_axis_tlast "
                         "input and the register has a synchronous set or clear, and synthesis leaves it out "
                         "of its counts"),
    ("excepted", "on the gating exception list"),
    ("unexplained", "in none of the classes above"),
]


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--registers", default=os.path.join(checklib.ROOT, "build/lp/synth/registers.tsv"))
    parser.add_argument("--netlist", default=os.path.join(checklib.ROOT, "build/lp/synth/mirandela_pre.v"))
    parser.add_argument("--log", default=os.path.join(checklib.ROOT, "build/lp/synth/synth.log"),
                        help="synthesis log with the clock gating summary")
    parser.add_argument("--except", dest="excepted", nargs="+", required=True,
                        help="patterns of the registers that the synthesis was told not to gate")
    parser.add_argument("--out", default=os.path.join(checklib.ROOT, "build/power_enables/ungated.txt"))
    return parser.parse_args()


def group_of(source):
    return re.sub(r"\[\d+\]", "", source)


class Cones:
    """Block inputs that reach a net through logic, stopping at registers, latches and gates."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.directions = checklib.cell_directions()
        self.drivers = netlist.drivers(self.directions)
        self.inputs = {name for name, kind in netlist.ports.items() if kind == "input"} - CLOCKS
        self.reached = {}

    def inputs_of(self, instance):
        pins = self.netlist.instances[instance][1]
        kinds = self.directions[checklib.base_cell(self.netlist.instances[instance][0])]
        return [net for pin, net in pins.items() if kinds.get(pin) == "input"]

    def ports(self, start):
        # Depth first without recursion, since some cones run thousands of cells deep
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            if net in self.reached:
                continue
            driver = self.drivers.get(net)
            if expanded:
                found = set()
                for source in self.inputs_of(driver[0]):
                    found |= self.reached[source]
                self.reached[net] = frozenset(found)
                continue
            if driver is None:
                port = net.split("[")[0]
                self.reached[net] = frozenset([port]) if port in self.inputs else frozenset()
                continue
            master = self.netlist.instances[driver[0]][0]
            if SEQUENTIAL.match(master) or checklib.base_cell(master) not in self.directions:
                self.reached[net] = frozenset()
                continue
            stack.append((net, True))
            stack.extend((source, False) for source in self.inputs_of(driver[0]) if source not in self.reached)
        return self.reached[start]


def classify(source, instance, ports, excepted):
    if any(fnmatch.fnmatchcase(source, pattern) for pattern in excepted):
        return "excepted"
    if ports:
        return "untimed" if group_of(source) in UNTIMED else "input, not taken"
    if group_of(source) in SMALL_SETS:
        return "small set"
    if RESET_TYPE.search(instance):
        return "reset beside enable"
    return "unexplained"


def examples(groups, count=3):
    ranked = sorted(groups.items(), key=lambda item: (-item[1], item[0]))
    text = ", ".join(f"{name} ({bits})" for name, bits in ranked[:count])
    return text + (f" and {len(ranked) - count} more" if len(ranked) > count else "") if ranked else "-"


def body(verdict):
    args = arguments()
    registers = read_record(args.registers)
    netlist = checklib.Netlist(args.netlist)
    stated_gates, stated_bits, stated_small, stated_untimed = read_gating_summary(args.log)
    cones = Cones(netlist)

    # Registers without a gate, split by the enable in their record type
    bits = Counter()
    groups = defaultdict(Counter)
    gated = 0
    every_cycle = 0
    plain_small = Counter()
    gates = set()
    for source, instance, gate in registers:
        if gate:
            gated += 1
            gates.add(gate)
            continue
        if instance not in netlist.instances or "D" not in netlist.instances[instance][1]:
            raise CheckError(f"register {instance} has no data pin in {args.netlist}")
        if not ENABLE_TYPE.search(instance):
            every_cycle += 1
            # Synthesis finds an enable in some of these, so they can stand in a small set too
            if group_of(source) in SMALL_SETS:
                plain_small[group_of(source)] += 1
            continue
        ports = cones.ports(netlist.instances[instance][1]["D"])
        name = classify(source, instance, ports, args.excepted)
        bits[name] += 1
        groups[name][group_of(source)] += 1
    ungated = sum(bits.values())

    verdict.item(stated_gates == len(gates) and stated_bits == gated, "gated bits",
                 f"{stated_gates} gates for {stated_bits} bits in the log, {len(gates)} gates for {gated} bits "
                 "in the record")
    verdict.item(gated + ungated + every_cycle == len(registers), "register sum",
                 f"{gated} gated, {ungated} with an enable and no gate, {every_cycle} loading every cycle, "
                 f"{len(registers)} kept registers")
    small = bits["small set"] + sum(plain_small.values())
    verdict.item(small == stated_small, "small sets",
                 f"{stated_small} bits in the log, {small} in the listed registers"
                 + (f" ({sum(plain_small.values())} of them loading every cycle by their type: "
                    f"{examples(plain_small)})" if plain_small else ""))
    verdict.item(bits["untimed"] == stated_untimed, "untimed",
                 f"{stated_untimed} late or untimed bits in the log, {bits['untimed']} in the listed registers "
                 "with a block input in their data logic")
    verdict.item(bits["unexplained"] == 0, "unexplained", f"{bits['unexplained']} bits in no class"
                 + (f", {examples(groups['unexplained'])}" if bits["unexplained"] else ""))

    lines = [f"{'class':<21}{'bits':>6}  example registers (bits)"]
    for name, _ in CLASSES:
        lines.append(f"{name:<21}{bits[name]:>6,}  {examples(groups[name])}")
    lines.append(f"{'total':<21}{ungated:>6,}")
    lines.append("")
    lines += [f"{name}: {reason}" for name, reason in CLASSES]
    text = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write(text)
    print(text, end="")
    verdict.note(f"read {os.path.relpath(os.path.abspath(args.registers), checklib.ROOT)}, "
                 f"{os.path.relpath(os.path.abspath(args.netlist), checklib.ROOT)} and "
                 f"{os.path.relpath(os.path.abspath(args.log), checklib.ROOT)}; "
                 f"{len(cones.reached):,} nets traced back for block inputs")


if __name__ == "__main__":
    checklib.main("power_ungated", body)
