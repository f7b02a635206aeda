#!/usr/bin/env python3
"""Logic patch of a functional ECO, written as odb edits for the ECO stage.

Both netlists are simulated together, 64 bits at a time over many passes,
from the same register, macro and port values (registers and macros pair by
instance name). Register inputs whose values differ are the endpoints that the
change reaches, and a file lists those that the values miss (the equivalence
check names them). Each endpoint's cone is then taken from the new netlist.
A net of it is not copied where the layout already has a net with the same
structural key (the same gates over the same registers and ports, or their
inverse behind a new inverter), which proves equal logic, nor, outside the
listed endpoints' cones, a net with the same busy values (each level in at
least a sixth of the vectors). The nearest copy of a buffered net is taken.
The event counters get their clear as a term at each D input instead
(counter_clear_terms). Each new cell starts in the middle of the cells it
connects to (spread), and the stage legalizes it there. Registers of the new netlist that the layout lacks are
added as scan cells and stitched into the chain of their neighbour, and gates
that lose every load are swept.

The values are drawn so that rare decodes occur: buses are often all zeros or
all ones, three quarters of the vectors put a command header at the
unpacker's parse position (a third of them right behind the container header
of a configuration frame) with the pipeline mostly ready to take it, and the
bytes of the FIFO macros are often header bytes. Rare values, such as a
decode's, are never reused by value, since two of them can agree on every
drawn vector and still differ. The equivalence check of the patched netlist
against the resynthesized one is what shows that the patch is right.
"""

import json
import argparse
import itertools
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_logic import Keys, Netlist, Simulator, compile_function, read_liberty_functions  # noqa: E402

COUNTER_FLOP = re.compile(r"^u_config/counters\[(\d+)\]\[(\d+)\]")
QUEUE_BIT = re.compile(r"^u_unpacker/slot\[(\d+)\]\[(\d+)\]")
MACRO_OUTPUT_BIT = re.compile(r"^(\w+)\[(\d+)\]$")
BUS_BIT = re.compile(r"^(.*)\[(\d+)\](\$.*)?$")
HEADER_BYTES = [0x00, 0x04, 0x08, 0x14, 0x24, 0x34, 0x44, 0x54, 0x42, 0x40, 0x20, 0x10, 0xFF, 0xFE]
WORD = 64
PASSES = 64


# A command header at the unpacker's parse position, with the pipeline ready
# to take it, for three quarters of the values: register (without its bus
# index) and value.
COMMAND_SCENE = {
    "u_unpacker/mode": 1,
    "u_unpacker/remaining": 0,
    "u_unpacker/config_frame": 1,
    "u_unpacker/counter_wait": 0,
    "u_unpacker/stage2_valid": 0,
    "u_unpacker/stage3_valid": 0,
    "u_unpacker/slot_count": 2,
    "u_unpacker/checkpoint_head": 0,
    "u_unpacker/checkpoint_tail": 0,
    "u_unpacker/cut_pending": 0,
    "u_unpacker/drop_pending": 0,
    "u_unpacker/landing": 0,
    "u_unpacker/skip": 0,
    "u_unpacker/sw_reset_q": 0,
    "u_config/outstanding": 0,
    "u_rst_core_sync/stage2_q": 1,
    "u_rst_sw_to_core/stage2_q": 1,
}
OPCODE_BYTES = [0x44, 0x44, 0x44, 0x44, 0x24, 0x24, 0x14, 0x34, 0x04, 0x40, 0x42, 0x45, 0x43, 0x54, 0x64, 0xC4,
                0x10, 0x11, 0x12, 0x13, 0x20, 0x21, 0x22, 0x23, 0x41, 0x03, 0x30]


