#!/usr/bin/env python3
import argparse
import collections
import csv
import os
import re
import shutil
import sys

UNITS = ["u_acs", "u_trace", "u_bmu", "u_fifo"]
GROUP_LABELS = {
    "RM_IHPSG13_2P_1024x32_c2_bm_bist": "2P 1024x32 macros",
    "RM_IHPSG13_2P_512x32_c2_bm_bist": "2P 512x32 macros",
    "RM_IHPSG13_1P_256x48_c2_bm_bist": "1P 256x48 macros",
    "clock": "clock network",
    "u_acs": "ACS array (u_acs)",
    "u_trace": "trace unit (u_trace)",
    "u_bmu": "branch metrics (u_bmu)",
    "u_fifo": "LLR FIFO (u_fifo)",
    "rest": "rest",
}
CORE_PREFIX = {"tcm_sova": "", "tcm_sova_b": "u_core."}
TOLERANCE = 1e-4


class TableError(Exception):
    pass


# SAIF
def plain_saif(source, target):
    pattern = re.compile(r"^(\s*\(INSTANCE )(\S+)(.*)$", re.S)
    instances = 0
    duration = False
    with open(source) as reader, open(target + ".part", "w") as writer:
        for line in reader:
            match = pattern.match(line)
            if match:
                name = re.sub(r"\\(.)", r"\1", match.group(2))
                if "/" in name:
                    raise TableError(f"instance name with '/' in the SAIF, which read_saif splits: {name}")
                line = match.group(1) + name + match.group(3)
                instances += 1
            elif line.startswith("(DURATION"):
                duration = True
            writer.write(line)
    if not instances or not duration:
        raise TableError(f"{source}: no instances or no DURATION")
    os.replace(target + ".part", target)
    print(f"power_table: {instances} SAIF instances written plain to {target}")


def saif_window(path):
    timescale = None
    duration = None
    with open(path) as reader:
        for line in reader:
            match = re.match(r"\(TIMESCALE (\d+) (\w+)\)", line)
            if match:
                scale = {"fs": 1e-15, "ps": 1e-12, "ns": 1e-9, "us": 1e-6}[match.group(2)]
                timescale = int(match.group(1)) * scale
            match = re.match(r"\(DURATION (\d+)\)", line)
            if match:
                duration = int(match.group(1))
            if timescale and duration is not None:
                return duration * timescale
    raise TableError(f"{path}: no TIMESCALE or DURATION")


# LIBERTY
def clock_gate_cells(path):
    cells = set()
    cell = None
    with open(path) as reader:
        for line in reader:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
            elif cell and "clock_gating_integrated_cell" in line:
                cells.add(cell)
    return cells


def parse_when(text):
    literals = {}
    for term in text.split("&"):
        term = term.strip()
        if term.startswith("!"):
            literals[term[1:].strip()] = 0
        else:
            literals[term] = 1
    return literals


def clock_energies(path):
    """Energy (pJ) of each when-condition of the internal power of each clock pin, rise plus fall."""
    with open(path) as reader:
        text = reader.read()
    cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text).group(1)
    energies = {}
    for port in ("A", "B"):
        start = re.search(r"\bpin\s*\(\s*\"?%s_CLK\"?\s*\)" % port, text)
        if not start:
            continue
        following = re.compile(r"\b(pin|bus)\s*\(").search(text, start.end())
        body = text[start.end():following.start() if following else len(text)]
        groups = []
        for match in re.finditer(r"internal_power\s*\(\s*\)\s*\{\s*when\s*:\s*\"([^\"]+)\"\s*;"
                                 r"\s*rise_power\s*\(\s*\"?scalar\"?\s*\)\s*\{\s*values\s*\(\s*\"?([-\d.eE+]+)\"?\s*\)"
                                 r"\s*;\s*\}\s*fall_power\s*\(\s*\"?scalar\"?\s*\)\s*\{\s*values\s*\(\s*\"?([-\d.eE+]+)",
                                 body):
            groups.append((parse_when(match.group(1)), float(match.group(2)) + float(match.group(3))))
        if not groups:
            raise TableError(f"{path}: no internal power with when-conditions on {port}_CLK")
        energies[port] = groups
    return cell, energies


