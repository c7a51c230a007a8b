#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import random
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]")
SIZE = re.compile(r"x(p?\d+)(p\d+)?f?_ASAP7_75t_(L|R|SL)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
ANONYMOUS = re.compile(r"^_\d+_$")
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}

# random words for the simulation, in three densities of ones, so that wide gates and compares with a
# constant see both values
WORD = 1024
DENSITIES = (0.5, 1 / 16, 15 / 16)
BITS = WORD * len(DENSITIES)
MASK = (1 << BITS) - 1
# a net whose value is this close to a constant says too little to be matched on it
LEAST_ONES = 48
# seconds for the proof that a frozen net equals a net of the new netlist
PROOF_SECONDS = 60


def db_name(token):
    # odb keeps an escaped identifier's brackets escaped, and a bus bit as written
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


def read_lefs(paths):
    pins = {}
    blocks = set()
    for path in paths:
        master = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                pins[master] = {}
            elif master and words[0] == "CLASS" and words[1] == "BLOCK":
                blocks.add(master)
            elif master and words[0] == "PIN":
                pin = words[1]
                pins[master][pin] = "input"
            elif master and pin and words[0] == "DIRECTION":
                pins[master][pin] = words[1].lower()
            elif master and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                del pins[master][pin]
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return pins, blocks


def read_functions(paths, masters):
    # output functions of the combinational cells that the netlists use, with ~ & | ^ on their pin names
    functions = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    cell = found.group(1) if found.group(1) in masters else None
                    continue
                if cell is None:
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and pin:
                    text = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|").strip()
                    functions.setdefault(cell, {})[pin] = text
    return functions


