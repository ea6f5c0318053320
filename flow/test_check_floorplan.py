#!/usr/bin/env python3
import fnmatch
import math
import pathlib
import re
import subprocess
import sys
import tempfile

CHECKER = pathlib.Path(__file__).with_name("check_floorplan.py")
sys.path.insert(0, str(CHECKER.parent))
from check_floorplan import Library, Settings  # noqa: E402


def run(def_path, settings):
    result = subprocess.run([sys.executable, str(CHECKER), "--placed", str(def_path), settings], text=True, capture_output=True)
    return result.returncode, result.stdout


def grown(text, settings, cells, free):
    """Copies of one flop added on top of it, enough to take the placed cells a point over the
    utilization that the settings allow."""
    if settings.utilization_ceiling is not None:
        limit = settings.utilization_ceiling
    else:
        limit = settings.target + settings.utilization_points / 100
    limit *= settings.placed_share
    flop = component_line(text, r"\S+ sg13g2_sdfrbpq_1")
    master = "sg13g2_sdfrbpq_1"
    width, height = Library(settings.lefs).size[master]
    copies = math.ceil(((limit + 0.01) * free - cells) / (width * height))
    point = f"+ PLACED ( {flop.group(2)} {flop.group(3)} ) N ;"
    extra = "".join(f"    - utilization_extra_{index} {master} {point}\n" for index in range(copies))
    count = re.search(r"^COMPONENTS (\d+) ;\n", text, re.M)
    return (text[:count.start()] + f"COMPONENTS {int(count.group(1)) + copies} ;\n" + extra
            + text[count.end():])


def component_line(text, pattern):
    match = re.search(rf"^( +- {pattern} .*\+ PLACED \( )(\d+) (\d+)( \) \S+ ;)$", text, re.M)
    if not match:
        sys.exit(f"test_check_floorplan: no component matches {pattern}")
    return match


def pin_line(text, name):
    pattern = re.escape(name)
    match = re.search(rf"^( +- {pattern} \+ NET {pattern} .*\n(?: +\+ (?:PORT|LAYER).*\n)*? +\+ PLACED \( )(-?\d+) (-?\d+)"
                      r"( \) \S+ ;)$", text, re.M)
    if not match:
        sys.exit(f"test_check_floorplan: no placed pin {name}")
    return match


def moved_pin(text, name, reference, along):
    """The pin `name` placed as the pin `reference` is, shifted to `along` (DEF units) along
    the reference's edge."""
    match = pin_line(text, name)
    ref = pin_line(text, reference)
    x, y, tail = int(ref.group(2)), int(ref.group(3)), ref.group(4)
    if ref_side(ref) in ("north", "south"):
        x = along
    else:
        y = along
    return text.replace(match.group(0), f"{match.group(1)}{x} {y}{tail}", 1)


def ref_side(match):
    x, y = int(match.group(2)), int(match.group(3))
    width, height = DIE
    return min((("west", x), ("east", width - x), ("south", y), ("north", height - y)), key=lambda item: item[1])[0]


def pin_on(text, settings, side):
    """A placed pin of the side's first port pattern."""
    for pattern in settings.pin_patterns[side]:
        for match in re.finditer(r"^ +- (\S+) \+ NET ", text, re.M):
            name = match.group(1)
            plain = re.sub(r"\[\d+\]$", "", name)
            if fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(plain, pattern):
                return name
    sys.exit(f"test_check_floorplan: no pin on the {side} edge")


DIE = (0, 0)


