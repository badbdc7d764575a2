#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# path_classes.py : failing setup endpoints grouped by path class
# ----------------------------------------------------------------------------
"""Reads a report_checks listing with input pins shown, one path for each
endpoint, and prints the failing endpoints grouped by start and end unit with
their logic depth, wire share and macro share, and the worst paths of each
class. With a second argument, the endpoints below that slack in ps are
grouped in place of the failing ones, so that a run that meets timing can
be read by class too."""

import re
import sys
from collections import defaultdict

MACROS = ("fakeram", "fakeregfile")


def unit(point):
    name = point.split()[0]
    if "/" not in name and "." not in name:
        return "port " + re.sub(r"\[\d+\]", "", name)
    parts = name.split(".")[:-1]
    parts = [re.sub(r"^u_", "", part) for part in parts]
    parts = [re.sub(r"_\d+$", "", part) for part in parts]
    parts = [re.sub(r"\[\d+\]", "", part) for part in parts]
    return ".".join(parts) if parts else "top"


def register(point):
    name = point.split()[0]
    return re.sub(r"\$_\w+$", "", name)


def parse(text):
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split("\n", 1)[0].strip()
        end = re.search(r"Endpoint: (.*)", block).group(1).strip()
        slack_match = re.search(r"^\s*(-?[\d.]+)\s+slack", block, re.M)
        if not slack_match:
            raise SystemExit(f"path_classes: no slack in the path from {start}")
        arrival_part = block.split("data arrival time")[0]
        rows = re.findall(r"^\s*(?:(\d+)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)", arrival_part, re.M)
        cells = wire = macro = total = 0.0
        depth = 0
        for fanout, delay, _, pin, cell in rows:
            delay = float(delay)
            output = fanout != "" or pin.endswith(("/Y", "/QN", "/Q", "/CON", "/SN", "/GCLK")) or "rd_out" in pin or "dout" in pin
            if output:
                cells += delay
                depth += 1
                if cell.startswith(MACROS):
                    macro += delay
            else:
                wire += delay
        total = cells + wire
        paths.append(dict(start=start, end=end, slack=float(slack_match.group(1)),
                          depth=depth, wire=wire, macro=macro, total=total))
    return paths


def main():
    if len(sys.argv) not in (2, 3):
        raise SystemExit("usage: path_classes.py REPORT [BELOW_PS]")
    below = float(sys.argv[2]) if len(sys.argv) == 3 else 0.0
    paths = parse(open(sys.argv[1]).read())
    failing = [path for path in paths if path["slack"] < below]
    classes = defaultdict(list)
    for path in failing:
        classes[(unit(path["start"]), unit(path["end"]))].append(path)
    print(f"endpoints listed {len(paths)}, " + (f"below {below:g} ps {len(failing)}" if below else
          f"failing {len(failing)}, total negative slack {sum(path['slack'] for path in failing):.1f} ps"))
    print()
    print(f"{'start unit':28} {'end unit':28} {'ends':>5} {'worst':>8} {'depth':>7} {'wire %':>7} {'macro %':>8}")
    order = sorted(classes.items(), key=lambda item: min(path["slack"] for path in item[1]))
    for (start, end), members in order:
        depths = [path["depth"] for path in members]
        wire = sum(path["wire"] for path in members) / max(sum(path["total"] for path in members), 1e-9)
        macro = sum(path["macro"] for path in members) / max(sum(path["total"] for path in members), 1e-9)
        print(f"{start:28} {end:28} {len(members):5d} {min(path['slack'] for path in members):8.1f} "
              f"{min(depths):3d}-{max(depths):<3d} {100 * wire:7.1f} {100 * macro:8.1f}")
    print()
    for (start, end), members in order:
        print(f"{start} -> {end}")
        for path in sorted(members, key=lambda path: path["slack"])[:3]:
            print(f"  {path['slack']:8.1f}  {register(path['start'])} -> {register(path['end'])}"
                  f"  ({path['depth']} cells, wire {path['wire']:.0f} ps)")


if __name__ == "__main__":
    main()
