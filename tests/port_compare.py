#!/usr/bin/env python3
import argparse
import contextlib
import io
import json
import re
import sys
import tempfile
from pathlib import Path

PREFIX = "PORTLOG "
HEADER = "PORTLOG names "
CORE_PREFIX = "CORELOG "


# RUNS
def bench_runs(design_file):
    design = json.loads(Path(design_file).read_text())
    plusargs = design["bench"]["plusargs"]
    period = design["clocks"][0]["period_ns"]
    runs = {}
    for entry in plusargs:
        name = re.sub(r"[^A-Za-z0-9_.,-]", "-", entry.replace("+", " ").strip().replace(" ", ","))
        runs[name] = f"{entry} +period_ns={period:g}"
    if len(runs) != len(plusargs):
        sys.exit(f"port-compare: two bench runs of {design_file} share a name")
    return runs


# LOGS
def port_lines(path):
    with open(path, errors="replace") as log:
        for line in log:
            if line.startswith(PREFIX) and not line.startswith(HEADER):
                yield line[len(PREFIX):].rstrip("\n")


def read_log(path):
    """Problems, port names and number of port lines of one run's log."""
    log = Path(path)
    if not log.is_file():
        return [f"{path} is missing"], None, 0
    if log.stat().st_size == 0:
        return [f"{path} is empty"], None, 0

    header = None
    count = 0
    words = []
    with open(log, errors="replace") as text:
        for line in text:
            if line.startswith(HEADER):
                header = line[len(HEADER):].split()
            elif line.startswith(PREFIX):
                count += 1
            elif line.strip() and not line.startswith("- ") and not line.startswith(CORE_PREFIX):
                words.append(line.strip())

    problems = []
    if header is None:
        problems.append(f"{path} has no port names")
    if count == 0:
        problems.append(f"{path} has no port lines")

    # The simulator's own report, in lines that begin with a dash, follows the bench's last line.
    exit_file = log.with_suffix(".exit")
    status = exit_file.read_text().strip() if exit_file.is_file() else ""
    if status != "0":
        problems.append(f"{path}: the run exited with {status or 'no status'}")
    if "BENCH FAIL" in words or not words or words[-1] != "BENCH PASS":
        problems.append(f"{path}: the bench did not pass")
    errors = [line for line in words if "%Error" in line or "Assertion failed" in line]
    if errors:
        problems.append(f"{path}: {errors[0]}")
    return problems, header, count


# REGISTER RESET WINDOWS
# A stream that the register reset ends keeps its DELTA_SCALE to its last step, while
# release 1.1 stored the steps still in the pipeline with the reset value. Only m_llr_data
# may therefore differ, from a line with axi_rst_n low and rst_n high (a core reset empties
# the LLR side) until m_llr_valid has been low for QUIET_LINES lines, and at most
# RESET_WORDS words in each such window. The last of them is held on m_llr_data while
# m_llr_valid is low.
QUIET_LINES = 2000
RESET_WORDS = 32


def differences(names, reference, candidate, sides):
    """Equal lines before the first difference that no register reset explains, its text,
    the ports that differ there, and the words that differ inside register reset windows."""
    index = {name: number for number, name in enumerate(names)}
    window = False
    quiet = 0
    window_words = 0
    allowed = 0
    held_allowed = False
    for number, (left, right) in enumerate(zip(port_lines(reference), port_lines(candidate))):
        left_fields = left.split()
        right_fields = right.split()
        if len(left_fields) == len(names) and len(right_fields) == len(names):
            register_reset = all(fields[index["axi_rst_n"]] == "0" and fields[index["rst_n"]] == "1"
                                 for fields in (left_fields, right_fields))
            if register_reset:
                if not window:
                    window_words = 0
                window = True
                quiet = 0
            elif window:
                valid = left_fields[index["m_llr_valid"]] == "1" or right_fields[index["m_llr_valid"]] == "1"
                quiet = 0 if valid else quiet + 1
                if quiet >= QUIET_LINES:
                    window = False
        if left == right:
            if len(left_fields) == len(names) and left_fields[index["m_llr_valid"]] == "1":
                held_allowed = False
            continue
        time = left_fields[0]
        if left_fields[:2] != right_fields[:2]:
            return number, (f"line {number + 1}: {sides[0]} has an edge at {time} ns ({left_fields[1]}), "
                            f"{sides[1]} at {right_fields[0]} ns ({right_fields[1]})"), [], allowed
        ports = [(name, a, b) for name, a, b in zip(names[2:], left_fields[2:], right_fields[2:]) if a != b]
        text = ", ".join(f"{name} {sides[0]} {a} {sides[1]} {b}" for name, a, b in ports)
        if len(left_fields) != len(right_fields):
            text += f" ({len(left_fields)} fields against {len(right_fields)})"
        elif [name for name, _, _ in ports] == ["m_llr_data"]:
            # m_llr_data holds the last word while m_llr_valid is low.
            if left_fields[index["m_llr_valid"]] == "0" and held_allowed:
                continue
            transfer = left_fields[index["m_llr_valid"]] == "1" and left_fields[index["m_llr_ready"]] == "1"
            if window:
                window_words += transfer
                allowed += transfer
                held_allowed = True
                if window_words <= RESET_WORDS:
                    continue
                text += f", the {window_words}th word of one register reset window"
        return number, f"at {time} ns (line {number + 1}): {text}", [name for name, _, _ in ports], allowed
    return None, None, [], allowed


