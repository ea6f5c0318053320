#!/usr/bin/env python3
import argparse
import collections
import os
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from check_floorplan import Settings  # noqa: E402

# The layout scripts' design, as make exports it
DESIGN = os.environ.get("FLOW_DESIGN") or "tcm_sova"
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
MODES = {"func": "0", "shift": "1"}
OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SIGNAL_PIN_LAYERS = {"Metal2", "Metal3", "Metal4"}
SUPPLY_PIN_LAYERS = {"TopMetal1"}


class Fault(Exception):
    pass


def require(condition, message):
    if not condition:
        raise Fault(message)


def views(folder):
    names = [f"{DESIGN}.gds", f"{DESIGN}.lef", f"{DESIGN}.v", f"{DESIGN}.pg.v"]
    names += [f"{DESIGN}.{mode}.sdc" for mode in MODES]
    names += [f"{DESIGN}.{corner}.spef" for corner in CORNERS]
    names += [f"{DESIGN}_{corner}.lib" for corner in CORNERS]
    return [folder / name for name in names]


# ABSTRACT
class Abstract:
    """The one MACRO of a LEF file: size, pins with their shapes, and obstructions."""

    def __init__(self, path):
        self.size = None
        self.pins = {}
        self.uses = {}
        self.obstructions = collections.defaultdict(list)
        macros = []
        pin = None
        in_obstruction = False
        layer = None
        statement = []
        for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "MACRO":
                macros.append(words[1])
                continue
            if not macros:
                continue
            if words[0] == "SIZE":
                self.size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                self.pins[pin] = []
            elif words[0] == "USE" and pin:
                self.uses[pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "OBS":
                in_obstruction = True
            elif words[0] == "END" and len(words) == 1 and in_obstruction:
                in_obstruction = False
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON") or statement:
                statement += words
                if statement[-1] != ";":
                    continue
                box = self.bounding_box(statement, path, number)
                statement = []
                if in_obstruction:
                    self.obstructions[layer].append(box)
                elif pin:
                    self.pins[pin].append((layer, box))
                else:
                    raise Fault(f"{path.name} line {number}: a shape outside any PIN or OBS")
            elif words[0] in ("VIA", "ITERATE"):
                raise Fault(f"{path.name} line {number}: {words[0]} shapes are not read by this check")
        require(macros == [DESIGN], f"{path.name} holds the macros {macros}, not {DESIGN} alone")
        require(self.size, f"{path.name} has no SIZE")

    @staticmethod
    def bounding_box(words, path, number):
        numbers = [float(word) for word in words[1:-1] if re.fullmatch(r"-?[\d.]+", word)]
        require(len(numbers) >= 4 and len(numbers) % 2 == 0, f"{path.name} line {number}: unreadable shape")
        xs, ys = numbers[0::2], numbers[1::2]
        return (min(xs), min(ys), max(xs), max(ys))


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def die_area(def_path):
    head = def_path.read_text(errors="replace")[:200000]
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", head)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", head)
    require(units and die, f"no units or rectangular DIEAREA in {def_path}")
    x0, y0, x1, y1 = (int(value) / int(units.group(1)) for value in die.groups())
    return (x1 - x0, y1 - y0)


def netlist_ports(path):
    text = path.read_text(errors="replace")
    module = re.search(rf"\bmodule\s+{DESIGN}\b(.*?)\bendmodule\b", text, re.S)
    require(module, f"no module {DESIGN} in {path.name}")
    bits = []
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
    for direction, high, low, names in declaration.findall(module.group(1)):
        for name in (name.strip() for name in names.split(",")):
            if high:
                step = 1 if int(high) >= int(low) else -1
                bits += [(f"{name}[{index}]", direction) for index in range(int(low), int(high) + step, step)]
            else:
                bits.append((name, direction))
    require(bits, f"no ports in {path.name}")
    return bits


