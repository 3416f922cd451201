#!/usr/bin/env python3
# ----------------------------------------------------------------------
# spare_table.py  Spare clusters of the ECO as a document table
# ----------------------------------------------------------------------

"""Print the spare clusters of the ECO stage's spare report as an RST
table: each cluster's place (the centre of its cells) and its extent."""

import collections
import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: spare_table.py SPARE_REPORT")
    clusters = collections.defaultdict(list)
    with open(sys.argv[1]) as handle:
        next(handle)
        for line in handle:
            name, master, x, y = line.split()
            match = re.fullmatch(r"spare_(\d+)_\w+", name)
            if not match:
                sys.exit(f"spare_table: unexpected cell {name}")
            clusters[int(match.group(1))].append((float(x), float(y)))
    rows = []
    for number in sorted(clusters):
        xs = [x for x, y in clusters[number]]
        ys = [y for x, y in clusters[number]]
        rows.append((f"{number:2d}", f"{sum(xs) / len(xs):8.1f}", f"{sum(ys) / len(ys):8.1f}",
                     f"{max(xs) - min(xs):5.1f} x {max(ys) - min(ys):4.1f}"))
    widths = (7, 8, 8, 12)
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(title.ljust(width) for title, width in zip(("Cluster", "x (um)", "y (um)", "Spread (um)"), widths)))
    print(rule)
    for row in rows:
        print(" ".join(value.ljust(width) for value, width in zip(row, widths)))
    print(rule)


if __name__ == "__main__":
    main()
