#!/usr/bin/env python3
# Table of the bench's ordering runs, held to the specification's 990 ordered per 1,000 cycles:
# +test=arrival (requests at random in both lanes) or +test=workload (the planned traffic).
import argparse
import os
import re
import sys

LIMIT = 990
TESTS = {
    "arrival": {
        "check": "ordering-arrival",
        "title": "ordering under random arrival",
        "keys": ["seed", "load", "mem_latency", "warmup", "window", "offered", "ordered", "ordered_per_kcycle",
                 "passes", "backlog_end", "backlog_peak", "held"],
        "units": "offered, ordered and passes per 1,000 cycles of the window; backlog in requests",
        "header": ["seed", "memory", "offered", "ordered", "passes", "backlog", "peak", "held"],
    },
    "workload": {
        "check": "ordering-planned",
        "title": "ordering on the planned traffic",
        "keys": ["seed", "mem_latency", "warmup", "window", "slots", "offered", "ordered", "ordered_per_kcycle",
                 "bank_full", "queue_full", "no_line", "reads", "upgrades", "write_backs", "random_banks"],
        "units": "planned slots, offered and ordered per 1,000 cycles of the window; refused candidates and slots "
                 "with no line in the window; share of each kind among the window's ordered requests",
        "header": ["seed", "memory", "slots", "offered", "ordered", "bank full", "queue full", "no line", "reads %",
                   "upgrades %", "wr-back %"],
    },
}

parser = argparse.ArgumentParser()
parser.add_argument("--test", required=True, choices=sorted(TESTS), help="the bench run that made the logs")
parser.add_argument("--dir", required=True, help="folder of the runs, seedS_memM.log with .status and .ms beside")
parser.add_argument("--seeds", required=True, help="seeds that were run, separated by spaces")
parser.add_argument("--latencies", required=True, help="memory latencies that were run, separated by spaces")
parser.add_argument("--name", required=True, help="what was simulated, for the verdict line")
parser.add_argument("--random-banks", choices=["0", "1"],
                    help="workload only: 1 where the runs sent each request to a bank at random, 0 where in turn")
arguments = parser.parse_args()
if arguments.test == "workload" and arguments.random_banks is None:
    parser.error("--random-banks is needed with --test workload")
test = TESTS[arguments.test]
prefix = "arrival:" if arguments.test == "arrival" else "planned:"


def read(path):
    try:
        with open(path, errors="replace") as handle:
            return [line.rstrip("\n") for line in handle]
    except OSError:
        return None


# one figure line of the form "<prefix> key value key value ..."
def figures(lines):
    found = [line for line in lines if line.startswith(prefix)]
    if len(found) != 1:
        return None
    words = found[0][len(prefix):].split()
    if len(words) != 2 * len(test["keys"]) or words[0::2] != test["keys"]:
        return None
    if not all(re.fullmatch(r"-?\d+", word) for word in words[1::2]):
        return None
    values = dict(zip(test["keys"], (int(word) for word in words[1::2])))
    if values["window"] <= 0:
        return None
    if values["ordered_per_kcycle"] != (values["ordered"] * 1000 + values["window"] // 2) // values["window"]:
        return None
    return values


def per_kcycle(count, window):
    return (count * 1000 + window // 2) // window


def row_of(values):
    window = values["window"]
    if arguments.test == "arrival":
        return [per_kcycle(values["offered"], window), values["ordered_per_kcycle"],
                per_kcycle(values["passes"], window), values["backlog_end"], values["backlog_peak"], values["held"]]
    kinds = values["reads"] + values["upgrades"] + values["write_backs"]
    shares = [f"{100 * values[kind] / kinds:.1f}" if kinds else "none" for kind in ("reads", "upgrades", "write_backs")]
    return [per_kcycle(values["slots"], window), per_kcycle(values["offered"], window), values["ordered_per_kcycle"],
            values["bank_full"], values["queue_full"], values["no_line"]] + shares


# The planned traffic holds only while the bench finds a line for every planned slot and orders
# 25% reads, 50% upgrades and 25% write-backs; a run that drifted from it measured other traffic.
MIX = {"reads": 25, "upgrades": 50, "write_backs": 25}
MIX_TOLERANCE = 3


def traffic_misses(values):
    if arguments.test != "workload":
        return []
    found = []
    if values["no_line"] != 0:
        found.append(f"the bench found no line for {values['no_line']} planned slots of the window, "
                     "so the run did not make the planned traffic")
    kinds = values["reads"] + values["upgrades"] + values["write_backs"]
    for kind, share in MIX.items():
        if kinds == 0 or abs(100 * values[kind] / kinds - share) > MIX_TOLERANCE:
            found.append(f"{kind.replace('_', '-')} are not {share}% of the ordered requests within "
                         f"{MIX_TOLERANCE} points, so the run did not make the planned traffic")
    return found


misses = []
rows = []
setting = None
blank = len(test["header"]) - 2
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
            rows.append([seed, latency] + ["missing"] * blank + [seconds])
            continue
        if not status or not re.fullmatch(r"\d+", status[0]) or status[0] != "0":
            misses.append(f"{run}: the simulation ended with exit status {status[0] if status else 'unknown'}")
        if "BENCH PASS" not in lines:
            misses.append(f"{run}: the bench printed no BENCH PASS")
        for line in [line for line in lines if line.startswith("BENCH FAIL") or line.startswith("%Error")][:3]:
            misses.append(f"{run}: the bench reported: {line}")
        values = figures(lines)
        if values is None:
            misses.append(f"{run}: no {arguments.test} line, or one that could not be read")
            rows.append([seed, latency] + ["unread"] * blank + [seconds])
            continue
        if values["seed"] != int(seed) or values["mem_latency"] != int(latency):
            misses.append(f"{run}: the log is of seed {values['seed']} memory {values['mem_latency']}")
        if arguments.test == "workload" and values["random_banks"] != int(arguments.random_banks):
            misses.append(f"{run}: the log is of random_banks {values['random_banks']}, "
                          f"not {arguments.random_banks}")
        misses.extend(f"{run}: {miss}" for miss in traffic_misses(values))
        if values["ordered_per_kcycle"] < LIMIT:
            misses.append(f"{run}: {values['ordered_per_kcycle']} ordered per 1,000 cycles, "
                          f"the specification's limit is {LIMIT}")
        rows.append([seed, latency] + row_of(values) + [seconds])
        setting = (values.get("load"), values["warmup"], values["window"])

banks = ""
if arguments.test == "workload":
    banks = ", banks at random" if arguments.random_banks == "1" else ", banks in turn"
print(f"{test['title']}{banks}, {arguments.name}, bench run +test={arguments.test}")
print(test["units"])
header = test["header"] + ["run s"]
print("".join(f"{title:>11}" for title in header))
for row in rows:
    print("".join(f"{str(cell):>11}" for cell in row))
if setting:
    load = f"load {setting[0]} per 1,000 cycles, " if setting[0] is not None else ""
    print(f"{load}warm-up {setting[1]} cycles, window {setting[2]} cycles, limit {LIMIT}")
print(f"bench output: {arguments.dir}")

for miss in misses:
    print(f"MISS {miss}")
if misses:
    print(f"{test['check']} {arguments.name}: FAIL")
    sys.exit(1)
print(f"{test['check']} {arguments.name}: PASS")
