#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# grow_core.py : deliberate test bug, a floorplan DEF with a larger core
# ----------------------------------------------------------------------------
"""deliberate test bug: adds 46 full rows above the core of the floorplan DEF
given, in place, so that its starting utilization falls to about 49% and a
check that holds it at 54% must fail."""

import re
import sys

path = sys.argv[1]
text = open(path).read()

rows = re.findall(r"\nROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;", text)
if not rows:
    raise SystemExit(f"grow_core: no rows in {path}")
site = rows[0][0]
west = min(int(row[1]) for row in rows)
east = max(int(row[1]) + int(row[4]) * int(row[5]) for row in rows)
top = max(int(row[2]) for row in rows)
step = int(rows[0][5])
height = 270

added = "".join(f"\nROW ROW_FAULT_{index} {site} {west} {top + (index + 1) * height} N DO {(east - west) // step} BY 1 STEP {step} 0 ;"
                for index in range(46))
last = text.rindex("\nROW ")
end = text.index("\n", last + 1)
open(path, "w").write(text[:end] + added + text[end:])
print(f"fault: 46 rows added above the core in {path}")
