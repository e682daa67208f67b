#!/usr/bin/env python3
"""Lane clocks in link sleep"""

import argparse
import hashlib
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tests" / "scan"))
from run_scan_sim import cell_counts, write_cell_models  # noqa: E402

TOP = "pollux_thp_lane_clock_tb"
WRAPPER = [ROOT / "tests" / "lane_clock" / "lane_clock_probe.sv",
           ROOT / "tests" / "lane_clock" / f"{TOP}.sv"]

# Judge the regs run only
# It puts both lanes to sleep from reset, between its CTRL writes and after a
# drain, and is the shortest run that sleeps each lane for MIN_SLEEPING_CYCLES.
RUNS = ["+test=regs +seed=7"]
MIN_SLEEPING_CYCLES = 1000
MIN_AFTER_RUNNING = 1
BUILD_TIMEOUT_S = {"rtl": 900, "netlist": 2400}
RUN_TIMEOUT_S = {"rtl": 60, "netlist": 600}
KIT_CELL = re.compile(r"\b[A-Za-z0-9]+_ASAP7_75t_(?:L|R|SL)\b")
LANE_LINE = re.compile(r"^LANE CLOCK lane (\d): (\d+) macros, (\d+) macro edges, (\d+) sleeping cycles "
                       r"in (\d+) stretches \((\d+) after running\), (\d+) macro edges in sleep$", re.M)


class CheckError(Exception):
    pass


def say(message):
    print(f"lane_clock: {message}", flush=True)


def run_logged(command, log_path, timeout, what):
    # Run in a session of its own, so a time-out also stops the compilers that make starts
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"{what} ran past {timeout} s, see {log_path}") from None


def design_sources(rtl_dir):
    design = json.loads((ROOT / "design.json").read_text())
    macros = [ROOT / name for macro in design["macros"] for name in macro["model"]]
    bench = [ROOT / name for name in design["bench"]["files"]]
    rtl = [ROOT / name for name in design["files"]]
    if rtl_dir:
        rtl = [rtl_dir / Path(name).name for name in design["files"]]
    period = design["clocks"][0]["period_ns"]
    return macros, rtl, bench, period


def cell_models(netlist, rtl, work):
    # Count the kit cells of the netlist, or those that the RTL instantiates
    if netlist:
        counts, connected = cell_counts(netlist)
        if not counts:
            raise CheckError(f"no cell instance found in {netlist}")
        gates = sum(count for cell, count in counts.items() if cell.startswith("ICG"))
        say(f"{netlist}: {sum(counts.values())} cells, {gates} clock gates")
    else:
        names = set()
        for source in rtl:
            names.update(KIT_CELL.findall(source.read_text()))
        if not names:
            raise CheckError("no kit cell found in the RTL, expected the lane clock gates")
        counts = {name: 1 for name in names}
        connected = set(names)
        say(f"kit cells in the RTL: {', '.join(sorted(names))}")

    # Convert the kit's Liberty cells to Verilog models
    if "FLOW_HOME" not in os.environ:
        raise CheckError("FLOW_HOME is not set, so the kit's Liberty cannot be found")
    try:
        return Path(write_cell_models(counts, connected, str(work)))
    except SystemExit as stop:
        raise CheckError(f"cell models: {stop.code}") from None
    except subprocess.CalledProcessError as error:
        raise CheckError(f"cell models: yosys exited with status {error.returncode}") from None


def build_bench(netlist, rtl_dir, work, kind):
    macros, rtl, bench, period = design_sources(rtl_dir)
    design = [netlist] if netlist else rtl
    sources = macros + design + bench + WRAPPER
    for source in sources:
        if not source.is_file():
            raise CheckError(f"missing {source}")
    for tool in ("verilator", "yosys"):
        if not shutil.which(tool):
            raise CheckError(f"{tool} not found")

    # Reuse the bench only if it was built from these very files
    binary = work / "obj" / f"V{TOP}"
    stamp = work / "bench.stamp"
    digest = hashlib.md5()
    for source in sources + [Path(__file__), ROOT / "tests" / "scan" / "run_scan_sim.py"]:
        digest.update(f"{source.resolve()}\n".encode())
        digest.update(source.read_bytes())
    if binary.is_file() and stamp.is_file() and stamp.read_text().strip() == digest.hexdigest():
        say(f"bench up to date in {binary}")
        return binary, period
    if stamp.exists():
        stamp.unlink()

    cells = cell_models(netlist, rtl, work)

    # Build the sign-off bench under the wrapper with Verilator
    # The probes are bound into the SRAM macro model and the design's top, so the
    # bench itself is built unchanged. The C++ is compiled without optimization,
    # which halves the build, and the short runs hardly notice.
    say(f"building the bench on the {'netlist' if netlist else 'RTL'} with Verilator, log in {work / 'build.log'}")
    started = time.monotonic()
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", "4",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
               "--x-initial", "unique", "--x-assign", "unique",
               "--output-split", "5000", "--output-split-cfuncs", "500",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--top-module", TOP, "-Mdir", str(work / "obj"),
               str(cells)] + [str(source) for source in sources]
    status = run_logged(command, work / "build.log", BUILD_TIMEOUT_S[kind], "the Verilator build")
    if status != 0:
        raise CheckError(f"the Verilator build failed, see {work / 'build.log'}")
    if not binary.is_file():
        raise CheckError(f"Verilator made no {binary}")
    stamp.write_text(digest.hexdigest() + "\n")
    say(f"bench built in {time.monotonic() - started:.0f} s")
    return binary, period