class Values:
    """Source words shared by both netlists, drawn per pass."""

    def __init__(self, seed):
        self.seed = seed
        self.ones = (1 << WORD) - 1
        generator = self.rng("scene")
        self.scene = [generator.random() < 0.75 for position in range(WORD)]
        self.head = [generator.randrange(4) for position in range(WORD)]
        self.offset = [generator.randrange(16) for position in range(WORD)]
        # A third of the scenes open a configuration frame: the container header
        # (FF FF FF) at the head of the queue and the command right behind it
        self.opening = [self.scene[position] and generator.random() < 0.33 for position in range(WORD)]
        for position in range(WORD):
            if self.opening[position]:
                self.offset[position] = 4
        self.header = []
        for position in range(WORD):
            self.header.append([
                generator.choice([0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 0x17, generator.randrange(256)]),
                0x00 if generator.random() < 0.8 else generator.choice([0x01, 0x80, generator.randrange(256)]),
                generator.choice(OPCODE_BYTES + [generator.randrange(256)]),
                generator.choice([0x00, 0x00, 0x00, 0x08, 0x08, 0x01, 0x0C, 0x0D, generator.randrange(256)]),
            ])

    def rng(self, *parts):
        return random.Random("%d/%s" % (self.seed, "/".join(str(part) for part in parts)))

    def queue_word(self, entry, byte, bit):
        """Bit of a byte of the beat queue, holding the command header where
        the scene puts the parse position."""
        generator = self.rng("queue", entry, byte)
        word = 0
        for position in range(WORD):
            value = generator.choice(HEADER_BYTES) if generator.random() < 0.6 else generator.randrange(256)
            if self.scene[position]:
                distance = (16 * entry + byte - 16 * self.head[position] - self.offset[position]) % 64
                if distance < 4:
                    value = self.header[position][distance]
                elif self.opening[position] and entry == self.head[position] and byte < 3:
                    value = 0xFF
            word |= (value >> bit & 1) << position
        return word

    def scene_word(self, register, bit, value):
        """Bit of a register that mostly takes value in the scene and is free
        elsewhere. Each register leaves the scene in a third of its vectors,
        so that the decisions next to the decode are seen both ways."""
        word = self.bus_word("reg:" + register, bit)
        keep = self.rng("keep", register)
        for position in range(WORD):
            if self.scene[position] and keep.random() < 0.65:
                word = word & ~(1 << position) | (value >> bit & 1) << position
        return word

    def byte_word(self, group, bit):
        """Bit of a byte that is often a command header byte."""
        word = 0
        generator = self.rng("byte", group)
        for position in range(WORD):
            if generator.random() < 0.6:
                byte = generator.choice(HEADER_BYTES)
            else:
                byte = generator.randrange(256)
            word |= (byte >> bit & 1) << position
        return word

    def bus_word(self, bus, bit):
        """Bit of a bus that is often all zeros or all ones."""
        word = 0
        shape = self.rng("bus", bus)
        free = self.rng("bit", bus, bit)
        for position in range(WORD):
            draw = shape.random()
            value = free.getrandbits(1)
            if draw < 0.3:
                value = 0
            elif draw < 0.4:
                value = 1
            word |= value << position
        return word

    def __call__(self, kind, name, pin):
        if kind == "port":
            if name == "scan_en":
                return 0
            match = BUS_BIT.match(name)
            return self.bus_word("port:" + (match.group(1) if match else name), match.group(2) if match else 0)
        if kind == "undriven":
            return 0
        # Registers give QN, the inverse of the stored bit
        queue = QUEUE_BIT.match(name)
        if queue:
            entry, offset = int(queue.group(1)), int(queue.group(2))
            if offset >= 7:
                byte, within = divmod(offset - 7, 8)
                return self.ones ^ self.queue_word(entry, byte, within)
            if offset >= 2:
                return self.ones ^ self.scene_word("end_position%d" % entry, offset - 2, 16)
            word = self.scene_word("flags%d" % entry, offset, 0)
            if offset == 0:
                for position in range(WORD):
                    if self.opening[position] and entry == self.head[position]:
                        word |= 1 << position
            return self.ones ^ word
        match = BUS_BIT.match(name)
        register = match.group(1) if match else name.split("$")[0]
        bit = int(match.group(2)) if match else 0
        if register in COMMAND_SCENE:
            word = self.scene_word(register, bit, COMMAND_SCENE[register])
            if register == "u_unpacker/mode":
                for position in range(WORD):
                    if self.opening[position]:
                        word &= ~(1 << position)
            return self.ones ^ word
        if register == "u_unpacker/slot_head":
            word = self.bus_word("reg:" + register, bit)
            for position in range(WORD):
                if self.scene[position]:
                    word = word & ~(1 << position) | (self.head[position] >> bit & 1) << position
            return self.ones ^ word
        if register == "u_unpacker/offset":
            word = self.bus_word("reg:" + register, bit)
            for position in range(WORD):
                if self.scene[position]:
                    word = word & ~(1 << position) | (self.offset[position] >> bit & 1) << position
            return self.ones ^ word
        macro_bit = MACRO_OUTPUT_BIT.match(pin or "")
        if macro_bit and macro_bit.group(1).startswith("rd"):
            byte, within = divmod(int(macro_bit.group(2)), 8)
            return self.byte_word(("macro", name, macro_bit.group(1), byte), within)
        return self.bus_word("reg:" + register, bit)


class Patch:
    def __init__(self, db, new, cells, db_values, new_values, locations):
        self.db = db
        self.new = new
        self.cells = cells
        self.db_values = db_values
        self.new_values = new_values
        self.locations = locations
        self.target = (0, 0)
        self.keys_table = {}
        self.db_keys = Keys(db, cells, self.keys_table, constants={"scan_en": 0})
        self.new_keys = Keys(new, cells, self.keys_table)
        self.nets_of_key = {}
        self.nets_of_value = {}
        self.exact = False
        self.added = []          # (name, master, {pin: net}, unit, location)
        self.new_nets = []
        self.rewired = []        # (instance, pin, old net, new net)
        self.resolved = {}
        self.count = 0
        self.mask = (1 << (WORD * PASSES)) - 1
        self.net_place = {}
        for net in db_values:
            driver = db.driver.get(net)
            if driver is None and net not in db.inputs:
                continue
            self.nets_of_key.setdefault(self.db_keys.key(net), []).append(net)
            self.nets_of_value.setdefault(db_values[net], []).append(net)
            if driver and driver[0] != "=" and driver[0] in locations:
                self.net_place[net] = locations[driver[0]]

    def fresh(self, unit, kind):
        self.count += 1
        return "%s/eco1_%s_%d" % (unit, kind, self.count)

    def net(self, unit):
        name = self.fresh(unit, "net")
        self.new_nets.append(name)
        return name

    def add(self, master, pins, unit, output_pin):
        """A new cell at the current target, driving a new net."""
        name = self.fresh(unit, "cell")
        output = self.net(unit)
        pins = dict(pins)
        pins[output_pin] = output
        self.added.append((name, master, pins, unit, self.target))
        self.net_place[output] = self.target
        return output

    def nearest(self, nets):
        """Of nets that carry one value, the one whose driver is nearest the
        target, so that new loads join a local branch of a buffered net."""
        def distance(net):
            place = self.net_place.get(net)
            if place is None:
                return float("inf")
            return abs(place[0] - self.target[0]) + abs(place[1] - self.target[1])
        return min(sorted(nets), key=distance)

    def layout_net(self, key, unit):
        """A net of the layout, or one already added, with this structural key,
        or behind a new inverter one with the inverse key."""
        if key in self.nets_of_key:
            return self.nearest(self.nets_of_key[key])
        inverse = self.keys_table.get(("not", key))
        if inverse is not None and inverse in self.nets_of_key:
            net = self.add("INVx1_ASAP7_75t_R", {"A": self.nearest(self.nets_of_key[inverse])}, unit, "Y")
            self.nets_of_key.setdefault(key, []).append(net)
            return net
        return None

    def busy_net(self, value, unit):
        """A net of the layout with the same values, where those values are
        busy (each level in at least a sixth of the vectors). Values alone
        prove nothing, but two busy nets that agree on every vector differ
        nowhere the drawn values reach; rare values, such as a decode, are
        left to the structural keys, since those are where the change sits."""
        ones = bin(value).count("1")
        total = WORD * PASSES
        if min(ones, total - ones) < total // 6:
            return None
        if value in self.nets_of_value:
            return self.nearest(self.nets_of_value[value])
        inverse = value ^ self.mask
        if inverse in self.nets_of_value:
            net = self.add("INVx1_ASAP7_75t_R", {"A": self.nearest(self.nets_of_value[inverse])}, unit, "Y")
            self.nets_of_value.setdefault(value, []).append(net)
            return net
        return None

    def resolve(self, new_net, unit):
        """A net of the layout that carries the new netlist's new_net."""
        if new_net in self.resolved:
            return self.resolved[new_net]
        key = self.new_keys.key(new_net)
        net = self.layout_net(key, unit)
        if net is None and not self.exact:
            net = self.busy_net(self.new_values[new_net], unit)
        if net is None:
            driver = self.new.driver.get(new_net)
            if driver is None or new_net in self.new.inputs:
                raise RuntimeError("no source for %s in the layout" % new_net)
            name, pin = driver
            if name == "=":
                net = self.resolve(pin, unit)
            else:
                master, pins = self.new.instances[name]
                info = self.cells[master]
                if info["sequential"]:
                    raise RuntimeError("register %s of the new netlist is not in the layout" % name)
                inputs = {input_pin: self.resolve(pins[input_pin], unit) for input_pin in info["inputs"] if input_pin in pins}
                net = self.add(master, inputs, unit, pin)
                self.nets_of_key.setdefault(key, []).append(net)
        self.resolved[new_net] = net
        return net


