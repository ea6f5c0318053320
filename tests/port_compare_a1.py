#!/usr/bin/env python3
import argparse
import bisect
import contextlib
import io
import itertools
import json
import re
import sys
import tempfile
from collections import deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from port_compare import CORE_PREFIX, HEADER, PREFIX, port_lines, read_log  # noqa: E402

# ALLOWED DIFFERENCES
# Word addresses as the register block decodes them, byte address bits 7:2.
STATUS_WORD = 0x08 >> 2
SYMBOL_DROPS_WORD = 0x18 >> 2
REVISION_WORD = 0x20 >> 2
STATUS_KIND = "STATUS bit 3"
REVISION_KIND = "0x20 bit 0"
NO_DROP_KIND = f"{STATUS_KIND} with no symbol drop logged since reset"
REVERSED_KIND = f"{STATUS_KIND} reads 0 in A1 and 1 in A0"
CORE_HEADER = CORE_PREFIX + "names "
SHOWN = 20

BENCH_READ_ERROR = re.compile(r"^ERROR at [0-9.]+ ns: .*: register ([0-9a-f]{2}) reads ([0-9a-f]{8}), "
                              r"expected ([0-9a-f]{8}) in the bits ([0-9a-f]{8})$")


def allowed_read(address, a0_value, a1_value):
    """Kind of an allowed read data difference, or None."""
    changed = a0_value ^ a1_value
    if address >> 2 == STATUS_WORD and changed == 1 << 3 and a1_value & 1 << 3:
        return STATUS_KIND
    if address >> 2 == REVISION_WORD and changed == 1 and a1_value & 1:
        return REVISION_KIND
    return None


def bench_error_allowed(line):
    """A1's bench may complain only about reads that differ in an allowed bit."""
    match = BENCH_READ_ERROR.match(line)
    if not match:
        return False
    address, value, expected, mask = (int(group, 16) for group in match.groups())
    return allowed_read(address, expected & mask | value & ~mask, value) is not None


def bench_text(path):
    """The bench's own lines, without port lines and without the simulator's report."""
    with open(path, errors="replace") as log:
        return [line.rstrip("\n") for line in log
                if line.strip() and not line.startswith((PREFIX, CORE_PREFIX, "- "))]


def port_names(path):
    with open(path, errors="replace") as log:
        for line in log:
            if line.startswith(HEADER):
                return line[len(HEADER):].split()
    return None


def picoseconds(text):
    return round(float(text) * 1000)


# CORE LOG
class CoreLog:
    """Symbol-drop increments and reset changes of the core, from the CORELOG lines of a run.

    A drop is the clk edge at which SYMBOL_DROPS and, in A1, SYMBOL_LOSS take the pulse. A reset
    line gives rst_n and the core's synchronized reset after a change of either. Before the
    first reset line the core counts as in reset.
    """

    def __init__(self, path):
        self.problems = []
        self.events = []
        self.drops = []
        # Time of each reset change, the state after it and the times the reset ended, for rst_n
        # or the core reset low (the rule for STATUS) and for the core reset alone (the counters).
        self.tracks = {reset: ([-1], [True], []) for reset in ("any", "core")}
        self.header = False
        if not Path(path).is_file():
            self.problems.append(f"{path} is missing")
            return
        with open(path, errors="replace") as log:
            for number, line in enumerate(log, 1):
                if line.startswith(CORE_HEADER):
                    self.header = True
                elif line.startswith(CORE_PREFIX):
                    self.add(line[len(CORE_PREFIX):].split(), number)
        if not self.header:
            self.problems.append(f"{path} has no core log")
        elif len(self.tracks["core"][0]) == 1:
            self.problems.append(f"{path}: the core log shows no reset")

    def add(self, fields, number):
        try:
            time = picoseconds(fields[0])
        except (IndexError, ValueError):
            time = None
        if time is None or fields[1:] != ["drop"] and (len(fields) != 4 or fields[1] != "reset"):
            self.problems.append(f"core log line {number} is not understood: {' '.join(fields)}")
            return
        self.events.append(" ".join(fields))
        if fields[1] == "drop":
            if self.drops and time < self.drops[-1]:
                self.problems.append(f"core log line {number} goes back in time")
            self.drops.append(time)
            return
        for reset, low in (("any", fields[2:] != ["1", "1"]), ("core", fields[3] != "1")):
            times, states, ends = self.tracks[reset]
            if time < times[-1]:
                self.problems.append(f"core log line {number} goes back in time")
            if states[-1] and not low:
                ends.append(time)
            times.append(time)
            states.append(low)

    def drops_since_reset(self, time, reset="any"):
        """Number of drops after the end of the last reset and before time (ps), and the first of them.

        A reset that starts at time counts, and a drop at time does not, because the read data are
        taken at that edge from the values before it.
        """
        times, states, ends = self.tracks[reset]
        if states[bisect.bisect_right(times, time) - 1]:
            return 0, None
        end = ends[bisect.bisect_right(ends, time) - 1]
        first = bisect.bisect_right(self.drops, end)
        count = bisect.bisect_left(self.drops, time) - first
        return count, self.drops[first] if count else None


