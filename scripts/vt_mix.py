#!/usr/bin/env python3
"""Vt mix of a netlist"""

import argparse
import re
import sys
from collections import Counter

KIT_CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(L|R|SL)$")
FLAVOR_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "wand", "wor"}
IDENTIFIER = r"(\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^" + IDENTIFIER + r"\s+(?:#\s*\(.*?\)\s*)?" + IDENTIFIER + r"\s*(?:\[[^\]]*\]\s*)?\(", re.S)
MODULE = re.compile(r"\bmodule\s+" + IDENTIFIER + r"\s*(?:#\s*\(.*?\)\s*)?(?:\(.*?\))?\s*;(.*?)\bendmodule\b", re.S)


class ParseError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_modules(path):
    text = strip_comments(open(path).read())
    modules = {}
    for match in MODULE.finditer(text):
        name = match.group(1).lstrip("\\")
        children = []
        for statement in match.group(2).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in DECLARATIONS:
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise ParseError(f"module {name}: cannot read '{statement[:80]}'")
            children.append(instance.group(1).lstrip("\\"))
        modules[name] = children
    if not modules:
        raise ParseError(f"no module in {path}")
    return modules


def count_cells(modules, top, macros):
    cells = Counter()
    unknown = Counter()
    counts = {}

    # Count each module's leaf cells once, then scale by its instances
    def leaf_counts(module, trail):
        if module in counts:
            return counts[module]
        if module in trail:
            raise ParseError(f"module {module} instantiates itself")
        total = Counter()
        for child in modules[module]:
            if child in modules:
                total.update(leaf_counts(child, trail + [module]))
            else:
                total[child] += 1
        counts[module] = total
        return total

    for cell, number in leaf_counts(top, []).items():
        if KIT_CELL.match(cell) or cell in macros:
            cells[cell] += number
        else:
            unknown[cell] += number
    return cells, unknown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="pollux_thp")
    parser.add_argument("--macro", action="append", default=["fakeram_256x64"])
    parser.add_argument("--max-slvt-pct", type=float, default=25.0)
    args = parser.parse_args()

    print(f"vt_mix: reading {args.netlist}")
    try:
        modules = read_modules(args.netlist)
        if args.top not in modules:
            raise ParseError(f"top module {args.top} not found")
        cells, unknown = count_cells(modules, args.top, set(args.macro))
    except (OSError, ParseError) as error:
        print(f"vt_mix: {error}")
        print("vt_mix: FAIL")
        return 1
    if unknown:
        names = ", ".join(f"{name} ({number})" for name, number in unknown.most_common(5))
        print(f"vt_mix: cells of no known kind: {names}")
        print("vt_mix: FAIL")
        return 1

    # Count standard cells by threshold, leaving out macros and physical cells
    flavors = Counter()
    skipped = Counter()
    for cell, number in cells.items():
        if cell in args.macro:
            skipped["macro"] += number
        elif PHYSICAL.match(cell):
            skipped["physical"] += number
        else:
            flavors[KIT_CELL.match(cell).group(1)] += number
    total = sum(flavors.values())
    if total == 0:
        print("vt_mix: no standard cell found")
        print("vt_mix: FAIL")
        return 1
    print(f"vt_mix: {total} standard cells, {skipped['macro']} macros and {skipped['physical']} physical cells left out")
    for flavor in ("L", "R", "SL"):
        print(f"vt_mix: {FLAVOR_NAMES[flavor]:5s} {flavors[flavor]:7d} cells, {100.0 * flavors[flavor] / total:5.1f}%")

    share = 100.0 * flavors["SL"] / total
    print(f"FIGURE slvt_pct {share:.2f}")
    if share <= args.max_slvt_pct:
        print(f"vt_mix: PASS, SLVT {share:.2f}% of cells, limit {args.max_slvt_pct:.0f}%")
        return 0
    print(f"vt_mix: FAIL, SLVT {share:.2f}% of cells, limit {args.max_slvt_pct:.0f}%")
    return 1


if __name__ == "__main__":
    sys.exit(main())
