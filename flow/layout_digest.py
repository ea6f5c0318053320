#!/usr/bin/env python3
import argparse
import hashlib
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

SCRIPT = "flow/layout_digest.py"
SHOWN = 10
GRID = ("ROW", "TRACKS", "GCELLGRID")
HEADER = {"VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS",
          "HISTORY", "DIEAREA", "COMPONENTMASKSHIFT"}
NAMED = {"VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "SCANCHAINS",
         "GROUPS"}
REQUIRED = ("COMPONENTS", "NETS")
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\S+')


class DefError(Exception):
    pass


# DEF READING
def statements(path):
    """Token lists of the DEF's statements, each ended by its semicolon, comments dropped."""
    tokens = []
    with open(path) as text:
        for line in text:
            if '"' in line or "#" in line:
                words = TOKEN.findall(line)
                for index, word in enumerate(words):
                    if word.startswith("#"):
                        del words[index:]
                        break
            else:
                words = line.split()
            if not words:
                continue
            if ";" not in words and (tokens or words[0] not in ("END", "PROPERTYDEFINITIONS")):
                tokens.extend(words)
                continue
            for word in words:
                if word == ";":
                    yield tokens
                    tokens = []
                    continue
                tokens.append(word)
                # PROPERTYDEFINITIONS and a section's END line have no semicolon.
                if tokens == ["PROPERTYDEFINITIONS"] or (len(tokens) == 2 and tokens[0] == "END"):
                    yield tokens
                    tokens = []
    if tokens:
        yield tokens


def opens_section(tokens):
    if not re.fullmatch(r"[A-Z]+", tokens[0]) or tokens[0] in HEADER or tokens[0] in GRID:
        return False
    return len(tokens) == 1 or (len(tokens) == 2 and tokens[1].isdigit())


def read_def(path, detail=None):
    """Statement counts and hashes per section, and the entries of the sections named in detail."""
    layout = {"design": None, "sections": {}, "sha256": None, "statements": 0}
    sections = layout["sections"]
    overall = hashlib.sha256()
    current = declared = None
    ended = False

    def start(name):
        keep = detail == "all" or (detail is not None and name in detail)
        sections[name] = [0, hashlib.sha256(), {} if keep else None]

    # Entries keep Python's own hash of their text, which is salted per process, so two DEFs are
    # compared entry by entry only within one run.

    def add(name, tokens, text):
        if name not in sections:
            start(name)
        section = sections[name]
        section[0] += 1
        section[1].update(text)
        if section[2] is not None:
            key = tokens[1] if name in NAMED and tokens[0] == "-" and len(tokens) > 1 else " ".join(tokens)
            unique, copy = key, 1
            while unique in section[2]:
                copy += 1
                unique = f"{key} ({copy})"
            section[2][unique] = hash(text)

    try:
        for tokens in statements(path):
            if not tokens:
                continue
            text = (" ".join(tokens) + "\n").encode()
            if ended:
                raise DefError(f"{path}: statement after END DESIGN: {' '.join(tokens[:12])}")
            overall.update(text)

            if current:
                if tokens == ["END", current]:
                    if declared is not None and sections[current][0] != declared:
                        raise DefError(f"{path}: {current} declares {declared} entries and holds "
                                       f"{sections[current][0]}")
                    current = None
                elif declared is not None and tokens[0] != "-":
                    raise DefError(f"{path}: unparsed statement in {current}: {' '.join(tokens[:12])}")
                else:
                    add(current, tokens, text)
                continue

            keyword = tokens[0]
            if tokens == ["END", "DESIGN"]:
                ended = True
            elif keyword == "END":
                raise DefError(f"{path}: {' '.join(tokens)} closes no open section")
            elif keyword in GRID:
                add(keyword, tokens, text)
            elif opens_section(tokens):
                if keyword in sections:
                    raise DefError(f"{path}: section {keyword} appears twice")
                current = keyword
                declared = int(tokens[1]) if len(tokens) == 2 else None
                start(current)
            else:
                if keyword == "DESIGN" and len(tokens) > 1:
                    layout["design"] = tokens[1]
                add("HEADER", tokens, text)
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}") from None
    except UnicodeDecodeError:
        raise DefError(f"{path} is not a text DEF") from None

    if current:
        raise DefError(f"{path}: {current} has no END")
    if not ended:
        raise DefError(f"{path} has no END DESIGN, it may be cut short")
    for name in REQUIRED:
        if name not in sections:
            raise DefError(f"{path} has no {name} section")
    if layout["design"] is None:
        raise DefError(f"{path} has no DESIGN")
    layout["sha256"] = overall.hexdigest()
    layout["statements"] = sum(section[0] for section in sections.values())
    return layout


