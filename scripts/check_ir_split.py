#!/usr/bin/env python3
import json
import re
import sys

# a bank's drop adds to the top's at the bank's supply pins
MAX_TOTAL_PCT = 3.0


def drops(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"{path}: no report to read ({error})")
    check = report["checks"]["ir"]
    if check["status"] not in ("pass", "fail"):
        sys.exit(f"{path}: the ir check is {check['status']}, so it gives no drop")
    found = {}
    for item in check["items"]:
        if not item["name"].startswith("drop/"):
            continue
        match = re.match(r"([0-9.]+) %", item["text"])
        if not match:
            sys.exit(f"{path}: unread item {item['name']}: {item['text']}")
        found[item["name"][len("drop/"):]] = float(match.group(1))
    if not found:
        sys.exit(f"{path}: the ir check names no supply net")
    return report["top"], found


bank_name, bank = drops(sys.argv[1])
top_name, top = drops(sys.argv[2])
if bank_name == top_name:
    sys.exit(f"both reports are of {bank_name}")
if sorted(bank) != sorted(top):
    sys.exit(f"the levels name different supply nets: {bank_name} {sorted(bank)}, {top_name} {sorted(top)}")

misses = 0
for net in sorted(bank):
    total = bank[net] + top[net]
    print(f"{net}: {bank_name} {bank[net]:.3f}% + {top_name} {top[net]:.3f}% = {total:.3f}%, at most {MAX_TOTAL_PCT:.0f}%")
    if total > MAX_TOTAL_PCT:
        misses += 1
if misses:
    print(f"check_ir_split: FAIL, {misses} rails over")
    sys.exit(1)
print("check_ir_split: PASS")
