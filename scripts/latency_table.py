#!/usr/bin/env python3
import argparse
import re
import sys

BANKS = 4
LIMITS = {"buffered_read": 9, "credit_return": 4}
TITLES = {"buffered_read": "buffered read", "credit_return": "credit return"}

parser = argparse.ArgumentParser()
parser.add_argument("log", help="the bench's output of +test=latency")
parser.add_argument("--name", required=True, help="what was simulated, for the verdict line")
parser.add_argument("--status", type=int, required=True, help="exit status of the simulation")
parser.add_argument("--design", action="append", default=[], help="a file that was simulated, printed under the table")
arguments = parser.parse_args()

misses = []
try:
    with open(arguments.log, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]
except OSError as error:
    lines = []
    misses.append(f"no bench output to read ({error})")

# verdict of the run
if arguments.status != 0:
    misses.append(f"the simulation ended with exit status {arguments.status}"
                  + (", its time limit" if arguments.status == 124 else ""))
if "BENCH PASS" not in lines:
    misses.append("the bench printed no BENCH PASS")
failures = [line for line in lines if line.startswith("BENCH FAIL") or line.startswith("%Error")]
for line in failures[:5]:
    misses.append(f"the bench reported: {line}")

# figures of each bank
figures = {}
for line in lines:
    match = re.match(r"^bank (\d+) latency: (buffered read|credit return) (-?\d+) cycles$", line)
    if match:
        figures[(int(match.group(1)), match.group(2).replace(" ", "_"))] = int(match.group(3))

print(f"latency {arguments.name}, bench run +test=latency")
print(f"{'bank':<6}{'buffered read':>15}{'credit return':>15}")
for bank in range(BANKS):
    cells = []
    for kind in LIMITS:
        value = figures.get((bank, kind))
        if value is None:
            cells.append("missing")
            misses.append(f"bank {bank} has no {TITLES[kind]} figure")
        else:
            cells.append(str(value))
            if value < 0 or value > LIMITS[kind]:
                misses.append(f"bank {bank} {TITLES[kind]} takes {value} cycles, the specification's limit is "
                              f"{LIMITS[kind]}")
    print(f"{bank:<6}{cells[0]:>15}{cells[1]:>15}")
print(f"{'limit':<6}{LIMITS['buffered_read']:>15}{LIMITS['credit_return']:>15}")
for path in arguments.design:
    print(f"simulated: {path}")
print(f"bench output: {arguments.log}")

for miss in misses:
    print(f"MISS {miss}")
if misses:
    print(f"latency {arguments.name}: FAIL")
    sys.exit(1)
print(f"latency {arguments.name}: PASS")
