"""Judges the fill's timing estimate: both modes at every corner, with and
without the fill, each read; the slack with the fill must stay positive."""

import re
import sys

LINE = re.compile(r"^(with|without) (\w+) (\w+): setup ([-+]\d+\.\d+) ns \((.*?)\), hold ([-+]\d+\.\d+) ns \((.*?)\)$")
found = {}
bad = []
for line in open(sys.argv[1]):
    match = LINE.match(line.strip())
    if not match:
        bad.append(line.strip())
        continue
    kind, mode, corner, setup, setup_path, hold, hold_path = match.groups()
    found[(kind, mode, corner)] = (float(setup), float(hold), setup_path, hold_path)
faults = [f"unread line: {line}" for line in bad]
for mode in ("func", "shift"):
    for corner in ("slow", "typ", "fast"):
        for kind in ("without", "with"):
            if (kind, mode, corner) not in found:
                faults.append(f"no figure {kind} fill for {mode} at {corner}")
print(f"{'mode':6} {'corner':6} {'setup without':>13} {'with':>8} {'change':>8}  "
      f"{'hold without':>12} {'with':>8} {'change':>8}")
for (kind, mode, corner), (setup, hold, setup_path, hold_path) in sorted(found.items()):
    if kind != "with":
        continue
    base = found.get(("without", mode, corner))
    if base is None:
        continue
    print(f"{mode:6} {corner:6} {base[0]:+13.3f} {setup:+8.3f} {setup - base[0]:+8.3f}  "
          f"{base[1]:+12.3f} {hold:+8.3f} {hold - base[1]:+8.3f}")
    if setup < 0:
        faults.append(f"{mode} {corner}: setup {setup:+.3f} ns with the fill ({setup_path})")
    if hold < 0:
        faults.append(f"{mode} {corner}: hold {hold:+.3f} ns with the fill ({hold_path})")
for fault in faults:
    print(f"fill timing: {fault}")
if faults:
    print(f"FILL TIMING FAIL: {len(faults)} faults")
    sys.exit(1)
print("FILL TIMING PASS: both modes at three corners keep positive slack with the fill's estimate")
