#!/usr/bin/env python3
# ----------------------------------------------------------------------
# patch_map.py  Map of the cells around a functional ECO
# ----------------------------------------------------------------------

"""Draw the placed cells around an ECO as an SVG: cells of the start
layout in grey, the patch's new cells in red, spare cells in blue, and
the cells that the ECO removed in yellow, where they stood. Every new cell
that is not a spare belongs to the patch, repair's buffers included. The window is
the box of the new and removed cells with a margin."""

import argparse
import re
import sys


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    name = match.group(1)
                    continue
                match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and name:
                    sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def components(path):
    cells = {}
    units = 1000.0
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name, master, _, x, y = match.groups()
                    cells[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--margin", type=float, default=4.0)
    parser.add_argument("--scale", type=float, default=16.0, help="pixels per micron")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    before = components(args.start)
    after = components(args.final)
    added = {n for n in after if n not in before and not after[n][0].startswith("FILLER")}
    patch = {n for n in added if not n.startswith("spare_")}
    removed = {n for n in before if n not in after and not before[n][0].startswith("FILLER")}
    if not patch:
        sys.exit("patch_map: no patch cell in the final DEF")

    def box(cell):
        master, x, y = cell
        width, height = sizes.get(master, (0.2, 0.27))
        return x, y, x + width, y + height

    marked = [box(after[n]) for n in patch] + [box(before[n]) for n in removed]
    x0 = min(b[0] for b in marked) - args.margin
    y0 = min(b[1] for b in marked) - args.margin
    x1 = max(b[2] for b in marked) + args.margin
    y1 = max(b[3] for b in marked) + args.margin
    scale = args.scale

    def rect(b, fill, stroke="none"):
        bx0, by0, bx1, by1 = b
        if bx1 < x0 or bx0 > x1 or by1 < y0 or by0 > y1:
            return ""
        return (f'<rect x="{(bx0 - x0) * scale:.1f}" y="{(y1 - by1) * scale:.1f}" '
                f'width="{(bx1 - bx0) * scale:.1f}" height="{(by1 - by0) * scale:.1f}" '
                f'fill="{fill}" stroke="{stroke}" stroke-width="1.5"/>')

    shapes = []
    for name, cell in after.items():
        if cell[0].startswith("FILLER") or name in added:
            continue
        colour = "#3a3a3a" if cell[0] in sizes and sizes[cell[0]][1] > 2 else "#7a7a7a"
        shapes.append(rect(box(cell), colour))
    for name in removed:
        shapes.append(rect(box(before[name]), "#f0d000"))
    for name in added - patch:
        shapes.append(rect(box(after[name]), "#2f6fd0"))
    for name in patch:
        shapes.append(rect(box(after[name]), "#e03020"))

    width = (x1 - x0) * scale
    height = (y1 - y0) * scale
    with open(args.out, "w") as out:
        out.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}">\n')
        out.write(f'<rect width="100%" height="100%" fill="black"/>\n')
        out.write("\n".join(s for s in shapes if s) + "\n")
        out.write("</svg>\n")
    print(f"patch_map: {len(patch)} patch cells, {len(removed)} removed, window {x0:.1f} {y0:.1f} {x1:.1f} {y1:.1f} um")


if __name__ == "__main__":
    main()
