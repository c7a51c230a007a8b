#!/usr/bin/env python3
import argparse
import fnmatch
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

PLATFORM_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
CELL_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "fakeram7_256x32.lef", "fakeregfile_32x46.lef"]
PARTITION = "pud_part"
TOLERANCE_PCT = 0.5

FLOP = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
TIE = re.compile(r"^TIE(HI|LO)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE = re.compile(r"(^|\.)spare_")
FLOP_SUFFIX = re.compile(r"\$_[A-Z0-9_]*_$")
BIT_INDEX = re.compile(r"(\[\d+\])+$")

ENABLE_PINS = {"fakeram7_256x32": ["ce_in"], "fakeregfile_32x46": ["wen_in", "ren_in"]}

CLASSES = ["flops", "clock gates", "clock buffers and inverters", "hold buffers", "repair and port buffers",
           "spare cells", "tie cells", "fill and tap cells", "other gates"]
CLOCK_ROW, SPARE_ROW, PHYSICAL_ROW, NO_UNIT_ROW = "clock network", "spare cells", "fill and tap cells", "no unit"


class Failure(Exception):
    pass


def read_text(path, what):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"{what} {path} is missing")
    try:
        return path.read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise Failure(f"{what} {path} cannot be read: {error}")


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise Failure(f"{where}: '{text}' is not a finite number")
    return value


# inputs

def read_instances(path):
    lines = read_text(path, "instance power").splitlines()
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    if not lines or lines[0].split("\t") != header:
        raise Failure(f"{path} does not start with the header {' '.join(header)}")
    instances = {}
    for number_of_line, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        where = f"{path} line {number_of_line}"
        if len(fields) != len(header):
            raise Failure(f"{where} has {len(fields)} fields, not {len(header)}")
        name, cell = fields[0], fields[1]
        if not name or not cell:
            raise Failure(f"{where} names no instance or cell")
        internal, switching, leakage, total = (number(field, where) * 1e3 for field in fields[2:])
        if abs(internal + switching + leakage - total) > 1e-3 * abs(total) + 1e-9:
            raise Failure(f"{where}: the parts do not add up to the total")
        if name in instances:
            raise Failure(f"{where} repeats the instance {name}")
        instances[name] = {"cell": cell, "internal": internal, "switching": switching, "leakage": leakage,
                           "total": total}
    if not instances:
        raise Failure(f"{path} holds no instance")
    return instances


def tcl_unescape(word):
    if word.startswith('"'):
        if len(word) < 2 or not word.endswith('"'):
            raise ValueError("unbalanced quotes")
        word = word[1:-1]
    return re.sub(r"\\(.)", r"\1", word)


ACTIVITY = re.compile(r'^\s*set\s+("(?:[^"\\]|\\.)*"|\S+)\s+\{\s*(\S+)\s+(\S+)\s*\}\s*$')


def read_activity(path):
    activity = {}
    for number_of_line, line in enumerate(read_text(path, "activity").splitlines(), 1):
        if not re.match(r"\s*set\s", line) or "::so::activity" not in line:
            continue
        where = f"{path} line {number_of_line}"
        match = ACTIVITY.match(line)
        try:
            name = tcl_unescape(match.group(1)) if match else ""
        except ValueError:
            name = ""
        pin = re.fullmatch(r"::so::activity\((.+)\)", name)
        if not match or not pin:
            raise Failure(f"{where} does not parse: {line.strip()[:120]}")
        toggles, high = number(match.group(2), where), number(match.group(3), where)
        if toggles < 0 or not 0 <= high <= 1:
            raise Failure(f"{where} gives a rate below zero or a probability outside 0 to 1")
        activity[pin.group(1)] = (toggles, high)
    if not activity:
        raise Failure(f"{path} sets no activity")
    return activity


