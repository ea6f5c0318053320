#!/usr/bin/env python3
import argparse
import collections
import math
import pathlib
import re
import shutil
import subprocess
import sys
import tempfile

import check_floorplan as floorplan

SPARE_SETTINGS = r"""
source [lindex $argv 0]
puts "design\t$design"
foreach name {spare_reach spare_flop_cell spare_tie_cell spare_tie_pin spare_tie_fanout spare_group_flops} {
    puts "$name\t[set $name]"
}
foreach {kind master count} $spare_group_gates {
    puts "gate\t* $kind $master $count"
}
foreach {name pattern domain flops gates} $spare_clusters {
    puts "cluster\t$name $domain $flops"
    foreach {kind master count} $gates {
        puts "gate\t$name $kind $master $count"
    }
}
"""

REPEATER = floorplan.REPEATER
UNCOVERED = re.compile(r"sg13g2_(fill|decap)|tap", re.IGNORECASE)
GROUP = re.compile(r"g\d+$")
SCAN_PORTS = re.compile(r"scan_(in|out)\[(\d+)\]$")
MAX_PRINTED = 40


class SpareSettings:
    def __init__(self, path):
        text = subprocess.run(["tclsh", "/dev/stdin", path], input=SPARE_SETTINGS, text=True,
                              capture_output=True, check=True).stdout
        self.group_gates = collections.Counter()
        self.clusters = {}
        self.kinds = {}
        values = {}
        for line in text.splitlines():
            key, _, value = line.partition("\t")
            words = value.split()
            if key == "gate":
                owner, kind, master, count = words
                self.kinds[kind] = master
                needs = self.group_gates if owner == "*" else self.clusters[owner][2]
                needs[master] += int(count)
            elif key == "cluster":
                name, domain, flops = words
                self.clusters[name] = (domain, int(flops), collections.Counter())
            else:
                values[key] = value
        self.design = values["design"]
        self.reach = float(values["spare_reach"])
        self.flop = values["spare_flop_cell"]
        self.tie = values["spare_tie_cell"]
        self.tie_pin = values["spare_tie_pin"]
        self.tie_fanout = int(values["spare_tie_fanout"])
        self.group_flops = int(values["spare_group_flops"])
        self.kinds["ff"] = self.flop
        self.kinds["tie"] = self.tie


# Signal input pins by master, which the DEF leaves out when they are open.
def signal_inputs(lef_path):
    inputs = collections.defaultdict(list)
    macro, pin, direction, use = None, None, None, "SIGNAL"
    for line in open(lef_path, errors="replace"):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif macro and words[0] == "PIN":
            pin, direction, use = words[1], None, "SIGNAL"
        elif pin and words[0] == "DIRECTION":
            direction = words[1]
        elif pin and words[0] == "USE":
            use = words[1]
        elif pin and words[0] == "END" and words[1:2] == [pin]:
            if direction == "INPUT" and use not in ("POWER", "GROUND"):
                inputs[macro].append(pin)
            pin = None
        elif macro and words[0] == "END" and words[1:2] == [macro]:
            macro = None
    return inputs


