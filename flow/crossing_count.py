#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import math
import re
import sys

NORTH, SOUTH, ANYWHERE = 1, 2, 0
BAND = {NORTH: "band 1", SOUTH: "band 2"}

# SIDES
UNITS = {
    "u_acs": NORTH, "u_bmu": NORTH, "u_trace": NORTH,
    "u_dmem0": NORTH, "u_dmem1": NORTH, "u_dmem2": NORTH, "u_dmem3": NORTH,
    "u_reorder": SOUTH, "u_fifo": SOUTH, "u_regs": SOUTH, "u_status": SOUTH, "u_smem": SOUTH,
    "u_ctrl": None,
}
GLUE = {
    "sym_i_q": NORTH, "sym_q_q": NORTH, "sym_valid_q": NORTH, "u_sym_gate": NORTH,
    "u_core_reset": NORTH, "u_axi_reset": SOUTH, "u_llr_reset": SOUTH,
}
PORTS = [
    ("sym_*", NORTH), ("clk", NORTH), ("rst_n", NORTH), ("scan_*", NORTH), ("test_mode", NORTH),
    ("s_axi_*", SOUTH), ("axi_*", SOUTH), ("m_llr_*", SOUTH), ("llr_*", SOUTH),
]

# CATEGORIES
CATEGORIES = [
    ("clocks", ["*clk", "*.CLK", "*.?_CLK", "*.GCLK"]),
    ("resets", ["*rst_n", "*.rst_in_n", "*.rst_out_n", "*.RESET_B"]),
    ("test and scan enable", ["test_mode", "scan_en", "*.test_en", "*.test_mode", "*.SCE"]),
    ("subset memory write", ["u_smem.A_*", "u_acs.sub_*"]),
    ("subset memory read", ["u_smem.B_*", "u_trace.smem_rd_*"]),
    ("trace words to reorder", ["u_reorder.word_*", "u_reorder.*done*", "u_reorder.slot_busy"]),
    ("top-level glue", [f"{name}.*" for name in GLUE]),
    ("control and status", ["u_ctrl.*", "u_status.*", "u_regs.*"]),
    ("rest", ["*"]),
]
CONSTANTS = "constants (not counted)"
CHAINS = {"clk": 6, "axi_clk": 1, "llr_clk": 1}
FLOP = re.compile(r"sg13g2_dfrbpq?_\d$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}


def fail(message):
    sys.exit(f"crossing_count: {message}")


def base(name):
    return re.sub(r"\[\d+\]$", "", name)


def owner(name):
    return re.split(r"[.\[$]", name, 1)[0]


# NETLIST
class Module:
    def __init__(self, name):
        self.name, self.directions, self.widths, self.instances = name, {}, {}, []
        self.inputs, self.ports = set(), set()

    def bits(self, token):
        token = token.strip().lstrip("\\")
        if ":" in token:
            fail(f"{self.name}: cannot read the part select {token}")
        high, low = self.widths.get(token) or (None, None)
        if high is None:
            return [token]
        step = -1 if high >= low else 1
        return [f"{token}[{k}]" for k in range(high, low + step, step)]


def parse(path):
    modules = {}
    try:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", open(path).read(), flags=re.S)
    except OSError as error:
        fail(f"cannot read the netlist: {error}")
    for body in re.findall(r"\bmodule\s+(.*?)\bendmodule", text, flags=re.S):
        module = Module(re.match(r"\\?([\w$]+)", body).group(1))
        for statement in (s.strip() for s in body.split(";")[1:]):
            word = statement.split(None, 1)[0] if statement else ""
            if word in ("input", "output", "inout", "wire"):
                match = re.fullmatch(r"\w+\s*(?:\[(\d+):(\d+)\])?\s*(.+)", statement, flags=re.S)
                for name in (n.strip().lstrip("\\") for n in match.group(3).split(",")):
                    module.widths[name] = (int(match.group(1)), int(match.group(2))) if match.group(1) else None
                    if word != "wire":
                        module.directions[name] = word
                        module.ports.update(module.bits(name))
                        if word == "input":
                            module.inputs.update(module.bits(name))
            elif word == "assign" or "'" in statement:
                fail(f"{module.name}: cannot classify through '{statement[:60]}'")
            elif statement:
                match = re.fullmatch(r"(\\\S+|[\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)", statement, flags=re.S)
                if not match:
                    fail(f"{module.name}: cannot read '{statement[:60]}'")
                pins = {pin: [bit for token in expression.strip("{} ").split(",") if token.strip()
                              for bit in module.bits(token)]
                        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", match.group(3))}
                module.instances.append((match.group(1).lstrip("\\"), match.group(2).lstrip("\\"), pins))
        modules[module.name] = module
    return modules


def is_output(modules, kind, pin):
    return modules[kind].directions.get(pin) == "output" if kind in modules else pin in OUTPUT_PINS


def drivers(module, modules):
    return {net: (kind, pin, pins) for kind, _, pins in module.instances
            for pin, nets in pins.items() if is_output(modules, kind, pin) for net in nets}


def clock_root(module, net, table):
    while net not in module.inputs:
        kind, pin, pins = table.get(net, ("nothing", "", {}))
        if pin == "GCLK":
            net = pins["CLK"][0]
        elif re.match(r"sg13g2_(buf|inv|dlygate)", kind):
            net = pins["A"][0]
        else:
            fail(f"{module.name}: clock net {net} is driven by {kind}")
    return net


UNIT_FLOPS = {}


def flops_by_clock(module, modules, side_of=lambda name: None):
    table, counts = drivers(module, modules), collections.Counter()
    for kind, name, pins in module.instances:
        if kind in modules and kind not in UNIT_FLOPS:
            UNIT_FLOPS[kind] = {port: count for (port, _), count in flops_by_clock(modules[kind], modules).items()}
        for port, count in ({"CLK": 1} if FLOP.match(kind) else UNIT_FLOPS.get(kind, {})).items():
            counts[clock_root(module, pins[base(port)][0], table), side_of(name)] += count
    return counts


# TOP LEVEL
class Top:
    def __init__(self, modules, name):
        if name not in modules:
            fail(f"no module {name} in the netlist")
        self.modules, self.module = modules, modules[name]
        kinds = collections.defaultdict(set)
        for kind, instance, _ in self.module.instances:
            kinds[owner(instance)].add(kind)
        for unit in UNITS:
            if not kinds[unit] or any(kind.startswith("sg13g2_") for kind in kinds[unit]):
                fail(f"{unit} is {'flattened' if kinds[unit] else 'missing'}: the netlist must keep the unit borders")
        for instance in kinds:
            if instance not in UNITS and instance not in GLUE and not re.fullmatch(r"_\d+_", instance):
                fail(f"{instance} has no side in the table")

        # Placement removes the synthesis buffers, so a buffered net is one net.
        self.parent = {}
        for kind, instance, pins in self.module.instances:
            if kind.startswith("sg13g2_buf_"):
                self.parent[self.root(pins["X"][0])] = self.root(pins["A"][0])
        self.ends = collections.defaultdict(list)
        for net in self.module.ports:
            self.ends[self.root(net)].append((base(net), net, None, net in self.module.inputs))
        self.cells = {}
        for kind, instance, pins in self.module.instances:
            if not kind.startswith("sg13g2_buf_"):
                self.cells[instance] = (kind, pins)
                for pin, nets in pins.items():
                    label = f"{owner(instance)}.{pin}"
                    for index, net in enumerate(nets):
                        full = f"{label}[{len(nets) - 1 - index}]" if len(nets) > 1 else label
                        self.ends[self.root(net)].append((label, full, instance, is_output(modules, kind, pin)))
        self.ties = {net for net, ends in self.ends.items()
                     if any(cell and self.cells[cell][0].startswith("sg13g2_tie") for _, _, cell, _ in ends)}

    def root(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def where(self, net, side, skip=None):
        return [side[cell] if cell else next((s for pattern, s in PORTS if fnmatch.fnmatchcase(label, pattern)), None)
                for label, _, cell, _ in self.ends[net] if cell != skip or cell is None]

    # A gate at the top goes to the side where fewer of its nets cross, else where more of its
    # pins are. Passes repeat until no gate moves, so gates placed early can follow later ones.
    def sides(self, ctrl_side):
        side = {name: ANYWHERE if kind.startswith("sg13g2_tie") else ctrl_side if owner(name) == "u_ctrl"
                else UNITS.get(owner(name), GLUE.get(owner(name))) for name, (kind, _) in self.cells.items()}
        gates = {name: {self.root(n) for nets in pins.values() for n in nets} - self.ties
                 for name, (_, pins) in self.cells.items() if side[name] is None}
        placed = {}
        for _ in range(100):
            moved = False
            for name, nets in gates.items():
                score = {}
                for candidate in (NORTH, SOUTH):
                    side[name] = candidate
                    score[candidate] = (-sum({NORTH, SOUTH} <= set(self.where(net, side)) for net in nets),
                                        sum(self.where(net, side, name).count(candidate) for net in nets))
                current = side[name] = placed.get(name)
                best = max(score, key=score.get)
                better = current is None or score[best][0] > score[current][0]
                if score[NORTH] != score[SOUTH] and best != current and better:
                    side[name] = placed[name] = best
                    moved = True
            if not moved:
                break
        if len(placed) < len(gates):
            fail(f"cannot classify the top-level cells {', '.join(sorted(set(gates) - set(placed)))}")
        return side

    def category(self, net, seen=()):
        labels = [label for label, _, _, _ in self.ends[net]]
        order = [title for title, _ in CATEGORIES]
        for title, patterns in CATEGORIES[:-1]:
            if any(fnmatch.fnmatchcase(label, pattern) for label in labels for pattern in patterns):
                return title
        source = next((cell for _, _, cell, output in self.ends[net] if output and cell and cell not in seen), None)
        if source is None or self.cells[source][0] in self.modules:
            return order[-1]
        inputs = {self.root(n) for pin, nets in self.cells[source][1].items() if pin not in OUTPUT_PINS for n in nets}
        return min((self.category(n, seen + (source,)) for n in inputs), key=order.index, default=order[-1])

    def label(self, net):
        named = [end for end in self.ends[net] if end[2] is None or owner(end[2]) in UNITS or owner(end[2]) in GLUE]
        source = next((cell for _, _, cell, output in self.ends[net] if output and cell), None)
        return min(named, key=lambda end: not end[3])[1] if named else f"{net} ({self.cells[source][0]})"

    def crossing(self, ctrl_side):
        side = self.sides(ctrl_side)
        found, glue = collections.defaultdict(list), collections.Counter()
        for net, ends in self.ends.items():
            where = set(self.where(net, side)) - {ANYWHERE}
            if None in where:
                fail(f"net {net} ({self.label(net)}) touches a port with no side")
            if where == {NORTH, SOUTH}:
                found[CONSTANTS if net in self.ties else self.category(net)].append(self.label(net))
                glue.update(set() if net in self.ties else {owner(c) for _, _, c, _ in ends if c and owner(c) in GLUE})
        return found, glue, flops_by_clock(self.module, self.modules, side.get)


# SCAN ESTIMATE
# Scan ports are on the north edge, and each domain is cut into bands of equal flop count.
def scan_nets(flops, ctrl_side):
    rows, total = [], 0
    for domain, count in CHAINS.items():
        north, south = flops[domain, NORTH], flops[domain, SOUTH]
        ends = [(chain * (north + south) // count, (chain + 1) * (north + south) // count - 1) for chain in range(count)]
        below = sum(end < south for _, end in ends)
        spanning = sum(start < south <= end for start, end in ends)
        total += 2 * (below + spanning) + spanning
        rows.append(f"  {BAND[ctrl_side]:<8} {domain:<8} {north:>6} {south:>6} {count:>7} {below:>6} {spanning:>9} "
                    f"{2 * (below + spanning) + spanning:>5}")
    return total, rows


def grouped(labels):
    counts = collections.Counter(base(label) for label in labels).most_common()
    return ", ".join(f"{name} x{count}" for name, count in counts[:6]) + (", ..." if len(counts) > 6 else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default="build/synth/units/tcm_sova.v")
    parser.add_argument("--top", default="tcm_sova")
    parser.add_argument("--out")
    parser.add_argument("--widths", type=float, nargs="+", default=[138.19, 118.19])
    parser.add_argument("--metal2-pitch", type=float, default=0.48)
    parser.add_argument("--metal4-pitch", type=float, default=0.48)
    parser.add_argument("--metal2-cut", type=float, default=0.65)
    parser.add_argument("--metal4-cut", type=float, default=0.15)
    arguments = parser.parse_args()

    top = Top(parse(arguments.netlist), arguments.top)
    runs = {}
    for ctrl_side in (NORTH, SOUTH):
        found, glue, flops = top.crossing(ctrl_side)
        scan, scan_rows = scan_nets(flops, ctrl_side)
        runs[ctrl_side] = found, glue, scan, scan_rows, sum(len(v) for k, v in found.items() if k != CONSTANTS) + scan
    titles = [title for title, _ in CATEGORIES]

    # COUNTS
    lines = [f"Nets crossing between band 1 (north) and band 2 (south) of {arguments.top}",
             f"netlist {arguments.netlist}", "", f"{'category':<28} {'u_ctrl band 1':>13} {'u_ctrl band 2':>13}"]
    rows = [(title, *(len(runs[side][0][title]) for side in (NORTH, SOUTH))) for title in titles]
    rows += [("scan chains (estimate)", runs[NORTH][2], runs[SOUTH][2]), ("total", runs[NORTH][4], runs[SOUTH][4])]
    rows += [(CONSTANTS, len(runs[NORTH][0][CONSTANTS]), len(runs[SOUTH][0][CONSTANTS]))]
    lines += [f"{title:<28} {north:>13} {south:>13}" for title, north, south in rows]
    for ctrl_side in (NORTH, SOUTH):
        lines += ["", f"Crossing nets with u_ctrl in {BAND[ctrl_side]}, by driver or first named pin:"]
        found = runs[ctrl_side][0]
        lines += [f"  {title}: {grouped(found[title])}" for title in titles + [CONSTANTS] if found[title]]
    lines += ["", "Clocks are counted before the clock tree, one net for each clock that crosses. Buffers",
              "are merged into their nets. A constant is not counted, since each band can have its own tie cell."]

    # GLUE
    lines += ["", "Top-level glue, side assumed and crossing nets touching it (u_ctrl band 1 / band 2):"]
    lines += [f"  {name:<14} {BAND[side]}  {runs[NORTH][1][name]} / {runs[SOUTH][1][name]}"
              for name, side in GLUE.items()]
    lines += ["Ports: " + ", ".join(f"{pattern} {BAND[side]}" for pattern, side in PORTS) + ".",
              "Other gates at the top go where fewer of their nets cross, else where more of their pins are."]

    # SCAN
    lines += ["", "Scan chains, an estimate from the flops of each band (the chains are stitched after synthesis):",
              "two nets for a chain below the channel or across it, one more for a chain across it.",
              "  u_ctrl   domain    north  south  chains  below  spanning  nets"]
    lines += runs[NORTH][3] + runs[SOUTH][3]

    # TRACKS
    lines += ["", "Vertical tracks in the channel, before -> after the global-route capacity cut:",
              f"  {'layer':<7} {'pitch':>6} {'cut':>5}" + "".join(f"{width:>15.2f} um" for width in arguments.widths)]
    totals = [[0, 0] for _ in arguments.widths]
    for layer in ("Metal2", "Metal4"):
        pitch, cut = getattr(arguments, f"{layer.lower()}_pitch"), getattr(arguments, f"{layer.lower()}_cut")
        line = f"  {layer:<7} {pitch:>6.2f} {cut:>5.2f}"
        for total, width in zip(totals, arguments.widths):
            tracks = math.floor(width / pitch + 1e-9)
            kept = math.floor(tracks * (1 - cut) + 1e-9)
            total[0], total[1] = total[0] + tracks, total[1] + kept
            line += f"{f'{tracks} -> {kept}':>18}"
        lines.append(line)
    lines.append(f"  {'total':<19}" + "".join(f"{f'{before} -> {after}':>18}" for before, after in totals))
    lines += ["", "Crossing nets per track, before / after the cut:"]
    for ctrl_side in (NORTH, SOUTH):
        nets = runs[ctrl_side][4]
        ratios = ", ".join(f"{width:.2f} um {nets / before:.2f} / {nets / after:.2f}"
                           for width, (before, after) in zip(arguments.widths, totals))
        lines.append(f"  u_ctrl in {BAND[ctrl_side]}: {nets} nets, {ratios}")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.out:
        with open(arguments.out, "w") as out:
            out.write(text)


if __name__ == "__main__":
    main()
