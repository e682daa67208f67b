#!/usr/bin/env python3
"""Mutant survivor checks"""

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
SOURCE = (ROOT / (os.environ.get("SOURCE_DIR") or ".")).resolve()
HERE = SOURCE / "tests" / "mutants"
CASES = SOURCE / "tests" / "cases"

PROOF_TIMEOUT_S = 120
SIM_TIMEOUT_S = 60
LANE_TIMEOUT_S = 300

# Each run names its patch, or none for the design as it is, and the verdict it must reach
PROOFS = [
    ("mutant 0, bank 0 load flag stuck at 1", "mutant_0_read_pending.patch", 0, "pass"),
    ("mutant 107, bank 2 loads on a write", "mutant_107_read_write.patch", 2, "pass"),
    ("fault, bank 0 never loads", "interleaver_read_fault.patch", 0, "fail"),
]
# Each wake run stages the files that its .sby lists, the design's from the patched copy of rtl/
WAKE_PROOFS = [
    ("wake, lane control keeps the lane quiet", "lane_ctrl_wake", None, "pass"),
    ("wake, mapper matches its cleared copy", "mapper_wake", None, "pass"),
    ("wake, precoder settles in three quiet edges", "precoder_quiet", None, "pass"),
    ("wake, precoder drains to its cleared copy", "precoder_wake", None, "pass"),
    ("wake, lane idle when the gate closes, mutant 102", "wake_drain", "mutant_102_wake_clear.patch", "pass"),
    ("wake, lane idle when the gate closes, design as it is", "wake_drain", None, "pass"),
    ("wake, lane 0 idle when the gate closes, mutant 102", "wake_drain_lane0", "mutant_102_wake_clear.patch", "pass"),
    ("wake, encoder remainder clear at position 0", "wake_drain_encoder", None, "pass"),
    ("wake, framer buffer clear above its fill level", "wake_drain_framer", None, "pass"),
    ("wake, idle lane units match their cleared copy", "wake_idle_miter", None, "pass"),
    ("wake, idle miter with equal copies", "wake_idle_same", None, "pass"),
    ("wake, reads find words written since the wake", "wake_idle_written", None, "pass"),
    ("wake, fill side writes only a free pair", "wake_idle_fill", None, "pass"),
    ("wake, read side keeps pace with lane control", "wake_idle_read", None, "pass"),
    ("wake, read side keeps pace with lane control, mutant 102", "wake_idle_read", "mutant_102_wake_clear.patch", "pass"),
    ("wake, lane control in the clear cycle", "wake_idle_lane", None, "pass"),
    ("wake, mapper quiet after a block without data", "wake_idle_mapper", None, "pass"),
    ("fault, wake eight symbols before the boundary", "lane_ctrl_wake", "lane_wake_fault.patch", "fail"),
    ("fault, mapper keeps its pattern at a block start", "mapper_wake", "mapper_seed_fault.patch", "fail"),
    ("fault, precoder chain reaches D while quiet, settling", "precoder_quiet", "precoder_drain_fault.patch", "fail"),
    ("fault, precoder chain reaches D while quiet, draining", "precoder_wake", "precoder_drain_fault.patch", "fail"),
    ("fault, lane leaves ACTIVE with the interleaver busy", "wake_drain", "wake_drain_busy_fault.patch", "fail"),
    ("fault, last group one pair longer than the mapper takes", "wake_drain", "wake_drain_pairs_fault.patch", "fail"),
    ("fault, lane 0 leaves ACTIVE with the interleaver busy", "wake_drain_lane0", "wake_drain_busy_fault.patch", "fail"),
    ("fault, encoder keeps its remainder through the parity", "wake_drain_encoder", "wake_drain_encoder_fault.patch", "fail"),
    ("fault, framer shifts a symbol out by nine bits", "wake_drain_framer", "wake_drain_framer_fault.patch", "fail"),
    ("fault, framer keeps fill_pair through reset", "wake_idle_miter", "wake_idle_pair_fault.patch", "fail"),
    ("fault, interleaver keeps reading through reset", "wake_idle_miter", "wake_idle_read_fault.patch", "fail"),
    ("fault, data_ready ignores the read pair", "wake_idle_miter", "wake_idle_ready_fault.patch", "fail"),
    ("fault, full flags kept through reset", "wake_idle_written", "wake_idle_full_fault.patch", "fail"),
    ("fault, framer ignores the full pair", "wake_idle_fill", "wake_idle_fill_fault.patch", "fail"),
    ("fault, late promote", "wake_idle_read", "wake_idle_promote_fault.patch", "fail"),
    ("fault, accept follows the request", "wake_idle_lane", "wake_idle_lane_fault.patch", "fail"),
    ("fault, block start keeps the data flag", "wake_idle_mapper", "wake_idle_mapper_fault.patch", "fail"),
]
SKEW_RUNS = [
    ("design as it is", None, "pass"),
    ("mutant 106, no two-sample agreement", "mutant_106_sync_agreement.patch", "fail"),
]
LANE_RUNS = [
    ("original and mutant 102 side by side", None, "pass"),
    ("both with data_ready on pair 0", "wake_idle_ready_fault.patch", "fail"),
]
LANE_SOURCES = ["thp_sram_256x64.sv", "thp_lane_ctrl.sv", "thp_framer.sv", "thp_rs_encoder.sv",
                "thp_interleaver.sv", "thp_mapper.sv"]