# DIGEST
def summarize(layout):
    return {
        "design": layout["design"],
        "statements": str(layout["statements"]),
        "sha256": layout["sha256"],
        "sections": {name: (count, digest.hexdigest())
                     for name, (count, digest, _) in layout["sections"].items()},
    }


def digest_text(summary, command):
    rows = [f"# Generated by {SCRIPT} from the final DEF, with the command:",
            f"# {command}",
            "# A statement enters the SHA-256 as its tokens joined by single spaces, comments dropped, in",
            "# file order. A section line gives its entries and their SHA-256, HEADER holding the statements",
            "# outside any section but ROW, TRACKS and GCELLGRID. The sha256 line covers every statement.",
            f"design {summary['design']}",
            f"statements {summary['statements']}",
            f"sha256 {summary['sha256']}"]
    for name, (count, digest) in summary["sections"].items():
        rows.append(f"section {name} {count} {digest}")
    return "\n".join(rows) + "\n"


def read_digest(path):
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise DefError(f"cannot read the digest {path}: {error}") from None
    summary = {"sections": {}}
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        key = words[0]
        if key in ("design", "statements", "sha256") and len(words) == 2 and key not in summary:
            summary[key] = words[1]
        elif (key == "section" and len(words) == 4 and re.fullmatch(r"[A-Z]+", words[1])
              and words[2].isdigit() and re.fullmatch(r"[0-9a-f]{64}", words[3])
              and words[1] not in summary["sections"]):
            summary["sections"][words[1]] = (int(words[2]), words[3])
        else:
            raise DefError(f"digest {path} line {number} is malformed: {line}")
    missing = [key for key in ("design", "statements", "sha256") if key not in summary]
    if missing:
        raise DefError(f"digest {path} is malformed, it has no {', '.join(missing)}")
    if not re.fullmatch(r"[0-9a-f]{64}", summary["sha256"]) or not summary["statements"].isdigit():
        raise DefError(f"digest {path} has a malformed sha256 or statement count")
    held = sum(count for count, _ in summary["sections"].values())
    if held != int(summary["statements"]):
        raise DefError(f"digest {path} is malformed, its sections hold {held} statements, "
                       f"not {summary['statements']}")
    return summary


def differences(recorded, current):
    rows = []
    names = []
    if recorded["design"] != current["design"]:
        rows.append(f"design: recorded {recorded['design']}, now {current['design']}")
    order = list(current["sections"])
    order += [name for name in recorded["sections"] if name not in current["sections"]]
    for name in order:
        old = recorded["sections"].get(name)
        new = current["sections"].get(name)
        if old == new:
            continue
        names.append(name)
        if old is None:
            rows.append(f"section {name}: {new[0]} statements, not in the digest")
        elif new is None:
            rows.append(f"section {name}: recorded {old[0]} statements, missing now")
        elif old[0] != new[0]:
            rows.append(f"section {name}: recorded {old[0]} statements, now {new[0]}")
        else:
            rows.append(f"section {name}: {new[0]} statements, contents differ")
    if not names and list(recorded["sections"]) != list(current["sections"]):
        rows.append(f"section order: recorded {' '.join(recorded['sections'])}, "
                    f"now {' '.join(current['sections'])}")
    if recorded["sha256"] != current["sha256"] and not rows:
        rows.append("sha256 differs with every section equal, so statements moved between sections")
    return rows, names


def entry_changes(before, after):
    rows = []
    for key, value in after.items():
        if key not in before:
            rows.append(f"{key[:100]}: added")
        elif before[key] != value:
            rows.append(f"{key[:100]}: changed")
    rows.extend(f"{key[:100]}: removed" for key in before if key not in after)
    return rows


