#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compact_slot.py : the compact derivative's slot on its DEF and its abstract
# ----------------------------------------------------------------------------
"""Holds the compact derivative to its slot.

    compact_slot.py write SLOT.json ORDER.def FLOORPLAN.def LEF...
    compact_slot.py check SLOT.json ORDER.def DESIGN.def --start FLOORPLAN.def LEF...
    compact_slot.py check SLOT.json ORDER.def ABSTRACT.lef

'write' records the slot from the derivative's first floorplan: die and
core, every signal pin's edge, layer and shape, the macros' places and
orientations, and the starting utilization (standard cells with their scan
flip-flops, taps and macros over the core, from the cells' LEF sizes).

'check' compares a placed or routed DEF, or the LEF abstract, with that
record, and the order of the pins along each edge with that of ORDER.def,
the release 1.0 floorplan: each pin on the same edge, in the same order. On
a DEF it also holds the die area of the slot (at most 21,000 um2) and the
macros, and the starting utilization of FLOORPLAN.def, the derivative's
floorplan, within one point of the slot's, since the requirement stands on
the starting utilization. The utilization of DESIGN.def, which grows with
repair and the tree, is reported. Prints each difference and
'compact_slot: FAIL', or 'compact_slot: PASS'.

The derivative with register-file banks uses the same check with a slot
file of its own, written with these options, which the file then holds:
--die-most UM2 (the die area bar), --utilization TARGET (the starting
utilization is held within one point of TARGET, not of the recorded figure),
--core-ratio R (core width over height) and --track-macro MASTER=PITCH (each
such macro's origin on the PITCH um grid in y, which puts its pins on the
tracks)."""

import json
import re
import sys

DIE_AREA_MOST_UM2 = 21000.0
UTILIZATION_TOLERANCE = 0.01
SKIPPED_TYPES = ("FILLER", "DECAP")


def fail(message):
    print(f"compact_slot: {message}")
    print("compact_slot: FAIL, the input could not be read")
    sys.exit(1)


# ============================================================================
# Readers
# ============================================================================

def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text)
    die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text)
    if not units or not die:
        fail(f"{path} has no units or no rectangular die from the origin")
    dbu = int(units.group(1))
    pins_section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    if not pins_section:
        fail(f"{path} has no PINS section")
    pins = {}
    for entry in pins_section.group(1).split(";"):
        name = re.match(r"\s*- (\S+) ", entry)
        if not name or "+ SPECIAL" in entry:
            continue
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+"
                          r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) N\s*$", entry)
        if not shape:
            fail(f"pin {name.group(1)} of {path} is not one shape placed N")
        layer = shape.group(1)
        x0, y0, x1, y1, x, y = (int(value) for value in shape.groups()[1:])
        pins[name.group(1)] = (layer, (x + x0) / dbu, (y + y0) / dbu, (x + x1) / dbu, (y + y1) / dbu)
    rows = [(int(x), int(y), int(count), int(step))
            for x, y, count, step in re.findall(
                r"\nROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text)]
    components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not components:
        fail(f"{path} has no COMPONENTS section")
    cells = []
    macros = {}
    for name, master, rest in re.findall(r"\n\s*- (\S+) (\S+)(.*?);", components.group(1), re.S):
        cells.append((name, master))
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if master.startswith(("fakeram", "fakeregfile")):
            if not place:
                fail(f"macro {name} of {path} is not placed")
            macros[name] = [master, int(place.group(1)) / dbu, int(place.group(2)) / dbu, place.group(3)]
    return {"dbu": dbu, "die": [int(die.group(1)) / dbu, int(die.group(2)) / dbu],
            "rows": rows, "pins": pins, "cells": cells, "macros": macros}


def read_abstract(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.S | re.M)
    if not macro:
        fail(f"no MACRO in {path}")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    if not size:
        fail(f"no SIZE in {path}")
    if origin and (float(origin.group(1)) != 0 or float(origin.group(2)) != 0):
        fail(f"{path} has origin {origin.group(1)} {origin.group(2)}, not 0 0")
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
        if re.search(r"USE (POWER|GROUND) ;", pin_body):
            continue
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) < 6:
                    fail(f"unread shape of pin {pin} in {path}: {line.strip()}")
                shapes.append((layer, *(round(float(value), 4) for value in words[1:5])))
            elif words[:1] == ["POLYGON"]:
                fail(f"polygon of pin {pin} in {path} is not compared")
        if len(shapes) != 1:
            fail(f"pin {pin} of {path} has {len(shapes)} shapes, not one")
        pins[pin] = shapes[0]
    if not pins:
        fail(f"no pins in {path}")
    return {"die": [float(size.group(1)), float(size.group(2))], "pins": pins}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO (\S+)\n.*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.S | re.M):
            sizes[name] = float(width) * float(height)
    if not sizes:
        fail("no cell sizes in the LEF files given")
    return sizes


