#!/usr/bin/env python3
import argparse
import functools
import json
import os
import re
import statistics
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
PARTITIONS = ["u_part0", "u_part1", "u_part2", "u_part3"]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"^\w+_ASAP7_75t_(SL|L|R)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)

# limits, and the sign-off command's rule for registers on port paths on ASAP7
SLVT_MAX_PCT = 32.0
PART_UTILIZATION_PCT = 53.0
UTILIZATION_TOLERANCE_PCT = 2.0
CHANNEL_MAX_UM = 10.0
PERIOD_PS = 1000.0
SKEW_SHARE = 0.05
SKEW_LEAST_PS = 30.0
IR_DROP_TOTAL_PCT = 2.0

# the pin point may sit up to half a pin length inside the edge
EDGE_TOLERANCE_UM = 1.0


class Missing(Exception):
    pass


def read(path):
    path = Path(path)
    if not path.is_file():
        raise Missing(f"missing {path}")
    return path.read_text()


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise Missing(f"no {name} section")
    return match.group(1)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", read(path), re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro.group(2))
            if size:
                sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


@functools.lru_cache(maxsize=None)
def read_def(path):
    text = read(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise Missing(f"{path} has no units or die area")
    scale = float(units.group(1))
    design = {"die": [int(value) / scale for value in die.groups()]}

    rows = []
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        rows.append((x / scale, y / scale, (x + count_x * step_x) / scale))
    design["rows"] = rows

    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"- (\S+) (\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        components[match.group(1)] = {
            "master": match.group(2),
            "place": (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4)) if place else None,
        }
    design["components"] = components

    pins = {}
    for entry in section(text, "PINS").split(";"):
        match = re.search(r"- (\S+) \+ NET \S+", entry)
        if not match or "+ SPECIAL" in entry or re.search(r"USE (POWER|GROUND)", entry):
            continue
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        point = (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None
        pins[match.group(1).replace("\\", "")] = point
    design["pins"] = pins
    return design


def expand(tokens):
    names = []
    for token in tokens:
        bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", token)
        if bus:
            first, last = int(bus.group(2)), int(bus.group(3))
            step = -1 if first > last else 1
            names += [f"{bus.group(1)}[{index}]" for index in range(first, last + step, step)]
        else:
            names.append(token)
    return names


def interface_order(path, title, opening):
    text = read(path)
    match = re.search(rf"{title}\n-+\n(.*?)(?=\n\S[^\n]*\n-+\n|\Z)", text, re.S)
    if not match:
        raise Missing(f"{path} has no section '{title}'")
    sentence = re.search(rf"{opening}(.*?)\.\s", " ".join(match.group(1).split()) + " ")
    if not sentence:
        raise Missing(f"{path} gives no order under '{title}'")
    # 'A[0]`` to ``A[31]' is a range written out in words
    body = re.sub(r"``(\w+)\[(\d+)\]`` to ``\1\[(\d+)\]``", r"``\1[\2:\3]``", sentence.group(1))
    return expand(re.findall(r"``([^`]+)``", body))


def report(name, value, limit, passed, note=""):
    print(f"TARGET {name} {value} {limit} {'PASS' if passed else 'FAIL'}" + (f"  ({note})" if note else ""))
    return passed


def slvt(level, netlist):
    name = f"slvt_{level}_pct"
    text = read(netlist)
    cells = slvt_cells = 0
    for master, _ in INSTANCE.findall(text):
        flavour = CELL.match(master)
        if not flavour or PHYSICAL.match(master):
            continue
        cells += 1
        slvt_cells += flavour.group(1) == "SL"
    if not cells:
        raise Missing(f"{netlist} holds no standard cell")
    share = 100.0 * slvt_cells / cells
    return report(name, f"{share:.1f}", f"{SLVT_MAX_PCT:.0f}", share <= SLVT_MAX_PCT, f"{slvt_cells} of {cells} cells")


def row_area(design):
    if not design["rows"]:
        raise Missing("no rows")
    return sum((x1 - x0) * 0.27 for x0, _, x1 in design["rows"])


def part_utilization(floorplan, sizes):
    design = read_def(floorplan)
    rows = design["rows"]
    if not rows:
        raise Missing(f"{floorplan} has no rows")
    core = (max(x1 for _, _, x1 in rows) - min(x0 for x0, _, _ in rows)) * \
           (max(y for _, y, _ in rows) + 0.27 - min(y for _, y, _ in rows))
    area = 0.0
    for component in design["components"].values():
        if component["master"] not in sizes:
            raise Missing(f"no LEF size for {component['master']}")
        width, height = sizes[component["master"]]
        area += width * height
    value = 100.0 * area / core
    return report("utilization_pud_part_floorplan_pct", f"{value:.1f}",
                  f"{PART_UTILIZATION_PCT:.0f}+-{UTILIZATION_TOLERANCE_PCT:.0f}",
                  abs(value - PART_UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT)


def spine_utilization(floorplan, settings, sizes):
    match = re.search(r"^set spine_utilization ([\d.]+)", read(settings), re.M)
    if not match:
        raise Missing(f"{settings} sets no spine_utilization")
    target = 100.0 * float(match.group(1))
    design = read_def(floorplan)
    area = 0.0
    for component in design["components"].values():
        master = component["master"]
        if master == "pud_part" or PHYSICAL.match(master):
            continue
        if master not in sizes:
            raise Missing(f"no LEF size for {master}")
        width, height = sizes[master]
        area += width * height
    value = 100.0 * area / row_area(design)
    return report("utilization_spine_floorplan_pct", f"{value:.1f}",
                  f"{target:.0f}+-{UTILIZATION_TOLERANCE_PCT:.0f}", abs(value - target) <= UTILIZATION_TOLERANCE_PCT)


def partitions_of(top):
    placed = {}
    for name in PARTITIONS:
        component = top["components"].get(name)
        if not component or component["master"] != "pud_part" or not component["place"]:
            raise Missing(f"partition {name} is not placed")
        placed[name] = component["place"]
    return placed


def partition_pins(part, top, interface):
    order = interface_order(interface, "Partition pin order on the spine edge", "From north to south:")
    x0, y0, x1, y1 = part["die"]
    width = x1 - x0
    missing = [f"{name} missing" for name in order if part["pins"].get(name) is None]
    missing += [f"{name} not in the order" for name in sorted(set(part["pins"]) - set(order))]

    placed = partitions_of(top)
    columns = sorted({x for x, _, _ in placed.values()})
    spine = (columns[0] + width + columns[-1]) / 2 if len(columns) == 2 else None
    passed = True
    for name, (px, py, orient) in placed.items():
        if orient not in ("N", "FN"):
            passed &= report(f"pin_order_{name}", "-", "0", False, f"placed {orient}, neither R0 nor MY")
            continue

        # MY is FN in DEF: x mirrors about the partition's own axis
        points = []
        for pin in order:
            if part["pins"].get(pin) is None:
                continue
            x, y = part["pins"][pin]
            local = x - x0 if orient == "N" else x1 - x
            points.append((pin, px + local, py + y - y0))
        edge = px + width if orient == "N" else px
        faults = list(missing)
        faults += [f"{pin} off the edge" for pin, x, _ in points if abs(x - edge) > EDGE_TOLERANCE_UM]
        faults += [f"{north} not north of {south}" for (north, _, north_y), (south, _, south_y)
                   in zip(points, points[1:]) if north_y <= south_y]
        facing = min((px, px + width), key=lambda side: abs(side - spine)) if spine is not None else None
        if facing != edge:
            faults.append("pin edge away from the spine")
        passed &= report(f"pin_order_{name}_{'R0' if orient == 'N' else 'MY'}", len(faults), 0, not faults,
                         f"{len(points)} pins" + (f", {faults[0]}" if faults else ""))
    return passed


def top_pins(top, interface):
    order = interface_order(interface, "Pin order on the south edge", "From west to east the order is:")
    y0 = top["die"][1]
    faults = []
    points = []
    for pin in order:
        place = top["pins"].get(pin)
        if place is None:
            faults.append(f"{pin} missing")
            continue
        if abs(place[1] - y0) > EDGE_TOLERANCE_UM:
            faults.append(f"{pin} off the south edge")
        points.append((pin, place[0]))
    faults += [f"{west} not west of {east}" for (west, west_x), (east, east_x) in zip(points, points[1:])
               if west_x >= east_x]

    # scan pins stand outside the buses, scan_in to the west
    if points:
        for pin, place in top["pins"].items():
            if not pin.startswith("scan_") or place is None:
                continue
            if abs(place[1] - y0) > EDGE_TOLERANCE_UM:
                faults.append(f"{pin} off the south edge")
            elif pin.startswith("scan_in") and place[0] >= points[0][1]:
                faults.append(f"{pin} not west of the dm_ bus")
            elif not pin.startswith("scan_in") and place[0] <= points[-1][1]:
                faults.append(f"{pin} not east of the llr_ bus")
    return report("pin_order_pud_top_south", len(faults), 0, not faults,
                  f"{len(points)} pins" + (f", {faults[0]}" if faults else ""))


def row_channel(part, top):
    height = part["die"][3] - part["die"][1]
    passed = True
    placed = partitions_of(top)
    for column in sorted({x for x, _, _ in placed.values()}):
        ys = sorted(y for x, y, _ in placed.values() if x == column)
        side = "west" if column == min(x for x, _, _ in placed.values()) else "east"
        if len(ys) != 2:
            passed &= report(f"row_channel_{side}_um", "-", f"{CHANNEL_MAX_UM:.0f}", False, f"{len(ys)} partitions")
            continue
        channel = ys[1] - ys[0] - height
        passed &= report(f"row_channel_{side}_um", f"{channel:.3f}", f"{CHANNEL_MAX_UM:.0f}",
                         0 <= channel <= CHANNEL_MAX_UM)
    return passed


def port_skew(arguments):
    folder = Path(os.path.abspath(arguments.out))
    folder.mkdir(parents=True, exist_ok=True)
    bar = max(SKEW_SHARE * PERIOD_PS, SKEW_LEAST_PS)
    passed = True
    for corner in arguments.corners:
        inputs = {"TOP_NETLIST": arguments.flat_top_netlist, "PART_NETLIST": arguments.flat_part_netlist,
                  "TOP_SPEF": arguments.top_spef_dir / f"{corner}.spef",
                  "PART_SPEF": arguments.part_spef_dir / f"{corner}.spef"}
        for path in inputs.values():
            if not Path(path).is_file():
                raise Missing(f"missing {path}")
        table = folder / f"arrivals_{corner}.tsv"
        table.unlink(missing_ok=True)
        log = folder / f"arrivals_{corner}.log"
        environment = dict(os.environ, MODE="func", CORNER=corner, OUT=str(folder), ARRIVALS=str(table),
                           **{key: str(value) for key, value in inputs.items()})
        try:
            with open(log, "w") as output:
                done = subprocess.run(["sta", "-no_splash", "-threads", "2", "-exit", "scripts/check_flat_timing.tcl"],
                                      cwd=ROOT, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                      timeout=arguments.timeout)
        except FileNotFoundError:
            raise Missing("sta is not installed")
        except subprocess.TimeoutExpired:
            raise Missing(f"sta did not finish within {arguments.timeout} s, see {log}")
        if done.returncode or not table.is_file():
            raise Missing(f"sta ended with status {done.returncode}, see {log}")

        lines = [line.split("\t") for line in read(table).splitlines()]
        if not lines or lines[0][0] != "mean" or len(lines[0]) != 3:
            raise Missing(f"{table} has no mean arrival")
        mean = float(lines[0][1])
        arrivals = {}
        for row in lines[1:]:
            if len(row) != 5 or row[0] not in PARTITIONS or row[1] not in ("part", "top"):
                raise Missing(f"cannot read '{' '.join(row)}' in {table}")
            arrivals.setdefault(row[0], {}).setdefault(row[1], {})[row[3]] = float(row[4])
        for part in PARTITIONS:
            sides = arrivals.get(part, {})
            if set(sides) != {"part", "top"}:
                raise Missing(f"{table} lacks the registers of one side of {part}")
            every = {**sides["part"], **sides["top"]}
            worst_pin = max(every, key=lambda pin: abs(every[pin] - mean))
            worst = abs(every[worst_pin] - mean)
            spread = max(every.values()) - min(every.values())
            print(f"ARRIVAL {part} {corner} mean of all registers {mean:.1f} ps, partition port registers "
                  f"{statistics.mean(sides['part'].values()):.1f} ({len(sides['part'])}), spine registers "
                  f"{statistics.mean(sides['top'].values()):.1f} ({len(sides['top'])}), spread {spread:.1f} ps")
            passed &= report(f"port_skew_{part}_{corner}_ps", f"{worst:.1f}", f"{bar:.0f}", worst <= bar,
                             f"{worst_pin} at {every[worst_pin]:.1f} ps")
    return passed


def ir_drop_total(part_report, top_report):
    shares = {}
    for level, path in (("pud_part", part_report), ("pud_top", top_report)):
        if not Path(path).is_file():
            raise Missing(f"missing sign-off report {path}")
        try:
            value = json.loads(read(path))["figures"]["ir_drop_pct"]
        except (KeyError, TypeError, ValueError):
            raise Missing(f"{path} gives no ir_drop_pct")
        if not isinstance(value, (int, float)):
            raise Missing(f"{path} gives ir_drop_pct as {value!r}")
        shares[level] = float(value)
    total = sum(shares.values())
    return report("ir_drop_total_pct", f"{total:.3f}", f"{IR_DROP_TOTAL_PCT:.1f}", total <= IR_DROP_TOTAL_PCT,
                  f"partition {shares['pud_part']:.3f}% plus top {shares['pud_top']:.3f}%, as sign-off measured them")


def main():
    parser = argparse.ArgumentParser(description="targets that the sign-off command does not measure")
    parser.add_argument("--part-netlist", type=Path, default=ROOT / "build/pud_part/final.v")
    parser.add_argument("--top-netlist", type=Path, default=ROOT / "build/pud_top/final.v")
    parser.add_argument("--part-floorplan", type=Path, default=ROOT / "build/pud_part/scan.def")
    parser.add_argument("--top-floorplan", type=Path, default=ROOT / "build/pud_top/scan.def")
    parser.add_argument("--part-def", type=Path, default=ROOT / "build/pud_part/final.def")
    parser.add_argument("--top-def", type=Path, default=ROOT / "build/pud_top/final.def")
    parser.add_argument("--top-settings", type=Path, default=ROOT / "flow/pud_top.cfg.tcl")
    parser.add_argument("--interface", type=Path, default=ROOT / "doc/interface.rst")
    parser.add_argument("--lef", type=Path, nargs="+", default=[
        PLATFORM / "lef" / name for name in ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
                                             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_256x32.lef",
                                             "fakeregfile_32x46.lef")])
    parser.add_argument("--flat-top-netlist", type=Path, default=ROOT / "build/signoff/pud_top/layout/final.v")
    parser.add_argument("--flat-part-netlist", type=Path, default=ROOT / "build/signoff/pud_part/layout/final.v")
    parser.add_argument("--top-spef-dir", type=Path, default=ROOT / "build/signoff/pud_top/parasitics")
    parser.add_argument("--part-spef-dir", type=Path, default=ROOT / "build/signoff/pud_part/parasitics")
    parser.add_argument("--part-report", type=Path, default=ROOT / "build/signoff/pud_part/report.json")
    parser.add_argument("--top-report", type=Path, default=ROOT / "build/signoff/pud_top/report.json")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each sta session")
    parser.add_argument("--out", type=Path, default=ROOT / "build/targets/targets")
    arguments = parser.parse_args()

    # each target on its own, so that one missing input does not hide the others
    results = []

    def target(name, limit, check, *inputs):
        try:
            results.append(check(*inputs))
        except Missing as error:
            report(name, "-", limit, False, str(error))
            results.append(False)

    def sizes():
        return read_lef_sizes(arguments.lef)

    target("slvt_pud_part_pct", f"{SLVT_MAX_PCT:.0f}", slvt, "pud_part", arguments.part_netlist)
    target("slvt_pud_top_pct", f"{SLVT_MAX_PCT:.0f}", slvt, "pud_top", arguments.top_netlist)
    target("utilization_pud_part_floorplan_pct", f"{PART_UTILIZATION_PCT:.0f}+-{UTILIZATION_TOLERANCE_PCT:.0f}",
           lambda: part_utilization(arguments.part_floorplan, sizes()))
    target("utilization_spine_floorplan_pct", "spine_utilization",
           lambda: spine_utilization(arguments.top_floorplan, arguments.top_settings, sizes()))
    target("pin_order_partitions", "0",
           lambda: partition_pins(read_def(arguments.part_def), read_def(arguments.top_def), arguments.interface))
    target("pin_order_pud_top_south", "0", lambda: top_pins(read_def(arguments.top_def), arguments.interface))
    target("row_channel_um", f"{CHANNEL_MAX_UM:.0f}",
           lambda: row_channel(read_def(arguments.part_def), read_def(arguments.top_def)))
    target("ir_drop_total_pct", f"{IR_DROP_TOTAL_PCT:.1f}", ir_drop_total, arguments.part_report, arguments.top_report)
    target("port_skew_ps", f"{max(SKEW_SHARE * PERIOD_PS, SKEW_LEAST_PS):.0f}", port_skew, arguments)

    failed = results.count(False)
    print(f"TARGETS {'PASS' if not failed else 'FAIL'}, {len(results) - failed} of {len(results)} groups pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