def state_energy(groups, port, men, wen, ren):
    values = {f"{port}_MEN": men, f"{port}_WEN": wen, f"{port}_REN": ren}
    found = [energy for literals, energy in groups
             if all(values.get(pin) == value for pin, value in literals.items())]
    if len(found) != 1:
        raise TableError(f"{len(found)} when-conditions of {port}_CLK match MEN={men} WEN={wen} REN={ren}")
    return found[0]


# INPUTS
def read_tsv(path):
    with open(path) as reader:
        return list(csv.DictReader(reader, delimiter="\t"))


def read_whole(path):
    with open(path) as reader:
        for line in reader:
            fields = line.split()
            if fields and fields[0] == "Total" and len(fields) >= 5:
                return [float(value) for value in fields[1:5]]
    raise TableError(f"{path}: no Total line")


def read_nets(path):
    loads = collections.defaultdict(set)
    drivers = collections.defaultdict(set)
    with open(path) as reader:
        for line in reader:
            fields = re.sub(r"\\(.)", r"\1", line.rstrip("\n")).split("\t")
            net_drivers = fields[1].split() if len(fields) > 1 else []
            net_loads = fields[2].split() if len(fields) > 2 else []
            for driver in net_drivers:
                for load in net_loads:
                    if driver != load:
                        loads[driver].add(load)
                        drivers[load].add(driver)
    return loads, drivers


def read_access_counts(path):
    counts = {}
    pattern = re.compile(r"^ACCESS (\S+) ([AB]) ((?:\d+ ){8})unknown (\d+) from ([\d.]+) first ([-\d.]+) end ([\d.]+)")
    with open(path) as reader:
        for line in reader:
            match = pattern.match(line)
            if match:
                path_name = match.group(1)
                counts[(path_name, match.group(2))] = {
                    "states": [int(value) for value in match.group(3).split()],
                    "unknown": int(match.group(4)),
                    "from_ns": float(match.group(5)),
                    "end_ns": float(match.group(7)),
                }
    if not counts:
        raise TableError(f"{path}: no ACCESS lines from the memory port counters")
    return counts


# GROUPS
def name_unit(name, prefix):
    """The unit of an instance named after the RTL, or None for a name the flow made up."""
    if prefix and name.startswith(prefix):
        name = name[len(prefix):]
    head = name.split(".")[0]
    if "." in name:
        return head if head in UNITS else "rest"
    if "$" in name:
        return "rest"
    return None


def vote(units, how=None):
    """The unit most often seen; ties go to the first in UNITS, then rest."""
    if not units:
        return None
    tally = collections.Counter(units)
    best = max(tally.values())
    if how is not None and list(tally.values()).count(best) > 1:
        how["of them in a tie"] += 1
    for unit in UNITS + ["rest"]:
        if tally.get(unit) == best:
            return unit
    raise TableError(f"unknown units {sorted(tally)}")


def assign_groups(instances, loads, drivers, prefix, gate_cells):
    unit = {}
    how = collections.Counter()
    flat = []
    for row in instances:
        name = row["instance"]
        found = name_unit(name, prefix)
        if found is None:
            flat.append(name)
        else:
            unit[name] = found

    # Flat cells take the unit that most of their loads have, decided from the endpoints back.
    flat_set = set(flat)
    pending = {name: sum(1 for load in loads[name] if load in flat_set) for name in flat}
    ready = collections.deque(name for name in flat if pending[name] == 0)
    order = []
    while ready:
        name = ready.popleft()
        order.append(name)
        seen = [unit[load] for load in loads[name] if load in unit]
        if seen:
            unit[name] = vote(seen, how)
            how["by the units of its loads"] += 1
        for driver in drivers[name]:
            if driver in pending:
                pending[driver] -= 1
                if pending[driver] == 0:
                    ready.append(driver)
    looped = [name for name in flat if pending[name] > 0]
    for name in looped:
        seen = [unit[load] for load in loads[name] if load in unit]
        if seen:
            unit[name] = vote(seen)
            how["by the units of its loads (in a loop)"] += 1

    # Cells that reach no register or memory (output ports, dangling nets) follow their drivers.
    for name in reversed(order):
        if name not in unit:
            seen = [unit[driver] for driver in drivers[name] if driver in unit]
            if seen:
                unit[name] = vote(seen)
                how["by the units of its drivers"] += 1
    for name in flat:
        if name not in unit:
            unit[name] = "rest"
            how["without signal nets (fill, decap, taps), rest"] += 1

    groups = {}
    for row in instances:
        name = row["instance"]
        cell = row["cell"]
        if cell.startswith("RM_IHPSG13_"):
            groups[name] = cell
        elif row["clock"] == "1" or cell in gate_cells:
            groups[name] = "clock"
        else:
            groups[name] = unit[name]
    how["named after the RTL"] = len(instances) - len(flat)
    return groups, how


