#!/usr/bin/env python3
import argparse
import collections
import csv
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_table as table  # noqa: E402

REPEATER = re.compile(r"sg13g2_(buf|dlygate)")
TREE_CELL = re.compile(r"sg13g2_(buf|inv)")
FLOP = re.compile(r"sg13g2_s?dfr")


class DetailError(Exception):
    pass


def need(condition, message):
    if not condition:
        raise DetailError(message)


# LIBERTY
TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def liberty_groups(text):
    """A Liberty block as nested groups: (name, args, attributes, children)."""
    tokens = [token for token in TOKEN.findall(text.replace("\\\n", " ")) if not token.startswith("/*")]
    position = 0

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def block():
        nonlocal position
        attributes = {}
        children = []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                attributes[name] = value(tokens[position + 1])
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                continue
            need(tokens[position] == "(", f"Liberty: '(' expected after {name}")
            position += 1
            args = []
            while tokens[position] != ")":
                if tokens[position] != ",":
                    args.append(value(tokens[position]))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                position += 1
                child = block()
                need(tokens[position] == "}", f"Liberty: unclosed group {name}")
                position += 1
                children.append((name, args, child[0], child[1]))
            else:
                attributes[name] = args
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
        return attributes, children

    return block()


def liberty_cells(path, names):
    with open(path) as reader:
        text = reader.read()
    voltage = re.search(r"\bnom_voltage\s*:\s*([\d.]+)", text)
    need(voltage, f"{path}: no nom_voltage")
    cells = {}
    for name in names:
        start = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(name), text)
        need(start, f"{path}: no cell {name}")
        depth = 0
        for index in range(start.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
        attributes, children = liberty_groups(text[start.end():index])
        pins = {}
        for group, args, pin_attributes, pin_children in children:
            if group == "pin":
                pins[args[0]] = (pin_attributes, pin_children)
        cells[name] = pins
    return float(voltage.group(1)), cells


def numbers(values):
    return [float(item) for text in values for item in text.replace(",", " ").split()]


def table_energy(group, slew):
    """Energy of a rise_power or fall_power table at an input slew (linear, extrapolated)."""
    attributes = group[2]
    values = numbers(attributes["values"])
    if "index_1" not in attributes:
        need(len(values) == 1, "Liberty: a power table without index_1 must be scalar")
        return values[0]
    need("index_2" not in attributes, "Liberty: a clock pin's power table must be 1-D")
    index = numbers(attributes["index_1"])
    need(len(index) == len(values) and len(index) >= 2, "Liberty: index_1 and values differ")
    upper = 1
    while upper < len(index) - 1 and slew > index[upper]:
        upper += 1
    lower = upper - 1
    share = (slew - index[lower]) / (index[upper] - index[lower])
    return values[lower] + share * (values[upper] - values[lower])


def when_literals(text):
    literals = {}
    need("+" not in text and "|" not in text, f"Liberty: when '{text}' is not a product")
    for term in re.split(r"[*&]", text.replace("(", " ").replace(")", " ")):
        term = term.strip()
        if not term:
            continue
        if term.startswith("!"):
            literals[term[1:].strip()] = 0
        else:
            literals[term] = 1
    return literals


def clock_pin_powers(pins, pin):
    """The internal power groups of a clock pin: (literals or None, rise table, fall table)."""
    need(pin in pins, f"Liberty: no pin {pin}")
    groups = []
    for name, args, attributes, children in pins[pin][1]:
        if name != "internal_power":
            continue
        tables = {child[0]: child for child in children if child[0] in ("rise_power", "fall_power")}
        need(set(tables) == {"rise_power", "fall_power"}, f"Liberty: {pin} internal power lacks rise or fall")
        when = attributes.get("when")
        groups.append((when_literals(when) if when else None, tables["rise_power"], tables["fall_power"]))
    need(groups, f"Liberty: no internal power on {pin}")
    return groups


def cycle_energy(group, rise_slew, fall_slew):
    """pJ of one rise and one fall of the clock pin."""
    return table_energy(group[1], rise_slew) + table_energy(group[2], fall_slew)


def hold_group(groups, value):
    """The group of a functional load that keeps the value: D = Q = value, reset off, scan off."""
    state = {"D": value, "Q": value, "RESET_B": 1, "SCE": 0}
    found = [group for group in groups if group[0] and "D" in group[0] and "Q" in group[0]
             and all(state.get(pin, literal) == literal for pin, literal in group[0].items())]
    need(len(found) == 1, f"Liberty: {len(found)} clock pin groups for a kept value {value}")
    return found[0]


def default_group(groups):
    found = [group for group in groups if group[0] is None]
    need(len(found) == 1, "Liberty: the clock pin has no single group without a condition")
    return found[0]


def sta_pin_power(groups, rise_slew, fall_slew, density, duties):
    """Internal power of an input pin as STA takes it: every group at the mean of rise and fall,
    weighted by its condition's probability from independent pin duties, the group without a
    condition at full weight."""
    total = 0.0
    for literals, rise, fall in groups:
        weight = 1.0
        for pin, literal in (literals or {}).items():
            weight *= duties[pin] if literal else 1.0 - duties[pin]
        total += weight * (table_energy(rise, rise_slew) + table_energy(fall, fall_slew)) / 2
    return total * 1e-12 * density


# INPUTS
def read_tsv(path):
    with open(path) as reader:
        rows = list(csv.DictReader(reader, delimiter="\t"))
    need(rows, f"{path}: no rows")
    return rows


def read_net_detail(path):
    nets = {}
    for row in read_tsv(path):
        nets[row["net"]] = {
            "drivers": row["drivers"].split(), "loads": row["loads"].split(),
            "pin_cap": float(row["pin_cap_ff"]) * 1e-15, "wire_cap": float(row["wire_cap_ff"]) * 1e-15,
            "density": float(row["density"]), "duty": float(row["duty"]), "origin": row["origin"],
            "clock": row["clock"] == "1",
        }
    need(any(net["clock"] for net in nets.values()), f"{path}: no clock net")
    need(any(net["origin"] == "saif" for net in nets.values()), f"{path}: no net annotated from the SAIF")
    return nets


def read_saif_pins(path):
    """Each leaf instance's pins from the SAIF: T0, T1, TX, TC."""
    pins = collections.defaultdict(dict)
    stack = []
    pattern = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)")
    with open(path) as reader:
        for line in reader:
            if line.startswith("(INSTANCE "):
                stack.append(line[10:].strip())
            elif line.startswith("(SAIFILE"):
                stack.append("")
            elif line.startswith("(NET"):
                stack.append(None)
            elif line.startswith(")"):
                stack.pop()
            else:
                match = pattern.match(line)
                if match and len(stack) == 5 and stack[-1] is None:
                    name = re.sub(r"\\(.)", r"\1", match.group(1))
                    pins[stack[-2]][name] = tuple(int(match.group(index)) for index in range(2, 6))
    need(pins, f"{path}: no instance pins")
    return pins