# ============================================================================
# Figures
# ============================================================================

def core_box(design):
    if not design["rows"]:
        fail("the DEF has no rows")
    dbu = design["dbu"]
    x0 = min(row[0] for row in design["rows"])
    y0 = min(row[1] for row in design["rows"])
    x1 = max(row[0] + row[2] * row[3] for row in design["rows"])
    y1 = max(row[1] for row in design["rows"])
    # The row height is the site's, 0.27 um in this kit.
    return [x0 / dbu, y0 / dbu, x1 / dbu, (y1 + round(0.27 * dbu)) / dbu]


def scan_twin(master):
    found = re.match(r"^DFFHQNx(\d)_ASAP7_75t_(L|SL|R)$", master)
    return f"SDFHx{found.group(1)}_ASAP7_75t_{found.group(2)}" if found else master


def utilization(design, sizes):
    core = core_box(design)
    area = 0.0
    for name, master in design["cells"]:
        if master.startswith(SKIPPED_TYPES):
            continue
        master = scan_twin(master)
        if master not in sizes:
            fail(f"no LEF size of {master} (cell {name})")
        area += sizes[master]
    return area / ((core[2] - core[0]) * (core[3] - core[1]))


def edge_of(shape, die):
    layer, x0, y0, x1, y1 = shape
    if x0 <= 0:
        return "west", (y0 + y1) / 2
    if x1 >= die[0]:
        return "east", (y0 + y1) / 2
    if y0 <= 0:
        return "south", (x0 + x1) / 2
    if y1 >= die[1]:
        return "north", (x0 + x1) / 2
    return "inside", 0.0


def order(pins, die):
    edges = {}
    for name, shape in pins.items():
        edge, along = edge_of(shape, die)
        edges.setdefault(edge, []).append((along, name))
    return {edge: [name for along, name in sorted(entries)] for edge, entries in edges.items()}


# ============================================================================
# Commands
# ============================================================================

def write(slot_path, order_path, floorplan_path, lefs, options):
    design = read_def(floorplan_path)
    reference = read_def(order_path)
    record = {
        "generated": "by signoff/checks/compact_slot.py write from the derivative's first floorplan; not edited",
        "die_um": design["die"],
        "core_um": core_box(design),
        "utilization": round(utilization(design, lef_sizes(lefs)), 4),
        "pins": {name: list(shape) for name, shape in sorted(design["pins"].items())},
        "macros": design["macros"],
    }
    record.update(options)
    faults = compare_order(order(design["pins"], design["die"]), order(reference["pins"], reference["die"]))
    if faults:
        for fault in faults:
            print(f"compact_slot: {fault}")
        print("compact_slot: FAIL, the floorplan does not keep release 1.0's pin order; no slot written")
        sys.exit(1)
    with open(slot_path, "w") as output:
        json.dump(record, output, indent=1)
        output.write("\n")
    print(f"compact_slot: slot written to {slot_path}, die {design['die'][0]} x {design['die'][1]} um, "
          f"{len(record['pins'])} pins, {len(record['macros'])} macros, utilization {100 * record['utilization']:.1f}%")


def compare_order(found, wanted):
    faults = []
    for edge in sorted(set(found) | set(wanted)):
        names = found.get(edge, [])
        reference = wanted.get(edge, [])
        if edge == "inside" and names:
            faults.append(f"pins off every edge: {' '.join(names[:5])}")
            continue
        if set(names) != set(reference):
            moved = sorted(set(names) ^ set(reference))
            faults.append(f"{edge} edge: pins not on their release 1.0 edge: {' '.join(moved[:8])}")
        common = [name for name in names if name in set(reference)]
        expected = [name for name in reference if name in set(names)]
        if common != expected:
            first = next(index for index, (a, b) in enumerate(zip(common, expected)) if a != b)
            faults.append(f"order on the {edge} edge differs from release 1.0 at place {first}: "
                          f"{common[first]} where {expected[first]} stands")
    return faults