# COMMANDS
def compare(args):
    sides = args.sides
    ref_problems, ref_names, ref_count = read_log(args.reference)
    new_problems, new_names, new_count = read_log(args.candidate)
    problems = ref_problems + new_problems
    result = {"run": args.run, "lines": 0, "difference": None, "ports": [], "problems": problems,
              "reset_words": 0}

    if ref_names and new_names and ref_names != new_names:
        problems.append("the two logs name different ports")
    elif ref_names and ref_count and new_count:
        equal, result["difference"], result["ports"], result["reset_words"] = differences(
            ref_names, args.reference, args.candidate, sides)
        result["lines"] = min(ref_count, new_count) if equal is None else equal
        if equal is None and ref_count != new_count:
            ended = sides[0] if ref_count < new_count else sides[1]
            result["difference"] = (f"the {ended} log ends after {min(ref_count, new_count)} port lines, "
                                    f"the other has {max(ref_count, new_count)}")

    result["verdict"] = "PASS" if not problems and result["difference"] is None else "FAIL"
    Path(args.result).write_text(json.dumps(result) + "\n")

    if result["difference"]:
        print(f"{args.run}: port difference {result['difference']}")
    for problem in problems:
        print(f"{args.run}: {problem}")
    if result["reset_words"]:
        print(f"{args.run}: {result['reset_words']} words differ after a register reset")
    print(f"{args.run}: {result['lines']} lines compared, {result['verdict']}")
    return 0 if result["verdict"] == "PASS" else 1


def load_results(paths):
    results = []
    for path in paths:
        run = Path(path).stem
        try:
            results.append(json.loads(Path(path).read_text()))
        except (OSError, ValueError):
            results.append({"run": run, "lines": 0, "verdict": "FAIL", "difference": None, "ports": [],
                            "problems": [f"no result in {path}"]})
    return results


def summary(args):
    results = load_results(args.results)
    width = max([len(result["run"]) for result in results] + [3])
    rows = [args.title, "", f"{'run':<{width}}  {'lines':>9}  {'reset words':>11}  verdict"]
    for result in results:
        rows.append(f"{result['run']:<{width}}  {result['lines']:>9}  {result.get('reset_words', 0):>11}  "
                    f"{result['verdict']}")
    notes = [f"{result['run']}: {text}" for result in results
             for text in ([f"port difference {result['difference']}"] if result["difference"] else [])
             + result["problems"]]
    if notes:
        rows += [""] + notes
    failed = [result for result in results if result["verdict"] != "PASS"]
    if not results:
        rows.append("no runs")
    verdict = "PORT COMPARE PASS" if results and not failed else "PORT COMPARE FAIL"
    rows += ["", f"{len(results) - len(failed)} of {len(results)} runs equal, "
             f"{sum(result['lines'] for result in results)} lines compared, "
             f"{sum(result.get('reset_words', 0) for result in results)} words differ after a register reset",
             verdict]
    Path(args.out).write_text("\n".join(rows) + "\n")
    print("\n".join(rows))
    return 0 if verdict.endswith("PASS") else 1


def bad_logs(good_log):
    """Broken copies of a passing log, each of which the comparison must fail."""
    text = Path(good_log).read_text()
    lines = text.splitlines(keepends=True)
    numbers = [number for number, line in enumerate(lines) if line.startswith(PREFIX) and not line.startswith(HEADER)]
    first, last = numbers[0], numbers[-1]
    return {
        "missing log": None,
        "empty log": ("", "0"),
        "bench failed": (text.replace("BENCH PASS", "BENCH FAIL"), "0"),
        "run exited with 1": (text, "1"),
        "no port lines": ("".join(line for line in lines if not line.startswith(PREFIX)), "0"),
        "first port line lost": ("".join(lines[:first] + lines[first + 1:]), "0"),
        "last port line lost": ("".join(lines[:last] + lines[last + 1:]), "0"),
    }


