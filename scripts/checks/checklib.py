"""Common parts of the project's own checks: verdict lines, runs, netlist, DEF and LEF readers."""

import glob
import os
import re
import signal
import subprocess
import sys
import time

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))


class CheckError(Exception):
    """Raised when a check cannot run. The caller turns it into a FAIL line."""


class Verdict:
    def __init__(self, check):
        self.check = check
        self.passed = 0
        self.failed = 0

    def item(self, ok, name, figure):
        print(f"{'PASS' if ok else 'FAIL'} {self.check} {name}: {figure}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def note(self, text):
        print(f"note: {text}", flush=True)

    def finish(self):
        # A run that judged nothing has not shown anything, so it fails
        if self.passed + self.failed == 0:
            self.item(False, "run", "no item was judged")
        print(f"{self.check}: {self.passed} passed, {self.failed} failed", flush=True)
        sys.exit(1 if self.failed else 0)


def main(check, body):
    """Runs body(verdict). A crash or a CheckError becomes a FAIL line and a non-zero exit."""
    verdict = Verdict(check)
    try:
        body(verdict)
    except CheckError as error:
        verdict.item(False, "run", str(error))
    except Exception as error:  # noqa: BLE001
        verdict.item(False, "run", f"crashed: {type(error).__name__}: {error}")
    verdict.finish()


def need_file(path, what):
    if not path or not os.path.isfile(path):
        raise CheckError(f"{what} not found: {path}")
    return path


def describe(path):
    """A path relative to the checkout with its modification time, for the run record."""
    stamp = time.strftime("%Y-%m-%d %H:%M:%S", time.localtime(os.path.getmtime(path)))
    return f"{os.path.relpath(path, ROOT)} ({stamp})"


def same_run(verdict, netlist, chains):
    """The stitch step writes the chain description before the netlist, so a newer description
    belongs to a later layout run than the netlist."""
    if os.path.getmtime(chains) > os.path.getmtime(netlist):
        verdict.note("the chain description is newer than the netlist, so the two may come from different "
                     "layout runs")


def newest(*patterns):
    """The most recently written file among the patterns, else the first pattern for the message."""
    found = [path for pattern in patterns for path in glob.glob(os.path.join(ROOT, pattern))]
    found = [path for path in found if os.path.isfile(path)]
    return max(found, key=os.path.getmtime) if found else os.path.join(ROOT, patterns[0])


def run(command, log, timeout, env=None, cwd=None):
    """Runs a command with its output in log. A missing program or a time-out raises CheckError."""
    os.makedirs(os.path.dirname(os.path.abspath(log)), exist_ok=True)
    full_env = dict(os.environ)
    if env:
        full_env.update(env)
    with open(log, "w") as out:
        try:
            # A group of its own, so that a time-out also ends what the command started
            process = subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT, env=full_env, cwd=cwd,
                                       start_new_session=True)
        except FileNotFoundError:
            raise CheckError(f"cannot start {command[0]}")
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"{os.path.basename(command[0])} timed out after {timeout} s, log {log}")
    with open(log, errors="replace") as text:
        return status, text.read()


def tail(text, lines=8):
    return " | ".join(line.strip() for line in text.strip().splitlines()[-lines:])


# Names
# The flow writes hierarchical names flat, with the separator escaped in DEF and the whole
# name escaped in Verilog. Every reader here compares them as plain slash paths.
def plain(name):
    return name.replace("\\", "").strip()


def verilog_name(name):
    """The Verilog reference for a plain flat name."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


# Models and pin directions
def macro_models():
    macros = ("fakeram_256x64", "fakeram_256x128", "fakeregfile_64x64")
    return [os.path.join(ROOT, "models", f"{macro}.sv") for macro in macros]


def kit_model_dir():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set")
    path = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    if not os.path.isdir(path):
        raise CheckError(f"kit cell models not found: {path}")
    return path


def base_cell(master):
    """ASAP7 flavours share one function: BUFx2_ASAP7_75t_SL is BUFx2."""
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)


def flavour(master):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
    return match.group(1) if match else None


def cell_directions():
    """Pin directions of every kit cell, keyed by base name, from the kit's RVT models."""
    directions = {}
    for path in glob.glob(os.path.join(kit_model_dir(), "asap7sc7p5t_*_RVT_*.v")):
        text = open(path, errors="replace").read()
        for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
            pins = {}
            for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", match.group(3), re.M):
                for pin in names.split(","):
                    pins[pin.strip()] = kind
            directions[base_cell(match.group(1))] = pins
    if not directions:
        raise CheckError("no cell models read from the kit")
    return directions


# Verilog netlist, flat, as the layout tool writes it
IDENT = r"(?:\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(r"^\s*(" + IDENT + r")\s+(" + IDENT + r")\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(" + IDENT + r"(?:\s*\[\d+\])?)?\s*\)")