def read_locations(path):
    """Instance -> lower left corner in microns, from a DEF."""
    locations = {}
    scale = 1000.0
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            match = re.match(r"\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", line)
            if match and not match.group(1).startswith("FILLER"):
                name = match.group(1).replace("\\", "")
                locations[name] = (int(match.group(2)) / scale, int(match.group(3)) / scale)
    return locations


def unit_of(name):
    return name.split("/")[0] if "/" in name else "top"


def simulate(netlist, cells, seed_base):
    simulator = Simulator(netlist, cells, WORD)
    combined = {}
    for index in range(PASSES):
        values = simulator.run(Values(seed_base + index))
        for net, word in values.items():
            combined[net] = combined.get(net, 0) | word << (WORD * index)
    return combined


def register_inputs(netlist, cells):
    """(instance, pin, net) of every register and macro input but clocks and scan."""
    result = []
    for name, (master, pins) in netlist.instances.items():
        info = cells.get(master)
        if info is None or not (info["sequential"] or master.startswith("fake")):
            continue
        for pin, net in pins.items():
            if pin in info["outputs"] or pin.split("[")[0] in info["outputs"]:
                continue
            if pin in ("CLK", "SE", "SI", "clk", "wclk", "rclk") or pin.startswith("clk"):
                continue
            result.append((name, pin, net))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--layout", required=True, help="netlist of the routed database")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed database, for cell places")
    parser.add_argument("--new", required=True, help="resynthesized netlist")
    parser.add_argument("--libs", required=True, nargs="+", help="Liberty files, for cell functions")
    parser.add_argument("--tcl", required=True, help="odb edits, sourced by the ECO stage")
    parser.add_argument("--report", required=True, help="what the patch adds, rewires and sweeps (JSON)")
    parser.add_argument("--chains", required=True, help="scan chain description of the routed database")
    parser.add_argument("--chains-out", required=True, help="the description with the added registers stitched in")
    parser.add_argument("--endpoints", help="register inputs to patch besides those the simulation finds: INSTANCE PIN a line")
    parser.add_argument("--netlist-out", help="the layout's netlist with the patch applied")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    cells = read_liberty_functions(args.libs)
    db = Netlist(args.layout)
    db.connect(cells)
    new = Netlist(args.new)
    new.connect(cells)
    db_values = simulate(db, cells, args.seed * 1000)
    new_values = simulate(new, cells, args.seed * 1000)
    locations = read_locations(args.def_file)
    patch = Patch(db, new, cells, db_values, new_values, locations)

    # Registers that only the new netlist has
    added_registers = []
    for name, (master, pins) in sorted(new.instances.items()):
        if cells.get(master, {}).get("sequential") and name not in db.instances:
            added_registers.append(name)
    for name in added_registers:
        master, pins = new.instances[name]
        unit = unit_of(name)
        output = patch.net(unit)
        for pin in cells[master]["outputs"]:
            if pin in pins:
                patch.nets_of_key.setdefault(patch.new_keys.key(pins[pin]), []).append(output)
                patch.resolved[pins[pin]] = output
        place = locations[clock_neighbour(patch, name)]
        # the scan twin, as the flow's scan step gives every register
        scan_master = re.sub(r"^DFFHQN", "SDFH", master)
        patch.added.append((name, scan_master, {"QN": output}, unit, place))
        patch.net_place[output] = place

    # Endpoints whose values differ
    endpoints = []
    for name, pin, net in register_inputs(new, cells):
        if name in added_registers:
            endpoints.append((name, pin, net))
            continue
        old_net = db.instances[name][1].get(pin)
        if old_net is None:
            raise RuntimeError("%s/%s is not connected in the layout" % (name, pin))
        if db_values[old_net] != new_values[net]:
            endpoints.append((name, pin, net))
    listed = set()
    if args.endpoints:
        found = set((name, pin) for name, pin, net in endpoints)
        with open(args.endpoints) as handle:
            for line in handle:
                if not line.strip() or line.startswith("#"):
                    continue
                name, pin = line.split()
                if name not in new.instances or pin not in new.instances[name][1]:
                    raise RuntimeError("endpoint %s/%s is not in the new netlist" % (name, pin))
                listed.add((name, pin))
                if (name, pin) not in found:
                    endpoints.append((name, pin, new.instances[name][1][pin]))
    for port in sorted(new.outputs):
        if port.startswith("scan_out"):
            continue
        if port in db_values and db_values[port] != new_values.get(port):
            raise RuntimeError("output %s changes, which this patch does not handle" % port)

    # Once the change reaches one counter, every bit of every counter takes
    # the clear term: the drawn values need not select each index.
    reached = any(COUNTER_FLOP.match(name) for name, pin, net in endpoints)
    counters = sorted(name for name in db.instances if COUNTER_FLOP.match(name)) if reached else []
    # Units with more endpoints first, so that logic that several units'
    # endpoints share is built where most of its loads are
    share = {}
    for name, pin, new_net in endpoints:
        if name not in counters:
            share[unit_of(name)] = share.get(unit_of(name), 0) + 1
    endpoints.sort(key=lambda item: (-share.get(unit_of(item[0]), 0), item[0], item[1]))

    # The unpacker's command decode takes read-and-clear as a counter read by
    # one term at the net that decodes opcode 2, which leaves the realignment
    # and the parser's decisions as they are.
    after = opcode_decode_term(patch, db_values)

    # Endpoints whose values already match need nothing, unless listed
    settled = set()
    for name, pin, new_net in endpoints:
        if (name, pin) not in listed and name in db.instances and after[db.instances[name][1][pin]] == new_values[new_net]:
            settled.add((name, pin))

    for name, pin, new_net in endpoints:
        if name in counters or (name, pin) in settled:
            continue
        unit = unit_of(name)
        if name in added_registers:
            patch.target = [entry[4] for entry in patch.added if entry[0] == name][0]
        else:
            patch.target = locations[name]
        # The values cannot tell a listed endpoint's cone from the old one, so
        # only structural keys may stand for its nets.
        patch.exact = (name, pin) in listed
        layout_net = patch.resolve(new_net, unit)
        patch.exact = False
        if name in added_registers:
            for entry in patch.added:
                if entry[0] == name:
                    entry[2][pin] = layout_net
            continue
        old_net = db.instances[name][1][pin]
        if old_net != layout_net:
            patch.rewired.append((name, pin, old_net, layout_net))

    counter_clear_terms(patch, counters)

    stitch(patch, added_registers, args.chains, args.chains_out)
    patch.registers = set(added_registers)
    spread(patch)
    swept = sweep(patch)
    write_tcl(patch, swept, added_registers, args.tcl)
    if args.netlist_out:
        write_netlist(patch, swept, added_registers, args.layout, args.netlist_out)
    report = {
        "endpoints": ["%s/%s" % (name, pin) for name, pin, net in endpoints],
        "registers_added": added_registers,
        "endpoints_by_cone": ["%s/%s" % (name, pin) for name, pin, net in endpoints
                              if name not in counters and (name, pin) not in settled],
        "cells_added": len(patch.added),
        "cells_by_unit": {},
        "cells_by_master": {},
        "rewired_pins": [list(item) for item in patch.rewired],
        "cells_swept": swept,
        "nets_touched": len(touched_nets(patch, swept)),
    }
    for name, master, pins, unit, place in patch.added:
        report["cells_by_unit"][unit] = report["cells_by_unit"].get(unit, 0) + 1
        report["cells_by_master"][master] = report["cells_by_master"].get(master, 0) + 1
    with open(args.report, "w") as handle:
        json.dump(report, handle, indent=1)
    print("ECO patch: %d endpoints (%d counter bits), %d cells added, %d pins rewired, %d cells swept, registers added: %s" % (
        len(endpoints), len(counters), len(patch.added), len(patch.rewired), len(swept), " ".join(added_registers) or "none"))


