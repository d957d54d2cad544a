#!/usr/bin/env python3
"""Bank pipeline trace summary"""

import re
import sys

RULE = re.compile(r'^Rule "([^"]+)"(.*) fired\.$')
PARAMETER = re.compile(r"(\w+): (\w+)")

# Picks made before edge n belong to the operation issued at edge n - 3
# (amount and compare value) or at edge n - 4 (bucket and rounding bits).
FORWARD_DELAY = 3
LOOP_DELAY = 4


def short(value):
    return value.replace("Address_", "W").replace("Bucket_", "b")


def main(path):
    with open(path) as log:
        lines = log.read().splitlines()
    try:
        start = next(i for i, line in enumerate(lines)
                     if "following is the error trace" in line)
    except StopIteration:
        print(f"{path}: no error trace")
        return 1
    message = lines[start + 2].strip()

    slots = []
    pending = {}
    for line in lines[start:]:
        match = RULE.match(line.strip())
        if not match:
            continue
        name = match.group(1)
        values = dict(PARAMETER.findall(match.group(2)))
        if name.startswith("pick"):
            pending.update(values)
            continue
        edge = len(slots)
        if "amount" in pending:
            slots[edge - FORWARD_DELAY]["amount"] = pending["amount"]
            slots[edge - FORWARD_DELAY]["compare"] = pending["compare"]
        if "bucket" in pending:
            slot = slots[edge - LOOP_DELAY]
            slot["bucket"] = short(pending["bucket"])
            slot["rounding"] = "q(target,other)=({},{})".format(
                int(pending["round_target"] == "true"),
                int(pending["round_other"] == "true"))
        pending = {}
        if name == "edge with idle issued":
            slots.append({"kind": "idle"})
        else:
            slots.append({"kind": values["kind"].lower(),
                          "address": short(values["address"])})

    # Drop the trailing idle slots that only drain the pipeline
    while slots and slots[-1]["kind"] == "idle":
        slots.pop()

    print(message)
    for number, slot in enumerate(slots):
        text = slot["kind"]
        if "address" in slot:
            text += " " + slot["address"]
        if "bucket" in slot:
            text += " {} a={} r={} {}".format(slot["bucket"], slot["amount"],
                                             slot["compare"], slot["rounding"])
        print(f"  slot {number}: {text}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
