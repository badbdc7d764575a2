#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# congestion_regions.py : global-route demand and overflow by floorplan region
# ----------------------------------------------------------------------------
"""Reads the global routes of a run (the route guides, in database units),
its congestion report and its DEF, and prints for each
region of the floorplan that the plan names the wire demand of the
horizontal and the vertical layers against their tracks, and the global-route
cells over capacity that lie in it.

usage: congestion_regions.py GUIDES CONGESTION.rpt DESIGN.def

The route stage writes both inputs when it stops after the first global
route (FLOW_GLOBAL_ONLY=1 make compact-route): route/first_global.guides and
route/congestion.rpt, which is empty where the router found no congestion.

The regions are found from the macros and the cells of the DEF: the pin
channel east of each bank (6 um), the ingress gap's exit into the front end
(the gap between the banks and 12 um east of their pin face), the pruning
list (the middle four fifths of the pruning unit's cells in x and in y), and
the column under each map copy (its channel and outline, 20 um down from
its lower edge). A guide's wire runs along its layer's direction from the
centre of its first global-route cell to that of its last. Demand is the
routed length over the track length of the
region on M2 to M7, after the router's layer adjustments; the power grid is
not taken off, so the figures compare regions and runs, and are no
capacity."""

import re
import sys
from collections import defaultdict

DBU = 1000
HORIZONTAL = {"M2": 7 / 0.27, "M4": 1 / 0.048, "M6": 1 / 0.064}
VERTICAL = {"M3": 1 / 0.036, "M5": 1 / 0.048, "M7": 1 / 0.064}
ADJUST = {"M2": 0.35, "M3": 0.25, "M4": 0.15, "M5": 0.15, "M6": 0.15, "M7": 0.15}
MACRO_SIZE = {"fakeram7_64x256": (33.25, 46.8), "fakeregfile_128x64": (8.36, 33.6)}


def read_def(path):
    text = open(path).read()
    macros = []
    for name, master, x, y in re.findall(
            r"\n\s*- (\S+) (fakeram7_64x256|fakeregfile_128x64) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text):
        width, height = MACRO_SIZE[master]
        macros.append((name, master, int(x) / DBU, int(y) / DBU, width, height))
    prune = [(int(x) / DBU, int(y) / DBU) for x, y in re.findall(
        r"\n\s*- u_prune\.\S+ \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)]
    if len(macros) != 6:
        raise SystemExit(f"congestion_regions: {len(macros)} macros in {path}, not 6")
    if not prune:
        raise SystemExit(f"congestion_regions: no placed pruning cells in {path}")
    return macros, prune


def regions(macros, prune):
    banks = sorted((m for m in macros if m[1] == "fakeram7_64x256"), key=lambda m: m[3])
    maps = sorted((m for m in macros if m[1] == "fakeregfile_128x64"), key=lambda m: m[2])
    found = []
    for index, (name, _, x, y, width, height) in enumerate(banks):
        found.append((f"bank {index} pin channel", (x + width, y, x + width + 6, y + height)))
    low, high = banks
    face = low[2] + low[4]
    found.append(("ingress gap exit", (face, low[3] + low[5], face + 12, high[3])))
    xs = sorted(p[0] for p in prune)
    ys = sorted(p[1] for p in prune)
    cut = len(xs) // 10
    found.append(("pruning list", (xs[cut], ys[cut], xs[-1 - cut], ys[-1 - cut])))
    for index, (name, _, x, y, width, height) in enumerate(maps):
        found.append((f"lane {index} column under its map", (x - 9, y - 20, x + width, y)))
    return found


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


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    segments_file, report_file, def_file = sys.argv[1:]
    macros, prune = read_def(def_file)
    found = regions(macros, prune)
    length = defaultdict(float)
    wires = 0
    for line in open(segments_file):
        words = line.split()
        if len(words) != 5 or words[4] not in ADJUST:
            continue
        layer = words[4]
        x0, y0, x1, y1 = (int(word) / DBU for word in words[:4])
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
    if not wires:
        raise SystemExit(f"congestion_regions: no wire segments in {segments_file}")
    overflow = []
    text = open(report_file).read()
    for usage, capacity, x0, y0, x1, y1 in re.findall(
            r"capacity:(\d+) usage:(\d+).*?\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text):
        overflow.append((float(x0), float(y0), float(x1), float(y1)))
    if "violation type" in text and not overflow:
        raise SystemExit(f"congestion_regions: unread entries in {report_file}")
    print(f"congestion_regions: {wires} wire segments, {len(overflow)} global-route cells over capacity")
    print(f"{'region':34} {'box (um)':28} {'horizontal':>10} {'vertical':>9} {'over':>5}")
    placed = set()
    for name, box in found:
        width = box[2] - box[0]
        height = box[3] - box[1]
        demand = {}
        for layers, span in ((HORIZONTAL, width), (VERTICAL, height)):
            used = sum(length[name, layer] for layer in layers)
            tracks = sum(span * per_um * (1 - ADJUST[layer]) for layer, per_um in layers.items())
            other = height if layers is HORIZONTAL else width
            demand[layers is HORIZONTAL] = used / (tracks * other) if tracks * other else 0.0
        inside = [cell for cell in overflow
                  if cell[0] < box[2] and cell[2] > box[0] and cell[1] < box[3] and cell[3] > box[1]]
        placed.update(inside)
        print(f"{name:34} {'%.1f %.1f %.1f %.1f' % box:28} {100 * demand[True]:9.1f}% {100 * demand[False]:8.1f}% {len(inside):5d}")
    rest = [cell for cell in overflow if cell not in placed]
    print(f"{'elsewhere':34} {'':28} {'':>10} {'':>9} {len(rest):5d}")
    for cell in overflow:
        print("congestion_regions: over capacity at %.2f %.2f - %.2f %.2f um" % cell)


if __name__ == "__main__":
    main()
