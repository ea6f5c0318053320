#!/usr/bin/env python3
"""Picture of a metal-only change: the routed wires of the nets it touched and the spare cells
it took, over the macros and the spare groups, in a window of the die. Writes SVG."""
import argparse
import re
import sys

LAYER_COLOURS = {"Metal1": "#1f77b4", "Metal2": "#d62728", "Metal3": "#2ca02c", "Metal4": "#9467bd",
                 "Metal5": "#ff7f0e"}
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_def(path, wanted):
    units, die, components, wires = 1000, None, {}, {}
    section, net = None, None
    with open(path) as handle:
        text = handle.read()
    # An END line carries no semicolon: give it one, so that each statement stands alone.
    text = re.sub(r"^(\s*END\s+\w+)\s*$", r"\1 ;", text, flags=re.M)
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(v) for v in re.findall(r"-?\d+", statement)]
            die = numbers[:4]
        elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
            section = words[0]
            if words[0] == "NETS":
                statement = " ".join(words[3:])
                words = statement.split()
            else:
                continue
        elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
            section = None
            continue
        if section == "COMPONENTS" and words and words[0] == "-":
            place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            if place:
                components[words[1].replace("\\", "")] = (words[2], int(place.group(1)), int(place.group(2)))
        elif section == "NETS" and words and words[0] == "-":
            name = words[1].replace("\\", "")
            if name not in wanted:
                continue
            segments = []
            for part in re.split(r"\+\s*ROUTED|\bNEW\b", statement)[1:]:
                tokens = part.split()
                if not tokens:
                    continue
                layer = tokens[0]
                points = []
                for x, y in POINT.findall(part):
                    px = points[-1][0] if x == "*" else int(x)
                    py = points[-1][1] if y == "*" else int(y)
                    points.append((px, py))
                if len(points) >= 2:
                    segments.append((layer, points))
            wires[name] = segments
    if die is None:
        sys.exit(f"eco_picture: no DIEAREA in {path}")
    return units, die, components, wires


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("nets", help="file of the touched nets, one a line")
    parser.add_argument("report", help="the change list's report (net, spare, master, x, y)")
    parser.add_argument("svg")
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    wanted = {line.strip().replace("\\", "") for line in open(args.nets) if line.strip()}
    used = set()
    for line in open(args.report):
        words = line.split()
        if len(words) >= 2 and words[1].startswith("spare_"):
            used.add(words[1])
    if not wanted or not used:
        sys.exit("eco_picture: no touched nets or no spares taken")
    units, die, components, wires = read_def(args.def_file, wanted)
    missing = wanted - set(wires)
    if missing:
        sys.exit(f"eco_picture: {len(missing)} touched nets not in the DEF, such as {sorted(missing)[0]}")

    x0, y0, x1, y1 = (v * units for v in args.window)
    scale = args.width / (x1 - x0)
    height = int((y1 - y0) * scale)
    sx = lambda x: (x - x0) * scale
    sy = lambda y: height - (y - y0) * scale
    out = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{args.width}" height="{height}">',
           f'<rect width="{args.width}" height="{height}" fill="#101010"/>']
    macros = [(n, c) for n, c in components.items() if c[0].startswith("RM_IHPSG13")]
    for name, (master, x, y) in macros:
        size = (685.49, 385.37) if "2P" in master else (596.48, 118.78)
        w, h = size[0] * units, size[1] * units
        out.append(f'<rect x="{sx(x):.1f}" y="{sy(y + h):.1f}" width="{w * scale:.1f}" height="{h * scale:.1f}" '
                   f'fill="#404040" stroke="#808080"/>')
    for name, (master, x, y) in components.items():
        if not name.startswith("spare_") or not (x0 <= x <= x1 and y0 <= y <= y1):
            continue
        colour = "#ffff00" if name in used else "#3060ff"
        size = 5 if name in used else 2
        out.append(f'<rect x="{sx(x) - size / 2:.1f}" y="{sy(y) - size / 2:.1f}" width="{size}" height="{size}" '
                   f'fill="{colour}"/>')
    for name, segments in sorted(wires.items()):
        for layer, points in segments:
            # Each piece is drawn as a thin rectangle: the converter draws no strokes.
            for (ax, ay), (bx, by) in zip(points, points[1:]):
                left, right = sorted((sx(ax), sx(bx)))
                top, bottom = sorted((sy(ay), sy(by)))
                out.append(f'<rect x="{left - 0.75:.1f}" y="{top - 0.75:.1f}" width="{right - left + 1.5:.1f}" '
                           f'height="{bottom - top + 1.5:.1f}" fill="{LAYER_COLOURS.get(layer, "#ffffff")}"/>')
    legend = ["touched nets: " + ", ".join(f"{layer}" for layer in LAYER_COLOURS),
              f"{len(wanted)} nets routed again, {len(used)} spares taken (yellow), unused spares blue"]
    for k, text in enumerate(legend):
        out.append(f'<text x="8" y="{18 + 16 * k}" fill="#ffffff" font-size="13" font-family="DejaVu Sans">{text}</text>')
    for k, (layer, colour) in enumerate(LAYER_COLOURS.items()):
        out.append(f'<rect x="{8 + 70 * k}" y="{height - 20}" width="12" height="12" fill="{colour}"/>')
        out.append(f'<text x="{24 + 70 * k}" y="{height - 10}" fill="#ffffff" font-size="12" '
                   f'font-family="DejaVu Sans">{layer}</text>')
    out.append("</svg>")
    with open(args.svg, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"eco_picture: {len(wanted)} nets, {len(used)} spares, window {args.window}")


if __name__ == "__main__":
    main()
