#!/usr/bin/env python3
# Scan shift simulation

import argparse
import glob
import math
import os
import random
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
SOURCE = os.path.abspath(os.path.join(ROOT, os.environ.get("SOURCE_DIR") or "."))
CHAINS = 8
WINDOW = 512
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def log(message):
    print(f"scan-sim: {message}", flush=True)


def cell_counts(netlist):
    counts = {}
    connected = set()
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((\s*\);)?")
    with open(netlist) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in KEYWORDS:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
                if not match.group(3):
                    connected.add(match.group(1))
    return counts, connected


def clock_gate_model(name):
    return f"""module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
"""


def write_cell_models(cells, connected, work):
    # Convert the kit's Liberty into Verilog
    # Yosys skips the integrated clock gates, whose state table it cannot
    # read, so those get a latch and an AND here.
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    libs = sorted(glob.glob(os.path.join(platform, "lib", "NLDM", "asap7sc7p5t_*_SS_nldm_*.lib*")))
    libs = [lib for lib in libs if re.search(r"_(AO|OA|SIMPLE|INVBUF|SEQ)_(LVT|RVT|SLVT)_SS_", lib)]
    converted = os.path.join(work, "liberty_cells.v")
    reads = "; ".join(f"read_liberty -overwrite -ignore_miss_func -ignore_miss_dir -ignore_miss_data_latch {lib}"
                      for lib in libs)
    subprocess.run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {converted}"], check=True)

    with open(converted) as handle:
        text = handle.read()
    modules = {match.group(1): match.group(0)
               for match in re.finditer(r"^module (\S+)\(.*?^endmodule\n", text, re.M | re.S)}

    models = []
    missing = []
    for cell in sorted(cells):
        if cell.startswith("ICG"):
            models.append(clock_gate_model(cell))
        elif cell in modules:
            models.append(modules[cell])
        elif cell not in connected:
            models.append(f"module {cell} ();\nendmodule\n")
        elif cell != "fakeram_256x64":
            missing.append(cell)
    if missing:
        sys.exit(f"scan-sim: FAIL, no model for {', '.join(missing)}")
    path = os.path.join(work, "cells.v")
    with open(path, "w") as handle:
        handle.write("\n".join(models))
    return path