COUNTER_EVENTS = [
    "u_lookup/count_miss",
    "u_lookup/count_drop",
    "u_lookup/count_oversize",
    "u_lookup/count_padded",
    "u_packer/count_skipped_q",
    "u_containers/p10_commit_q",
    "u_containers/count_abandoned_q",
    "u_lookup/count_malformed",
]
CORE_RESET_SYNC = "u_rst_core_sync/stage2_q"


def counter_clear_terms(patch, counters):
    """Clear of each counter as a term at each D input.

    Synthesis spreads a counter bit's reset and enable over one or two gates
    in front of D, in forms that differ from bit to bit. For bits 1 to 31 the
    clear goes in at the early inputs of the gate in front of D where its
    form allows (clear_early_inputs), else as an AND with the counter's
    inverted clear at D. Bit 0 gets an AO22 that takes the enable (event and
    no reset) while the clear is on, so that an event in the cycle of the
    clear starts the new count. The carry cells and the existing D gates stay
    where they are.
    """
    if not counters:
        return
    db = patch.db
    by_counter = {}
    for name in counters:
        index, bit = map(int, COUNTER_FLOP.match(name).groups())
        by_counter.setdefault(index, {})[bit] = name

    # Decode of a read-and-clear reply (opcode bit 22) for counter index 2:0.
    # Flop outputs are QN, the inverse of the stored bit.
    reply_valid = flop_output(db, "u_containers/p10_reply_q")
    table = {bit: flop_output(db, "u_containers/p10_command_q[%d]" % bit) for bit in (16, 17, 18, 19)}
    index_bits = [flop_output(db, "u_containers/p10_command_q[%d]" % bit) for bit in (0, 1, 2)]
    opcode_bit = [entry for entry in patch.added if entry[0].startswith("u_containers/p10_command_q[22]")]
    if len(opcode_bit) != 1:
        raise RuntimeError("the opcode register u_containers/p10_command_q[22] is not among the added registers")
    opcode_q = opcode_bit[0][2]["QN"]
    unit = "u_config"
    patch.target = patch.locations[by_counter[min(by_counter)][0]]
    reply = patch.add("NOR2x1_ASAP7_75t_R", {"A": reply_valid, "B": opcode_q}, unit, "Y")
    low_bits = patch.add("AND3x1_ASAP7_75t_R", {"A": table[16], "B": table[17], "C": table[19]}, unit, "Y")
    base = patch.add("AND3x1_ASAP7_75t_R", {"A": reply, "B": low_bits, "C": inverse(patch, table[18], unit)}, unit, "Y")
    true_bits = [inverse(patch, net, unit) for net in index_bits]
    running = inverse(patch, flop_output(db, CORE_RESET_SYNC), unit)

    for index in sorted(by_counter):
        bits = by_counter[index]
        if sorted(bits) != list(range(32)):
            raise RuntimeError("counter %d: the layout lacks bits %s" % (index, sorted(set(range(32)) - set(bits))))
        select = [true_bits[position] if index >> position & 1 else index_bits[position] for position in range(3)]
        patch.target = patch.locations[bits[0]]
        clear = patch.add("AND4x2_ASAP7_75t_R", {"A": base, "B": select[0], "C": select[1], "D": select[2]}, unit, "Y")
        keep = patch.add("INVx4_ASAP7_75t_R", {"A": clear}, unit, "Y")
        event = inverse(patch, flop_output(db, COUNTER_EVENTS[index]), unit)
        enable = patch.add("AND2x2_ASAP7_75t_R", {"A": event, "B": running}, unit, "Y")
        for bit in range(32):
            flop = bits[bit]
            patch.target = patch.locations[flop]
            old = db.instances[flop][1]["D"]
            if bit == 0:
                term = patch.add("AO22x1_ASAP7_75t_R", {"A1": old, "A2": keep, "B1": clear, "B2": enable}, unit, "Y")
                patch.rewired.append((flop, "D", old, term))
                continue
            if clear_early_inputs(patch, old, keep, clear, unit):
                continue
            term = patch.add("AND2x2_ASAP7_75t_R", {"A": old, "B": keep}, unit, "Y")
            patch.rewired.append((flop, "D", old, term))