# READ TRACKING
class Reads:
    """The read that s_axi_rdata belongs to, from the AR and R handshakes of the A0 log.

    A port line is printed after its edge, and the bench may raise a valid or ready between two
    lines. The handshakes of an axi_clk edge are therefore taken from the ready or valid of the
    register block before the edge and the bench's valid or ready after it, which the bench holds
    until the next falling edge. A0 answers a read at the edge that takes its address, and a
    tracking that disagrees fails the run.
    """

    def __init__(self, names):
        self.index = {name: names.index(name) for name in
                      ("edges", "axi_rst_n", "s_axi_araddr", "s_axi_arvalid", "s_axi_arready", "s_axi_rdata",
                       "s_axi_rvalid", "s_axi_rready")}
        self.pending = deque()
        self.before = None
        self.reads = 0
        self.responses = 0
        self.current = None
        self.started = None
        self.starts = []
        self.shown = None
        self.problems = []

    def value(self, fields, name):
        return fields[self.index[name]]

    def step(self, a0_fields, a1_fields, number):
        edges = self.value(a0_fields, "edges")
        before, self.before = self.before, a0_fields
        self.started = None
        if self.value(a0_fields, "axi_rst_n") != "1" or before is None or self.value(before, "axi_rst_n") != "1":
            self.pending.clear()
            self.current = None
            self.shown = None
            return

        if len(edges) == 3 and edges[1] == "1":
            was_valid = self.value(before, "s_axi_rvalid") == "1"
            valid = self.value(a0_fields, "s_axi_rvalid") == "1"
            if was_valid and self.value(a0_fields, "s_axi_rready") == "1":
                if self.pending:
                    self.pending.popleft()
                    self.responses += 1
                else:
                    self.problems.append(f"line {number}: an R handshake with no read address")
            taken = self.value(before, "s_axi_arready") == "1" and self.value(a0_fields, "s_axi_arvalid") == "1"
            if taken:
                self.reads += 1
                self.pending.append((self.reads, int(self.value(a0_fields, "s_axi_araddr"), 16),
                                     picoseconds(a0_fields[0])))
            if taken != (valid and not was_valid):
                self.problems.append(f"line {number}: the read tracking lost step, s_axi_rvalid "
                                     f"{int(was_valid)} -> {int(valid)} with {'an' if taken else 'no'} AR handshake")

        if self.value(a0_fields, "s_axi_rvalid") == "1":
            if not self.pending:
                self.problems.append(f"line {number}: s_axi_rvalid with no read address")
                self.current = None
            else:
                if self.current != self.pending[0]:
                    self.started = self.pending[0]
                    self.starts.append((number, *self.started))
                self.current = self.pending[0]
                self.shown = (self.value(a0_fields, "s_axi_rdata"), self.value(a1_fields, "s_axi_rdata"))

    def judge(self, names, a0_fields, a1_fields):
        """Ports that differ, the read address, the kind of difference and whether it is allowed."""
        ports = [name for name, a, b in zip(names, a0_fields, a1_fields) if a != b]
        if ports != ["s_axi_rdata"]:
            return ports, None, f"{', '.join(ports)} differ", False
        a0_text, a1_text = self.value(a0_fields, "s_axi_rdata"), self.value(a1_fields, "s_axi_rdata")
        responding = self.value(a0_fields, "s_axi_rvalid") == "1"
        # Between responses the read data holds the last response's value.
        if self.current is None or not responding and self.shown != (a0_text, a1_text):
            return ports, None, "s_axi_rdata differs outside a read response", False
        address = self.current[1]
        try:
            a0_value, a1_value = int(a0_text, 16), int(a1_text, 16)
        except ValueError:
            return ports, address, "s_axi_rdata is unknown", False
        kind = allowed_read(address, a0_value, a1_value)
        if kind:
            return ports, address, kind, True
        if address >> 2 == STATUS_WORD and a0_value ^ a1_value == 1 << 3:
            return ports, address, REVERSED_KIND, False
        return ports, address, f"read of {address:02x} differs in other bits", False


