#!/usr/bin/env python3
"""Layer-by-layer XOR of two GDS files of one block

A metal stepping goes to the mask shop as GDS. This check flattens both
files in tiles, XORs every layer that either file holds, compares the text
labels, and fails if any layer outside the allowed set differs (by default
M1 to M5 and V1 to V4, the layers that the spare plan gives to a metal
fix). Layer names come from the kit's layer properties, read at run time;
a layer that they do not name is never allowed to differ.

With --nets, it also reads both DEF files with the kit's reader, as the
stream does, and reports for each listed net whether its shapes differ and
how many XOR polygons touch them. That part informs and does not judge.

Exit status: 0 when only allowed layers differ, 1 when another layer, the
top cell or the database unit differs, 2 when the check cannot run.
"""

import argparse
import os
import re
import sys

import klayout.db as db

DEFAULT_ALLOWED = "M1,M2,M3,M4,M5,V1,V2,V3,V4"


def fail(message):
    print(f"gds-xor: cannot run: {message}")
    sys.exit(2)


def kit_layer_names():
    """(layer, datatype) -> (name, purpose) from the kit's layer properties"""
    path = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "KLayout", "asap7.lyp")
    if not os.path.isfile(path):
        fail(f"no layer properties at {path}")
    names = {}
    with open(path) as handle:
        for line in handle:
            match = re.search(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s*(.*?)</name>", line)
            if match:
                names[(int(match[1]), int(match[2]))] = (match[3], match[4].strip() or "-")
    if not names:
        fail(f"no layer names read from {path}")
    return names


def read_gds(path, top_name):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path}: {error}")
    tops = [cell for cell in layout.top_cells()]
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            fail(f"{path}: no cell {top_name}")
    elif len(tops) == 1:
        top = tops[0]
    else:
        fail(f"{path}: {len(tops)} top cells, name one with --top")
    return layout, top


def layer_keys(layout):
    keys = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))
    return keys


def texts(layout, top, key):
    found = set()
    index = layout.find_layer(*key)
    if index is None:
        return found
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found.add((text.string, text.x, text.y))
        iterator.next()
    return found


def tiled_xor(layout_a, top_a, layout_b, top_b, keys, tile_um, threads):
    """Flat XOR of every layer in tiles; returns {key: Region}"""
    processor = db.TilingProcessor()
    processor.dbu = layout_a.dbu
    processor.tile_size(tile_um, tile_um)
    processor.threads = threads
    results = {}
    script = []
    for number, key in enumerate(keys):
        for tag, layout, top in (("a", layout_a, top_a), ("b", layout_b, top_b)):
            index = layout.find_layer(*key)
            if index is None:
                index = layout.layer(*key)
            processor.input(f"{tag}{number}", layout, top.cell_index(), index)
        results[key] = db.Region()
        processor.output(f"o{number}", results[key])
        script.append(f"_output(o{number}, a{number} ^ b{number});")
    processor.queue("\n".join(script))
    processor.execute("gds-xor")
    return {key: region.merged() for key, region in results.items()}


def plain(name):
    """A net name without the DEF's escapes"""
    return name.replace("\\", "") if isinstance(name, str) else name


def read_names(path):
    with open(path) as handle:
        return [plain(line.split()[0]) for line in handle if line.strip() and not line.startswith("#")]


