#!/usr/bin/env python3
"""Hold the placed partition to its floorplan, pin order and scan targets."""

import argparse
import re
import sys


class CheckError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def read_settings(paths):
    settings = {}
    for path in paths:
        for match in re.finditer(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", read_text(path), re.M):
            settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def read_lef_sizes(paths):
    sizes = {}
    pins = {}
    directions = {}
    for path in paths:
        text = read_text(path)
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            name, body = macro.group(1), macro.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            xs = []
            directions[name] = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                if "USE POWER" in pin.group(2) or "USE GROUND" in pin.group(2):
                    continue
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                directions[name][pin.group(1)] = direction.group(1) if direction else None
                for rect in re.finditer(r"RECT ([\d.]+) [\d.]+ ([\d.]+) [\d.]+", pin.group(2)):
                    xs.append((float(rect.group(1)) + float(rect.group(2))) / 2)
            pins[name] = xs
    if not sizes:
        raise CheckError("no cell sizes in the LEF files")
    return sizes, pins, directions


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(path):
    text = read_text(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise CheckError(f"{path} has no units or die area")
    scale = float(units.group(1))
    design = {"die": [int(value) / scale for value in die.groups()], "scale": scale}

    rows = []
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        rows.append((x / scale, y / scale, (x + count_x * step_x) / scale, y / scale))
    design["rows"] = rows

    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"- (\S+) (\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", entry)
        components[match.group(1)] = {
            "master": match.group(2),
            "place": (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4)) if place else None,
            "halo": [int(value) / scale for value in halo.groups()] if halo else None,
        }
    design["components"] = components

    pins = {}
    for entry in section(text, "PINS").split(";"):
        match = re.search(r"- (\S+) \+ NET \S+", entry)
        if not match or "+ SPECIAL" in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        pins[match.group(1)] = {
            "layer": layer.group(1) if layer else None,
            "place": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
        }
    design["pins"] = pins

    design["blockages"] = [
        [int(value) / scale for value in match.groups()]
        for match in re.finditer(r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section(text, "BLOCKAGES"))
    ]
    design["supply_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\w+)", section(text, "SPECIALNETS")))

    # connections of each net, before any routing statement
    nets = {}
    for entry in section(text, "NETS").split(";"):
        match = re.match(r"\s*- (\S+)", entry)
        if not match:
            continue
        head = re.split(r"\s\+\s", entry[match.end():], maxsplit=1)[0]
        nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    design["nets"] = nets
    return design


def spare_flops(placed, directions):
    """Release 1.1's spare flops: named spare_N_M, every input on a net that one TIELO cell drives, no output
    with a load."""
    pins_of = {}
    for net, connections in placed["nets"].items():
        for instance, pin in connections:
            pins_of.setdefault(instance, []).append((pin, net))
    components = placed["components"]
    spares = set()
    for name, component in components.items():
        master = component["master"]
        if not re.fullmatch(r"spare_\d+_\d+", name) or master not in directions:
            continue
        connected = dict(pins_of.get(name, []))
        tied = True
        for pin, direction in directions[master].items():
            net = connected.get(pin)
            if direction == "INPUT":
                drivers = [] if net is None else [
                    instance for instance, _ in placed["nets"][net]
                    if instance != name and instance in components and components[instance]["master"].startswith("TIELO")]
                others = [] if net is None else [
                    instance for instance, _ in placed["nets"][net]
                    if instance not in drivers and not re.fullmatch(r"spare_\d+_\d+", instance)]
                tied = tied and len(drivers) == 1 and not others
            elif net is not None and len(placed["nets"][net]) > 1:
                tied = False
        if tied:
            spares.add(name)
    return spares


