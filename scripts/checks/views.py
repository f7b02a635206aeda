#!/usr/bin/env python3
"""Hand-off views against the routed layout: LEF, GDS, timing models, constraints and scan chains."""

import argparse
import concurrent.futures
import filecmp
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import checklib  # noqa: E402
import clock_report  # noqa: E402
from checklib import CheckError  # noqa: E402

DESIGN = "mirandela_pre"
CORNER_TAGS = {"slow": "SS", "typical": "TT", "fast": "FF"}
PLACE_TOLERANCE = 0.005
COVER_LIMIT = 0.99
OBSTRUCTED_LAYERS = [f"M{number}" for number in range(1, 9)]
SUPPLY_LAYER = "M9"
# M9 spacing next to a strap wider than 1.0 um over a run longer than 1.8 um (kit spacing table)
SUPPLY_CLEARANCE = 1.0
SUPPLIES = ("VDD", "VSS")
SLACK_SHARE = 0.02
SLACK_FLOOR = 5.0
EMPTY_QUERY = re.compile(r"^\[WARNING STA-[0-9]+\].*(not found|does nothing)", re.M)
HERE = os.path.dirname(os.path.abspath(__file__))
TCL = os.path.join(HERE, "views.tcl")


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", default=os.path.join(checklib.ROOT, "build/views"))
    parser.add_argument("--flow", default=os.path.join(checklib.ROOT, "build/flow"),
                        help="routed layout: final.def, final.v, final.spef and the originals of the copied views")
    parser.add_argument("--modes", nargs="*", default=["func", "shift", "capture"])
    parser.add_argument("--corners", nargs="*", default=list(CORNER_TAGS), choices=list(CORNER_TAGS))
    parser.add_argument("--work", default=os.path.join(checklib.ROOT, "build/checks/views"))
    parser.add_argument("--timer", default="openroad")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600)
    return parser.parse_args()


# Geometry, in microns
def side_of(box, die):
    sides = [side for side, edge, value in (("west", 0, box[0]), ("south", 1, box[1]), ("east", 2, box[2]),
                                            ("north", 3, box[3])) if abs(value - die[edge]) <= PLACE_TOLERANCE]
    return "+".join(sides) or "inside"


def same_shapes(first, second):
    return len(first) == len(second) and all(
        layer_one == layer_two and all(abs(a - b) <= PLACE_TOLERANCE for a, b in zip(box_one, box_two))
        for (layer_one, box_one), (layer_two, box_two) in zip(sorted(first), sorted(second)))


def box_text(layer, box):
    return f"{layer} ({box[0]:g}, {box[1]:g}) to ({box[2]:g}, {box[3]:g})"


def region_of(boxes):
    import klayout.db as db
    region = db.Region()
    for box in boxes:
        region.insert(db.Box(*(round(value * 1000) for value in box)))
    return region.merged()


