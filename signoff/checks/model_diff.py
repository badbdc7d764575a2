#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# model_diff.py : arc differences between two releases' timing models
# ----------------------------------------------------------------------------

import re
import sys


def arcs(path):
    text = open(path).read()
    found = {}
    for pin in re.finditer(r'\n\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
        name = pin.group(1)
        start = pin.end()
        depth = 1
        position = start
        while depth:
            brace = re.compile(r'[{}]').search(text, position)
            depth += 1 if brace.group() == '{' else -1
            position = brace.end()
        body = text[start:position]
        for timing in re.finditer(r'timing\s*\(\s*\)\s*\{(.*?)\n\s*\}\s*(?=timing|\Z|\n\s*\})', body, re.S):
            group = timing.group(1)
            related = re.search(r'related_pin\s*:\s*"?([^";]+)"?', group)
            kind = re.search(r'timing_type\s*:\s*"?([^";]+)"?', group)
            for table in re.finditer(r'(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\([^)]*\)\s*\{(.*?)\}', group, re.S):
                values = re.search(r'values\s*\((.*?)\)\s*;', table.group(2), re.S)
                if not values:
                    continue
                numbers = [float(value) for value in re.findall(r'-?\d+\.?\d*(?:e-?\d+)?', values.group(1))]
                key = (name, related.group(1) if related else "", kind.group(1) if kind else "combinational",
                       table.group(1))
                found[key] = numbers
    return found


def main():
    if len(sys.argv) != 3:
        print("model_diff: usage: model_diff.py OLD.lib NEW.lib")
        return 1
    old, new = arcs(sys.argv[1]), arcs(sys.argv[2])
    if not old or not new:
        print("model_diff: FAIL, no timing arc read")
        return 1
    missing = sorted(set(old) ^ set(new))
    worst = (0.0, None)
    for key in sorted(set(old) & set(new)):
        if len(old[key]) != len(new[key]):
            missing.append(key)
            continue
        change = max(abs(a - b) for a, b in zip(old[key], new[key]))
        if change >= worst[0]:
            worst = (change, key)
    print("model_diff: %d arcs compared, %d only in one model" % (len(set(old) & set(new)), len(missing)))
    for key in missing[:10]:
        print("model_diff: only in one model: %s" % (key,))
    if worst[1]:
        print("model_diff: largest change %.2f ps at %s" % (worst[0], worst[1]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