def read_figures(path, names):
    try:
        report = json.loads(read_text(path, "sign-off report"))
    except json.JSONDecodeError as error:
        raise Failure(f"{path} is not JSON: {error}")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise Failure(f"{path} holds no figures")
    missing = [name for name in names if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Failure(f"{path} lacks the figures {', '.join(missing)}; did its power check run and pass?")
    status = report.get("checks", {}).get("power", {}).get("status", "not run")
    return {name: float(figures[name]) for name in names} | {"workload_ns": figures.get("workload_ns")}, status


def read_lef_pins(paths):
    directions, blocks = {}, set()
    for path in paths:
        text = read_text(path, "LEF")
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1\s*$", text, re.M | re.S):
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", macro.group(2), re.M | re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                if direction:
                    pins[pin.group(1)] = direction.group(1).upper()
                    pins.setdefault(BIT_INDEX.sub("", pin.group(1)), direction.group(1).upper())
            directions[macro.group(1)] = pins
            if re.search(r"^\s*CLASS BLOCK", macro.group(2), re.M):
                blocks.add(macro.group(1))
    return directions, blocks


# netlist

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, word, constant, digits, mark = match.groups()
        if escaped is not None:
            yield ("escaped", escaped)
        elif word is not None:
            yield ("name", word)
        elif constant is not None:
            yield ("constant", constant)
        elif digits is not None:
            yield ("number", digits)
        else:
            yield ("mark", mark)


class Netlist:
    def __init__(self, path, module_name):
        self.path = path
        self.tokens = list(tokens_of(read_text(path, "netlist")))
        self.position = 0
        self.widths = {}
        self.ports = {}
        self.instances = {}
        self.aliases = []
        self.parse(module_name)

    def fail(self, text):
        raise Failure(f"{self.path}: {text} (token {self.position})")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("end", "")

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end" or value is not None and token[1] != value:
            self.fail(f"expected '{value}', found '{token[1]}'")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def parse(self, module_name):
        starts = {self.tokens[index + 1][1]: index for index, token in enumerate(self.tokens[:-1])
                  if token == ("name", "module")}
        if module_name not in starts and len(starts) != 1:
            self.fail(f"holds no module {module_name} (modules: {', '.join(starts) or 'none'})")
        self.module = module_name if module_name in starts else next(iter(starts))
        self.position = starts[self.module] + 2
        self.module_body()

    def module_body(self):
        self.skip_statement()
        while True:
            kind, word = self.peek()
            if (kind, word) == ("name", "endmodule"):
                return
            if kind not in ("name", "escaped"):
                self.fail(f"unexpected '{word}'")
            if kind == "name" and word in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                self.declaration()
            elif (kind, word) == ("name", "assign"):
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    self.fail("an assign joins buses of different widths")
                self.aliases += [(a, b) for a, b in zip(left, right) if a and b]
            else:
                self.instance()

    def declaration(self):
        kind = self.take()[1]
        width = None
        if self.peek()[1] in ("wire", "reg"):
            self.take()
        if self.peek()[1] == "[":
            self.take()
            high = int(self.take()[1])
            self.take(":")
            low = int(self.take()[1])
            self.take("]")
            width = (high, low)
        while True:
            name = self.take()[1]
            if width:
                self.widths[name] = width
            if kind in ("input", "output", "inout"):
                self.ports[name] = kind
            if self.take()[1] == ";":
                return

    def bits_of(self, name):
        if name not in self.widths:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self):
        kind, word = self.peek()
        if word == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression()
                if self.take()[1] == "}":
                    return bits
        if kind == "constant":
            self.take()
            size = re.match(r"(\d*)'", word).group(1)
            return [None] * int(size or 32)
        if kind == "number":
            self.take()
            return [None] * 32
        if kind not in ("name", "escaped"):
            self.fail(f"unexpected '{word}' in a connection")
        self.take()
        if self.peek()[1] != "[":
            return self.bits_of(word)
        self.take()
        high = int(self.take()[1])
        if self.peek()[1] == ":":
            self.take()
            low = int(self.take()[1])
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{word}[{index}]" for index in range(high, low + step, step)]
        self.take("]")
        return [f"{word}[{high}]"]

    def instance(self):
        master = self.take()[1]
        if self.peek()[1] == "#":
            self.fail(f"parameters on {master} are not expected in a gate-level netlist")
        name = self.take()[1]
        self.take("(")
        pins = []
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            bits = self.expression() if self.peek()[1] != ")" else []
            self.take(")")
            if len(bits) == 1:
                pins.append((pin, bits[0]))
            else:
                pins += [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        if name in self.instances:
            self.fail(f"the instance {name} appears twice")
        self.instances[name] = (master, pins)


class Design:
    """The netlist as drivers and loads of each net, with the cells' pin directions from LEF."""

    def __init__(self, netlist, directions, blocks):
        self.master = {name: master for name, (master, _) in netlist.instances.items()}
        missing = sorted({master for master in self.master.values() if master not in directions})
        if missing:
            raise Failure(f"no LEF gives the pins of {', '.join(missing[:8])}")
        self.blocks = blocks
        parent = {}

        def root(net):
            while parent.get(net, net) != net:
                parent[net] = parent.get(parent[net], parent[net])
                net = parent[net]
            return net

        for left, right in netlist.aliases:
            parent[root(left)] = root(right)
        self.pins, self.driver, self.loads = {}, {}, defaultdict(list)
        self.output_nets, self.input_nets = defaultdict(list), defaultdict(list)
        for name, (master, pins) in netlist.instances.items():
            self.pins[name] = {}
            for pin, net in pins:
                if net is None:
                    continue
                net = root(net)
                self.pins[name][pin] = net
                direction = directions[master].get(pin) or directions[master].get(BIT_INDEX.sub("", pin))
                if direction is None:
                    raise Failure(f"{netlist.path}: {master} has no pin {pin} in its LEF ({name})")
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                    self.output_nets[name].append(net)
                else:
                    self.loads[net].append((name, pin))
                    self.input_nets[name].append(net)
        self.port_net = {}
        for port, kind in netlist.ports.items():
            for bit in netlist.bits_of(port):
                net = self.port_net[bit] = root(bit)
                if kind == "input":
                    self.driver[net] = (None, bit)
                else:
                    self.loads[net].append((None, bit))

    def outputs(self, name):
        return self.output_nets[name]

    def load_instances(self, name):
        return [load for net in self.output_nets[name] for load, _ in self.loads.get(net, [])]

    def driver_instances(self, name):
        return [self.driver[net][0] for net in self.input_nets[name] if net in self.driver]


def is_repeater(master):
    return bool(BUFFER.match(master) or INVERTER.match(master))


def clock_network(design, clock_port):
    if clock_port not in design.port_net:
        raise Failure(f"the netlist has no clock port {clock_port}")
    roots = [design.port_net[clock_port]]
    roots += [design.pins[name]["GCLK"] for name, master in design.master.items()
              if CLOCK_GATE.match(master) and "GCLK" in design.pins[name]]
    cells, seen = set(), set(roots)
    queue = list(roots)
    while queue:
        net = queue.pop()
        for load, _ in design.loads.get(net, []):
            if load is None or load in cells or not is_repeater(design.master[load]):
                continue
            cells.add(load)
            for output in design.outputs(load):
                if output not in seen:
                    seen.add(output)
                    queue.append(output)
    return cells


def below_gate(design, gate, clock_cells):
    flops, buffers, gates = [], [], []
    queue, seen = [design.pins[gate].get("GCLK")], set()
    while queue:
        net = queue.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for load, _ in design.loads.get(net, []):
            if load is None:
                continue
            master = design.master[load]
            if load in clock_cells:
                buffers.append(load)
                queue += design.outputs(load)
            elif FLOP.match(master):
                flops.append(load)
            elif CLOCK_GATE.match(master):
                gates.append(load)
    return flops, buffers, gates


# classes and units

def classify(name, cell, clock_cells, hold_patterns):
    if SPARE.search(name):
        return "spare cells"
    if PHYSICAL.match(cell):
        return "fill and tap cells"
    if TIE.match(cell):
        return "tie cells"
    if CLOCK_GATE.match(cell):
        return "clock gates"
    if FLOP.match(cell):
        return "flops"
    if name in clock_cells:
        return "clock buffers and inverters"
    if BUFFER.match(cell):
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in hold_patterns):
            return "hold buffers"
        return "repair and port buffers"
    return "other gates"