def group_rows(instances, groups, expected):
    names = [row["instance"] for row in instances]
    if len(set(names)) != len(names):
        raise TableError("an instance is listed twice in the static power")
    missing = [name for name in names if name not in groups]
    if missing:
        raise TableError(f"{len(missing)} instances in no group, first {missing[0]}")
    strange = sorted({group for group in groups.values() if group not in expected})
    if strange:
        raise TableError(f"instances in groups outside the table: {strange}")
    totals = {group: {"instances": 0, "internal_w": 0.0, "switching_w": 0.0, "leakage_w": 0.0, "total_w": 0.0}
              for group in expected}
    for row in instances:
        total = totals[groups[row["instance"]]]
        total["instances"] += 1
        for key in ("internal_w", "switching_w", "leakage_w", "total_w"):
            total[key] += float(row[key])
    return [dict(group=group, **totals[group]) for group in expected]


def check_table(rows, expected, whole):
    """The groups must be exactly the expected ones, each one its parts, and all the whole."""
    present = [row["group"] for row in rows]
    for group in expected:
        if group not in present:
            raise TableError(f"group {group} is missing from the table")
    if len(present) != len(set(present)) or set(present) != set(expected):
        raise TableError(f"table groups {present} are not {expected}")
    for row in rows:
        if int(row["instances"]) <= 0:
            raise TableError(f"group {row['group']} has no instance")
        parts = float(row["internal_w"]) + float(row["switching_w"]) + float(row["leakage_w"])
        if abs(parts - float(row["total_w"])) > TOLERANCE * max(abs(parts), 1e-6):
            raise TableError(f"group {row['group']}: internal, switching and leakage add up to {parts:.6e} W, "
                             f"not its total {float(row['total_w']):.6e} W")
    for index, key in enumerate(("internal_w", "switching_w", "leakage_w", "total_w")):
        summed = sum(float(row[key]) for row in rows)
        if abs(summed - whole[index]) > TOLERANCE * abs(whole[index]) + 1e-9:
            raise TableError(f"the groups' {key} adds up to {summed:.6e} W, the design's is {whole[index]:.6e} W")


def write_csv(path, rows, fields):
    with open(path, "w", newline="") as writer:
        table = csv.DictWriter(writer, fieldnames=fields, lineterminator="\n")
        table.writeheader()
        for row in rows:
            table.writerow({key: row[key] for key in fields})


def read_csv(path):
    with open(path) as reader:
        return list(csv.DictReader(reader))


# MEMORIES
def macro_pins(path):
    pins = collections.defaultdict(dict)
    for row in read_tsv(path):
        pins[row["instance"]][row["pin"]] = row
    return pins


def buffer_roots(nets_path, instances):
    """Each net's source once buffers are passed, so that a repair buffer does not split an enable."""
    cells = {row["instance"]: row["cell"] for row in instances}
    driver_of = {}
    input_of = {}
    with open(nets_path) as reader:
        for line in reader:
            fields = re.sub(r"\\(.)", r"\1", line.rstrip("\n")).split("\t")
            net_drivers = fields[1].split() if len(fields) > 1 else []
            if len(net_drivers) == 1:
                driver_of[fields[0]] = net_drivers[0]
            for load in (fields[2].split() if len(fields) > 2 else []):
                if cells.get(load, "").startswith("sg13g2_buf_"):
                    input_of[load] = fields[0]

    def root(net):
        seen = set()
        while net in driver_of and driver_of[net] in input_of and net not in seen:
            seen.add(net)
            net = input_of[driver_of[net]]
        return net
    return root


