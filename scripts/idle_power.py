#!/usr/bin/env python3
"""Idle-to-full-load standard-cell power"""

import hashlib
import json
import os
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SOURCE = (ROOT / (os.environ.get("SOURCE_DIR") or ".")).resolve()
DESIGN_JSON = SOURCE / (os.environ.get("DESIGN_JSON") or "design.json")
sys.path.insert(0, str(ROOT / "tests" / "scan"))
from run_scan_sim import cell_counts, write_cell_models  # noqa: E402

LIMIT_PCT = 15.0
SCOPE = "pollux_thp_power_tb/bench/dut"
WINDOWS = {"sleep": ("sleep_from_ns", "sleep_to_ns"), "workload": ("steady_from_ns", "steady_to_ns")}
SCENES = {"SS": "slow", "FF": "fast"}
SAIF_NAME = r"[A-Za-z_][A-Za-z0-9_$\[\]\\.]*"
SIMULATION_TIMEOUT_S = 3600


class CheckError(Exception):
    pass


def say(message):
    print(f"idle_power: {message}", flush=True)


def power_scene():
    limits = tomllib.loads((ROOT / "signoff" / "pollux_thp.limits.toml").read_text())
    corner = limits.get("power", {}).get("corner")
    if corner not in SCENES:
        raise CheckError(f"the limits give power corner {corner!r}, which no scene of the flow loads")
    say(f"power judged at {corner}, scene {SCENES[corner]}")
    return SCENES[corner]


def netlist_cells(netlist):
    counts, connected = cell_counts(netlist)
    if not counts:
        raise CheckError(f"no cell instance found in {netlist}")
    return counts, connected


def build_bench(netlist, out_dir):
    design = json.loads(DESIGN_JSON.read_text())
    models = [ROOT / name for macro in design["macros"] for name in macro["model"]]
    bench = [ROOT / name for name in design["bench"]["files"]]
    wrapper = SOURCE / "tests" / "power" / "pollux_thp_power_tb.sv"
    sources = models + [netlist] + bench + [wrapper]
    for source in sources:
        if not source.is_file():
            raise CheckError(f"missing {source}")

    # Reuse the bench only if it was built from these very files
    binary = out_dir / "obj" / "Vpollux_thp_power_tb"
    stamp = out_dir / "bench.stamp"
    digest = hashlib.md5()
    for source in sources + [Path(__file__)]:
        status = source.stat()
        digest.update(f"{source.resolve()} {status.st_size} {status.st_mtime_ns}\n".encode())
    if binary.is_file() and stamp.is_file() and stamp.read_text().strip() == digest.hexdigest():
        say(f"bench up to date in {binary}")
        return binary
    if stamp.exists():
        stamp.unlink()

    # Convert the kit's cells that the netlist uses
    counts, connected = netlist_cells(netlist)
    flops = sum(count for cell, count in counts.items() if cell.startswith(("SDF", "DFF")))
    gates = sum(count for cell, count in counts.items() if cell.startswith("ICG"))
    unconnected = sum(count for cell, count in counts.items() if cell not in connected)
    say(f"{netlist}: {sum(counts.values())} cells ({unconnected} without connections), {flops} flops, "
        f"{gates} clock gates")
    say("converting the kit's Liberty cells to Verilog models")
    try:
        cells = Path(write_cell_models(counts, connected, str(out_dir)))
    except SystemExit as stop:
        raise CheckError(f"cell models: {stop.code}") from None

    # Build the gate-level bench with Verilator
    # The netlist takes the place of the RTL top, so the bench and its wrapper are
    # unchanged. Gate optimization is off because Verilator 5.046 otherwise stops
    # with an internal error (V3Localize) on this bench once the netlist is traced.
    say("building the gate-level bench with Verilator, log in " + str(out_dir / "build.log"))
    started = time.monotonic()
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", "4",
               "--trace-saif", "--trace-underscore", "-fno-gate",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
               "--x-initial", "unique", "--x-assign", "unique",
               "--output-split", "20000", "--output-split-cfuncs", "2000",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
               "--top-module", "pollux_thp_power_tb", "-Mdir", str(out_dir / "obj"),
               str(cells)] + [str(source) for source in sources]
    with open(out_dir / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT).returncode != 0:
            raise CheckError(f"Verilator build failed, see {out_dir / 'build.log'}")
    if not binary.is_file():
        raise CheckError(f"Verilator made no {binary}")
    stamp.write_text(digest.hexdigest() + "\n")
    say(f"bench built in {time.monotonic() - started:.0f} s")
    return binary