# COMMANDS
def write(args):
    summary = summarize(read_def(args.def_file))
    command = " ".join(shlex.quote(word) for word in ["python3", SCRIPT, "write", args.def_file, args.out])
    Path(args.out).write_text(digest_text(summary, command))
    print(f"layout-digest: {summary['statements']} statements in {len(summary['sections'])} sections, "
          f"sha256 {summary['sha256'][:16]}, written to {args.out}")
    return 0


def check(args):
    recorded = read_digest(args.digest)
    layout = read_def(args.def_file, "all" if args.reference else None)
    current = summarize(layout)
    rows, names = differences(recorded, current)
    if not rows:
        print(f"layout-digest: {args.def_file} matches {args.digest} "
              f"({current['statements']} statements, sha256 {current['sha256'][:16]})")
        return 0

    print(f"layout-digest: {args.def_file} differs from {args.digest}")
    if names:
        print(f"  sections that differ: {' '.join(names)}")
    for row in rows:
        print(f"  {row}")
    if not args.reference:
        print("  the recorded layout's DEF (--reference, or LAYOUT_DIGEST_REFERENCE in make) names the entries")
        return 1

    # Drop the entries of the matching sections before the reference is read.
    after = {name: layout["sections"][name][2] if name in layout["sections"] else {} for name in names}
    layout = None
    reference = read_def(args.reference, set(names))
    if reference["sha256"] != recorded["sha256"]:
        print(f"  note: {args.reference} does not match the digest either, the entries below are "
              "changes against it")
    print(f"  entries that differ from {args.reference}:")
    for name in names:
        before = reference["sections"][name][2] if name in reference["sections"] else {}
        changes = entry_changes(before, after[name])
        if not changes:
            print(f"  {name}: the same entries, in another order")
            continue
        tally = {}
        for row in changes:
            kind = row.rsplit(": ", 1)[1]
            tally[kind] = tally.get(kind, 0) + 1
        print(f"  {name}: {', '.join(f'{number} {kind}' for kind, number in tally.items())}")
        for row in changes[:SHOWN]:
            print(f"    {row}")
        if len(changes) > SHOWN:
            print(f"    and {len(changes) - SHOWN} more")
    return 1


# SELF-TEST
class Follower:
    """Section, entry and grid of the DEF line being copied."""

    def __init__(self):
        self.pitch = {}
        self.units = None
        self.site_step = None
        self.die = None
        self.section = None
        self.entry = None
        self.use = None
        self.special = False
        self.layer = None

    def follow(self, line):
        words = line.split()
        if not words:
            return
        if self.section is None:
            if words[0] == "TRACKS" and "STEP" in words and "LAYER" in words:
                step = int(words[words.index("STEP") + 1])
                for layer in words[words.index("LAYER") + 1:]:
                    if layer != ";":
                        self.pitch.setdefault((layer, words[1]), step)
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) > 3:
                self.units = int(words[3])
            elif words[0] == "ROW" and self.site_step is None and "STEP" in words:
                self.site_step = int(words[words.index("STEP") + 1])
            elif words[0] == "DIEAREA":
                points = [int(word) for word in words[1:] if word not in ("(", ")", ";")]
                self.die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
            elif len(words) == 3 and words[1].isdigit() and words[2] == ";":
                self.section = words[0]
            return
        if words[0] == "END" and len(words) == 2:
            self.section = None
        elif words[0] == "-" and len(words) > 1:
            self.entry, self.use, self.special, self.layer = words[1], None, False, None
        use = re.search(r"\+ USE (\S+)", line)
        if use:
            self.use = use.group(1)
        if "SPECIAL" in words:
            self.special = True
        if words[0] == "+" and len(words) > 2 and words[1] == "LAYER":
            self.layer = words[2]

    def microns(self, value):
        return f"{value / self.units:g} um" if self.units else f"{value} DEF units"


SEGMENT = re.compile(r"^(\s*(?:\+ ROUTED|NEW) )(\S+)( .*?)?\( (-?\d+) (-?\d+) \) "
                     r"\( (-?\d+|\*) (-?\d+|\*) \)(\s*;?\s*)$")
VIA = re.compile(r"^(\s*(?:\+ ROUTED|NEW) )(\S+) \( (-?\d+) (-?\d+) \) ([A-Za-z]\S*)(\s*;?\s*)$")
PLACE = re.compile(r"^(.*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \).*)$")
CELL = re.compile(r"^(\s*- (\S+) (\S+) .*\+ PLACED \( )(-?\d+)( -?\d+ \).*)$")


