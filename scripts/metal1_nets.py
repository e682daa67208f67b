#!/usr/bin/env python3
"""Nets whose wires differ between two DEF files"""

import argparse
import re
import sys


def read_nets(path, section):
    nets = {}
    inside = False
    name = None
    lines = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                if re.match(rf"^{section} \d+ ;", line):
                    inside = True
                continue
            if line.startswith(f"END {section}"):
                break
            if line.lstrip().startswith("- "):
                name = line.split()[1]
                lines = [line.rstrip()]
            elif name is not None:
                lines.append(line.rstrip())
            if name is not None and line.rstrip().endswith(";"):
                nets[name] = "\n".join(lines)
                name = None
    if not inside:
        sys.exit(f"metal1-nets: no {section} section in {path}")
    return nets


def wires(text):
    body = text.split("\n", 1)[1] if "\n" in text else ""
    routed = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b", body, maxsplit=1)
    return routed[1] if len(routed) > 1 else ""


def layers(text):
    return set(re.findall(r"\b(M\d|V\d)\b", text))


parser = argparse.ArgumentParser()
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("--list", help="write the changed nets here")
arguments = parser.parse_args()

changed = []
used_layers = set()
for section in ("SPECIALNETS", "NETS"):
    before = read_nets(arguments.before, section)
    after = read_nets(arguments.after, section)
    print(f"metal1-nets: {section}: {len(before)} before, {len(after)} after")
    for name in sorted(set(before) | set(after)):
        old = wires(before.get(name, "- x\n"))
        new = wires(after.get(name, "- x\n"))
        if old != new:
            changed.append((section, name))
            used_layers |= layers(old) | layers(new)

for section, name in changed:
    print(f"metal1-nets: {section} {name} changed")
print(f"metal1-nets: {len(changed)} nets with changed wires, on {', '.join(sorted(used_layers)) or 'no layer'}")
if arguments.list:
    with open(arguments.list, "w") as handle:
        for section, name in changed:
            handle.write(f"{name}\n")