def judge_run(binary, arguments, period, work, kind, judged):
    name = ",".join(argument.lstrip("+") for argument in arguments.split())
    log_path = work / f"run.{name}.log"
    started = time.monotonic()
    status = run_logged([str(binary)] + arguments.split() + [f"+period_ns={period}"], log_path,
                        RUN_TIMEOUT_S[kind], arguments)
    text = log_path.read_text(errors="replace")
    say(f"{arguments} ran in {time.monotonic() - started:.1f} s, log in {log_path}")
    for line in text.splitlines():
        if line.startswith("LANE CLOCK"):
            print(f"  {line}", flush=True)

    # Take the bench's verdict
    problems = []
    if status != 0:
        problems.append(f"the simulation exited with status {status}")
    if "BENCH PASS" not in text or "BENCH FAIL" in text or "%Error" in text:
        problems.append("the bench did not pass")

    # Take the lane verdict and add up what it judged
    lanes = {int(match.group(1)): match for match in LANE_LINE.finditer(text)}
    verdicts = re.findall(r"^LANE CLOCK (PASS|FAIL)", text, re.M)
    if sorted(lanes) != [0, 1] or len(verdicts) != 1:
        problems.append("no lane clock result could be read")
    elif verdicts[0] != "PASS":
        problems.append("a lane clock ran in sleep, or a probe is missing")
    for lane, match in lanes.items():
        edges, sleeping, after_running = (int(match.group(index)) for index in (3, 4, 6))
        if edges == 0:
            problems.append(f"lane {lane} clock never ran, so the probes see no clock")
        judged[lane][0] += sleeping
        judged[lane][1] += after_running
    for problem in problems:
        say(f"  {arguments}: {problem}")
    return not problems


def main():
    parser = argparse.ArgumentParser(description="Check that each lane clock stops in link sleep.")
    parser.add_argument("--netlist", type=Path, help="netlist to simulate instead of the RTL")
    parser.add_argument("--rtl-dir", type=Path, help="folder with a copy of the RTL files")
    parser.add_argument("--work", type=Path, help="build and run folder")
    parser.add_argument("--all-runs", action="store_true", help="every run of the bench, not only the sleep runs")
    args = parser.parse_args()

    kind = "netlist" if args.netlist else "rtl"
    build_dir = Path(os.environ.get("BUILD_DIR", "build/pollux_thp"))
    own_dir = Path(os.environ.get("OWN_DIR") or build_dir / "own_checks")
    work = args.work or own_dir / ("lane_clock_" + (args.netlist.stem if args.netlist else "rtl"))
    work = (ROOT / work).resolve()
    started = time.monotonic()
    failed = []
    try:
        if args.netlist and args.rtl_dir:
            raise CheckError("give either --netlist or --rtl-dir")
        netlist = (ROOT / args.netlist).resolve() if args.netlist else None
        rtl_dir = (ROOT / args.rtl_dir).resolve() if args.rtl_dir else None
        if netlist and not netlist.is_file():
            raise CheckError(f"missing netlist {netlist}")
        if rtl_dir and not rtl_dir.is_dir():
            raise CheckError(f"missing RTL folder {rtl_dir}")
        work.mkdir(parents=True, exist_ok=True)
        say(f"lane clocks in sleep on {netlist or rtl_dir or ROOT / 'rtl'}")
        binary, period = build_bench(netlist, rtl_dir, work, kind)

        # Run the bench and judge each lane
        runs = RUNS
        if args.all_runs:
            runs = json.loads((ROOT / "design.json").read_text())["bench"]["plusargs"]
        judged = {0: [0, 0], 1: [0, 0]}
        failed = [arguments for arguments in runs if not judge_run(binary, arguments, period, work, kind, judged)]

        # Check that the runs held each lane asleep long enough to judge
        for lane, (sleeping, after_running) in judged.items():
            say(f"lane {lane} judged asleep for {sleeping} cycles, {after_running} sleeps after running")
            if sleeping < MIN_SLEEPING_CYCLES or after_running < MIN_AFTER_RUNNING:
                failed.append(f"lane {lane} slept too little to judge, at least {MIN_SLEEPING_CYCLES} cycles "
                              f"and {MIN_AFTER_RUNNING} sleep after running are needed")
    except CheckError as error:
        say(str(error))
        say("FAIL")
        return 1
    except Exception as error:
        say(f"stopped by {type(error).__name__}: {error}")
        say("FAIL")
        return 1

    if failed:
        say(f"failed: {'; '.join(failed)}, in {time.monotonic() - started:.0f} s")
        say("FAIL")
        return 1
    say(f"{len(runs)} runs, both lane clocks stopped in sleep, in {time.monotonic() - started:.0f} s")
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
