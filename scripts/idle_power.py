#!/usr/bin/env python3
"""Idle-to-full-load standard-cell power"""

import json
import os
import re
import subprocess
import sys
from pathlib import Path

LIMIT_PCT = 15.0
SCOPE = "pollux_thp_power_tb/bench/dut"
WINDOWS = {"sleep": ("sleep_from_ns", "sleep_to_ns"), "workload": ("steady_from_ns", "steady_to_ns")}
KIT_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"


class CheckError(Exception):
    pass


def say(message):
    print(f"idle_power: {message}", flush=True)


def kit_cell_models(rtl_files, target):
    """Write the kit's models of the cells that the RTL instantiates, renamed to the RTL's threshold."""
    kit = KIT_MODELS.read_text()
    latch = re.search(r"^`ifdef _udp_def_altos_latch_.*?^`endif", kit, re.S | re.M)
    if not latch:
        raise CheckError(f"the kit's latch primitive is missing from {KIT_MODELS}")
    cells = sorted({name for path in rtl_files for name in re.findall(r"\b(\w+_ASAP7_75t_(?:L|R|SL))\b", path.read_text())})
    if not cells:
        raise CheckError("no kit cell found in the RTL, expected the lane clock gate")
    parts = [latch.group(0)]
    for cell in cells:
        kit_name = re.sub(r"_ASAP7_75t_\w+$", "_ASAP7_75t_R", cell)
        model = re.search(r"^module " + re.escape(kit_name) + r" .*?^endmodule", kit, re.S | re.M)
        if not model:
            raise CheckError(f"the kit has no model of {kit_name}")
        parts.append(model.group(0).replace(kit_name, cell))
        say(f"model of {cell} from the kit's {kit_name}")
    target.write_text("\n".join(parts) + "\n")


