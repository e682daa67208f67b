#!/usr/bin/env python3
"""Faults for the GDS XOR check (scripts/gds_xor.py)

Makes bad copies of a GDS and checks that the XOR check fails on each
change outside M1 to M5 and V1 to V4 and passes on the rest. With --base,
the copies are made from that file (release 1.1's GDS in make signoff);
without it, from a small layout that this script writes, so that CI can
run it with no build. It also writes two small DEF files, where one net
gains a wire on M3, and checks that the net comparison reports that net
alone. Any unexpected verdict fails the script.
"""

import argparse
import os
import subprocess
import sys

import klayout.db as db

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "..", "..", "scripts", "gds_xor.py")

DEF_TEXT = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
NETS 2 ;
- clk
  + ROUTED M2 ( 1000 1000 ) ( 15000 * ){extra} ;
- data
  + ROUTED M4 ( 1000 5000 ) ( 15000 * ) ;
END NETS
END DESIGN
"""


def synthetic(path):
    """A top with an array of a cell that has shapes on base layers and M1 to M9"""
    layout = db.Layout()
    layout.dbu = 0.00025
    child = layout.create_cell("unit")
    for number, (layer, datatype) in enumerate([(1, 0), (2, 0), (7, 0), (11, 0), (19, 0), (21, 0), (20, 0),
                                                (30, 0), (40, 0), (50, 0), (55, 0), (60, 0), (70, 0), (80, 0), (90, 0)]):
        child.shapes(layout.layer(layer, datatype)).insert(db.Box(0, number * 100, 3000, number * 100 + 60))
    child.shapes(layout.layer(19, 0)).insert(db.Text("A", db.Trans(db.Vector(100, 430))))
    top = layout.create_cell("tiny")
    top.insert(db.CellInstArray(child.cell_index(), db.Trans(), db.Vector(4000, 0), db.Vector(0, 2000), 30, 40))
    layout.write(path)


def variant(base, path, change):
    layout = db.Layout()
    layout.read(base)
    top = layout.top_cells()[0]
    box = top.bbox()
    centre = box.center()
    small = db.Box(centre.x, centre.y, centre.x + 400, centre.y + 400)
    if change == "same":
        pass
    elif change == "rename":
        top.name = top.name + "_x"
    elif change.startswith("label:"):
        layer, datatype = map(int, change.split(":")[1].split("/"))
        top.shapes(layout.layer(layer, datatype)).insert(db.Text("fault", db.Trans(db.Vector(centre.x, centre.y))))
    else:
        layer, datatype = map(int, change.split("/"))
        top.shapes(layout.layer(layer, datatype)).insert(small)
    layout.write(path)


def run(arguments, work, name, expected, extra=()):
    path = os.path.join(work, f"{name}.gds")
    command = [sys.executable, CHECK, arguments.base_file, path, "--threads", str(arguments.threads), *extra]
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    with open(os.path.join(work, f"{name}.log"), "w") as handle:
        handle.write(output)
    good = result.returncode == expected
    print(f"gds-xor-faults: {name}: exit {result.returncode}, expected {expected}: {'ok' if good else 'WRONG'}")
    if not good:
        print(output[-3000:])
    return good, output


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--base", help="GDS to make the bad copies from (default: a small layout written here)")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    if arguments.base:
        arguments.base_file = arguments.base
    else:
        arguments.base_file = os.path.join(arguments.work, "base.gds")
        synthetic(arguments.base_file)

    # name, change, expected exit status
    cases_all = [
        ("same", "same", 0),
        ("m3_box", "30/0", 0),
        ("v4_box", "45/0", 0),
        ("m6_box", "60/0", 1),
        ("v5_box", "55/0", 1),
        ("m9_box", "90/0", 1),
        ("active_box", "11/0", 1),
        ("unnamed_layer_box", "234/0", 1),
        ("m7_label", "label:70/0", 1),
        ("top_renamed", "rename", 1),
    ]
    # Each case XORs the whole file: on a full block, one of each kind
    cases = [case for case in cases_all if not arguments.base or case[0] in ("m3_box", "m6_box", "active_box")]
    good = True
    for name, change, expected in cases:
        variant(arguments.base_file, os.path.join(arguments.work, f"{name}.gds"), change)
        ok, output = run(arguments, arguments.work, name, expected)
        if ok and name == "m3_box" and "M3" not in output.split("layers that differ:")[-1].split("\n")[0].replace(",", " ").split():
            print("gds-xor-faults: m3_box: M3 not listed among the layers that differ: WRONG")
            ok = False
        good = good and ok

    # The net comparison: clk gains an M3 wire, data is unchanged
    # It runs on an equal copy of the base, which the cases above make only
    # without --base.
    if not any(case[0] == "same" for case in cases):
        variant(arguments.base_file, os.path.join(arguments.work, "same.gds"), "same")
    defs = []
    for tag, extra in (("before", ""), ("after", "\n    NEW M3 ( 8000 1000 ) ( * 9000 )")):
        path = os.path.join(arguments.work, f"nets_{tag}.def")
        with open(path, "w") as handle:
            handle.write(DEF_TEXT.format(extra=extra))
        defs.append(path)
    nets = os.path.join(arguments.work, "nets.txt")
    with open(nets, "w") as handle:
        handle.write("clk\ndata\nunrouted\n")
    skip = os.path.join(arguments.work, "skip.txt")
    with open(skip, "w") as handle:
        handle.write("unrouted\n")
    ok, output = run(arguments, arguments.work, "same", 0,
                     ["--nets", nets, "--except", skip, "--def-before", defs[0], "--def-after", defs[1]])
    for line in ("nets compared: 2", "net clk: shapes differ on M3", "net data: same shapes", "with changed shapes: 1"):
        if line not in output:
            print(f"gds-xor-faults: net comparison: no line '{line}': WRONG")
            ok = False
    print(f"gds-xor-faults: net comparison: {'ok' if ok else 'WRONG'}")
    good = good and ok

    if not good:
        print("gds-xor-faults: FAIL")
        sys.exit(1)
    print(f"gds-xor-faults: PASS, {len(cases) + 1} cases")


if __name__ == "__main__":
    main()
