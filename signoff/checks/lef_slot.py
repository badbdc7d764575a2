#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lef_slot.py : abstract of a speed grade against its slot's
# ----------------------------------------------------------------------------
"""Compares two LEF abstracts of one block: the macro's size, origin and
class, and every pin's direction, use, layers and shapes. Prints
'lef_slot: PASS' when they agree, else each difference and 'lef_slot: FAIL'."""

import re
import sys


def read_abstract(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.S | re.M)
    if not macro:
        raise SystemExit(f"lef_slot: FAIL, no MACRO in {path}")
    name, body = macro.group(1), macro.group(2)
    header = {}
    for key in ("CLASS", "ORIGIN", "SIZE", "SYMMETRY"):
        found = re.search(rf"^\s*{key}\s+(.*?)\s*;", body, re.M)
        header[key] = found.group(1).split() if found else None
    if header["SIZE"] is None:
        raise SystemExit(f"lef_slot: FAIL, no SIZE in {path}")
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\S+) ;", pin_body)
        use = re.search(r"USE (\S+) ;", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) < 6:
                    raise SystemExit(f"lef_slot: FAIL, unread shape of pin {pin} in {path}: {line.strip()}")
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
            elif words[:1] == ["POLYGON"]:
                raise SystemExit(f"lef_slot: FAIL, polygon of pin {pin} in {path} is not compared")
        pins[pin] = (direction.group(1) if direction else None, use.group(1) if use else None, sorted(shapes))
    if not pins:
        raise SystemExit(f"lef_slot: FAIL, no pins in {path}")
    return name, header, pins


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: lef_slot.py SLOT.lef GRADE.lef")
    slot_name, slot_header, slot_pins = read_abstract(sys.argv[1])
    name, header, pins = read_abstract(sys.argv[2])
    faults = []
    if name != slot_name:
        faults.append(f"macro {name}, the slot's {slot_name}")
    for key, value in slot_header.items():
        if header[key] != value:
            faults.append(f"{key} {header[key]}, the slot's {value}")
    for pin in sorted(set(slot_pins) | set(pins)):
        if pin not in pins:
            faults.append(f"pin {pin} is missing")
        elif pin not in slot_pins:
            faults.append(f"pin {pin} is not in the slot")
        elif pins[pin] != slot_pins[pin]:
            faults.append(f"pin {pin} {pins[pin]}, the slot's {slot_pins[pin]}")
    print(f"lef_slot: {name} {' x '.join(header['SIZE'][::2])} um, {len(pins)} pins, "
          f"{sum(len(pin[2]) for pin in pins.values())} shapes against {sys.argv[1]}")
    for fault in faults:
        print(f"lef_slot: {fault}")
    if faults:
        print(f"lef_slot: FAIL, {len(faults)} differences")
        sys.exit(1)
    print("lef_slot: PASS")


if __name__ == "__main__":
    main()
