#!/usr/bin/env python3
import argparse
import os
import re
import sys

LIMIT = 990
KEYS = ["seed", "load", "mem_latency", "warmup", "window", "offered", "ordered", "ordered_per_kcycle", "passes",
        "backlog_end", "backlog_peak", "held"]

parser = argparse.ArgumentParser()
parser.add_argument("--dir", required=True, help="folder of the runs, seedS_memM.log with .status and .ms beside")
parser.add_argument("--seeds", required=True, help="seeds that were run, separated by spaces")
parser.add_argument("--latencies", required=True, help="memory latencies that were run, separated by spaces")
parser.add_argument("--name", required=True, help="what was simulated, for the verdict line")
arguments = parser.parse_args()


def read(path):
    try:
        with open(path, errors="replace") as handle:
            return [line.rstrip("\n") for line in handle]
    except OSError:
        return None


# one figure line of the form "arrival: key value key value ..."
def figures(lines):
    found = [line for line in lines if line.startswith("arrival:")]
    if len(found) != 1:
        return None
    words = found[0][len("arrival:"):].split()
    if len(words) != 2 * len(KEYS) or words[0::2] != KEYS:
        return None
    if not all(re.fullmatch(r"-?\d+", word) for word in words[1::2]):
        return None
    values = dict(zip(KEYS, (int(word) for word in words[1::2])))
    if values["window"] <= 0:
        return None
    if values["ordered_per_kcycle"] != (values["ordered"] * 1000 + values["window"] // 2) // values["window"]:
        return None
    return values


misses = []
rows = []
setting = None
for seed in arguments.seeds.split():
    for latency in arguments.latencies.split():
        run = f"seed {seed} memory {latency}"
        base = os.path.join(arguments.dir, f"seed{seed}_mem{latency}")
        lines = read(base + ".log")
        status = read(base + ".status")
        milliseconds = read(base + ".ms")
        seconds = f"{int(milliseconds[0]) / 1000:.1f}" if milliseconds and milliseconds[0].isdigit() else "?"
        if lines is None:
            misses.append(f"{run}: no bench output")
            rows.append([seed, latency] + ["missing"] * 6 + [seconds])
            continue
        if not status or not re.fullmatch(r"\d+", status[0]) or status[0] != "0":
            misses.append(f"{run}: the simulation ended with exit status {status[0] if status else 'unknown'}")
        if "BENCH PASS" not in lines:
            misses.append(f"{run}: the bench printed no BENCH PASS")
        for line in [line for line in lines if line.startswith("BENCH FAIL") or line.startswith("%Error")][:3]:
            misses.append(f"{run}: the bench reported: {line}")
        values = figures(lines)
        if values is None:
            misses.append(f"{run}: no arrival line, or one that could not be read")
            rows.append([seed, latency] + ["unread"] * 6 + [seconds])
            continue
        if values["seed"] != int(seed) or values["mem_latency"] != int(latency):
            misses.append(f"{run}: the log is of seed {values['seed']} memory {values['mem_latency']}")
        if values["ordered_per_kcycle"] < LIMIT:
            misses.append(f"{run}: {values['ordered_per_kcycle']} ordered per 1,000 cycles, "
                          f"the specification's limit is {LIMIT}")
        rows.append([seed, latency, values["offered"] * 1000 // values["window"], values["ordered_per_kcycle"],
                     values["passes"] * 1000 // values["window"], values["backlog_end"], values["backlog_peak"],
                     values["held"], seconds])
        setting = (values["load"], values["warmup"], values["window"])

print(f"ordering under random arrival, {arguments.name}, bench run +test=arrival")
print("offered, ordered and passes per 1,000 cycles of the window; backlog in requests")
header = ["seed", "memory", "offered", "ordered", "passes", "backlog", "peak", "held", "run s"]
print("".join(f"{title:>9}" for title in header))
for row in rows:
    print("".join(f"{str(cell):>9}" for cell in row))
if setting:
    print(f"load {setting[0]} per 1,000 cycles, warm-up {setting[1]} cycles, window {setting[2]} cycles, limit {LIMIT}")
print(f"bench output: {arguments.dir}")

for miss in misses:
    print(f"MISS {miss}")
if misses:
    print(f"ordering-arrival {arguments.name}: FAIL")
    sys.exit(1)
print(f"ordering-arrival {arguments.name}: PASS")