def logic_depth(patch, net):
    """Gates between net and the nearest register, macro or port."""
    db = patch.db
    depth = patch.__dict__.setdefault("depth", {})
    stack = [net]
    while stack:
        current = stack[-1]
        if current in depth:
            stack.pop()
            continue
        driver = db.driver.get(current)
        inputs = []
        if driver is not None and driver[0] != "=":
            master, pins = db.instances[driver[0]]
            info = patch.cells.get(master)
            if info is not None and not info["sequential"] and info["outputs"].get(driver[1]) is not None:
                inputs = [pins[item] for item in info["inputs"] if item in pins]
        elif driver is not None:
            inputs = [driver[1]]
        missing = [item for item in inputs if item not in depth]
        if missing:
            stack.extend(missing)
            continue
        depth[current] = 1 + max(depth[item] for item in inputs) if inputs else 0
        stack.pop()
    return depth[net]


def clear_early_inputs(patch, d_net, keep, clear, unit, level=0):
    """Clear of a counter bit at the early inputs of the gates in front of D.

    The next count arrives late on one input of the gate in front of D (the
    carry). Where holding some of the other inputs at 0 or 1 sets the gate's
    output to 0 whatever the rest do, those inputs take the clear instead (an
    AND with the inverted clear, or an OR with the clear), so the carry path
    keeps its gates and no gate is added behind it. Where the late input must
    be held at 0 too, the same is done one gate further back, if that gate
    drives nothing else. Counter outputs never take a clear gate, since each
    starts carry paths. Returns False where no such inputs exist."""
    db = patch.db
    driver = db.driver.get(d_net)
    if level > 2 or driver is None or driver[0] == "=" or len(db.loads.get(d_net, [])) != 1:
        return False
    name, output = driver
    master, pins = db.instances[name]
    info = patch.cells[master]
    if info["sequential"] or info["outputs"].get(output) is None:
        return False
    inputs = [item for item in info["inputs"] if item in pins]
    if len(inputs) < 2:
        return False
    depths = {item: logic_depth(patch, pins[item]) for item in inputs}
    late = max(inputs, key=lambda item: depths[item])

    def counter_output(net):
        source = db.driver.get(net)
        return source is not None and source[0] != "=" and COUNTER_FLOP.match(source[0]) is not None

    others = sorted((item for item in inputs if item != late and not counter_output(pins[item])),
                    key=lambda item: (depths[item], item))
    function = compile_function(info["outputs"][output], info["inputs"])

    def forces_zero(forced):
        free = [item for item in inputs if item not in forced]
        for combination in range(1 << len(free)):
            words = [0] * len(info["inputs"])
            for position, item in enumerate(free):
                words[info["inputs"].index(item)] = combination >> position & 1
            for item, value in forced.items():
                words[info["inputs"].index(item)] = value
            if function(words, 1):
                return False
        return True

    def apply(forced):
        for item, value in forced.items():
            if value == 0:
                term = patch.add("AND2x2_ASAP7_75t_R", {"A": pins[item], "B": keep}, unit, "Y")
            else:
                term = patch.add("OR2x2_ASAP7_75t_R", {"A": pins[item], "B": clear}, unit, "Y")
            patch.rewired.append((name, item, pins[item], term))

    for with_late in (False, True):
        for size in (0, 1, 2, 3):
            for chosen in itertools.combinations(others, size):
                for values in itertools.product((0, 1), repeat=size):
                    forced = dict(zip(chosen, values))
                    if with_late:
                        forced[late] = 0
                    elif not forced:
                        continue
                    if not forces_zero(forced):
                        continue
                    if with_late:
                        if not clear_early_inputs(patch, pins[late], keep, clear, unit, level + 1):
                            return False
                        del forced[late]
                    apply(forced)
                    return True
    return False