def prefix_of(name):
    return name.split(".", 1)[0] if "." in name else None


def majority(votes):
    if not votes:
        return None
    return max(sorted(votes), key=lambda unit: votes[unit])


def assign_units(design, logic, clock_cells, fixed):
    """Each cell without a unit prefix takes the unit of most of its final loads, then of its drivers."""
    unit = dict(fixed)
    order, logic = list(logic), set(logic)
    contribution = {}

    def terminal(load):
        if load is None or load in clock_cells:
            return ()
        if load in unit and load not in logic:
            return (unit[load],)
        if prefix_of(load):
            return (prefix_of(load),)
        return None

    # forward, through the cones of logic to named loads
    state = {}
    for start in order:
        if start in unit or start in state:
            continue
        state[start] = "open"
        stack = [(start, iter(design.load_instances(start)), Counter())]
        while stack:
            name, loads, votes = stack[-1]
            descended = False
            for load in loads:
                ends = terminal(load)
                if ends is not None:
                    votes.update(ends)
                    continue
                if state.get(load) == "done":
                    votes.update(contribution[load])
                    continue
                if load in unit:
                    votes[unit[load]] += 1
                    continue
                if state.get(load) == "open":
                    continue
                state[load] = "open"
                stack.append((load, iter(design.load_instances(load)), Counter()))
                descended = True
                break
            if descended:
                continue
            stack.pop()
            state[name] = "done"
            chosen = majority(votes)
            # buffers pass on every final load, so a buffer tree counts as its loads
            if is_repeater(design.master[name]):
                contribution[name] = votes
            else:
                contribution[name] = Counter({chosen: 1}) if chosen else Counter()
            if chosen:
                unit[name] = chosen
            if stack:
                stack[-1][2].update(contribution[name])

    # backward, for cells whose loads are ports or their own loop
    pending = [name for name in order if name not in unit]
    while pending:
        progress = []
        for name in pending:
            votes = Counter()
            for driver in design.driver_instances(name):
                passed = set()
                while driver is not None and driver not in unit and driver not in passed \
                        and is_repeater(design.master[driver]) and not prefix_of(driver):
                    passed.add(driver)
                    drivers = design.driver_instances(driver)
                    driver = drivers[0] if drivers else None
                if driver is not None and driver not in clock_cells:
                    found = unit.get(driver) or prefix_of(driver)
                    if found:
                        votes[found] += 1
            if votes:
                progress.append((name, majority(votes)))
        if not progress:
            break
        for name, chosen in progress:
            unit[name] = chosen
        pending = [name for name in pending if name not in unit]
    return unit