def split_pin(name):
    instance, _, pin = name.rpartition("/")
    return instance, pin


# CLOCK TREE
def clock_paths(nets, sinks, cells, gate_cells):
    """For each sink clock pin: its root port, the clock gate nearest to it and the tree cells between."""
    net_of = {}
    for name, net in nets.items():
        for pin in net["drivers"] + net["loads"]:
            net_of[pin] = name
    paths = {}
    for sink in sinks:
        pin = sink
        tree_cells = []
        gate = None
        gates = 0
        for _ in range(200):
            net = nets.get(net_of.get(pin))
            need(net is not None, f"clock path of {sink}: {pin} is on no net")
            need(len(net["drivers"]) == 1, f"clock path of {sink}: net {net_of[pin]} has "
                                           f"{len(net['drivers'])} drivers")
            driver = net["drivers"][0]
            if driver.startswith("port:"):
                paths[sink] = {"root": driver[5:], "levels": len(tree_cells), "gate": gate, "gates": gates}
                break
            instance = split_pin(driver)[0]
            cell = cells.get(instance, "")
            if cell in gate_cells:
                gate = gate or instance
                gates += 1
                pin = instance + "/CLK"
            elif TREE_CELL.match(cell):
                tree_cells.append(instance)
                pin = instance + "/A"
            else:
                raise DetailError(f"clock path of {sink}: {instance} ({cell}) is neither a buffer, an inverter "
                                  "nor a clock gate")
        else:
            raise DetailError(f"clock path of {sink} does not end at a port")
    return paths


# TIES TO THE TABLE
def check_regroup(rows, recorded):
    for row in rows:
        need(row["group"] in recorded, f"group {row['group']} is not in the power table")
        for key in ("internal_w", "switching_w", "leakage_w", "total_w"):
            old = float(recorded[row["group"]][key])
            need(abs(row[key] - old) <= 1e-6 * abs(old) + 1e-12,
                 f"group {row['group']}: {key} regrouped is {row[key]:.6e} W, the table's {old:.6e} W")


def check_session(session, whole):
    for index, key in enumerate(("internal", "switching", "leakage", "total")):
        need(abs(session[index] - whole[index]) <= 1e-5 * abs(whole[index]) + 1e-12,
             f"this session's {key} power {session[index]:.6e} W is not the table's {whole[index]:.6e} W")


def net_switching(net, voltage):
    """Switching power of a net's pin and wire capacitance, as STA takes it: C V^2 / 2 a transition."""
    scale = 0.5 * voltage * voltage * net["density"]
    return scale * net["pin_cap"], scale * net["wire_cap"]


def check_switching(nets, instances, voltage):
    """The nets' switching summed by driver must be each instance's own."""
    by_driver = collections.defaultdict(float)
    for net in nets.values():
        pin, wire = net_switching(net, voltage)
        for driver in net["drivers"]:
            if not driver.startswith("port:"):
                by_driver[split_pin(driver)[0]] += (pin + wire) / len(net["drivers"])
    worst = 0.0
    for row in instances:
        own = float(row["switching_w"])
        summed = by_driver.get(row["instance"], 0.0)
        apart = abs(summed - own)
        need(apart <= 1e-4 * own + 1e-12, f"{row['instance']}: its nets switch {summed:.6e} W, the table's row "
                                          f"{own:.6e} W, {apart * 1e6:.3f} uW apart")
        worst = max(worst, apart)
    return by_driver, worst


def check_sink_rows(sink_power, power):
    for instance, row in sink_power.items():
        need(instance in power, f"sink {instance} is not in the table")
        for field in ("internal_w", "switching_w", "leakage_w"):
            own = float(power[instance][field])
            need(abs(float(row[field]) - own) <= 1e-6 * abs(own) + 1e-15,
                 f"{instance}: {field} of this session {float(row[field]):.6e} W is not the table's {own:.6e} W")


def check_clock_pins(pairs):
    """Clock pin power from the Liberty against STA's drop, pin by pin. STA gives the duties to three
    decimals, which moves the rarely clocked pins by a few nW."""
    need(pairs, "no sink clock pin was annotated from the SAIF")
    for estimate, dropped, pin in pairs:
        need(abs(estimate - dropped) <= 1e-2 * abs(dropped) + 5e-9,
             f"{pin}: the clock pin power worked out from the Liberty, {estimate * 1e6:.4f} uW, misses STA's "
             f"{dropped * 1e6:.4f} uW")
    return sum(abs(estimate - dropped) for estimate, dropped, _ in pairs) / sum(dropped for _, dropped, _ in pairs)


def check_parts(parts, row, label, tolerance):
    for field in ("internal_w", "switching_w", "leakage_w", "total_w"):
        if field not in row:
            continue
        summed = sum(part.get(field, 0.0) for part in parts)
        need(abs(summed - row[field]) <= tolerance * abs(row[field]) + 1e-12,
             f"the {label} parts' {field} add up to {summed:.6e} W, the table's {row[field]:.6e} W")


def check_arrivals(delays, levels, reported):
    for clock in ("clk", "axi_clk", "llr_clk"):
        need(delays.get((clock, "register")), f"no slow corner arrival at a register of {clock}")
        need(levels.get((clock, "register")), f"no clock path from {clock} to a register")
    for clock, (low, high) in (reported or {}).items():
        both = [item for (name, _), items in delays.items() if name == clock for item in items]
        need(both, f"the clock report has {clock}, this session no arrival of it")
        own = (min(item[0] for item in both), max(item[1] for item in both))
        need(abs(own[0] - low) <= 1.5e-3 and abs(own[1] - high) <= 1.5e-3,
             f"{clock}: arrivals {own[0]:.4f} to {own[1]:.4f} ns, the clock report's {low:.3f} to {high:.3f} ns")


def clock_report_lines(path):
    found = {}
    with open(path) as reader:
        for line in reader:
            fields = line.split()
            if len(fields) == 7 and fields[0] in ("clk", "axi_clk", "llr_clk"):
                found[fields[0]] = (float(fields[3]), float(fields[4]))
    need(found, f"{path}: no clock lines")
    return found


# KEPT VALUES
def rises(record):
    return record[3] / 2.0


