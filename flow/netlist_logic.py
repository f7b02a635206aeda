"""Flat gate-level netlists with cell functions from Liberty, and their
bit-parallel simulation. Registers, macros and ports are the sources, named by
instance and pin or by port, so two netlists of one design share them."""

import gzip
import re

SEQUENTIAL_GROUPS = ("ff", "latch", "statetable")


def read_liberty_functions(paths):
    """Cell name -> {"inputs": [...], "outputs": {pin: function}, "sequential": bool}."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = _group_body(text, match.end())
            inputs = []
            outputs = {}
            for pin_match in re.finditer(r"\bpin\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", body):
                pin_body = _group_body(body, pin_match.end())
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    inputs.append(pin_match.group(1))
                elif direction.group(1) == "output":
                    function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body)
                    outputs[pin_match.group(1)] = function.group(1) if function else None
            for bus_match in re.finditer(r"\bbus\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", body):
                bus_body = _group_body(body, bus_match.end())
                direction = re.search(r"direction\s*:\s*\"?(\w+)", bus_body)
                if direction and direction.group(1) == "output":
                    outputs.setdefault(bus_match.group(1), None)
                elif direction and direction.group(1) == "input":
                    inputs.append(bus_match.group(1))
            sequential = any(re.search(r"\b%s\s*\(" % group, body) for group in SEQUENTIAL_GROUPS)
            cells.setdefault(name, {"inputs": inputs, "outputs": outputs, "sequential": sequential})
    return cells


def _group_body(text, start):
    depth = 1
    position = start
    while depth:
        character = text[position]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        position += 1
    return text[start:position - 1]


class Netlist:
    """Instances of one flat module: name -> (cell, {pin: net}), with drivers and loads."""

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        module = text[text.index("module"):]
        self.inputs = set()
        self.outputs = set()
        for kind, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", module):
            for name in names.split(","):
                name = name.strip()
                bits = [name]
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = ["%s[%d]" % (name, bit) for bit in range(min(high, low), max(high, low) + 1)]
                (self.inputs if kind == "input" else self.outputs).update(bits)
        self.instances = {}
        self.assigns = []
        for left, right in re.findall(r"\bassign\s+(\S+)\s*=\s*(\S+)\s*;", module):
            self.assigns.append((_net(left), _net(right)))
        instance_pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
        for cell, name, body in instance_pattern.findall(module):
            if cell in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            pins = {}
            for pin, bus in re.findall(r"\.(\w+)\s*\(\s*\{([^}]*)\}\s*\)", body):
                items = [_net(item) for item in re.findall(r"\\\S+\s|[^,\s]+", bus)]
                for index, item in enumerate(reversed(items)):
                    pins["%s[%d]" % (pin, index)] = item
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^(){}\s]*)\s*\)", body):
                if net.strip():
                    pins[pin] = _net(net)
            self.instances[_name(name)] = (cell, pins)

    def connect(self, cells):
        """Drivers and loads of each net, from the cells' pin directions."""
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            outputs = cells[cell]["outputs"] if cell in cells else {}
            for pin, net in pins.items():
                if pin in outputs or pin.split("[")[0] in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for left, right in self.assigns:
            self.driver[left] = ("=", right)