def header_byte_words(patch, values, byte):
    """Words of the bits of byte `byte` of the unpacker's rotated window:
    the queue bytes from slot slot_head, byte offset on (rotated = {buffer,
    buffer} >> {slot_head, offset, 3'b000}), from the simulated registers.
    Flop outputs are QN, the inverse of the stored bit."""
    db = patch.db
    total = WORD * PASSES

    def stored(register):
        return values[flop_output(db, register)] ^ patch.mask

    head = [stored("u_unpacker/slot_head[%d]" % bit) for bit in range(2)]
    offset = [stored("u_unpacker/offset[%d]" % bit) for bit in range(4)]
    queue = {}
    for name in db.instances:
        match = QUEUE_BIT.match(name)
        if match and int(match.group(2)) >= 7:
            queue[(int(match.group(1)), int(match.group(2)) - 7)] = stored(name.split("$")[0])
    if len(queue) != 4 * 128:
        raise RuntimeError("the layout has %d of the 512 queue data registers" % len(queue))
    words = [0] * 8
    for position in range(total):
        start = sum((head[bit] >> position & 1) << bit for bit in range(2)) * 16 + \
            sum((offset[bit] >> position & 1) << bit for bit in range(4))
        entry, within = divmod((start + byte) % 64, 16)
        for bit in range(8):
            words[bit] |= (queue[(entry, 8 * within + bit)] >> position & 1) << position
    return words


def only_net(patch, values, word, what):
    """The one net, or the one root of a buffered net, that carries word."""
    nets = [net for net in patch.nets_of_value.get(word, []) if patch.db.driver.get(net)]
    roots = []
    for net in nets:
        name, pin = patch.db.driver[net]
        if name != "=":
            master, pins = patch.db.instances[name]
            inputs = [pins[item] for item in patch.cells[master]["inputs"] if item in pins]
            if len(inputs) == 1 and values.get(inputs[0]) == word:
                continue
        roots.append(net)
    if len(roots) != 1:
        raise RuntimeError("%s: %d nets of the layout carry it (%s)" % (what, len(roots), " ".join(sorted(roots)[:8])))
    return roots[0]


def opcode_decode_term(patch, values):
    """Read-and-clear (opcode 4 on table 4) decoded as a counter read in the
    unpacker: read_like = opcode == 2 | opcode == 4 & table == 4, where the
    frozen RTL has opcode == 2 in read_ok, command_allowed and read_sent.

    Every use of the opcode in the unpacker is a comparison with 1 or 2, so
    the change equals taking opcode 2 for the header byte 0x44 (bits 23:16 of
    the rotated window: opcode 4, table 4) in the decode alone, while the
    command word itself travels on unchanged. The layout's nets of bits 23:16
    of the window and the one net that decodes opcode 2 from them are found by
    their simulated values; each load of that net then takes
    (opcode == 2) | (byte == 0x44) from one new gate. The equivalence check of the patched netlist against the
    resynthesized one is what proves these nets right.
    Returns the simulated values of the layout with the term in."""
    db = patch.db
    if "u_unpacker/eco1_decode" in patch.resolved:
        return values
    bits = header_byte_words(patch, values, 2)
    window = [only_net(patch, values, word, "window bit %d" % (16 + index)) for index, word in enumerate(bits)]
    ones = patch.mask
    opcode_two = ~bits[7] & ~bits[6] & bits[5] & ~bits[4] & ones
    read_clear = ones
    for index in range(8):
        read_clear &= bits[index] if 0x44 >> index & 1 else ~bits[index]
    decode = only_net(patch, values, opcode_two, "opcode 2 decode")
    loads = list(db.loads.get(decode, []))
    unit = "u_unpacker"
    name, pin = db.driver[decode]
    patch.target = patch.locations[name]
    # The decode gate's own product term and 0x44 (zeros: bits 23, 21, 19
    # and 20, 17, 16; ones: bits 22 and 18) in one AO33 where the decode is
    # an AND3, so that opcode 2 passes no more gates than before; else an
    # AO21 behind it
    high_zeros = patch.add("NOR3x1_ASAP7_75t_R", {"A": window[7], "B": window[5], "C": window[3]}, unit, "Y")
    low_zeros = patch.add("NOR3x1_ASAP7_75t_R", {"A": window[4], "B": window[1], "C": window[0]}, unit, "Y")
    ones_net = patch.add("AND2x2_ASAP7_75t_R", {"A": window[6], "B": window[2]}, unit, "Y")
    master, pins = db.instances[name]
    if re.match(r"^AND3x", master) and pin == "Y":
        term = patch.add("AO33x2_ASAP7_75t_R", {"A1": pins["A"], "A2": pins["B"], "A3": pins["C"],
                                               "B1": high_zeros, "B2": low_zeros, "B3": ones_net}, unit, "Y")
    else:
        read_clear_net = patch.add("AND3x1_ASAP7_75t_R", {"A": high_zeros, "B": low_zeros, "C": ones_net}, unit, "Y")
        term = patch.add("OR2x2_ASAP7_75t_R", {"A": decode, "B": read_clear_net}, unit, "Y")
    for load, pin in loads:
        patch.rewired.append((load, pin, decode, term))
    patch.resolved["u_unpacker/eco1_decode"] = term
    simulator = Simulator(db, patch.cells, WORD * PASSES)
    return simulator.update(values, {decode: values[decode] | read_clear}, ones)