def move_segment(line, state, accept):
    match = SEGMENT.match(line)
    if not match:
        return None
    start, layer, middle, x1, y1, x2, y2, end = match.groups()
    middle = middle or " "
    if not accept(middle):
        return None
    if y2 == "*" or y2 == y1:
        pitch = state.pitch.get((layer, "Y"))
        axis = "y"
        if pitch:
            y1, y2 = str(int(y1) + pitch), (y2 if y2 == "*" else str(int(y2) + pitch))
    elif x2 == "*" or x2 == x1:
        pitch = state.pitch.get((layer, "X"))
        axis = "x"
        if pitch:
            x1, x2 = str(int(x1) + pitch), (x2 if x2 == "*" else str(int(x2) + pitch))
    else:
        return None
    if not pitch:
        return None
    line = f"{start}{layer}{middle}( {x1} {y1} ) ( {x2} {y2} ){end}\n"
    return line, f"{layer} segment moved {state.microns(pitch)} in {axis}"


def move_wire(line, state):
    if state.section == "NETS" and state.use == "SIGNAL":
        return move_segment(line, state, lambda middle: not middle.strip())
    return None


def move_supply_shape(line, state):
    if state.section == "SPECIALNETS":
        return move_segment(line, state, lambda middle: "+ SHAPE STRIPE" in middle)
    return None


def move_via(line, state):
    match = VIA.match(line) if state.section == "NETS" and state.use == "SIGNAL" else None
    if not match or match.group(5) == "RECT" or not state.pitch.get((match.group(2), "X")):
        return None
    start, layer, x, y, via, end = match.groups()
    pitch = state.pitch[(layer, "X")]
    return f"{start}{layer} ( {int(x) + pitch} {y} ) {via}{end}\n", f"{via} moved {state.microns(pitch)} in x"


def move_pin(line, state):
    signal = state.section == "PINS" and state.use == "SIGNAL" and not state.special
    match = PLACE.match(line) if signal else None
    if not match or state.layer is None or state.die is None:
        return None
    x, y = int(match.group(2)), int(match.group(3))
    left, bottom, right, top = state.die

    # Move the pin along its own die edge, so it stays a plausible pin.
    axis = "Y" if min(x - left, right - x) < min(y - bottom, top - y) else "X"
    pitch = state.pitch.get((state.layer, axis))
    if not pitch:
        return None
    if axis == "Y":
        y += pitch
    else:
        x += pitch
    line = f"{match.group(1)}{x} {y}{match.group(4)}\n"
    return line, f"{state.layer} pin moved {state.microns(pitch)} in {axis.lower()}"


def move_cell(line, state):
    match = CELL.match(line) if state.section == "COMPONENTS" and state.site_step else None
    if not match or match.group(3).startswith(("sg13g2_fill", "sg13g2_decap")):
        return None
    x = int(match.group(4)) + state.site_step
    what = f"{match.group(3)} moved by one site, {state.microns(state.site_step)}"
    return f"{match.group(1)}{x}{match.group(5)}\n", what


def miscount_nets(line, state):
    match = re.match(r"^NETS (\d+) ;", line)
    if not match:
        return None
    return f"NETS {int(match.group(1)) + 1} ;\n", "NETS count raised by one"


def altered_copy(source, target, change):
    """Copy of the DEF with the first line that change accepts replaced; the altered entry and what moved."""
    state = Follower()
    with open(source) as text, open(target, "w") as out:
        for line in text:
            state.follow(line)
            altered = change(line, state)
            if altered:
                out.write(altered[0])
                shutil.copyfileobj(text, out, 1 << 20)
                return state.entry, altered[1]
            out.write(line)
    raise DefError(f"{source}: nothing found for {change.__name__}")


def copy_without(source, target, section):
    dropping = False
    with open(source) as text, open(target, "w") as out:
        for line in text:
            if line.startswith(f"{section} "):
                dropping = True
            if not dropping:
                out.write(line)
            elif line.startswith(f"END {section}"):
                dropping = False


