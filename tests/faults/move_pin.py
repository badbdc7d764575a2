#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# move_pin.py : deliberate test bug, one pin moved in a DEF or LEF
# ----------------------------------------------------------------------------
"""deliberate test bug: moves out_ready two M4 tracks north in the DEF or LEF
given, in place, so that a check of the slot's pins must fail."""

import re
import sys

path = sys.argv[1]
text = open(path).read()

if path.endswith(".def"):
    pattern = re.compile(r"(- out_ready \+ NET .*?\+ (?:PLACED|FIXED) \( -?\d+ )(-?\d+)", re.S)
    moved, count = pattern.subn(lambda match: match.group(1) + str(int(match.group(2)) + 96), text, count=1)
else:
    block = re.search(r"PIN out_ready\n.*?END out_ready\n", text, re.S)
    if not block:
        raise SystemExit(f"move_pin: no pin out_ready in {path}")
    shifted = re.sub(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+) ;",
                     lambda match: "RECT %s %.3f %s %.3f ;" % (match.group(1), float(match.group(2)) + 0.096,
                                                               match.group(3), float(match.group(4)) + 0.096),
                     block.group(0))
    moved, count = text.replace(block.group(0), shifted), int(shifted != block.group(0))

if count != 1:
    raise SystemExit(f"move_pin: out_ready not moved in {path}")
open(path, "w").write(moved)
print(f"fault: out_ready moved in {path}")
