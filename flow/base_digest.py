#!/usr/bin/env python3
import argparse
import hashlib
import re
import shlex
import subprocess
import sys
from pathlib import Path

SCRIPT = "flow/base_digest.py"
SHOWN = 10


class DefError(Exception):
    pass


# DEF READING
def statements(path):
    """Token lists of the DEF's statements, each ended by its semicolon."""
    tokens = []
    with open(path) as text:
        for line in text:
            if line.lstrip().startswith("#"):
                continue
            for token in line.split():
                if token == ";":
                    yield tokens
                    tokens = []
                    continue
                tokens.append(token)
                # A section's END line has no semicolon.
                if len(tokens) == 2 and tokens[0] == "END":
                    yield tokens
                    tokens = []
    if tokens:
        yield tokens


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def component_entry(tokens):
    if len(tokens) < 3 or tokens[0] != "-":
        raise DefError(f"unparsed component: {' '.join(tokens[:12])}")
    name, master = unescape(tokens[1]), tokens[2]
    for index, token in enumerate(tokens):
        if token == "+" and index + 1 < len(tokens) and tokens[index + 1] in ("PLACED", "FIXED", "COVER"):
            place = tokens[index + 2:index + 7]
            if len(place) < 5 or place[0] != "(" or place[3] != ")":
                raise DefError(f"unparsed location of {name}: {' '.join(tokens[index:index + 7])}")
            try:
                x, y = int(place[1]), int(place[2])
            except ValueError:
                raise DefError(f"unparsed location of {name}: {' '.join(place)}") from None
            return name, master, str(x), str(y), place[4]
        if token == "+" and index + 1 < len(tokens) and tokens[index + 1] == "UNPLACED":
            return name, master, "-", "-", "UNPLACED"
    raise DefError(f"component {name} has no placement")


def read_def(path):
    """Design name, units, die area, first row step and component entries of a DEF."""
    layout = {"design": None, "units": None, "die_area": None, "site_step": None, "components": None}
    declared = None
    entries = []
    in_components = False
    try:
        for tokens in statements(path):
            if not tokens:
                continue
            if in_components:
                if tokens == ["END", "COMPONENTS"]:
                    layout["components"] = entries
                    break
                entries.append(component_entry(tokens))
                continue
            keyword = tokens[0]
            if keyword == "DESIGN" and len(tokens) > 1:
                layout["design"] = tokens[1]
            elif tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(tokens) > 3:
                layout["units"] = int(tokens[3])
            elif keyword == "DIEAREA":
                points = [token for token in tokens[1:] if token not in ("(", ")")]
                layout["die_area"] = " ".join(str(int(point)) for point in points)
            elif keyword == "ROW" and layout["site_step"] is None and "STEP" in tokens:
                layout["site_step"] = int(tokens[tokens.index("STEP") + 1])
            elif keyword == "COMPONENTS" and len(tokens) > 1:
                declared = int(tokens[1])
                in_components = True
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}") from None
    except UnicodeDecodeError:
        raise DefError(f"{path} is not a text DEF") from None
    except ValueError as error:
        raise DefError(f"{path}: unparsed number ({error})") from None

    if declared is None:
        raise DefError(f"{path} has no COMPONENTS section")
    if layout["components"] is None:
        raise DefError(f"{path}: COMPONENTS has no END")
    if not entries:
        raise DefError(f"{path}: COMPONENTS is empty")
    if len(entries) != declared:
        raise DefError(f"{path}: COMPONENTS declares {declared} instances and holds {len(entries)}")
    if layout["die_area"] is None or layout["units"] is None:
        raise DefError(f"{path} has no DIEAREA or no UNITS")
    names = set()
    for entry in entries:
        if entry[0] in names:
            raise DefError(f"{path}: instance {entry[0]} appears twice")
        names.add(entry[0])
    return layout


# DIGEST
def summarize(layout):
    lines = sorted(" ".join(entry) for entry in layout["components"])
    total = hashlib.sha256()
    per_master = {}
    for line in lines:
        total.update(line.encode() + b"\n")
        master = line.split()[1]
        if master not in per_master:
            per_master[master] = [0, hashlib.sha256()]
        per_master[master][0] += 1
        per_master[master][1].update(line.encode() + b"\n")
    return {
        "design": layout["design"] or "-",
        "units": str(layout["units"]),
        "die_area": layout["die_area"],
        "instances": str(len(lines)),
        "sha256": total.hexdigest(),
        "masters": {master: (count, digest.hexdigest()[:16]) for master, (count, digest) in per_master.items()},
    }


def digest_text(summary, command):
    rows = [f"# Generated by {SCRIPT} from the final DEF, with the command:",
            f"# {command}",
            "# Each instance enters the SHA-256 as a line \"name master x y orient\", sorted, with",
            "# escapes removed from the name. A master line gives its instances and a hash of their lines.",
            f"design {summary['design']}",
            f"units {summary['units']}",
            f"die_area {summary['die_area']}",
            f"instances {summary['instances']}",
            f"sha256 {summary['sha256']}"]
    for master in sorted(summary["masters"]):
        count, digest = summary["masters"][master]
        rows.append(f"master {master} {count} {digest}")
    return "\n".join(rows) + "\n"


