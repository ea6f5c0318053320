#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import math
import re
import subprocess
import sys

SETTINGS_DUMP = r"""
source [lindex $argv 0]
foreach name {die_width die_height core_margin_x core_margin_y keepout_corner
              target_utilization placed_cell_share site_width row_height scan_edge
              signal_layer_names tech_lef cell_lef} {
    puts "$name\t[set $name]"
}
foreach name {keepout_width keepout_height keepout_width_share keepout_height_share utilization_points
              utilization_ceiling} {
    if {[info exists $name]} {
        puts "$name\t[set $name]"
    }
}
puts "macro_lefs\t[join $macro_lefs { }]"
foreach {side patterns} $pin_edges {
    puts "pins\t$side\t[join $patterns { }]"
}
foreach {side slots} $pin_gaps {
    puts "pin_gap\t$side\t[join $slots { }]"
}
foreach {side span} $pin_limits {
    puts "pin_limit\t$side\t[join $span { }]"
}
foreach {port count} $scan_chains {
    puts "chain\t$port $count"
}
foreach {plain scan} $scan_swaps {
    puts "scan_master\t$scan"
}
puts "sync_first_stages\t[join $sync_first_stages { }]"
foreach {pattern master row orient halo} $macro_slots {
    puts "slot\t$pattern\t$master\t$row\t$orient\t[join $halo { }]"
}
"""

EDGES = ("west", "east", "south", "north")


def snap_down(value, grid, origin):
    return origin + math.floor((value - origin) / grid + 1e-6) * grid


def snap_up(value, grid, origin):
    return origin + math.ceil((value - origin) / grid - 1e-6) * grid


REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate)")


class Settings:
    def __init__(self, path):
        text = subprocess.run(["tclsh", "/dev/stdin", path], input=SETTINGS_DUMP, text=True,
                              capture_output=True, check=True).stdout
        self.chains = []
        self.slots = []
        self.scan_masters = set()
        self.pin_patterns = {}
        self.pin_gaps = {}
        self.pin_limits = {}
        values = {}
        for line in text.splitlines():
            key, _, value = line.partition("\t")
            if key == "chain":
                port, count = value.split()
                self.chains += [port] * int(count)
            elif key == "scan_master":
                self.scan_masters.add(value)
            elif key == "slot":
                pattern, master, row, orient, halo = value.split("\t")
                self.slots.append((pattern, master, row, orient, [float(v) for v in halo.split()]))
            elif key in ("pins", "pin_gap", "pin_limit"):
                side, _, rest = value.partition("\t")
                if side not in EDGES:
                    raise ValueError(f"{key} names the edge '{side}'")
                if key == "pins":
                    self.pin_patterns[side] = rest.split()
                elif key == "pin_gap":
                    self.pin_gaps[side] = rest.split()
                else:
                    self.pin_limits[side] = [float(v) for v in rest.split()]
            else:
                values[key] = value
        number = lambda key: float(values[key])
        self.die = (0.0, 0.0, number("die_width"), number("die_height"))
        self.core = (number("core_margin_x"), number("core_margin_y"),
                     number("die_width") - number("core_margin_x"),
                     number("die_height") - number("core_margin_y"))
        self.target = number("target_utilization")
        self.utilization_points = number("utilization_points") if "utilization_points" in values else None
        self.utilization_ceiling = number("utilization_ceiling") if "utilization_ceiling" in values else None
        self.placed_share = number("placed_cell_share")
        self.signal_layers = values["signal_layer_names"].split()
        self.lefs = [values["tech_lef"], values["cell_lef"]] + values["macro_lefs"].split()
        self.first_stages = values["sync_first_stages"].split()
        self.scan_edge = values["scan_edge"]
        self.row_height = number("row_height")
        # The keep-out lies in its corner, snapped outwards to the site and row grid, as in the
        # floorplan.
        corner = values["keepout_corner"]
        if corner not in ("ne", "nw", "se", "sw"):
            raise ValueError(f"keepout_corner '{corner}'")
        self.keepout_corner = corner
        width, height = self.die[2], self.die[3]
        if "keepout_width" in values:
            size_x, size_y = number("keepout_width"), number("keepout_height")
            east_edge, north_edge = width - size_x, height - size_y
        else:
            size_x, size_y = width * number("keepout_width_share"), height * number("keepout_height_share")
            east_edge = width * (1 - number("keepout_width_share"))
            north_edge = height * (1 - number("keepout_height_share"))
        site, row = number("site_width"), number("row_height")
        if corner[1] == "e":
            x0, x1 = snap_down(east_edge, site, self.core[0]), width
        else:
            x0, x1 = 0.0, snap_up(size_x, site, self.core[0])
        if corner[0] == "n":
            y0, y1 = snap_down(north_edge, row, self.core[1]), height
        else:
            y0, y1 = 0.0, snap_up(size_y, row, self.core[1])
        self.keepout = (x0, y0, x1, y1)
        # With the row beside its inner horizontal edge, which the floorplan removes as well.
        self.keepout_rows = (x0, y0 - row, x1, y1) if corner[0] == "n" else (x0, y0, x1, y1 + row)