class Layout(floorplan.Def):
    PARSED = ("COMPONENTS", "PINS", "NETS")

    def __init__(self, path):
        self.components, self.pins, self.nets = {}, {}, {}
        self.blockages, self.wires = [], []
        self.name = None
        self.dbu = None
        section, statement, count, ended = None, [], 0, False
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                words = line.split()
                if not words:
                    continue
                head = words[0]
                if section is None:
                    if head == "DESIGN":
                        self.name = words[1]
                    elif head == "UNITS":
                        self.dbu = float(words[3])
                    elif head == "END" and words[1:2] == ["DESIGN"]:
                        ended = True
                    elif head == "PROPERTYDEFINITIONS":
                        section, declared = head, None
                    elif len(words) == 3 and words[1].isdigit() and words[2] == ";":
                        section, declared, count = head, int(words[1]), 0
                    continue
                if head == "END" and words[1:2] == [section]:
                    if statement:
                        raise ValueError(f"line {number}: {section} ends inside a statement")
                    if declared is not None and section in self.PARSED and count != declared:
                        raise ValueError(f"{section} holds {count} items, its header {declared}")
                    section = None
                    continue
                if section not in self.PARSED:
                    continue
                if head == "-":
                    if statement:
                        raise ValueError(f"line {number}: statement before it has no ';'")
                    statement = words
                elif statement:
                    statement += words
                else:
                    raise ValueError(f"line {number}: not a {section} statement: {line.strip()[:60]}")
                if statement[-1] == ";":
                    getattr(self, "_" + section.lower())(statement)
                    statement = []
                    count += 1
        if not ended or section is not None:
            raise ValueError("no END DESIGN, the file is cut short")
        if self.name is None or self.dbu is None:
            raise ValueError("no DESIGN or UNITS line")

    def _routes(self, words, special):
        pass