def register_name(name):
    return BIT_INDEX.sub("", FLOP_SUFFIX.sub("", name))


# activity lookup

class Activity:
    def __init__(self, rates, design):
        self.rates = {}
        for key, rate in rates.items():
            for separator in ("/", "."):
                instance, _, pin = key.rpartition(separator)
                if instance in design.master:
                    self.rates[(instance, pin)] = rate
                    break
            else:
                self.rates[(None, key)] = rate

    def get(self, instance, pin):
        rate = self.rates.get((instance, pin))
        if rate is None:
            raise Failure(f"the activity gives no rate for {instance}/{pin}")
        return rate


# output

def mw(value):
    return f"{value:.2f}"


def pct(value):
    return "" if value is None else f"{100 * value:.1f}"


class Table:
    def __init__(self, name, title, columns):
        self.name, self.title, self.columns, self.rows = name, title, columns, []

    def add(self, *values):
        self.rows.append(values)

    def cell(self, kind, value):
        if value is None:
            return ""
        if kind == "mw":
            return mw(value)
        if kind == "pct":
            return pct(value)
        return str(value)

    def text(self):
        shown = [[self.cell(kind, value) for (_, kind), value in zip(self.columns, row)] for row in self.rows]
        widths = [max([len(header)] + [len(row[index]) for row in shown])
                  for index, (header, _) in enumerate(self.columns)]
        lines = [self.title]

        def line(values):
            parts = [value.ljust(width) if kind == "text" else value.rjust(width)
                     for value, width, (_, kind) in zip(values, widths, self.columns)]
            return "  ".join(parts).rstrip()

        lines.append(line([header for header, _ in self.columns]))
        lines += [line(row) for row in shown]
        return "\n".join(lines)

    def markdown(self):
        lines = ["| " + " | ".join(header for header, _ in self.columns) + " |",
                 "|" + "|".join("---" if kind == "text" else "---:" for _, kind in self.columns) + "|"]
        lines += ["| " + " | ".join(self.cell(kind, value) for (_, kind), value in zip(self.columns, row)) + " |"
                  for row in self.rows]
        return "\n".join(lines)

    def tsv(self, source):
        def raw(kind, value):
            if value is None:
                return ""
            if kind == "mw":
                return f"{value:.4f}"
            if kind == "pct":
                return f"{100 * value:.2f}"
            return str(value)

        def header_of(header, kind):
            header = header.replace("%", "").replace("mW", "").strip()
            unit = {"mw": "_mw", "pct": "_pct"}.get(kind, "")
            return (re.sub(r"\W+", "_", header).strip("_").lower() or "power") + unit

        headers = [header_of(header, kind) for header, kind in self.columns]
        lines = [f"# generated by scripts/power_report.py from {source}", "\t".join(headers)]
        lines += ["\t".join(raw(kind, value) for (_, kind), value in zip(self.columns, row)) for row in self.rows]
        return "\n".join(lines) + "\n"


