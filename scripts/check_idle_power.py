#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys
import tomllib

MAX_IDLE_SHARE = 15.0
RUNS = {"idle": "test=idle", "workload": "test=workload"}
PARTS = {"porlock_ha": "spine", "ha_bank": "bank"}


def fail(text):
    print(f"MISS {text}")
    print("check_idle_power: FAIL")
    sys.exit(1)


# one power run: standard-cell power is the total less the macros (SRAMs, and a hardened block's
# own run) and pads
def read_run(path, kind):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"{path}: no report to read ({error})")
    try:
        check = report["checks"]["power"]
        if check["status"] != "pass":
            fail(f"{path}: the power check is {check['status']}, so its figures are not usable")
        total = next(item["text"] for item in check["items"] if item["name"] == "total")
        figures = {name: figure["value"] for name, figure in check["figures"].items()}
        top = report["top"]
        notes = check.get("notes", [])
        databases = [name for name in report.get("inputs", {}) if name.endswith(".odb")]
    except (KeyError, TypeError, StopIteration) as error:
        fail(f"{path}: the power check lacks {error}")
    if f"on the run {RUNS[kind]}," not in total:
        fail(f"{path}: expected the run {RUNS[kind]}, found: {total}")
    window = next((match.group(1, 2) for match in map(re.compile(r"activity is counted from (\S+) to (\S+) ns").search, notes)
                   if match), None)
    if window is None:
        fail(f"{path}: the report gives no window of activity")
    return {
        "top": top,
        "run": RUNS[kind],
        "window": f"{window[0]} to {window[1]} ns",
        "cells": figures["power_mw"] - figures["macro_power_mw"] - figures["pad_power_mw"],
        "macros": figures["macro_power_mw"],
        "database": ", ".join(f"{name} ({report['inputs'][name][:12]})" for name in databases) or "not recorded",
        "instances": os.path.join(os.path.dirname(path), "power", "instances.tsv"),
    }


# the SRAMs' own Liberty power, by cell, from the run's instance list
def sram_liberty_mw(run, cells):
    found = {cell: [0, 0.0] for cell in cells}
    try:
        with open(run["instances"]) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                if row["cell"] in found:
                    found[row["cell"]][0] += 1
                    found[row["cell"]][1] += 1000.0 * float(row["total_w"])
    except (OSError, KeyError, ValueError) as error:
        return None, f"{run['instances']}: no instance list to read ({error})"
    return found, None


parser = argparse.ArgumentParser()
parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("IDLE", "WORKLOAD", "COPIES"),
                    help="a level's idle and workload report.json and its number of copies in the slice")
parser.add_argument("--sram-limits", help="limits file whose [power] macro_mw gives the SRAMs' power at full load")
arguments = parser.parse_args()

sram_mw = {}
if arguments.sram_limits:
    try:
        with open(arguments.sram_limits, "rb") as handle:
            sram_mw = tomllib.load(handle)["power"]["macro_mw"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        fail(f"{arguments.sram_limits}: no SRAM power to read ({error})")

levels = []
for idle_report, load_report, copies in arguments.level:
    idle = read_run(idle_report, "idle")
    load = read_run(load_report, "workload")
    if idle["top"] != load["top"]:
        fail(f"the idle run is of {idle['top']} and the workload run of {load['top']}")
    levels.append((PARTS.get(idle["top"], idle["top"]), int(copies), idle, load))

idle_total = sum(copies * idle["cells"] for _, copies, idle, _ in levels)
load_total = sum(copies * load["cells"] for _, copies, _, load in levels)
if load_total <= 0:
    fail(f"workload power is {load_total:.3f} mW, which can't be compared against")
share = 100.0 * idle_total / load_total

# standard cells by part
print("standard-cell power (mW), mode func, corner TT")
print(f"{'part':<18}{'copies':>7}{'idle':>10}{'workload':>10}{'idle share':>12}")
for part, copies, idle, load in levels:
    print(f"{part + ' (' + idle['top'] + ')':<18}{copies:>7}{copies * idle['cells']:>10.3f}{copies * load['cells']:>10.3f}"
          f"{100.0 * idle['cells'] / load['cells'] if load['cells'] > 0 else 0.0:>11.1f}%")
print(f"{'slice':<18}{'':>7}{idle_total:>10.3f}{load_total:>10.3f}{share:>11.1f}%")
print()

# where each figure comes from
print("runs")
for part, _, idle, load in levels:
    for run in (idle, load):
        print(f"  {part}: {run['run']}, activity from {run['window']}, {run['cells']:.3f} mW a copy, "
              f"database {run['database']}")
print()

# SRAMs, outside the standard-cell share
if sram_mw:
    print("SRAMs (estimate, not part of the share)")
    print(f"{'cell':<20}{'count':>6}{'Liberty idle':>14}{'Liberty workload':>18}{'specification':>15}")
    for part, copies, idle, load in levels:
        idle_cells, error = sram_liberty_mw(idle, sram_mw)
        load_cells, load_error = sram_liberty_mw(load, sram_mw)
        if error or load_error:
            print(f"  {part}: {error or load_error}")
            continue
        for cell, full_load in sram_mw.items():
            count = copies * load_cells[cell][0]
            if count == 0:
                continue
            print(f"{cell:<20}{count:>6}{copies * idle_cells[cell][1]:>14.3f}{copies * load_cells[cell][1]:>18.3f}"
                  f"{count * full_load:>15.3f}")
        added = sum(count * sram_mw[cell] for cell, (count, _) in load_cells.items())
        rest = load["macros"] - sum(power for _, power in load_cells.values())
        if abs(rest - added) > 0.01:
            print(f"  note: {part}'s workload macro power ({load['macros']:.3f} mW) is not its SRAMs' Liberty "
                  f"figure plus the specification's {added:.3f} mW")
    print("The specification gives each SRAM's power at full load only. Sign-off adds it to every SRAM in both runs,")
    print("beside the kit's Liberty figures, so neither column is a measured SRAM power.")
    print()

print(f"slice: {idle_total:.3f} mW idle against {load_total:.3f} mW, {share:.1f}%, at most {MAX_IDLE_SHARE:.0f}%")
if share > MAX_IDLE_SHARE:
    print("check_idle_power: FAIL")
    sys.exit(1)
print("check_idle_power: PASS")
