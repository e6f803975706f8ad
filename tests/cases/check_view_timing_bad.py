#!/usr/bin/env python3
"""View timing comparison on a spoiled slow view and a spoiled constraint file."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

from spoiled_check import expect_failure

BUILD = Path("build/foulard_hdm")
HANDOFF = BUILD / "handoff"
TIMING = BUILD / "views" / "timing"
BAD = BUILD / "views" / "timing_bad"
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:e-?\d+)?")


def shift_arc(text, pin, kind, early, step):
    """Add step ps to every value of one timing group of a pin: the setup group, or the late or early output
    group."""
    start = text.index(f'pin("{pin}") {{')
    end = text.index("\n    pin(", start)
    block = text[start:end]
    groups = [match for match in re.finditer(r"timing\(\) \{.*?\n      \}\n", block, re.S)
              if f"timing_type : {kind};" in match.group(0) and ("sdf_cond" in match.group(0)) == early]
    if len(groups) != 1:
        raise SystemExit(f"check_view_timing_bad: {len(groups)} {kind} groups at {pin}, not 1")
    group = groups[0].group(0)

    def shift_values(values):
        return NUMBER.sub(lambda number: f"{float(number.group(0)) + step:.2f}", values.group(0))

    spoiled = re.sub(r'values\((?:\s*"[^"]*"\s*,?\s*\\?)+\)', shift_values, group)
    print(f"check_view_timing_bad: {kind} of {pin} moved by {step:+.1f} ps")
    return text[:start] + block.replace(group, spoiled) + text[end:]


def run_box(sdc, out_dir, handoff):
    out_dir.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ, CORNER="slow", FORM="box", HANDOFF=str(handoff), SDC=str(sdc),
                       OUT_DIR=str(out_dir))
    environment.setdefault("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "flow/view_timing.tcl"], env=environment,
                            capture_output=True, text=True)
    (out_dir / "timing.log").write_text(result.stdout + result.stderr)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tolerance", required=True)
    parser.add_argument("--pessimism", required=True)
    parser.add_argument("--budget-tolerance", required=True)
    arguments = parser.parse_args()

    # Hand-off copy with a spoiled slow view, the other files linked
    shutil.rmtree(BAD, ignore_errors=True)
    handoff = BAD / "handoff"
    work = BAD / "work"
    handoff.mkdir(parents=True)
    for path in HANDOFF.iterdir():
        if path.name != "foulard_hdm_ss.lib":
            (handoff / path.name).symlink_to(path.resolve())
    text = (HANDOFF / "foulard_hdm_ss.lib").read_text()
    text = shift_arc(text, "adc1_data[7]", "setup_rising", False, 30.0)
    text = shift_arc(text, "fec_data[3]", "rising_edge", False, -20.0)
    (handoff / "foulard_hdm_ss.lib").write_text(text)

    # Time the spoiled view, and take the other tables from the good run
    print("check_view_timing_bad: timing the spoiled slow view")
    result = run_box(handoff / "foulard_hdm_func_ss.sdc", work / "func_ss_box", handoff)
    if result.returncode != 0:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        print("check_view_timing_bad: FAIL, the spoiled view could not be timed")
        return 1
    tables = [f"{mode}_{corner}_{form}" for mode in ("func", "shift") for corner in ("ss", "ff")
              for form in ("flat", "box", "project")]
    for table in [name for name in tables if name != "func_ss_box"]:
        if not (TIMING / table / "ports.tsv").is_file():
            print(f"check_view_timing_bad: FAIL, {TIMING / table} is missing; run make check-view-timing")
            return 1
        (work / table).symlink_to((TIMING / table).resolve())

    print("check_view_timing_bad: comparing the spoiled view")
    status = expect_failure("check_view_timing_bad", [
        "scripts/compare_views.py", "--work", str(work), "--handoff", str(handoff), "--tolerance", arguments.tolerance,
        "--pessimism", arguments.pessimism, "--budget-tolerance", arguments.budget_tolerance,
        "--out", str(BAD / "compare.txt")], BAD / "compare_bad.txt",
        ["adc1_data[7] setup at SS: view slack", "fec_data[3] setup at SS: view slack"])

    # A constraint file that sources the helper must not load
    print("check_view_timing_bad: timing with constraints that source the sign-off helper")
    sdc = (HANDOFF / "foulard_hdm_func_ss.sdc").read_text().splitlines()
    helper = BAD / "foulard_hdm_func_ss_helper.sdc"
    helper.write_text("\n".join(sdc[:1] + ["source /opt/signoff/sdc.tcl"] + sdc[1:]) + "\n")
    result = run_box(helper, work / "helper_box", handoff)
    output = result.stdout + result.stderr
    if result.returncode == 0 or "the constraints source /opt/signoff/sdc.tcl" not in output:
        print(f"check_view_timing_bad: FAIL, constraints that source the helper loaded (exit {result.returncode})")
        return 1
    print(f"check_view_timing_bad: PASS, constraints that source the helper were refused (exit {result.returncode})")
    return status


if __name__ == "__main__":
    sys.exit(main())
