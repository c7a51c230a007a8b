#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
SEQUENTIAL = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
COMBINATIONAL = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
                 "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
FORCEABLE = ["dm_ready", "dm_error", "llr_valid", "llr_last", "llr_data"] + [
    f"u_part{part}.{name}" for name in ("pt_floor", "pt_valid") for part in range(4)]
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
CELL = re.compile(r"\b(\w+_ASAP7_75t_)(SL|L|R)\b")

# The kit's timing blocks are not simulated, and Icarus says so once for every ifnone path.
NOISE = re.compile(r"sorry: ifnone|Timing checks are not supported")

# simulator output
ASSERTION = re.compile(r"^ERROR: (.*)\n\s*Time: (\d+)\s+Scope: (\S+)", re.M)
EXPECTED = re.compile(r"^(XRESET |ERROR: |Time: \d+ +Scope: |WARNING: .*\$readmemh\(.*\): Not enough words|"
                      r".*: \$finish called at )")

# The bench clock has a period of 1 ns with its first rising edge at 0.5 ns. A partition enters reset three
# edges after the top.
PERIOD_PS = 1000
FIRST_EDGE_PS = 500
PART_RESET_DELAY = 3


def fail(message):
    print(f"XRESET FAIL: {message}")
    sys.exit(1)


def netlist_sources(netlists, folder, source):
    kit_cells = set()
    for name in [SEQUENTIAL, *COMBINATIONAL]:
        path = KIT / name
        if not path.is_file():
            fail(f"missing cell model {path}")
        kit_cells.update(MODULE.findall(path.read_text()))

    # The kit ships RVT models only. LVT and SLVT cells have the same function, so the copy of each netlist
    # under the build folder names the RVT cell instead.
    defined = set()
    sources = []
    for index, netlist in enumerate(netlists):
        if not netlist.is_file():
            fail(f"missing netlist {netlist}")
        text = netlist.read_text()
        defined.update(MODULE.findall(text))
        text = CELL.sub(lambda match: match.group(1) + "R", text)
        missing = sorted({cell for cell in re.findall(r"\b\w+_ASAP7_75t_R\b", text)} - kit_cells)
        if missing:
            fail(f"{netlist} uses cells without a model: {' '.join(missing[:5])}")
        copy = folder / f"netlist{index}_{netlist.stem}.v"
        copy.write_text(text)
        sources.append(copy)

    # modules that no netlist defines, for example the partition under a top netlist, come from the RTL
    for path in sorted((source / "rtl").glob("*.v")):
        if not set(MODULE.findall(path.read_text())) & defined:
            sources.append(path)
    return sources, [KIT / name for name in COMBINATIONAL]


def build(arguments, folder):
    source = arguments.source.resolve()
    bench = source / "tb/probe/xreset_tb.v"
    models = sorted((source / "models").glob("*.v"))
    if arguments.netlist:
        design, cells = netlist_sources(arguments.netlist, folder, source)
    else:
        design, cells = sorted((source / "rtl").glob("*.v")), []
    if not design:
        fail(f"no RTL under {source}")
    for path in [bench, *models, *design, KIT / SEQUENTIAL]:
        if not path.is_file():
            fail(f"missing source {path}")

    # the kit files set their own timescale, so they come last
    command = ["iverilog", "-g2012", "-s", "xreset_tb", "-o", str(folder / "xreset.vvp"),
               str(bench), *map(str, design), *map(str, models), str(KIT / SEQUENTIAL), *map(str, cells)]
    try:
        done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=arguments.timeout)
    except FileNotFoundError:
        fail("iverilog is not installed")
    except subprocess.TimeoutExpired:
        fail(f"iverilog did not finish within {arguments.timeout} s")
    log = folder / "build.log"
    log.write_text(" ".join(command) + "\n" + done.stdout + done.stderr)
    messages = [line for line in (done.stdout + done.stderr).splitlines() if line.strip() and not NOISE.search(line)]
    for line in messages[:20]:
        print(line)
    if done.returncode:
        fail(f"the bench does not build, see {log}")