def compare_ports(reference, candidate, names, core):
    """Every difference of two port logs, one entry for each read response or run of lines, and the
    number of SYMBOL_DROPS reads that agree with the core log.

    Bit 3 of STATUS may differ only after a symbol drop in the core log since the last reset. Each
    SYMBOL_DROPS read of A0 must give the drops of the core log since the core reset, so that the
    core log is seen to hold every drop. A read of 0 after a STATUS read in the same reset period
    also refuses a difference in that STATUS read.
    """
    reads = Reads(names)
    reset = names.index("rst_n")
    differences = []
    count = 0
    counter_reads = 0
    status_differences = []
    for count, (left, right) in enumerate(itertools.zip_longest(port_lines(reference), port_lines(candidate)), 1):
        if left is None or right is None:
            differences.append({"first_line": count, "last_line": count, "lines": 1, "time": None, "ports": [],
                                "address": None, "read": None, "allowed": False,
                                "kind": f"the {'A1' if right is None else 'A0'} log ends after {count - 1} "
                                        "port lines"})
            count -= 1
            break
        a0_fields = left.split()
        a1_fields = right.split() if right != left else a0_fields
        if len(a0_fields) != len(names) or len(a1_fields) != len(names):
            reads.problems.append(f"line {count}: {len(a0_fields)} and {len(a1_fields)} fields, not {len(names)}")
            break
        reads.step(a0_fields, a1_fields, count)
        value = None
        if reads.started and reads.started[1] >> 2 == SYMBOL_DROPS_WORD:
            try:
                value = int(reads.value(a0_fields, "s_axi_rdata"), 16)
            except ValueError:
                pass
            logged, _ = core.drops_since_reset(reads.started[2], "core")
            if value == logged:
                counter_reads += 1
            else:
                reads.problems.append(f"line {count}: SYMBOL_DROPS reads {reads.value(a0_fields, 's_axi_rdata')}, "
                                      f"but the core log has {logged} drops since the core reset")
        if a0_fields[reset] != "1":
            status_differences = []
        elif value == 0:
            for difference in status_differences:
                difference.update(allowed=False, kind=f"{STATUS_KIND} with SYMBOL_DROPS read as 0 after it")
        if right == left:
            continue

        if a0_fields[:2] != a1_fields[:2]:
            differences.append({"first_line": count, "last_line": count, "lines": 1, "time": a0_fields[0],
                                "ports": ["time", "edges"], "address": None, "read": None, "allowed": False,
                                "kind": f"A0 has an edge at {a0_fields[0]} ns ({a0_fields[1]}), "
                                        f"A1 at {a1_fields[0]} ns ({a1_fields[1]})"})
            break
        ports, address, kind, allowed = reads.judge(names, a0_fields, a1_fields)
        read = reads.current[0] if address is not None else None
        if kind == STATUS_KIND:
            logged, first_drop = core.drops_since_reset(reads.current[2])
            if not logged:
                kind, allowed = NO_DROP_KIND, False
        last = differences[-1] if differences else None
        if (last and last["last_line"] == count - 1 and last["kind"] == kind and last["ports"] == ports
                and last["read"] == read):
            last["last_line"] = count
            last["lines"] += 1
            continue
        differences.append({"first_line": count, "last_line": count, "lines": 1, "time": a0_fields[0],
                            "ports": ports, "address": address, "read": read, "kind": kind, "allowed": allowed,
                            "values": [(name, a, b) for name, a, b in zip(names[2:], a0_fields[2:], a1_fields[2:])
                                       if a != b]})
        if kind == STATUS_KIND:
            differences[-1].update(drops_logged=logged, first_drop=first_drop / 1000)
            status_differences.append(differences[-1])
    return count, differences, reads, counter_reads


