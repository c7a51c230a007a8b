#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
KIT_MODELS = ["asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_AO_RVT_TT_201020.v",
              "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
PARTITIONS = ["u_part0", "u_part1", "u_part2", "u_part3"]
CHAINS = 8
SNAPSHOTS = 32
MARGIN = 48

MODULE = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.M | re.S)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}
VT = re.compile(r"\b(\w+_ASAP7_75t_)(SL|L|R)\b")

# the kit's timing blocks are not simulated, and Icarus says so once for every ifnone path
NOISE = re.compile(r"sorry: ifnone|Timing checks are not supported")


def fail(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


def plain(name):
    # odb escapes brackets in names, and the netlist writes the same name as an escaped identifier
    return name.lstrip("\\").replace("\\[", "[").replace("\\]", "]")


def read(path, what):
    if not path.is_file():
        fail(f"missing {what} {path}")
    return path.read_text()


def instances(path, module):
    text = read(path, "netlist")
    for match in MODULE.finditer(text):
        if match.group(1) == module:
            found = {}
            for master, name in INSTANCE.findall(match.group(2)):
                if master not in KEYWORDS:
                    found[plain(name)] = master
            return found
    fail(f"{path} does not define module {module}")


# a chain list has a header line 'chain K: ENTRY, N flops, scan_out[K]' for each chain, then the level's own flops
# from ENTRY to scan_out, one a line; at the top ENTRY is u_part3/scan_out[K], and the chain comes there from
# scan_in[K] through chain K of every partition in turn, as the RTL connects them
HEADER = re.compile(r"^chain (\d+): (scan_in\[(\d+)\]|(\w+)/scan_out\[(\d+)\]), (\d+) flops, scan_out\[(\d+)\]$")


def read_chains(path, level):
    chains = {}
    current = None
    for number, line in enumerate(read(path, "chain list").splitlines(), 1):
        if not line.strip():
            continue
        header = HEADER.match(line.strip())
        if header:
            current = int(header.group(1))
            if current in chains:
                fail(f"{path}:{number}: chain {current} is listed twice")
            if {int(index) for index in header.group(3, 5, 7) if index is not None} != {current}:
                fail(f"{path}:{number}: chain {current} names the pins of another chain")
            entry_block = header.group(4)
            if (level == "pud_part") != (entry_block is None) or entry_block not in (None, PARTITIONS[-1]):
                fail(f"{path}:{number}: chain {current} does not start where a chain of {level} starts")
            chains[current] = {"count": int(header.group(6)), "flops": []}
            continue
        words = line.split()
        if current is None or len(words) != 1:
            fail(f"{path}:{number}: cannot read '{line.strip()}'")
        chains[current]["flops"].append(plain(words[0]))
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    for chain, entry in chains.items():
        if len(entry["flops"]) != entry["count"]:
            fail(f"{path}: chain {chain} declares {entry['count']} flops and lists {len(entry['flops'])}")
    return {chain: entry["flops"] for chain, entry in chains.items()}


def scan_flops(path, module):
    return {name for name, master in instances(path, module).items() if master.startswith("SDFH")}


def expand(arguments):
    level = arguments.level
    own = scan_flops(arguments.netlist, level)
    chains = read_chains(arguments.chains, level)
    paths = {chain: [(name,) for name in names] for chain, names in chains.items()}
    expected = {(name,) for name in own}
    if level == "pud_top":
        blocks = instances(arguments.netlist, level)
        missing = [name for name in PARTITIONS if blocks.get(name) != "pud_part"]
        if missing:
            fail(f"{arguments.netlist} has no partition {missing[0]}")
        part_chains = read_chains(arguments.part_chains, "pud_part")
        part_flops = scan_flops(arguments.part_netlist, "pud_part")
        for chain in paths:
            paths[chain] = [(part, name) for part in PARTITIONS for name in part_chains[chain]] + paths[chain]
        expected |= {(part, name) for part in PARTITIONS for name in part_flops}

    # every element a scan flop of its netlist, each on exactly one chain
    seen = {}
    for chain, order in paths.items():
        for position, path in enumerate(order):
            if path not in expected:
                fail(f"chain {chain} names {'/'.join(path)}, which is no scan flop of the netlist")
            if path in seen:
                fail(f"{'/'.join(path)} is on chain {seen[path][0]} and chain {chain}")
            seen[path] = (chain, position)
    left = sorted(expected - set(seen))
    if left:
        fail(f"{len(left)} scan flops are on no chain, such as {'/'.join(left[0])}")
    return paths


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def write_bench(paths, folder, cycles):
    longest = max(len(order) for order in paths.values())
    lines = [f"localparam CYCLES = {cycles};",
             f"localparam SNAPSHOT_FIRST = {longest};",
             f"localparam SNAPSHOT_COUNT = {SNAPSHOTS};"]
    for chain, order in paths.items():
        lines.append(f"wire [{max(len(order), 1) - 1}:0] probe_{chain};")
        for position, path in enumerate(order):
            lines.append(f"assign probe_{chain}[{position}] = dut.{'.'.join(escaped(part) for part in path)}.QN;")
    lines.append("task dump_probes(input integer file, input integer cycle);")
    lines.append("begin")
    for chain in paths:
        lines.append(f'    $fdisplay(file, "PROBE %0d {chain} %b", cycle, probe_{chain});')
    lines.append("end")
    lines.append("endtask")
    (folder / "scan_probes.vh").write_text("\n".join(lines) + "\n")


def write_stimulus(folder, cycles, seed):
    patterns = []
    for chain in range(CHAINS):
        generator = random.Random(f"{seed}-{chain}")
        patterns.append([generator.getrandbits(1) for _ in range(cycles)])
    rows = ["".join(str(patterns[chain][cycle]) for chain in reversed(range(CHAINS))) for cycle in range(cycles)]
    (folder / "scan_stimulus.mem").write_text("\n".join(rows) + "\n")
    return patterns


def run(command, folder, timeout, what):
    try:
        done = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{what} did not finish within {timeout} s")
    log = folder / f"{what}.log"
    log.write_text(" ".join(command) + "\n" + done.stdout + done.stderr)
    return done, log


def build(arguments, folder):
    # the kit ships RVT models only, and LVT and SLVT cells have the same function, so the copy of each
    # netlist under the build folder names the RVT cell instead
    netlists = [arguments.netlist] + ([arguments.part_netlist] if arguments.level == "pud_top" else [])
    sources = []
    for index, netlist in enumerate(netlists):
        copy = folder / f"netlist{index}.v"
        copy.write_text(VT.sub(lambda match: match.group(1) + "R", read(netlist, "netlist")))
        sources.append(copy)
    models = sorted((ROOT / "models").glob("*.v"))
    if not models:
        fail("no macro models in models/")
    kit = [KIT / name for name in KIT_MODELS]
    for path in kit:
        read(path, "cell model")
    bench = ROOT / "tb/probe/scan_tb.v"
    read(bench, "bench")

    # the kit files set their own timescale, so they come last
    command = ["iverilog", "-g2012", "-s", "scan_tb", f"-DSCAN_DUT={arguments.level}", "-I", str(folder),
               "-o", str(folder / "scan.vvp"), str(bench), *map(str, sources), *map(str, models), *map(str, kit)]
    done, log = run(command, folder, arguments.timeout, "build")
    messages = [line for line in (done.stdout + done.stderr).splitlines() if line.strip() and not NOISE.search(line)]
    for line in messages[:20]:
        print(line)
    if done.returncode:
        fail(f"the bench does not build, see {log}")


def lag_of(sent, received, polarity):
    # the smallest shift at which scan_out repeats scan_in, over at least MARGIN / 2 cycles
    for lag in range(len(received) - MARGIN // 2):
        if all(received[cycle] == str(sent[cycle - lag] ^ polarity) for cycle in range(lag, len(received))):
            return lag
    return None


def judge(paths, patterns, result, cycles):
    text = read(result, "simulation result")
    lines = text.splitlines()
    if not lines or lines[-1] != "DONE":
        fail(f"the simulation ended without its completion marker, see {result}")
    received = {chain: [] for chain in paths}
    snapshots = {chain: {} for chain in paths}
    for line in lines[:-1]:
        words = line.split()
        if len(words) == 3 and words[0] == "OUT" and len(words[2]) == CHAINS:
            for chain in paths:
                received[chain].append(words[2][CHAINS - 1 - chain].lower())
        elif len(words) == 4 and words[0] == "PROBE":
            snapshots[int(words[2])][int(words[1])] = words[3][::-1].lower()
        else:
            fail(f"cannot read '{line}' in {result}")

    failures = 0
    for chain, order in sorted(paths.items()):
        length = len(order)
        sent = patterns[chain]
        if len(received[chain]) != cycles:
            fail(f"chain {chain} has {len(received[chain])} output cycles, not {cycles}")

        # every SDFH stage inverts (QN = !SI in shift), so flop i holds scan_in inverted when i is even, and
        # scan_out gives scan_in back inverted when the chain is odd
        measured = lag_of(sent, received[chain], length % 2)
        inverted = measured is None
        if inverted:
            measured = lag_of(sent, received[chain], 1 - length % 2)
        problems = []
        if measured is None:
            problems.append("scan_out never repeats scan_in, so the chain is broken")
        elif measured != length:
            problems.append(f"scan_out repeats scan_in{' inverted' if inverted else ''} after {measured} cycles, "
                            f"so the chain is {'short' if measured < length else 'long'}")
        elif inverted:
            problems.append("scan_out repeats scan_in inverted, so an inverting cell lies on the chain")

        # flop i, read before edge s, holds the bit sent in cycle s - 1 - i
        wrong = []
        for cycle, bits in sorted(snapshots[chain].items()):
            if len(bits) != max(length, 1):
                fail(f"chain {chain} has {len(bits)} probes, not {length}")
            for position in range(length):
                expected = str(sent[cycle - 1 - position] ^ (1 - position % 2))
                if bits[position] != expected:
                    wrong.append(position)
        if len(snapshots[chain]) != SNAPSHOTS:
            fail(f"chain {chain} has {len(snapshots[chain])} snapshots, not {SNAPSHOTS}")
        if wrong:
            positions = sorted(set(wrong))
            names = ", ".join(f"{position} ({'/'.join(order[position])})" for position in positions[:4])
            problems.append(f"{len(positions)} flops do not hold the bit of their listed position, first {names}")

        measured_text = "none" if measured is None else str(measured)
        print(f"SCAN chain {chain} length {length} measured {measured_text} "
              f"{'PASS' if not problems else 'FAIL'}")
        for problem in problems:
            print(f"    {problem}")
        failures += bool(problems)
    return failures


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of every chain in Icarus")
    parser.add_argument("--level", choices=["pud_part", "pud_top"], required=True)
    parser.add_argument("--netlist", type=Path, help="default build/LEVEL/final.v")
    parser.add_argument("--chains", type=Path, help="default build/LEVEL/scan_chains.txt")
    parser.add_argument("--part-netlist", type=Path, default=ROOT / "build/pud_part/final.v")
    parser.add_argument("--part-chains", type=Path, default=ROOT / "build/pud_part/scan_chains.txt")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=7200, help="seconds for each tool")
    parser.add_argument("--out", type=Path, help="default build/targets/scan/LEVEL")
    arguments = parser.parse_args()
    arguments.netlist = arguments.netlist or ROOT / f"build/{arguments.level}/final.v"
    arguments.chains = arguments.chains or ROOT / f"build/{arguments.level}/scan_chains.txt"
    folder = Path(os.path.abspath(arguments.out or ROOT / f"build/targets/scan/{arguments.level}"))
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "scan_result.txt").unlink(missing_ok=True)

    start = time.monotonic()
    paths = expand(arguments)
    longest = max(len(order) for order in paths.values())
    if not longest:
        fail("every chain is empty")
    cycles = longest + MARGIN
    print(f"SCAN {arguments.level}: {sum(len(order) for order in paths.values())} flops on {CHAINS} chains, "
          f"longest {longest}, {cycles} shift cycles")
    write_bench(paths, folder, cycles)
    patterns = write_stimulus(folder, cycles, arguments.seed)
    build(arguments, folder)
    done, log = run(["vvp", "-n", str(folder / "scan.vvp")], folder, arguments.timeout, "simulate")
    if done.returncode:
        fail(f"the simulation ended with status {done.returncode}, see {log}")
    failures = judge(paths, patterns, folder / "scan_result.txt", cycles)
    seconds = time.monotonic() - start
    if failures:
        fail(f"{failures} of {CHAINS} chains at {arguments.level}, see {folder}")
    print(f"SCAN PASS {arguments.level}, {CHAINS} chains in {seconds:.0f} s")


if __name__ == "__main__":
    main()
