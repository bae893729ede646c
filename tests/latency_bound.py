#!/usr/bin/env python3
"""Judge the one-lane latency_bound run against the bound of 14 and signoff/pending."""

import re
import sys

KEY = "latency_bound_2k"
BOUND = 14

SUMMARY = re.compile(r"^BOUND (\d+) words, (\d+) carrier latencies over (\d+), worst (\d+) cycles "
                     r"\(carrier (\d+)\)$")
MISS = re.compile(r"^BOUND MISS carrier (\d+) beat (\d+) left (\d+) cycles after its bin$")
OVER = re.compile(r"^BENCH FAIL (\d+) carrier latencies over the bound of (\d+) ")


def pending_row(path):
    with open(path) as rows:
        for line in rows:
            fields = line.split(None, 1)
            if fields and fields[0] == KEY:
                return fields[1].strip() if len(fields) > 1 else ""
    return None


def main():
    if len(sys.argv) != 4:
        print("usage: latency_bound.py RUN_LOG STATUS PENDING")
        return 1
    log_path, status, pending_path = sys.argv[1], int(sys.argv[2]), sys.argv[3]
    with open(log_path) as log:
        lines = [line.rstrip("\n") for line in log]

    summaries = [match for match in map(SUMMARY.match, lines) if match]
    fails = [line for line in lines if line.startswith("BENCH FAIL")]
    passed = "BENCH PASS" in lines
    if len(summaries) != 1:
        print(f"latency-bound: FAIL, {len(summaries)} summary lines in {log_path}, not one")
        return 1
    words, misses, bound, worst, carrier = map(int, summaries[0].groups())
    if bound != BOUND or words == 0:
        print(f"latency-bound: FAIL, the run read {words} words against a bound of {bound}")
        return 1
    for line in lines:
        if MISS.match(line):
            print(line)

    if misses == 0:
        if status != 0 or not passed or fails:
            print(f"latency-bound: FAIL, the run did not pass (status {status})")
            for line in fails:
                print(line)
            return 1
    else:
        over = [match for match in map(OVER.match, fails) if match]
        if status == 0 or passed or len(fails) != 1 or not over or int(over[0].group(1)) != misses:
            print(f"latency-bound: FAIL, the run failed for another reason (status {status})")
            for line in fails:
                print(line)
            return 1

    print(f"latency-bound: {words} words, {misses} carrier latencies over {BOUND}, "
          f"worst {worst} cycles (carrier {carrier})")
    row = pending_row(pending_path)
    if misses == 0:
        if row is not None:
            print(f"latency-bound: FAIL, nothing misses the bound but {KEY} is listed in {pending_path}")
            return 1
        print("latency-bound: PASS")
        return 0
    if row is None:
        print(f"latency-bound: FAIL, the bound of {BOUND} is missed and {KEY} is not listed in {pending_path}")
        return 1
    if f"{worst} cycles" not in row:
        print(f"latency-bound: FAIL, the row {KEY} does not give the worst figure of {worst} cycles")
        return 1
    print(f"OPEN {KEY}: worst carrier {worst} cycles against the bound of {BOUND}, listed in {pending_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