def describe(difference):
    where = (f"lines {difference['first_line']}-{difference['last_line']}" if difference["lines"] > 1
             else f"line {difference['first_line']}")
    at = f"at {difference['time']} ns ({where})" if difference["time"] else f"({where})"
    verdict = "allowed" if difference["allowed"] else "NOT ALLOWED"
    text = f"{verdict} {at}: {difference['kind']}"
    if difference["address"] is not None:
        text += f", read {difference['read']} of {difference['address']:02x}"
    values = difference.get("values") or []
    if values:
        text += ": " + ", ".join(f"{name} A0 {a} A1 {b}" for name, a, b in values[:4])
        if len(values) > 4:
            text += f" and {len(values) - 4} more ports"
    if difference.get("drops_logged"):
        text += (f", {difference['drops_logged']} symbol drops logged since reset, the first at "
                 f"{difference['first_drop']:.3f} ns")
    return text


def refused(result):
    return [difference for difference in result["differences"] if not difference["allowed"]]


def after_logged_drop(result):
    return sum(1 for difference in result["differences"]
               if difference["allowed"] and difference["kind"] == STATUS_KIND and difference.get("drops_logged"))


# COMMANDS
def judge_bench(reference, candidate):
    """Problems of A1's failed bench run, none if every error is an allowed read."""
    a0_text = bench_text(reference) if Path(reference).is_file() else []
    a1_text = bench_text(candidate)
    errors = [line for line in a1_text if line.startswith("ERROR")]
    counted = [line for line in a1_text if re.fullmatch(r"\d+ errors", line)]
    unexplained = [line for line in errors if not bench_error_allowed(line)]
    a0_rest = [line for line in a0_text if line != "BENCH PASS"]
    a1_rest = [line for line in a1_text
               if not line.startswith("ERROR") and line not in counted and line != "BENCH FAIL"]
    if unexplained:
        return [f"A1: the bench failed: {unexplained[0]}"], errors
    if not errors or counted != [f"{len(errors)} errors"]:
        return [f"A1: the bench failed with {len(errors)} error lines and the count {counted or 'missing'}"], errors
    if a0_rest != a1_rest:
        return ["A1: the bench printed other lines than A0's"], errors
    return [], errors


def compare(args):
    a0_problems, a0_names, a0_count = read_log(args.reference)
    a1_problems, a1_names, a1_count = read_log(args.candidate)
    problems = [f"A0: {problem}" for problem in a0_problems]
    notes = []
    result = {"run": args.run, "lines": 0, "reads": 0, "differences": [], "problems": problems, "notes": notes}

    # A1's bench may fail, but only on reads that differ in an allowed bit.
    bench_failed = [problem for problem in a1_problems if problem.endswith("the bench did not pass")]
    if bench_failed and len(bench_failed) == len(a1_problems):
        bench_problems, errors = judge_bench(args.reference, args.candidate)
        problems += bench_problems
        if not bench_problems:
            listed = "; ".join(line.split(": ", 1)[1] for line in errors[:3])
            more = f" and {len(errors) - 3} more" if len(errors) > 3 else ""
            notes.append(f"A1's bench failed on {len(errors)} reads, each in an allowed bit: {listed}{more}")
    else:
        problems += [f"A1: {problem}" for problem in a1_problems]

    # CORE LOGS
    # A1 changes the register block and the status flags only, so its core must drop and reset
    # exactly as A0's does.
    core = CoreLog(args.reference)
    problems += [f"A0: {problem}" for problem in core.problems[:SHOWN]]
    result["drops"] = len(core.drops)
    if Path(args.candidate).is_file():
        a1_core = CoreLog(args.candidate)
        problems += [f"A1: {problem}" for problem in a1_core.problems[:SHOWN]]
        if not core.problems and not a1_core.problems and a1_core.events != core.events:
            line, (a0_event, a1_event) = next((number, pair) for number, pair in enumerate(
                itertools.zip_longest(core.events, a1_core.events, fillvalue="nothing"), 1) if pair[0] != pair[1])
            problems.append(f"the core logs differ at event {line}: A0 {a0_event}, A1 {a1_event}")

    if a0_names and a1_names and a0_names != a1_names:
        problems.append("the two logs name different ports")
    elif a0_names and a0_count and a1_count and not core.problems:
        lines, differences, reads, counter_reads = compare_ports(args.reference, args.candidate, a0_names, core)
        result.update(lines=lines, reads=reads.reads, responses=reads.responses, differences=differences,
                      counter_reads=counter_reads)
        problems += reads.problems[:SHOWN]
        if len(reads.problems) > SHOWN:
            problems.append(f"and {len(reads.problems) - SHOWN} more tracking problems")
        if reads.reads == 0:
            problems.append("no read handshake was found in the A0 log")

    allowed = [difference for difference in result["differences"] if difference["allowed"]]
    result["allowed"] = {kind: sum(1 for difference in allowed if difference["kind"] == kind)
                         for kind in (STATUS_KIND, REVISION_KIND)}
    result["verdict"] = "PASS" if not problems and not refused(result) else "FAIL"
    refused_differences = refused(result)
    Path(args.result).write_text(json.dumps(result) + "\n")

    if refused_differences:
        print(f"{args.run}: first {describe(refused_differences[0])}")
    for text in problems[:1] + notes:
        print(f"{args.run}: {text}")
    print(f"{args.run}: {result['lines']} lines, {result['reads']} reads, {len(allowed)} allowed and "
          f"{len(refused_differences)} other differences, {result['verdict']}")
    return 0 if result["verdict"] == "PASS" else 1