ORIENTATIONS = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def_pins(path):
    """Die, rows and pin shapes of the routed DEF. Reading stops after the pins."""
    checklib.need_file(path, "routed DEF")
    units = die = name = None
    rows = []
    pins = {}
    shapes = []
    inside = False
    with open(path, errors="replace") as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                units = float(words[3])
            elif words[0] == "DIEAREA" and units:
                die = tuple(float(value) / units for value in re.findall(r"-?\d+", line)[:4])
            elif words[0] == "ROW" and len(words) >= 13 and units:
                # ROW name site x y orient DO nx BY ny STEP sx sy
                rows.append((words[2], float(words[3]) / units, float(words[4]) / units, int(words[7]),
                             float(words[11]) / units))
            elif words[0] == "PINS":
                inside = True
            elif inside and words[:2] == ["END", "PINS"]:
                break
            elif inside and words[0] == "-":
                name = checklib.plain(words[1])
                pins.setdefault(name, {"direction": None, "shapes": []})
                shapes = []
            if not inside or name is None:
                continue
            if "DIRECTION" in words:
                pins[name]["direction"] = words[words.index("DIRECTION") + 1]
            layer = re.search(r"\+ LAYER (\S+)(?: MASK \d+| SPACING \d+| DESIGNRULEWIDTH \d+)* "
                              r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if layer:
                shapes.append((layer.group(1), [float(layer.group(index)) / units for index in range(2, 6)]))
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if place:
                x, y = float(place.group(2)) / units, float(place.group(3)) / units
                turn = ORIENTATIONS.get(place.group(4))
                if turn is None:
                    raise CheckError(f"{path}: pin {name} has an unknown orientation {place.group(4)}")
                for layer_name, (x1, y1, x2, y2) in shapes:
                    (ax, ay), (bx, by) = turn(x1, y1), turn(x2, y2)
                    pins[name]["shapes"].append((layer_name, (x + min(ax, bx), y + min(ay, by), x + max(ax, bx),
                                                              y + max(ay, by))))
                shapes = []
    if units is None or die is None or not rows or not pins:
        raise CheckError(f"{path} has no UNITS, DIEAREA, ROW or PINS")
    unplaced = [name for name, pin in pins.items() if not pin["shapes"]]
    if unplaced:
        raise CheckError(f"{path}: {len(unplaced)} pins without a placed shape, first {unplaced[0]}")
    return {"die": die, "rows": rows, "pins": pins}


def read_abstract(path):
    """Size, pins and obstructions of the block in its LEF."""
    checklib.need_file(path, "LEF")
    block = {"size": None, "pins": {}, "obstructions": {}}
    inside = obstruction = False
    pin = layer = None
    for number, line in enumerate(open(path, errors="replace"), 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == DESIGN
        elif not inside:
            continue
        elif words[0] == "SIZE":
            block["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = block["pins"].setdefault(words[1], {"direction": None, "shapes": []})
            obstruction, layer = False, None
        elif words[0] == "OBS":
            obstruction, pin, layer = True, None, None
        elif words[:2] == ["END", DESIGN]:
            break
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            try:
                box = tuple(float(value) for value in words[1:] if value not in (";", "MASK"))
            except ValueError:
                raise CheckError(f"{path}:{number}: unreadable rectangle: {line.strip()}")
            if layer is None or len(box) != 4:
                raise CheckError(f"{path}:{number}: unreadable rectangle: {line.strip()}")
            if obstruction:
                block["obstructions"].setdefault(layer, []).append(box)
            elif pin is not None:
                pin["shapes"].append((layer, box))
        elif words[0] in ("POLYGON", "PATH", "VIA") and (obstruction or pin is not None):
            raise CheckError(f"{path}:{number}: {words[0]} shapes are not read here")
    if block["size"] is None or not block["pins"]:
        raise CheckError(f"{path} has no macro {DESIGN} with a size and pins")
    return block


def check_lef(verdict, path, layout):
    block = read_abstract(path)
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    size = block["size"]
    verdict.item(abs(size[0] - width) <= PLACE_TOLERANCE and abs(size[1] - height) <= PLACE_TOLERANCE, "lef size",
                 f"{size[0]:g} x {size[1]:g} um, routed die {width:g} x {height:g} um")

    # Signal pins
    ports = {name: pin for name, pin in layout["pins"].items() if name not in SUPPLIES}
    pins = {name: pin for name, pin in block["pins"].items() if name not in SUPPLIES}
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    common = sorted(set(ports) & set(pins))
    turned = [name for name in common if ports[name]["direction"] != pins[name]["direction"]]
    faults = [f"{name} missing" for name in missing[:2]] + [f"{name} is no port" for name in extra[:2]]
    faults += [f"{name} {pins[name]['direction']}, routed {ports[name]['direction']}" for name in turned[:2]]
    verdict.item(not faults, "lef pins",
                 f"{len(pins)} signal pins for {len(ports)} ports, {len(missing)} missing, {len(extra)} extra, "
                 f"{len(turned)} with another direction" + (": " + "; ".join(faults) if faults else ""))

    moved = []
    for name in common:
        lef_shapes, def_shapes = pins[name]["shapes"], ports[name]["shapes"]
        sides = ({side_of(box, die) for _, box in lef_shapes}, {side_of(box, die) for _, box in def_shapes})
        if not same_shapes(lef_shapes, def_shapes) or sides[0] != sides[1]:
            shown = lef_shapes[0] if lef_shapes else ("none", (0, 0, 0, 0))
            moved.append(f"{name} {box_text(*shown)} {side_of(shown[1], die)}, routed {box_text(*def_shapes[0])} "
                         f"{side_of(def_shapes[0][1], die)}")
    verdict.item(not moved, "lef pin places",
                 f"{len(common) - len(moved)} pins on the routed side, layer and place within "
                 f"{PLACE_TOLERANCE * 1000:g} nm, {len(moved)} not" + (": " + "; ".join(moved[:3]) if moved else ""))

    # Supply pins
    faults = []
    counts = []
    for name in SUPPLIES:
        shapes = block["pins"].get(name, {"shapes": []})["shapes"]
        layers = sorted({layer for layer, _ in shapes})
        counts.append(f"{name} {len(shapes)} shapes on {', '.join(layers) or 'nothing'}")
        if layers != [SUPPLY_LAYER]:
            faults.append(f"{name} not on {SUPPLY_LAYER} alone")
        if not same_shapes(shapes, layout["pins"].get(name, {"shapes": []})["shapes"]):
            faults.append(f"{name} shapes differ from the routed DEF")
    verdict.item(not faults, "lef supply pins",
                 "; ".join(counts) + (f": {'; '.join(faults)}" if faults else ", as in the routed DEF"))

    # Obstructions over the core, the block's own pins counted as covered
    heights = site_heights()
    if any(row[0] not in heights for row in layout["rows"]):
        raise CheckError("a row of the routed DEF has a site that the kit's LEF does not define")
    core = region_of([(min(row[1] for row in layout["rows"]), min(row[2] for row in layout["rows"]),
                       max(row[1] + row[3] * row[4] for row in layout["rows"]),
                       max(row[2] + heights[row[0]] for row in layout["rows"]))])
    for layer in OBSTRUCTED_LAYERS:
        boxes = block["obstructions"].get(layer, [])
        boxes += [box for pin in block["pins"].values() for pin_layer, box in pin["shapes"] if pin_layer == layer]
        opening = core - region_of(boxes)
        share = 1 - opening.area() / core.area()
        figure = f"{100 * share:.1f}% of the core covered (limit {100 * COVER_LIMIT:g}%)"
        if not opening.is_empty():
            largest = max(opening.each(), key=lambda polygon: polygon.area()).bbox()
            figure += (f", {opening.area() * 1e-6:.0f} um2 open, the largest opening spans "
                       f"({largest.left / 1000:g}, {largest.bottom / 1000:g}) to "
                       f"({largest.right / 1000:g}, {largest.top / 1000:g})")
        verdict.item(share >= COVER_LIMIT, f"lef obstruction {layer}", figure)

    # M9 over the supply pins: open within the clearance of each strap, obstructed elsewhere,
    # so that a top strap can land on a pin and no top wire finds a track beside it
    supply_boxes = [box for name in SUPPLIES for layer, box in block["pins"].get(name, {"shapes": []})["shapes"]
                    if layer == SUPPLY_LAYER]
    supply_pins = region_of(supply_boxes)
    cleared = supply_pins.sized(round(SUPPLY_CLEARANCE * 1000) - 1)
    obstruction = region_of(block["obstructions"].get(SUPPLY_LAYER, []))
    crowding = obstruction & cleared
    verdict.item(not supply_pins.is_empty() and crowding.is_empty(), f"lef supply pin access {SUPPLY_LAYER}",
                 f"{SUPPLY_LAYER} obstructions {'keep' if crowding.is_empty() else 'do not keep'} "
                 f"{SUPPLY_CLEARANCE:g} um clear of every supply pin"
                 + ("" if crowding.is_empty() else f", {crowding.area() * 1e-6:.0f} um2 inside that clearance"))
    opening = core - obstruction - cleared
    share = 1 - opening.area() / core.area()
    verdict.item(share >= COVER_LIMIT, f"lef obstruction {SUPPLY_LAYER}",
                 f"{100 * share:.1f}% of the core covered by obstructions and the supply pins with their clearance "
                 f"(limit {100 * COVER_LIMIT:g}%)")
    others = sorted(set(block["obstructions"]) - set(OBSTRUCTED_LAYERS) - {SUPPLY_LAYER})
    if others:
        verdict.note(f"the LEF also has obstructions on {', '.join(others)}")
    return block


def site_heights():
    _, sites = checklib.read_lef_sizes(checklib.kit_lefs())
    return {name: size[1] for name, size in sites.items() if size}


# GDS
def kit_layer_map():
    """GDS layer and datatype of each LEF layer, pin and label, from the kit's KLayout technology."""
    if not os.environ.get("FLOW_HOME"):
        raise CheckError("FLOW_HOME is not set")
    path = checklib.need_file(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyt"),
                              "KLayout technology")
    section = re.search(r"<lefdef>.*?<layer-map>(.*?)</layer-map>", open(path, errors="replace").read(), re.S)
    entries = re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", section.group(1)) if section else []
    if not entries:
        raise CheckError(f"no LEF/DEF layer map in {path}")
    return {name: (int(layer), int(datatype)) for name, layer, datatype in entries}


def check_gds(verdict, path, block):
    try:
        import klayout.db as db
    except ImportError:
        raise CheckError("the klayout Python module is not installed")
    checklib.need_file(path, "GDS")
    layers = kit_layer_map()
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    verdict.item(tops == [DESIGN], "gds top cell", f"top cells {', '.join(tops) or 'none'}")
    top = layout.cell(DESIGN)
    if top is None:
        return

    used = sorted({layer for pin in block["pins"].values() for layer, _ in pin["shapes"]})
    for name in [f"{layer}.{kind}" for layer in used for kind in ("PIN", "LABEL")]:
        if name not in layers:
            raise CheckError(f"the kit's layer map has no {name}")
    verdict.note("pin and label layers from the kit's KLayout technology: " + ", ".join(
        f"{layer} {'/'.join(map(str, layers[layer + '.PIN']))} and {'/'.join(map(str, layers[layer + '.LABEL']))}"
        for layer in used))

    # Pin shapes by layer and by their lower left corner on a 0.1 um grid, labels by layer and text
    shapes = {}
    labels = {}
    for layer in used:
        for kind in ("PIN", "LABEL"):
            index = layout.find_layer(*layers[f"{layer}.{kind}"])
            for shape in ([] if index is None else top.shapes(index).each()):
                if kind == "LABEL" and shape.is_text():
                    labels.setdefault((layer, shape.text_string), []).append(
                        (shape.text_pos.x * layout.dbu, shape.text_pos.y * layout.dbu))
                elif kind == "PIN":
                    box = shape.bbox()
                    box = (box.left * layout.dbu, box.bottom * layout.dbu, box.right * layout.dbu,
                           box.top * layout.dbu)
                    shapes.setdefault((layer, round(box[0] * 10), round(box[1] * 10)), []).append(box)

    def has_shape(layer, box):
        return any(same_shapes([(layer, box)], [(layer, candidate)]) for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                   for candidate in shapes.get((layer, round(box[0] * 10) + dx, round(box[1] * 10) + dy), []))

    def on_pin(point, pin):
        return any(box[0] - PLACE_TOLERANCE <= point[0] <= box[2] + PLACE_TOLERANCE
                   and box[1] - PLACE_TOLERANCE <= point[1] <= box[3] + PLACE_TOLERANCE for _, box in pin["shapes"])

    faults = []
    for name, pin in sorted(block["pins"].items()):
        missing = [box_text(layer, box) for layer, box in pin["shapes"] if not has_shape(layer, box)]
        texts = [point for layer in {layer for layer, _ in pin["shapes"]} for point in labels.get((layer, name), [])]
        if missing:
            faults.append(f"{name} has no pin shape at {missing[0]}")
        if not any(on_pin(point, pin) for point in texts):
            faults.append(f"{name} has no label on its pin"
                          + (f", one at ({texts[0][0]:g}, {texts[0][1]:g})" if texts else ""))
    verdict.item(not faults, "gds pins",
                 f"{len(block['pins'])} LEF pins, {len(faults)} faults"
                 + (": " + "; ".join(faults[:3]) if faults else ", each with its pin shapes and a label in place"))


# Timing models
def read_model(path):
    """Pin directions, clock tree tables (rising edge) and the related pin and type of
    every other timing arc of a timing model."""
    checklib.need_file(path, "timing model")
    templates = {}
    directions = {}
    trees = {}
    groups = []
    template = pin = timing_type = table = index = None
    found = False
    for number, line in enumerate(open(path, errors="replace"), 1):
        text = line.strip()
        if match := re.match(r"lu_table_template\s*\(\s*(\w+)\s*\)", text):
            template = match.group(1)
        elif match := re.match(r"index_1\s*\(\s*\"([^\"]*)\"", text):
            values = [float(value) for value in match.group(1).split(",")]
            if table:
                index = values
            elif template and template not in templates:
                templates[template] = values
        elif match := re.match(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            found = found or match.group(1) == DESIGN
        elif match := re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", text):
            pin, timing_type, table = match.group(1), None, None
            directions.setdefault(pin, None)
        elif (match := re.match(r"direction\s*:\s*(\w+)", text)) and pin and directions[pin] is None:
            directions[pin] = match.group(1)
        elif re.match(r"timing\s*\(\s*\)", text):
            timing_type = table = None
            if pin is None:
                raise CheckError(f"{path}:{number}: a timing group outside a pin")
            groups.append({"pin": pin})
        elif match := re.match(r"timing_type\s*:\s*(\w+)", text):
            timing_type = match.group(1)
            if groups:
                groups[-1]["type"] = timing_type
        elif (match := re.match(r"related_pin\s*:\s*\"([^\"]*)\"", text)) and groups:
            groups[-1]["related"] = match.group(1)
        elif match := re.match(r"(cell_rise|cell_fall|\w+_transition|\w+_constraint)\s*\(\s*(\w+)\s*\)", text):
            table, index = match.groups(), None
        elif (match := re.match(r"values\s*\(\s*\"([^\"]*)\"", text)) and table:
            if table[0] == "cell_rise" and timing_type in ("min_clock_tree_path", "max_clock_tree_path"):
                values = [float(value) for value in match.group(1).split(",")]
                axis = index or templates.get(table[1])
                if axis is None or len(axis) != len(values):
                    raise CheckError(f"{path}:{number}: the clock tree table of {pin} does not fit its index")
                trees[(pin, timing_type[:3])] = (axis, values)
            table = None
    if not found:
        raise CheckError(f"{path} has no cell {DESIGN}")
    arcs = {}
    for group in groups:
        if group.get("type") in ("min_clock_tree_path", "max_clock_tree_path"):
            continue
        if "type" not in group or "related" not in group:
            raise CheckError(f"{path}: a timing group of {group['pin']} has no timing_type or related_pin")
        arcs.setdefault(group["pin"], set()).add((group["related"], group["type"]))
    return directions, trees, arcs


def lookup(table, slew):
    axis, values = table
    if len(axis) == 1:
        return values[0]
    position = next((step for step in range(len(axis) - 2) if slew <= axis[step + 1]), len(axis) - 2)
    low, high = axis[position], axis[position + 1]
    return values[position] + (values[position + 1] - values[position]) * (slew - low) / (high - low)


class Constraints:
    """Statements of a hand-off SDC, continuation lines joined."""

    def __init__(self, path):
        checklib.need_file(path, "hand-off SDC")
        self.path = path
        text = open(path, errors="replace").read().replace("\\\n", " ")
        self.statements = [line.strip() for line in text.splitlines() if line.strip() and line.strip()[0] != "#"]
        self.periods = {}
        self.sources = {}
        self.port_clock = {}
        self.bound_ports = set()
        self.derates = {}
        for statement in self.statements:
            if statement.startswith("create_clock"):
                name = re.search(r"-name\s+(\S+)", statement)
                period = re.search(r"-period\s+(\S+)", statement)
                if not name or not period:
                    raise CheckError(f"{path}: unreadable clock: {statement[:120]}")
                self.periods[name.group(1)] = float(period.group(1))
                self.sources[name.group(1)] = ports_in(statement)
            elif re.match(r"set_(input|output)_delay\b", statement):
                clock = re.search(r"-clock\s+\[get_clocks\s+\{?([^}\]\s]+)\}?\]", statement)
                for port in ports_in(statement) if clock else []:
                    self.port_clock[port] = clock.group(1)
            elif re.match(r"set_max_delay\b", statement):
                self.bound_ports.update(ports_in(statement))
            elif match := re.match(r"set_timing_derate\s+-(early|late)\s+(\S+)$", statement):
                self.derates[match.group(1)] = float(match.group(2))
        if not self.periods:
            raise CheckError(f"{path} creates no clock")

    def tolerance(self, port):
        period = self.periods.get(self.port_clock.get(port), min(self.periods.values()))
        return max(SLACK_FLOOR, SLACK_SHARE * period)

    def references(self):
        return sorted({pin for statement in self.statements
                       for pin in re.findall(r"-reference_pin\s+\[get_pins\s+\{([^}]*)\}\]", statement)})

    def port_only(self, arrivals):
        """What a model's wrapper can read. A budget against a reference pin becomes one against
        the clock port, shifted by the clock arrival at that pin in the flat design, and
        statements on internal pins or library cells are left out."""
        lines = []
        moved = left = 0
        for statement in self.statements:
            reference = re.search(r"\s-reference_pin\s+\[get_pins\s+\{([^}]*)\}\]", statement)
            if statement.startswith("current_design"):
                continue
            if not reference:
                if re.search(r"\[(get_pins|get_cells|get_nets|get_lib_cells)\b", statement):
                    left += 1
                else:
                    lines.append(statement)
                continue
            head = re.match(r"(set_(input|output)_delay)\s+(-?[\d.]+)\s", statement)
            if not head or reference.group(1) not in arrivals:
                raise CheckError(f"{self.path}: unreadable budget: {statement[:160]}")
            late_rise, early_rise, late_fall, early_fall = arrivals[reference.group(1)]
            fall = "-clock_fall" in statement
            sign = 1 if head.group(1) == "set_input_delay" else -1
            rest = statement[head.end():].replace(reference.group(0), "")
            for kind in [kind for kind in ("-max", "-min") if f" {kind} " in f" {rest} "] or ["-max", "-min"]:
                shift = (late_fall if fall else late_rise) if kind == "-max" else (early_fall if fall else early_rise)
                body = rest if f" {kind} " in f" {rest} " else f"{kind} {rest}"
                lines.append(f"{head.group(1)} {float(head.group(3)) + sign * shift:.4f} {body}")
            moved += 1
        return "\n".join(lines) + "\n", moved, left


def ports_in(statement):
    return [name for group in re.findall(r"get_ports\s+\{([^}]*)\}", statement) for name in group.split()]


def slack(value):
    if value in ("INF", "-INF"):
        return None
    number = float(value)
    return None if abs(number) >= 1e29 else number


def read_table(path, log_text):
    """Port slacks, reference arrivals, clock pins and clock latency from one timer session."""
    result = {"ports": {}, "dangling": [], "refs": {}, "clock_pins": {}, "sdc_error": None, "latency": {},
              "groups": {}, "empty": [match.group(0) for match in EMPTY_QUERY.finditer(log_text)]}
    ended = False
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        try:
            if line.startswith("#"):
                continue
            elif fields[0] == "port" and len(fields) == 6:
                # A port that reaches no cell gets a slack of minus its budget from the timer
                dangling = int(fields[5]) == 0
                if dangling:
                    result["dangling"].append(fields[1])
                result["ports"][fields[1]] = (None, None) if dangling else (slack(fields[3]), slack(fields[4]))
            elif fields[0] == "ref" and len(fields) == 6:
                result["refs"][fields[1]] = tuple(float(value) for value in fields[2:])
            elif fields[0] == "clock_pin" and len(fields) == 6:
                result["clock_pins"][fields[1]] = tuple(float(value) for value in fields[2:])
            elif fields[0] == "group" and len(fields) == 6:
                # Worst setup path of a bounded port in one path group, with the latch's borrow
                # limit and used borrowing where it ends at a latch
                borrow = tuple(float(value) for value in fields[5].split()) if fields[5] else None
                if borrow is not None and len(borrow) != 2:
                    raise ValueError
                result["groups"].setdefault(fields[1], []).append(
                    {"group": fields[2], "slack": slack(fields[3]), "endpoint": fields[4], "borrow": borrow})
            elif fields[0] == "sdc_error" and len(fields) == 2:
                result["sdc_error"] = fields[1]
            elif fields[0] == "end":
                ended = True
            else:
                raise ValueError
        except ValueError:
            raise CheckError(f"{path}:{number}: unreadable line")
    if not ended:
        raise CheckError(f"{path} is cut short")
    if result["sdc_error"] is None:
        clock = None
        rising = False
        for line in open(checklib.need_file(path + ".latency", "clock latency report")):
            if match := re.match(r"Clock (\S+)\s*$", line):
                clock, rising = match.group(1), False
            elif re.match(r"(rise|fall) -> ", line):
                rising = line.startswith("rise -> rise")
            elif (match := re.match(r"\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+latency\s*$", line)) and clock and rising:
                result["latency"].setdefault(clock, (float(match.group(1)), float(match.group(2))))
    return result


def netlist_ports(path):
    """Port declarations of the netlist's top module, and every port bit with its direction."""
    checklib.need_file(path, "netlist")
    declarations = []
    with open(path, errors="replace") as text:
        for line in text:
            if match := re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", line):
                declarations += [(match.group(1), match.group(2) or "", name.strip())
                                 for name in match.group(3).split(",")]
            elif re.match(r"\s*(wire|assign|endmodule)\b", line) or re.match(r"\s*\S+\s+\S+\s*\(\s*\.", line):
                break
    if not declarations:
        raise CheckError(f"no port declarations in {path}")
    bits = {}
    for kind, width, name in declarations:
        if width:
            high, low = (int(value) for value in re.findall(r"\d+", width))
            bits.update({f"{name}[{bit}]": kind for bit in range(min(high, low), max(high, low) + 1)})
        else:
            bits[name] = kind
    return declarations, bits


def write_wrapper(path, declarations):
    names = [name for _, _, name in declarations]
    with open(path, "w") as out:
        out.write(f"module {DESIGN}_wrapper ({', '.join(names)});\n")
        out.writelines(f"  {kind} {width + ' ' if width else ''}{name};\n" for kind, width, name in declarations)
        out.write(f"  {DESIGN} u_block ({', '.join(f'.{name}({name})' for name in names)});\nendmodule\n")


def run_timer(args, work, name, env):
    table = os.path.join(work, f"{name}.tsv")
    for stale in (table, table + ".latency"):
        if os.path.exists(stale):
            os.remove(stale)
    log = os.path.join(work, f"{name}.log")
    status, text = checklib.run([*args.timer.split(), "-exit", "-no_splash", "-threads", "1", TCL], log,
                                args.timeout, env=dict(env, CHECK_OUT=table), cwd=checklib.ROOT)
    if status != 0 or "TABLE WRITTEN" not in text or not os.path.isfile(table):
        return None, f"the timer ended with status {status}: {checklib.tail(text, 3)}"
    return read_table(table, text), None


def time_corner(args, paths, mode, corner, libraries, constraints):
    """The flat design, then the model in its wrapper with the port-only constraints, at one corner."""
    work = os.path.join(args.work, f"{mode}_{corner}")
    os.makedirs(work, exist_ok=True)
    refs = os.path.join(work, "references.txt")
    with open(refs, "w") as out:
        out.writelines(f"{pin}\n" for pin in constraints.references())
    bounds = os.path.join(work, "bounds.txt")
    with open(bounds, "w") as out:
        out.writelines(f"{port}\n" for port in sorted(constraints.bound_ports))
    flat, error = run_timer(args, work, "flat", {
        "CHECK_LEFS": " ".join(checklib.kit_lefs()), "CHECK_LIBS": " ".join(libraries),
        "CHECK_NETLIST": paths["netlist"], "CHECK_TOP": DESIGN, "CHECK_SPEF": paths["spef"],
        "CHECK_SDC": paths["sdc"][mode], "CHECK_REFS": refs, "CHECK_INSTANCE": "",
        "CHECK_BOUNDS": bounds if constraints.bound_ports else ""})
    if flat is None:
        raise CheckError(f"flat design, {mode} at {corner}: {error}")
    if flat["sdc_error"]:
        return flat, None, None, (0, 0)
    text, moved, left = constraints.port_only(flat["refs"])
    sdc = os.path.join(work, "port_only.sdc")
    with open(sdc, "w") as out:
        out.write(text)
    model, error = run_timer(args, work, "model", {
        "CHECK_LEFS": " ".join(checklib.kit_lefs() + [paths["lef"]]),
        "CHECK_LIBS": " ".join(libraries + [paths["lib"][(mode, corner)]]),
        "CHECK_NETLIST": paths["wrapper"], "CHECK_TOP": f"{DESIGN}_wrapper", "CHECK_SPEF": "",
        "CHECK_SDC": sdc, "CHECK_REFS": "", "CHECK_INSTANCE": "u_block", "CHECK_BOUNDS": ""})
    return flat, model, error, (moved, left)


def classify_bounds(flat, constraints):
    """Each port that a set_max_delay names, from the flat design's path groups: its worst
    slack against the bound, and its worst budget path if it has one. A budget path that ends
    at a latch is read at the closing edge, as the model's setup arc is: OpenSTA gives its
    slack against the opening edge, and the latch may borrow up to its limit."""
    bounds = {}
    for port in sorted(constraints.bound_ports):
        entries = flat["groups"].get(port, [])
        bound = [entry["slack"] for entry in entries if entry["group"] == "path delay" and entry["slack"] is not None]
        budget = None
        for entry in entries:
            if entry["group"] == "path delay" or entry["slack"] is None:
                continue
            closing = entry["slack"] + (entry["borrow"][0] - entry["borrow"][1] if entry["borrow"] else 0.0)
            if budget is None or closing < budget[0]:
                budget = (closing, entry)
        bounds[port] = {"bound": min(bound) if bound else None, "budget": budget,
                        "clocks": {entry["group"] for entry in entries if entry["group"] != "path delay"}}
    return bounds


def compare_slacks(verdict, label, flat, model, constraints, bounds, index, check):
    """Budgets of the flat design against the model in its wrapper. A port that only a bound
    times has no arc in the model and is judged by check_bounds, and a budget that ends at a
    latch is judged on its own."""
    clock_ports = {port for ports in constraints.sources.values() for port in ports}
    entries = []
    latches = []
    for port, slacks in sorted(flat["ports"].items()):
        flat_slack = slacks[index]
        model_slack = model["ports"].get(port, (None, None))[index]
        if port in clock_ports:
            continue
        if port in bounds and (bounds[port]["bound"] is not None or bounds[port]["budget"] is not None):
            budget = bounds[port]["budget"]
            if budget is None:
                continue
            if index == 0:
                flat_slack = budget[0]
                if budget[1]["borrow"]:
                    latches.append((port, budget, model_slack))
                    continue
        if flat_slack is not None or model_slack is not None:
            entries.append((port, flat_slack, model_slack))

    worst = None
    beyond = []
    one_sided = []
    for port, flat_slack, model_slack in entries:
        if flat_slack is None or model_slack is None:
            one_sided.append(f"{port} flat {figure(flat_slack)}, model {figure(model_slack)}")
            continue
        difference = model_slack - flat_slack
        tolerance = constraints.tolerance(port)
        if worst is None or abs(difference) > abs(worst[1]):
            worst = (port, difference, flat_slack, model_slack, tolerance)
        if abs(difference) > tolerance:
            beyond.append(f"{port} {difference:+.1f} ps (flat {flat_slack:.1f}, model {model_slack:.1f})")
    text = f"{len(entries) - len(one_sided)} ports timed in both"
    if worst:
        text += (f", worst difference {worst[1]:+.1f} ps at {worst[0]} (flat {worst[2]:.1f}, model {worst[3]:.1f}, "
                 f"tolerance {worst[4]:g} ps)")
    text += f", {len(beyond)} beyond tolerance, {len(one_sided)} timed in one only"
    if beyond or one_sided:
        text += ": " + "; ".join(beyond[:3] + one_sided[:2])
    verdict.item(worst is not None and not beyond and not one_sided, f"timing {label} {check} budgets", text)

    if latches:
        parts = []
        faults = 0
        for port, (closing, entry), model_slack in latches:
            limit, used = entry["borrow"]
            tolerance = constraints.tolerance(port)
            part = (f"{port} ends at {entry['endpoint']}, a latch: flat {entry['slack']:.1f} ps against the opening "
                    f"edge + {limit - used:.1f} ps of borrowing allowed = {closing:.1f} ps at the closing edge, where "
                    f"the model's setup arc stands; model {figure(model_slack)} ps")
            if model_slack is None or abs(model_slack - closing) > tolerance:
                faults += 1
            if model_slack is not None:
                part += f", difference {model_slack - closing:+.1f} ps (tolerance {tolerance:g} ps)"
            parts.append(part)
        verdict.item(not faults, f"timing {label} setup latches", "; ".join(parts))


def check_bounds(verdict, label, flat, constraints, bounds, arcs):
    """Ports that a set_max_delay -ignore_clock_latency bounds. write_timing_model would fold
    the clock insertion into any arc it wrote for them, so one that only its bound times must
    have no arc, and one with a budget as well only arcs to the budget's clocks. The flat
    design must meet every bound."""
    alone = []
    mixed = []
    faults = []
    worst = None
    for port, info in sorted(bounds.items()):
        # A bound that times no path in this mode leaves the port to the budgets
        if info["bound"] is None:
            continue
        model_arcs = arcs.get(port, set())
        if worst is None or info["bound"] < worst[1]:
            worst = (port, info["bound"])
        if info["bound"] < 0:
            faults.append(f"{port} misses its bound by {-info['bound']:.1f} ps")
        if info["budget"] is None:
            alone.append(port)
            if model_arcs:
                related, kind = sorted(model_arcs)[0]
                faults.append(f"{port} has {len(model_arcs)} arc{'s' if len(model_arcs) > 1 else ''} in the model, "
                              f"first {kind} to {related}")
            if flat["ports"].get(port, (None, None))[1] is not None:
                faults.append(f"{port} has a hold check in the flat design")
        else:
            mixed.append(port)
            allowed = {source for clock in info["clocks"] for source in constraints.sources.get(clock, [])}
            stray = sorted({related for related, _ in model_arcs} - allowed)
            if stray:
                faults.append(f"{port} has model arcs to {', '.join(stray)}, which only its bound reaches")
    if not alone and not mixed:
        return
    text = (f"{len(alone)} ports timed only by a set_max_delay -ignore_clock_latency bound ({compact(alone)}) "
            f"{'have' if not faults else 'must have'} no arc in the model, since any arc would carry the clock "
            f"insertion, so the top must apply these bounds itself")
    if mixed:
        text += f"; {len(mixed)} with a budget as well ({compact(mixed)}) keep arcs to the budget's clocks only"
    if worst:
        text += f"; worst flat slack against a bound {worst[1]:.1f} ps at {worst[0]}"
    if faults:
        text += ": " + "; ".join(faults[:4])
    verdict.item(not faults, f"timing {label} bounds", text)


def compact(names):
    """Port names with the bits of each bus folded into a range."""
    buses = {}
    parts = []
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            parts.append(name)
    for bus, bits in buses.items():
        bits.sort()
        whole = bits == list(range(bits[0], bits[-1] + 1))
        parts.append(f"{bus}[{bits[0]}-{bits[-1]}]" if whole and len(bits) > 1 else
                     f"{bus}[{','.join(str(bit) for bit in bits)}]")
    return ", ".join(sorted(parts)) or "none"


def figure(value):
    return "unconstrained" if value is None else f"{value:.1f}"


def check_insertion(verdict, label, flat, model, constraints, trees):
    """The model's clock tree tables at its clock pin, plus the arrival there, against the flat
    design's earliest and latest register clock pin, both without on-chip variation."""
    for clock, period in sorted(constraints.periods.items()):
        if len(constraints.sources[clock]) != 1:
            raise CheckError(f"{constraints.path}: clock {clock} has {len(constraints.sources[clock])} source ports")
        source = constraints.sources[clock][0]
        flat_latency = flat["latency"].get(clock)
        pin = model["clock_pins"].get(clock)
        late, early = trees.get((source, "max")), trees.get((source, "min"))
        if flat_latency is None and late is None and early is None:
            continue
        missing = [what for what, value in (("flat latency", flat_latency), ("latest tree path", late),
                                            ("earliest tree path", early), ("clock edge at the model", pin))
                   if value is None]
        if missing:
            verdict.item(False, f"insertion {label} {clock}", "no " + ", no ".join(missing))
            continue
        model_late = pin[0] + lookup(late, pin[2])
        model_early = pin[1] + lookup(early, pin[3])
        difference = max(abs(model_late - flat_latency[1]), abs(model_early - flat_latency[0]))
        tolerance = max(SLACK_FLOOR, SLACK_SHARE * period)
        verdict.item(difference <= tolerance, f"insertion {label} {clock}",
                     f"model {model_late:.1f} ps latest and {model_early:.1f} ps earliest, flat {flat_latency[1]:.1f} "
                     f"and {flat_latency[0]:.1f} ps, difference {difference:.1f} ps (tolerance {tolerance:g} ps)")


def body(verdict):
    args = arguments()
    os.makedirs(args.work, exist_ok=True)
    paths = {
        "def": os.path.join(args.flow, "final.def"),
        "netlist": os.path.join(args.flow, "final.v"),
        "spef": os.path.join(args.flow, "final.spef"),
        "lef": os.path.join(args.views, f"{DESIGN}.lef"),
        "gds": os.path.join(args.views, "final.gds"),
        "wrapper": os.path.join(args.work, f"{DESIGN}_wrapper.v"),
        "sdc": {mode: os.path.join(args.views, f"{DESIGN}_{mode}.sdc") for mode in args.modes},
        "lib": {(mode, corner): os.path.join(args.views, f"{DESIGN}_{mode}_{corner}.lib")
                for mode in args.modes for corner in args.corners},
    }
    for key, what in (("def", "routed DEF"), ("netlist", "routed netlist"), ("spef", "parasitics"), ("lef", "LEF"),
                      ("gds", "GDS")):
        checklib.need_file(paths[key], what)
    for path in [*paths["sdc"].values(), *paths["lib"].values()]:
        checklib.need_file(path, "view")
    verdict.note(f"views {checklib.describe(paths['lef'])}, layout {checklib.describe(paths['def'])}")

    # Copies of the layout's own outputs
    for name in ("final.v", "final.spef", "final.gds", "scan_chains.txt"):
        copy, original = os.path.join(args.views, name), os.path.join(args.flow, name)
        if not os.path.isfile(copy) or not os.path.isfile(original):
            verdict.item(False, f"copy {name}", f"{'view' if not os.path.isfile(copy) else 'layout output'} missing")
            continue
        same = filecmp.cmp(copy, original, shallow=False)
        verdict.item(same, f"copy {name}", f"{os.path.getsize(copy):,} bytes, "
                                           f"{'identical to' if same else 'differs from'} "
                                           f"{os.path.relpath(original, checklib.ROOT)}")

    # Scan chains of the hand-off netlist, judged by the chain check
    status, text = checklib.run([sys.executable, os.path.join(HERE, "chains.py"),
                                 "--netlist", os.path.join(args.views, "final.v"),
                                 "--chains", os.path.join(args.views, "scan_chains.txt")],
                                os.path.join(args.work, "chains.log"), args.timeout)
    summary = re.search(r"^chains: (\d+) passed, (\d+) failed$", text, re.M)
    failing = re.findall(r"^FAIL chains .*$", text, re.M)
    verdict.item(status == 0 and summary is not None and not failing, "chains",
                 (f"chains.py on the views' netlist and chain description: {summary.group(1)} passed, "
                  f"{summary.group(2)} failed" if summary else f"chains.py gave no summary: {checklib.tail(text, 2)}")
                 + (f": {'; '.join(failing[:2])}" if failing else ""))

    # Abstract and layout
    block = check_lef(verdict, paths["lef"], read_def_pins(paths["def"]))
    check_gds(verdict, paths["gds"], block)

    # Constraints that source files
    constraints = {mode: Constraints(paths["sdc"][mode]) for mode in args.modes}
    for mode, constraint in constraints.items():
        sources = [statement for statement in constraint.statements if re.match(r"source\b", statement)]
        verdict.item(not sources, f"sdc {mode} sources", "; ".join(sources[:2]) if sources else
                     f"{len(constraint.statements)} statements, none sources a file")

    # Flat design and models, one corner per session
    declarations, ports = netlist_ports(os.path.join(args.views, "final.v"))
    write_wrapper(paths["wrapper"], declarations)
    libraries = {corner: clock_report.liberty_files(args.work, CORNER_TAGS[corner]) for corner in args.corners}
    models = {key: read_model(path) for key, path in paths["lib"].items()}
    verdict.note("the flat design reads the kit's Liberty with the clock gates' enable condition taken off, as the "
                 "clock report does, and the router's final.spef at every corner")
    if any(constraint.references() for constraint in constraints.values()):
        verdict.note("the hand-off SDC times the ports against internal reference pins, so each model is timed "
                     "with a port-only copy, each reference pin replaced by its clock arrival in the flat design")
    derates = sorted({f"early {constraint.derates['early']:g}, late {constraint.derates['late']:g}"
                      for constraint in constraints.values() if {"early", "late"} <= set(constraint.derates)})
    if derates:
        verdict.note(f"slacks are compared under the hand-off SDC's own derates ({'; '.join(derates)}) in the flat "
                     "design and in the wrapper alike. write_timing_model folds them into the models' setup and hold "
                     "arcs and leaves the clock-to-output arcs nominal, so the comparison holds for a top that "
                     "derates the block's cell delays as the block does")
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(time_corner, args, paths, mode, corner, libraries[corner], constraints[mode]):
                   (mode, corner) for mode in args.modes for corner in args.corners}
        for future in concurrent.futures.as_completed(futures):
            results[futures[future]] = future.result()

    # Hand-off constraints on the routed netlist
    for mode in args.modes:
        corner = "slow" if "slow" in args.corners else args.corners[0]
        flat = results[(mode, corner)][0]
        verdict.item(not flat["sdc_error"] and not flat["empty"], f"sdc {mode} reads",
                     f"stopped at {corner}: {flat['sdc_error'][:200]}" if flat["sdc_error"] else
                     f"on the routed netlist at {corner}, {len(flat['empty'])} queries matched nothing"
                     + (f", first {flat['empty'][0]}" if flat["empty"] else ""))
    dangling = sorted({port for result in results.values() for port in result[0]["dangling"]})
    if dangling:
        verdict.note(f"{len(dangling)} ports reach no cell in the routed netlist and count as unconstrained: "
                     f"{', '.join(dangling[:4])}")

    # Each model against the flat design
    for mode in args.modes:
        for corner in args.corners:
            label = f"{mode} {corner}"
            flat, model, error, (moved, left) = results[(mode, corner)]
            directions, trees, arcs = models[(mode, corner)]
            faults = []
            if not {"early", "late"} <= set(constraints[mode].derates):
                faults.append("the hand-off SDC sets no global early and late derate to compare under")
            for what, names in (("ports not in the model", set(ports) - set(directions)),
                                ("model pins that are no port", set(directions) - set(ports)),
                                ("pins with another direction", {name for name in set(ports) & set(directions)
                                                                 if ports[name] != directions[name]})):
                if names:
                    faults.append(f"{len(names)} {what}, first {sorted(names)[0]}")
            if flat["sdc_error"]:
                faults.append("not timed, the hand-off SDC does not read")
            elif model is None:
                faults.append(f"the wrapper was not timed: {error}")
            elif model["sdc_error"]:
                faults.append(f"the port-only constraints do not read: {model['sdc_error'][:160]}")
            elif model["empty"]:
                faults.append(f"{len(model['empty'])} port-only queries matched nothing, first {model['empty'][0]}")
            verdict.item(not faults, f"liberty {label}",
                         f"{len(directions)} pins, timed in a wrapper with {moved} budgets moved off their reference "
                         f"pin and {left} statements on internal objects left out"
                         + (f": {'; '.join(faults)}" if faults else ""))
            if model is None or model["sdc_error"]:
                continue
            bounds = classify_bounds(flat, constraints[mode])
            check_bounds(verdict, label, flat, constraints[mode], bounds, arcs)
            compare_slacks(verdict, label, flat, model, constraints[mode], bounds, 0, "setup")
            compare_slacks(verdict, label, flat, model, constraints[mode], bounds, 1, "hold")
            check_insertion(verdict, label, flat, model, constraints[mode], trees)


if __name__ == "__main__":
    checklib.main("views", body)