class Checker:
    def __init__(self, settings, spare, library, inputs, layout, used):
        self.settings = settings
        self.spare = spare
        self.library = library
        self.inputs = inputs
        self.layout = layout
        self.used = used
        self.failures = []
        self.notes = []
        components = layout.components

        # CONNECTIVITY
        self.pin_net = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for net, terms in layout.nets.items():
            for inst, pin in terms:
                if inst == "PIN":
                    if layout.pins.get(pin, {}).get("direction") == "OUTPUT":
                        self.loads[net].append((inst, pin))
                    else:
                        self.driver[net] = (inst, pin)
                    continue
                if inst not in components:
                    raise ValueError(f"net {net} names an unknown instance {inst}")
                self.pin_net[(inst, pin)] = net
                if pin in library.outputs[components[inst][0]]:
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

        # SPARES
        self.spares = {}
        for name, (master, status, x, y, orient) in components.items():
            if name.startswith("spare_"):
                group, _, rest = name[len("spare_"):].partition("_")
                self.spares[name] = (master, group)
                if not any(rest.startswith(kind) and rest[len(kind):].isdigit() and kind_master == master
                           for kind, kind_master in self.spare.kinds.items()):
                    self.fail(f"spare {name} is a {master}: its name gives no kind of that master")

    def fail(self, text):
        self.failures.append(text)

    def master(self, inst):
        return self.layout.components[inst][0]

    def centre(self, inst):
        master, status, x, y, orient = self.layout.components[inst]
        box = floorplan.placed_box(self.library, master, x, y, orient)
        return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2

    def run(self):
        self.check_coverage()
        self.check_mix()
        self.check_connections()

    # COVERAGE
    def check_coverage(self):
        reach = self.spare.reach
        members = collections.defaultdict(list)
        for name, (master, group) in self.spares.items():
            if GROUP.match(group):
                members[group].append(self.centre(name))
        groups = {group: (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))
                  for group, points in members.items()}
        if not groups:
            self.fail("no spare groups")
            return
        buckets = collections.defaultdict(list)
        for x, y in groups.values():
            buckets[(int(x // reach), int(y // reach))].append((x, y))
        cells, beyond = 0, []
        farthest = (0.0, None)
        for name, (master, status, x, y, orient) in self.layout.components.items():
            if x is None or name in self.spares or master in self.library.blocks or UNCOVERED.search(master):
                continue
            cells += 1
            cx, cy = self.centre(name)
            column, row = int(cx // reach), int(cy // reach)
            # Buckets are as wide as the reach, so a group within reach lies in the nine around.
            near = [point for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                    for point in buckets.get((column + dx, row + dy), ())]
            distance = min((math.hypot(cx - gx, cy - gy) for gx, gy in near), default=math.inf)
            if distance > reach:
                distance = min(math.hypot(cx - gx, cy - gy) for gx, gy in groups.values())
                beyond.append((distance, name, cx, cy))
            if distance > farthest[0]:
                farthest = (distance, f"{name} at {cx:.1f} {cy:.1f}")
        for distance, name, cx, cy in sorted(beyond, reverse=True)[:10]:
            self.fail(f"{name} at {cx:.1f} {cy:.1f} is {distance:.1f} um from the nearest spare group, beyond reach")
        if len(beyond) > 10:
            self.fail(f"{len(beyond)} cells in all are beyond reach of a spare group")
        self.notes.append(f"coverage: {len(groups)} groups for {cells} cells, farthest {farthest[0]:.1f} um "
                          f"({farthest[1]}), {len(beyond)} beyond {reach:g} um")

    # MIX AND AREA
    def check_mix(self):
        by_group = collections.defaultdict(collections.Counter)
        for name, (master, group) in self.spares.items():
            by_group[group][master] += 1
        for group, counts in sorted(by_group.items()):
            if GROUP.match(group):
                needs = self.spare.group_gates + collections.Counter({self.spare.flop: self.spare.group_flops})
            elif group in self.spare.clusters:
                domain, flops, gates = self.spare.clusters[group]
                needs = gates + collections.Counter({self.spare.flop: flops})
            else:
                self.fail(f"spare group {group} is neither g<n> nor a cluster in the settings")
                continue
            for master, count in sorted(needs.items()):
                if counts[master] < count:
                    self.fail(f"spare group {group} holds {counts[master]} {master}, needs {count}")
        for cluster in self.spare.clusters:
            if cluster not in by_group:
                self.fail(f"spare cluster {cluster} is missing")

        totals = collections.Counter(master for master, group in self.spares.values())
        self.notes.append("spare cells by master: "
                          + ", ".join(f"{master} {count}" for master, count in sorted(totals.items())))
        mixes = collections.defaultdict(list)
        for group, counts in sorted(by_group.items()):
            mixes[tuple(sorted(counts.items()))].append(group)
        for mix, groups in mixes.items():
            names = f"{groups[0]} to {groups[-1]} ({len(groups)})" if len(groups) > 2 else " ".join(groups)
            self.notes.append(f"  {names}: "
                              + ", ".join(f"{master.replace('sg13g2_', '')} {count}" for master, count in mix))

        area = sum(self.library.size[master][0] * self.library.size[master][1]
                   for master, group in self.spares.values())
        free = self.free_area()
        self.notes.append(f"spare area {area:.1f} um2, {100 * area / free:.2f} points of the free area "
                          f"({free:.0f} um2)")

    def free_area(self):
        # check_floorplan gives the free area only in its utilization note.
        checker = floorplan.Checker(self.settings, self.library, self.layout)
        checker.check_utilization()
        match = re.search(r"over a free area of (\d+) um2", " ".join(checker.notes))
        if not match:
            raise ValueError("no free area in check_floorplan's utilization note")
        return float(match.group(1))

    # TRACING
    # The net at the head of a chain of repeaters, and whether it is inverted.
    def source(self, net):
        parity = 0
        for _ in range(64):
            inst, pin = self.driver.get(net, (None, None))
            if inst is None or inst == "PIN" or not REPEATER.match(self.master(inst)):
                return net, parity
            parity ^= self.master(inst).startswith("sg13g2_inv")
            net = self.pin_net.get((inst, "A"))
            if net is None:
                return None, parity
        return None, parity

    def clock_port(self, net):
        for _ in range(64):
            inst, pin = self.driver.get(net, (None, None))
            if inst is None:
                return None
            if inst == "PIN":
                return pin
            if pin == "GCLK":
                net = self.pin_net.get((inst, "CLK"))
            elif REPEATER.match(self.master(inst)):
                net = self.pin_net.get((inst, "A"))
            else:
                return None
        return None

    def on_tree(self, net):
        inst, pin = self.driver.get(net, (None, None))
        return inst not in (None, "PIN") and (pin == "GCLK" or REPEATER.match(self.master(inst)))

    def is_scan_enable(self, net):
        net, parity = self.source(net)
        return net is not None and parity == 0 and self.driver.get(net) == ("PIN", "scan_en")

    def domain(self, inst):
        net = self.pin_net.get((inst, "CLK"))
        return self.clock_port(net) if net else None

    def scan_before(self, net):
        net, parity = self.source(net)
        inst, pin = self.driver.get(net, (None, None))
        if inst == "PIN":
            return inst, pin
        if inst and self.master(inst) in self.settings.scan_masters and pin == "Q":
            return inst, pin
        return None

    def scan_after(self, net):
        found = []
        stack, seen = [net], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.loads[current]:
                if inst == "PIN":
                    if SCAN_PORTS.match(pin):
                        found.append((inst, pin))
                    continue
                master = self.master(inst)
                output = next(iter(self.library.outputs[master]), None)
                if REPEATER.match(master) and (inst, output) in self.pin_net:
                    stack.append(self.pin_net[(inst, output)])
                elif master.startswith("sg13g2_and2_") and pin == "A" and (inst, "X") in self.pin_net \
                        and self.is_scan_enable(self.pin_net.get((inst, "B"))):
                    stack.append(self.pin_net[(inst, "X")])
                elif pin == "SCD" and master in self.settings.scan_masters:
                    found.append((inst, pin))
        return found

    def link_domain(self, link):
        inst, pin = link
        if inst == "PIN":
            match = SCAN_PORTS.match(pin)
            index = int(match.group(2)) if match else -1
            return self.settings.chains[index] if 0 <= index < len(self.settings.chains) else None
        return self.domain(inst)

    # CONNECTIONS
    def tie_driven(self, net):
        inst, pin = self.driver.get(net, (None, None))
        return inst in self.spares and self.master(inst) == self.spare.tie and pin == self.spare.tie_pin

    def check_connections(self):
        flops_by_reset = collections.Counter()
        for inst, (master, status, x, y, orient) in self.layout.components.items():
            reset = self.pin_net.get((inst, "RESET_B"))
            if inst in self.spares or reset is None or (inst, "CLK") not in self.pin_net:
                continue
            flops_by_reset[(self.domain(inst), self.source(reset))] += 1
        self.flops_by_reset = flops_by_reset

        counts = collections.Counter()
        for name, (master, group) in sorted(self.spares.items()):
            if master == self.spare.tie:
                self.check_tie(name)
                counts["tie"] += 1
            elif master == self.spare.flop:
                self.check_flop(name, group)
                counts["used flop" if name in self.used else "flop"] += 1
            else:
                self.check_gate(name)
                counts["used gate" if name in self.used else "gate"] += 1
        self.check_used()
        self.notes.append(f"connections: {counts['gate']} unused gates, {counts['flop']} unused flops, "
                          f"{counts['tie']} tie cells; {counts['used gate']} gates and {counts['used flop']} "
                          f"flops in use")

    def check_tie(self, name):
        net = self.pin_net.get((name, self.spare.tie_pin))
        if net is None:
            return
        loads = self.loads[net]
        if len(loads) > self.spare.tie_fanout:
            self.fail(f"tie {name} drives {len(loads)} pins on {net}, more than {self.spare.tie_fanout}")
        strangers = [f"{inst}/{pin}" for inst, pin in loads if inst not in self.spares]
        if strangers:
            self.fail(f"tie {name} feeds pins of cells that are no spares: {', '.join(strangers[:3])}")

    def check_gate(self, name):
        master = self.master(name)
        if not self.inputs[master]:
            self.fail(f"spare {name} ({master}) has no input pins in the cell LEF")
        for pin in self.inputs[master]:
            net = self.pin_net.get((name, pin))
            if net is None:
                self.fail(f"spare {name}/{pin} is open")
            elif name not in self.used and not self.tie_driven(net):
                self.fail(f"spare {name}/{pin} is on {net}, not on a spare tie net")
        for pin in sorted(self.library.outputs[master]):
            net = self.pin_net.get((name, pin))
            if name not in self.used and net is not None:
                self.fail(f"spare {name}/{pin} drives {net}, so it is in use")
            elif name in self.used and net is None:
                self.fail(f"spare {name}/{pin} is in use but drives no net")

    def check_flop(self, name, group):
        pins = {pin: self.pin_net.get((name, pin)) for pin in ("CLK", "RESET_B", "SCE", "SCD", "D", "Q")}
        for pin, net in pins.items():
            if net is None:
                self.fail(f"spare flop {name}/{pin} is open")
        if pins["D"] and name not in self.used and not self.tie_driven(pins["D"]):
            self.fail(f"spare flop {name}/D is on {pins['D']}, not on a spare tie net")

        # CLOCK AND RESET
        domain = None
        if pins["CLK"]:
            domain = self.clock_port(pins["CLK"])
            expected = self.spare.clusters[group][0] if group in self.spare.clusters else None
            if not self.on_tree(pins["CLK"]):
                self.fail(f"spare flop {name}/CLK is on {pins['CLK']}, which no clock buffer or gate drives")
            elif domain not in self.settings.chains:
                self.fail(f"spare flop {name}/CLK traces to {domain}, not to a clock port")
            elif expected and domain != expected:
                self.fail(f"spare flop {name} of cluster {group} is clocked by {domain}, not {expected}")
            elif name in self.used and self.used[name][4] and self.used[name][4] != domain:
                self.fail(f"spare flop {name} is clocked by {domain}, "
                          f"the change report says {self.used[name][4]}")
        if pins["RESET_B"] and domain and not self.flops_by_reset[(domain, self.source(pins["RESET_B"]))]:
            self.fail(f"spare flop {name}/RESET_B on {pins['RESET_B']} reaches no other flop of {domain}")
        if pins["SCE"] and not self.is_scan_enable(pins["SCE"]):
            self.fail(f"spare flop {name}/SCE on {pins['SCE']} does not come from scan_en")

        # SCAN CHAIN
        if pins["SCD"]:
            before = self.scan_before(pins["SCD"])
            if before is None:
                self.fail(f"spare flop {name}/SCD on {pins['SCD']} comes from no scan flop or scan_in port")
            elif domain and self.link_domain(before) != domain:
                self.fail(f"spare flop {name} of {domain} follows {'/'.join(before)} of "
                          f"{self.link_domain(before)} in its chain")
        if pins["Q"]:
            after = self.scan_after(pins["Q"])
            if len(after) != 1:
                self.fail(f"spare flop {name}/Q reaches {len(after)} scan inputs or scan_out ports, not one")
            elif domain and self.link_domain(after[0]) != domain:
                self.fail(f"spare flop {name} of {domain} is followed by {'/'.join(after[0])} of "
                          f"{self.link_domain(after[0])} in its chain")

    def check_used(self):
        for name, (net, master, x, y, domain) in sorted(self.used.items()):
            if name not in self.spares:
                self.fail(f"{name} of the change report is not a spare of the layout")
                continue
            if self.master(name) != master:
                self.fail(f"{name} is a {self.master(name)}, the change report says {master}")
                continue
            cx, cy = self.centre(name)
            if abs(cx - x) > 0.06 or abs(cy - y) > 0.06:
                self.fail(f"{name} lies at {cx:.1f} {cy:.1f}, the change report says {x:.1f} {y:.1f}")
            if master == self.spare.flop:
                data = self.pin_net.get((name, "D"))
                if data and self.tie_driven(data):
                    self.fail(f"{name} of the change report has D still on the tie net {data}")
            else:
                outputs = [self.pin_net.get((name, pin)) for pin in self.library.outputs[master]]
                if net not in outputs:
                    self.fail(f"{name} drives {outputs}, the change report says {net}")


def read_used(path):
    used = {}
    taken = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) > 1 and words[1].startswith("spare_"):
            if len(words) not in (5, 6):
                raise ValueError(f"{path} line {number}: {len(words)} columns")
            net, name, master, x, y = words[:5]
            if name in used:
                raise ValueError(f"{path} line {number}: {name} is listed twice")
            used[name] = (net, master, float(x), float(y), words[5] if len(words) == 6 else None)
        elif re.match(r"\d+ spares taken", line):
            taken = int(words[0])
        elif "spare_" in line:
            raise ValueError(f"{path} line {number}: not a spare row: {line.strip()}")
    if taken is None or taken != len(used) or not used:
        raise ValueError(f"{path} lists {len(used)} spares, its total line says {taken}")
    return used


def check(def_path, settings_path, used_path=None):
    settings = floorplan.Settings(settings_path)
    spare = SpareSettings(settings_path)
    library = floorplan.Library(settings.lefs)
    inputs = signal_inputs(settings.lefs[1])
    used = read_used(used_path) if used_path else {}
    layout = Layout(def_path)
    if layout.name != spare.design:
        raise ValueError(f"the DEF holds {layout.name}, the settings are for {spare.design}")
    checker = Checker(settings, spare, library, inputs, layout, used)
    checker.run()
    return checker


def report(def_path, settings_path, used_path):
    print(f"check_spares: {def_path}" + (f" with the spares of {used_path} in use" if used_path else ""))
    try:
        checker = check(def_path, settings_path, used_path)
    except subprocess.CalledProcessError as error:
        print(f"FAIL cannot read the settings: {error.stderr.strip()}")
        return 1
    except Exception as error:
        print(f"FAIL cannot read the inputs: {type(error).__name__}: {error}")
        return 1
    for note in checker.notes:
        print(f"  {note}")
    for failure in checker.failures[:MAX_PRINTED]:
        print(f"FAIL {failure}")
    if len(checker.failures) > MAX_PRINTED:
        print(f"FAIL ... and {len(checker.failures) - MAX_PRINTED} more")
    print(f"FAILED: {len(checker.failures)}" if checker.failures else "PASSED")
    return 1 if checker.failures else 0


# SELF-TEST
def nets_span(text):
    start = text.index("\nNETS ")
    return start, text.index("\nEND NETS", start)


def move_term(text, inst, pin, net):
    start, end = nets_span(text)
    nets = text[start:end]
    term = f" ( {inst} {pin} )"
    if nets.count(term) != 1:
        raise ValueError(f"selftest: {inst}/{pin} is on {nets.count(term)} nets")
    nets = nets.replace(term, "", 1)
    head = re.search(rf"\n\s+- {re.escape(net)} ", nets)
    if not head:
        raise ValueError(f"selftest: no net {net}")
    nets = nets[:head.end() - 1] + term + nets[head.end() - 1:]
    return text[:start] + nets + text[end:]


def drop_group(text, group):
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    components, removed = re.subn(rf"\n\s+- spare_{group}_\S+ [^\n]*", "", text[start:end])
    declared = re.match(r"\nCOMPONENTS (\d+) ;", components)
    components = f"\nCOMPONENTS {int(declared.group(1)) - removed} ;" + components[declared.end():]
    text = text[:start] + components + text[end:]
    start, end = nets_span(text)
    return text[:start] + re.sub(rf" \( spare_{group}_\S+ \S+ \)", "", text[start:end]) + text[end:]


def run_check(def_path, settings_path, used_path):
    command = [sys.executable, __file__, str(def_path), "--settings", settings_path]
    if used_path:
        command += ["--used", used_path]
    result = subprocess.run(command, text=True, capture_output=True, timeout=300)
    return result.returncode, [line for line in result.stdout.splitlines() if line.startswith("FAIL ")]


def selftest(def_path, settings_path, used_path):
    # The layout as built may fail on its own, so a fault counts as caught only by a FAIL line
    # that the layout as built does not give.
    code, known = run_check(def_path, settings_path, used_path)
    print(f"selftest: layout as built: exit {code}, {len(known)} FAIL lines")
    known = set(known)

    checker = check(def_path, settings_path, used_path)
    spares = checker.spares
    unused = sorted(name for name in spares if name not in checker.used)
    text = pathlib.Path(def_path).read_text()
    folder = pathlib.Path(tempfile.mkdtemp(prefix="check_spares."))
    cases = []
    failures = 0

    def add(name, broken, expected):
        path = folder / f"case{len(cases)}.def"
        path.write_text(broken)
        cases.append((name, path, expected))

    try:
        # GATE INPUT ON A SIGNAL NET
        gate = next(name for name in unused if spares[name][0] not in (checker.spare.tie, checker.spare.flop))
        pin = checker.inputs[spares[gate][0]][0]
        signal = next(net for net, (inst, output) in sorted(checker.driver.items())
                      if inst in checker.layout.components and inst not in spares
                      and checker.master(inst) in checker.settings.scan_masters)
        add("gate input on a signal net", move_term(text, gate, pin, signal),
            f"spare {gate}/{pin} is on {signal}")

        # FLOP CLOCK OPEN
        flop = next(name for name in unused if spares[name][0] == checker.spare.flop)
        start, end = nets_span(text)
        add("flop clock open", text[:start] + text[start:end].replace(f" ( {flop} CLK )", "", 1) + text[end:],
            f"spare flop {flop}/CLK is open")

        # GROUP DELETED
        # The group farthest from its neighbours leaves cells beyond reach.
        members = collections.defaultdict(list)
        for name, (master, group) in spares.items():
            if GROUP.match(group):
                members[group].append(checker.centre(name))
        centres = {group: (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))
                   for group, points in members.items()}
        alone = max(sorted(centres), key=lambda group: min(math.dist(centres[group], centres[other])
                                                           for other in centres if other != group))
        add(f"group {alone} deleted", drop_group(text, alone), "beyond reach")

        # TIE NET OVERLOADED
        ties = {}
        for name, (master, group) in spares.items():
            net = checker.pin_net.get((name, checker.spare.tie_pin))
            if master == checker.spare.tie and net \
                    and not any(inst in checker.used for inst, pin in checker.loads[net]):
                ties[name] = net
        full = max(sorted(ties), key=lambda name: len(checker.loads[ties[name]]))
        loads = len(checker.loads[ties[full]])
        overloaded = text
        for donor in sorted(set(ties) - {full}):
            if loads > checker.spare.tie_fanout:
                break
            if checker.loads[ties[donor]]:
                inst, pin = checker.loads[ties[donor]][0]
                overloaded = move_term(overloaded, inst, pin, ties[full])
                loads += 1
        add(f"tie net of {loads} loads", overloaded, f"tie {full} drives {loads} pins")
        del overloaded

        # DEF CUT SHORT
        add("DEF cut short", text[:len(text) // 2], "cannot read")
        del text

        for name, path, expected in cases:
            code, lines = run_check(path, settings_path, used_path)
            found = [line for line in lines if expected in line and line not in known]
            print(f"selftest: {name}: exit {code}, {found[0] if found else 'not caught'}")
            failures += code == 0 or not found
    finally:
        shutil.rmtree(folder)
    print("selftest PASSED" if not failures else f"selftest FAILED: {failures} of {len(cases)} faults missed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Check the spare cells of a routed DEF.")
    parser.add_argument("first", metavar="[selftest] DEF")
    parser.add_argument("second", nargs="?", metavar="DEF")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--used", metavar="REPORT", help="change report whose spares may drive logic")
    arguments = parser.parse_args()
    if arguments.first == "selftest":
        if not arguments.second:
            parser.error("selftest needs a DEF")
        try:
            return selftest(arguments.second, arguments.settings, arguments.used)
        except Exception as error:
            print(f"selftest FAILED: cannot run: {type(error).__name__}: {error}")
            return 1
    if arguments.second:
        parser.error(f"unexpected argument {arguments.second}")
    return report(arguments.first, arguments.settings, arguments.used)


if __name__ == "__main__":
    sys.exit(main())