def load_results(paths):
    results = []
    for path in paths:
        try:
            results.append(json.loads(Path(path).read_text()))
        except (OSError, ValueError):
            results.append({"run": Path(path).stem, "lines": 0, "reads": 0, "differences": [], "allowed": {},
                            "notes": [], "verdict": "FAIL", "problems": [f"no result in {path}"]})
    return results


def summary(args):
    results = load_results(args.results)
    width = max([len(result["run"]) for result in results] + [3])
    table = [args.title, "",
             f"{'run':<{width}}  {'lines':>9}  {'reads':>6}  {'drops':>6}  {'counted':>7}  {'STATUS':>6}  "
             f"{'backed':>6}  {'0x20':>4}  {'other':>5}  verdict"]
    for result in results:
        table.append(f"{result['run']:<{width}}  {result['lines']:>9}  {result['reads']:>6}  "
                     f"{result.get('drops', 0):>6}  {result.get('counter_reads', 0):>7}  "
                     f"{result['allowed'].get(STATUS_KIND, 0):>6}  {after_logged_drop(result):>6}  "
                     f"{result['allowed'].get(REVISION_KIND, 0):>4}  {len(refused(result)):>5}  {result['verdict']}")
    table += ["", "drops counts the symbol-drop increments in the core log of A0, counted the SYMBOL_DROPS reads "
              "that agree with it. STATUS and 0x20 count the read responses that differ in an allowed bit, backed "
              "those STATUS responses with a drop logged since reset and before the read, other the differences "
              "that are not allowed.", ""]

    listing = []
    shown = []
    for result in results:
        listing += [f"{result['run']}: {describe(difference)}" for difference in result["differences"]]
        notes = [f"{result['run']}: {text}" for text in result["problems"] + result["notes"]]
        listing += notes
        shown += [f"{result['run']}: {describe(difference)}" for difference in refused(result)[:SHOWN]]
        if len(refused(result)) > SHOWN:
            shown.append(f"{result['run']}: and {len(refused(result)) - SHOWN} more differences not allowed")
        shown += notes

    failed = [result for result in results if result["verdict"] != "PASS"]
    listed = sum(len(result["differences"]) for result in results)
    other = sum(len(refused(result)) for result in results)
    verdict = "PORT COMPARE A1 PASS" if results and not failed else "PORT COMPARE A1 FAIL"
    status = sum(result["allowed"].get(STATUS_KIND, 0) for result in results)
    footer = ["" if results else "no runs",
              f"{len(results) - len(failed)} of {len(results)} runs pass, "
              f"{sum(result['lines'] for result in results)} lines compared, {listed} differences listed, "
              f"{listed - other} of them allowed",
              f"{sum(after_logged_drop(result) for result in results)} of {status} allowed STATUS differences "
              f"follow a logged symbol drop, {sum(result.get('counter_reads', 0) for result in results)} "
              "SYMBOL_DROPS reads agree with the core log", verdict]
    Path(args.out).write_text("\n".join(table + listing + footer) + "\n")
    print("\n".join(table + shown + ["", f"Every difference is listed in {args.out}."] + footer))
    return 0 if verdict.endswith("PASS") else 1


