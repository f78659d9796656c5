#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

# BUMP GRIDS
# Each rail has 7 by 5 bumps at a 50 um pitch; the VSS grid is offset by half a pitch.
PITCH = 50.0
COLUMNS = 7
ROWS = 5
ORIGINS = {"VDD": (22.396, 7.785), "VSS": (47.396, 32.785)}



def straps_of(def_path, layer):
    """Vertical straps of VDD and VSS on one layer as (x, y_low, y_high, width) in um."""
    straps = {"VDD": [], "VSS": []}
    net = None
    scale = None
    in_special = False
    segment = re.compile(
        rf"\b{layer} (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")
    with open(def_path) as handle:
        for line in handle:
            if scale is None and line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            if line.startswith("SPECIALNETS"):
                in_special = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not in_special:
                continue
            start = re.match(r"\s*- (\S+)", line)
            if start:
                net = start.group(1)
            match = segment.search(line)
            if not match or net not in straps:
                continue
            width, x1, y1, x2, y2 = match.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            if x1 != x2:
                continue
            straps[net].append((int(x1) / scale, min(int(y1), int(y2)) / scale,
                                max(int(y1), int(y2)) / scale, int(width) / scale))
    if scale is None:
        sys.exit(f"{def_path}: no UNITS line")
    for name, found in straps.items():
        if not found:
            sys.exit(f"{def_path}: no vertical {layer} strap of {name}")
    return straps


def bumps_of(net):
    x0, y0 = ORIGINS[net]
    return [(x0 + PITCH * i, y0 + PITCH * j) for j in range(ROWS) for i in range(COLUMNS)]


def points_on_pads(straps, net, pad, step):
    points = []
    half = pad / 2
    for bump_x, bump_y in bumps_of(net):
        found = 0
        for x, low, high, _ in straps[net]:
            if abs(x - bump_x) > half:
                continue
            bottom = max(low, bump_y - half)
            top = min(high, bump_y + half)
            if top < bottom:
                continue
            count = int((top - bottom) / step + 1e-9)
            for index in range(count + 1):
                points.append((x, bottom + index * (top - bottom) / max(count, 1)))
            found += 1
        if not found:
            sys.exit(f"no {net} strap under the pad at ({bump_x}, {bump_y})")
    return points


def points_at_centres(straps, net):
    points = []
    for bump_x, bump_y in bumps_of(net):
        under = [s for s in straps[net] if s[1] <= bump_y <= s[2]]
        if not under:
            sys.exit(f"no {net} strap crosses y = {bump_y}")
        x = min(under, key=lambda s: abs(s[0] - bump_x))[0]
        points.append((x, bump_y))
    return points


def toml_block(layer, points, per_line, model):
    lines = ["# BUMPS", f"# {model}",
             "# Written by scripts/bump_sources.py from the routed DEF. Run it again when the straps move.",
             "[power]"]
    for net, found in points.items():
        lines.append(f"sources.{net} = [")
        cells = [f'["{layer}", {x:.3f}, {y:.3f}]' for x, y in sorted(set(found), key=lambda p: (p[1], p[0]))]
        for start in range(0, len(cells), per_line):
            lines.append("    " + ", ".join(cells[start:start + per_line]) + ",")
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Feed points of the top's bumps for sign-off's ir check.")
    parser.add_argument("def_file", help="routed DEF of the top")
    parser.add_argument("--pad", type=float, default=20.0, help="side of the square bump pad (um); 0 gives one point a bump")
    parser.add_argument("--step", type=float, default=2.0, help="spacing of the points along a strap under a pad (um)")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--write", type=Path, help="configuration whose block from '# BUMPS' to its end is replaced")
    args = parser.parse_args()

    straps = straps_of(args.def_file, args.layer)
    if args.pad > 0:
        points = {net: points_on_pads(straps, net, args.pad, args.step) for net in ORIGINS}
    else:
        points = {net: points_at_centres(straps, net) for net in ORIGINS}
    if args.pad > 0:
        model = (f"Each bump is a {args.pad:g} um square pad that feeds every {args.layer} strap of its net"
                 f" under it, at points {args.step:g} um apart.")
    else:
        model = f"One feed point for each bump, on the {args.layer} strap of its net nearest the bump centre."
    block = toml_block(args.layer, points, 5 if args.pad > 0 else 7, model)
    for net, found in points.items():
        print(f"{net}: {len(set(found))} points", file=sys.stderr)

    if args.write is None:
        sys.stdout.write(block)
        return
    text = args.write.read_text()
    cut = text.find("# BUMPS")
    if cut < 0:
        sys.exit(f"{args.write} has no '# BUMPS' line")
    args.write.write_text(text[:cut] + block)


if __name__ == "__main__":
    main()