def check_enable_nets(pins, root=lambda net: net):
    """Two-port macros must have MEN and WEN (port A), MEN and REN (port B) on one net, or on nets
    that buffers split from one."""
    for instance, by_pin in sorted(pins.items()):
        cell = next(iter(by_pin.values()))["cell"]
        if not cell.startswith("RM_IHPSG13_2P_"):
            continue
        for port, signal in (("A", "WEN"), ("B", "REN")):
            men = by_pin.get(f"{port}_MEN", {}).get("net", "-")
            other = by_pin.get(f"{port}_{signal}", {}).get("net", "-")
            if men == "-" or root(men) != root(other):
                raise TableError(f"{instance}: {port}_MEN is on net {men} and {port}_{signal} on {other}, "
                                 "not one net")


def macro_table(pins, counts, energies, window):
    per_kind = collections.OrderedDict()
    for instance, by_pin in sorted(pins.items()):
        cell = next(iter(by_pin.values()))["cell"]
        if cell not in energies:
            raise TableError(f"no Liberty read for {cell}")
        kind = per_kind.setdefault(cell, collections.Counter())
        kind["macros"] += 1
        for port, groups in energies[cell].items():
            key = None
            for path_name, counted_port in counts:
                if counted_port != port:
                    continue
                inner = path_name.split(".", 2)[-1] if path_name.count(".") >= 2 else path_name
                for suffix in (".u_core.u_access_count", ".u_access_count"):
                    if inner.endswith(suffix) and inner[:-len(suffix)] == instance:
                        key = (path_name, counted_port)
            if key is None:
                raise TableError(f"{instance}: no access count for port {port}")
            states = counts[key]["states"]
            if counts[key]["unknown"]:
                raise TableError(f"{instance}: port {port} had unknown enables at {counts[key]['unknown']} edges")
            cycles = sum(states)
            clock = by_pin[f"{port}_CLK"]
            duty = {signal: float(by_pin[f"{port}_{signal}"]["duty"]) for signal in ("MEN", "WEN", "REN")}

            # The enables are held for whole cycles, so the edges with MEN high are its high time.
            men_edges = sum(states[4:])
            if abs(men_edges - duty["MEN"] * cycles) > 2 + 1e-3 * cycles:
                raise TableError(f"{instance}: {port}_MEN high at {men_edges} of {cycles} edges, but its duty "
                                 f"is {duty['MEN']:.4f}: not held for whole cycles")

            exact = 0.0
            for state, count in enumerate(states):
                if count:
                    exact += count * state_energy(groups, port, state >> 2 & 1, state >> 1 & 1, state & 1)
            rate = float(clock["density"]) / 2
            independent = 0.0
            for literals, energy in groups:
                probability = 1.0
                for pin, value in literals.items():
                    high = duty[pin.split("_", 1)[1]]
                    probability *= high if value else 1 - high
                independent += probability * energy
            kind["writes"] += states[6]
            kind["reads"] += states[5]
            kind["cycles"] += cycles
            kind["exact_pj"] += exact
            kind["independent_w"] += independent * 1e-12 * rate
            kind["access_pj"] += (states[6] * state_energy(groups, port, 1, 1, 0)
                                  + states[5] * state_energy(groups, port, 1, 0, 1))
            kind[f"enable_{port}"] += duty["MEN"]
            kind[f"edges_{port}"] += men_edges / cycles if cycles else 0.0
        kind["write_pj"] = state_energy(energies[cell]["A"], "A", 1, 1, 0)
        kind["read_pj"] = state_energy(energies[cell]["B" if "B" in energies[cell] else "A"],
                                       "B" if "B" in energies[cell] else "A", 1, 0, 1)
    for kind in per_kind.values():
        kind["exact_w"] = kind["exact_pj"] * 1e-12 / window
        kind["access_w"] = kind["access_pj"] * 1e-12 / window
    return per_kind


# TABLE
def milliwatts(value):
    return f"{float(value) * 1e3:9.3f}"


