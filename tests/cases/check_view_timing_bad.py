#!/usr/bin/env python3
"""View timing comparison on spoiled slow views, spoiled tables and a spoiled constraint file."""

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
CHAINS = BUILD / "scan_chains.tsv"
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


def drop_arcs(text, pin):
    """Remove every timing group of one pin."""
    start = text.index(f'pin("{pin}") {{')
    end = text.index("\n    pin(", start)
    block, count = re.subn(r"\n      timing\(\) \{.*?\n      \}(?=\n)", "", text[start:end], flags=re.S)
    if not count:
        raise SystemExit(f"check_view_timing_bad: no timing groups at {pin}")
    print(f"check_view_timing_bad: {count} timing groups of {pin} removed")
    return text[:start] + block + text[end:]


def run_box(sdc, out_dir, handoff, view):
    out_dir.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ, CORNER="slow", FORM="box", HANDOFF=str(handoff), VIEW=str(view), SDC=str(sdc),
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

    # Hand-off copy with spoiled slow views of both modes, the other files linked
    shutil.rmtree(BAD, ignore_errors=True)
    handoff = BAD / "handoff"
    work = BAD / "work"
    handoff.mkdir(parents=True)
    spoiled = ("foulard_hdm_ss.lib", "foulard_hdm_shift_ss.lib")
    for path in HANDOFF.iterdir():
        if path.name not in spoiled:
            (handoff / path.name).symlink_to(path.resolve())
    text = (HANDOFF / "foulard_hdm_ss.lib").read_text()
    text = shift_arc(text, "adc1_data[7]", "setup_rising", False, 30.0)
    text = shift_arc(text, "fec_data[3]", "rising_edge", False, -20.0)
    (handoff / "foulard_hdm_ss.lib").write_text(text)

    # Make a chain output of the slow shift view early, and take the arcs off the ring chain's input
    text = (HANDOFF / "foulard_hdm_shift_ss.lib").read_text()
    text = shift_arc(text, "scan_out[9]", "rising_edge", False, -10.0)
    text = drop_arcs(text, "scan_in[4]")
    (handoff / "foulard_hdm_shift_ss.lib").write_text(text)

    # Time the spoiled views, and take the other tables from the good run
    for mode, view in zip(("func", "shift"), spoiled):
        print(f"check_view_timing_bad: timing the spoiled slow {mode} view")
        result = run_box(handoff / f"foulard_hdm_{mode}_ss.sdc", work / f"{mode}_ss_box", handoff, handoff / view)
        if result.returncode != 0:
            print(result.stdout[-2000:] + result.stderr[-2000:])
            print(f"check_view_timing_bad: FAIL, the spoiled {mode} view could not be timed")
            return 1
    tables = [f"{mode}_{corner}_{form}" for mode in ("func", "shift") for corner in ("ss", "ff")
              for form in ("flat", "box", "project")]
    for table in [name for name in tables if name not in ("func_ss_box", "shift_ss_box")]:
        if not (TIMING / table / "ports.tsv").is_file():
            print(f"check_view_timing_bad: FAIL, {TIMING / table} is missing; run make check-view-timing")
            return 1
        if table.startswith("shift_ff_") and not table.endswith("_project"):
            shutil.copytree(TIMING / table, work / table)
        else:
            (work / table).symlink_to((TIMING / table).resolve())

    # Drop one clock's scan_en rows from both fast shift tables, and garble one line of the view's table
    for form in ("flat", "box"):
        path = work / f"shift_ff_{form}" / "ports.tsv"
        lines = path.read_text().splitlines()
        kept = [line for line in lines if not line.startswith("scan_en\tinput\t") or "\tfclk2\t" not in line]
        if len(lines) - len(kept) != 2:
            raise SystemExit(f"check_view_timing_bad: {len(lines) - len(kept)} scan_en fclk2 rows in {path}, not 2")
        print(f"check_view_timing_bad: scan_en rows against fclk2 dropped from {path}")
        if form == "box":
            garbled = next(number for number, line in enumerate(kept) if line.startswith("scan_out[20]\t"))
            kept[garbled] = kept[garbled].replace("\t", " ", 2)
            print(f"check_view_timing_bad: line {garbled + 1} of {path} garbled")
        path.write_text("\n".join(kept) + "\n")

    print("check_view_timing_bad: comparing the spoiled views and tables")
    status = expect_failure("check_view_timing_bad", [
        "scripts/compare_views.py", "--work", str(work), "--handoff", str(handoff), "--chains", str(CHAINS),
        "--tolerance", arguments.tolerance, "--pessimism", arguments.pessimism,
        "--budget-tolerance", arguments.budget_tolerance, "--out", str(BAD / "compare.txt")], BAD / "compare_bad.txt",
        ["adc1_data[7] setup against fclk1 in func at SS: view slack",
         "fec_data[3] setup against core_clk in func at SS: view slack",
         "scan_out[9] setup against core_clk in shift at SS: view slack",
         "scan_in[4] setup ring_clk in shift at SS is in the netlist table only",
         "scan_in[4] in foulard_hdm_shift_ss.lib has the setup_rising arcs [], not one against ring_clk",
         "no setup rows for scan_en fclk2 in shift at FF", "no hold rows for scan_en fclk2 in shift at FF",
         f"{work / 'shift_ff_box' / 'ports.tsv'} line {garbled + 1} not understood"])

    # A constraint file that sources the helper must not load
    print("check_view_timing_bad: timing with constraints that source the sign-off helper")
    sdc = (HANDOFF / "foulard_hdm_func_ss.sdc").read_text().splitlines()
    helper = BAD / "foulard_hdm_func_ss_helper.sdc"
    helper.write_text("\n".join(sdc[:1] + ["source /opt/signoff/sdc.tcl"] + sdc[1:]) + "\n")
    result = run_box(helper, work / "helper_box", handoff, handoff / "foulard_hdm_ss.lib")
    output = result.stdout + result.stderr
    if result.returncode == 0 or "the constraints source /opt/signoff/sdc.tcl" not in output:
        print(f"check_view_timing_bad: FAIL, constraints that source the helper loaded (exit {result.returncode})")
        return 1
    print(f"check_view_timing_bad: PASS, constraints that source the helper were refused (exit {result.returncode})")
    return status


if __name__ == "__main__":
    sys.exit(main())