def read_digest(path):
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise DefError(f"cannot read the digest {path}: {error}") from None
    summary = {"masters": {}}
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        key = words[0]
        if key in ("design", "units", "instances", "sha256") and len(words) == 2 and key not in summary:
            summary[key] = words[1]
        elif key == "die_area" and len(words) >= 5 and key not in summary:
            summary[key] = " ".join(words[1:])
        elif (key == "master" and len(words) == 4 and words[2].isdigit()
              and re.fullmatch(r"[0-9a-f]{16}", words[3]) and words[1] not in summary["masters"]):
            summary["masters"][words[1]] = (int(words[2]), words[3])
        else:
            raise DefError(f"digest {path} line {number} is malformed: {line}")
    missing = [key for key in ("design", "units", "die_area", "instances", "sha256") if key not in summary]
    if missing:
        raise DefError(f"digest {path} has no {', '.join(missing)}")
    if not re.fullmatch(r"[0-9a-f]{64}", summary["sha256"]) or not summary["instances"].isdigit():
        raise DefError(f"digest {path} has a malformed sha256 or instance count")
    if sum(count for count, _ in summary["masters"].values()) != int(summary["instances"]):
        raise DefError(f"digest {path}: the master counts do not add up to {summary['instances']} instances")
    return summary


def differences(recorded, current):
    rows = []
    for key in ("design", "units", "die_area", "instances"):
        if recorded[key] != current[key]:
            rows.append(f"{key}: recorded {recorded[key]}, now {current[key]}")
    for master in sorted(set(recorded["masters"]) | set(current["masters"])):
        old_count, old_hash = recorded["masters"].get(master, (0, "-"))
        new_count, new_hash = current["masters"].get(master, (0, "-"))
        if old_count != new_count:
            rows.append(f"master {master}: recorded {old_count} instances, now {new_count}")
        elif old_hash != new_hash:
            rows.append(f"master {master}: {new_count} instances, some moved, flipped or renamed")
    if recorded["sha256"] != current["sha256"] and not rows:
        rows.append("sha256 differs with every master hash equal")
    return rows


def instance_changes(reference, layout):
    before = {entry[0]: entry[1:] for entry in reference["components"]}
    after = {entry[0]: entry[1:] for entry in layout["components"]}
    rows = []
    for name in sorted(set(before) | set(after)):
        old, new = before.get(name), after.get(name)
        if old == new:
            continue
        if old is None:
            rows.append(f"{name}: added, {' '.join(new)}")
        elif new is None:
            rows.append(f"{name}: removed, was {' '.join(old)}")
        else:
            rows.append(f"{name}: {' '.join(old)} -> {' '.join(new)}")
    return rows


# COMMANDS
def write(args):
    summary = summarize(read_def(args.def_file))
    command = " ".join(shlex.quote(word) for word in ["python3", SCRIPT, "write", args.def_file, args.out])
    Path(args.out).write_text(digest_text(summary, command))
    print(f"base-digest: {summary['instances']} instances in {len(summary['masters'])} masters, "
          f"sha256 {summary['sha256'][:16]}, written to {args.out}")
    return 0


def check(args):
    recorded = read_digest(args.digest)
    layout = read_def(args.def_file)
    current = summarize(layout)
    rows = differences(recorded, current)
    if not rows:
        print(f"base-digest: {args.def_file} matches {args.digest} "
              f"({current['instances']} instances, sha256 {current['sha256'][:16]})")
        return 0

    print(f"base-digest: {args.def_file} differs from {args.digest}")
    for row in rows:
        print(f"  {row}")
    if args.reference:
        reference = read_def(args.reference)
        if summarize(reference)["sha256"] != recorded["sha256"]:
            print(f"  note: {args.reference} does not match the digest either, the instances below are "
                  "changes against it")
        changes = instance_changes(reference, layout)
        print(f"  instances that differ from {args.reference}: {len(changes)}")
        for row in changes[:SHOWN]:
            print(f"    {row}")
        if len(changes) > SHOWN:
            print(f"    and {len(changes) - SHOWN} more")
    else:
        print("  the recorded layout's DEF (--reference, or BASE_DIGEST_REFERENCE in make) lists the instances")
    return 1