def build_bench(out_dir):
    design = json.loads(Path("design.json").read_text())
    rtl = [Path(name) for name in design["files"]]
    models = [Path(name) for macro in design["macros"] for name in macro["model"]]
    bench = [Path(name) for name in design["bench"]["files"]]
    wrapper = Path("tests/power/pollux_thp_power_tb.sv")
    cells = out_dir / "kit_cells.v"
    kit_cell_models(rtl, cells)
    sources = rtl + models + [cells] + bench + [wrapper]
    for source in sources:
        if not source.is_file():
            raise CheckError(f"missing {source}")

    binary = out_dir / "obj" / "Vpollux_thp_power_tb"
    newest = max(source.stat().st_mtime for source in sources if source != cells)
    if binary.is_file() and binary.stat().st_mtime > newest:
        say(f"bench up to date in {binary}")
        return binary
    say("building the bench with Verilator, log in " + str(out_dir / "build.log"))
    command = ["verilator", "--binary", "--timing", "--trace-saif", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-j", os.environ.get("NUM_CORES", "4"), "--top-module", "pollux_thp_power_tb",
               "-Mdir", str(out_dir / "obj")] + [str(source) for source in sources]
    with open(out_dir / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            raise CheckError(f"Verilator build failed, see {out_dir / 'build.log'}")
    return binary


def run_bench(binary, arguments, log_path):
    with open(log_path, "w") as log:
        result = subprocess.run([str(binary)] + arguments, stdout=log, stderr=subprocess.STDOUT, timeout=1800)
    text = log_path.read_text()
    if result.returncode != 0:
        raise CheckError(f"the bench exited with status {result.returncode}, see {log_path}")
    return text


def window_activity(binary, window, out_dir):
    test = f"+test={window}"
    from_key, to_key = WINDOWS[window]

    # Find the window in a plain run
    say(f"running {test} for its window")
    text = run_bench(binary, [test], out_dir / f"{window}_bench.log")
    if "BENCH PASS" not in text or "BENCH FAIL" in text:
        raise CheckError(f"{test} did not pass, see {out_dir / f'{window}_bench.log'}")
    figures = dict(re.findall(r"^FIGURE (\w+) ([-\d.]+)$", text, re.M))
    if from_key not in figures or to_key not in figures:
        raise CheckError(f"{test} printed no {from_key} and {to_key}")
    start = float(figures[from_key])
    end = float(figures[to_key])
    say(f"{window} window {start:.1f} to {end:.1f} ns ({end - start:.1f} ns)")

    # Repeat the run and dump the window
    saif = out_dir / f"{window}.saif"
    if saif.exists():
        saif.unlink()
    text = run_bench(binary, [test, f"+dump_file={saif}", f"+dump_from_ns={start}", f"+dump_to_ns={end}"],
                     out_dir / f"{window}_dump.log")
    if "POWER dump to" not in text or "POWER FAIL" in text or not saif.is_file():
        raise CheckError(f"no activity dumped for {test}, see {out_dir / f'{window}_dump.log'}")
    fix_duration(saif, start, end)
    say(f"{window} activity in {saif}")
    return saif, flatten_activity(saif, out_dir / f"{window}_activity.txt")


def flatten_activity(saif, target):
    """List every dumped bit of the design by its flat name, with its toggles and time at 1."""
    # The placed database is flat, and OpenSTA finds only the top level's nets
    # by the dump's hierarchical names. The bits are listed flat so that the
    # power script can put them on the flops that hold them.
    text = saif.read_text()
    scale = 1 if re.search(r"\(TIMESCALE\s+1ps\)", text) else 1000
    duration = int(re.search(r"\(DURATION\s+(\d+)\)", text).group(1)) * scale
    stack = []
    count = 0
    with open(saif) as source, open(target, "w") as listing:
        listing.write(f"{duration}\n")
        for line in source:
            text = line.strip()
            instance = re.match(r"^\(INSTANCE\s+(\S+)$", text)
            if instance:
                stack.append(instance.group(1))
            elif text == "(NET":
                stack.append(None)
            elif text == ")":
                if stack:
                    stack.pop()
            else:
                net = re.match(r"^\((\S+)\s+\(T0 \d+\) \(T1 (\d+)\).*\(TC (\d+)\)\)$", text)
                if net and "dut" in stack:
                    path = [name for name in stack[stack.index("dut") + 1:] if name]
                    name = "/".join(path + [net.group(1)]).replace("\\", "").replace(".", "/")
                    listing.write(f"{name} {net.group(3)} {int(net.group(2)) * scale}\n")
                    count += 1
    if count == 0:
        raise CheckError(f"no net of the design in {saif}")
    add_flattened_names(target)
    return target


def add_flattened_names(listing):
    """List the mean activity of every unpacked array."""
    # Synthesis packs an unpacked array into one vector (chain[0][n] or
    # staged[n]) and numbers its bits in ways that vary with the array, so a
    # packed flop takes the mean toggles and time at 1 of its array.
    arrays = {}
    for line in listing.read_text().splitlines()[1:]:
        name, toggles, high = line.split()
        element = re.match(r"^(.*)\[\d+\]\[\d+\]$", name)
        if element:
            arrays.setdefault(element.group(1), []).append((int(toggles), int(high)))
    with open(listing.with_name(listing.stem + "_arrays.txt"), "w") as target:
        for base, bits in sorted(arrays.items()):
            toggles = sum(bit[0] for bit in bits) / len(bits)
            high = sum(bit[1] for bit in bits) / len(bits)
            target.write(f"{base} {toggles:.3f} {high:.1f}\n")


def fix_duration(saif, start, end):
    """Set the SAIF duration to the window and keep only the design."""
    # Verilator counts the SAIF duration and each net's T0 from time zero, not from
    # the $dumpvars call, while T1 and TC cover the window only. Both are set to the
    # window so that OpenSTA divides by the right time.
    text = saif.read_text()
    unit = re.search(r"\(TIMESCALE\s+1(ps|ns)\)", text)
    if not unit:
        raise CheckError(f"cannot read the timescale of {saif}")
    scale = 1000.0 if unit.group(1) == "ps" else 1.0
    window = round((end - start) * scale)
    old = re.search(r"\(DURATION\s+(\d+)\)", text)
    if not old or int(old.group(1)) < window:
        raise CheckError(f"cannot read the duration of {saif}")

    def net(match):
        t1, tz, tx = int(match.group(2)), int(match.group(3)), int(match.group(4))
        return f"(T0 {max(window - t1 - tz - tx, 0)}) (T1 {t1}) (TZ {tz}) (TX {tx})"

    header = text[:text.index("(INSTANCE")].replace(old.group(0), f"(DURATION {window})", 1)
    design = re.sub(r"\(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\)", net, design_block(text, saif))
    saif.write_text(header + "(INSTANCE pollux_thp_power_tb\n(INSTANCE bench\n" + design + "\n)\n)\n)\n")
    say(f"SAIF duration set from {old.group(1)} to the window, {window} {unit.group(1)}")


def design_block(text, saif):
    """Cut the design's instance out of the dump."""
    # Keep only the design, because the bench's package sits beside the top as a
    # second instance, which OpenSTA's SAIF reader rejects.
    start = text.find("(INSTANCE dut\n")
    if start < 0:
        raise CheckError(f"no instance dut in {saif}")
    depth = 0
    position = start
    while position < len(text):
        character = text[position]
        if character == "\\":
            position += 2
            continue
        if character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
            if depth == 0:
                return text[start:position + 1]
        position += 1
    raise CheckError(f"unbalanced parentheses in {saif}")


def window_power(window, saif, listing, database, out_dir):
    environment = dict(os.environ, WINDOW=window, ACTIVITY=str(saif), ACTIVITY_SCOPE=SCOPE, FLAT_ACTIVITY=str(listing),
                       ARRAYS=str(listing.with_name(listing.stem + "_arrays.txt")),
                       DATABASE=str(database), OWN_DIR=str(out_dir),
                       LOG_NAME=f"{window}_power")
    result = subprocess.run(["scripts/run_openroad.sh", "idle_power", "scripts/idle_power.tcl"], env=environment,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    for line in result.stdout.splitlines():
        if line.startswith("idle_power:") or "ERROR" in line:
            print(f"  {line}", flush=True)
    if result.returncode != 0:
        raise CheckError(f"the {window} power report failed")

    annotation = (out_dir / f"{window}_annotation.rpt").read_text()
    print("  " + "\n  ".join(line for line in annotation.splitlines() if line.strip())[:1500], flush=True)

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
    return cells


def main():
    build_dir = Path(os.environ.get("BUILD_DIR", "build/pollux_thp"))
    database = Path(os.environ.get("DATABASE", str(build_dir / "place.odb")))
    out_dir = Path(os.environ.get("OWN_DIR", str(build_dir / "own_checks"))) / "idle_power"
    out_dir.mkdir(parents=True, exist_ok=True)
    try:
        if not database.is_file():
            raise CheckError(f"missing database {database}")
        if database.name != "final.odb":
            say(f"measured on {database}, not on the final layout")
        binary = build_bench(out_dir)
        power = {}
        for window in WINDOWS:
            saif, listing = window_activity(binary, window, out_dir)
            power[window] = window_power(window, saif, listing, database, out_dir)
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
    verdict = "PASS" if ratio <= LIMIT_PCT else "FAIL"
    say(f"{verdict}, idle {power['sleep'] * 1e3:.3f} mW over full load {power['workload'] * 1e3:.3f} mW "
        f"is {ratio:.2f}%, limit {LIMIT_PCT:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