def selftest(args):
    work = Path(args.digest).parent
    work.mkdir(parents=True, exist_ok=True)
    altered_def = work / "altered.def"
    broken_digest = work / "broken_digest.txt"
    short_digest = work / "short_digest.txt"

    def run(command, *words):
        result = subprocess.run([sys.executable, __file__, command, *map(str, words)], capture_output=True,
                                text=True, timeout=900)
        return result.returncode, result.stdout + result.stderr

    status, output = run("write", args.def_file, args.digest)
    if status != 0:
        print(output, end="")
        print("layout-digest-selftest: FAIL, the digest could not be written")
        return 1
    lines = Path(args.digest).read_text().splitlines(keepends=True)
    broken_digest.write_text("".join(line[:20] + "\n" if line.startswith("sha256") else line for line in lines))
    short_digest.write_text("".join(lines[:len(lines) // 2]))

    def altered(change, section):
        def make():
            name, what = altered_copy(args.def_file, altered_def, change)
            return {"name": name, "what": what, "differ": f"sections that differ: {section}\n"}
        return make

    def without_nets():
        copy_without(args.def_file, altered_def, "NETS")
        return {}

    reference = ("--reference", args.def_file)
    named = ("{differ}", "{name}: changed")
    groups = [
        (None, [("the original DEF", 0, (), ())]),
        (altered(move_wire, "NETS"), [("one wire of {name} ({what})", 1, named, reference),
                                      ("the same, without the reference DEF", 1, ("{differ}",), ())]),
        (altered(move_via, "NETS"), [("one via of {name} ({what})", 1, named, reference)]),
        (altered(move_supply_shape, "SPECIALNETS"), [("one shape of {name} ({what})", 1, named, reference)]),
        (altered(move_pin, "PINS"), [("pin {name} ({what})", 1, named, reference)]),
        (altered(move_cell, "COMPONENTS"), [("{name} ({what})", 1, named, reference)]),
        (altered(miscount_nets, None), [("a DEF that declares one net too many", 1, ("declares",), ())]),
        (without_nets, [("a DEF without NETS", 1, ("no NETS section",), ())]),
    ]
    failures = 0
    count = 0

    def judge(what, expected, needed, words):
        nonlocal failures, count
        status, output = run(*words)
        found = all(needle in output for needle in needed)
        verdict = "as expected" if status == expected and found else "WRONG"
        failures += verdict == "WRONG"
        count += 1
        print(f"layout-digest-selftest: {what}: exit {status}, {verdict}", flush=True)
        if verdict == "WRONG" or args.verbose:
            print("".join(f"    {line}\n" for line in output.splitlines()), end="")

    try:
        for make, cases in groups:
            fields = make() if make else {}
            target = altered_def if make else args.def_file
            for what, expected, needed, extra in cases:
                judge(what.format(**fields), expected, [needle.format(**fields) for needle in needed],
                      ("check", target, args.digest, *extra))
        judge("a digest with a cut sha256", 1, ["malformed"], ("check", args.def_file, broken_digest))
        judge("a digest cut in half", 1, ["malformed"], ("check", args.def_file, short_digest))
        judge("a missing DEF", 1, ["cannot read"], ("check", work / "missing.def", args.digest))
    finally:
        for path in (altered_def, broken_digest, short_digest):
            path.unlink(missing_ok=True)

    if failures:
        print(f"layout-digest-selftest: FAIL, {failures} of {count} cases went wrong")
        return 1
    print(f"layout-digest-selftest: PASS, {count} cases")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Digest of every section of a routed DEF.")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("write", help="write the digest of a DEF")
    command.add_argument("def_file", metavar="DEF")
    command.add_argument("out", metavar="OUT")

    command = commands.add_parser("check", help="compare a DEF with a digest")
    command.add_argument("def_file", metavar="DEF")
    command.add_argument("digest", metavar="DIGEST")
    command.add_argument("--reference", metavar="DEF", help="the recorded layout's DEF, to name the entries")

    command = commands.add_parser("selftest", help="the check must fail on altered copies of a DEF")
    command.add_argument("def_file", metavar="DEF")
    command.add_argument("digest", metavar="DIGEST", help="scratch digest, the copies go beside it")
    command.add_argument("--verbose", action="store_true")

    args = parser.parse_args()
    try:
        return {"write": write, "check": check, "selftest": selftest}[args.command](args)
    except DefError as error:
        print(f"layout-digest: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