def parse_estimates(entries):
    estimates = {}
    for entry in entries:
        cell, _, value = entry.partition("=")
        try:
            estimates[cell] = float(value)
        except ValueError:
            raise Failure(f"--macro-mw takes CELL=MW, not {entry}")
    return estimates


def power_columns():
    return [("internal", "mw"), ("switching", "mw"), ("leakage", "mw"), ("total", "mw")]


def sums(rows):
    return [sum(row[part] for row in rows) for part in ("internal", "switching", "leakage", "total")]


def main():
    parser = argparse.ArgumentParser(description="Where the power of one level goes, from its sign-off power run.")
    parser.add_argument("--name", required=True)
    parser.add_argument("--signoff", help="sign-off folder (default build/signoff/NAME)")
    parser.add_argument("--netlist", help="routed netlist (default build/NAME/final.v)")
    parser.add_argument("--macro-mw", action="append", default=[], metavar="CELL=MW",
                        help="added to each instance of a macro (default fakeram7_256x32=2.0, fakeregfile_32x46=1.5)")
    parser.add_argument("--part-report", default=f"build/signoff/{PARTITION}/report.json")
    parser.add_argument("--clock-mhz", type=float, default=1000.0)
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--hold-names", action="append", default=[], metavar="PATTERN",
                        help="instance names of the resizer's hold buffers (default hold*)")
    parser.add_argument("--lef", action="append", default=[], help="LEF files that give the cells' pins")
    parser.add_argument("--part-lef", default=f"build/{PARTITION}/views/{PARTITION}.lef")
    parser.add_argument("--out", help="output folder (default build/power/NAME)")
    args = parser.parse_args()
    try:
        run(args)
    except Failure as error:
        print(f"POWER FAIL {args.name}: {error}")
        return 1
    except Exception as error:
        print(f"POWER FAIL {args.name}: the script stopped on {type(error).__name__}: {error}")
        raise
    return 0