class Library:
    def __init__(self, paths):
        self.size = {}
        self.outputs = collections.defaultdict(set)
        self.blocks = set()
        self.routing_layers = []
        for path in paths:
            macro = None
            pin = None
            layer = None
            for line in open(path, errors="replace"):
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and macro is None and len(words) == 2:
                    layer = words[1]
                elif words[0] == "TYPE" and layer and words[1] == "ROUTING":
                    self.routing_layers.append(layer)
                elif words[0] == "MACRO":
                    macro = words[1]
                    layer = None
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    self.blocks.add(macro)
                elif macro and words[0] == "SIZE":
                    self.size[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    self.outputs[macro].add(pin)
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None


class Def:
    def __init__(self, path):
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.wires = []
        section = None
        statement = []
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    self.dbu = float(words[3])
                elif words[0] == "DIEAREA":
                    self.diearea = [float(v) for v in words if re.fullmatch(r"-?\d+", v)]
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
                    section = words[0]
                elif words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                elif section:
                    statement += words
                    if statement[-1] == ";":
                        getattr(self, "_" + section.lower())(statement)
                        statement = []

    def um(self, value):
        return float(value) / self.dbu

    def _components(self, words):
        name, master = words[1], words[2]
        status, x, y, orient = None, None, None, None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                status = word
                x, y, orient = self.um(words[index + 2]), self.um(words[index + 3]), words[index + 5]
        self.components[name] = (master, status, x, y, orient)

    def _pins(self, words):
        name = words[1]
        info = {"net": None, "use": "SIGNAL", "direction": None, "layers": set(), "at": None}
        for index, word in enumerate(words):
            if word == "DIRECTION":
                info["direction"] = words[index + 1]
            elif word == "NET":
                info["net"] = words[index + 1]
            elif word == "USE":
                info["use"] = words[index + 1]
            elif word == "LAYER":
                info["layers"].add(words[index + 1])
                if words[index + 2] == "(":
                    info["rect"] = [self.um(words[index + k]) for k in (3, 4, 7, 8)]
            elif word in ("PLACED", "FIXED") and words[index + 1] == "(":
                info["at"] = (self.um(words[index + 2]), self.um(words[index + 3]))
                info["orient"] = words[index + 5]
        if info["at"] and "rect" in info:
            info["box"] = pin_box(info["at"], info["orient"], info["rect"])
        self.pins[name] = info

    def _blockages(self, words):
        kind = "PLACEMENT" if words[1] == "PLACEMENT" else words[2]
        numbers = [self.um(v) for v in words if re.fullmatch(r"-?\d+", v)]
        self.blockages.append((kind, tuple(numbers[:4])))

    def _routes(self, words, special):
        layer, width, points = None, 0.0, []

        def flush():
            if layer and points:
                self.wires.append((layer, width, list(points), special))

        index = 0
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                flush()
                layer = words[index + 1]
                points = []
                width = self.um(words[index + 2]) if special and re.fullmatch(r"\d+", words[index + 2]) else 0.0
            elif word == "RECT" and layer and points and index + 6 < len(words):
                # a patch given relative to the last point
                x0, y0 = points[-1]
                dx0, dy0, dx1, dy1 = (self.um(words[index + k]) for k in (2, 3, 4, 5))
                self.wires.append((layer, 0.0, [(x0 + dx0, y0 + dy0), (x0 + dx1, y0 + dy1)], special))
                index += 7
                continue
            elif word == "(" and layer:
                x, y = words[index + 1], words[index + 2]
                last = points[-1] if points else (0.0, 0.0)
                points.append((last[0] if x == "*" else self.um(x), last[1] if y == "*" else self.um(y)))
                index += 3
            index += 1
        flush()

    def _nets(self, words):
        name = words[1]
        terms = []
        index = 2
        while index < len(words) and words[index] == "(":
            terms.append((words[index + 1], words[index + 2]))
            index += 4
        self.nets[name] = terms
        self._routes(words, special=False)

    def _specialnets(self, words):
        self._routes(words, special=True)


ORIENTS = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
           "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
           "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}


def pin_box(at, orient, rect):
    corners = [ORIENTS[orient](x, y) for x, y in ((rect[0], rect[1]), (rect[2], rect[3]))]
    xs = [at[0] + x for x, y in corners]
    ys = [at[1] + y for x, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def overlaps(a, b, slack=1e-4):
    return a[0] < b[2] - slack and b[0] < a[2] - slack and a[1] < b[3] - slack and b[1] < a[3] - slack


def union_area(boxes):
    xs = sorted({v for box in boxes for v in (box[0], box[2])})
    ys = sorted({v for box in boxes for v in (box[1], box[3])})
    area = 0.0
    for xa, xb in zip(xs, xs[1:]):
        for ya, yb in zip(ys, ys[1:]):
            if any(b[0] <= xa and xb <= b[2] and b[1] <= ya and yb <= b[3] for b in boxes):
                area += (xb - xa) * (yb - ya)
    return area


def clip(box, limit):
    return (max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3]))