def net_shapes(def_file, nets):
    """Shapes of the named nets, read from a DEF with the kit's reader: {net: {key: Region}}"""
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in ("L", "R", "SL")]
    lefs += [os.path.join(platform, "lef", "fakeram_256x64.lef")]
    options.lefdef_config.lef_files = [path for path in lefs if os.path.isfile(path)]
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_net_names = True
    options.lefdef_config.net_property_name = "net"
    options.lefdef_config.produce_cell_outlines = False
    layout = db.Layout()
    layout.read(def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{def_file}: {len(tops)} top cells")
    wanted = set(nets)
    shapes = {net: {} for net in nets}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        iterator = tops[0].begin_shapes_rec(index)
        iterator.shape_flags = db.Shapes.SAll - db.Shapes.STexts
        while not iterator.at_end():
            shape = iterator.shape()
            net = plain(shape.property("net"))
            if net in wanted and shape.polygon is not None:
                key = (info.layer, info.datatype)
                shapes[net].setdefault(key, db.Region()).insert(shape.polygon.transformed(iterator.trans()))
            iterator.next()
    return shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("before", help="GDS of the base release")
    parser.add_argument("after", help="GDS of the stepping")
    parser.add_argument("--top", help="top cell name (default: the single top cell)")
    parser.add_argument("--allow", default=DEFAULT_ALLOWED, help="layers that may differ (kit names)")
    parser.add_argument("--tile", type=float, default=20.0, help="tile edge in um")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report", help="write the per-layer table here")
    parser.add_argument("--nets", help="file of net names whose shapes are compared net by net")
    parser.add_argument("--except", dest="skip", help="file of net names to leave out of --nets")
    parser.add_argument("--def-before", help="DEF of the base release, for --nets")
    parser.add_argument("--def-after", help="DEF of the stepping, for --nets")
    arguments = parser.parse_args()

    names = kit_layer_names()
    allowed = {name.strip() for name in arguments.allow.split(",") if name.strip()}
    known = {name for name, _ in names.values()}
    unknown = allowed - known
    if unknown:
        fail(f"allowed layers not in the kit's names: {sorted(unknown)}")

    layout_a, top_a = read_gds(arguments.before, arguments.top)
    layout_b, top_b = read_gds(arguments.after, arguments.top)
    failures = []
    if top_a.name != top_b.name:
        failures.append(f"top cells differ: {top_a.name} and {top_b.name}")
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        failures.append(f"database units differ: {layout_a.dbu} and {layout_b.dbu}")
        fail("; ".join(failures))
    if top_a.bbox() != top_b.bbox():
        print(f"gds-xor: extents differ: {top_a.dbbox()} and {top_b.dbbox()}")

    keys = sorted(layer_keys(layout_a) | layer_keys(layout_b))
    if not keys:
        fail("neither file holds a layer")
    print(f"gds-xor: {arguments.before} against {arguments.after}, top {top_a.name}, "
          f"{len(keys)} layers, tiles of {arguments.tile} um, {arguments.threads} threads")
    differences = tiled_xor(layout_a, top_a, layout_b, top_b, keys, arguments.tile, arguments.threads)

    rows = []
    for key in keys:
        name, purpose = names.get(key, (f"{key[0]}/{key[1]}", "not named by the kit"))
        region = differences[key]
        texts_a = texts(layout_a, top_a, key)
        texts_b = texts(layout_b, top_b, key)
        text_changes = len(texts_a ^ texts_b)
        polygons = region.count()
        area = region.area() * layout_a.dbu ** 2
        is_allowed = name in allowed
        if polygons or text_changes:
            verdict = "differs, allowed" if is_allowed else "differs, NOT ALLOWED"
            if not is_allowed:
                box = region.bbox().to_dtype(layout_a.dbu) if polygons else None
                failures.append(f"{name} {purpose} ({key[0]}/{key[1]}): {polygons} polygons, "
                                f"{area:.4f} um2, {text_changes} labels" + (f", within {box}" if box else ""))
        else:
            verdict = "same"
        rows.append((name, purpose, key, polygons, area, text_changes, verdict))

    lines = [f"{'layer':<10} {'purpose':<22} {'gds':>7} {'polygons':>9} {'area um2':>11} {'labels':>7}  verdict"]
    for name, purpose, key, polygons, area, text_changes, verdict in rows:
        lines.append(f"{name:<10} {purpose:<22} {key[0]:>3}/{key[1]:<3} {polygons:>9} {area:>11.4f} {text_changes:>7}  {verdict}")
    changed = [row[0] for row in rows if row[6] != "same"]
    lines.append(f"layers that differ: {', '.join(dict.fromkeys(changed)) or 'none'}")

    if arguments.nets:
        if not (arguments.def_before and arguments.def_after):
            fail("--nets needs --def-before and --def-after")
        nets = read_names(arguments.nets)
        skip = set(read_names(arguments.skip)) if arguments.skip else set()
        missing = skip - set(nets)
        nets = [net for net in nets if net not in skip]
        if not nets:
            fail(f"no net named in {arguments.nets} outside {arguments.skip}")
        lines.append(f"nets compared: {len(nets)} of {arguments.nets}"
                     + (f", leaving out {len(skip)} of {arguments.skip} ({len(missing)} of those not in the first list)" if skip else ""))
        before = net_shapes(arguments.def_before, nets)
        after = net_shapes(arguments.def_after, nets)
        changed_nets = 0
        for net in nets:
            if not before[net] and not after[net]:
                fail(f"net {net} has no shape in either DEF")
            net_keys = sorted(set(before[net]) | set(after[net]))
            diff = {key: (before[net].get(key, db.Region()) ^ after[net].get(key, db.Region())) for key in net_keys}
            touched = [names.get(key, (f"{key[0]}/{key[1]}", ""))[0] for key in net_keys if not diff[key].is_empty()]
            overlap = sum(differences[key].interacting(before[net][key]).count()
                          for key in before[net] if key in differences)
            state = f"shapes differ on {', '.join(touched)}" if touched else "same shapes"
            lines.append(f"net {net}: {state}; {overlap} XOR polygons touch its shapes")
            if touched:
                changed_nets += 1
        lines.append(f"listed nets: {len(nets)}, with changed shapes: {changed_nets}")

    for line in lines:
        print(f"gds-xor: {line}")
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(f"# gds-xor (scripts/gds_xor.py): {arguments.before} against {arguments.after}\n")
            handle.write("\n".join(lines) + "\n")
    if failures:
        for failure in failures:
            print(f"gds-xor: FAIL: {failure}")
        print("gds-xor: FAIL")
        sys.exit(1)
    print(f"gds-xor: PASS, only {', '.join(sorted(allowed))} may differ")


if __name__ == "__main__":
    main()