def _net(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def _name(text):
    return _net(text)


def compile_function(function, inputs):
    """A Python function of the input words that gives the output word."""
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b1\b", " ONES ", expression)
    expression = re.sub(r"\b0\b", " 0 ", expression)
    for pin in sorted(inputs, key=len, reverse=True):
        expression = re.sub(r"\b%s\b" % re.escape(pin), "v[%d]" % inputs.index(pin), expression)
    return eval("lambda v, ONES: (%s) & ONES" % expression)


class Simulator:
    """Bit-parallel values of every net of a netlist, from words given to its
    sources (registers, macros and ports, by the names that KeyTable uses)."""

    def __init__(self, netlist, cells, width):
        self.netlist = netlist
        self.cells = cells
        self.ones = (1 << width) - 1
        self.functions = {}

    def function(self, master, pin):
        cache = (master, pin)
        if cache not in self.functions:
            info = self.cells[master]
            self.functions[cache] = (compile_function(info["outputs"][pin], info["inputs"]), info["inputs"])
        return self.functions[cache]

    def run(self, source_value):
        """source_value(kind, name, pin) gives the word of a source."""
        netlist = self.netlist
        values = {}
        for net in netlist.inputs:
            values[net] = source_value("port", net, None)
        order = []
        state = {}
        for name, (master, pins) in netlist.instances.items():
            info = self.cells.get(master)
            for pin, net in pins.items():
                if info is None or pin not in info["outputs"] and pin.split("[")[0] not in info["outputs"]:
                    continue
                if info["sequential"] or info["outputs"].get(pin) is None:
                    values[net] = source_value("state", name, pin)
        pending = list(netlist.driver)
        stack = []
        for net in pending:
            if net in values:
                continue
            stack.append(net)
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                driver = netlist.driver.get(current)
                if driver is None:
                    values[current] = source_value("undriven", current, None)
                    stack.pop()
                    continue
                name, pin = driver
                if name == "=":
                    if pin in values:
                        values[current] = values[pin]
                        stack.pop()
                    else:
                        stack.append(pin)
                    continue
                master, pins = netlist.instances[name]
                function, inputs = self.function(master, pin)
                missing = [pins[input_pin] for input_pin in inputs if input_pin in pins and pins[input_pin] not in values]
                if missing:
                    stack.extend(missing)
                    continue
                words = [values[pins[input_pin]] if input_pin in pins else 0 for input_pin in inputs]
                values[current] = function(words, self.ones)
                stack.pop()
        return values

    def update(self, values, overrides, ones):
        """Values with some nets forced, recomputed over their fanout only."""
        netlist = self.netlist
        changed = dict(values)
        changed.update(overrides)
        order = []
        seen = set(overrides)
        stack = [(net, False) for net in overrides]
        while stack:
            net, done = stack.pop()
            if done:
                order.append(net)
                continue
            stack.append((net, True))
            for load, pin in netlist.loads.get(net, []):
                master, pins = netlist.instances[load]
                info = self.cells.get(master)
                if info is None or info["sequential"]:
                    continue
                for output in info["outputs"]:
                    out_net = pins.get(output)
                    if out_net is not None and out_net not in seen and info["outputs"][output] is not None:
                        seen.add(out_net)
                        stack.append((out_net, False))
        for net in reversed(order):
            if net in overrides:
                continue
            name, pin = netlist.driver[net]
            master, pins = netlist.instances[name]
            function, inputs = self.function(master, pin)
            words = [changed[pins[input_pin]] if input_pin in pins else 0 for input_pin in inputs]
            changed[net] = function(words, ones)
        return changed


class Keys:
    """Structural keys of nets, numbered from a table that several netlists
    share: equal numbers mean the same gates over the same sources, with
    buffers passed through and inverter pairs cancelled, so equal numbers
    prove equal logic. Sources are registers, macros and ports by name."""

    def __init__(self, netlist, cells, table, constants=None):
        self.netlist = netlist
        self.cells = cells
        self.table = table
        self.constants = constants or {}
        self.keys = {}

    def number(self, key):
        return self.table.setdefault(key, len(self.table))

    def invert(self, number):
        inverse = self.table.get(("not", number))
        if inverse is None:
            inverse = self.number(("inverse", number))
            self.table[("not", number)] = inverse
            self.table[("not", inverse)] = number
        return inverse

    def key(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.keys:
                stack.pop()
                continue
            source = self._source(current)
            if source is not None:
                self.keys[current] = self.number(source)
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            if name == "=":
                inputs = [pin]
            else:
                master, pins = self.netlist.instances[name]
                inputs = [pins[item] for item in self.cells[master]["inputs"] if item in pins]
            missing = [item for item in inputs if item not in self.keys]
            if missing:
                stack.extend(missing)
                continue
            if name == "=":
                self.keys[current] = self.keys[pin]
            else:
                master, pins = self.netlist.instances[name]
                self.keys[current] = self._gate(master, pin, pins)
            stack.pop()
        return self.keys[net]

    def _source(self, net):
        if net in self.constants:
            return ("const", self.constants[net])
        if net in self.netlist.inputs:
            return ("port", net)
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ("undriven", net)
        name, pin = driver
        if name == "=":
            return None
        info = self.cells.get(self.netlist.instances[name][0])
        if info is None or info["sequential"] or info["outputs"].get(pin) is None:
            return ("state", name, pin)
        return None

    def _gate(self, master, pin, pins):
        info = self.cells[master]
        function = info["outputs"][pin]
        inputs = [item for item in info["inputs"] if item in pins]
        keys = [self.keys[pins[item]] for item in inputs]
        if function.strip() in ("1", "0"):
            return self.number(("const", int(function.strip())))
        compiled = compile_function(function, info["inputs"])
        values = []
        for combination in range(1 << len(inputs)):
            words = [(combination >> inputs.index(item) & 1) if item in inputs else 0 for item in info["inputs"]]
            values.append(compiled(words, 1))
        if len(inputs) == 1 and values == [0, 1]:
            return keys[0]
        if len(inputs) == 1 and values == [1, 0]:
            return self.invert(keys[0])
        # canonical order: inputs sorted by key, the table permuted to match
        order = sorted(range(len(inputs)), key=lambda index: keys[index])
        table = 0
        for combination in range(1 << len(inputs)):
            original = 0
            for position, index in enumerate(order):
                if combination >> position & 1:
                    original |= 1 << index
            if values[original]:
                table |= 1 << combination
        return self.number(("gate", table, tuple(keys[index] for index in order)))