def changed_logs(good_log, reset_log):
    """Copies whose changes the register reset windows must not explain."""
    copies = {}
    for case, path in (("word changed outside a register reset", good_log),
                       ("symbol changed in a register reset window", reset_log),
                       ("more words changed than a register reset window allows", reset_log)):
        lines = Path(path).read_text().splitlines(keepends=True)
        names = next(line[len(HEADER):].split() for line in lines if line.startswith(HEADER))
        index = {name: number for number, name in enumerate(names)}
        seen_transfer = False
        in_reset = False
        changed = 0
        # The word case takes the log's last word, far from any reset.
        order = range(len(lines) - 1, -1, -1) if case.startswith("word") else range(len(lines))
        for number in order:
            line = lines[number]
            if not line.startswith(PREFIX) or line.startswith(HEADER):
                continue
            fields = line[len(PREFIX):].split()
            transfer = fields[index["m_llr_valid"]] == "1" and fields[index["m_llr_ready"]] == "1"
            reset = fields[index["axi_rst_n"]] == "0"
            target = None
            if case.startswith("word") and transfer:
                target = "m_llr_data"
            elif case.startswith("symbol") and reset and seen_transfer:
                target = "sym_i"
            elif case.startswith("more") and (in_reset or (reset and seen_transfer)):
                in_reset = True
                target = "m_llr_data" if transfer else None
            seen_transfer |= transfer
            if target:
                value = fields[index[target]]
                fields[index[target]] = "1" + value[1:] if value[0] != "1" else "2" + value[1:]
                lines[number] = PREFIX + " ".join(fields) + "\n"
                changed += 1
                if not case.startswith("more") or changed > RESET_WORDS:
                    break
        copies[case] = ("".join(lines), changed, path)
    return copies


def selftest(args):
    """Broken logs must fail, and the changed copy must differ first at the given port in every run."""
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        for case, content in bad_logs(args.good_log).items():
            log = Path(folder) / "broken.log"
            log.unlink(missing_ok=True)
            if content is not None:
                log.write_text(content[0])
                log.with_suffix(".exit").write_text(content[1] + "\n")
            result = Path(folder) / "result.json"
            with contextlib.redirect_stdout(io.StringIO()):
                status = compare(argparse.Namespace(reference=args.good_log, candidate=str(log), run=case,
                                                    result=str(result), sides=["good", "broken"]))
            verdict = json.loads(result.read_text())["verdict"]
            if status == 0 or verdict != "FAIL":
                print(f"port-compare-selftest: a {case} passed")
                failures += 1
    print(f"port-compare-selftest: {len(bad_logs(args.good_log)) - failures} of {len(bad_logs(args.good_log))} "
          "broken logs failed")

    with tempfile.TemporaryDirectory() as folder:
        for case, (content, changed, path) in changed_logs(args.good_log, args.reset_log).items():
            log = Path(folder) / "changed.log"
            log.write_text(content)
            log.with_suffix(".exit").write_text("0\n")
            result = Path(folder) / "result.json"
            with contextlib.redirect_stdout(io.StringIO()):
                status = compare(argparse.Namespace(reference=path, candidate=str(log), run=case,
                                                    result=str(result), sides=["good", "changed"]))
            verdict = json.loads(result.read_text())["verdict"]
            if changed == 0 or status == 0 or verdict != "FAIL":
                print(f"port-compare-selftest: a log with a {case} ({changed} lines) passed")
                failures += 1
            else:
                print(f"port-compare-selftest: a log with a {case} ({changed} lines) failed")

    results = load_results(args.results)
    missed = []
    bench_failed = 0
    for result in results:
        if args.port not in result["ports"]:
            missed.append(result["run"])
        if any("did not pass" in problem or "exited" in problem for problem in result["problems"]):
            bench_failed += 1
    print(f"port-compare-selftest: {len(results) - len(missed)} of {len(results)} runs differ first at "
          f"{args.port}, the bench failed in {bench_failed}")
    if not results or missed:
        print(f"port-compare-selftest: FAIL, no difference at {args.port} in {', '.join(missed) or 'any run'}")
        return 1
    if failures:
        print("port-compare-selftest: FAIL")
        return 1
    print("port-compare-selftest: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compares the port logs of two builds of the bench.")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("runs", help="names of the bench runs")
    command.add_argument("design")

    command = commands.add_parser("plusargs", help="plusargs of one run, with the clock period last")
    command.add_argument("design")
    command.add_argument("run")

    command = commands.add_parser("compare", help="compare the port lines of two logs")
    command.add_argument("reference")
    command.add_argument("candidate")
    command.add_argument("--run", required=True)
    command.add_argument("--result", required=True)
    command.add_argument("--sides", nargs=2, default=["release", "current"])

    command = commands.add_parser("summary", help="table of the runs' results")
    command.add_argument("results", nargs="*")
    command.add_argument("--out", required=True)
    command.add_argument("--title", default="port comparison")

    command = commands.add_parser("selftest", help="check that a changed copy differs at a port")
    command.add_argument("results", nargs="*")
    command.add_argument("--port", required=True)
    command.add_argument("--good-log", required=True, help="a passing log, to break")
    command.add_argument("--reset-log", required=True, help="a passing log with a register reset in a stream")

    args = parser.parse_args()
    if args.command == "runs":
        print(" ".join(bench_runs(args.design)))
        return 0
    if args.command == "plusargs":
        runs = bench_runs(args.design)
        if args.run not in runs:
            sys.exit(f"port-compare: {args.design} has no bench run {args.run}")
        print(runs[args.run])
        return 0
    return {"compare": compare, "summary": summary, "selftest": selftest}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
