#!/usr/bin/env python3
"""Synchronizers behind wrappers, checked on a gate-level netlist.

Every flop whose data or clear comes straight from a reset port, or from a flop or memory of
another clock domain, must lie inside an instance of a synchronizer wrapper. "Straight" means
through buffers and inverters only: a path through any other logic is a qualified crossing or a
test bypass, which the sign-off's crossing check judges. The wrapper instances are found by
walking the RTL's hierarchy from the top, and the cells' roles are read from their Liberty.

The check fails on a flop outside a wrapper, on a wrapper instance with no flop in the netlist,
on a flop whose clock does not trace back to a clock port, on any connection it cannot read,
and when it finds no flop or no crossing at all.
"""
import argparse
import re
import sys
from pathlib import Path

WRAPPERS = ("tcm_sync", "tcm_reset_sync")


class CheckError(Exception):
    """A netlist, Liberty or RTL that the check cannot read or trace: never a pass."""

# LIBERTY


def strip_liberty_comments(text):
    return re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")


def parse_liberty(path, cells):
    """Adds each cell's pins, directions, sequential pins and clock-gate pins to cells."""
    text = strip_liberty_comments(Path(path).read_text())
    stack = []
    position = 0
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}]*?)\s*;')
    for match in token.finditer(text):
        if match.group(1):
            kind, name = match.group(1), match.group(2).strip().strip('"')
            stack.append((kind, name))
            if kind == "cell":
                cells[name] = {"pins": {}, "functions": {}, "clock_pins": set(), "data_pins": set(),
                               "clear_pins": set(), "sequential": False, "gate_clock": None,
                               "gate_out": None, "buses": {}}
            continue
        if match.group(0) == "}":
            if not stack:
                raise CheckError(f"{path}: unbalanced braces near offset {match.start()}")
            stack.pop()
            continue
        attribute, value = match.group(3), match.group(4).strip().strip('"')
        cell_name = next((name for kind, name in reversed(stack) if kind == "cell"), None)
        if cell_name is None:
            continue
        cell = cells[cell_name]
        kind, name = stack[-1]
        if kind in ("pin", "bus") and len(stack) >= 2:
            if attribute == "direction":
                cell["pins"][name] = value
                if kind == "bus":
                    cell["buses"][name] = value
            elif attribute == "function":
                cell["functions"][name] = value
            elif attribute == "clock" and value == "true":
                cell["clock_pins"].add(name)
            elif attribute == "clock_gate_clock_pin" and value == "true":
                cell["gate_clock"] = name
            elif attribute == "clock_gate_out_pin" and value == "true":
                cell["gate_out"] = name
        elif kind in ("ff", "latch"):
            cell["sequential"] = True
            names = set(re.findall(r"[A-Za-z_]\w*", value))
            if attribute in ("clocked_on", "enable"):
                cell["clock_pins"] |= names
            elif attribute in ("next_state", "data_in"):
                cell["data_pins"] |= names
            elif attribute in ("clear", "preset"):
                cell["clear_pins"] |= names
    if stack:
        raise CheckError(f"{path}: {len(stack)} groups left open")


def transparent_input(cell):
    """The input of a buffer or inverter, or None for any other cell."""
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or cell["sequential"]:
        return None
    function = cell["functions"].get(outputs[0], "").replace(" ", "")
    pin = inputs[0]
    if function in (pin, f"!{pin}", f"{pin}'", f"!({pin})", f"({pin})'", f"({pin})"):
        return pin
    return None


def is_tie(cell):
    """A cell with no input whose outputs are constants."""
    if any(direction == "input" for direction in cell["pins"].values()):
        return False
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    return bool(outputs) and all(cell["functions"].get(pin, "").strip() in ("0", "1") for pin in outputs)


# NETLIST
def split_statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    statements, current = [], []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end] + " ")
            index = end
            continue
        if char == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(char)
        index += 1
    tail = "".join(current).strip()
    if tail:
        statements.append(tail)
    return statements


IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
NET = re.compile(rf"^({IDENTIFIER})\s*(\[\s*\d+\s*\])?$")
CONSTANT = re.compile(r"^\d*'[bhd][0-9a-fA-FxXzZ_]+$|^\d+$")


def net_name(text):
    text = text.strip()
    match = NET.match(text)
    if not match:
        return None
    name = match.group(1)
    if name.startswith("\\"):
        name = name[1:]
    if match.group(2):
        name += match.group(2).replace(" ", "")
    return name