# SELF-TEST
def edit_port_line(lines, number, edit):
    """Copy of a log's lines with port line number (from 1) passed through edit."""
    seen = 0
    edited = []
    for line in lines:
        if line.startswith(PREFIX) and not line.startswith(HEADER):
            seen += 1
            if seen == number:
                line = edit(line)
        edited.append(line)
    return edited


def set_port(names, port, change):
    index = names.index(port)

    def edit(line):
        fields = line[len(PREFIX):].split()
        fields[index] = change(fields[index])
        return PREFIX + " ".join(fields) + "\n"
    return edit


def flip(value):
    return "0" if value == "1" else "1"


def run_compare(reference, candidate, folder, case):
    result = Path(folder) / "result.json"
    result.unlink(missing_ok=True)
    with contextlib.redirect_stdout(io.StringIO()):
        status = compare(argparse.Namespace(reference=str(reference), candidate=str(candidate), run=case,
                                            result=str(result)))
    return status, json.loads(result.read_text())


def zero_drops_read(a0_text, a1_text, names, starts, status_line):
    """Both logs with the first SYMBOL_DROPS read after status_line, and no rst_n between, reading 0."""
    reset, data = names.index("rst_n"), names.index("s_axi_rdata")
    port_numbers = [number for number, line in enumerate(a0_text) if line.startswith(PREFIX)
                    and not line.startswith(HEADER)]
    fields = [a0_text[number][len(PREFIX):].split() for number in port_numbers]
    for line, _, address, _ in starts:
        if line > status_line and address >> 2 == SYMBOL_DROPS_WORD:
            if any(row[reset] != "1" for row in fields[status_line - 1:line]):
                return None
            value = fields[line - 1][data]
            a0_copy, a1_copy = list(a0_text), list(a1_text)
            for index in range(line - 1, len(fields)):
                if fields[index][data] != value:
                    break
                for copy in (a0_copy, a1_copy):
                    row = copy[port_numbers[index]][len(PREFIX):].split()
                    row[data] = "00000000"
                    copy[port_numbers[index]] = PREFIX + " ".join(row) + "\n"
            return a0_copy, a1_copy
    return None


def swap_read_data(a0_text, a1_text, names, first, last):
    """Both logs with s_axi_rdata of port lines first to last (from 1) swapped between them."""
    data = names.index("s_axi_rdata")
    copies = []
    for text in (a0_text, a1_text):
        numbers = [number for number, line in enumerate(text) if line.startswith(PREFIX)
                   and not line.startswith(HEADER)]
        copies.append((list(text), numbers[first - 1:last]))
    (a0_copy, a0_numbers), (a1_copy, a1_numbers) = copies
    for a0_number, a1_number in zip(a0_numbers, a1_numbers):
        a0_row = a0_copy[a0_number][len(PREFIX):].split()
        a1_row = a1_copy[a1_number][len(PREFIX):].split()
        a0_row[data], a1_row[data] = a1_row[data], a0_row[data]
        a0_copy[a0_number] = PREFIX + " ".join(a0_row) + "\n"
        a1_copy[a1_number] = PREFIX + " ".join(a1_row) + "\n"
    return a0_copy, a1_copy


def without_drops(text, start, end):
    """A log without the core log's drops from start to before end (ps)."""
    def dropped(line):
        fields = line.split()
        return (line.startswith(CORE_PREFIX) and fields[2:] == ["drop"]
                and start <= picoseconds(fields[1]) < end)
    return [line for line in text if not dropped(line)]