def check(slot_path, order_path, design_path, start_path, lefs):
    slot = json.load(open(slot_path))
    reference = read_def(order_path)
    faults = []
    is_def = design_path.endswith(".def")
    design = read_def(design_path) if is_def else read_abstract(design_path)

    # Outline
    die = design["die"]
    if any(abs(value - wanted) > 0.0005 for value, wanted in zip(die, slot["die_um"])):
        faults.append(f"die {die[0]} x {die[1]} um, the slot's {slot['die_um'][0]} x {slot['die_um'][1]} um")
    area = die[0] * die[1]
    die_most = slot.get("die_most_um2", DIE_AREA_MOST_UM2)
    if area > die_most:
        faults.append(f"die area {area:.0f} um2, over the slot's {die_most:.0f} um2")
    if is_def:
        core = core_box(design)
        if any(abs(value - wanted) > 0.0005 for value, wanted in zip(core, slot["core_um"])):
            faults.append(f"core {core}, the slot's {slot['core_um']}")
        if "core_ratio" in slot:
            ratio = (core[2] - core[0]) / (core[3] - core[1])
            if abs(ratio - slot["core_ratio"]) > 0.0005:
                faults.append(f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, not {slot['core_ratio']}:1")

    # Pins against the slot, and their order against release 1.0
    pins = {name: tuple(round(value, 4) if isinstance(value, float) else value for value in shape)
            for name, shape in design["pins"].items()}
    wanted_pins = {name: tuple(round(value, 4) if isinstance(value, float) else value for value in shape)
                   for name, shape in slot["pins"].items()}
    for name in sorted(set(pins) | set(wanted_pins)):
        if name not in pins:
            faults.append(f"pin {name} is missing")
        elif name not in wanted_pins:
            faults.append(f"pin {name} is not in the slot")
        elif pins[name] != wanted_pins[name]:
            faults.append(f"pin {name} at {pins[name]}, the slot's at {wanted_pins[name]}")
    faults += compare_order(order(design["pins"], die), order(reference["pins"], reference["die"]))

    # Macros and utilization, which only the DEF holds
    used = None
    if is_def:
        for name, place in sorted(slot["macros"].items()):
            found = design["macros"].get(name)
            if found is None:
                faults.append(f"macro {name} is missing")
            elif found[0] != place[0] or found[3] != place[3] or any(
                    abs(a - b) > 0.0005 for a, b in zip(found[1:3], place[1:3])):
                faults.append(f"macro {name} at {found}, the slot's at {place}")
        for name in sorted(set(design["macros"]) - set(slot["macros"])):
            faults.append(f"macro {name} is not in the slot")
        for master, pitch in slot.get("track_macros", {}).items():
            placed = [(name, place) for name, place in design["macros"].items() if place[0] == master]
            if not placed:
                faults.append(f"no macro {master} to hold to the track grid")
            for name, place in placed:
                steps = place[2] / pitch
                if abs(steps - round(steps)) > 1e-6:
                    faults.append(f"macro {name} at y {place[2]} um, off the {pitch} um track grid")
        if start_path is None:
            fail("a DEF is checked with the floorplan's DEF (--start), which holds the starting utilization")
        sizes = lef_sizes(lefs)
        used = utilization(design, sizes)
        start = utilization(read_def(start_path), sizes)
        target = slot.get("utilization_target", slot["utilization"])
        if abs(start - target) > UTILIZATION_TOLERANCE:
            faults.append(f"starting utilization {100 * start:.1f}% in {start_path}, more than one point from "
                          f"{100 * target:.1f}%")

    print(f"compact_slot: {design_path}, die {die[0]} x {die[1]} um ({area:.0f} um2), {len(pins)} pins"
          + (f", {len(design['macros'])} macros, starting utilization {100 * start:.2f}% (slot "
             f"{100 * slot['utilization']:.2f}%), this DEF {100 * used:.2f}%" if is_def else "")
          + f", against {slot_path} and {order_path}")
    for fault in faults[:30]:
        print(f"compact_slot: {fault}")
    if faults:
        print(f"compact_slot: FAIL, {len(faults)} differences")
        sys.exit(1)
    print("compact_slot: PASS")


def main():
    if len(sys.argv) < 5 or sys.argv[1] not in ("write", "check"):
        raise SystemExit(__doc__)
    command, slot_path, order_path, design_path, *lefs = sys.argv[1:]
    if command == "write":
        options = {}
        while lefs[:1] and lefs[0].startswith("--"):
            if len(lefs) < 2:
                fail(f"{lefs[0]} has no value")
            option, value, lefs = lefs[0], lefs[1], lefs[2:]
            if option == "--die-most":
                options["die_most_um2"] = float(value)
            elif option == "--utilization":
                options["utilization_target"] = float(value)
            elif option == "--core-ratio":
                options["core_ratio"] = float(value)
            elif option == "--track-macro" and "=" in value:
                master, pitch = value.split("=")
                options.setdefault("track_macros", {})[master] = float(pitch)
            else:
                fail(f"unknown option {option} {value}")
        write(slot_path, order_path, design_path, lefs, options)
    else:
        start_path = None
        if lefs[:1] == ["--start"]:
            if len(lefs) < 2:
                fail("--start names no floorplan DEF")
            start_path, lefs = lefs[1], lefs[2:]
        if design_path.endswith(".def") and not lefs:
            fail("a DEF is checked with the LEF files of its cells")
        check(slot_path, order_path, design_path, start_path, lefs)


if __name__ == "__main__":
    main()
