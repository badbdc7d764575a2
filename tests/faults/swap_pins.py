#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# swap_pins.py : deliberate test bug, two pins' places swapped in a DEF or LEF
# ----------------------------------------------------------------------------
"""deliberate test bug: swaps the places of out_ready and out_valid in the DEF
or LEF given, in place, so that both pins stay on their edge and on the slot's
tracks but their order along the edge changes, which a check of the pin order
must find."""

import re
import sys

path = sys.argv[1]
text = open(path).read()
names = ("out_ready", "out_valid")

if path.endswith(".def"):
    places = {}
    for name in names:
        found = re.search(r"- %s \+ NET .*?\+ LAYER (\S+) (\([^)]*\) \([^)]*\))\s+\+ (?:PLACED|FIXED) (\( -?\d+ -?\d+ \))" % name,
                          text, re.S)
        if not found:
            raise SystemExit(f"swap_pins: no pin {name} in {path}")
        places[name] = found
    first, second = (places[name] for name in names)
    # The later match is replaced first, so that the earlier one's offsets hold.
    for found, other in sorted(((first, second), (second, first)), key=lambda pair: -pair[0].start()):
        start, end = found.span()
        entry = text[start:end]
        entry = entry.replace(found.group(3), "\0PLACE\0", 1).replace(found.group(2), other.group(2), 1)
        entry = entry.replace("LAYER " + found.group(1), "LAYER " + other.group(1), 1).replace("\0PLACE\0", other.group(3), 1)
        text = text[:start] + entry + text[end:]
else:
    blocks = {}
    for name in names:
        block = re.search(r"(PIN %s\n)(.*?)(END %s\n)" % (name, name), text, re.S)
        if not block:
            raise SystemExit(f"swap_pins: no pin {name} in {path}")
        blocks[name] = block
    ports = {name: re.search(r"\s*PORT\n.*?END\n", blocks[name].group(2), re.S) for name in names}
    if not all(ports.values()):
        raise SystemExit(f"swap_pins: a pin of {path} has no PORT")
    swapped = {}
    for name, other in (names, names[::-1]):
        body = blocks[name].group(2)
        swapped[name] = blocks[name].group(1) + body.replace(ports[name].group(0), ports[other].group(0)) + blocks[name].group(3)
    for name in names:
        text = text.replace(blocks[name].group(0), swapped[name])

open(path, "w").write(text)
print(f"fault: {' and '.join(names)} swapped in {path}")
