#!/usr/bin/env python3
"""Placement of the clock gates of synthesis among their registers, and the gates above
each macro clock pin, from a routed or placed DEF. A report: it judges nothing, and fails
only when the DEF cannot be read."""
import argparse
import math
import re
import sys

MACRO_CLOCK_PINS = {"clk", "wclk", "rclk"}
DRIVER_PINS = {"Y", "GCLK", "QN", "Q"}


def read_def(path):
    places = {}
    masters = {}
    nets = {}
    section = None
    entry = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if section is None:
                continue
            entry.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(entry)
            entry = []
            if section == "components":
                match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text)
                if match:
                    name = match.group(1).replace("\\", "")
                    masters[name] = match.group(2)
                    places[name] = (int(match.group(3)), int(match.group(4)))
            else:
                match = re.match(r"- (\S+)", text)
                if match:
                    connections = text.split(" + ", 1)[0]
                    pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", connections)]
                    nets[match.group(1)] = pins
    if not places or not nets:
        raise ValueError(f"{path}: no placed components or no nets")
    return places, masters, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--units", type=float, default=1000.0, help="DEF units per micron")
    args = parser.parse_args()
    try:
        places, masters, nets = read_def(args.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL report_gates run: {error}")
        return 1

    def is_gate(name):
        return masters.get(name, "").startswith("ICG") and not name.startswith("u_occ_")

    driver_of = {}
    net_of_pin = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            net_of_pin[(inst, pin)] = net
            if pin in DRIVER_PINS and inst != "PIN":
                driver_of[net] = (inst, pin)

    # Gates among their registers
    distances = []
    outside = 0
    for name in sorted(places):
        if not is_gate(name):
            continue
        net = net_of_pin.get((name, "GCLK"))
        if net is None:
            print(f"FAIL report_gates run: gate {name} has no GCLK net")
            return 1
        sinks = [places[inst] for inst, pin in nets[net] if pin == "CLK" and inst in places]
        if not sinks:
            print(f"FAIL report_gates run: gate {name} drives no clock pin")
            return 1
        centre_x = sum(x for x, _ in sinks) / len(sinks)
        centre_y = sum(y for _, y in sinks) / len(sinks)
        gate_x, gate_y = places[name]
        distances.append((math.hypot(gate_x - centre_x, gate_y - centre_y) / args.units, name, len(sinks)))
        spread = max(math.hypot(x - centre_x, y - centre_y) for x, y in sinks)
        if math.hypot(gate_x - centre_x, gate_y - centre_y) > spread + 5.0 * args.units:
            outside += 1
    if not distances:
        print("note: no clock gate of synthesis in this layout")
    else:
        distances.sort()
        values = [value for value, _, _ in distances]
        median = values[len(values) // 2]
        worst = distances[-1]
        print(f"gates {len(values)}: distance from each gate to the centre of its registers "
              f"median {median:.1f} um, mean {sum(values) / len(values):.1f} um, largest {worst[0]:.1f} um "
              f"({worst[1]}, {worst[2]} registers); {outside} more than 5 um farther from that centre than its farthest register")

    # Hold buffers by the pin that their chain ends at, and whether that register is gated
    gated_registers = set()
    for name in places:
        if is_gate(name):
            for inst, pin in nets.get(net_of_pin.get((name, "GCLK")), []):
                if pin == "CLK":
                    gated_registers.add(inst)
    loads = {}
    for net, pins in nets.items():
        loads[net] = [(inst, pin) for inst, pin in pins if (inst, pin) != driver_of.get(net)]
    ends = {}
    for name in places:
        if not name.startswith("hold"):
            continue
        kinds = set()
        pending = list(loads.get(net_of_pin.get((name, "Y")), []))
        seen = 0
        while pending and seen < 10000:
            inst, pin = pending.pop()
            seen += 1
            if inst.startswith("hold") and pin == "A":
                pending.extend(loads.get(net_of_pin.get((inst, "Y")), []))
            elif masters.get(inst, "").startswith(("fakeram", "fakeregfile")):
                kinds.add("macro pins")
            elif pin in ("SI", "D"):
                kinds.add(f"{pin} of {'gated' if inst in gated_registers else 'ungated'} registers")
            else:
                kinds.add("logic")
        for kind in kinds:
            ends[kind] = ends.get(kind, 0) + 1
    hold_count = sum(1 for name in places if name.startswith("hold"))
    print(f"hold buffers {hold_count}; of them, driving (through other hold buffers) " + ", ".join(
        f"{kind} {count}" for kind, count in sorted(ends.items())))

    # Gates above the macro clock pins
    for name in sorted(places):
        if not masters[name].startswith(("fakeram", "fakeregfile")):
            continue
        for pin in sorted(MACRO_CLOCK_PINS):
            net = net_of_pin.get((name, pin))
            if net is None:
                continue
            chain = []
            for _ in range(64):
                driver = driver_of.get(net)
                if driver is None:
                    break
                inst, _ = driver
                chain.append(inst)
                if inst.startswith("u_occ_"):
                    break
                input_pin = "CLK" if (inst, "CLK") in net_of_pin else "A"
                net = net_of_pin.get((inst, input_pin))
                if net is None:
                    break
            if not chain or not chain[-1].startswith("u_occ_"):
                print(f"FAIL report_gates run: {name}/{pin} does not trace back to a controller")
                return 1
            gates = [inst for inst in chain if is_gate(inst)]
            print(f"{name}/{pin}: {len(chain) - 1} cells to {chain[-1]}, "
                  f"{'gates ' + ' '.join(gates) if gates else 'no gate above it'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