def check_abstract(folder, def_path, settings, report):
    abstract = Abstract(folder / f"{DESIGN}.lef")

    # Size
    width, height = die_area(def_path)
    require(abs(abstract.size[0] - width) < 0.0005 and abs(abstract.size[1] - height) < 0.0005,
            f"the abstract is {abstract.size[0]} x {abstract.size[1]} um, the DEF's die {width} x {height} um")

    # Pins
    ports = netlist_ports(folder / f"{DESIGN}.v")
    supplies = [name for name, direction in netlist_ports(folder / f"{DESIGN}.pg.v")
                if name not in {port for port, _ in ports}]
    missing = [port for port, _ in ports + [(name, "inout") for name in supplies]
               if not abstract.pins.get(port)]
    require(not missing, f"ports without a PIN in the abstract: {', '.join(missing[:8])}"
            + (f" and {len(missing) - 8} more" if len(missing) > 8 else ""))
    extra = sorted(set(abstract.pins) - {port for port, _ in ports} - set(supplies))
    require(not extra, f"PINs that are no port of the netlist: {', '.join(extra[:8])}")
    require(sorted(supplies) == ["VDD", "VSS"], f"supply ports of {DESIGN}.pg.v: {supplies}")
    for name in supplies:
        require(abstract.uses.get(name) in ("POWER", "GROUND"), f"{name} is not a supply PIN")
    for name, shapes in abstract.pins.items():
        layers = {layer for layer, _ in shapes}
        allowed = SUPPLY_PIN_LAYERS if name in supplies else SIGNAL_PIN_LAYERS
        require(layers <= allowed, f"PIN {name} on {', '.join(sorted(layers - allowed))}")

    # Obstructions
    layers = set(abstract.obstructions)
    require(layers == set(OBSTRUCTED), f"obstructions on {', '.join(sorted(layers))}, "
            f"expected exactly {', '.join(OBSTRUCTED)}")

    # Keep-out
    keepout = settings.keepout
    shapes = [(f"OBS {layer}", box) for layer, boxes in abstract.obstructions.items() for box in boxes]
    shapes += [(f"PIN {name} {layer}", box) for name, pins in abstract.pins.items() for layer, box in pins]
    inside = [f"{what} ({box[0]:g} {box[1]:g}) ({box[2]:g} {box[3]:g})" for what, box in shapes if overlaps(box, keepout)]
    require(not inside, f"{len(inside)} shapes in the keep-out ({keepout[0]:g} {keepout[1]:g}) "
            f"({keepout[2]:g} {keepout[3]:g}): {'; '.join(inside[:4])}")

    supply_shapes = sum(len(abstract.pins[name]) for name in supplies)
    counts = " ".join(f"{layer} {len(abstract.obstructions[layer])}" for layer in OBSTRUCTED)
    report.append(f"{'lef':<8} {DESIGN + '.lef':<32} read back: {abstract.size[0]:.2f} x {abstract.size[1]:.2f} um "
                  f"as the DEF's die, {len(ports)} signal pins for {len(ports)} port bits, "
                  f"VDD and VSS with {supply_shapes} TopMetal1 shapes, obstructions {counts}")
    report.append(f"{'lef':<8} {'keep-out':<32} ({keepout[0]:.2f} {keepout[1]:.2f}) ({keepout[2]:.2f} {keepout[3]:.2f}) "
                  f"clear of all {len(shapes)} shapes on every layer")


# CONSTRAINTS
STANDS_ALONE = [
    (re.compile(r"^\s*source\b|[;\[{]\s*source\b"), "sources a file"),
    (re.compile(r"(^|[\s{\"\[])/[A-Za-z]"), "names an absolute path"),
    (re.compile(r"\$(::)?env\b|\benv\("), "reads the environment"),
    (re.compile(r"\b(at_mean_arrival|mean_clock_arrival|clock_arrival::)"), "calls a sourced procedure"),
]


def check_constraints(folder, report):
    for mode, level in MODES.items():
        path = folder / f"{DESIGN}.{mode}.sdc"
        lines = path.read_text(errors="replace").splitlines()
        for number, line in enumerate(lines, 1):
            for pattern, fault in STANDS_ALONE:
                require(not pattern.search(line), f"{path.name} line {number} {fault}: {line.strip()[:100]}")
            require(not re.match(r"\s*set_driving_cell\b.*\s-library\b", line),
                    f"{path.name} line {number} names a library for the driving cell")
        commands = [line for line in lines if line.strip() and not line.lstrip().startswith("#")]
        clocks = [line for line in commands if line.startswith("create_clock")]
        require(len(clocks) == 3, f"{path.name} creates {len(clocks)} clocks")
        for port in ("scan_en", "test_mode"):
            cases = [line for line in commands if line.startswith("set_case_analysis") and f"{{{port}}}" in line]
            require(len(cases) == 1 and cases[0].split()[1] == level,
                    f"{path.name} holds {port} by {cases or 'nothing'}, not at {level}")
        report.append(f"{'sdc':<8} {path.name:<32} stands alone: {len(commands)} commands, no source, "
                      f"absolute path or environment, test controls at {level}")
    timing = folder / "timing_views.sdc"
    require(timing.is_file() and timing.stat().st_size > 0, f"{timing.name} is missing or empty")
    drivers = [line for line in timing.read_text().splitlines() if line.startswith("set_driving_cell")]
    require(not drivers, f"{timing.name}, which the timing views were written from, has {len(drivers)} driving cells")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", type=pathlib.Path)
    parser.add_argument("def_file", type=pathlib.Path)
    parser.add_argument("settings", type=pathlib.Path)
    parser.add_argument("--report", type=pathlib.Path)
    arguments = parser.parse_args()
    report = []
    try:
        for path in views(arguments.views):
            require(path.is_file() and path.stat().st_size > 0, f"{path.name} is missing or empty")
        check_abstract(arguments.views, arguments.def_file, Settings(arguments.settings), report)
        check_constraints(arguments.views, report)
    except (Fault, OSError, ValueError) as problem:
        sys.exit(f"views: {problem}")
    text = "\n".join(report) + "\n"
    if arguments.report:
        arguments.report.write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