def run_bench(binary, arguments, log_path):
    # Run in the source folder, since the bench opens its cases by paths under it
    started = time.monotonic()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run([str(binary)] + arguments, stdout=log, stderr=subprocess.STDOUT, cwd=SOURCE,
                                    timeout=SIMULATION_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            raise CheckError(f"the bench ran past {SIMULATION_TIMEOUT_S} s, see {log_path}") from None
    if result.returncode != 0:
        raise CheckError(f"the bench exited with status {result.returncode}, see {log_path}")
    say(f"  {' '.join(arguments[:1])} took {time.monotonic() - started:.0f} s")
    return log_path.read_text()


def core_period():
    design = json.loads(DESIGN_JSON.read_text())
    return next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "core_clk")


def window_activity(binary, window, out_dir):
    test = f"+test={window}"
    period = f"+period_ns={core_period()}"
    from_key, to_key = WINDOWS[window]

    # Run the test to its end on the netlist
    say(f"running {test} on the netlist for its verdict and window")
    log_path = out_dir / f"{window}_bench.log"
    text = run_bench(binary, [test, period], log_path)
    if "BENCH PASS" not in text or "BENCH FAIL" in text:
        raise CheckError(f"{test} did not pass on the netlist, see {log_path}")
    say(f"{test} passes on the netlist")
    figures = dict(re.findall(r"^FIGURE (\w+) ([-\d.]+)$", text, re.M))
    if from_key not in figures or to_key not in figures:
        raise CheckError(f"{test} printed no {from_key} and {to_key}")
    start = float(figures[from_key])
    end = float(figures[to_key])
    say(f"{window} window {start:.1f} to {end:.1f} ns ({end - start:.1f} ns)")

    # Repeat the run and dump every net over the window
    saif = out_dir / f"{window}.saif"
    if saif.exists():
        saif.unlink()
    log_path = out_dir / f"{window}_dump.log"
    say(f"running {test} again, dumping the window")
    text = run_bench(binary, [test, period, f"+dump_file={saif}", f"+dump_from_ns={start}", f"+dump_to_ns={end}"],
                     log_path)
    if "POWER dump to" not in text or "POWER FAIL" in text or "BENCH FAIL" in text or not saif.is_file():
        raise CheckError(f"no activity dumped for {test}, see {log_path}")
    repeated = re.search(rf"^FIGURE {from_key} ([-\d.]+)$", text, re.M)
    if repeated and repeated.group(1) != figures[from_key]:
        raise CheckError(f"the dump run of {test} moved the window to {repeated.group(1)} ns, see {log_path}")
    fix_activity(saif, start, end)
    check_clock_rate(saif, end - start)
    say(f"{window} activity in {saif} ({saif.stat().st_size / 1e6:.1f} MB)")
    return saif