def flop_loads(sinks, saif, window):
    """Rising edges on each register's clock pin and the toggles of its output, from the SAIF."""
    loads = {}
    for pin, sink in sinks.items():
        if sink["kind"] != "register":
            continue
        instance, clock_pin = split_pin(pin)
        pins = saif.get(instance)
        need(pins and clock_pin in pins and "Q" in pins, f"no SAIF clock and output of {instance}")
        edges = rises(pins[clock_pin])
        if sink["origin"] == "saif":
            annotated = float(sink["density"]) * window / 2.0
            need(abs(annotated - edges) <= 0.5 + 1e-4 * edges,
                 f"{pin}: {edges} rising edges in the SAIF, {annotated:.1f} annotated")
        output = pins["Q"]
        loads[instance] = {"edges": edges, "changes": output[3], "kept": edges - output[3],
                           "q_duty": output[1] / sum(output[:3]), "unknown_ps": output[2]}
    need(loads, "no register sinks")
    return loads


def collapse(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def gate_table(gates, paths, loads, energies, saif, window, prefix):
    rows = {}
    for gate in gates:
        pins = saif.get(gate)
        need(pins and "GATE" in pins and "CLK" in pins and "GCLK" in pins,
             f"no SAIF enable or clocks of gate {gate}")
        duration = sum(pins["GATE"][:3])
        clock_edges = rises(pins["CLK"])
        rows[gate] = {"name": gate.rsplit(".u_cell", 1)[0], "enable": pins["GATE"][1] / duration,
                      "open": rises(pins["GCLK"]) / clock_edges if clock_edges else 0.0,
                      "flops": 0, "edges": 0.0, "kept": 0.0, "kept_w": 0.0, "root": None}
    free = {}
    for pin, path in paths.items():
        instance = split_pin(pin)[0]
        if instance not in loads:
            continue
        load = loads[instance]
        if path["gate"]:
            row = rows[path["gate"]]
            row["root"] = path["root"]
        else:
            inner = instance[len(prefix):] if instance.startswith(prefix) else instance
            unit = inner.split(".")[0] if "." in inner else "top level"
            row = free.setdefault((path["root"], unit), {"name": f"{unit} ({path['root']}, ungated)", "flops": 0,
                                                         "edges": 0.0, "kept": 0.0, "kept_w": 0.0,
                                                         "root": path["root"]})
        row["flops"] += 1
        row["edges"] += load["edges"]
        row["kept"] += load["kept"]
        row["kept_w"] += load["kept"] * energies[instance]["hold"] * 1e-12 / window
    for gate, row in rows.items():
        need(row["flops"] > 0, f"gate {gate} clocks no register")
    return rows, free


# ACS ARRAY
# Register classes in order of precedence: a combinational cell in the cones of several classes
# goes to the first.
ACS_CLASSES = (
    ("units: add, compare, select", "unit",
     r"^u_acs\.g_unit\[(\d+)\]\.u_acs\.(?:pm_held|loser\d_held|decision_held)\["),
    ("units: delta and entry", "unit", r"^u_acs\.g_unit\[(\d+)\]\.u_acs\.entry\["),
    ("metric bank and write select", "bank", r"^u_acs\.g_row_block\[(\d+)\]\.g_column_block\[(\d+)\]\."),
    ("predecessors and read select", "pred", r"^u_acs\.pred\[(\d+)\]"),
    ("branch metrics and permutation", "bm", r"^u_acs\.bm_cycle\[(\d+)\]"),
    ("best state", "best", r"^u_acs\.(?:half_|running_|best_state)"),
    ("decision and subset writes", "write", r"^u_acs\.(?:word_delay|g_dec_write|sub_|position)"),
)
OTHER_CLASS = "control and other"
SHUFFLE_KINDS = ("unit", "bank", "pred", "bm")


def register_class(name, prefix):
    """A register's class and its part of the array: (kind, index)."""
    for label, kind, pattern in ACS_CLASSES:
        match = re.match(pattern, name[len(prefix):] if name.startswith(prefix) else name)
        if match:
            return label, (kind, ".".join(match.groups()) if kind in SHUFFLE_KINDS else "")
    return OTHER_CLASS, ("other", "")


def acs_cones(acs, flops, drivers, prefix):
    """Each combinational cell of the array with the classes and parts of the registers it feeds."""
    classes = collections.defaultdict(set)
    owners = collections.defaultdict(set)
    for flop in flops:
        label, owner = register_class(flop, prefix)
        seen = set()
        stack = [flop]
        while stack:
            name = stack.pop()
            for driver in drivers.get(name, ()):
                if driver in seen or driver in flops or driver not in acs:
                    continue
                seen.add(driver)
                classes[driver].add(label)
                owners[driver].add(owner)
                stack.append(driver)
    order = [label for label, _, _ in ACS_CLASSES] + [OTHER_CLASS]
    chosen = {}
    shared = 0
    for name in acs - flops:
        found = classes.get(name)
        if not found:
            chosen[name] = OTHER_CLASS
            continue
        shared += len(found) > 1
        chosen[name] = min(found, key=order.index)
    return chosen, owners, shared


def acs_owner(name, flops, cone_owners, prefix):
    """The part of the array a cell belongs to; a cell feeding several parts of one kind is shared."""
    if name in flops:
        return register_class(name, prefix)[1]
    found = [owner for owner in cone_owners.get(name, ()) if owner[0] in SHUFFLE_KINDS]
    for kind in SHUFFLE_KINDS:
        members = {owner for owner in found if owner[0] == kind}
        if members:
            return members.pop() if len(members) == 1 else (kind, "shared")
    return ("other", "")


def shuffle_nets(nets, acs, flops, cone_owners, cells, voltage, prefix):
    """Nets that carry a metric from one part of the array to another, through any repeaters."""
    net_of_driver = {}
    net_of_load = {}
    for name, net in nets.items():
        for driver in net["drivers"]:
            if not driver.startswith("port:"):
                net_of_driver[split_pin(driver)[0]] = name
        for load in net["loads"]:
            net_of_load[load] = name

    def is_repeater(instance):
        return REPEATER.match(cells.get(instance, "")) and instance not in flops

    # The scan chain's loads are left out: they link registers of every part and carry no metric.
    def far_loads(name, seen):
        found = set()
        for load in nets[name]["loads"]:
            instance, pin = split_pin(load)
            if pin in ("SCD", "SCE"):
                continue
            if load.startswith("port:") or instance not in acs:
                found.add(None)
            elif is_repeater(instance) and instance in net_of_driver and instance not in seen:
                seen.add(instance)
                found |= far_loads(net_of_driver[instance], seen)
            else:
                found.add(instance)
        return found

    def origin(instance):
        seen = set()
        while is_repeater(instance) and instance not in seen:
            seen.add(instance)
            name = net_of_load.get(instance + "/A")
            if name is None or len(nets[name]["drivers"]) != 1 or nets[name]["drivers"][0].startswith("port:"):
                return None
            instance = split_pin(nets[name]["drivers"][0])[0]
        return instance

    # A metric leaves a part from a register, or from a unit's compare tree as the net that also
    # loads the unit's own pm_held. Control nets, which fan out to every part, start at neither.
    found = []
    for name, net in nets.items():
        if len(net["drivers"]) != 1 or net["drivers"][0].startswith("port:") or net["clock"]:
            continue
        driver = split_pin(net["drivers"][0])[0]
        source = origin(driver) if driver in acs else None
        if source is None or source not in acs:
            continue
        start = acs_owner(source, flops, cone_owners, prefix)
        if start[0] not in SHUFFLE_KINDS:
            continue
        loads = far_loads(name, {driver}) - {None}
        if source not in flops:
            held = f"{prefix}u_acs.g_unit[{start[1]}].u_acs.pm_held["
            if start[0] != "unit" or not any(load in flops and load.startswith(held) for load in loads):
                continue

        # An adder that synthesis shares between units is still another part than a register's.
        ends = set()
        for load in loads:
            owner = acs_owner(load, flops, cone_owners, prefix)
            if owner[0] in SHUFFLE_KINDS and owner != start and not (owner[0] == start[0] and "shared" in owner[1]):
                ends.add(owner)
        if not ends:
            continue
        pin, wire = net_switching(net, voltage)
        found.append({"net": name, "from": start[0], "to": "+".join(sorted({owner[0] for owner in ends})),
                      "register": source in flops, "repeated": source != driver, "driver": driver,
                      "pin_w": pin, "wire_w": wire, "pin_cap": net["pin_cap"], "wire_cap": net["wire_cap"]})
    need(found, "no net crosses between the parts of the ACS array")
    return found


def power_sum(names, power):
    total = collections.Counter()
    for name in names:
        total["cells"] += 1
        for field in ("internal_w", "switching_w", "leakage_w", "total_w"):
            total[field] += float(power[name][field])
    return total


# ANALYSIS
def load_inputs(args):
    power_dir = args.power_dir
    detail_dir = args.directory
    inputs = {"design": args.design, "groups_wanted": args.groups}
    inputs["instances"] = table.read_tsv(os.path.join(power_dir, "instances.tsv"))
    inputs["loads_of"], inputs["drivers_of"] = table.read_nets(os.path.join(power_dir, "nets.tsv"))
    inputs["gate_cells"] = table.clock_gate_cells(args.cell_liberty)
    need(inputs["gate_cells"], f"{args.cell_liberty}: no clock_gating_integrated_cell")
    inputs["recorded"] = {row["group"]: row for row in table.read_csv(os.path.join(power_dir, "power_table.csv"))}
    inputs["whole"] = table.read_whole(os.path.join(power_dir, "report_power.txt"))
    inputs["macros"] = table.read_csv(os.path.join(power_dir, "power_macros.csv"))
    inputs["session"] = table.read_whole(os.path.join(detail_dir, "report_power.txt"))
    inputs["window"] = table.saif_window(args.saif)
    inputs["saif"] = read_saif_pins(args.saif)
    inputs["nets"] = read_net_detail(os.path.join(detail_dir, "net_detail.tsv"))
    inputs["sinks"] = {row["pin"]: row for row in read_tsv(os.path.join(detail_dir, "sink_pins.tsv"))}
    inputs["sink_power"] = {row["instance"]: row for row in read_tsv(os.path.join(detail_dir, "sink_power.tsv"))}
    inputs["caps"] = {row["pin"]: float(row["cap_ff"]) * 1e-15
                      for row in read_tsv(os.path.join(detail_dir, "clock_pin_caps.tsv"))}
    inputs["arrivals"] = read_tsv(os.path.join(detail_dir, "insertion_slow.tsv"))
    inputs["reported"] = clock_report_lines(args.clock_report) if args.clock_report else None
    flop_cells = sorted({row["cell"] for row in inputs["sinks"].values() if row["kind"] == "register"})
    inputs["voltage"], inputs["liberty"] = liberty_cells(args.cell_liberty, flop_cells)
    return inputs


def analyse(inputs):
    result = {"checks": []}
    checks = result["checks"]
    instances = inputs["instances"]
    gate_cells = inputs["gate_cells"]
    window = inputs["window"]
    nets = inputs["nets"]
    sinks = inputs["sinks"]
    voltage = inputs["voltage"]

    # The table's groups and totals
    prefix = table.CORE_PREFIX[inputs["design"]]
    groups, _ = table.assign_groups(instances, inputs["loads_of"], inputs["drivers_of"], prefix, gate_cells)
    rows = table.group_rows(instances, groups, inputs["groups_wanted"])
    check_regroup(rows, inputs["recorded"])
    check_session(inputs["session"], inputs["whole"])
    checks.append(f"report_power of this session {inputs['session'][3] * 1e3:.3f} mW, the table's "
                  f"{inputs['whole'][3] * 1e3:.3f} mW, and the table's groups regrouped from instances.tsv are "
                  "power_table.csv's")
    by_group = {row["group"]: row for row in rows}
    cells = {row["instance"]: row["cell"] for row in instances}
    power = {row["instance"]: row for row in instances}
    by_driver, worst = check_switching(nets, instances, voltage)
    checks.append(f"the switching of the {len(nets)} nets summed by driver is each instance's own in "
                  f"instances.tsv (worst {worst * 1e9:.3f} nW apart)")
    check_sink_rows(inputs["sink_power"], power)

    # Clock paths and the registers' loads
    paths = clock_paths(nets, list(sinks), cells, gate_cells)
    gates = sorted(name for name, cell in cells.items() if cell in gate_cells)
    need(gates, "no clock gate in the design")
    loads = flop_loads(sinks, inputs["saif"], window)

    # Clock pin energy of the registers
    energies = {}
    pairs = []
    clock_pin_sta = 0.0
    clock_pin_edges = 0.0
    for pin, sink in sinks.items():
        if sink["kind"] != "register":
            continue
        instance, clock_pin = split_pin(pin)
        groups_of_pin = clock_pin_powers(inputs["liberty"][sink["cell"]], clock_pin)
        rise_slew, fall_slew = float(sink["slew_rise_ns"]), float(sink["slew_fall_ns"])
        load = loads[instance]
        hold = (load["q_duty"] * cycle_energy(hold_group(groups_of_pin, 1), rise_slew, fall_slew)
                + (1 - load["q_duty"]) * cycle_energy(hold_group(groups_of_pin, 0), rise_slew, fall_slew))
        change = cycle_energy(default_group(groups_of_pin), rise_slew, fall_slew)
        energies[instance] = {"hold": hold, "change": change}
        clock_pin_edges += (load["kept"] * hold + load["changes"] * change) * 1e-12 / window

        # STA's own duties, which differ from the SAIF's behind the memories' outputs
        duties = {name: float(duty) for name, duty in (item.split("=") for item in sink["other_duties"].split())}
        estimate = sta_pin_power(groups_of_pin, rise_slew, fall_slew, float(sink["density"]), duties)
        row = inputs["sink_power"][instance]
        dropped = float(row["internal_w"]) - float(row["internal_idle_w"])
        if sink["origin"] == "saif":
            pairs.append((estimate, dropped, pin))
            clock_pin_sta += dropped
        else:
            need(abs(dropped) < 1e-12, f"{pin} took a set activity but is marked '{sink['origin']}'")
            clock_pin_sta += estimate
    missed = check_clock_pins(pairs)
    registers = sum(1 for sink in sinks.values() if sink["kind"] == "register")
    checks.append(f"the registers' clock pin power worked out from the Liberty is STA's on the {len(pairs)} pins "
                  f"STA lets be set (within {missed:.4%} in sum, and 1% or 5 nW a pin), so it stands for STA's "
                  f"on the other {registers - len(pairs)}, which keep the clock's own activity")
    flop_internal = sum(float(power[instance]["internal_w"]) for instance in loads)
    need(clock_pin_sta < flop_internal, "the registers' clock pins draw more than the registers")

    # 1. Gates
    gate_rows, free_rows = gate_table(gates, paths, loads, energies, inputs["saif"], window, prefix)
    result.update(gate_rows=gate_rows, free_rows=free_rows, loads=loads, window=window, gates=gates,
                  flop_internal=flop_internal,
                  kept_w=sum(row["kept_w"] for row in list(gate_rows.values()) + list(free_rows.values())))

    # 3. Clock network
    clock_cells = [name for name, group in groups.items() if group == "clock"]
    tree = [name for name in clock_cells if cells[name] not in gate_cells]
    need(tree and all(TREE_CELL.match(cells[name]) for name in tree),
         "the clock network holds no buffer, or a cell that is neither a buffer nor an inverter")
    wires = collections.Counter()
    caps = inputs["caps"]
    for name, net in nets.items():
        drivers = [split_pin(pin)[0] for pin in net["drivers"] if not pin.startswith("port:")]
        if drivers and groups.get(drivers[0]) == "clock":
            kind = "tree"
        elif not drivers and net["clock"]:
            kind = "port"
        else:
            continue
        pin, wire = net_switching(net, voltage)
        sink_cap = sum(caps.get(load, 0.0) for load in net["loads"] if load in sinks)
        # A clock port's own load from the constraints is in the net's pin capacitance.
        other_cap = sum(caps.get(load, 0.0) for load in net["loads"] if load not in sinks)
        if kind == "port":
            other_cap = net["pin_cap"] - sink_cap
        need(abs(sink_cap + other_cap - net["pin_cap"]) <= 1e-3 * net["pin_cap"] + 1e-18,
             f"clock net {name}: its pins' capacitances add up to {(sink_cap + other_cap) * 1e15:.3f} fF, "
             f"not {net['pin_cap'] * 1e15:.3f} fF")
        share = pin / net["pin_cap"] if net["pin_cap"] else 0.0
        wires[kind + " wire"] += wire
        wires[kind + " sink pins"] += sink_cap * share
        wires[kind + " tree pins"] += other_cap * share
        wires[kind + " nets"] += 1
    tree_power = power_sum(tree, power)
    gate_power = power_sum(gates, power)
    network = {
        "tree buffers, internal": tree_power["internal_w"],
        "clock gates, internal": gate_power["internal_w"],
        "wire": wires["tree wire"],
        "sink pins": wires["tree sink pins"],
        "tree pins": wires["tree tree pins"],
        "leakage": tree_power["leakage_w"] + gate_power["leakage_w"],
    }
    clock_parts = [{"switching_w": wires["tree wire"] + wires["tree sink pins"] + wires["tree tree pins"],
                    "total_w": sum(network.values())}]
    check_parts(clock_parts, {key: by_group["clock"][key] for key in ("switching_w", "total_w")},
                "clock network", 1e-4)
    checks.append(f"the clock network's parts add up to the table's {by_group['clock']['total_w'] * 1e3:.3f} mW, "
                  f"its wires to the table's switching {by_group['clock']['switching_w'] * 1e3:.3f} mW")
    result.update(network=network, wires=wires, tree=tree, clock_row=by_group["clock"], clock_pin_sta=clock_pin_sta,
                  clock_pin_edges=clock_pin_edges, macros=inputs["macros"])

    # Levels and insertion delay
    levels = collections.defaultdict(list)
    for pin, path in paths.items():
        levels[(path["root"], sinks[pin]["kind"])].append((path["levels"], path["gates"]))
    delays = collections.defaultdict(list)
    for row in inputs["arrivals"]:
        delays[(row["clock"], row["kind"])].append((float(row["arrival_min_ns"]), float(row["arrival_max_ns"])))
    check_arrivals(delays, levels, inputs["reported"])
    if inputs["reported"]:
        checks.append("the slow corner arrivals are the clock report's latency_min and latency_max within 1.5 ps")
    result.update(levels=levels, delays=delays)

    # 2. ACS array
    acs = {name for name, group in groups.items() if group == "u_acs"}
    need(acs, "no instance in the group u_acs")
    acs_flops = {name for name in acs if FLOP.match(cells[name])}
    need(acs_flops, "no register in the group u_acs")
    chosen, cone_owners, shared = acs_cones(acs, acs_flops, inputs["drivers_of"], prefix)
    members = collections.defaultdict(list)
    for name in acs:
        if name in acs_flops:
            members[("registers", register_class(name, prefix)[0])].append(name)
        else:
            members[("combinational", chosen[name])].append(name)
    order = [label for label, _, _ in ACS_CLASSES] + [OTHER_CLASS]
    parts = collections.OrderedDict()
    for kind in ("registers", "combinational"):
        for label in order:
            if (kind, label) in members:
                parts[(kind, label)] = power_sum(members[(kind, label)], power)
    check_parts(list(parts.values()), by_group["u_acs"], "ACS", 1e-6)
    checks.append(f"the ACS array's parts add up to the table's u_acs, {by_group['u_acs']['total_w'] * 1e3:.3f} mW")
    shuffle = shuffle_nets(nets, acs, acs_flops, cone_owners, cells, voltage, prefix)
    repeaters = {net["driver"] for net in shuffle if net["repeated"]}
    result.update(acs_row=by_group["u_acs"], parts=parts, shared=shared, shuffle=shuffle,
                  acs_switching=sum(by_driver.get(name, 0.0) for name in acs),
                  register_switching=sum(net["pin_w"] + net["wire_w"] for net in shuffle
                                         if net["register"] and not net["repeated"]),
                  repeaters=repeaters, repeater_internal=power_sum(repeaters, power)["internal_w"],
                  acs_gates=[gate for gate in gates if gate.startswith(prefix + "u_acs.")])
    return result


# REPORT
def mw(value):
    return f"{value * 1e3:9.3f}"


def gate_sets(result):
    sets = {}
    for row in result["gate_rows"].values():
        entry = sets.setdefault(collapse(row["name"]), collections.Counter(root=0))
        entry["gates"] += 1
        entry["root"] = row["root"]
        for field in ("flops", "edges", "kept", "kept_w", "enable", "open"):
            entry[field] += row[field]
    for row in result["free_rows"].values():
        entry = sets.setdefault(row["name"], collections.Counter())
        for field in ("flops", "edges", "kept", "kept_w"):
            entry[field] += row[field]
    return sorted(sets.items(), key=lambda item: -item[1]["kept_w"])


def report_text(result, design):
    window = result["window"]
    lines = [f"Power detail of {design}, typical corner (1.20 V, 25 C), routed layout with its typical parasitics",
             f"Window {window * 1e6:.3f} us with the power table's activity. Ties to the table:"]
    lines.extend("  " + check for check in result["checks"])

    # 1
    gate_rows = result["gate_rows"]
    loads = result["loads"]
    apart = max(abs(row["enable"] - row["open"]) for row in gate_rows.values())
    lines += ["", "1. CLOCK GATES AND LOADS THAT KEEP THE VALUE",
              f"{len(gate_rows)} clock gates and {len(loads)} registers. A kept load is a rising edge on a "
              "register's clock pin at which its output does not change (rising edges less output toggles).",
              "'enable' is the GATE pin's time high over the window (SAIF T1 / duration), an estimate of the "
              "share of clock edges with the enable high; 'open' is the gate's output rising edges over its "
              f"input's, exact. The two differ by at most {apart:.4f} over the gates.",
              "A kept load costs the clock pin's rise and fall at its typical slew with D = Q (reset and scan "
              "off), weighted by the output's duty.", ""]
    lines.append(f"{'gate (indices collapsed) or ungated unit':<50}{'gates':>6}{'flops':>6}{'enable':>8}"
                 f"{'open':>7}{'loads':>10}{'kept':>10}{'kept':>6}{'kept':>8}")
    lines.append(f"{'':<50}{'':>6}{'':>6}{'mean':>8}{'mean':>7}{'':>10}{'':>10}{'%':>6}{'uW':>8}")
    sets = gate_sets(result)
    for name, entry in sets:
        count = entry["gates"]
        enable = f"{entry['enable'] / count:8.3f}{entry['open'] / count:7.3f}" if count else f"{'-':>8}{'-':>7}"
        share = 100.0 * entry["kept"] / entry["edges"] if entry["edges"] else 0.0
        lines.append(f"{name:<50}{count if count else '-':>6}{entry['flops']:>6}{enable}{entry['edges']:>10.0f}"
                     f"{entry['kept']:>10.0f}{share:6.1f}{entry['kept_w'] * 1e6:8.1f}")
    edges = sum(entry["edges"] for _, entry in sets)
    kept = sum(entry["kept"] for _, entry in sets)
    gated_w = sum(row["kept_w"] for row in gate_rows.values())
    lines.append(f"{'all registers':<50}{len(gate_rows):>6}{len(loads):>6}{'':>15}{edges:>10.0f}{kept:>10.0f}"
                 f"{100.0 * kept / edges:6.1f}{result['kept_w'] * 1e6:8.1f}")
    unknown = [load["unknown_ps"] for load in loads.values() if load["unknown_ps"] > 0]
    lines.append(f"Kept loads draw {result['kept_w'] * 1e3:.3f} mW, {gated_w * 1e3:.3f} mW of it behind clock gates. "
                 "It is part of the registers' internal power, which the table counts in the unit groups "
                 f"({result['flop_internal'] * 1e3:.3f} mW for all registers).")
    lines.append(f"{len(unknown)} registers are unknown (X) for part of the window, up to "
                 f"{max(unknown, default=0) / 1000:.0f} ns, and an edge at which the output stays unknown counts "
                 "as kept. "
                 f"{sum(1 for load in loads.values() if load['kept'] < 0)} registers toggle more often than "
                 "they are clocked.")
    lines.append("Single gates with the most kept-load power:")
    for row in sorted(gate_rows.values(), key=lambda row: -row["kept_w"])[:8]:
        lines.append(f"  {row['name']:<44}{row['flops']:>5} flops  enable {row['enable']:.3f}  kept "
                     f"{row['kept'] / row['edges']:6.1%}  {row['kept_w'] * 1e6:6.1f} uW")

    # 2
    parts = result["parts"]
    acs_row = result["acs_row"]
    lines += ["", "2. ACS ARRAY",
              f"The table's group u_acs: {acs_row['instances']} cells, {acs_row['total_w'] * 1e3:.3f} mW. Registers "
              "are classed by name, combinational cells by the registers whose fan-in cone they are in, the first "
              f"class below where a cell feeds several ({result['shared']} cells do).",
              f"{'part':<46}{'cells':>7}{'internal':>10}{'switching':>10}{'leakage':>10}{'total':>10}{'share':>7}",
              f"{'':<46}{'':>7}{'mW':>10}{'mW':>10}{'mW':>10}{'mW':>10}{'%':>7}"]

    def part_line(label, part):
        return (f"{label:<46}{part['cells']:>7} {mw(part['internal_w'])} {mw(part['switching_w'])}"
                f" {mw(part['leakage_w'])} {mw(part['total_w'])}{100 * part['total_w'] / acs_row['total_w']:7.1f}")

    for kind in ("registers", "combinational"):
        subtotal = collections.Counter()
        for (part_kind, label), part in parts.items():
            if part_kind == kind:
                subtotal.update(part)
                lines.append(part_line("  " + label, part))
        lines.append(part_line(kind, subtotal))
    lines.append(part_line("u_acs in the table", dict(acs_row, cells=acs_row["instances"])))
    lines.append(f"The array's {len(result['acs_gates'])} clock gates and the tree that clocks it are in the table's "
                 "clock network.")

    shuffle = result["shuffle"]
    lines += ["",
              "Metric shuffle. A unit's own registers feed only its entry and the best state, so the metrics "
              "reach the other units' adders through the bank: unit compare tree -> bank write select -> bank "
              "registers -> read select -> predecessor registers pred[j] -> adders of eight units, with a bypass "
              "from the units to pred. Listed are the nets, repeaters followed, that leave one part (unit "
              "g_unit[n], bank block, pred[j], branch metric register bm_cycle[c]) from a register or from a "
              "unit's new metric (the net that also loads its own pm_held) and load cells of another part, scan "
              "loads left out. Switching = C V^2 / 2 a transition. The wire part uses the SPEF's capacitance, "
              "whose totals hold no pin capacitance (PIN_CAP NONE), the pin part the Liberty's.",
              f"{'from -> to':<22}{'nets':>6}{'by regs':>8}{'wire pF':>9}{'pin pF':>9}{'wire mW':>9}{'pin mW':>9}"
              f"{'total mW':>10}"]
    kinds = collections.OrderedDict()
    for net in shuffle:
        entry = kinds.setdefault(f"{net['from']} -> {net['to']}", collections.Counter())
        entry["nets"] += 1
        entry["registers"] += net["register"] and not net["repeated"]
        for field in ("pin_w", "wire_w", "pin_cap", "wire_cap"):
            entry[field] += net[field]
    total = collections.Counter()

    def shuffle_line(label, entry):
        return (f"{label:<22}{entry['nets']:>6}{entry['registers']:>8}{entry['wire_cap'] * 1e12:9.3f}"
                f"{entry['pin_cap'] * 1e12:9.3f}{entry['wire_w'] * 1e3:9.3f}{entry['pin_w'] * 1e3:9.3f}"
                f"{(entry['wire_w'] + entry['pin_w']) * 1e3:10.3f}")

    for key, entry in sorted(kinds.items(), key=lambda item: -(item[1]["pin_w"] + item[1]["wire_w"])):
        lines.append(shuffle_line(key, entry))
        total.update(entry)
    lines.append(shuffle_line("all", total))
    shuffle_w = total["wire_w"] + total["pin_w"]
    lines.append(f"The shuffle is {100 * shuffle_w / result['acs_switching']:.1f}% of the array's switching "
                 f"({result['acs_switching'] * 1e3:.3f} mW) and inside it: "
                 f"{result['register_switching'] * 1e3:.3f} mW in the registers' rows, the rest in the cells' and "
                 f"repeaters'. Its {len(result['repeaters'])} repeaters draw "
                 f"{result['repeater_internal'] * 1e3:.3f} mW internal besides.")

    # 3
    network = result["network"]
    wires = result["wires"]
    lines += ["", "3. CLOCK NETWORK", f"{'part':<58}{'mW':>9}"]
    labels = (("tree buffers, internal", f"tree buffers and inverters, internal ({len(result['tree'])})"),
              ("clock gates, internal", f"clock gates, internal ({len(result['gates'])})"),
              ("wire", f"clock nets ({wires['tree nets']}), switching of the wire"),
              ("sink pins", "clock nets, switching of the sinks' clock pins"),
              ("tree pins", "clock nets, switching of the tree cells' and gates' inputs"),
              ("leakage", "leakage"))
    for key, label in labels:
        lines.append(f"{label:<58}{mw(network[key])}")
    lines.append(f"{'sum':<58}{mw(sum(network.values()))}")
    lines.append(f"{'the table: clock network':<58}{mw(result['clock_row']['total_w'])}")
    port = wires["port wire"] + wires["port sink pins"] + wires["port tree pins"]
    lines.append(f"Not in the table: the {wires['port nets']} nets from the clock ports to the tree's first cells, "
                 f"{port * 1e3:.3f} mW ({wires['port wire'] * 1e3:.3f} mW of it wire), which no cell drives.")
    memories_sta = sum(float(row["clock_pin_sta_w"]) for row in result["macros"])
    memories_counted = sum(float(row["clock_pin_exact_w"]) for row in result["macros"])
    lines += ["", "The sinks' clock pins, internal (in the table's unit and memory groups):",
              f"  {'registers, as STA takes it':<48}{mw(result['clock_pin_sta'])}",
              f"  {'registers, edge by edge from the Liberty':<48}{mw(result['clock_pin_edges'])}",
              f"  {'memories, as STA takes it (the table)':<48}{mw(memories_sta)}",
              f"  {'memories, accesses counted (the table)':<48}{mw(memories_counted)}",
              "STA weights each conditional group of a register's clock pin by the probability of its condition "
              "and adds the group without a condition at full weight. In the library that group is as large as "
              "the conditional ones (in sg13g2_sdfrbpq_1 its rise is the !D !Q group's, its fall the D Q "
              "group's), so the edge count takes it only where no condition holds, at an edge that changes the "
              "output, and the D = Q group at a kept load. Read this way, STA's figure is "
              f"{(result['clock_pin_sta'] - result['clock_pin_edges']) * 1e3:.2f} mW high, an estimate."]
    lines += ["", "Tree levels (buffers and inverters from the clock port to the pin) and insertion delay at the "
              "slow corner (early and late arrival with the sign-off derates):",
              f"{'clock':<9}{'sinks':<10}{'n':>6}{'levels min':>12}{'mean':>7}{'max':>5}{'gated':>7}"
              f"{'delay min':>11}{'max':>8} ns"]
    for clock in ("clk", "axi_clk", "llr_clk"):
        for kind in ("register", "memory"):
            items = result["levels"].get((clock, kind))
            if not items:
                continue
            counts = [item[0] for item in items]
            delay = result["delays"][(clock, kind)]
            lines.append(f"{clock:<9}{kind:<10}{len(items):>6}{min(counts):>12}{sum(counts) / len(counts):7.2f}"
                         f"{max(counts):>5}{sum(1 for item in items if item[1]):>7}"
                         f"{min(item[0] for item in delay):11.3f}{max(item[1] for item in delay):8.3f}")
    nested = sum(1 for items in result["levels"].values() for item in items if item[1] > 1)
    lines.append(f"'gated' counts the sinks behind a clock gate; {nested} sit behind two.")
    lines += ["", "Not covered: the nets from the clock ports (above), the memories' data outputs and the cells "
              "behind them, which STA holds at no activity (the table's note), and the internal power of the "
              "registers' output changes, which stays in their rows."]
    return "\n".join(lines) + "\n"


def write_report(args):
    result = analyse(load_inputs(args))
    text = report_text(result, args.design)
    with open(os.path.join(args.directory, "power_detail.txt"), "w") as writer:
        writer.write(text)
    with open(os.path.join(args.directory, "power_detail_gates.tsv"), "w") as writer:
        writer.write("gate\tclock\tflops\tenable_t1\topen_edges\tloads\tkept\tkept_w\n")
        for row in sorted(result["gate_rows"].values(), key=lambda row: -row["kept_w"]):
            writer.write(f"{row['name']}\t{row['root']}\t{row['flops']}\t{row['enable']:.5f}\t{row['open']:.5f}"
                         f"\t{row['edges']:.1f}\t{row['kept']:.1f}\t{row['kept_w']:.6e}\n")
    with open(os.path.join(args.directory, "power_detail_shuffle.tsv"), "w") as writer:
        writer.write("net\tfrom\tto\tdriver\trepeated\tpin_cap_ff\twire_cap_ff\tpin_w\twire_w\n")
        for net in sorted(result["shuffle"], key=lambda net: -(net["pin_w"] + net["wire_w"])):
            writer.write(f"{net['net']}\t{net['from']}\t{net['to']}\t{net['driver']}\t{int(net['repeated'])}"
                         f"\t{net['pin_cap'] * 1e15:.4f}\t{net['wire_cap'] * 1e15:.4f}\t{net['pin_w']:.6e}"
                         f"\t{net['wire_w']:.6e}\n")
    print(text, end="")


# SELF-TEST
def selftest(args):
    inputs = load_inputs(args)
    analyse(inputs)
    directory = os.path.join(args.directory, "selftest")
    shutil.rmtree(directory, ignore_errors=True)
    os.makedirs(directory)

    def must_fail(case, action, phrase):
        try:
            action()
        except (DetailError, table.TableError) as error:
            need(phrase in str(error), f"selftest {case}: failed, but not on '{phrase}': {error}")
            print(f"power-detail-selftest: {case}: {error}")
            return
        raise DetailError(f"selftest {case}: the check passed")

    instances = inputs["instances"]
    nets = inputs["nets"]
    sinks = inputs["sinks"]
    power = {row["instance"]: row for row in instances}
    groups, _ = table.assign_groups(instances, inputs["loads_of"], inputs["drivers_of"],
                                    table.CORE_PREFIX[inputs["design"]], inputs["gate_cells"])
    rows = table.group_rows(instances, groups, inputs["groups_wanted"])

    # The table's totals: a group 1% off, and a session whose design total is not the table's
    recorded = dict(inputs["recorded"])
    recorded["u_trace"] = dict(recorded["u_trace"], total_w=float(recorded["u_trace"]["total_w"]) * 1.01)
    must_fail("group_off", lambda: check_regroup(rows, recorded), "regrouped is")
    session = list(inputs["session"])
    session[3] *= 1.01
    must_fail("session_off", lambda: check_session(session, inputs["whole"]), "is not the table's")

    # A net's wire twice as large, and a sink whose power is not the table's
    busiest = max((name for name in nets if not nets[name]["clock"]),
                  key=lambda name: nets[name]["density"] * nets[name]["wire_cap"])
    doubled = dict(nets)
    doubled[busiest] = dict(nets[busiest], wire_cap=2 * nets[busiest]["wire_cap"])
    must_fail("wire_doubled", lambda: check_switching(doubled, instances, inputs["voltage"]), "uW apart")
    flop = next(name for name, row in inputs["sink_power"].items() if float(row["internal_w"]) > 0)
    sink_power = dict(inputs["sink_power"])
    sink_power[flop] = dict(sink_power[flop], internal_w=2 * float(power[flop]["internal_w"]))
    must_fail("sink_off", lambda: check_sink_rows(sink_power, power), "is not the table's")

    # A clock tree buffer swapped for a logic cell, and a clock net missing
    cells = {row["instance"]: row["cell"] for row in instances}
    leaf = next(name for name, net in nets.items() if net["clock"] and net["drivers"][0].startswith("clkbuf_leaf"))
    logic = next(name for name, cell in cells.items() if cell.startswith("sg13g2_nand2_"))
    broken = dict(nets)
    broken[leaf] = dict(nets[leaf], drivers=[logic + "/Y"])
    must_fail("tree_logic", lambda: clock_paths(broken, list(sinks), cells, inputs["gate_cells"]), "nor a clock gate")
    missing = {name: net for name, net in nets.items() if name != leaf}
    must_fail("tree_net_missing", lambda: clock_paths(missing, list(sinks), cells, inputs["gate_cells"]),
              "is on no net")

    # A gate without its SAIF record
    gate = next(name for name, cell in cells.items() if cell in inputs["gate_cells"])
    saif = {name: pins for name, pins in inputs["saif"].items() if name != gate}
    must_fail("gate_unrecorded", lambda: analyse(dict(inputs, saif=saif)), "no SAIF enable or clocks")

    # The Liberty's clock pin power 5% off STA's on one pin
    must_fail("clock_pin_off", lambda: check_clock_pins([(1.05e-6, 1e-6, "pin")]), "misses STA's")

    # Parts that miss the table's ACS array and clock network
    acs = dict(rows[[row["group"] for row in rows].index("u_acs")])
    half = {field: acs[field] * 0.5 for field in ("internal_w", "switching_w", "leakage_w", "total_w")}
    must_fail("acs_part_missing", lambda: check_parts([half], acs, "ACS", 1e-6), "add up to")
    network = {"total_w": rows[[row["group"] for row in rows].index("clock")]["total_w"]}
    short = [{"total_w": network["total_w"] * 0.99}]
    must_fail("clock_part_off", lambda: check_parts(short, network, "clock network", 1e-4), "add up to")

    # A clock without arrivals, and arrivals 5 ps off the clock report
    delays = collections.defaultdict(list)
    for row in inputs["arrivals"]:
        delays[(row["clock"], row["kind"])].append((float(row["arrival_min_ns"]), float(row["arrival_max_ns"])))
    levels = {(name, "register"): [(1, 0)] for name in ("clk", "axi_clk", "llr_clk")}
    unarrived = {key: value for key, value in delays.items() if key[0] != "llr_clk"}
    must_fail("clock_unarrived", lambda: check_arrivals(unarrived, levels, None), "no slow corner arrival")
    shifted = {key: [(early, late + 0.005) for early, late in value] for key, value in delays.items()}
    reported = inputs["reported"] or {"clk": (min(early for early, _ in delays[("clk", "register")]),
                                              max(late for _, late in delays[("clk", "register")]))}
    must_fail("arrivals_off", lambda: check_arrivals(shifted, levels, reported), "the clock report's")

    # Sections that hold nothing: a net list with its header only, and one without its clock nets
    source = os.path.join(args.directory, "net_detail.tsv")
    with open(source) as reader:
        header = reader.readline()
        body = reader.readlines()
    empty = os.path.join(directory, "net_detail_empty.tsv")
    with open(empty, "w") as writer:
        writer.write(header)
    must_fail("nets_empty", lambda: read_net_detail(empty), "no rows")
    unclocked = os.path.join(directory, "net_detail_unclocked.tsv")
    with open(unclocked, "w") as writer:
        writer.write(header)
        writer.writelines(line.rsplit("\t", 1)[0] + "\t0\n" for line in body)
    must_fail("nets_unclocked", lambda: read_net_detail(unclocked), "no clock net")
    print("power-detail-selftest: every damaged input failed")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("report", "selftest"):
        command = commands.add_parser(name)
        command.add_argument("directory")
        command.add_argument("--power-dir", required=True)
        command.add_argument("--design", required=True, choices=sorted(table.CORE_PREFIX))
        command.add_argument("--saif", required=True)
        command.add_argument("--groups", nargs="+", required=True)
        command.add_argument("--cell-liberty", required=True)
        command.add_argument("--clock-report")
    args = parser.parse_args()
    try:
        if args.command == "report":
            write_report(args)
        else:
            selftest(args)
    except (DetailError, table.TableError, OSError, KeyError, ValueError, StopIteration, ZeroDivisionError) as error:
        print(f"power_detail: FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
