#!/usr/bin/env python3
"""Spare-cell grid written from a placed DEF: release 2.1's from release 2.0's placement, release 2.2's
with the registers of a further placement."""
import argparse
import re
import sys
import textwrap
from collections import defaultdict

MACRO_SIZES = {"fakeram_256x64": (16.720, 42.000), "fakeram_256x128": (16.720, 84.000),
               "fakeregfile_64x64": (8.360, 28.000)}
REGISTER_MASTERS = ("SDFH", "DFFHQN")
CONTROLLERS = {"u_occ_core/": "clk_core", "u_occ_sw/": "clk_sw"}


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set (\w+) (\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    components = text.split("\nCOMPONENTS ", 1)[1].split("\nEND COMPONENTS", 1)[0]
    places = {}
    masters = {}
    for match in re.finditer(r"- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components):
        name = match.group(1).replace("\\", "")
        masters[name] = match.group(2)
        places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    nets = text.split("\nNETS ", 1)[1].split("\nEND NETS", 1)[0]
    driver = {}
    net_of_pin = {}
    for entry in nets.split(";\n"):
        head = entry.split(" + ", 1)[0]
        name = re.match(r"\s*- (\S+)", head)
        if not name:
            continue
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head):
            inst = inst.replace("\\", "")
            net_of_pin[(inst, pin)] = name.group(1)
            if pin in ("Y", "GCLK", "QN", "Q"):
                driver[name.group(1)] = inst
    if not places or not driver:
        raise ValueError(f"{path}: no placed components or no nets")
    return die, places, masters, driver, net_of_pin


def domain_of(register, driver, net_of_pin):
    net = net_of_pin.get((register, "CLK"))
    for _ in range(64):
        inst = driver.get(net)
        if inst is None:
            return None
        for prefix, domain in CONTROLLERS.items():
            if inst.startswith(prefix):
                return domain
        net = net_of_pin.get((inst, "CLK"), net_of_pin.get((inst, "A")))
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--registers-def", action="append", default=[],
                        help="a further placement whose registers also give the sites their flop domains")
    parser.add_argument("--header", help="the file's opening comment, in place of release 2.1's")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        settings = read_settings(args.settings)
        die, places, masters, driver, net_of_pin = read_def(args.def_file)
        placements = [(places, masters, driver, net_of_pin)]
        for path in args.registers_def:
            placements.append(read_def(path)[1:])
    except (OSError, ValueError, AttributeError, IndexError) as error:
        print(f"FAIL spare_grid run: {error}")
        return 1

    margin = float(settings["core_margin"])
    halo = float(settings["macro_halo"])
    row = float(settings["row_height"])
    pitch = float(settings["spare_pitch"])
    config_pitch = float(settings["spare_config_pitch"])
    band_pitch = float(settings["spare_band_pitch"])
    reach = float(settings["spare_reach"])
    target = float(settings["spare_grid_reach"])
    left, bottom, right, top = die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin
    band_top = bottom + -(-float(settings["link_band_height"]) // row) * row

    # Macros with their halos
    blocks = []
    for name, master in masters.items():
        if master in MACRO_SIZES:
            x, y = places[name]
            width, height = MACRO_SIZES[master]
            blocks.append((x - halo, y - halo, x + width + halo, y + height + halo))

    def blocked(x, y):
        return any(x1 < x < x2 and y1 < y < y2 for x1, y1, x2, y2 in blocks)

    # A group takes about 3.8 um of two rows from its point, so a site keeps that clear of
    # the halos and the core edge
    reach_x, reach_y = 2.2, 0.8
    cleared = [(x1 - reach_x, y1 - reach_y, x2 + reach_x, y2 + reach_y) for x1, y1, x2, y2 in blocks]

    def inside_core(x, y):
        return left + reach_x <= x <= right - reach_x and band_top <= y <= top - reach_y

    def crowded(x, y):
        return any(x1 < x < x2 and y1 < y < y2 for x1, y1, x2, y2 in cleared)

    # Sites in a halo or macro move to the nearest edge outside it
    def clear_site(x, y):
        x = min(max(x, left + reach_x), right - reach_x)
        y = min(max(y, band_top), top - reach_y)
        for x1, y1, x2, y2 in cleared:
            if x1 < x < x2 and y1 < y < y2:
                moves = [(x - x1, x1, y), (x2 - x, x2, y), (y - y1, x, y1), (y2 - y, x, y2)]
                for _, new_x, new_y in sorted(moves):
                    if inside_core(new_x, new_y) and not crowded(new_x, new_y):
                        return new_x, new_y
                return None
        return x, y

    # The configuration unit lies beside the west bank, in the bank channel (release 2.0) or in
    # the egress channel west of it (most of it in release 2.1's first layouts), so both
    # channels get the finer pitch from the band to the bank's top.
    banks = sorted((places[name][0], name) for name, master in masters.items() if master == "fakeram_256x128")
    bank_width, bank_height = MACRO_SIZES["fakeram_256x128"]
    bank_west = places[banks[0][1]]
    bank_east = places[banks[1][1]]
    channel_top = bank_west[1] + bank_height + halo
    west_edges = [x2 for x1, y1, x2, y2 in blocks if x2 < bank_west[0] and y2 > band_top and y1 < channel_top]
    channels = [((max(west_edges) + bank_west[0] - halo) / 2, "egress channel"),
                ((bank_west[0] + bank_width + halo + bank_east[0] - halo) / 2, "bank channel")]
    # Each channel holds two columns 5.4 um apart, the second half a step higher, so that a
    # change there finds as many groups within reach as one in the open area
    sites = []
    count = int(-(-(channel_top - band_top) // config_pitch))
    step = (channel_top - band_top) / count
    for centre, _ in channels:
        for offset, shift in ((-2.7, 0.25), (2.7, 0.75)):
            for index in range(count):
                sites.append((centre + offset, band_top + (index + shift) * step, "config"))
    columns = int(-(-(right - left) // pitch))
    rows = int(-(-(top - band_top) // pitch))
    step_x = (right - left) / columns
    step_y = (top - band_top) / rows
    for column in range(columns):
        for row_index in range(rows):
            x = left + (column + 0.5) * step_x
            y = band_top + (row_index + 0.5) * step_y
            site = clear_site(x, y)
            if site and not any(abs(site[0] - column) < pitch / 2 and site[1] < channel_top for column, _ in channels):
                sites.append((*site, "core"))

    # Sites that ended closer than half a pitch to another are merged, the channels' kept
    merged = []
    for x, y, region in sites:
        if all(abs(x - other_x) + abs(y - other_y) >= pitch / 2 for other_x, other_y, _ in merged):
            merged.append((x, y, region))
    sites = merged

    # Every point of the standard-cell area outside the band within the grid's own reach
    points = []
    sample = 0.5
    y = band_top + sample / 2
    while y < top:
        x = left + sample / 2
        while x < right:
            if not blocked(x, y):
                points.append((x, y))
            x += sample
        y += sample

    def farthest():
        worst = (0.0, None)
        for x, y in points:
            distance = min(abs(x - site_x) + abs(y - site_y) for site_x, site_y, _ in sites)
            if distance > worst[0]:
                worst = (distance, (x, y))
        return worst

    while True:
        distance, point = farthest()
        if distance <= target:
            break
        site = clear_site(*point)
        if site is None or any(abs(site[0] - x) + abs(site[1] - y) < 1.0 for x, y, _ in sites):
            print(f"FAIL spare_grid run: no site serves the point {point}, {distance:.1f} um from the grid")
            return 1
        sites.append((*site, "fill"))

    # The link band at a wider pitch, one row at mid height
    band_columns = int(-(-(right - left) // band_pitch))
    band_step = (right - left) / band_columns
    for column in range(band_columns):
        sites.append((left + (column + 0.5) * band_step, (bottom + band_top) / 2, "band"))

    # Each site's flops take the domains of the registers in reach
    registers = defaultdict(list)
    for placed, placed_masters, placed_driver, placed_pins in placements:
        for name, master in placed_masters.items():
            if master.startswith(REGISTER_MASTERS) and not name.startswith("spare_"):
                domain = domain_of(name, placed_driver, placed_pins)
                if domain:
                    registers[domain].append(placed[name])
    if not registers:
        print("FAIL spare_grid run: no register traced to a clock controller")
        return 1
    lines = []
    for index, (x, y, region) in enumerate(sorted(sites, key=lambda site: (round(site[1], 3), site[0]))):
        domains = [domain for domain in ("clk_core", "clk_sw")
                   if any(abs(x - rx) + abs(y - ry) <= reach for rx, ry in registers[domain])]
        if not domains:
            nearest = min((abs(x - rx) + abs(y - ry), domain) for domain in registers for rx, ry in registers[domain])
            domains = [nearest[1]]
        lines.append(f"g{index:03d}\t{x:.3f}\t{y:.3f}\t{region}\t{','.join(domains)}")

    with open(args.out, "w") as handle:
        if args.header:
            handle.write("".join(f"# {line}\n" for line in textwrap.wrap(args.header, 92)))
            handle.write("# Columns: group, grid point x and y in um, region, domains of the group's spare flops.\n")
        else:
            handle.write("# Spare-cell groups of release 2.1, generated by scripts/spare_grid.py from release 2.0's\n")
            handle.write("# placement (make spare-grid); do not edit. Columns: group, grid point x and y in um,\n")
            handle.write("# region, domains of the group's spare flops.\n")
        handle.write("\n".join(lines) + "\n")
    regions = defaultdict(int)
    flops = defaultdict(int)
    for line in lines:
        fields = line.split("\t")
        regions[fields[3]] += 1
        for domain in fields[4].split(","):
            flops[domain] += 1
    print(f"groups {len(lines)}: " + ", ".join(f"{region} {count}" for region, count in sorted(regions.items())))
    print("spare flops: " + ", ".join(f"{domain} {count}" for domain, count in sorted(flops.items())))
    print(f"farthest point of the standard-cell area outside the band: {farthest()[0]:.1f} um (x plus y)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
