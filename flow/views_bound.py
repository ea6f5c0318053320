#!/usr/bin/env python3
import argparse
import math
import pathlib
import re
import sys

# The writer puts the block's derates into the setup and hold arcs but leaves them out of the
# clock-to-output arcs and the clock tree paths, so a chip timed with the view as written sees
# the block's outputs and clock latency early on late paths and late on early ones. Each of
# those arcs is moved by the block's derated figure less the view's own, as the timing session
# measured both for the pin: the late groups up and the early groups down. A shift is never
# applied the other way, so a view that already bounds the block stays as written. Each table
# moves as a whole, so the bound is exact at the load and clock edge the figures were taken at,
# while the load slope keeps the writer's figures without derates.
LATE = {"max", "late"}
EARLY = {"min", "early"}
OUTPUT_ARCS = {"rising_edge", "falling_edge"}
TREE_ARCS = {"max_clock_tree_path": "late", "min_clock_tree_path": "early"}

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{', re.M)
TIMING = re.compile(r"\btiming\(\)\s*\{")
DELAY_TABLE = re.compile(r"\bcell_(rise|fall)\(\w+\)\s*\{\s*values\(([^)]*)\)")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def fail(message):
    sys.exit(f"views_bound: {message}")


def closing(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    fail(f"unbalanced braces after offset {start}")


def attribute(group, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^\";]+)\"?\s*;", group)
    return match.group(1).strip() if match else None


def read_bounds(path):
    """Shift by pin, side and edge, where an output's edge is "any"."""
    shifts = {}
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        pin, kind, edge, _clock, block, view = line.replace("{", "").replace("}", "").split()
        if kind not in LATE | EARLY:
            fail(f"unknown kind {kind} for {pin} in {path}")
        # Shifts are rounded outwards to the table's 10 fs, so that the view stays on the safe side.
        difference = (float(block) - float(view)) * 1e5
        side = "late" if kind in LATE else "early"
        steps = max(math.ceil(difference - 1e-6), 0) if side == "late" else min(math.floor(difference + 1e-6), 0)
        shifts.setdefault(pin, {})[side, edge] = steps / 1e5
    if not shifts:
        fail(f"no bounds in {path}")
    return shifts


# TIMING GROUPS
def timing_groups(text):
    """Each pin's timing groups as (pin, start, end, timing type, related pin)."""
    groups = []
    for pin in PIN.finditer(text):
        pin_end = closing(text, pin.end() - 1)
        for timing in TIMING.finditer(text, pin.end(), pin_end):
            end = closing(text, timing.end() - 1)
            body = text[timing.start():end]
            groups.append((pin.group(1), timing.start(), end, attribute(body, "timing_type"),
                           attribute(body, "related_pin")))
    return groups


def table_mean(text, start, end):
    values = [float(number) for table in DELAY_TABLE.finditer(text, start, end)
              for number in NUMBER.findall(table.group(2))]
    return sum(values) / len(values) if values else None


def edits(text, shifts):
    """Each timing group to move, as (start, end, shift by edge), and the bounds used."""
    moves = []
    used = set()
    output_groups = {}
    for pin, start, end, timing_type, related in timing_groups(text):
        if timing_type in TREE_ARCS:
            side = TREE_ARCS[timing_type]
            keys = {edge: (side, edge) for edge in ("rise", "fall")}
            if not set(keys.values()) <= shifts.get(pin, {}).keys():
                fail(f"{timing_type} on {pin} has no bound for each edge")
            moves.append((start, end, {edge: shifts[pin][key] for edge, key in keys.items()}))
            used.update((pin, key) for key in keys.values())
        elif timing_type in OUTPUT_ARCS:
            output_groups.setdefault((pin, related, timing_type), []).append((start, end))

    # The writer gives each clocked output two groups for one clock edge, and the timer takes
    # the larger for late paths and the smaller for early ones, so the values tell them apart.
    for (pin, related, timing_type), spans in output_groups.items():
        if len(spans) != 2:
            fail(f"{pin}: {len(spans)} {timing_type} groups from {related}, expected an early and a late one")
        keys = {("late", "any"), ("early", "any")}
        if not keys <= shifts.get(pin, {}).keys():
            fail(f"{pin}: clocked output without a late and an early bound")
        early, late = sorted(spans, key=lambda span: table_mean(text, *span))
        for span, side in ((late, "late"), (early, "early")):
            shift = shifts[pin][side, "any"]
            moves.append((*span, {"rise": shift, "fall": shift}))
        used.update((pin, key) for key in keys)
    return moves, used


def shifted(text, start, end, shift):
    def move_table(table):
        edge_shift = shift[table.group(1)]
        values = NUMBER.sub(lambda number: f"{float(number.group(0)) + edge_shift:.5f}", table.group(2))
        return table.group(0).replace(table.group(2), values)

    return DELAY_TABLE.sub(move_table, text[start:end])


# HEADER
def header(raw_path, bounds_path, shifts):
    lines = [
        "/* Bounded by flow/views_bound.py. The writer left the block's derates out of the",
        "   clock-to-output arcs (rising_edge) and the clock tree paths, so each of them is",
        "   shifted by the block's derated figure less the view's own at this corner: the late",
        "   group and max_clock_tree_path up, the early group and min_clock_tree_path down.",
        "   The figures are taken at the port load of the block's constraints and a sharp clock",
        "   edge, and the slopes of the tables are as written. Setup, hold, pulse width and",
        "   period arcs are as written.",
        f"   Written view: {raw_path.resolve().parent.name}/{raw_path.name}, "
        f"figures: {bounds_path.resolve().parent.name}/{bounds_path.name}",
        f"   {'pin':<20} {'edge':<5} {'late ns':>9} {'early ns':>9}",
    ]
    for pin, sides in shifts.items():
        for edge in sorted({edge for _, edge in sides}, reverse=True):
            lines.append(f"   {pin:<20} {edge:<5} {sides['late', edge]:+9.5f} {sides['early', edge]:+9.5f}")
    lines.append("*/")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("raw_lib", type=pathlib.Path)
    parser.add_argument("bounds", type=pathlib.Path)
    parser.add_argument("lib", type=pathlib.Path)
    arguments = parser.parse_args()

    text = arguments.raw_lib.read_text()
    shifts = read_bounds(arguments.bounds)
    moves, used = edits(text, shifts)
    unused = {(pin, key) for pin, sides in shifts.items() for key in sides} - used
    if unused:
        fail(f"bounds without an arc in {arguments.raw_lib.name}: {sorted(unused)}")

    pieces = []
    position = 0
    for start, end, shift in sorted(moves, key=lambda move: move[0]):
        pieces += [text[position:start], shifted(text, start, end, shift)]
        position = end
    pieces.append(text[position:])
    bounded = "".join(pieces)

    library = re.search(r"^library\s*\(", bounded, re.M)
    if not library:
        fail(f"no library group in {arguments.raw_lib}")
    comment = header(arguments.raw_lib, arguments.bounds, shifts)
    bounded = bounded[:library.start()] + comment + bounded[library.start():]
    arguments.lib.write_text(bounded)

    late = [shift for sides in shifts.values() for (side, _), shift in sides.items() if side == "late"]
    early = [shift for sides in shifts.values() for (side, _), shift in sides.items() if side == "early"]
    print(f"views_bound: {arguments.lib.name}: {len(shifts)} pins, late arcs {min(late):+.4f} to {max(late):+.4f} ns, "
          f"early arcs {min(early):+.4f} to {max(early):+.4f} ns")


if __name__ == "__main__":
    main()