def parse_connection(text, where):
    """A pin's connection as a list of net names, None for a constant bit."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{") and text.endswith("}"):
        parts = []
        for part in split_top_level(text[1:-1]):
            parts.extend(parse_connection(part, where))
        return parts
    if CONSTANT.match(text):
        return [None]
    name = net_name(text)
    if name is None:
        raise CheckError(f"{where}: connection '{text}' not read")
    return [name]


def split_top_level(text):
    parts, depth, current, index = [], 0, [], 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end])
            index = end
            continue
        if char in "{(":
            depth += 1
        elif char in "})":
            depth -= 1
        if char == "," and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
        index += 1
    parts.append("".join(current))
    return [part for part in parts if part.strip()]


def parse_netlist(path, top):
    text = Path(path).read_text()
    statements = split_statements(text)
    ports = {}
    instances = []
    assigns = []
    raw = {}
    inside = False
    for statement in statements:
        if statement.startswith("module "):
            name = re.match(r"module\s+(" + IDENTIFIER + ")", statement).group(1)
            inside = name == top
            continue
        if statement.startswith("endmodule"):
            if inside:
                break
            continue
        if not inside:
            continue
        head = statement.split(None, 1)[0] if statement else ""
        if head in ("input", "output", "inout"):
            body = statement[len(head):].strip()
            width = re.match(r"^\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)$", body, flags=re.S)
            names = width.group(3) if width else body
            for name in split_top_level(names):
                name = net_name(name)
                if width:
                    high, low = int(width.group(1)), int(width.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = head
                else:
                    ports[name] = head
            continue
        if head in ("wire", "reg", "supply0", "supply1", ""):
            continue
        if head == "assign":
            match = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, flags=re.S)
            if not match:
                raise CheckError(f"{path}: assignment not read: {statement[:80]}")
            assigns.append((parse_connection(match.group(1), path), parse_connection(match.group(2), path)))
            continue
        match = re.match(rf"^({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)$", statement, flags=re.S)
        if not match:
            raise CheckError(f"{path}: statement not read: {statement[:120]}")
        cell, name, body = match.group(1), match.group(2), match.group(3)
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for part in split_top_level(body):
            pin = re.match(r"^\s*\.(\w+)\s*\((.*)\)\s*$", part, flags=re.S)
            if not pin:
                raise CheckError(f"{path}: connection of {name} not read: {part.strip()[:80]}")
            pins[pin.group(1)] = parse_connection(pin.group(2), f"{path}: {name}.{pin.group(1)}")
            raw[(name, pin.group(1))] = pin.group(2).strip()
        instances.append((cell, name, pins))
    if not instances:
        raise CheckError(f"{path}: no instance of module {top}")
    return ports, instances, assigns, raw


# RTL HIERARCHY
def strip_rtl_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def rtl_modules(files):
    modules = {}
    for path in files:
        text = strip_rtl_comments(Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            modules[match.group(1)] = match.group(2)
    return modules


def skip_parens(text, index):
    depth = 0
    while index < len(text):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    return index


def rtl_instances(body, known):
    """(module, instance) pairs instantiated in a module body."""
    found = []
    for match in re.finditer(r"\b(\w+)\s*(?=#|\w)", body):
        module = match.group(1)
        if module not in known:
            continue
        index = match.end()
        while index < len(body) and body[index].isspace():
            index += 1
        if body.startswith("#", index):
            index += 1
            while index < len(body) and body[index].isspace():
                index += 1
            index = skip_parens(body, index)
        rest = re.match(r"\s*(\w+)\s*\(", body[index:])
        if rest:
            found.append((module, rest.group(1)))
    return found


def wrapper_paths(files, top):
    modules = rtl_modules(files)
    if top not in modules:
        raise CheckError(f"top module {top} not found in the RTL")
    paths = []

    def walk(module, prefix):
        for child, instance in rtl_instances(modules[module], modules):
            path = f"{prefix}{instance}"
            if child in WRAPPERS:
                paths.append(path)
            else:
                walk(child, path + ".")

    walk(top, "")
    return paths


# CHECK
def flop_path(name):
    """The instance's hierarchical name without the synthesizer's cell suffix."""
    return re.sub(r"\$_[A-Za-z0-9_]+$", "", name)


def analyze(args, netlist, cells):
    """Judges one netlist: the report's lines, its faults, and what the self-test builds on."""
    ports, instances, assigns, raw = parse_netlist(netlist, args.top)
    file_list = Path(args.file_list)
    files = [line.strip() for line in file_list.read_text().splitlines()
             if line.strip() and not line.strip().startswith(("//", "#", "+", "-"))]
    wrappers = wrapper_paths(files, args.top)

    driver = {}
    for name, direction in ports.items():
        if direction == "input":
            driver[name] = ("port", name, None)
    for cell_name, name, pins in instances:
        cell = cells.get(cell_name)
        if cell is None:
            raise CheckError(f"{netlist}: cell {cell_name} of {name} is in no Liberty file given")
        for pin, nets in pins.items():
            direction = cell["pins"].get(pin)
            if direction is None:
                raise CheckError(f"{netlist}: {name} ({cell_name}) has no pin {pin} in its Liberty")
            if direction == "output":
                for net in nets:
                    if net is not None:
                        driver[net] = ("cell", name, pin)
    for left, right in assigns:
        if len(left) != len(right):
            raise CheckError(f"{netlist}: assignment widths differ")
        for target, source in zip(left, right):
            if target is not None and source is not None:
                driver[target] = ("assign", source, None)

    by_name = {name: (cell_name, pins) for cell_name, name, pins in instances}

    def source_of(net):
        """The first driver of a net that is not a buffer or inverter, through assignments."""
        seen = set()
        while net is not None:
            if net in seen:
                return ("loop", net, None)
            seen.add(net)
            found = driver.get(net)
            if found is None:
                return ("undriven", net, None)
            kind, name, pin = found
            if kind == "assign":
                net = name
                continue
            if kind == "port":
                return found
            cell_name, pins = by_name[name]
            if is_tie(cells[cell_name]):
                return ("constant", None, None)
            through = transparent_input(cells[cell_name])
            if through is None:
                return found
            nets = pins.get(through, [])
            if len(nets) != 1:
                raise CheckError(f"{netlist}: buffer {name} has {len(nets)} input bits")
            net = nets[0]
        return ("constant", None, None)

    def clock_port(name, pin):
        """The clock port behind an instance's clock pin, through buffers and clock gates."""
        cell_name, pins = by_name[name]
        nets = pins.get(pin, [])
        if len(nets) != 1:
            return None
        if nets[0] is None:
            return "constant"
        net = nets[0]
        for _ in range(1000):
            kind, source, source_pin = source_of(net)
            if kind == "constant":
                return "constant"
            if kind == "port":
                return source if source in args.clock else None
            if kind != "cell":
                return None
            gate = cells[by_name[source][0]]
            if gate["gate_clock"] and source_pin == gate["gate_out"]:
                net = by_name[source][1][gate["gate_clock"]][0]
                continue
            return None
        return None

    # Clocks given together as synchronous are one domain.
    group = {clock: clock for clock in args.clock}
    for clocks in args.synchronous:
        for clock in clocks.split(","):
            if clock not in group:
                raise CheckError(f"synchronous clock {clock} is not a clock port")
            group[clock] = clocks
    domain = {}
    sequential = []
    for cell_name, name, pins in instances:
        cell = cells[cell_name]
        clock_pins = [pin for pin in cell["clock_pins"] if pin in pins]
        if not (cell["sequential"] or clock_pins) or cell["gate_clock"]:
            continue
        if not clock_pins:
            raise CheckError(f"{netlist}: sequential {name} ({cell_name}) has no clock pin connected")
        # A clock pin tied off (a memory's test clock) gives no domain.
        clocks = {clock_port(name, pin) for pin in clock_pins} - {"constant"}
        if None in clocks or len(clocks) != 1:
            raise CheckError(f"{netlist}: clock of {name} ({cell_name}) does not trace back to one of "
                             f"{', '.join(args.clock)}")
        domain[name] = group.get(clocks.pop())
        if cell["sequential"]:
            sequential.append((cell_name, name, pins))

    if not sequential:
        raise CheckError(f"{netlist}: no flop found")

    inside = {path: 0 for path in wrappers}
    faults = []
    crossings = 0
    judged = []
    for cell_name, name, pins in sequential:
        cell = cells[cell_name]
        path = flop_path(name)
        owner = next((wrapper for wrapper in wrappers if path.startswith(wrapper + ".")), None)
        if owner is not None:
            inside[owner] += 1
        for role, pin_set in (("data", cell["data_pins"]), ("clear", cell["clear_pins"])):
            for pin in sorted(pin_set):
                for net in pins.get(pin, []):
                    if net is None:
                        continue
                    kind, source, _ = source_of(net)
                    reason = None
                    if kind == "port" and source in args.reset:
                        reason = f"{role} pin {pin} straight from reset port {source}"
                    elif kind == "cell" and source in domain and domain[source] != domain[name]:
                        reason = (f"{role} pin {pin} straight from {flop_path(source)} "
                                  f"({domain[source]}) into {domain[name]}")
                    elif kind in ("undriven", "loop"):
                        raise CheckError(f"{netlist}: {role} pin {pin} of {name}: net {source} is {kind}")
                    if reason is None:
                        continue
                    crossings += 1
                    judged.append((name, owner, kind))
                    if owner is None:
                        faults.append(f"{path}: {reason}, outside any synchronizer wrapper")

    lines = [f"netlist {netlist} (top {args.top}), {len(sequential)} flops in "
             f"{len(set(domain[name] for _, name, _ in sequential))} clock domains",
             f"synchronizer wrappers from the RTL: {len(wrappers)}"]
    for path in wrappers:
        lines.append(f"  {path}: {inside[path]} flops")
    lines.append(f"flop inputs straight from a reset port or another domain: {crossings}")
    empty = [path for path, count in inside.items() if count == 0]
    for path in empty:
        faults.append(f"{path}: synchronizer wrapper with no flop in the netlist")
    if crossings == 0:
        faults.append("no flop input straight from a reset port or another domain: nothing was judged")
    for fault in faults:
        lines.append(f"FAIL {fault}")
    facts = {"instances": instances, "raw": raw, "domain": domain, "sequential": sequential,
             "judged": judged, "group": group}
    return lines, faults, facts