def log_cases(good_log, a1_log):
    """Pairs of A0 and A1 logs, changed from a passing pair, each of which must fail."""
    names = port_names(good_log)
    a0_text = Path(good_log).read_text().splitlines(keepends=True)
    a1_text = Path(a1_log).read_text().splitlines(keepends=True)
    core = CoreLog(good_log)
    _, differences, reads, _ = compare_ports(good_log, a1_log, names, core)
    firsts = {}
    for difference in differences:
        if difference["allowed"]:
            firsts.setdefault(difference["kind"], difference)
    if set(firsts) != {STATUS_KIND, REVISION_KIND}:
        return None
    status_line, revision_line = firsts[STATUS_KIND]["first_line"], firsts[REVISION_KIND]["first_line"]
    last_port = max(number for number, line in enumerate(a1_text) if line.startswith(PREFIX))

    def rdata(change):
        return set_port(names, "s_axi_rdata", lambda value: f"{int(value, 16) ^ change:08x}")

    def bench_error(message):
        return [line.replace("BENCH FAIL", f"ERROR at 1.0 ns: {message}\nBENCH FAIL") for line in a1_text]

    cases = {
        "0x20 read with bit 1 set as well": (edit_port_line(a1_text, revision_line, rdata(2)), "read of 20 differs"),
        "STATUS read with bit 2 changed": (edit_port_line(a1_text, status_line, rdata(4)), "read of 08 differs"),
        "read data changed before a response":
            (edit_port_line(a1_text, revision_line - 1, rdata(8)), "outside a read response"),
        "s_axi_rvalid flipped":
            (edit_port_line(a1_text, revision_line + 1, set_port(names, "s_axi_rvalid", flip)), "s_axi_rvalid"),
        "m_llr_valid flipped":
            (edit_port_line(a1_text, revision_line, set_port(names, "m_llr_valid", flip)), "m_llr_valid"),
        "an edge moved":
            (edit_port_line(a1_text, revision_line, set_port(names, "time", lambda value: value + "1")), "an edge"),
        "a port line cut short":
            (edit_port_line(a1_text, revision_line, lambda line: line.rsplit(" ", 3)[0] + "\n"), "fields, not"),
        "the last port line lost": (a1_text[:last_port] + a1_text[last_port + 1:], "log ends after"),
        "a bench error about a CONTROL read":
            (bench_error("x: register 04 reads 00000008, expected 00000000 in the bits ffffffff"), "register 04"),
        "an unexplained bench error": (bench_error("no reply"), "no reply"),
        "a missing A1 log": (None, "is missing"),
    }
    cases = {case: (a0_text, content, reason) for case, (content, reason) in cases.items()}
    cases["A0 and A1 swapped"] = (a1_text, a0_text, "differs in other bits")
    zeroed = zero_drops_read(a0_text, a1_text, names, reads.starts, status_line)
    if zeroed:
        cases["SYMBOL_DROPS read as 0 after a STATUS difference"] = (*zeroed, "SYMBOL_DROPS read as 0")

    # STATUS bit 3 without its drop, and the wrong way round
    status = firsts[STATUS_KIND]
    accepted = next(time for _, read, _, time in reads.starts if read == status["read"])
    first_drop = round(status["first_drop"] * 1000)
    cases["a STATUS difference with no drop logged since reset"] = (
        without_drops(a0_text, first_drop, accepted), without_drops(a1_text, first_drop, accepted), NO_DROP_KIND)
    cases["STATUS bit 3 read as 0 in A1 and 1 in A0"] = (
        *swap_read_data(a0_text, a1_text, names, status["first_line"], status["last_line"]), REVERSED_KIND)

    # Core logs
    first_drop_line = next(number for number, line in enumerate(a1_text)
                           if line.startswith(CORE_PREFIX) and line.split()[2:] == ["drop"])
    cases["an A0 log without its core log"] = (
        [line for line in a0_text if not line.startswith(CORE_PREFIX)], a1_text, "has no core log")
    cases["a drop missing from the A1 core log"] = (
        a0_text, a1_text[:first_drop_line] + a1_text[first_drop_line + 1:], "core logs differ")
    return cases