def build(args):
    directory = args.directory
    instances = read_tsv(os.path.join(directory, "instances.tsv"))
    loads, drivers = read_nets(os.path.join(directory, "nets.tsv"))
    gate_cells = clock_gate_cells(args.cell_liberty)
    groups, how = assign_groups(instances, loads, drivers, CORE_PREFIX[args.design], gate_cells)
    rows = group_rows(instances, groups, args.groups)
    whole = read_whole(os.path.join(directory, "report_power.txt"))
    check_table(rows, args.groups, whole)

    pins = macro_pins(os.path.join(directory, "macros.tsv"))
    check_enable_nets(pins, buffer_roots(os.path.join(directory, "nets.tsv"), instances))
    energies = {}
    for path in args.liberty:
        cell, by_port = clock_energies(path)
        energies[cell] = by_port
    window = saif_window(args.saif)
    counts = read_access_counts(args.log)
    kinds = macro_table(pins, counts, energies, window)
    kinds = collections.OrderedDict((group, kinds[group]) for group in args.groups if group in kinds)
    return instances, groups, how, rows, whole, kinds, window, counts


def annotation_lines(directory):
    origins = {}
    with open(os.path.join(directory, "annotation_origins.tsv")) as reader:
        for line in reader:
            origin, count = line.split()
            origins[origin] = int(count)
    pins = sum(origins.values())
    if not pins or "saif" not in origins:
        raise TableError("no pin took its activity from the SAIF")
    saif = origins.get("saif", 0)
    clock = origins.get("clock", 0)
    lines = [f"Activity: {saif} of {pins} cell pins on a net from the SAIF ({100.0 * saif / pins:.2f}%), "
             f"{clock} on the clock network from the clocks ({100.0 * clock / pins:.2f}%)"]
    other = {origin: count for origin, count in origins.items() if origin not in ("saif", "clock")}
    if other:
        owners = collections.Counter()
        with open(os.path.join(directory, "unannotated.txt")) as reader:
            for line in reader:
                owners[line.split()[0].rsplit("/", 1)[0]] += 1
        memories = sum(1 for owner in owners if owner.endswith(".u_macro"))
        lines.append("  " + ", ".join(f"{count} pins {origin}" for origin, count in sorted(other.items()))
                     + f" ({100.0 * sum(other.values()) / pins:.2f}%) on {len(owners)} instances, "
                     f"{memories} of them memories, listed in unannotated.txt")
        if memories:
            lines.append("  STA holds the memories' data outputs and the nets behind them at zero activity, "
                         "whatever the SAIF says")
    return lines