# SELF-TEST
def altered_copy(source, target, change):
    """Copy of the DEF with the first placed standard cell moved one site or flipped."""
    layout = read_def(source)
    step = layout["site_step"]
    if not step:
        raise DefError(f"{source} has no ROW with a STEP, so the site width is unknown")
    pattern = re.compile(r"^(\s*-\s+(\S+)\s+(\S+)\s.*\+\s+PLACED\s+\(\s+)(-?\d+)(\s+-?\d+\s+\)\s+)(\S+)(.*)$")
    flips = {"N": "FN", "FN": "N", "S": "FS", "FS": "S", "W": "FW", "FW": "W", "E": "FE", "FE": "E"}
    moved = None
    in_components = False
    with open(source) as text, open(target, "w") as out:
        for line in text:
            if line.startswith("COMPONENTS "):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            match = pattern.match(line) if in_components and moved is None else None
            if match and not match.group(3).startswith(("sg13g2_fill", "sg13g2_decap")):
                moved = unescape(match.group(2))
                x = int(match.group(4))
                orient = match.group(6)
                if change == "move":
                    line = f"{match.group(1)}{x + step}{match.group(5)}{orient}{match.group(7)}\n"
                else:
                    line = f"{match.group(1)}{x}{match.group(5)}{flips[orient]}{match.group(7)}\n"
            out.write(line)
    if moved is None:
        raise DefError(f"{source}: no placed cell found to alter")
    return moved, step / layout["units"]


def selftest(args):
    work = Path(args.digest).parent
    work.mkdir(parents=True, exist_ok=True)
    moved_def = work / "moved.def"
    flipped_def = work / "flipped.def"
    empty_def = work / "no_components.def"
    broken_digest = work / "broken_digest.txt"
    short_digest = work / "short_digest.txt"

    def run(command, *words):
        result = subprocess.run([sys.executable, __file__, command, *map(str, words)], capture_output=True,
                                text=True, timeout=900)
        return result.returncode, result.stdout + result.stderr

    status, output = run("write", args.def_file, args.digest)
    if status != 0:
        print(output, end="")
        print("base-digest-selftest: FAIL, the digest could not be written")
        return 1

    moved, site_um = altered_copy(args.def_file, moved_def, "move")
    flipped, _ = altered_copy(args.def_file, flipped_def, "flip")
    lines = Path(args.digest).read_text().splitlines(keepends=True)
    broken_digest.write_text("".join(line[:20] + "\n" if line.startswith("sha256") else line for line in lines))
    short_digest.write_text("".join(lines[:len(lines) // 2]))
    with open(args.def_file) as text, open(empty_def, "w") as out:
        for line in text:
            if line.startswith("COMPONENTS "):
                break
            out.write(line)
        out.write("END DESIGN\n")

    cases = [
        ("the original DEF", 0, None, ("check", args.def_file, args.digest)),
        (f"{moved} moved by one site ({site_um:g} um)", 1, moved,
         ("check", moved_def, args.digest, "--reference", args.def_file)),
        (f"{moved} moved, without the reference DEF", 1, "some moved", ("check", moved_def, args.digest)),
        (f"{flipped} flipped", 1, flipped, ("check", flipped_def, args.digest, "--reference", args.def_file)),
        ("a digest with a cut sha256", 1, "malformed", ("check", args.def_file, broken_digest)),
        ("a digest cut in half", 1, "do not add up", ("check", args.def_file, short_digest)),
        ("a DEF without COMPONENTS", 1, "no COMPONENTS", ("check", empty_def, args.digest)),
        ("a missing DEF", 1, "cannot read", ("check", work / "missing.def", args.digest)),
    ]
    failures = 0
    for what, expected, needed, words in cases:
        status, output = run(*words)
        named = needed is None or needed in output
        verdict = "as expected" if status == expected and named else "WRONG"
        failures += verdict == "WRONG"
        print(f"base-digest-selftest: {what}: exit {status}, {verdict}")
        if verdict == "WRONG" or args.verbose:
            print("".join(f"    {line}\n" for line in output.splitlines()), end="")

    for path in (moved_def, flipped_def, empty_def, broken_digest, short_digest):
        path.unlink(missing_ok=True)
    if failures:
        print(f"base-digest-selftest: FAIL, {failures} of {len(cases)} cases went wrong")
        return 1
    print(f"base-digest-selftest: PASS, {len(cases)} cases")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Digest of the placed instances of a DEF.")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("write", help="write the digest of a DEF")
    command.add_argument("def_file", metavar="DEF")
    command.add_argument("out", metavar="OUT")

    command = commands.add_parser("check", help="compare a DEF with a digest")
    command.add_argument("def_file", metavar="DEF")
    command.add_argument("digest", metavar="DIGEST")
    command.add_argument("--reference", metavar="DEF", help="the recorded layout's DEF, to list the instances")

    command = commands.add_parser("selftest", help="the check must fail on altered copies of a DEF")
    command.add_argument("def_file", metavar="DEF")
    command.add_argument("digest", metavar="DIGEST", help="scratch digest, the copies go beside it")
    command.add_argument("--verbose", action="store_true")

    args = parser.parse_args()
    try:
        return {"write": write, "check": check, "selftest": selftest}[args.command](args)
    except DefError as error:
        print(f"base-digest: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