class Netlist:
    def __init__(self, path):
        self.path = need_file(path, "netlist")
        self.instances = {}
        text = open(path, errors="replace").read()
        module = re.search(r"^\s*module\s+(\S+)", text, re.M)
        if not module:
            raise CheckError(f"no module in {path}")
        self.top = plain(module.group(1))
        self.ports = {}
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in names.split(","):
                self.ports[name.strip()] = kind
        for match in INSTANCE.finditer(text):
            master = plain(match.group(1))
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {pin: plain(net) for pin, net in CONNECTION.findall(match.group(3)) if net}
            self.instances[plain(match.group(2))] = (master, pins)
        if not self.instances:
            raise CheckError(f"no instances read from {path}")

    def drivers(self, directions):
        """Driving instance and pin of every net, for the kit's cells."""
        drivers = {}
        for name, (master, pins) in self.instances.items():
            kinds = directions.get(base_cell(master))
            if not kinds:
                continue
            for pin, net in pins.items():
                if kinds.get(pin) == "output":
                    drivers[net] = (name, pin)
        return drivers

    def trace_back(self, drivers, net, limit=200):
        """Follows a net back through buffers and inverters.

        Returns the first other driver as (instance, pin) or (None, net) for a port or an
        undriven net, and the number of inverters passed."""
        inversions = 0
        for _ in range(limit):
            if net not in drivers:
                return (None, net), inversions
            name, pin = drivers[net]
            master, pins = self.instances[name]
            if not BUFFER.match(base_cell(master)) or "A" not in pins:
                return (name, pin), inversions
            if base_cell(master).startswith(("INV", "CKINV")):
                inversions += 1
            net = pins["A"]
        raise CheckError(f"buffer chain longer than {limit} cells behind {net}")


BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
CONTROLLERS = {"u_occ_core/": "clk_core", "u_occ_sw/": "clk_sw"}


def clock_source(netlist, drivers, instance, cache):
    """The domain whose controller drives a cell's clock pin, or None for a raw port clock, and
    the clock gates of synthesis on the way (GCLK back to CLK)."""
    net = netlist.instances[instance][1].get("CLK")
    if net is None:
        return None, ()
    if net not in cache:
        gates = []
        domain = None
        current = net
        for _ in range(8):
            (source, pin), _ = netlist.trace_back(drivers, current)
            domain = next((clock for prefix, clock in CONTROLLERS.items()
                           if source and source.startswith(prefix)), None)
            if domain or source is None:
                break
            master, pins = netlist.instances[source]
            if not base_cell(master).startswith("ICG") or pin != "GCLK" or "CLK" not in pins:
                break
            gates.append(source)
            current = pins["CLK"]
        cache[net] = (domain, tuple(gates) if domain else ())
    return cache[net]


def clock_domain(netlist, drivers, instance, cache):
    """The domain whose controller drives a cell's clock pin, through buffers, inverters and
    clock gates, or None for a raw port clock."""
    return clock_source(netlist, drivers, instance, cache)[0]


# Chain description written by the stitch step
class Chain:
    def __init__(self, port, domain, length, scan_out_inversion):
        self.port = port
        self.domain = domain
        self.length = length
        self.scan_out_inversion = scan_out_inversion
        self.cells = []


def read_chains(path):
    need_file(path, "scan chain description")
    chains = {}
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line:
            continue
        header = re.match(r"#\s*chain\s+(\d+)\s+(\S+)\s+cells\s+(\d+)\s+scan_out_inversion\s+([01])$", line)
        if header:
            port = int(header.group(1))
            if port in chains:
                raise CheckError(f"{path}:{number}: chain {port} is described twice")
            chains[port] = Chain(port, header.group(2), int(header.group(3)), int(header.group(4)))
            continue
        if line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit() or fields[3] not in ("0", "1"):
            raise CheckError(f"{path}:{number}: unreadable line: {line}")
        port, order = int(fields[0]), int(fields[1])
        if port not in chains:
            raise CheckError(f"{path}:{number}: cell of chain {port} before its header")
        chains[port].cells.append((order, plain(fields[2]), int(fields[3])))
    if not chains:
        raise CheckError(f"{path} describes no chain")
    return chains


# DEF and LEF
def read_def(path):
    """Die, rows and components of a DEF, in microns."""
    need_file(path, "DEF")
    design = {"rows": [], "components": {}, "die": None, "units": None}
    section = None
    with open(path, errors="replace") as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
            elif words[0] == "ROW" and len(words) >= 11:
                # ROW name site x y orient DO nx BY ny STEP sx sy
                design["rows"].append((words[2], float(words[3]), float(words[4]), int(words[7]), int(words[9])))
            elif words[0] == "COMPONENTS":
                section = "components"
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                section = None
            elif section == "components" and words[0] == "-" and len(words) >= 3:
                design["components"][plain(words[1])] = words[2]
    if design["units"] is None or design["die"] is None:
        raise CheckError(f"{path} has no UNITS or DIEAREA")
    if not design["components"]:
        raise CheckError(f"{path} has no components")
    return design


def read_lef_sizes(paths):
    """Size, class and site of every macro in the LEF files."""
    masters = {}
    sites = {}
    for path in paths:
        need_file(path, "LEF")
        name = None
        kind = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": None, "size": None}
            elif words[0] == "SITE" and name is None and len(words) == 2:
                kind = words[1]
                sites[kind] = None
            elif words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if name:
                    masters[name]["size"] = size
                elif kind:
                    sites[kind] = size
            elif words[0] == "CLASS" and name and masters[name]["class"] is None:
                masters[name]["class"] = words[1]
            elif words[0] == "END" and len(words) == 2 and words[1] in (name, kind):
                name = None
                kind = None
    return masters, sites


def kit_lefs():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set")
    lef = os.path.join(flow_home, "platforms", "asap7", "lef")
    paths = [os.path.join(lef, "asap7_tech_1x_201209.lef")]
    paths += [os.path.join(lef, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
    paths += [os.path.join(lef, f"{macro}.lef") for macro in ("fakeram_256x64", "fakeram_256x128", "fakeregfile_64x64")]
    return paths


PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")


def is_physical_only(master):
    return bool(PHYSICAL_ONLY.match(master))
