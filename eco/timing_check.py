#!/usr/bin/env python3
"""Set the ECO's timing beside release 1.2's, corner by corner.

Reads the lines that eco/timing.tcl printed for both layouts and fails when a
figure is missing, a slack is negative, or one of release 1.2's worst
endpoints lost more than the tolerance.
"""

import argparse
import sys
from pathlib import Path

CORNERS = ("slow", "typ", "fast")


def read(path, design, corner):
    lines = {}
    ends = []
    at = {}
    for text in Path(path).read_text().splitlines():
        if not text.startswith("eco timing "):
            continue
        words = text.split()
        if words[2] != design or words[3] != corner:
            raise SystemExit(f"eco timing check: {path} holds a line of {words[2]} {words[3]}")
        label, kind, slack = words[4], words[5], float(words[6])
        if label == "endpoint":
            ends.append((kind, slack, words[7]))
        elif label == "at":
            at[(kind, words[7])] = slack
        else:
            lines[(label, kind)] = (slack, words[7], words[8])
    return lines, ends, at


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder")
    parser.add_argument("--tolerance", type=float, default=0.2, help="ns that a worst endpoint may lose")
    args = parser.parse_args()
    folder = Path(args.folder)
    failures = []
    print(f"{'corner':7} {'paths':32} {'release 1.2':>12} {'ECO':>8}")
    for corner in CORNERS:
        frozen_file = folder / f"frozen_{corner}.log"
        eco_file = folder / f"eco_{corner}.log"
        for path in (frozen_file, eco_file):
            if not path.exists():
                raise SystemExit(f"eco timing check: no {path}")
        frozen, frozen_ends, _ = read(frozen_file, "release_1_2", corner)
        eco, _, at = read(eco_file, "eco", corner)
        rows = [("all", "setup"), ("all", "hold"), ("cross", "setup"), ("cross", "hold"),
                ("new", "setup"), ("new", "hold")]
        for label, kind in rows:
            if (label, kind) not in eco:
                failures.append(f"{corner}: no figure for {label} {kind}")
                continue
            slack = eco[(label, kind)][0]
            before = frozen.get((label, kind))
            shown = f"{before[0]:+.3f}" if before else "-"
            title = {"all": "worst", "cross": "cfg_clk to clk", "new": "through the new cells"}[label]
            print(f"{corner:7} {title + ' ' + kind:32} {shown:>12} {slack:+8.3f}")
            if slack < 0:
                failures.append(f"{corner}: {label} {kind} slack {slack:+.3f} ns")
        if not frozen_ends:
            failures.append(f"{corner}: no endpoints of release 1.2")
        lost = 0.0
        for kind, slack, name in frozen_ends:
            if (kind, name) not in at:
                failures.append(f"{corner}: no slack of the ECO at {name} ({kind})")
                continue
            change = at[(kind, name)] - slack
            lost = min(lost, change)
            if change < -args.tolerance:
                failures.append(f"{corner}: {name} {kind} {slack:+.3f} -> {at[(kind, name)]:+.3f} ns")
        print(f"{corner:7} {'release 1.2 worst 20, most lost':32} {'':>12} {lost:+8.3f}")
    for failure in failures:
        print("eco timing check:", failure)
    print("ECO TIMING", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