WORKERS = 4

# Original checks that describe the interleaver's inputs
ENVIRONMENT_CHECKS = ["assert (!issue_first", "assert (!code_valid", "assert (!take", "assert (!start_read"]

SKEW_SOURCES = ["rtl/thp_sync.sv", "rtl/thp_metal_revision.sv", "rtl/thp_regs.sv"]


class CheckError(Exception):
    pass


def say(message):
    print(f"mutant_checks: {message}", flush=True)


def end_session(session):
    # End what is left in the run's session
    # sby can leave a solver of a cancelled task behind in a process group of its own.
    for entry in Path("/proc").iterdir():
        if not entry.name.isdigit():
            continue
        try:
            fields = (entry / "stat").read_text().rsplit(")", 1)[1].split()
        except OSError:
            continue
        if int(fields[3]) == session:
            try:
                os.kill(int(entry.name), signal.SIGKILL)
            except OSError:
                pass


def run_logged(command, log_path, timeout, cwd):
    # Run in a session of its own, so a time-out also stops the solvers
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            end_session(process.pid)
            process.wait()
            raise CheckError(f"{command[0]} ran past {timeout} s, see {log_path}") from None
        finally:
            end_session(process.pid)


def patched_copy(patch, work, folder="rtl_copy"):
    # Apply the patches in order to a copy of rtl/, never to the work tree
    copy = work / folder
    if copy.exists():
        shutil.rmtree(copy)
    copy.mkdir(parents=True)
    shutil.copytree(SOURCE / "rtl", copy / "rtl")
    patches = [] if not patch else [patch] if isinstance(patch, str) else patch
    for each in patches:
        status = run_logged(["patch", "-d", str(copy), "-p1", "-i", str(CASES / each)], work / "patch.log", 30, ROOT)
        if status != 0:
            raise CheckError(f"{each} does not apply, see {work / 'patch.log'}")
    return copy / "rtl"


def environment_selection(interleaver):
    lines = interleaver.read_text().splitlines()
    selection = []
    for text in ENVIRONMENT_CHECKS:
        found = [number for number, line in enumerate(lines, 1) if line.strip().startswith(text)]
        if len(found) != 1:
            raise CheckError(f"expected one check starting '{text}' in {interleaver}, found {len(found)}")
        selection.append(f"original/a:src=*thp_interleaver.sv:{found[0]}.*")
    return " ".join(selection)


def run_proof(name, patch, bank, expected, work):
    work.mkdir(parents=True, exist_ok=True)
    mutated = patched_copy(patch, work)

    # Stage the original, the mutated wrapper under its own name and the free macro
    staging = work / "sources"
    if staging.exists():
        shutil.rmtree(staging)
    staging.mkdir()
    shutil.copy(SOURCE / "rtl" / "thp_interleaver.sv", staging)
    shutil.copy(SOURCE / "rtl" / "thp_sram_256x64.sv", staging)
    shutil.copy(HERE / "ram_free.sv", staging)
    wrapper = (mutated / "thp_sram_256x64.sv").read_text()
    wrapper, renamed = re.subn(r"^module thp_sram_256x64\b", "module thp_sram_256x64_mutated", wrapper, flags=re.M)
    if renamed != 1:
        raise CheckError("the mutated SRAM wrapper has no module thp_sram_256x64")
    (staging / "thp_sram_256x64_mutated.sv").write_text(wrapper)

    # Fill in the bank and the input rules
    config = (HERE / "interleaver_equiv.sby").read_text()
    config = config.replace("@BANK@", str(bank))
    config = config.replace("@ENVIRONMENT@", environment_selection(staging / "thp_interleaver.sv"))
    (staging / "interleaver_equiv.sby").write_text(config)

    started = time.monotonic()
    log_path = work / "sby.log"
    status = run_logged(["sby", "-f", "interleaver_equiv.sby"], log_path, PROOF_TIMEOUT_S, staging)
    text = log_path.read_text(errors="replace")
    for line in text.splitlines():
        if "summary:" in line or "DONE" in line:
            print("  " + line.split("] ", 1)[-1], flush=True)
    proved = status == 0 and "DONE (PASS" in text and "successful proof by k-induction" in text
    refuted = "failed assertion" in text and "DONE (PASS" not in text
    say(f"{name}: {'proved' if proved else 'not proved, with a counterexample' if refuted else 'undecided'} "
        f"in {time.monotonic() - started:.0f} s, log in {log_path}")
    if expected == "pass":
        return proved
    return refuted