def run(args):
    signoff = Path(args.signoff or f"build/signoff/{args.name}")
    netlist_path = Path(args.netlist or f"build/{args.name}/final.v")
    out = Path(args.out or f"build/power/{args.name}")
    estimates = {"fakeram7_256x32": 2.0, "fakeregfile_32x46": 1.5} | parse_estimates(args.macro_mw)
    hold_patterns = args.hold_names or ["hold*"]
    clock_hz = args.clock_mhz * 1e6
    if clock_hz <= 0:
        raise Failure("--clock-mhz must be above zero")

    # read everything first
    names = ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
             "leakage_power_mw"]
    figures, status = read_figures(signoff / "report.json", names)
    instances = read_instances(signoff / "power/instances.tsv")
    rates = read_activity(signoff / "activity/activity.tcl")
    netlist = Netlist(netlist_path, args.name)
    masters = {master for master, _ in netlist.instances.values()}
    lefs = args.lef or [PLATFORM_LEF / name for name in CELL_LEFS]
    if PARTITION in masters and not args.lef:
        lefs.append(Path(args.part_lef))
    directions, blocks = read_lef_pins(lefs)
    design = Design(netlist, directions, blocks)
    activity = Activity(rates, design)

    # instances against the netlist
    unplaced = [name for name, row in instances.items()
                if name not in design.master and not PHYSICAL.match(row["cell"])]
    if unplaced:
        raise Failure(f"instances.tsv holds {len(unplaced)} instances that the netlist lacks, such as {unplaced[0]}")
    unpowered = [name for name in design.master if name not in instances]
    if unpowered:
        raise Failure(f"the netlist holds {len(unpowered)} instances that instances.tsv lacks, such as {unpowered[0]}")
    changed = [name for name, master in design.master.items() if instances[name]["cell"] != master]
    if changed:
        raise Failure(f"instances.tsv and the netlist give {changed[0]} different cells")

    # macro estimates
    macros = sorted(name for name, master in design.master.items() if master in blocks)
    if PARTITION in {design.master[name] for name in macros}:
        part_figures, _ = read_figures(Path(args.part_report), ["power_mw"])
        estimates[PARTITION] = part_figures["power_mw"]
    lacking = sorted({design.master[name] for name in macros if design.master[name] not in estimates})
    if lacking:
        raise Failure(f"no estimate for the macros {', '.join(lacking)}; give --macro-mw CELL=MW")
    estimate = {name: estimates[design.master[name]] for name in macros}

    # totals
    clock_cells = clock_network(design, args.clock_port)
    logic = [name for name in instances if name not in estimate]
    power = {name: instances[name]["total"] + estimate.get(name, 0.0) for name in instances}
    total = sum(power.values())
    macro_total = sum(power[name] for name in macros)
    group = {}
    for name in logic:
        cell = instances[name]["cell"]
        group[name] = "clock" if name in clock_cells or CLOCK_GATE.match(cell) else "sequential" if FLOP.match(cell) \
            else "combinational"
    recomputed = {
        "power_mw": total, "macro_power_mw": macro_total,
        "clock_power_mw": sum(power[name] for name in logic if group[name] == "clock"),
        "sequential_power_mw": sum(power[name] for name in logic if group[name] == "sequential"),
        "combinational_power_mw": sum(power[name] for name in logic if group[name] == "combinational"),
        "leakage_power_mw": sum(row["leakage"] for row in instances.values()),
    }
    totals = Table("totals", f"Totals of {args.name} (mW)",
                   [("figure", "text"), ("recomputed", "mw"), ("report", "mw"), ("difference %", "signed")])
    rows = [("total", "power_mw"), ("macros", "macro_power_mw"), ("logic", None), ("clock", "clock_power_mw"),
            ("sequential", "sequential_power_mw"), ("combinational", "combinational_power_mw"),
            ("leakage", "leakage_power_mw")]
    for label, key in rows:
        mine = recomputed[key] if key else total - macro_total
        theirs = figures[key] if key else figures["power_mw"] - figures["macro_power_mw"]
        difference = f"{100 * (mine - theirs) / theirs:+.2f}" if theirs else ""
        totals.add(label, mine, theirs, difference)
    deviation = abs(total - figures["power_mw"]) / figures["power_mw"] * 100 if figures["power_mw"] else math.inf

    # by class
    class_of = {name: classify(name, instances[name]["cell"], clock_cells, hold_patterns) for name in logic}
    by_class = Table("classes", f"Logic of {args.name} by cell class (mW)", [("class", "text"), ("cells", "count")] +
                     power_columns())
    for label in CLASSES:
        members = [instances[name] for name in logic if class_of[name] == label]
        by_class.add(label, len(members), *sums(members))
    by_class.add("logic", len(logic), *sums([instances[name] for name in logic]))

    # buffer names, so the split into hold and repair can be judged
    stems = defaultdict(Counter)
    for name in logic:
        if class_of[name] in ("hold buffers", "repair and port buffers"):
            stems[class_of[name]][re.sub(r"\d+", "N", re.sub(r"\d+$", "", name) or name)] += 1

    # by unit
    fixed = {name: CLOCK_ROW for name in clock_cells}
    for name in logic:
        if name in clock_cells:
            continue
        if class_of[name] == "spare cells":
            fixed[name] = SPARE_ROW
        elif class_of[name] == "fill and tap cells":
            fixed[name] = PHYSICAL_ROW
        elif prefix_of(name):
            fixed[name] = prefix_of(name)
    fixed |= {name: prefix_of(name) or name for name in macros}
    unit = assign_units(design, [name for name in logic if name in design.master], clock_cells, fixed)
    by_unit_members = defaultdict(list)
    for name in logic:
        by_unit_members[unit.get(name, NO_UNIT_ROW)].append(instances[name])
    special = [CLOCK_ROW, SPARE_ROW, PHYSICAL_ROW, NO_UNIT_ROW]
    by_unit = Table("units", f"Logic of {args.name} by unit (mW)",
                    [("unit", "text"), ("cells", "count")] + power_columns())
    ordered = sorted((label for label in by_unit_members if label not in special),
                     key=lambda label: -sum(row["total"] for row in by_unit_members[label]))
    for label in ordered + [label for label in special if label in by_unit_members]:
        by_unit.add(label, len(by_unit_members[label]), *sums(by_unit_members[label]))
    by_unit.add("logic", len(logic), *sums([instances[name] for name in logic]))

    # register banks
    flops = [name for name in logic if class_of[name] == "flops"]
    banks = defaultdict(list)
    for name in flops:
        banks[register_name(name)].append(name)

    def load_rate(name):
        outputs = [pin for pin in ("Q", "QN") if pin in design.pins[name] or (name, pin) in activity.rates]
        if not outputs:
            raise Failure(f"the flop {name} has no Q or QN pin")
        return activity.get(name, outputs[0])[0] / clock_hz

    def edge_rate(name, pin):
        return activity.get(name, pin)[0] / (2 * clock_hz)

    registers = Table("registers", f"Register banks of {args.name}", [("register", "text"), ("bits", "count"),
                      ("mW", "mw"), ("load duty %", "pct"), ("clock duty %", "pct")])
    ranked = sorted(banks.items(), key=lambda item: (-sum(power[name] for name in item[1]), item[0]))
    rest = []
    for register, members in ranked:
        if len(members) < 8:
            rest.append(members)
            continue
        registers.add(register, len(members), sum(power[name] for name in members),
                      sum(map(load_rate, members)) / len(members),
                      sum(edge_rate(name, "CLK") for name in members) / len(members))
    if rest:
        members = [name for bank in rest for name in bank]
        registers.add(f"{len(rest)} smaller banks", len(members), sum(power[name] for name in members),
                      sum(map(load_rate, members)) / len(members),
                      sum(edge_rate(name, "CLK") for name in members) / len(members))
    registers.add("flops", len(flops), sum(power[name] for name in flops), None, None)

    # clock gates
    gates = Table("clock_gates", f"Clock gates of {args.name}", [("clock gate", "text"), ("enable duty %", "pct"),
                  ("edge duty %", "pct"), ("flops", "count"), ("flops mW", "mw"), ("clock buffers", "count"),
                  ("buffers mW", "mw"), ("gate mW", "mw")])
    gated = set()
    for name in sorted(name for name in logic if CLOCK_GATE.match(instances[name]["cell"])):
        below, buffers, nested = below_gate(design, name, clock_cells)
        gated.update(below)
        label = name + (f" (and {len(nested)} gates)" if nested else "")
        gates.add(label, activity.get(name, "ENA")[1], edge_rate(name, "GCLK"),
                  len(below), sum(power[flop] for flop in below),
                  len(buffers), sum(power[buffer] for buffer in buffers), power[name])
    ungated = [name for name in flops if name not in gated]
    gated_buffers = {buffer for gate in logic if CLOCK_GATE.match(instances[gate]["cell"])
                     for buffer in below_gate(design, gate, clock_cells)[1]}
    trunk = [name for name in clock_cells if name not in gated_buffers]
    gates.add(f"ungated ({args.clock_port})", None, None, len(ungated), sum(power[name] for name in ungated),
              len(trunk), sum(power[name] for name in trunk), None)

    # macros
    macro_table = Table("macros", f"Macros of {args.name} (mW)", [("instance", "text"), ("cell", "text"),
                        ("internal", "mw"), ("switching", "mw"), ("leakage", "mw"), ("estimate", "mw"), ("total", "mw"),
                        ("ce_in %", "pct"), ("wen_in %", "pct"), ("ren_in %", "pct")])
    for name in macros:
        row, cell = instances[name], design.master[name]
        duty = {pin: activity.get(name, pin)[1] for pin in ENABLE_PINS.get(cell, [])}
        macro_table.add(name, cell, row["internal"], row["switching"], row["leakage"], estimate[name], power[name],
                        duty.get("ce_in"), duty.get("wen_in"), duty.get("ren_in"))
    macro_table.add("macros", "", *(sum(instances[name][part] for name in macros)
                                    for part in ("internal", "switching", "leakage")),
                    sum(estimate.values()), macro_total, None, None, None)

    # notes
    workload = f", workload {figures['workload_ns']:g} ns" if figures["workload_ns"] else ""
    used = {design.master[name] for name in macros}
    given = ", ".join(f"{cell} {value:g} mW" for cell, value in sorted(estimates.items()) if cell in used)
    notes = [
        f"Power check of {signoff}: {status}{workload}, clock {args.clock_mhz:g} MHz.",
        f"Macro estimates: {given or 'none'}.",
        f"Recomputed total {total:.3f} mW against the report's {figures['power_mw']:.3f} mW "
        f"({deviation:.2f}%, limit {TOLERANCE_PCT}%).",
        f"Clock network: {len(clock_cells)} buffers and inverters reached from port {args.clock_port} "
        "and from every clock gate's GCLK.",
        f"Hold buffers are instances named {' or '.join(hold_patterns)} that are buffers off the clock network.",
    ]
    for label in ("hold buffers", "repair and port buffers"):
        if stems[label]:
            common = ", ".join(f"{stem} {count}" for stem, count in stems[label].most_common(8))
            notes.append(f"Names of the {label} (digits as N): {common}.")
    unassigned = len(by_unit_members.get(NO_UNIT_ROW, []))
    notes.append("Cells without a unit prefix take the unit of most of their final loads (through buffers), or else of "
                 f"their drivers. Clock gates stay in their own unit. {unassigned} cells reach no unit.")
    notes.append("Load duty is Q toggles per cycle. Clock duty is the share of cycles with an edge at CLK.")

    # print and write
    tables = [totals, by_class, by_unit, registers, gates, macro_table]
    print("\n\n".join(table.text() for table in tables))
    print()
    for line in notes:
        print(line)
    out.mkdir(parents=True, exist_ok=True)
    for table in tables:
        (out / f"{table.name}.tsv").write_text(table.tsv(signoff))
    summary = [f"<!-- generated by scripts/power_report.py from {signoff} and {netlist_path} -->", "",
               f"# Power of {args.name}", "",
               f"The level draws {total:.2f} mW at {args.clock_mhz:g} MHz on the workload of its power check, "
               f"{macro_total:.2f} mW of it in macros and {total - macro_total:.2f} mW in logic.", "",
               "## Totals", "", totals.markdown(), "",
               "## Logic by cell class", "", by_class.markdown(), "",
               "## Logic by unit", "", by_unit.markdown(), "",
               "## Notes", "", *[f"- {line}" for line in notes], ""]
    (out / "summary.md").write_text("\n".join(summary))
    print(f"Tables written to {out}")
    if deviation > TOLERANCE_PCT:
        raise Failure(f"the recomputed total {total:.3f} mW differs from power_mw {figures['power_mw']:.3f} mW "
                      f"by {deviation:.2f}%, more than {TOLERANCE_PCT}%")


if __name__ == "__main__":
    sys.exit(main())
