#!/usr/bin/env python3
"""Timing arcs that moved between two releases' Liberty models"""

import argparse
import pathlib
import re
import sys


def read_arcs(path):
    arcs = {}
    pin = None
    depth = 0
    group = None
    timing = None
    table = None
    text = pathlib.Path(path).read_text()
    text = text.replace("\\\n", " ")
    for line in text.splitlines():
        line = line.strip()
        opened = re.match(r'^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
        if opened:
            depth += 1
            kind, name = opened.groups()
            if kind == "pin":
                pin = name
            elif kind == "timing" and pin:
                timing = {"related_pin": "", "timing_type": "combinational"}
                group = depth
            elif timing is not None:
                table = kind
            continue
        if line.startswith("}"):
            if timing is not None and depth == group:
                key = (pin, timing["related_pin"], timing["timing_type"])
                arcs.setdefault(key, {}).update(timing.get("tables", {}))
                timing = None
            elif timing is not None and depth == group + 1:
                table = None
            depth -= 1
            continue
        if timing is None:
            continue
        attribute = re.match(r'^(related_pin|timing_type)\s*:\s*"?([^";]*)"?\s*;', line)
        if attribute:
            timing[attribute.group(1)] = attribute.group(2)
        values = re.match(r'^values\s*\((.*)\)\s*;', line)
        if values and table:
            numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", values.group(1))]
            timing.setdefault("tables", {})[table] = numbers
    if not arcs:
        sys.exit(f"compare-views: no timing arcs in {path}")
    return arcs


parser = argparse.ArgumentParser()
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("--report", type=int, default=10, help="arcs to print, largest move first")
parser.add_argument("--signed", action="store_true",
                    help="also give the range of signed moves (after less before) by clock and kind of table")
arguments = parser.parse_args()

before = read_arcs(arguments.before)
after = read_arcs(arguments.after)
if set(before) != set(after):
    lost = sorted(set(before) - set(after))
    new = sorted(set(after) - set(before))
    print(f"compare-views: arcs differ: {len(lost)} gone, {len(new)} new")
    for key in lost[:5] + new[:5]:
        print(f"compare-views:   {key}")

moves = []
for key in sorted(set(before) & set(after)):
    for table, old in before[key].items():
        new = after[key].get(table)
        if new is None or len(new) != len(old):
            sys.exit(f"compare-views: table {table} of {key} differs in shape")
        largest = max(abs(a - b) for a, b in zip(old, new))
        moves.append((largest, key, table))
moves.sort(reverse=True)
moved = [move for move in moves if move[0] > 0]
print(f"compare-views: {len(before)} arcs, {len(moves)} tables, {len(moved)} moved, "
      f"largest {moves[0][0]:.2f} ps" if moves else "compare-views: no tables")
by_clock = {}
for largest, (pin, related, kind), table in moved:
    clock = related or f"{pin} tree"
    count, most = by_clock.get(clock, (0, 0.0))
    by_clock[clock] = (count + 1, max(most, largest))
for clock, (count, most) in sorted(by_clock.items()):
    print(f"compare-views: {clock}: {count} tables moved, largest {most:.2f} ps")
for largest, (pin, related, kind), table in moved[:arguments.report]:
    print(f"compare-views:   {pin} from {related or '-'} {kind} {table}: {largest:.2f} ps")

# Signed moves by clock and kind of table
# A delay table that grows is a later output, a setup or hold table that
# grows a longer requirement at the pin.
if arguments.signed:
    ranges = {}
    for key in sorted(set(before) & set(after)):
        pin, related, kind = key
        clock = related or f"{pin} tree"
        for table, old in before[key].items():
            if table.endswith("transition"):
                group = "output transition"
            elif table.startswith("cell_") and kind.startswith(("rising", "falling")):
                group = "clock to output"
            elif table.startswith("cell_"):
                group = "insertion delay"
            else:
                group = kind.split("_")[0] + " constraint"
            signed = [b - a for a, b in zip(old, after[key][table])]
            low, high, count = ranges.get((clock, group), (0.0, 0.0, 0))
            ranges[(clock, group)] = (min(low, *signed), max(high, *signed), count + 1)
    for (clock, group), (low, high, count) in sorted(ranges.items()):
        print(f"compare-views: signed {clock}, {group}: {count} tables, from {low:+.2f} to {high:+.2f} ps")
