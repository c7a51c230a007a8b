#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RUNS = ["+test=workload", "+test=backtoback", "+test=stalls +seed=1"]
EVENT = re.compile(r"(RESET|PILOT|FLOOR|PARTIAL|LLR)((?: \w+=\d+)+)")

# A partial counts only when llr_ready was high from this many cycles before it until its LLR word,
# so that words queued behind an earlier stall have left the output FIFO.
CLEAR_CYCLES = 64


def sources(source):
    rtl = sorted(source.glob("rtl/*.v")) + sorted(source.glob("rtl/*.sv"))
    models = sorted(source.glob("models/*.v"))
    bench = [source / "tb/probe/icg_model.v", source / "tb/pud_tb.sv", source / "tb/probe/latency_tb.sv"]
    missing = [str(path) for path in bench if not path.is_file()]
    if not rtl or missing:
        sys.exit(f"LATENCY FAIL: no RTL or bench under {source}: {' '.join(missing) or 'rtl/*.v'}")
    return [str(path) for path in rtl + models + bench]


def build(simulator, folder, source):
    folder.mkdir(parents=True, exist_ok=True)
    if simulator == "verilator":
        command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "-j", "2", "--Mdir", str(folder / "obj"), "--top-module", "latency_tb",
                   "-o", "probe", *sources(source)]
        program = [str(folder / "obj" / "probe")]
    else:
        timescale = folder / "timescale.v"
        timescale.write_text("`timescale 1ns/1ps\n")
        command = ["iverilog", "-g2012", "-o", str(folder / "probe.vvp"), "-s", "latency_tb",
                   str(timescale), *sources(source)]
        program = ["vvp", "-n", str(folder / "probe.vvp")]
    log = folder / "build.log"
    with open(log, "w") as handle:
        done = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if done.returncode:
        sys.exit(f"LATENCY FAIL: the probe does not build, see {log}")
    return program


def simulate(program, plusargs, log):
    command = [*program, *plusargs.split(), "+period_ns=1"]
    try:
        done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        sys.exit(f"LATENCY FAIL: {plusargs} gave no verdict within 30 minutes")
    log.write_text(done.stdout + done.stderr)
    lines = [line.strip() for line in done.stdout.splitlines() if line.strip()]
    verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    if done.returncode or "BENCH FAIL" in verdicts or "BENCH PASS" not in verdicts:
        sys.exit(f"LATENCY FAIL: the run {plusargs} did not pass its bench, see {log}")
    return lines


def measure(lines):
    pilots = {part: [] for part in range(4)}
    partials = []
    estimation = []
    partial_to_llr = []
    for line in lines:
        match = EVENT.fullmatch(line)
        if not match:
            if line.split(" ")[0] in ("RESET", "PILOT", "FLOOR", "PARTIAL", "LLR"):
                raise ValueError(f"cannot parse the line {line!r}")
            continue
        kind = match[1]
        fields = {key: int(value) for key, value in re.findall(r"(\w+)=(\d+)", match[2])}
        try:
            cycle = fields["cycle"]
            if kind == "RESET":
                pilots = {part: [] for part in range(4)}
                partials = []
            elif kind == "PILOT":
                pilots[fields["part"]].append(cycle)
            elif kind == "FLOOR":
                if not pilots[fields["part"]]:
                    raise ValueError(f"pt_floor of partition {fields['part']} at cycle {cycle} follows no last pilot")
                estimation.append((fields["part"], pilots[fields["part"]].pop(0), cycle))
            elif kind == "PARTIAL":
                partials.append(cycle)
            else:
                if not partials:
                    raise ValueError(f"LLR word at cycle {cycle} follows no partial")
                start = partials.pop(0)
                if fields["ready_low"] < start - CLEAR_CYCLES:
                    partial_to_llr.append((start, cycle))
        except KeyError as missing:
            raise ValueError(f"no field {missing} in the line {line!r}") from None
    left = [f"partition {part}" for part, cycles in pilots.items() if cycles]
    if left:
        raise ValueError(f"last pilot without pt_floor in {', '.join(left)}")
    if partials:
        raise ValueError(f"{len(partials)} partials without an LLR word")
    return estimation, partial_to_llr


def main():
    parser = argparse.ArgumentParser(description="Estimation and partial-to-LLR latency of pud_top, measured on the RTL.")
    parser.add_argument("--sim", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--limit-est", type=int, default=1500, help="cycles from the last pilot to pt_floor")
    parser.add_argument("--limit-llr", type=int, default=12, help="cycles from pt_valid to the LLR word")
    parser.add_argument("--run", action="append", help="plusargs of one bench run, repeatable")
    parser.add_argument("--case-dir", help="folder of the case files, default tests/cases")
    parser.add_argument("--build", default="build/tb/latency", help="folder for the probe and its logs")
    parser.add_argument("--source", type=Path, default=ROOT,
                        help="folder that holds rtl/, models/ and tb/, for example the ECO's patched copy")
    options = parser.parse_args()

    folder = ROOT / options.build / options.sim
    program = build(options.sim, folder, options.source.resolve())
    failures = []
    total_estimation = total_llr = 0
    print(f"{'run':<24} {'estimations':>11} {'max cycles':>10} {'partials':>9} {'max cycles':>10}")
    for plusargs in options.run or RUNS:
        log = folder / (re.sub(r"[^\w.=-]+", "_", plusargs.strip("+")) + ".log")
        extra = f" +case_dir={options.case_dir}" if options.case_dir else ""
        try:
            estimation, partial_to_llr = measure(simulate(program, plusargs + extra, log))
        except ValueError as error:
            sys.exit(f"LATENCY FAIL: cannot read the events of {plusargs}: {error}")
        if not estimation or not partial_to_llr:
            sys.exit(f"LATENCY FAIL: the run {plusargs} shows no {'estimation' if not estimation else 'partial'} events")
        worst_estimation = max(end - start for _, start, end in estimation)
        worst_llr = max(end - start for start, end in partial_to_llr)
        total_estimation += len(estimation)
        total_llr += len(partial_to_llr)
        print(f"{plusargs:<24} {len(estimation):>11} {worst_estimation:>10} {len(partial_to_llr):>9} {worst_llr:>10}")
        for part, start, end in estimation:
            if end - start > options.limit_est:
                failures.append(f"{plusargs}: partition {part}, last pilot at cycle {start}, pt_floor at {end},"
                                f" {end - start} cycles against {options.limit_est}")
        for start, end in partial_to_llr:
            if end - start > options.limit_llr:
                failures.append(f"{plusargs}: partial at cycle {start}, LLR word at {end},"
                                f" {end - start} cycles against {options.limit_llr}")
    for line in failures[:20]:
        print(line)
    if failures:
        print(f"LATENCY FAIL: {len(failures)} events over the limits")
        return 1
    print(f"LATENCY PASS: {total_estimation} estimations within {options.limit_est} cycles,"
          f" {total_llr} partials within {options.limit_llr} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
