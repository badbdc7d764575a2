#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# congestion_regions_rf.py : M6 crossings and demand by region, register files
# ----------------------------------------------------------------------------
"""usage: congestion_regions_rf.py GUIDES CONGESTION.rpt DESIGN.def

Reads the first global routes of the derivative with register-file banks
(route/first_global.guides and route/congestion.rpt, written by
FLOW_GLOBAL_ONLY=1 make rf-route) and its DEF. For each slice column it
counts the nets whose M6 routes cross the column from side to side, against
the M6 tracks over the column. For the column, the strip between the
columns, the west edge (the margin outside bank 0's column) and the column
under each map copy it gives the wire demand of the horizontal and vertical
layers against their tracks, after the router's layer adjustments, and the
global-route cells over capacity in it."""

import re
import sys
from collections import defaultdict

DBU = 1000
HORIZONTAL = {"M2": 7 / 0.27, "M4": 1 / 0.048, "M6": 1 / 0.064}
VERTICAL = {"M3": 1 / 0.036, "M5": 1 / 0.048, "M7": 1 / 0.064}
ADJUST = {"M2": 0.35, "M3": 0.25, "M4": 0.15, "M5": 0.15, "M6": 0.15, "M7": 0.15}
MACRO_SIZE = {"fakeregfile_64x64": (8.36, 28.0), "fakeregfile_128x64": (8.36, 33.6)}


def read_def(path):
    text = open(path).read()
    macros = []
    for name, master, x, y in re.findall(
            r"\n\s*- (\S+) (fakeregfile_64x64|fakeregfile_128x64) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text):
        width, height = MACRO_SIZE[master]
        macros.append((name, master, int(x) / DBU, int(y) / DBU, width, height))
    if len(macros) != 12:
        raise SystemExit(f"congestion_regions_rf: {len(macros)} macros in {path}, not 12")
    return macros


def regions(macros):
    found = []
    columns = []
    for bank in (0, 1):
        slices = [m for m in macros if m[1] == "fakeregfile_64x64" and f"u_bank{bank}" in m[0]]
        if len(slices) != 4:
            raise SystemExit(f"congestion_regions_rf: {len(slices)} slices in bank {bank}, not 4")
        box = (min(m[2] for m in slices), min(m[3] for m in slices),
               max(m[2] + m[4] for m in slices), max(m[3] + m[5] for m in slices))
        columns.append(box)
        found.append((f"bank {bank} column", box))
    low, high = columns
    found.append(("strip between the columns", (low[2], low[1], high[0], low[3])))
    found.append(("west edge", (0.0, low[1], low[0], low[3])))
    maps = sorted((m for m in macros if m[1] == "fakeregfile_128x64"), key=lambda m: m[2])
    for index, (name, _, x, y, width, height) in enumerate(maps):
        found.append((f"lane {index} column under its map", (x - 9, y - 20, x + width, y)))
    return found, columns


def clip(segment, box):
    x0, y0, x1, y1 = segment
    bx0, by0, bx1, by1 = box
    if y0 == y1:
        if not by0 <= y0 <= by1:
            return 0.0
        return max(0.0, min(max(x0, x1), bx1) - max(min(x0, x1), bx0))
    if not bx0 <= x0 <= bx1:
        return 0.0
    return max(0.0, min(max(y0, y1), by1) - max(min(y0, y1), by0))


def read_guides(path):
    net = None
    for line in open(path):
        words = line.split()
        if len(words) == 1 and words[0] not in "()":
            net = words[0]
        elif len(words) == 5:
            if net is None or words[4] not in ADJUST and words[4] != "M1":
                raise SystemExit(f"congestion_regions_rf: unread line in {path}: {line.strip()}")
            if words[4] in ADJUST:
                yield net, words[4], [int(word) / DBU for word in words[:4]]


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    guides_file, report_file, def_file = sys.argv[1:]
    found, columns = regions(read_def(def_file))
    length = defaultdict(float)
    crossing = [set(), set()]
    wires = 0
    for net, layer, (x0, y0, x1, y1) in read_guides(guides_file):
        half = min(x1 - x0, y1 - y0) / 2
        if layer in HORIZONTAL:
            segment = [x0 + half, (y0 + y1) / 2, x1 - half, (y0 + y1) / 2]
        else:
            segment = [(x0 + x1) / 2, y0 + half, (x0 + x1) / 2, y1 - half]
        if segment[0] == segment[2] and segment[1] == segment[3]:
            continue
        wires += 1
        for name, box in found:
            length[name, layer] += clip(segment, box)
        if layer == "M6":
            for index, (cx0, cy0, cx1, cy1) in enumerate(columns):
                if cy0 <= segment[1] <= cy1 and x0 <= cx0 and x1 >= cx1:
                    crossing[index].add(net)
    if not wires:
        raise SystemExit(f"congestion_regions_rf: no wire segments in {guides_file}")
    overflow = []
    text = open(report_file).read()
    for capacity, usage, x0, y0, x1, y1 in re.findall(
            r"capacity:(\d+) usage:(\d+).*?\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text):
        overflow.append((float(x0), float(y0), float(x1), float(y1)))
    if "violation type" in text and not overflow:
        raise SystemExit(f"congestion_regions_rf: unread entries in {report_file}")
    print(f"congestion_regions_rf: {wires} wire segments, {len(overflow)} global-route cells over capacity")
    for index, (cx0, cy0, cx1, cy1) in enumerate(columns):
        tracks = (cy1 - cy0) / 0.064
        print(f"congestion_regions_rf: bank {index} column: {len(crossing[index])} nets cross on M6, "
              f"{tracks:.0f} M6 tracks over it ({100 * len(crossing[index]) / tracks:.1f}%)")
    print(f"{'region':34} {'box (um)':28} {'horizontal':>10} {'vertical':>9} {'over':>5}")
    placed = set()
    for name, box in found:
        width = box[2] - box[0]
        height = box[3] - box[1]
        demand = {}
        for layers, span, other in ((HORIZONTAL, width, height), (VERTICAL, height, width)):
            used = sum(length[name, layer] for layer in layers)
            tracks = sum(span * per_um * (1 - ADJUST[layer]) for layer, per_um in layers.items())
            demand[layers is HORIZONTAL] = used / (tracks * other) if tracks * other else 0.0
        inside = [cell for cell in overflow
                  if cell[0] < box[2] and cell[2] > box[0] and cell[1] < box[3] and cell[3] > box[1]]
        placed.update(inside)
        print(f"{name:34} {'%.1f %.1f %.1f %.1f' % box:28} {100 * demand[True]:9.1f}% {100 * demand[False]:8.1f}% {len(inside):5d}")
    rest = [cell for cell in overflow if cell not in placed]
    print(f"{'elsewhere':34} {'':28} {'':>10} {'':>9} {len(rest):5d}")
    for cell in overflow:
        print("congestion_regions_rf: over capacity at %.2f %.2f - %.2f %.2f um" % cell)


if __name__ == "__main__":
    main()
