#!/usr/bin/env python3
# Abstract against the supply mesh table

import re
import sys

BLOCKED = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
MESH = ["M8", "M9"]
TOLERANCE = 0.0005


def fail(message):
    print(f"check_abstract: FAIL: {message}")
    sys.exit(1)


def read_mesh_table(path):
    """Read the rows of the table in the Supply mesh section."""
    text = open(path).read()
    section = re.search(r"\nSupply mesh\n-+\n(.*?)(?:\n[^\n]+\n-{3,}\n|\Z)", text, re.S)
    if not section:
        fail(f"{path} has no Supply mesh section")
    rows = {}
    row_pattern = re.compile(
        r"^(M\d)\s+(horizontal|vertical)\s+(VDD|VSS)\s+([0-9.]+) um\s+([0-9.]+) um\s+([xy]) = ([0-9.]+) um\s*$")
    for line in section.group(1).splitlines():
        if not line.startswith("M"):
            continue
        match = row_pattern.match(line)
        if not match:
            fail(f"{path}: cannot read the mesh row '{line}'")
        layer, direction, net, width, pitch, axis, first = match.groups()
        if (direction == "vertical") != (axis == "x"):
            fail(f"{path}: a {direction} strap is placed by {axis}")
        rows[(layer, net)] = (direction, float(width), float(pitch), float(first))
    for layer in MESH:
        for net in ("VDD", "VSS"):
            if (layer, net) not in rows:
                fail(f"{path} gives no {net} straps on {layer}")
    return rows


def read_lef(path):
    """Collect the outline, the shapes of each pin by layer and the blockages."""
    text = open(path).read()
    size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+) ;", text)
    if not size:
        fail(f"{path} has no SIZE")
    outline = (float(size.group(1)), float(size.group(2)))
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)\n  END \1$", text, re.S | re.M):
        pins[name] = shapes_by_layer(body)
    obstruction = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.S)
    if not obstruction:
        fail(f"{path} has no OBS section")
    return outline, pins, shapes_by_layer(obstruction.group(1))


def shapes_by_layer(body):
    shapes = {}
    layer = None
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            shapes.setdefault(layer, [])
        elif words[:1] == ["RECT"]:
            shapes[layer].append(tuple(float(value) for value in words[1:5]))
        elif words[:1] not in (["PORT"], ["END"], ["DIRECTION"], ["USE"], ["SHAPE"], []):
            fail(f"unread LEF line '{line.strip()}'")
    return shapes


def check_blockages(outline, blockages):
    for layer in BLOCKED:
        whole = (0.0, 0.0) + outline
        if not any(all(abs(a - b) < TOLERANCE for a, b in zip(rect, whole)) for rect in blockages.get(layer, [])):
            fail(f"{layer} is not blocked over the whole outline")
    for layer in MESH:
        if blockages.get(layer):
            fail(f"{layer} carries {len(blockages[layer])} blockages")
    print(f"check_abstract: {BLOCKED[0]} to {BLOCKED[-1]} blocked over {outline[0]} by {outline[1]} um, "
          f"{' and '.join(MESH)} without blockages")


def check_straps(layer, net, row, rects):
    direction, width, pitch, first = row
    if not rects:
        fail(f"{net} has no shapes on {layer}")
    centres = []
    for x1, y1, x2, y2 in rects:
        across, along = (x2 - x1, y2 - y1) if direction == "vertical" else (y2 - y1, x2 - x1)
        if abs(across - width) > TOLERANCE or along <= across:
            fail(f"{net} on {layer}: shape {x1} {y1} {x2} {y2} is no {direction} strap {width} um wide")
        centres.append((x1 + x2) / 2 if direction == "vertical" else (y1 + y2) / 2)
    centres.sort()
    for index, centre in enumerate(centres):
        expected = first + index * pitch
        if abs(centre - expected) > TOLERANCE:
            fail(f"{net} on {layer}: strap {index} is centred at {centre:.3f} um, not {expected:.3f} um")
    print(f"check_abstract: {net} on {layer}: {len(centres)} {direction} straps, {width} um wide, "
          f"centred at {first} um plus {pitch} um steps")


def main():
    if len(sys.argv) != 3:
        fail("usage: check_abstract.py ABSTRACT.lef INTEGRATION.rst")
    lef_path, notes_path = sys.argv[1:]
    print(f"check_abstract: {lef_path} against the Supply mesh table of {notes_path}")
    rows = read_mesh_table(notes_path)
    outline, pins, blockages = read_lef(lef_path)
    check_blockages(outline, blockages)

    for name, shapes in pins.items():
        for layer in MESH:
            if shapes.get(layer) and name not in ("VDD", "VSS"):
                fail(f"signal pin {name} has shapes on {layer}")
    for layer in MESH:
        for net in ("VDD", "VSS"):
            check_straps(layer, net, rows[(layer, net)], pins.get(net, {}).get(layer, []))
    print("check_abstract: PASS")


if __name__ == "__main__":
    main()