def simulate(arguments, folder):
    plusargs = [f"+case={arguments.case.resolve()}", f"+hold={arguments.hold_reset_cycles}",
                f"+preroll={arguments.preroll}", f"+seed={arguments.seed}", f"+limit={arguments.limit}"]
    if arguments.ready == "random":
        plusargs.append("+ready_random")
    if arguments.force_x:
        plusargs.append(f"+force_x={arguments.force_x}")
    command = ["vvp", "-n", str(folder / "xreset.vvp"), *plusargs]
    try:
        done = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=arguments.timeout)
    except FileNotFoundError:
        fail("vvp is not installed")
    except subprocess.TimeoutExpired:
        fail(f"the simulation gave no verdict within {arguments.timeout} s")
    log = folder / "xreset.log"
    log.write_text(" ".join(command) + "\n" + done.stdout + done.stderr)
    return done, log


def main():
    parser = argparse.ArgumentParser(description="four-state reset check of pud_top in Icarus")
    parser.add_argument("--netlist", type=Path, action="append", default=[],
                        help="gate-level netlist in place of the RTL modules it defines (repeat for each level)")
    parser.add_argument("--hold-reset-cycles", type=int, default=4)
    parser.add_argument("--preroll", type=int, default=3, help="cycles with rst_n high before the reset")
    parser.add_argument("--ready", choices=["high", "random"], default="random",
                        help="llr_ready before the allocation starts")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--case", type=Path, default=ROOT / "tests/cases/prb1.in")
    parser.add_argument("--force-x", choices=FORCEABLE, help="leave this output undriven, to see the check fail")
    parser.add_argument("--limit", type=int, default=20000, help="cycles before the bench gives up")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool")
    parser.add_argument("--source", type=Path, default=ROOT,
                        help="folder that holds rtl/, models/ and tb/, for example the ECO's patched copy")
    parser.add_argument("--out", type=Path)
    arguments = parser.parse_args()

    if not arguments.case.is_file():
        fail(f"missing case {arguments.case}")
    folder = arguments.out or ROOT / "build/xcheck" / ("xreset_netlist" if arguments.netlist else "xreset_rtl")
    folder = Path(os.path.abspath(folder))
    folder.mkdir(parents=True, exist_ok=True)

    start = time.monotonic()
    build(arguments, folder)
    done, log = simulate(arguments, folder)
    seconds = time.monotonic() - start

    output = done.stdout + done.stderr
    lines = [line.strip() for line in output.splitlines() if line.strip()]
    for line in lines:
        if line.startswith("XRESET"):
            print(line)
    unexpected = [line for line in lines if not EXPECTED.match(line)]
    if unexpected:
        fail(f"unexpected simulator output: {unexpected[0]}, see {log}")

    # Assertions see unknown state until the reset of their own level has acted, so only later ones count.
    first_reset_edge = arguments.preroll + 1
    errors = []
    early = 0
    reported = ASSERTION.findall(output)
    if len(reported) != len(re.findall(r"^ERROR", output, re.M)):
        fail(f"an error message of the simulator was not understood, see {log}")
    for message, picoseconds, scope in reported:
        edge = (int(picoseconds) - FIRST_EDGE_PS) // PERIOD_PS + 1
        delay = PART_RESET_DELAY if ".u_part" in scope else 0
        if edge <= first_reset_edge + delay:
            early += 1
        else:
            errors.append(f"{message} ({scope}, cycle {edge})")
    if early:
        print(f"{early} assertion messages before the reset had acted are ignored")

    unknown = [line for line in lines if line.startswith("XRESET X ")]
    failures = [line for line in lines if line.startswith("XRESET FAIL")]
    finished = [line for line in lines if line.startswith("XRESET DONE ")]
    if unknown:
        fail(f"first unknown output: {unknown[0][len('XRESET X '):]}, see {log}")
    if failures:
        fail(f"{failures[0][len('XRESET FAIL '):]}, see {log}")
    if errors:
        fail(f"{len(errors)} assertion messages after reset, the first: {errors[0]}, see {log}")
    if done.returncode or not finished:
        fail(f"the simulation ended without its completion marker (exit {done.returncode}), see {log}")
    print(f"XRESET PASS in {seconds:.0f} s, no unknown control output after reset")


if __name__ == "__main__":
    main()