class Netlist:
    def __init__(self, path, module, pins, blocks):
        self.path = path
        self.pins = pins
        self.blocks = blocks
        self.ports = {}
        self.buses = {}
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.parse(Path(path).read_text(), module)
        for name, (master, connections) in self.cells.items():
            for pin, net in connections.items():
                if self.direction(master, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("", port)
            else:
                self.loads[port].append(("", port))

    def direction(self, master, pin):
        if master not in self.pins or pin not in self.pins[master]:
            sys.exit(f"{self.path}: no LEF pin {master}/{pin}")
        return self.pins[master][pin]

    def parse(self, text, module):
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        tokens = TOKEN.findall(text)
        position = 0
        while position < len(tokens) and not (tokens[position] == "module" and tokens[position + 1] == module):
            position += 1
        if position == len(tokens):
            sys.exit(f"{self.path} does not define module {module}")
        position = tokens.index(";", position) + 1
        while tokens[position] != "endmodule":
            end = tokens.index(";", position)
            statement = tokens[position:end]
            position = end + 1
            if statement[0] in ("input", "output", "inout", "wire"):
                self.declare(statement)
            elif statement[0] == "assign":
                sys.exit(f"{self.path}: assign statements are not handled")
            else:
                self.instance(statement)

    def declare(self, statement):
        width = None
        rest = statement[1:]
        if rest and rest[0] == "[":
            width = (int(rest[1]), int(rest[3]))
            rest = rest[5:]
        for token in rest:
            if token == ",":
                continue
            name = db_name(token)
            if statement[0] in ("input", "output"):
                if width:
                    for bit in range(min(width), max(width) + 1):
                        self.ports[f"{name}[{bit}]"] = statement[0]
                else:
                    self.ports[name] = statement[0]
            if width:
                self.buses[name] = width

    def expression(self, tokens):
        # a net, a bus bit or a concatenation, as a list of nets from the highest bit down
        if not tokens:
            return []
        if tokens[0] == "{":
            nets = []
            depth = 0
            item = []
            for token in tokens[1:-1]:
                if token == "," and depth == 0:
                    nets += self.expression(item)
                    item = []
                    continue
                depth += token == "{"
                depth -= token == "}"
                item.append(token)
            return nets + self.expression(item)
        if "'" in tokens[0]:
            sys.exit(f"{self.path}: a pin is tied to the constant {tokens[0]}")
        name = db_name(tokens[0])
        if len(tokens) == 4 and tokens[1] == "[":
            return [f"{tokens[0].lstrip(chr(92))}[{tokens[2]}]"]
        if name in self.buses:
            high, low = self.buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def instance(self, statement):
        master = statement[0]
        name = db_name(statement[1])
        connections = {}
        position = 3
        while position < len(statement) - 1:
            if statement[position] == ",":
                position += 1
                continue
            pin = statement[position + 1]
            depth = 0
            end = position + 2
            while True:
                depth += statement[end] == "("
                depth -= statement[end] == ")"
                end += 1
                if depth == 0:
                    break
            nets = self.expression(statement[position + 3:end - 1])
            position = end
            if len(nets) == 1 and pin in self.pins.get(master, {}):
                connections[pin] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    connections[f"{pin}[{bit}]"] = net
        self.cells[name] = (master, connections)

    def is_register(self, name):
        master = self.cells[name][0]
        return bool(SEQUENTIAL.match(master)) or master in self.blocks

    def is_buffer(self, name):
        return SIZE.sub("", self.cells[name][0]) == "BUF"

    def inputs(self, name):
        master, connections = self.cells[name]
        return {pin: net for pin, net in connections.items() if self.direction(master, pin) != "output"}


def source_word(key):
    # the same random value for a register output, macro output or port in both netlists
    generator = random.Random(hashlib.sha1(key.encode()).digest())
    value = 0
    for index, density in enumerate(DENSITIES):
        chunk = 0
        for bit in range(WORD):
            chunk |= (generator.random() < density) << bit
        value |= chunk << (index * WORD)
    return value


class Simulation:
    # the value of every net over the random words, with registers, macros and ports as the free sources.
    # A register goes by its name, or by the value of its own inputs where synthesis left it unnamed.
    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = {cell: {pin: compile({"0": "0", "1": "MASK"}.get(text, text), f"{cell}/{pin}", "eval")
                                 for pin, text in pins.items()} for cell, pins in functions.items()}
        self.sources = {}
        self.keys = {}
        unnamed = []
        for name in netlist.cells:
            if netlist.is_register(name):
                if ANONYMOUS.match(name):
                    unnamed.append(name)
                    self.keys[name] = None
                else:
                    self.keys[name] = name
        self.values = {}
        first = {}
        for name in unnamed:
            inputs = netlist.inputs(name)
            first[name] = "unnamed:" + hashlib.sha1(repr(
                [(pin, hex(self.value(net))) for pin, net in sorted(inputs.items())]).encode()).hexdigest()[:16]
        counts = defaultdict(int)
        for key in first.values():
            counts[key] += 1
        for name, key in first.items():
            self.keys[name] = key if counts[key] == 1 else f"ambiguous:{name}"
        self.values = {}

    def source(self, key):
        if key not in self.sources:
            self.sources[key] = source_word(key)
        return self.sources[key]

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            cell, pin = self.netlist.driver.get(current, (None, None))
            if cell is None:
                self.values[current] = 0
            elif not cell:
                self.values[current] = self.source(f"port:{pin}")
            elif self.netlist.is_register(cell):
                key = self.keys[cell]
                self.values[current] = 0 if key is None else self.source(f"register:{key}:{pin}")
            else:
                inputs = self.netlist.inputs(cell)
                pending = [input_net for input_net in inputs.values() if input_net not in self.values]
                if pending:
                    if len(stack) > 200000:
                        sys.exit(f"{self.netlist.path}: loop through {cell}")
                    stack.extend(pending)
                    continue
                master = self.netlist.cells[cell][0]
                if master not in self.functions or pin not in self.functions[master]:
                    sys.exit(f"no Liberty function for {master}/{pin}")
                names = {input_pin: self.values[input_net] for input_pin, input_net in inputs.items()}
                names["MASK"] = MASK
                self.values[current] = eval(self.functions[master][pin], {}, names) & MASK
            stack.pop()
        return self.values[net]

    def sinks(self):
        found = {}
        for name in self.netlist.cells:
            if self.netlist.is_register(name):
                for pin, net in self.netlist.inputs(name).items():
                    found[(self.keys[name], pin)] = self.value(net)
        for port, direction in self.netlist.ports.items():
            if direction == "output":
                found[("", port)] = self.value(port)
        return found


class Proof:
    # a miter of two cones down to registers, macros and ports, for Yosys's SAT solver, because equal
    # values in the simulation can still hide a case that it never drew
    def __init__(self, functions, folder):
        self.functions = functions
        self.folder = folder
        self.folder.mkdir(parents=True, exist_ok=True)
        self.count = 0

    def cone(self, netlist, keys, net, side, wires, inputs, lines):
        stack = [net]
        while stack:
            current = stack[-1]
            if (side, current) in wires:
                stack.pop()
                continue
            cell, pin = netlist.driver.get(current, (None, None))
            if cell is None:
                wires[(side, current)] = "1'b0"
            elif not cell or netlist.is_register(cell):
                key = f"register:{keys[cell]}:{pin}" if cell else f"port:{pin}"
                wires[(side, current)] = inputs.setdefault(key, f"source_{len(inputs)}")
            else:
                inputs_of_cell = netlist.inputs(cell)
                pending = [input_net for input_net in inputs_of_cell.values() if (side, input_net) not in wires]
                if pending:
                    stack.extend(pending)
                    continue
                text = self.functions[netlist.cells[cell][0]][pin]
                if text in ("0", "1"):
                    expression = f"1'b{text}"
                else:
                    expression = re.sub(r"[A-Za-z_]\w*", lambda found: wires[(side, inputs_of_cell[found.group(0)])], text)
                name = f"{side}_{len(lines)}"
                lines.append(f"  wire {name} = {expression};")
                wires[(side, current)] = name
            stack.pop()
        return wires[(side, net)]

    def equal(self, eco, eco_keys, eco_net, frozen, frozen_keys, frozen_net):
        wires = {}
        inputs = {}
        lines = []
        left = self.cone(eco, eco_keys, eco_net, "new", wires, inputs, lines)
        right = self.cone(frozen, frozen_keys, frozen_net, "frozen", wires, inputs, lines)
        ports = list(inputs.values()) + ["differ"]
        text = f"module miter({', '.join(ports)});\n"
        text += "".join(f"  input {name};\n" for name in inputs.values())
        text += "  output differ;\n" + "\n".join(lines) + f"\n  assign differ = {left} ^ {right};\nendmodule\n"
        miter = self.folder / f"miter_{self.count}.v"
        log = self.folder / f"miter_{self.count}.log"
        self.count += 1
        miter.write_text(text)
        subprocess.run(["yosys", "-q", "-l", str(log), "-p",
                        f"read_verilog {miter}; sat -prove differ 0 -timeout {PROOF_SECONDS}"], capture_output=True)
        return log.is_file() and "SUCCESS!" in log.read_text()


def telling(value):
    ones = bin(value).count("1")
    return LEAST_ONES <= ones <= BITS - LEAST_ONES


class Patch:
    def __init__(self, frozen, eco, layout, functions, proof):
        self.frozen = frozen
        self.proof = proof
        self.eco = eco
        self.layout = layout
        self.frozen_values = Simulation(frozen, functions)
        self.eco_values = Simulation(eco, functions)
        self.lines = []
        self.resolved = {}
        self.added = []
        self.reused = set()
        self.refuted = 0
        self.register_nets = {}
        self.frozen_by_key = {key: name for name, key in self.frozen_values.keys.items()}
        self.eco_by_key = {key: name for name, key in self.eco_values.keys.items()}

        # nets of the frozen netlist by value, where the layout still holds their driver
        self.available = defaultdict(list)
        for net, (cell, pin) in frozen.driver.items():
            if not cell or frozen.is_buffer(cell) or frozen.is_register(cell):
                continue
            value = self.frozen_values.value(net)
            target = self.layout_net(cell, pin)
            if target and telling(value):
                self.available[value].append((net, target))

    def layout_net(self, cell, pin):
        if cell not in self.layout.cells:
            return None
        return self.layout.cells[cell][1].get(pin)

    def port_net(self, port):
        # an input port's net, or the net behind the input buffer that placement gave it
        loads = self.layout.loads.get(port, [])
        if len(loads) == 1 and loads[0][0] and self.layout.is_buffer(loads[0][0]):
            return self.layout.cells[loads[0][0]][1]["Y"]
        return port

    def match(self, net):
        # a frozen net of the same value, taken only once the proof holds
        for frozen_net, target in self.available.get(self.eco_values.value(net), [])[:4]:
            if self.proof.equal(self.eco, self.eco_values.keys, net, self.frozen, self.frozen_values.keys, frozen_net):
                return target
            self.refuted += 1
        return None

    def new_net(self):
        return f"eco_net_{len(self.register_nets) + len(self.added)}"

    def resolve(self, net):
        # the layout's net for a net of the new netlist, copying the cone where the layout has none
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.resolved:
                stack.pop()
                continue
            cell, pin = self.eco.driver.get(current, (None, None))
            if cell is None:
                sys.exit(f"{self.eco.path}: {current} has no driver")
            if not cell:
                self.resolved[current] = self.port_net(pin)
                stack.pop()
                continue
            if self.eco.is_register(cell):
                key = self.eco_values.keys[cell]
                if key in self.frozen_by_key:
                    target = self.layout_net(self.frozen_by_key[key], pin)
                    if target is None:
                        sys.exit(f"the layout has no net on {self.frozen_by_key[key]}/{pin}")
                else:
                    target = self.register_nets[(cell, pin)]
                self.resolved[current] = target
                stack.pop()
                continue
            inputs = self.eco.inputs(cell)
            if self.eco.is_buffer(cell):
                if inputs["A"] not in self.resolved:
                    stack.append(inputs["A"])
                    continue
                self.resolved[current] = self.resolved[inputs["A"]]
                stack.pop()
                continue
            match = self.match(current)
            if match:
                self.resolved[current] = match
                self.reused.add(match)
                stack.pop()
                continue
            pending = [input_net for input_net in inputs.values() if input_net not in self.resolved]
            if pending:
                stack.extend(pending)
                continue
            gate = f"eco_gate_{len(self.added)}"
            output = self.new_net()
            self.added.append(gate)
            self.lines.append(f"eco_cell {{{gate}}} {self.eco.cells[cell][0]}")
            self.lines.append(f"eco_connect {{{gate}}} {pin} {{{output}}}")
            for input_pin, input_net in sorted(inputs.items()):
                self.lines.append(f"eco_connect {{{gate}}} {input_pin} {{{self.resolved[input_net]}}}")
            self.resolved[current] = output
            stack.pop()
        return self.resolved[net]

    def build(self):
        frozen_sinks = self.frozen_values.sinks()
        eco_sinks = self.eco_values.sinks()
        frozen_registers = set(self.frozen_by_key)
        eco_registers = set(self.eco_by_key)
        new = sorted(eco_registers - frozen_registers)
        removed = sorted(frozen_registers - eco_registers)
        kept = frozen_registers & eco_registers | {""}
        changed = sorted(sink for sink in eco_sinks if sink[0] in kept and frozen_sinks.get(sink) != eco_sinks[sink])
        dropped = sorted(sink for sink in frozen_sinks if sink[0] in kept and sink not in eco_sinks)
        unsure = sorted(sink for sink in eco_sinks if sink[0] in kept and sink not in changed and
                        eco_sinks[sink] not in (0, MASK) and not telling(eco_sinks[sink]))

        def name(key):
            return self.frozen_by_key.get(key) or self.eco_by_key.get(key) or "port"

        summary = [f"registers and macros: {len(frozen_registers)} frozen, {len(eco_registers)} new",
                   f"new registers: {len(new)}", f"removed registers: {len(removed)}",
                   f"changed register and port inputs: {len(changed)}",
                   f"unchanged inputs near a constant in the simulation: {len(unsure)}"]
        summary += [f"  new {self.eco_by_key[key]}" for key in new]
        summary += [f"  removed {self.frozen_by_key[key]}" for key in removed]
        summary += [f"  changed {name(key)}/{pin}" for key, pin in changed]
        summary += [f"  near a constant {name(key)}/{pin}" for key, pin in unsure]
        # the patch only adds registers and rewires register inputs, so anything else stops it
        summary += [f"  unconnected {name(key)}/{pin}" for key, pin in dropped]
        ports = [pin for key, pin in changed if not key]
        if dropped or removed or ports:
            sys.exit("\n".join(summary + ["the patch can not remove a register, unconnect a pin or change an output port"]))

        # new registers first, so that the cones can name their outputs
        self.lines.append("# new registers")
        for key in new:
            cell = self.eco_by_key[key]
            master, connections = self.eco.cells[cell]
            self.lines.append(f"eco_cell {{{cell}}} {master}")
            for pin in sorted(connections):
                if self.eco.direction(master, pin) == "output":
                    self.register_nets[(cell, pin)] = self.new_net()
                    self.lines.append(f"eco_connect {{{cell}}} {pin} {{{self.register_nets[(cell, pin)]}}}")

        self.lines.append("# cones of the new and changed inputs")
        targets = [(key, pin) for key in new for pin in sorted(self.eco.inputs(self.eco_by_key[key]))] + changed
        for key, pin in targets:
            cell = self.eco_by_key[key]
            target = self.frozen_by_key.get(key, cell)
            net = self.resolve(self.eco.cells[cell][1][pin])
            command = "eco_clock" if pin in CLOCK_PINS else "eco_reconnect"
            self.lines.append(f"{command} {{{target}}} {pin} {{{net}}}")

        summary[5:5] = [f"gates copied: {len(self.added)}", f"frozen nets reused: {len(self.reused)}",
                        f"frozen nets of equal value that the proof refuted: {self.refuted}"]
        return summary


def main():
    parser = argparse.ArgumentParser(description="odb patch for the registers whose input cones changed")
    parser.add_argument("--frozen", type=Path, required=True, help="netlist of the frozen synthesis")
    parser.add_argument("--eco", type=Path, required=True, help="netlist of the new synthesis")
    parser.add_argument("--layout", type=Path, required=True, help="netlist of the frozen layout")
    parser.add_argument("--module", required=True)
    parser.add_argument("--lef", type=Path, nargs="+", required=True)
    parser.add_argument("--liberty", type=Path, nargs="+", required=True)
    parser.add_argument("--patch", type=Path, required=True, help="Tcl to write")
    parser.add_argument("--summary", type=Path, required=True)
    parser.add_argument("--proofs", type=Path, required=True, help="folder for the miters")
    arguments = parser.parse_args()

    pins, blocks = read_lefs(arguments.lef)
    frozen = Netlist(arguments.frozen, arguments.module, pins, blocks)
    eco = Netlist(arguments.eco, arguments.module, pins, blocks)
    layout = Netlist(arguments.layout, arguments.module, pins, blocks)
    masters = {master for netlist in (frozen, eco) for master, _ in netlist.cells.values()}
    functions = read_functions(arguments.liberty, masters)
    patch = Patch(frozen, eco, layout, functions, Proof(functions, arguments.proofs))
    summary = patch.build()
    arguments.patch.write_text("\n".join(patch.lines) + "\n")
    arguments.summary.write_text("\n".join(summary) + "\n")
    print("\n".join(line for line in summary if not line.startswith("  ")))


if __name__ == "__main__":
    main()