def write_table(args):
    instances, groups, how, rows, whole, kinds, window, counts = build(args)
    directory = args.directory
    annotation = annotation_lines(directory)
    starts = sorted({entry["from_ns"] for entry in counts.values()})
    ends = sorted({entry["end_ns"] for entry in counts.values()})

    write_csv(os.path.join(directory, "power_table.csv"), rows,
              ["group", "instances", "internal_w", "switching_w", "leakage_w", "total_w"])
    macro_rows = []
    for cell, kind in kinds.items():
        macro_rows.append({
            "macro": cell, "count": kind["macros"], "write_pj": f"{kind['write_pj']:.4f}",
            "read_pj": f"{kind['read_pj']:.4f}", "writes": kind["writes"], "reads": kind["reads"],
            "access_w": f"{kind['access_w']:.6e}", "clock_pin_exact_w": f"{kind['exact_w']:.6e}",
            "clock_pin_sta_w": f"{kind['independent_w']:.6e}",
            "sta_total_w": f"{next(row['total_w'] for row in rows if row['group'] == cell):.6e}",
        })
    write_csv(os.path.join(directory, "power_macros.csv"), macro_rows, list(macro_rows[0]))

    whole_total = whole[3]
    lines = []
    lines.append(f"Power of {args.design}, typical corner (1.20 V, 25 C), routed layout with its typical parasitics")
    lines.append(f"Window: {starts[0] / 1000:.3f} us to {ends[-1] / 1000:.3f} us of the workload run "
                 f"({window * 1e6:.3f} us)")
    lines.extend(annotation)
    lines.append("")
    lines.append(f"{'group':<26}{'cells':>7}{'internal':>10}{'switching':>10}{'leakage':>10}{'total':>10}{'share':>8}")
    lines.append(f"{'':<26}{'':>7}{'mW':>10}{'mW':>10}{'mW':>10}{'mW':>10}{'%':>8}")
    for row in rows:
        lines.append(f"{GROUP_LABELS.get(row['group'], row['group']):<26}{row['instances']:>7}"
                     f" {milliwatts(row['internal_w'])} {milliwatts(row['switching_w'])}"
                     f" {milliwatts(row['leakage_w'])} {milliwatts(row['total_w'])}"
                     f"{100.0 * row['total_w'] / whole_total:8.1f}")
    sums = [sum(row[key] for row in rows) for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
    lines.append(f"{'sum of the groups':<26}{len(instances):>7} {milliwatts(sums[0])} {milliwatts(sums[1])}"
                 f" {milliwatts(sums[2])} {milliwatts(sums[3])}{100.0 * sums[3] / whole_total:8.1f}")
    lines.append(f"{'design (report_power)':<26}{'':>7} {milliwatts(whole[0])} {milliwatts(whole[1])}"
                 f" {milliwatts(whole[2])} {milliwatts(whole[3])}")
    lines.append("")
    lines.append("Memory clock energy against counted accesses (two-port: A writes, B reads)")
    lines.append(f"{'macro':<18}{'n':>3}{'E write':>9}{'E read':>8}{'writes':>9}{'reads':>9}"
                 f"{'access':>9}{'clk pin':>9}{'clk pin':>9}{'STA':>9}{'corrected':>10}")
    lines.append(f"{'':<18}{'':>3}{'pJ':>9}{'pJ':>8}{'':>9}{'':>9}"
                 f"{'mW':>9}{'exact mW':>9}{'STA mW':>9}{'total mW':>9}{'total mW':>10}")
    corrected_sum = 0.0
    for cell, kind in kinds.items():
        sta_total = next(row["total_w"] for row in rows if row["group"] == cell)
        corrected = sta_total - kind["independent_w"] + kind["exact_w"]
        corrected_sum += corrected - sta_total
        label = GROUP_LABELS.get(cell, cell).replace(" macros", "")
        lines.append(f"{label:<18}{kind['macros']:>3}{kind['write_pj']:9.2f}{kind['read_pj']:8.2f}"
                     f"{kind['writes']:>9}{kind['reads']:>9}{milliwatts(kind['access_w'])}"
                     f"{milliwatts(kind['exact_w'])}{milliwatts(kind['independent_w'])}{milliwatts(sta_total)}"
                     f"{float(corrected) * 1e3:10.3f}")
    lines.append(f"Design total with the memories' clock energy from the counted accesses: "
                 f"{(whole_total + corrected_sum) * 1e3:.3f} mW (report_power {whole_total * 1e3:.3f} mW)")
    for cell, kind in kinds.items():
        ports = [port for port in ("A", "B") if f"edges_{port}" in kind]
        duties = ", ".join(f"{port} {kind[f'edges_{port}'] / kind['macros']:.3f}" for port in ports)
        lines.append(f"  {GROUP_LABELS.get(cell, cell).replace(' macros', '')}: port enabled at {duties} of the "
                     "clock edges (mean over the macros)")
    lines.append("")
    lines.append("Groups: memories by kind; clock network = cells with an output on the clock network (tree")
    lines.append("buffers and inverters, clock gates); units by instance name where the RTL named the cell, else")
    lines.append("by the most frequent unit among its loads, decided from the registers and memories backwards,")
    lines.append("ties to the first of u_acs, u_trace, u_bmu, u_fifo, rest; cells reaching no register follow")
    lines.append("their drivers.")
    for reason in ("named after the RTL", "by the units of its loads", "of them in a tie",
                   "by the units of its loads (in a loop)", "by the units of its drivers",
                   "without signal nets (fill, decap, taps), rest"):
        if how.get(reason):
            lines.append(f"  {how[reason]:>7} {reason}")
    lines.append("Access power = (writes x E write + reads x E read) / window. 'clk pin exact' weights every")
    lines.append("when-condition of the clock pins' internal power by the enable states counted at the clock")
    lines.append("edges; 'clk pin STA' weights them by the product of the annotated pin duties, as STA does.")
    lines.append("'corrected' = STA total - clk pin STA + clk pin exact.")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(directory, "power_table.txt"), "w") as writer:
        writer.write(text)
    print(f"power_table: {len(instances)} instances in {len(rows)} groups, {whole_total * 1e3:.3f} mW, "
          f"written to {directory}/power_table.txt and .csv")


