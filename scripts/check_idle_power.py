#!/usr/bin/env python3
import argparse
import json
import sys

MAX_IDLE_SHARE = 15.0
RUNS = {"idle": "test=idle", "workload": "test=workload"}


# standard-cell power: the total less the macros (SRAMs, and a hardened block's own run) and pads
def cell_power_mw(path, kind):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"{path}: no report to read ({error})")
    check = report["checks"]["power"]
    if check["status"] != "pass":
        sys.exit(f"{path}: the power check is {check['status']}, so its figures are not usable")
    total = next(item["text"] for item in check["items"] if item["name"] == "total")
    if f"on the run {RUNS[kind]}," not in total:
        sys.exit(f"{path}: expected the run {RUNS[kind]}, found: {total}")
    figures = {name: figure["value"] for name, figure in check["figures"].items()}
    return report["top"], figures["power_mw"] - figures["macro_power_mw"] - figures["pad_power_mw"]


parser = argparse.ArgumentParser()
parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("IDLE", "WORKLOAD", "COPIES"),
                    help="a level's idle and workload report.json and its number of copies in the slice")
arguments = parser.parse_args()

idle_total = 0.0
load_total = 0.0
for idle_report, load_report, copies in arguments.level:
    name, idle = cell_power_mw(idle_report, "idle")
    _, load = cell_power_mw(load_report, "workload")
    print(f"{name}: standard-cell power {idle:.3f} mW idle, {load:.3f} mW under the workload, {copies} in the slice")
    idle_total += int(copies) * idle
    load_total += int(copies) * load

if load_total <= 0:
    sys.exit(f"workload power is {load_total:.3f} mW, which can't be compared against")
share = 100.0 * idle_total / load_total
print(f"slice: {idle_total:.3f} mW idle against {load_total:.3f} mW, {share:.1f}%, at most {MAX_IDLE_SHARE:.0f}%")
if share > MAX_IDLE_SHARE:
    print("check_idle_power: FAIL")
    sys.exit(1)
print("check_idle_power: PASS")
