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
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
HERE = ROOT / "tests" / "mutants"
CASES = ROOT / "tests" / "cases"

PROOF_TIMEOUT_S = 120
SIM_TIMEOUT_S = 60

# Each run names its patch, or none for the design as it is, and the verdict it must reach
PROOFS = [
    ("mutant 0, bank 0 load flag stuck at 1", "mutant_0_read_pending.patch", 0, "pass"),
    ("mutant 107, bank 2 loads on a write", "mutant_107_read_write.patch", 2, "pass"),
    ("fault, bank 0 never loads", "interleaver_read_fault.patch", 0, "fail"),
]
LANE_SOURCES = ["thp_reset_sync.sv", "thp_sync.sv", "thp_lane_ctrl.sv", "thp_clock_gate.sv", "thp_framer.sv",
                "thp_rs_encoder.sv", "thp_interleaver.sv", "thp_sram_256x64.sv", "thp_mapper.sv"]
WAKE_PROOFS = [
    ("wake, lane control keeps the lane quiet", "lane_ctrl_wake", "thp_lane_ctrl.sv", None, "pass"),
    ("wake, mapper matches its cleared copy", "mapper_wake", "thp_mapper.sv", None, "pass"),
    ("wake, precoder settles in three quiet edges", "precoder_quiet", "thp_precoder.sv", None, "pass"),
    ("wake, precoder drains to its cleared copy", "precoder_wake", "thp_precoder.sv", None, "pass"),
    ("wake, lane idle when the gate closes, mutant 102", "wake_drain", LANE_SOURCES, "mutant_102_wake_clear.patch", "pass"),
    ("wake, lane idle when the gate closes, design as it is", "wake_drain", LANE_SOURCES, None, "pass"),
    ("wake, encoder remainder clear at position 0", "wake_drain_encoder", "thp_rs_encoder.sv", None, "pass"),
    ("wake, framer buffer clear above its fill level", "wake_drain_framer", "thp_framer.sv", None, "pass"),
    ("fault, wake eight symbols before the boundary", "lane_ctrl_wake", "thp_lane_ctrl.sv", "lane_wake_fault.patch", "fail"),
    ("fault, mapper keeps its pattern at a block start", "mapper_wake", "thp_mapper.sv", "mapper_seed_fault.patch", "fail"),
    ("fault, precoder chain reaches D while quiet, settling", "precoder_quiet", "thp_precoder.sv", "precoder_drain_fault.patch", "fail"),
    ("fault, precoder chain reaches D while quiet, draining", "precoder_wake", "thp_precoder.sv", "precoder_drain_fault.patch", "fail"),
    ("fault, lane leaves ACTIVE with the interleaver busy", "wake_drain", LANE_SOURCES, "wake_drain_busy_fault.patch", "fail"),
    ("fault, last group one pair longer than the mapper takes", "wake_drain", LANE_SOURCES, "wake_drain_pairs_fault.patch", "fail"),
    ("fault, encoder keeps its remainder through the parity", "wake_drain_encoder", "thp_rs_encoder.sv", "wake_drain_encoder_fault.patch", "fail"),
    ("fault, framer shifts a symbol out by nine bits", "wake_drain_framer", "thp_framer.sv", "wake_drain_framer_fault.patch", "fail"),
]
SKEW_RUNS = [
    ("design as it is", None, "pass"),
    ("mutant 106, no two-sample agreement", "mutant_106_sync_agreement.patch", "fail"),
]

# Original checks that describe the interleaver's inputs
ENVIRONMENT_CHECKS = ["assert (!issue_first", "assert (!code_valid", "assert (!take", "assert (!start_read"]

SKEW_SOURCES = ["rtl/thp_sync.sv", "rtl/thp_metal_revision.sv", "rtl/thp_regs.sv"]


class CheckError(Exception):
    pass


def say(message):
    print(f"mutant_checks: {message}", flush=True)


def run_logged(command, log_path, timeout, cwd):
    # Run in a session of its own, so a time-out also stops the solvers
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"{command[0]} ran past {timeout} s, see {log_path}") from None


def patched_copy(patch, work):
    # Apply the patch to a copy of rtl/, never to the work tree
    copy = work / "rtl_copy"
    if copy.exists():
        shutil.rmtree(copy)
    copy.mkdir(parents=True)
    shutil.copytree(ROOT / "rtl", copy / "rtl")
    if patch:
        status = run_logged(["patch", "-d", str(copy), "-p1", "-i", str(CASES / patch)], work / "patch.log", 30, ROOT)
        if status != 0:
            raise CheckError(f"{patch} does not apply, see {work / 'patch.log'}")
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
    shutil.copy(ROOT / "rtl" / "thp_interleaver.sv", staging)
    shutil.copy(ROOT / "rtl" / "thp_sram_256x64.sv", staging)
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


def run_wake_proof(name, stem, source, patch, expected, work):
    work.mkdir(parents=True, exist_ok=True)
    rtl = patched_copy(patch, work)

    # Stage the unit and its miter
    staging = work / "sources"
    if staging.exists():
        shutil.rmtree(staging)
    staging.mkdir()
    for file_name in [source] if isinstance(source, str) else source:
        shutil.copy(rtl / file_name, staging)
    shutil.copy(HERE / f"{stem}.sv", staging)
    shutil.copy(HERE / f"{stem}.sby", staging)

    # Stage the free macro and the gate model where the lane harness reads them
    for support in ("ram_free.sv", "wake_drain_icg.sv"):
        if support in (HERE / f"{stem}.sby").read_text():
            shutil.copy(HERE / support, staging)

    started = time.monotonic()
    log_path = work / "sby.log"
    status = run_logged(["sby", "-f", f"{stem}.sby"], log_path, PROOF_TIMEOUT_S, staging)
    text = log_path.read_text(errors="replace")
    for line in text.splitlines():
        if "summary:" in line and ("returned" in line or "failed assertion" in line or "successful" in line) or "DONE" in line:
            print("  " + line.split("] ", 1)[-1], flush=True)
    bounded = "mode bmc" in (staging / f"{stem}.sby").read_text()
    closed = "returned pass" in text if bounded else "successful proof by k-induction" in text
    proved = status == 0 and "DONE (PASS" in text and closed
    refuted = "failed assertion" in text and "DONE (PASS" not in text
    say(f"{name}: {'proved' if proved else 'not proved, with a counterexample' if refuted else 'undecided'} "
        f"in {time.monotonic() - started:.0f} s, log in {log_path}")
    if expected == "pass":
        return proved
    return refuted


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

        # Prove the interleaver equivalences
        for index, (name, patch, bank, expected) in enumerate(PROOFS):
            say(f"proof: {name}, must {'close' if expected == 'pass' else 'fail'}")
            if not run_proof(name, patch, bank, expected, work / f"proof_{index}"):
                failed.append(name)

        # Prove the wake steps of mutant 102
        for index, (name, stem, source, patch, expected) in enumerate(WAKE_PROOFS):
            say(f"proof: {name}, must {'close' if expected == 'pass' else 'fail'}")
            if not run_wake_proof(name, stem, source, patch, expected, work / f"wake_{index}"):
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
    say(f"{len(PROOFS) + len(WAKE_PROOFS)} proofs and {len(SKEW_RUNS)} testbench runs as required, in {time.monotonic() - started:.0f} s")
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