def expected_pin_order(path):
    text = read_text(path)
    match = re.search(r"Partition pin order on the spine edge\n-+\n(.*?)\n\n(.*?)\n\n", text, re.S)
    if not match:
        raise CheckError(f"{path} has no section 'Partition pin order on the spine edge'")
    sentence = re.search(r"From north to south:(.*?)\.\s", match.group(1) + " " + match.group(2) + " ", re.S)
    if not sentence:
        raise CheckError(f"{path} gives no north-to-south order")
    order = []
    for token in re.findall(r"``([^`]+)``", sentence.group(1)):
        bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", token)
        if bus:
            first, last = int(bus.group(2)), int(bus.group(3))
            step = -1 if first > last else 1
            order += [f"{bus.group(1)}[{index}]" for index in range(first, last + step, step)]
        else:
            order.append(token)
    return order


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def check(arguments):
    problems = []
    settings = read_settings(arguments.settings)
    sizes, lef_pins, directions = read_lef_sizes(arguments.lef)
    floorplan = read_def(arguments.floorplan)
    placed = read_def(arguments.placed)

    def setting(name):
        if name not in settings:
            raise CheckError(f"{arguments.settings} does not set {name}")
        return settings[name]

    # utilisation of the scan netlist at the floorplan
    if not floorplan["rows"]:
        raise CheckError(f"{arguments.floorplan} has no rows")
    core = [min(row[0] for row in floorplan["rows"]), min(row[1] for row in floorplan["rows"]),
            max(row[2] for row in floorplan["rows"]), max(row[3] for row in floorplan["rows"]) + 0.27]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    for name, component in floorplan["components"].items():
        if component["master"] not in sizes:
            raise CheckError(f"no LEF size for {component['master']}")
        width, height = sizes[component["master"]]
        cell_area += width * height
    utilization = cell_area / core_area
    target = float(setting("target_utilization")[0])
    print(f"utilization at the floorplan {100 * utilization:.1f}% (target {100 * target:.0f}%)")
    if abs(utilization - target) > 0.02:
        problems.append(f"utilization {100 * utilization:.1f}% is not within 2 points of {100 * target:.0f}%")

    # outline
    x0, y0, x1, y1 = placed["die"]
    width, height = x1 - x0, y1 - y0
    aspect = float(setting("aspect_ratio")[0])
    print(f"outline {width:.3f} x {height:.3f} um, aspect {height / width:.3f}")
    if abs(height / width - aspect) > 0.01 * aspect:
        problems.append(f"aspect {height / width:.3f} is not {aspect}")

    # macros: unrotated, pins toward the spine (east), with a halo and a placement blockage
    macro_masters = set(setting("macro_masters"))
    macros = {name: component for name, component in placed["components"].items() if component["master"] in macro_masters}
    if len(macros) != 5:
        problems.append(f"{len(macros)} macros, not 5")
    for name, macro in macros.items():
        if not macro["place"]:
            problems.append(f"macro {name} is not placed")
            continue
        mx, my, orient = macro["place"]
        macro_width, macro_height = sizes[macro["master"]]
        if orient not in ("N", "FN"):
            problems.append(f"macro {name} is rotated ({orient})")
            continue
        pin_xs = lef_pins[macro["master"]]
        west_side = sum(x < macro_width / 2 for x in pin_xs) > len(pin_xs) / 2
        if west_side == (orient == "N"):
            problems.append(f"macro {name} has its pins away from the spine ({orient})")
        halo = macro["halo"]
        if not halo or min(halo) <= 0:
            problems.append(f"macro {name} has no halo")
            continue
        keepout = (mx - halo[0], my - halo[1], mx + macro_width + halo[2], my + macro_height + halo[3])
        covered = any(block[0] <= max(keepout[0], core[0]) + 1e-3 and block[1] <= max(keepout[1], core[1]) + 1e-3
                      and block[2] >= min(keepout[2], core[2]) - 1e-3 and block[3] >= min(keepout[3], core[3]) - 1e-3
                      for block in placed["blockages"])
        if not covered:
            problems.append(f"macro {name} has no placement blockage over its halo")

    # pins: every signal pin on the spine edge, north to south as the interface gives, clock mid-edge
    order = expected_pin_order(arguments.interface)
    pins = placed["pins"]
    missing = [name for name in order if name not in pins]
    extra = [name for name in pins if name not in order]
    if missing or extra:
        problems.append(f"pins missing {missing[:5]}, pins not in the order {extra[:5]}")
    pin_layers = set(setting("pin_layers"))
    edge = []
    for name in order:
        pin = pins.get(name)
        if not pin or not pin["place"]:
            continue
        px, py = pin["place"]
        if abs(px - x1) > 1.0:
            problems.append(f"pin {name} is not on the spine edge (x {px:.3f})")
        if pin["layer"] not in pin_layers:
            problems.append(f"pin {name} is on {pin['layer']}")
        edge.append((name, py))
    for (north, north_y), (south, south_y) in zip(edge, edge[1:]):
        if north_y <= south_y:
            problems.append(f"pin {north} ({north_y:.3f}) is not north of {south} ({south_y:.3f})")
    clock = setting("clock_port")[0]
    if clock in pins and pins[clock]["place"]:
        offset = pins[clock]["place"][1] - (y0 + y1) / 2
        if abs(offset) > 0.02 * height:
            problems.append(f"clock pin is {offset:+.2f} um from mid-edge")
    print(f"pins {len(edge)} on the spine edge")

    # routing layers up to M6
    top_layer = 6
    for name in ("signal_layers", "clock_layers", "pin_layers"):
        numbers = [layer_number(layer) for layer in setting(name)]
        if None in numbers or max(numbers) > top_layer:
            problems.append(f"{name} {setting(name)} go beyond M{top_layer}")
    supply = sorted(placed["supply_layers"])
    if not supply:
        problems.append("no supply wiring")
    if any(layer_number(layer) is None or layer_number(layer) > top_layer for layer in supply):
        problems.append(f"supply wiring on {supply}")

    # every register a scan flop, but for spare flops with every input tied
    spares = spare_flops(placed, directions)
    flops = [(name, component["master"]) for name, component in placed["components"].items()]
    scan = sum(master.startswith("SDFH") for _, master in flops)
    spare = sum(name in spares and re.match(r"(DFF|DHL|DLL|SDFL)", master) is not None for name, master in flops)
    plain = [f"{name} ({master})" for name, master in flops
             if re.match(r"(DFF|DHL|DLL|SDFL)", master) and name not in spares]
    print(f"flops {scan} scan, {spare} spare with inputs tied, {len(plain)} without scan")
    if not scan:
        problems.append("no scan flops")
    if plain:
        problems.append(f"{len(plain)} flops without scan, such as {plain[0]}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", nargs="+", required=True, help="flow settings, later files over earlier")
    parser.add_argument("--interface", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF after the scan swap")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()
    try:
        problems = check(arguments)
    except CheckError as error:
        print(f"check_floorplan: {error}", file=sys.stderr)
        return 2
    for problem in problems:
        print(f"FAIL {problem}")
    print("floorplan check " + ("failed" if problems else "passed"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