def sby_files(config):
    # Read the [files] section of a .sby
    names = []
    section = None
    for line in config.splitlines():
        stripped = line.strip()
        if stripped.startswith("[") and stripped.endswith("]"):
            section = stripped
        elif section == "[files]" and stripped and not stripped.startswith("#"):
            names.append(stripped)
    if not names:
        raise CheckError("a .sby has no [files] section")
    return names


def run_wake_proof(name, stem, patch, expected, work):
    work.mkdir(parents=True, exist_ok=True)
    rtl = patched_copy(patch, work)

    # Stage the design's files from the copy and the harness files from tests/mutants
    staging = work / "sources"
    if staging.exists():
        shutil.rmtree(staging)
    staging.mkdir()
    config = (HERE / f"{stem}.sby").read_text()
    for file_name in sby_files(config):
        if (rtl / file_name).is_file():
            shutil.copy(rtl / file_name, staging)
        elif (HERE / file_name).is_file():
            shutil.copy(HERE / file_name, staging)
        else:
            raise CheckError(f"{stem}.sby lists {file_name}, which is neither in rtl/ nor in tests/mutants")
    shutil.copy(HERE / f"{stem}.sby", staging)

    started = time.monotonic()
    log_path = work / "sby.log"
    status = run_logged(["sby", "-f", f"{stem}.sby"], log_path, PROOF_TIMEOUT_S, staging)
    text = log_path.read_text(errors="replace")
    lines = [f"mutant_checks: proof: {name}, must {'close' if expected == 'pass' else 'fail'}"]
    for line in text.splitlines():
        if "summary:" in line and ("returned" in line or "failed assertion" in line or "successful" in line) or "DONE" in line:
            lines.append("  " + line.split("] ", 1)[-1])
    bounded = "mode bmc" in config
    closed = "returned pass" in text if bounded else "successful proof by k-induction" in text
    proved = status == 0 and "DONE (PASS" in text and closed
    refuted = "failed assertion" in text and "DONE (PASS" not in text
    lines.append(f"mutant_checks: {name}: {'proved' if proved else 'not proved, with a counterexample' if refuted else 'undecided'} "
                 f"in {time.monotonic() - started:.0f} s, log in {log_path}")
    return (proved if expected == "pass" else refuted), lines


def run_lane(name, patch, expected, work):
    work.mkdir(parents=True, exist_ok=True)
    if not shutil.which("iverilog") or not shutil.which("vvp"):
        raise CheckError("iverilog not found")

    # Stage the design and the mutant, each with the run's patch, the mutant's lane control renamed
    rtl = patched_copy(patch, work, "design_copy")
    patches = ([patch] if patch else []) + ["mutant_102_wake_clear.patch"]
    mutant = patched_copy(patches, work, "mutant_copy")
    control = (mutant / "thp_lane_ctrl.sv").read_text()
    control, renamed = re.subn(r"^module thp_lane_ctrl\b", "module thp_lane_ctrl_mutant", control, flags=re.M)
    if renamed != 1:
        raise CheckError("the mutant's lane control has no module thp_lane_ctrl")
    (work / "thp_lane_ctrl_mutant.sv").write_text(control)

    # Build with Icarus, the macros from their simulation model
    sources = [SOURCE / "tests" / "models" / "fakeram_256x64.sv"] + [rtl / source for source in LANE_SOURCES]
    sources += [work / "thp_lane_ctrl_mutant.sv", HERE / "wake_idle_diff_tb.sv"]
    binary = work / "wake_idle_diff.vvp"
    status = run_logged(["iverilog", "-g2012", "-o", str(binary)] + [str(source) for source in sources],
                        work / "build.log", LANE_TIMEOUT_S, ROOT)
    if status != 0 or not binary.is_file():
        raise CheckError(f"the lane testbench build failed, see {work / 'build.log'}")

    # Run it and read the verdict
    started = time.monotonic()
    log_path = work / "run.log"
    status = run_logged(["vvp", "-n", str(binary)], log_path, LANE_TIMEOUT_S, ROOT)
    text = log_path.read_text(errors="replace")
    lines = [f"mutant_checks: lane testbench: {name}, must {expected}"]
    lines += ["  " + line for line in text.splitlines()
              if line.startswith("wake_idle_diff:") and "differs" not in line and "epoch" not in line]
    passed = status == 0 and "wake_idle_diff: PASS" in text and "FAIL" not in text
    caught = "wake_idle_diff: FAIL" in text and re.search(r"[1-9]\d* differences", text) is not None
    lines.append(f"mutant_checks: {name}: {'passed' if passed else 'caught' if caught else 'no verdict'} "
                 f"in {time.monotonic() - started:.0f} s, log in {log_path}")
    return (passed if expected == "pass" else caught), lines