def compile_bench(netlist, models, work):
    build = os.path.join(work, "obj")
    command = [
        "verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", "4",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
        "--x-initial", "unique", "--x-assign", "unique",
        "--output-split", "20000", "--output-split-cfuncs", "2000",
        "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
        "--Mdir", build, "--top-module", "scan_tb", "-o", "scan_tb",
        models, os.path.join(SOURCE, "tests", "models", "fakeram_256x64.sv"), netlist,
        os.path.join(SOURCE, "tests", "scan", "scan_tb.sv"),
    ]
    with open(os.path.join(work, "build.log"), "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode:
        sys.exit(f"scan-sim: FAIL, the bench did not build (see {work}/build.log)")
    return os.path.join(build, "scan_tb")


def find_chain(sent, seen):
    # Find the delay and polarity at which scan_out repeats scan_in
    # Only the last WINDOW cycles are compared for each candidate length,
    # and every cycle after the chain has filled must agree.
    cycles = len(sent)
    inverted = "".join("1" if bit == "0" else "0" for bit in sent)
    for length in range(1, cycles - WINDOW + 1):
        for polarity, source in ((0, sent), (1, inverted)):
            if seen[length:] == source[:cycles - length]:
                return length, polarity
    return None, None


def stitch_report(netlist, reports=None):
    lengths = {}
    reports = reports or os.path.join(os.path.dirname(os.path.abspath(netlist)), "reports")
    for chain in range(CHAINS):
        path = os.path.join(reports, f"scan_chain{chain}.txt")
        if os.path.exists(path):
            with open(path) as handle:
                lengths[chain] = sum(1 for line in handle if " flop " in line)
    return lengths if len(lengths) == CHAINS else None


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--offsets", default="0,2,-2",
                        help="reg_clk rising edge after core_clk's, in ns, one run each")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--stitch-reports", help="folder of the stitch reports, which must then hold all of them")
    args = parser.parse_args()

    # Read the netlist
    if not os.path.exists(args.netlist):
        sys.exit(f"scan-sim: FAIL, no netlist {args.netlist}")
    os.makedirs(args.work, exist_ok=True)
    log(f"netlist {args.netlist}, bench from {SOURCE}")
    counts, connected = cell_counts(args.netlist)
    flops = sum(count for cell, count in counts.items() if cell.startswith("SDFH"))

    # Leave out the spare flops, which stay out of the chains
    spare_pattern = re.compile(r"^\s*SDFH\w*\s+spare_\w+_flop_\d+\s*\(")
    with open(args.netlist) as handle:
        spares = sum(1 for line in handle if spare_pattern.match(line))
    flops -= spares
    log(f"{spares} spare scan flops left out of the chains")
    lockups = sum(count for cell, count in counts.items() if cell.startswith("DLL"))
    log(f"{sum(counts.values())} cells, {flops} scan flops, {lockups} latches")

    # Build the bench
    log("converting the cell models")
    models = write_cell_models(counts, connected, args.work)
    log("building the bench with Verilator")
    binary = compile_bench(args.netlist, models, args.work)

    # Make one random pattern for each chain
    cycles = math.ceil(flops / CHAINS) * 5 // 4 + WINDOW
    generator = random.Random(args.seed)
    pattern = [generator.getrandbits(CHAINS) for _ in range(cycles)]
    pattern_file = os.path.join(args.work, "pattern.hex")
    with open(pattern_file, "w") as handle:
        handle.writelines(f"{word:02x}\n" for word in pattern)
    sent = ["".join(str(word >> chain & 1) for word in pattern) for chain in range(CHAINS)]

    expected = stitch_report(args.netlist, args.stitch_reports)
    if args.stitch_reports and not expected:
        log(f"FAIL, {args.stitch_reports} does not hold the stitch reports of all {CHAINS} chains")
        return 1
    failures = []
    measured = None
    for offset in [float(value) for value in args.offsets.split(",")]:
        # Shift the pattern through
        log(f"shifting {cycles} cycles, reg_clk {offset:+.1f} ns from core_clk")
        result_file = os.path.join(args.work, f"result_{offset:+.1f}.hex")
        run = subprocess.run([binary, f"+cycles={cycles}", f"+pattern={pattern_file}",
                              f"+result={result_file}", f"+reg_offset={offset}"],
                             capture_output=True, text=True)
        if run.returncode or not os.path.exists(result_file):
            print(run.stdout + run.stderr)
            failures.append(f"the simulation at {offset:+.1f} ns stopped")
            continue
        with open(result_file) as handle:
            words = [int(line, 16) for line in handle if line.strip()]
        if len(words) != cycles:
            failures.append(f"{len(words)} of {cycles} cycles recorded at {offset:+.1f} ns")
            continue

        # Compare each scan_out with its own scan_in
        lengths = []
        for chain in range(CHAINS):
            seen = "".join(str(word >> chain & 1) for word in words)
            length, polarity = find_chain(sent[chain], seen)
            if length is None:
                print(f"  chain {chain}: FAIL, scan_out[{chain}] never repeats scan_in[{chain}]")
                failures.append(f"chain {chain} does not shift at {offset:+.1f} ns")
                lengths.append(None)
                continue
            inverting = "inverted" if polarity else "not inverted"
            status = "ok"
            if polarity != length % 2:
                status = "FAIL, the polarity does not match the count of QN stages"
                failures.append(f"chain {chain} polarity at {offset:+.1f} ns")
            elif expected and expected[chain] != length:
                status = f"FAIL, the stitch report gives {expected[chain]}"
                failures.append(f"chain {chain} length at {offset:+.1f} ns")
            print(f"  chain {chain}: {length} flops, {inverting}, {status}")
            lengths.append(length)
        if measured is None:
            measured = lengths
        elif lengths != measured:
            failures.append(f"chain lengths differ at {offset:+.1f} ns")

    # Check that the chains hold every scan flop and are balanced
    if measured and None not in measured:
        total = sum(measured)
        spread = 100.0 * (max(measured) - min(measured)) / max(measured)
        log(f"{total} flops in {CHAINS} chains, {min(measured)} to {max(measured)} long, {spread:.1f}% apart")
        if total != flops:
            failures.append(f"the chains hold {total} of {flops} scan flops")
        if spread > 10.0:
            failures.append(f"the chains are {spread:.1f}% apart")
    if expected:
        log("lengths compared with the stitch report")

    if failures:
        log("FAIL: " + "; ".join(failures))
        return 1
    log("PASS, every chain shifts")
    return 0


if __name__ == "__main__":
    sys.exit(main())
