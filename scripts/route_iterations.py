#!/usr/bin/env python3
"""Detailed route iterations: markers left, elapsed and CPU time of each."""
import re
import sys


def main(path):
    iteration = None
    rows = []
    with open(path) as log:
        for line in log:
            start = re.search(r"DRT-0195\] Start (\d+)\w* (.*) iteration", line)
            if start:
                iteration = (int(start.group(1)), start.group(2))
                continue
            markers = re.search(r"DRT-0199\]\s+Number of violations = (\d+)", line)
            if markers and iteration is not None:
                count = int(markers.group(1))
                continue
            times = re.search(r"DRT-0267\] cpu time = ([0-9:]+), elapsed time = ([0-9:]+)", line)
            if times and iteration is not None:
                rows.append((*iteration, count, times.group(2), times.group(1)))
                iteration = None
    if not rows:
        print(f"FAIL route_iterations: no detailed route iteration in {path}")
        return 1
    print(f"{'Iteration':>9}  {'Kind':<14} {'Markers':>8}  {'Elapsed':>8}  {'CPU':>8}")
    for number, kind, count, elapsed, cpu in rows:
        print(f"{number:>9}  {kind:<14} {count:>8}  {elapsed:>8}  {cpu:>8}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