def run_skew(name, patch, expected, work):
    work.mkdir(parents=True, exist_ok=True)
    rtl = patched_copy(patch, work)
    if not shutil.which("iverilog") or not shutil.which("vvp"):
        raise CheckError("iverilog not found")

    # Build the register block testbench with Icarus
    sources = [HERE / "tie_cells.sv"] + [rtl / Path(name).name for name in SKEW_SOURCES] + [HERE / "regs_state_skew_tb.sv"]
    binary = work / "regs_state_skew.vvp"
    status = run_logged(["iverilog", "-g2012", "-o", str(binary)] + [str(source) for source in sources],
                        work / "build.log", SIM_TIMEOUT_S, ROOT)
    if status != 0 or not binary.is_file():
        raise CheckError(f"the testbench build failed, see {work / 'build.log'}")

    # Run it and read the verdict
    log_path = work / "run.log"
    status = run_logged(["vvp", "-n", str(binary)], log_path, SIM_TIMEOUT_S, ROOT)
    text = log_path.read_text(errors="replace")
    for line in text.splitlines():
        if line.startswith("regs_state_skew:") and "shows lane 1" not in line:
            print("  " + line, flush=True)
    passed = status == 0 and "regs_state_skew: PASS" in text and "FAIL" not in text
    caught = "regs_state_skew: FAIL" in text and re.search(r"\d+ reads, [1-9]\d* torn", text) is not None
    say(f"{name}: {'passed' if passed else 'caught' if caught else 'no verdict'}, log in {log_path}")
    if expected == "pass":
        return passed
    return caught


def main():
    parser = argparse.ArgumentParser(description="Kill or prove the mutants that the port-level bench leaves.")
    parser.add_argument("--work", type=Path, help="build and run folder")
    args = parser.parse_args()

    build_dir = Path(os.environ.get("BUILD_DIR", "build/pollux_thp"))
    work = (ROOT / (args.work or build_dir / "mutant_checks")).resolve()
    started = time.monotonic()
    failed = []
    try:
        for tool in ("sby", "yosys", "yices-smt2", "patch"):
            if not shutil.which(tool):
                raise CheckError(f"{tool} not found")
        if not (SOURCE / "rtl").is_dir():
            raise CheckError(f"no rtl folder in {SOURCE}")
        say(f"design and harnesses from {SOURCE}")

        # Prove the interleaver equivalences
        for index, (name, patch, bank, expected) in enumerate(PROOFS):
            say(f"proof: {name}, must {'close' if expected == 'pass' else 'fail'}")
            if not run_proof(name, patch, bank, expected, work / f"proof_{index}"):
                failed.append(name)

        # Prove the wake steps of mutant 102 and run the lane testbench, four runs at a time
        jobs = [(name, run_wake_proof, (name, stem, patch, expected, work / f"wake_{index}"))
                for index, (name, stem, patch, expected) in enumerate(WAKE_PROOFS)]
        jobs += [(name, run_lane, (name, patch, expected, work / f"lane_{index}"))
                 for index, (name, patch, expected) in enumerate(LANE_RUNS)]
        with ThreadPoolExecutor(max_workers=WORKERS) as pool:
            futures = [(name, pool.submit(function, *arguments)) for name, function, arguments in jobs]
            for name, future in futures:
                ok, lines = future.result()
                for line in lines:
                    print(line, flush=True)
                if not ok:
                    failed.append(name)

        # Read the lane state through the register block under skew
        for index, (name, patch, expected) in enumerate(SKEW_RUNS):
            say(f"skew testbench: {name}, must {expected}")
            if not run_skew(name, patch, expected, work / f"skew_{index}"):
                failed.append(name)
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
    say(f"{len(PROOFS) + len(WAKE_PROOFS)} proofs and {len(SKEW_RUNS) + len(LANE_RUNS)} testbench runs as required, in {time.monotonic() - started:.0f} s")
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