def main():
    good_def, settings_path = sys.argv[1], sys.argv[2]
    settings = Settings(settings_path)
    text = pathlib.Path(good_def).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text, re.M)
    width, height = int(die.group(1)), int(die.group(2))
    global DIE
    DIE = (width, height)
    keepout = [int(round(v * units)) for v in settings.keepout]

    # BAD INPUTS
    cases = {}
    cell = component_line(text, r"_\d+_ sg13g2_inv_1")
    inside = f"{cell.group(1)}{(keepout[0] + keepout[2]) // 2} {(keepout[1] + keepout[3]) // 2}{cell.group(4)}"
    cases["cell in keep-out"] = (text.replace(cell.group(0), inside, 1), "lies in the keep-out")
    memory = re.search(r"^( +- \S+ RM_\S+ \+ FIXED \( \d+ \d+ \) )(N|S|FN|FS|W|E|FW|FE)( ;)$", text, re.M)
    flipped = "FS" if memory.group(2) != "FS" else "N"
    cases["memory flipped"] = (text.replace(memory.group(0), f"{memory.group(1)}{flipped}{memory.group(3)}", 1),
                               "its slot wants")
    # clk to the middle of another edge
    clk_side = next(side for side, patterns in settings.pin_patterns.items() if "clk" in patterns)
    other = next(side for side in settings.pin_patterns if side != clk_side)
    along = width // 2 if other in ("north", "south") else height // 2
    cases["pin off its edge"] = (moved_pin(text, "clk", pin_on(text, settings, other), along), f"edge, not {clk_side}")
    # a pin of an edge that the keep-out touches, moved into the keep-out's stretch of it
    for side in settings.pin_patterns:
        touches = {"west": keepout[0] == 0, "east": keepout[2] == width,
                   "south": keepout[1] == 0, "north": keepout[3] == height}[side]
        if touches:
            along = (keepout[0] + keepout[2]) // 2 if side in ("north", "south") else (keepout[1] + keepout[3]) // 2
            name = pin_on(text, settings, side)
            cases[f"{side} pin beside the keep-out"] = (moved_pin(text, name, name, along), "beside the keep-out")
    # a pin of each side with a span or a gap, moved along its edge out of it, clear of the keep-out
    for side in list(settings.pin_gaps) + list(settings.pin_limits):
        name = pin_on(text, settings, side)
        length = width if side in ("north", "south") else height
        match = pin_line(text, name)
        here = int(match.group(2)) if side in ("north", "south") else int(match.group(3))
        along = length // 16 if here > length // 2 else length - length // 16
        low, high = ((keepout[0], keepout[2]) if side in ("north", "south") else (keepout[1], keepout[3]))
        touches = {"west": keepout[0] == 0, "east": keepout[2] == width,
                   "south": keepout[1] == 0, "north": keepout[3] == height}[side]
        if touches and low <= along <= high:
            along = length // 2
        expected = f"outside the {side} gap" if side in settings.pin_gaps else f"outside the {side} span"
        cases[f"{side} pin out of its span"] = (moved_pin(text, name, name, along), expected)
    nets = text.index("\nNETS ")
    cut = text[:nets] + text[nets:].replace("( PIN scan_out[3] )", "( PIN scan_out_cut )", 1)
    cases["chain cut"] = (cut, "chain 3")
    # a routed wire patch in the middle of the keep-out, given relative to its point
    first = re.compile(r"^( +- \S+ (?:\( \S+ \S+ \) ?)+)", re.M).search(text, nets)
    patch = (f" + ROUTED Metal2 ( {(keepout[0] + keepout[2]) // 2} {(keepout[1] + keepout[3]) // 2} )"
             f" RECT ( -100 45 100 565 )")
    cases["wire in keep-out"] = (text[:first.end(1)] + patch + text[first.end(1):], "shapes lie in the keep-out")
    # cells added beyond what the utilization target or ceiling allows
    if settings.utilization_ceiling is not None or settings.utilization_points is not None:
        code, output = run(good_def, settings_path)
        area = re.search(r"cell area (\d+) um2 over a free area of (\d+) um2", output)
        if not area:
            sys.exit("test_check_floorplan: no utilization note for the DEF as built")
        expected = "over the ceiling" if settings.utilization_ceiling is not None else "points from"
        cases["utilization over its limit"] = (grown(text, settings, float(area.group(1)), float(area.group(2))),
                                               expected)

    failures = 0
    code, output = run(good_def, settings_path)
    print(f"placed DEF as built: exit {code}")
    if code != 0:
        print(output)
        failures += 1
    with tempfile.TemporaryDirectory() as folder:
        for name, (bad_text, expected) in cases.items():
            path = pathlib.Path(folder) / "bad.def"
            path.write_text(bad_text)
            code, output = run(path, settings_path)
            found = [line for line in output.splitlines() if line.startswith("FAIL") and expected in line]
            print(f"{name}: exit {code}, {found[0] if found else 'no matching failure'}")
            if code == 0 or not found:
                failures += 1
    print("PASSED" if not failures else f"FAILED: {failures}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