def selftest(args):
    directory = args.directory
    selftest_dir = os.path.join(directory, "selftest")
    shutil.rmtree(selftest_dir, ignore_errors=True)
    os.makedirs(selftest_dir)
    rows = read_csv(os.path.join(directory, "power_table.csv"))
    whole = read_whole(os.path.join(directory, "report_power.txt"))
    check_table(rows, args.groups, whole)

    def must_fail(case, action, phrase):
        try:
            action()
        except TableError as error:
            if phrase not in str(error):
                raise TableError(f"selftest {case}: failed, but not on '{phrase}': {error}")
            print(f"power-table-selftest: {case}: {error}")
            return
        raise TableError(f"selftest {case}: the check passed")

    # A group left out, a group 1% over, so that the groups miss the whole, and a group whose parts
    # miss its own total
    fields = ["group", "instances", "internal_w", "switching_w", "leakage_w", "total_w"]
    for case, damaged, phrase in (
            ("group_removed", [row for row in rows if row["group"] != "u_trace"], "group u_trace is missing"),
            ("total_off", [dict(row, **{key: float(row[key]) * 1.01 for key in fields[2:]})
                           if row["group"] == "u_acs" else row for row in rows], "the design's is"),
            ("parts_off", [dict(row, leakage_w=float(row["leakage_w"]) * (2.0 if row["group"] == "rest" else 1.0))
                           for row in rows], "add up to")):
        path = os.path.join(selftest_dir, f"{case}.csv")
        write_csv(path, damaged, fields)
        must_fail(case, lambda path=path: check_table(read_csv(path), args.groups, whole), phrase)

    # An instance in no group, and one in a group outside the table
    instances = read_tsv(os.path.join(directory, "instances.tsv"))
    loads, drivers = read_nets(os.path.join(directory, "nets.tsv"))
    groups, _ = assign_groups(instances, loads, drivers, CORE_PREFIX[args.design], clock_gate_cells(args.cell_liberty))
    unassigned = dict(groups)
    unassigned.pop(instances[0]["instance"])
    must_fail("instance_unassigned", lambda: group_rows(instances, unassigned, args.groups), "in no group")
    stray = dict(groups)
    stray[instances[0]["instance"]] = "u_ctrl"
    must_fail("instance_stray", lambda: group_rows(instances, stray, args.groups), "outside the table")

    # Port A's write enable moved to a net of its own
    pins = macro_pins(os.path.join(directory, "macros.tsv"))
    instance = next(name for name, by_pin in sorted(pins.items()) if "B_MEN" in by_pin)
    pins[instance]["A_WEN"] = dict(pins[instance]["A_WEN"], net="split_wen")
    root = buffer_roots(os.path.join(directory, "nets.tsv"), instances)
    must_fail("enable_split", lambda: check_enable_nets(pins, root), "not one net")
    print("power-table-selftest: every damaged input failed")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    saif = commands.add_parser("saif")
    saif.add_argument("source")
    saif.add_argument("target")
    for name in ("table", "selftest"):
        command = commands.add_parser(name)
        command.add_argument("directory")
        command.add_argument("--design", required=True, choices=sorted(CORE_PREFIX))
        command.add_argument("--log", required=True)
        command.add_argument("--saif", required=True)
        command.add_argument("--groups", nargs="+", required=True)
        command.add_argument("--liberty", nargs="+", required=True)
        command.add_argument("--cell-liberty", required=True)
    args = parser.parse_args()
    try:
        if args.command == "saif":
            plain_saif(args.source, args.target)
        elif args.command == "table":
            write_table(args)
        else:
            selftest(args)
    except (TableError, OSError, KeyError, ValueError, StopIteration) as error:
        print(f"power_table: FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
