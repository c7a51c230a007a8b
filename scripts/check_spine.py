#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

PARTITIONS = ["u_part0", "u_part1", "u_part2", "u_part3"]
INPUTS = {"rst_n": 1, "in_valid": 1, "in_kind": 2, "in_last": 1, "in_data": 32}
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")


def fail(message):
    print(f"SPINE FAIL: {message}")
    sys.exit(1)


def bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [bit.strip() for bit in expression[1:-1].split(",") if bit.strip()]
    return [expression] if expression else []


def read_netlist(path):
    try:
        text = path.read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    body = text.split("\n", 1)[1] if text.startswith("module") else text
    cells = {}
    drivers = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {pin: bits(nets) for pin, nets in CONNECTION.findall(pins)}
        cells[name] = (master, connections)
        for pin, nets in connections.items():
            if pin in OUTPUT_PINS and len(nets) == 1:
                drivers[nets[0]] = name
    return cells, drivers


def source_register(net, cells, drivers):
    seen = []
    while True:
        name = drivers.get(net)
        if name is None:
            return None, seen
        master, connections = cells[name]
        seen.append(name)
        if master.startswith(("DFF", "SDF")):
            return name, seen
        if master.startswith(("BUF", "INV")) and len(connections.get("A", [])) == 1:
            net = connections["A"][0]
            continue
        return None, seen


def main():
    parser = argparse.ArgumentParser(description="Each partition's spine inputs come from registers of its own.")
    parser.add_argument("--netlist", type=Path, default=Path("build/pud_top_lp/synth.v"))
    options = parser.parse_args()
    cells, drivers = read_netlist(options.netlist)

    shared = []
    checked = 0
    for port, width in INPUTS.items():
        for bit in range(width):
            sources = {}
            for part in PARTITIONS:
                if part not in cells:
                    fail(f"{options.netlist} has no instance {part}")
                nets = cells[part][1].get(port)
                if nets is None or len(nets) != width:
                    fail(f"{part}.{port} is not connected as {width} bits in {options.netlist}")
                net = nets[width - 1 - bit]
                register, path = source_register(net, cells, drivers)
                if register is None:
                    fail(f"{part}.{port}[{bit}] on {net} is driven by no register (through {' '.join(path) or 'nothing'})")
                sources[part] = register
            checked += 1
            owners = {}
            for part, register in sources.items():
                owners.setdefault(register, []).append(part)
            for register, parts in owners.items():
                if len(parts) > 1:
                    shared.append(f"{port}[{bit}] of {', '.join(parts)} from {register}")
    for line in shared[:20]:
        print(f"shared: {line}")
    if shared:
        fail(f"{len(shared)} of {checked} spine input bits reach several partitions from one register")
    print(f"SPINE PASS: {checked} spine input bits, each partition's from a register of its own ({options.netlist})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