def fix_activity(saif, start, end):
    """Keep the design's part of the dump, timed over the window, in names OpenSTA reads."""
    # Verilator counts the SAIF duration and each net's T0 from time zero, not from
    # the $dumpvars call, while T1 and TC cover the window only. Both are set to the
    # window so that OpenSTA divides by the right time.
    with open(saif) as source:
        lines = source.read().splitlines()
    header = []
    while lines and not lines[0].lstrip().startswith("(INSTANCE"):
        header.append(lines.pop(0))
    header = "\n".join(header)
    unit = re.search(r"\(TIMESCALE\s+1(ps|ns)\)", header)
    old = re.search(r"\(DURATION\s+(\d+)\)", header)
    if not unit or not old:
        raise CheckError(f"cannot read the time scale and duration of {saif}")
    window = round((end - start) * (1000.0 if unit.group(1) == "ps" else 1.0))
    if int(old.group(1)) < window:
        raise CheckError(f"the duration of {saif} is shorter than the window")

    # Cut out the design's instance
    # Everything beside it is dropped, because OpenSTA's SAIF reader rejects the
    # bench's package, which Verilator puts beside the top as a second instance.
    path = []
    body = []
    counts = {"cells": 0, "nets": 0, "dropped": 0}
    for line in lines:
        text = line.strip()
        instance = re.match(r"^\(INSTANCE (\S+)$", text)
        if instance:
            path.append(instance.group(1))
            if path[:3] == ["pollux_thp_power_tb", "bench", "dut"]:
                body.append(instance_line(instance.group(1)))
                counts["cells"] += len(path) == 4
            continue
        inside = path[:3] == ["pollux_thp_power_tb", "bench", "dut"]
        if text == "(NET":
            path.append(None)
        elif text == ")":
            if not path:
                continue
            path.pop()
        elif inside:
            body.append(net_line(text, window, saif, counts))
            continue
        if inside:
            body.append(text)
    body = [line for line in body if line]
    if not body or counts["cells"] == 0:
        raise CheckError(f"no cell of the design in {saif}")

    header = header.replace(old.group(0), f"(DURATION {window})", 1)
    saif.write_text(header + "\n(INSTANCE pollux_thp_power_tb\n(INSTANCE bench\n" + "\n".join(body) + "\n)\n)\n)\n")
    say(f"SAIF duration set from {old.group(1)} to the window, {window} {unit.group(1)}")
    say(f"{counts['cells']} cells and {counts['nets']} pins and ports kept, "
        f"{counts['dropped']} nets inside the design dropped")


def check_clock_rate(saif, window_ns):
    """Check that the dump gives core_clk its own rate over the window."""
    period = core_period()
    toggles = re.search(r"^\(core_clk \(T0 \d+\).*\(TC (\d+)\)\)$", saif.read_text(), re.M)
    if not toggles:
        raise CheckError(f"no core_clk port in {saif}")
    ratio = int(toggles.group(1)) * period / (2.0 * window_ns)
    say(f"core_clk toggles {toggles.group(1)} times, {ratio:.4f} of its rate over the window")
    if abs(ratio - 1.0) > 0.001:
        raise CheckError("the dump does not cover the window at the clock's rate")


def instance_line(name):
    # OpenSTA's SAIF lexer stops a name at a slash, and the flat netlist's names
    # hold the RTL hierarchy in slashes. The reader takes an instance's name from
    # the quoted string of the (INSTANCE "name" path) form instead, which may hold
    # any character.
    if re.fullmatch(SAIF_NAME, name):
        return f"(INSTANCE {name}"
    quoted = name.replace("\\", "\\\\").replace('"', '\\"')
    return f'(INSTANCE "{quoted}" {re.sub(r"[^A-Za-z0-9_]", "_", name)}'


def net_line(text, window, saif, counts):
    match = re.match(r"^\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\)(.*)\)$", text)
    if not match:
        raise CheckError(f"cannot read the line {text!r} of {saif}")
    name = match.group(1)

    # Drop the nets between cells, which OpenSTA would not find on the top level
    # anyway, and which the cells' own pins already carry.
    if not re.fullmatch(SAIF_NAME, name):
        counts["dropped"] += 1
        return ""
    high, floating, unknown = (int(match.group(index)) for index in (2, 3, 4))
    if high + floating + unknown > window:
        raise CheckError(f"{name} in {saif} is high, floating or unknown for longer than the window")
    counts["nets"] += 1
    return f"({name} (T0 {window - high - floating - unknown}) (T1 {high}) (TZ {floating}) (TX {unknown}){match.group(5)})"


