#!/usr/bin/env python3
"""Compare two Liberty models of the block pin by pin.

Each pin's capacitance and each timing arc's tables are read by their
related pin, timing type and table name, since the template names and the
order of a writer's tables move between two files. Prints every pin whose
figures differ by more than the threshold, and a summary line.
"""

import argparse
import re
import sys
from pathlib import Path

GROUP = re.compile(r"\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"\s*(\w+)\s*:\s*([^;]*);")
VALUES = re.compile(r"\s*(values|index_1|index_2)\s*\((.*)\)\s*;")


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:e-?\d+)?", text)]


def read(path):
    pins = {}
    stack = []
    pin = None
    arc = None
    table = None
    text = Path(path).read_text()
    text = re.sub(r"\\\n", " ", text)
    for line in text.splitlines():
        group = GROUP.match(line)
        if group:
            kind, name = group.group(1), group.group(2).strip().strip('"')
            stack.append(kind)
            if kind in ("pin", "bus") and pin is None:
                pin = name
                pins.setdefault(pin, {})
            elif kind == "timing" and pin:
                arc = {"related_pin": "", "timing_type": "", "timing_sense": ""}
            elif arc is not None and kind not in ("timing",):
                table = kind
            continue
        if line.strip() == "}":
            kind = stack.pop() if stack else None
            if kind in ("pin", "bus") and "pin" not in stack and "bus" not in stack:
                pin = None
            elif kind == "timing":
                arc = None
            elif table is not None and kind == table:
                table = None
            continue
        attribute = ATTRIBUTE.match(line)
        if attribute and pin:
            key, value = attribute.group(1), attribute.group(2).strip().strip('"')
            if arc is not None and table is None and key in arc:
                arc[key] = value
            elif arc is None and key in ("capacitance", "max_capacitance", "max_transition"):
                pins[pin][key] = [float(value)]
            continue
        tables = VALUES.match(line)
        if tables and pin and arc is not None and table is not None:
            name = f"{arc['related_pin']}/{arc['timing_type'] or 'combinational'}/{arc['timing_sense']}/{table}/{tables.group(1)}"
            pins[pin].setdefault(name, []).extend(numbers(tables.group(2)))
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--threshold", type=float, default=0.001, help="ns or pF below which values count as equal")
    args = parser.parse_args()
    before = read(args.before)
    after = read(args.after)
    if not before or not after:
        print("liberty compare: no pins read")
        return 1
    if set(before) != set(after):
        print("liberty compare: pins differ:", sorted(set(before) ^ set(after)))
        return 1
    changed = 0
    largest = (0.0, "", "")
    for pin in sorted(before):
        worst = (0.0, "")
        names = set(before[pin]) | set(after[pin])
        for name in sorted(names):
            old = before[pin].get(name)
            new = after[pin].get(name)
            if old is None or new is None:
                if name.endswith("/index_1") or name.endswith("/index_2"):
                    continue
                print(f"{pin}: {name} only in {'the second' if old is None else 'the first'} model")
                worst = (float("inf"), name)
                continue
            if name.endswith("/index_1") or name.endswith("/index_2") or len(old) != len(new):
                continue
            difference = max(abs(a - b) for a, b in zip(old, new))
            if difference > worst[0]:
                worst = (difference, name)
        if worst[0] > args.threshold:
            changed += 1
            print(f"{pin}: {worst[0]:.4f} at {worst[1]}")
        if worst[0] > largest[0]:
            largest = (worst[0], pin, worst[1])
    print(f"liberty compare: {changed} of {len(before)} pins differ by more than {args.threshold}, "
          f"the most {largest[0]:.4f} at {largest[1]} {largest[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