def check(args):
    cells = {}
    for path in args.liberty:
        parse_liberty(path, cells)
    try:
        lines, faults, _ = analyze(args, args.netlist, cells)
    except CheckError as error:
        lines, faults = [f"FAIL {error}"], [str(error)]
    lines.append("synchronizers: FAIL" if faults else "synchronizers: pass")
    report = "\n".join(lines) + "\n"
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(report)
    sys.stdout.write(report)
    return 1 if faults else 0


# SELF-TEST
def rename_instance(text, cell, name, new_name):
    """The netlist with one instance renamed, escaped or plain."""
    pattern = re.compile(rf"^(\s*{re.escape(cell)}\s+)\\?{re.escape(name)}(\s*\()", flags=re.M)
    changed, count = pattern.subn(lambda match: f"{match.group(1)}\\{new_name} {match.group(2)}", text, count=1)
    if count != 1:
        raise CheckError(f"self-test: instance {name} not found to rename")
    return changed


def insert_in_top(text, top, lines):
    start = re.search(rf"^module\s+{re.escape(top)}\b", text, flags=re.M)
    if not start:
        raise CheckError(f"self-test: module {top} not found")
    end = text.index("endmodule", start.end())
    return text[:end] + "\n".join(lines) + "\n" + text[end:]


def selftest(args):
    """Each damaged copy of the netlist must fail, and the netlist itself must pass."""
    cells = {}
    for path in args.liberty:
        parse_liberty(path, cells)
    original = Path(args.netlist).read_text()
    lines, faults, facts = analyze(args, args.netlist, cells)
    if faults:
        print("\n".join(lines))
        print("self-test: the netlist itself fails, so no damaged copy can be judged")
        return 1
    used = {cell_name for cell_name, _, _ in facts["instances"]}

    def pick(test, what):
        for cell_name in sorted(used):
            if test(cells[cell_name]):
                return cell_name
        raise CheckError(f"self-test: the netlist uses no {what}")

    def output_pin(cell):
        return next(pin for pin, direction in sorted(cell["pins"].items()) if direction == "output")

    flop = pick(lambda cell: cell["sequential"] and len(cell["data_pins"]) == 1 and len(cell["clear_pins"]) == 1
                and len(cell["clock_pins"]) == 1, "flop with one data pin and one clear")
    buffer = pick(lambda cell: transparent_input(cell) is not None
                  and not cell["functions"][output_pin(cell)].replace(" ", "").startswith("!")
                  and not cell["functions"][output_pin(cell)].endswith("'"), "buffer")
    inverter = pick(lambda cell: transparent_input(cell) is not None
                    and (cell["functions"][output_pin(cell)].replace(" ", "").startswith("!")
                         or cell["functions"][output_pin(cell)].endswith("'")), "inverter")
    flop_cell = cells[flop]
    data_pin = next(iter(flop_cell["data_pins"]))
    clear_pin = next(iter(flop_cell["clear_pins"]))
    clock_pin = next(iter(flop_cell["clock_pins"]))
    flop_out = output_pin(flop_cell)
    reset = args.reset[0]
    raw = facts["raw"]
    domain = facts["domain"]
    group = facts["group"]
    by_name = {name: cell_name for cell_name, name, _ in facts["instances"]}

    def new_flop(name, clock, data, clear):
        return (f"  {flop} {name} ( .{clock_pin}({clock}), .{data_pin}({data}), .{clear_pin}({clear}), "
                f".{flop_out}({name}_q) );")

    # A flop of another domain than the first clock's, to take a crossing from.
    home = args.clock[0]
    source = next((name for _, name, _ in facts["sequential"] if domain[name] != group[home]), None)
    if source is None:
        raise CheckError("self-test: every flop is in one domain, so no crossing can be built")
    source_out = output_pin(cells[by_name[source]])
    source_net = raw[(source, source_out)]
    # A wrapper flop whose input comes straight from a reset port, and a whole wrapper.
    moved = next((name for name, owner, kind in facts["judged"] if owner and kind == "port"), None)
    if moved is None:
        raise CheckError("self-test: no wrapper flop takes a reset port")
    owner = next(owner for name, owner, kind in facts["judged"] if name == moved)
    members = [name for _, name, _ in facts["sequential"] if flop_path(name).startswith(owner + ".")]

    cases = []
    cases.append(("a wrapper's reset flop renamed out of it",
                  rename_instance(original, by_name[moved], moved, "selftest_" + re.sub(r"\W", "_", moved))))
    emptied = original
    for name in members:
        emptied = rename_instance(emptied, by_name[name], name, "selftest_" + re.sub(r"\W", "_", name))
    cases.append((f"every flop of {owner} renamed out of it", emptied))
    cases.append(("a new flop fed from a reset port through a buffer and an inverter",
                  insert_in_top(original, args.top, [
                      f"  {buffer} selftest_buffer ( .{transparent_input(cells[buffer])}({reset}), "
                      f".{output_pin(cells[buffer])}(selftest_buffered) );",
                      f"  {inverter} selftest_inverter ( .{transparent_input(cells[inverter])}(selftest_buffered), "
                      f".{output_pin(cells[inverter])}(selftest_inverted) );",
                      new_flop("selftest_reset", home, "selftest_inverted", "1'b1")])))
    cases.append((f"a new flop on {home} fed from {flop_path(source)} ({domain[source]})",
                  insert_in_top(original, args.top, [new_flop("selftest_crossing", home, source_net, "1'b1")])))
    cases.append(("a new flop cleared straight from a reset port",
                  insert_in_top(original, args.top, [new_flop("selftest_clear", home, "1'b0", reset)])))
    cases.append(("a new flop clocked from another flop's output",
                  insert_in_top(original, args.top, [new_flop("selftest_clock", source_net, "1'b0", "1'b1")])))
    first = re.search(rf"\.{re.escape(data_pin)}\(", original)
    cases.append(("a data connection that cannot be read",
                  original[:first.end()] + "~ " + original[first.end():]))

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    missed = 0
    for index, (label, text) in enumerate(cases):
        path = work / f"case{index}.v"
        path.write_text(text)
        try:
            _, case_faults, _ = analyze(args, str(path), cells)
            verdict = "caught: " + case_faults[0] if case_faults else None
        except CheckError as error:
            verdict = f"caught (cannot read or trace): {error}"
        if verdict is None:
            missed += 1
            print(f"MISSED {label}")
        else:
            print(f"{label}: {verdict}")
    print(f"self-test: {len(cases) - missed} of {len(cases)} damaged netlists caught, the netlist itself passed")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True, help="the top module, of the netlist and of the RTL")
    parser.add_argument("--file-list", required=True, help="the RTL file list")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--synchronous", action="append", default=[],
                        help="clocks of one domain, comma-separated, such as a clock and its divided copy")
    parser.add_argument("--reset", action="append", default=[])
    parser.add_argument("--out")
    parser.add_argument("--selftest", action="store_true",
                        help="judge damaged copies of the netlist instead, each of which must fail")
    parser.add_argument("--work", help="folder for the self-test's damaged copies")
    args = parser.parse_args()
    if not args.clock or not args.reset:
        parser.error("give the clock ports (--clock) and the reset ports (--reset)")
    if args.selftest:
        if not args.work:
            parser.error("--selftest needs --work")
        try:
            sys.exit(selftest(args))
        except CheckError as error:
            print(f"self-test: FAIL {error}")
            sys.exit(1)
    sys.exit(check(args))


if __name__ == "__main__":
    main()