def placed_box(library, master, x, y, orient):
    width, height = library.size[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


class Checker:
    def __init__(self, settings, library, design):
        self.settings = settings
        self.library = library
        self.design = design
        self.failures = []
        self.notes = []

    def fail(self, text):
        self.failures.append(text)

    def run(self):
        self.check_die()
        self.check_macros()
        self.check_utilization()
        self.check_keepout()
        self.check_pins()
        self.check_layers()
        self.check_chains()

    def check_die(self):
        die = tuple(self.design.um(v) for v in self.design.diearea)
        if any(abs(a - b) > 1e-3 for a, b in zip(die, self.settings.die)):
            self.fail(f"die {die} is not the settings' {self.settings.die}")
        self.notes.append(f"die {die[2]:.2f} x {die[3]:.2f} um, aspect {die[2] / die[3]:.3f} (width to height)")

    def macros(self):
        for name, (master, status, x, y, orient) in self.design.components.items():
            if master in self.library.blocks:
                yield name, master, status, placed_box(self.library, master, x, y, orient), orient

    def slot_of(self, name):
        plain = name.replace("\\", "")
        matches = [slot for slot in self.settings.slots if fnmatch.fnmatchcase(plain, slot[0])]
        return matches[0] if len(matches) == 1 else None

    def check_macros(self):
        seen = []
        for name, master, status, box, orient in self.macros():
            slot = self.slot_of(name)
            if slot is None:
                self.fail(f"macro {name} matches no single slot")
                continue
            pattern, slot_master, row, slot_orient, halo = slot
            if master != slot_master:
                self.fail(f"macro {name} is {master}, its slot wants {slot_master}")
            if orient != {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S", "R90": "W", "R270": "E",
                                  "MXR90": "FW", "MYR90": "FE"}.get(slot_orient, slot_orient):
                self.fail(f"macro {name} is placed {orient}, its slot wants {slot_orient}")
            if status not in ("FIXED", "COVER"):
                self.fail(f"macro {name} is {status}, not fixed")
            core = self.settings.core
            if box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3 or box[2] > core[2] + 1e-3 or box[3] > core[3] + 1e-3:
                self.fail(f"macro {name} leaves the core")
            for other, other_box in seen:
                if overlaps(box, other_box):
                    self.fail(f"macro {name} overlaps {other}")
            seen.append((name, box))
        if len(seen) != len(self.settings.slots):
            self.fail(f"{len(seen)} macros for {len(self.settings.slots)} slots")
        self.notes.append(f"{len(seen)} macros in their slots' orientations")

    def check_utilization(self):
        core = self.settings.core
        keepout = self.settings.keepout
        taken = [clip(self.settings.keepout_rows, core)]
        for name, master, status, box, orient in self.macros():
            slot = self.slot_of(name)
            if slot:
                left, bottom, right, top = slot[4]
                taken.append(clip((box[0] - left, box[1] - bottom, box[2] + right, box[3] + top), core))
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        free = core_area - union_area(taken)
        cells = 0.0
        for master, status, x, y, orient in self.design.components.values():
            if master in self.library.blocks or master.startswith(("sg13g2_fill", "sg13g2_decap")):
                continue
            width, height = self.library.size[master]
            cells += width * height
        utilization = cells / free
        # An outline frozen at the target keeps its size when a later RTL change moves the
        # utilization, so there the figure is reported. A design whose settings give
        # utilization_points holds it within that many points of the target, and one whose
        # outline is given by the chip holds it under utilization_ceiling.
        self.notes.append(f"cell area {cells:.0f} um2 over a free area of {free:.0f} um2: "
                          f"utilization {100 * utilization:.1f}% (target "
                          f"{100 * self.settings.target:.1f}%, now "
                          f"{100 * (utilization - self.settings.target):+.1f} points)")
        points = self.settings.utilization_points
        if points is not None and abs(utilization - self.settings.target) * 100 > points:
            self.fail(f"utilization {100 * utilization:.1f}% is more than {points:g} points from "
                      f"{100 * self.settings.target:.1f}%")
        ceiling = self.settings.utilization_ceiling
        if ceiling is not None and utilization > ceiling:
            self.fail(f"utilization {100 * utilization:.1f}% is over the ceiling of {100 * ceiling:.1f}%")

    def check_keepout(self):
        keepout = self.settings.keepout
        inside = [name for name, (master, status, x, y, orient) in self.design.components.items()
                  if x is not None and overlaps(placed_box(self.library, master, x, y, orient), keepout)]
        for name in inside[:10]:
            self.fail(f"instance {name} lies in the keep-out")
        if len(inside) > 10:
            self.fail(f"{len(inside)} instances in all lie in the keep-out")
        shapes = 0
        for layer, width, points, special in self.design.wires:
            for (xa, ya), (xb, yb) in zip(points, points[1:] or points):
                half = width / 2
                box = (min(xa, xb) - (half if xa == xb else 0), min(ya, yb) - (half if ya == yb else 0),
                       max(xa, xb) + (half if xa == xb else 0), max(ya, yb) + (half if ya == yb else 0))
                if xa == xb and ya == yb:
                    box = (xa - half, ya - half, xa + half, ya + half)
                if overlaps(box, keepout):
                    shapes += 1
        if shapes:
            self.fail(f"{shapes} wire or via shapes lie in the keep-out")
        covered = {kind for kind, box in self.design.blockages
                   if all(abs(a - b) < 1e-3 for a, b in zip(box, keepout))}
        missing = [kind for kind in ["PLACEMENT"] + self.library.routing_layers if kind not in covered]
        if missing:
            self.fail(f"keep-out has no blockage on {', '.join(missing)}")
        self.notes.append(f"keep-out {keepout}: {len(inside)} instances, {shapes} shapes, "
                          f"blockages on placement and {len(self.library.routing_layers)} routing layers")

    def check_pins(self):
        die = self.settings.die
        keepout = self.settings.keepout
        gaps = {}
        for side, patterns in self.settings.pin_gaps.items():
            boxes = [next((box for name, master, status, box, orient in self.macros()
                           if self.slot_of(name) and self.slot_of(name)[0] == pattern), None) for pattern in patterns]
            if len(boxes) != 2 or None in boxes:
                self.fail(f"no macros in the {side} pin gap's slots {patterns}")
                continue
            # The gap runs between the first slot's far side and the second's near side, along
            # the edge: west to east on the north and south edges, south to north on the others.
            gaps[side] = (boxes[0][2], boxes[1][0]) if side in ("north", "south") else (boxes[0][3], boxes[1][1])
        counts = collections.Counter()
        for name, info in self.design.pins.items():
            if info["use"] in ("POWER", "GROUND"):
                continue
            plain = re.sub(r"\[\d+\]$", "", name.replace("\\", ""))
            side = next((side for side, patterns in self.settings.pin_patterns.items()
                         if any(fnmatch.fnmatchcase(name, p) or fnmatch.fnmatchcase(plain, p) for p in patterns)), None)
            if side is None:
                self.fail(f"pin {name} has no side in the settings")
                continue
            if "box" not in info:
                self.fail(f"pin {name} is not placed")
                continue
            box = info["box"]
            x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            edge = ("west" if abs(box[0] - die[0]) < 1e-3 else "east" if abs(box[2] - die[2]) < 1e-3
                    else "south" if abs(box[1] - die[1]) < 1e-3 else "north" if abs(box[3] - die[3]) < 1e-3
                    else "inside")
            along = x if edge in ("north", "south") else y
            if edge != side:
                self.fail(f"pin {name} is on the {edge} edge, not {side}")
            elif overlaps(box, keepout):
                self.fail(f"pin {name} at ({x:.2f} {y:.2f}) is beside the keep-out")
            elif side in self.settings.pin_limits and not (
                    self.settings.pin_limits[side][0] <= along <= self.settings.pin_limits[side][1]):
                self.fail(f"pin {name} at {along:.2f} is outside the {side} span "
                          f"{self.settings.pin_limits[side]}")
            elif side in gaps and not (gaps[side][0] <= along <= gaps[side][1]):
                self.fail(f"pin {name} at {along:.2f} is outside the {side} gap between "
                          f"{' and '.join(self.settings.pin_gaps[side])}")
            counts[edge] += 1
        self.notes.append("signal pins by edge: " + ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items())))
        scan = [name for name in self.design.pins if name.startswith(("scan_in", "scan_out"))]
        if not scan:
            self.fail("no scan ports")
        for name in scan:
            if not any(fnmatch.fnmatchcase(name.replace("\\", ""), p) or fnmatch.fnmatchcase(re.sub(r"\[\d+\]$", "", name), p)
                       for p in self.settings.pin_patterns.get(self.settings.scan_edge, [])):
                self.fail(f"scan port {name} is not among the {self.settings.scan_edge} edge's ports (scan_edge)")
                break

    def check_layers(self):
        allowed = set(self.settings.signal_layers)
        for name, info in self.design.pins.items():
            if info["use"] not in ("POWER", "GROUND") and not info["layers"] <= allowed:
                self.fail(f"pin {name} is on {sorted(info['layers'])}")
        for layer, width, points, special in self.design.wires:
            if not special and layer not in allowed:
                self.fail(f"signal wire on {layer}")
                break
        if not allowed <= {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}:
            self.fail(f"signal layers {sorted(allowed)} reach above Metal5")
        supply_layers = {"Metal1", "Metal5", "TopMetal1"}
        # A route of one point is a via, named by its lower layer.
        used = {wire[0] for wire in self.design.wires if wire[3] and len(wire[2]) > 1}
        if not used <= supply_layers:
            self.fail(f"supply wires on {sorted(used - supply_layers)}")
        for name, info in self.design.pins.items():
            if info["use"] in ("POWER", "GROUND") and not info["layers"] <= {"TopMetal1"}:
                self.fail(f"supply pin {name} is on {sorted(info['layers'])}")
        self.notes.append(f"supply wires on {sorted(used)}")
        wired = sum(1 for wire in self.design.wires if not wire[3])
        self.notes.append(f"signal pins on {sorted(allowed)}; {wired} signal wire segments")

    def check_chains(self):
        components = self.design.components
        loads = collections.defaultdict(list)
        drivers = {}
        pin_net = {}
        for net, terms in self.design.nets.items():
            for inst, pin in terms:
                pin_net[(inst, pin)] = net
                master = "PIN" if inst == "PIN" else components[inst][0]
                if inst == "PIN":
                    if self.design.pins.get(pin, {}).get("direction") == "OUTPUT":
                        loads[net].append((inst, pin))
                    else:
                        drivers[net] = (inst, pin)
                elif pin in self.library.outputs[master]:
                    drivers[net] = (inst, pin)
                else:
                    loads[net].append((inst, pin))

        def through_repeaters(net, want):
            found = []
            stack = [net]
            while stack:
                current = stack.pop()
                for inst, pin in loads[current]:
                    if inst == "PIN":
                        if pin.startswith("scan_out"):
                            found.append((inst, pin))
                    elif REPEATER.match(components[inst][0]):
                        output = next(iter(self.library.outputs[components[inst][0]]))
                        if (inst, output) in pin_net:
                            stack.append(pin_net[(inst, output)])
                    elif components[inst][0].startswith("sg13g2_and2_") and pin == "A" \
                            and source(pin_net.get((inst, "B"))) == ("PIN", "scan_en") and (inst, "X") in pin_net:
                        # scan_out gated by scan_en
                        stack.append(pin_net[(inst, "X")])
                    elif pin == want and components[inst][0] in self.settings.scan_masters:
                        found.append((inst, pin))
            return found

        clock_memo = {}

        def clock_port(net):
            seen = []
            while net not in clock_memo:
                seen.append(net)
                inst, pin = drivers.get(net, (None, None))
                if inst is None:
                    result = None
                    break
                if inst == "PIN":
                    result = pin
                    break
                master = components[inst][0]
                if pin == "GCLK":
                    net = pin_net.get((inst, "CLK"))
                elif REPEATER.match(master):
                    net = pin_net.get((inst, "A"))
                else:
                    result = None
                    break
                if net is None:
                    result = None
                    break
            else:
                result = clock_memo[net]
            for item in seen:
                clock_memo[item] = result
            return result

        def source(net):
            inst, pin = drivers.get(net, (None, None))
            while inst and inst != "PIN" and REPEATER.match(components[inst][0]):
                inst, pin = drivers.get(pin_net.get((inst, "A")), (None, None))
            return inst, pin

        scan_flops = {name for name, item in components.items() if item[0] in self.settings.scan_masters}
        domain = {name: clock_port(pin_net.get((name, "CLK"))) for name in scan_flops}
        visited = set()
        lengths = []
        for index, expected in enumerate(self.settings.chains):
            net = self.design.pins.get(f"scan_in[{index}]", {}).get("net")
            if net is None:
                self.fail(f"scan_in[{index}] has no net")
                continue
            order = []
            while True:
                found = through_repeaters(net, "SCD")
                if len(found) != 1:
                    self.fail(f"chain {index} forks or stops after {len(order)} flops ({len(found)} loads)")
                    break
                inst, pin = found[0]
                if inst == "PIN":
                    if pin != f"scan_out[{index}]":
                        self.fail(f"chain {index} ends on {pin}")
                    break
                if inst in visited:
                    self.fail(f"chain {index} meets {inst} a second time")
                    break
                visited.add(inst)
                order.append(inst)
                net = pin_net.get((inst, "Q"))
                if net is None:
                    self.fail(f"chain {index} stops at {inst}, whose Q is open")
                    break
            domains = {domain[inst] for inst in order}
            if domains != {expected}:
                self.fail(f"chain {index} holds flops of {sorted(map(str, domains))}, not only {expected}")
            if order:
                last = order[-1]
                if any(fnmatch.fnmatchcase(last.replace("\\", ""), p) for p in self.settings.first_stages):
                    self.fail(f"chain {index} ends on {last}, a synchronizer's first stage")
                for pin in ("D", "RESET_B"):
                    inst, source_pin = source(pin_net.get((last, pin)))
                    if inst == "PIN" and source_pin in self.design.pins or \
                       inst in domain and domain[inst] != domain[last]:
                        self.fail(f"chain {index} ends on {last}, a synchronizer's first stage")
            lengths.append(f"{index}:{expected}:{len(order)}")
        missed = scan_flops - visited
        if missed:
            self.fail(f"{len(missed)} scan flops are in no chain, such as {sorted(missed)[0]}")
        self.notes.append(f"{len(self.settings.chains)} chains (index:clock:flops) " + " ".join(lengths))


def main():
    parser = argparse.ArgumentParser(description="Hold a placed or routed DEF to the floorplan targets.")
    parser.add_argument("def_file")
    parser.add_argument("settings")
    parser.add_argument("--placed", action="store_true",
                        help="a DEF before the clock tree, which lacks the tree and repair cells")
    arguments = parser.parse_args()
    settings = Settings(arguments.settings)
    if arguments.placed:
        settings.target *= settings.placed_share
        if settings.utilization_ceiling is not None:
            settings.utilization_ceiling *= settings.placed_share
    checker = Checker(settings, Library(settings.lefs), Def(arguments.def_file))
    checker.run()
    for note in checker.notes:
        print(f"  {note}")
    for failure in checker.failures:
        print(f"FAIL {failure}")
    print(f"FAILED: {len(checker.failures)}" if checker.failures else "PASSED")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