def window_power(window, saif, database, netlist_cells, scene, out_dir):
    environment = dict(os.environ, WINDOW=window, ACTIVITY=str(saif), ACTIVITY_SCOPE=SCOPE,
                       NETLIST_CELLS=str(netlist_cells),
                       DATABASE=str(database), OWN_DIR=str(out_dir), POWER_SCENE=scene,
                       LOG_NAME=f"{window}_power")
    environment.setdefault("NUM_CORES", "4")
    started = time.monotonic()
    result = subprocess.run([str(ROOT / "scripts" / "run_openroad.sh"), "idle_power",
                             str(ROOT / "scripts" / "idle_power.tcl")], env=environment, cwd=ROOT,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    for line in result.stdout.splitlines():
        if line.startswith("idle_power:") or "ERROR" in line:
            print(f"  {line}", flush=True)
    annotated = re.search(rf"^FIGURE {window}_annotated_pct ([\d.]+)$", result.stdout, re.M)
    if result.returncode != 0 or not annotated:
        raise CheckError(f"the {window} power report failed, log in {out_dir / (window + '_power.log')}")
    say(f"{window} power reported in {time.monotonic() - started:.0f} s")

    annotation = (out_dir / f"{window}_annotation.rpt").read_text().splitlines()
    print("  " + "\n  ".join(line for line in annotation[:2]), flush=True)

    report = json.loads((out_dir / f"{window}_power.json").read_text())
    groups = {name.lower(): values for name, values in report.items()} if isinstance(report, dict) else {}
    if "total" not in groups:
        raise CheckError(f"cannot read {out_dir / f'{window}_power.json'}")
    total = float(groups["total"]["total"])
    macro = float(groups.get("macro", {}).get("total", 0.0))
    pad = float(groups.get("pad", {}).get("total", 0.0))
    cells = total - macro - pad
    say(f"{window}: {cells * 1e3:.4f} mW of standard cells ({total * 1e3:.4f} mW in all, "
        f"{macro * 1e3:.4f} mW of macros left out)")
    return cells, float(annotated.group(1))


def main():
    build_dir = Path(os.environ.get("BUILD_DIR", "build/pollux_thp"))
    database = Path(os.environ.get("DATABASE") or build_dir / "final.odb").resolve()
    netlist = Path(os.environ.get("NETLIST") or build_dir / "final.v").resolve()
    out_dir = (Path(os.environ.get("OWN_DIR") or build_dir / "own_checks") / "idle_power").resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()
    try:
        if not database.is_file():
            raise CheckError(f"missing database {database}")
        if not netlist.is_file():
            raise CheckError(f"missing netlist {netlist}")
        say(f"activity of {netlist}, power of {database}")
        say(f"bench and design description from {SOURCE}")
        if database.name != "final.odb" or netlist.name != "final.v":
            say("measured on a database or netlist other than the final layout's")
        scene = power_scene()
        binary = build_bench(netlist, out_dir)
        counts, connected = netlist_cells(netlist)
        connected_cells = sum(counts[cell] for cell in connected)
        power = {}
        annotated = {}
        for window in WINDOWS:
            saif = window_activity(binary, window, out_dir)
            power[window], annotated[window] = window_power(window, saif, database, connected_cells, scene, out_dir)
        if power["workload"] <= 0.0:
            raise CheckError("no full-load power")
    except CheckError as error:
        say(str(error))
        say("FAIL")
        return 1
    except Exception as error:
        say(f"stopped by {type(error).__name__}: {error}")
        say("FAIL")
        return 1

    ratio = 100.0 * power["sleep"] / power["workload"]
    print(f"FIGURE idle_power_mw {power['sleep'] * 1e3:.4f}")
    print(f"FIGURE load_power_mw {power['workload'] * 1e3:.4f}")
    print(f"FIGURE idle_power_ratio_pct {ratio:.2f}")
    print(f"FIGURE idle_power_annotated_pct {min(annotated.values()):.2f}")
    verdict = "PASS" if ratio <= LIMIT_PCT else "FAIL"
    say(f"{verdict}, idle {power['sleep'] * 1e3:.3f} mW over full load {power['workload'] * 1e3:.3f} mW "
        f"is {ratio:.2f}%, limit {LIMIT_PCT:.0f}%, in {time.monotonic() - started:.0f} s")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