def selftest(args):
    """Changed logs and a broken A1 must fail, and the A1 runs must show the allowed differences."""
    failures = 0
    good_log, a1_log = Path(args.good_log), Path(args.a1_log)
    with tempfile.TemporaryDirectory(dir=a1_log.parent.parent) as folder:
        status, result = run_compare(good_log, a1_log, folder, "A1")
        cases = log_cases(good_log, a1_log) if status == 0 else None
        if cases is None:
            print(f"port-compare-a1-selftest: FAIL, {a1_log.name} does not pass with both allowed differences")
            return 1
        status, result = run_compare(good_log, good_log, folder, "A0")
        print(f"port-compare-a1-selftest: A0 against itself: {result['verdict']}, "
              f"{len(result['differences'])} differences")
        if status != 0 or result["differences"]:
            failures += 1
        if "SYMBOL_DROPS read as 0 after a STATUS difference" not in cases:
            print("port-compare-a1-selftest: no SYMBOL_DROPS read follows a STATUS difference, so that case "
                  "is left out")
            failures += 1

        for case, (reference, content, reason) in cases.items():
            logs = []
            for side, text, exit_text in (("a0", reference, good_log), ("a1", content, a1_log)):
                log = Path(folder) / f"{side}.log"
                log.unlink(missing_ok=True)
                log.with_suffix(".exit").unlink(missing_ok=True)
                if text is not None:
                    log.write_text("".join(text))
                    log.with_suffix(".exit").write_text(exit_text.with_suffix(".exit").read_text())
                logs.append(log)
            status, result = run_compare(*logs, folder, case)
            found = [difference["kind"] for difference in refused(result)] + result["problems"]
            print(f"port-compare-a1-selftest: {case}: {result['verdict']}, {found[0] if found else 'nothing found'}")
            if status == 0 or result["verdict"] != "FAIL" or not any(reason in text for text in found):
                print(f"port-compare-a1-selftest: {case} should fail with '{reason}'")
                failures += 1

    # ALLOWED DIFFERENCES OF THE A1 RUNS
    results = load_results(args.a1_results)
    status_count = sum(result["allowed"].get(STATUS_KIND, 0) for result in results)
    revision_count = sum(result["allowed"].get(REVISION_KIND, 0) for result in results)
    backed = sum(after_logged_drop(result) for result in results)
    print(f"port-compare-a1-selftest: the {len(results)} A1 runs show {status_count} allowed {STATUS_KIND} "
          f"({backed} after a logged symbol drop) and {revision_count} allowed {REVISION_KIND} differences")
    if status_count == 0:
        print("port-compare-a1-selftest: note that no STATUS read of the locked bench sees bit 3 set")
    if revision_count == 0:
        print("port-compare-a1-selftest: note that the locked bench never reads 0x20")
    if status_count + revision_count == 0:
        failures += 1

    # BROKEN A1
    broken = load_results(args.broken_results)
    word = int(args.address, 16) >> 2
    caught = [result["run"] for result in broken
              if any(difference["address"] is not None and difference["address"] >> 2 == word
                     for difference in refused(result))]
    passed = [result["run"] for result in broken if result["verdict"] == "PASS"]
    print(f"port-compare-a1-selftest: with the broken A1, {len(caught)} of {len(broken)} runs show a refused "
          f"difference in reads of {args.address}, {len(passed)} pass")
    if not caught:
        failures += 1

    if failures:
        print(f"port-compare-a1-selftest: FAIL, {failures} checks went wrong")
        return 1
    print("port-compare-a1-selftest: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compares the port logs of revisions A0 and A1.")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("compare", help="list every difference of an A0 and an A1 log")
    command.add_argument("reference")
    command.add_argument("candidate")
    command.add_argument("--run", required=True)
    command.add_argument("--result", required=True)

    command = commands.add_parser("summary", help="table of the runs and every difference")
    command.add_argument("results", nargs="*")
    command.add_argument("--out", required=True)
    command.add_argument("--title", default="port comparison of A0 and A1")

    command = commands.add_parser("selftest", help="changed logs and a broken A1 must fail")
    command.add_argument("--good-log", required=True, help="a passing A0 log")
    command.add_argument("--a1-log", required=True, help="the A1 log of the same run, with allowed differences")
    command.add_argument("--a1-results", nargs="*", required=True)
    command.add_argument("--broken-results", nargs="*", required=True)
    command.add_argument("--address", required=True, help="byte address, in hex, whose reads the broken A1 changes")

    args = parser.parse_args()
    return {"compare": compare, "summary": summary, "selftest": selftest}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