def flop_output(db, register):
    if not hasattr(db, "register_names"):
        db.register_names = {}
        for name in db.instances:
            db.register_names.setdefault(name.split("$")[0], name)
    name = db.register_names.get(register)
    if name is None:
        raise RuntimeError("register %s is not in the layout" % register)
    return db.instances[name][1]["QN"]


def inverse(patch, net, unit):
    found = patch.layout_net(patch.db_keys.invert(patch.db_keys.key(net)), unit)
    return found if found is not None else patch.add("INVx1_ASAP7_75t_R", {"A": net}, unit, "Y")


def sweep(patch):
    """Gates of the layout whose outputs lose every load, repeatedly."""
    db = patch.db
    loads = {net: list(items) for net, items in db.loads.items()}
    for name, pin, old_net, new_net in patch.rewired:
        if old_net in loads:
            loads[old_net] = [item for item in loads[old_net] if item != (name, pin)]
    for name, master, pins, unit, place in patch.added:
        for pin, net in pins.items():
            if pin not in patch.cells[master]["outputs"]:
                loads.setdefault(net, []).append((name, pin))
    swept = []
    candidates = [old_net for name, pin, old_net, new_net in patch.rewired]
    outputs = db.outputs
    while candidates:
        net = candidates.pop()
        if net is None or loads.get(net) or net in outputs:
            continue
        driver = db.driver.get(net)
        if driver is None or driver[0] == "=":
            continue
        name = driver[0]
        master, pins = db.instances[name]
        info = patch.cells.get(master)
        if info is None or info["sequential"] or name in swept:
            continue
        if any(loads.get(pins[pin]) for pin in info["outputs"] if pin in pins):
            continue
        swept.append(name)
        for pin, input_net in pins.items():
            if pin in info["outputs"]:
                continue
            loads[input_net] = [item for item in loads.get(input_net, []) if item != (name, pin)]
            candidates.append(input_net)
    return swept


def spread(patch, rounds=4):
    """Each new cell goes to the middle of what it connects to: the layout
    cells that drive its inputs or take its output, and the new cells beside
    it, so that a copied cone spreads along its paths instead of piling up
    at its register."""
    db = patch.db
    new_loads = {}
    for inst, pin, old_net, new_net in patch.rewired:
        new_loads.setdefault(new_net, []).append(inst)
    drivers = {}
    readers = {}
    for index, (name, master, pins, unit, place) in enumerate(patch.added):
        for pin, net in pins.items():
            if pin in patch.cells[master]["outputs"]:
                drivers[net] = index
            else:
                readers.setdefault(net, []).append(index)
    places = [entry[4] for entry in patch.added]
    fixed = set(index for index, entry in enumerate(patch.added) if entry[0] in patch.registers)
    for round_number in range(rounds):
        moved = list(places)
        for index, (name, master, pins, unit, place) in enumerate(patch.added):
            if index in fixed:
                continue
            points = []
            for pin, net in pins.items():
                driver = db.driver.get(net)
                if driver and driver[0] != "=" and driver[0] in patch.locations:
                    points.append(patch.locations[driver[0]])
                if net in drivers and drivers[net] != index:
                    points.append(places[drivers[net]])
                for reader in readers.get(net, []):
                    if reader != index:
                        points.append(places[reader])
                for inst in new_loads.get(net, []):
                    if inst in patch.locations:
                        points.append(patch.locations[inst])
            if points:
                moved[index] = (sum(point[0] for point in points) / len(points),
                                sum(point[1] for point in points) / len(points))
        places = moved
    for index, entry in enumerate(patch.added):
        patch.added[index] = entry[:4] + (places[index],)


def write_netlist(patch, swept, added_registers, source, path):
    """The layout's netlist with the patch applied, for the equivalence
    check ahead of the layout stage."""
    db = patch.db
    instances = {name: (master, dict(pins)) for name, (master, pins) in db.instances.items()}
    for name, master, pins, unit, place in patch.added:
        instances[name] = (master, dict(pins))
    for name, pin, old_net, new_net in patch.rewired:
        instances[name][1][pin] = new_net
    for name in added_registers:
        instances[name][1]["CLK"] = db.instances[clock_neighbour(patch, name)][1]["CLK"]
    for name in swept:
        del instances[name]
    ports = db.inputs | db.outputs
    buses = set(re.match(r"^(.*)\[\d+\]$", port).group(1) for port in ports if re.match(r"^(.*)\[\d+\]$", port))

    def word(name):
        return name if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name) else "\\" + name + " "

    def net_word(name):
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        if match and match.group(1) in buses:
            return word(match.group(1)) + "[" + match.group(2) + "]"
        return word(name)

    with open(source) as handle:
        text = handle.read()
    module = text[text.index("module"):]
    declarations = re.findall(r"^\s*(?:input|output)\b[^;]*;", module, re.M)
    nets = set()
    for master, pins in instances.values():
        nets.update(pins.values())
    with open(path, "w") as handle:
        handle.write(module[:module.index(";") + 1] + "\n")
        for line in declarations:
            handle.write(line.strip() + "\n")
        for net in sorted(nets - ports):
            handle.write(" wire %s;\n" % word(net))
        for left, right in db.assigns:
            handle.write(" assign %s = %s;\n" % (net_word(left), net_word(right)))
        for name, (master, pins) in instances.items():
            connections = []
            bus_pins = {}
            for pin, net in pins.items():
                match = re.match(r"^(\w+)\[(\d+)\]$", pin)
                if match:
                    bus_pins.setdefault(match.group(1), {})[int(match.group(2))] = net
                else:
                    connections.append(".%s(%s)" % (pin, net_word(net)))
            for bus, bits in bus_pins.items():
                connections.append(".%s({%s})" % (bus, ", ".join(net_word(bits[bit]) for bit in sorted(bits, reverse=True))))
            handle.write(" %s %s (%s);\n" % (master, word(name), ", ".join(connections)))
        handle.write("endmodule\n")


def tcl_word(text):
    return "{" + text + "}"


def touched_nets(patch, swept):
    """Nets that the patch creates or whose pins it changes: every net on a
    new cell, the clock net that an added register joins, both nets of a
    rewired pin, and the inputs of a swept gate."""
    nets = set()
    for name, master, pins, unit, place in patch.added:
        nets.update(pins.values())
        if name in patch.registers:
            nets.add(patch.db.instances[clock_neighbour(patch, name)][1]["CLK"])
    for name, pin, old_net, new_net in patch.rewired:
        nets.update((old_net, new_net))
    for name in swept:
        master, pins = patch.db.instances[name]
        nets.update(net for pin, net in pins.items() if pin not in patch.cells[master]["outputs"])
    return nets


def write_tcl(patch, swept, added_registers, path):
    with open(path, "w") as handle:
        handle.write("# Generated by flow/eco_patch.py from the layout and the resynthesized netlist\n")
        for net in patch.new_nets:
            handle.write("eco_net %s\n" % tcl_word(net))
        for name, master, pins, unit, place in patch.added:
            pin_list = " ".join("%s %s" % (pin, tcl_word(net)) for pin, net in sorted(pins.items()))
            handle.write("eco_cell %s %s %.3f %.3f {%s}\n" % (tcl_word(name), master, place[0], place[1], pin_list))
        for name, pin, old_net, new_net in patch.rewired:
            handle.write("eco_connect %s %s %s\n" % (tcl_word(name), pin, tcl_word(new_net)))
        for name in added_registers:
            handle.write("eco_clock_like %s %s\n" % (tcl_word(name), tcl_word(clock_neighbour(patch, name))))
        for name in swept:
            handle.write("eco_sweep %s\n" % tcl_word(name))


def clock_neighbour(patch, name):
    """The register of the same bus with the nearest index, whose clock net
    and scan chain the added register joins."""
    base = name.split("[")[0]
    index = int(re.search(r"\[(\d+)\]", name).group(1))
    best = None
    for other in sorted(patch.db.instances):
        match = re.match(re.escape(base) + r"\[(\d+)\]", other)
        if match and patch.cells.get(patch.db.instances[other][0], {}).get("sequential"):
            distance = abs(int(match.group(1)) - index)
            if best is None or distance < best[0]:
                best = (distance, other)
    if best is None:
        raise RuntimeError("no register beside %s to take its clock from" % name)
    return best[1]


def stitch(patch, added_registers, chains_in, chains_out):
    """Each added register becomes a scan cell right behind its neighbour on
    the neighbour's chain. The cells behind it on that chain then hold the
    other polarity, since every SDFH passes on its QN."""
    db = patch.db
    rows = []
    preamble = []
    chain_lines = {}
    chain_order = []
    with open(chains_in) as handle:
        for line in handle:
            match = re.match(r"# chain (\d+) ", line)
            if match:
                chain_lines[int(match.group(1))] = line
                chain_order.append(int(match.group(1)))
            elif line.startswith("#"):
                preamble.append(line)
            else:
                chain, order, cell, inversion = line.split()
                rows.append([int(chain), int(order), cell, int(inversion)])
    edits = []
    for name in added_registers:
        neighbour = clock_neighbour(patch, name)
        here = [row for row in rows if row[2] == neighbour]
        if len(here) != 1:
            raise RuntimeError("%s is not on one chain" % neighbour)
        chain, order, cell, inversion = here[0]
        behind = [row for row in rows if row[0] == chain and row[1] == order + 1]
        entry = [item for item in patch.added if item[0] == name][0]
        entry[2]["SE"] = db.instances[neighbour][1]["SE"]
        if behind:
            follower = behind[0][2]
            entry[2]["SI"] = db.instances[follower][1]["SI"]
            patch.rewired.append((follower, "SI", db.instances[follower][1]["SI"], entry[2]["QN"]))
        else:
            raise RuntimeError("%s ends its chain; an added register there is not handled" % neighbour)
        for row in rows:
            if row[0] == chain and row[1] > order:
                row[1] += 1
                row[3] ^= 1
        rows.append([chain, order + 1, name, inversion ^ 1])
        edits.append((name, chain))
    rows.sort(key=lambda row: (row[0], row[1]))
    with open(chains_out, "w") as handle:
        handle.writelines(preamble)
        for chain in chain_order:
            line = chain_lines[chain]
            added = sum(1 for name, other in edits if other == chain)
            if added:
                match = re.match(r"# chain (\d+) (\S+) cells (\d+) scan_out_inversion (\d)", line)
                line = "# chain %d %s cells %d scan_out_inversion %d\n" % (
                    chain, match.group(2), int(match.group(3)) + added, (int(match.group(4)) + added) % 2)
            handle.write(line)
            for row in rows:
                if row[0] == chain:
                    handle.write("%d %d %s %d\n" % tuple(row))


if __name__ == "__main__":
    main()
