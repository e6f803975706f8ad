#!/usr/bin/env python3
"""Top level port check on a spoiled view and spoiled reports."""

import argparse
import re
import shutil
import sys
from pathlib import Path

from spoiled_check import expect_failure

BUILD = Path("build/foulard_hdm")
HANDOFF = BUILD / "handoff"
TOP = BUILD / "top"
BAD = TOP / "bad"
RECORD = BAD / "top_level_bad.txt"
SHIFT = 2.0
NEGATIVE = -3.0


def shift_table(text, pin, timing_type, table):
    """Add SHIFT ps to every value of one table of one pin's arc, and stop unless it is found exactly once."""
    start = text.index(f'pin("{pin}")')
    end = text.index("\n    pin(", start + 1)
    body = text[start:end]
    arcs = [match for match in re.finditer(r"timing\(\) \{.*?\n      \}\n", body, re.S)
            if f"timing_type : {timing_type};" in match.group(0)]
    if len(arcs) != 1:
        raise SystemExit(f"top_level_bad: {pin} has {len(arcs)} {timing_type} arcs, not 1")
    arc = arcs[0].group(0)
    found = re.search(rf"{table}\(\w+\) \{{\n(.*?)\n        \}}", arc, re.S)
    if not found:
        raise SystemExit(f"top_level_bad: {pin} {timing_type} has no {table} table")
    shifted = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) + SHIFT:.3f}", found.group(1))
    arc = arc.replace(found.group(1), shifted)
    print(f"top_level_bad: {pin} {timing_type} {table} shifted by {SHIFT} ps")
    return text[:start] + body.replace(arcs[0].group(0), arc) + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tolerance", required=True)
    arguments = parser.parse_args()
    if BAD.exists():
        shutil.rmtree(BAD)
    (BAD / "func_ss").mkdir(parents=True)
    print(f"top_level_bad: spoiling a copy of the slow view and of the func_ss reports in {BAD}")

    # Shift one setup table of the slow view
    view = (HANDOFF / "foulard_hdm_ss.lib").read_text()
    view = shift_table(view, "adc2_data[17]", "setup_rising", "rise_constraint")
    (BAD / "foulard_hdm_ss.lib").write_text(view)

    # Copy the reports, with a line that the reader cannot parse
    for source in (TOP / "func_ss").iterdir():
        shutil.copy(source, BAD / "func_ss" / source.name)
    report = BAD / "func_ss" / "inputs_min.rpt"
    lines = report.read_text().splitlines(keepends=True)
    lines.insert(40, "Warning: path cut short here\n")
    report.write_text("".join(lines))
    print("top_level_bad: inputs_min.rpt: a line inserted at line 41")

    # Cut the paths of the ring outputs out of both output reports
    for name in ("outputs_max.rpt", "outputs_min.rpt"):
        report = BAD / "func_ss" / name
        paths = re.split(r"(?=^Startpoint: )", report.read_text(), flags=re.M)
        kept = [path for path in paths if "u_block/ring_out_" not in path]
        report.write_text("".join(kept))
        print(f"top_level_bad: {name}: {len(paths) - len(kept)} paths of the ring outputs cut out")

    # Give the top a negative worst hold slack
    report = BAD / "func_ss" / "worst_min.rpt"
    text, count = re.subn(r"^(worst slack min) -?\d+(?:\.\d+)?$", rf"\1 {NEGATIVE:.3f}", report.read_text(),
                          flags=re.M)
    if count != 1:
        raise SystemExit(f"top_level_bad: {report} holds {count} worst hold slacks, not 1")
    report.write_text(text)
    print(f"top_level_bad: worst_min.rpt: worst hold slack set to {NEGATIVE:.3f} ps")

    print("top_level_bad: running the check on them, with the fast view missing")
    expected = [
        "adc2_data[17] setup rise (max) against fclk2",
        "func_ss/inputs_min.rpt line 41 not understood: Warning: path cut short here",
        "func_ss: group ring_out has no path in the top's report",
        "func_ff: the view build/foulard_hdm/top/bad/foulard_hdm_ff.lib is missing",
        f"func_ss: the worst hold slack of the top is {NEGATIVE:.3f} ps, below zero",
    ]
    command = ["scripts/check_top_level.py", "--groups", "integration/port_groups.tsv", "--handoff", str(HANDOFF),
               "--work", str(BAD), "--tolerance", arguments.tolerance, "--session", "func_ss", "--session",
               "func_ff", "--view", f"func_ss={BAD / 'foulard_hdm_ss.lib'}",
               "--view", f"func_ff={BAD / 'foulard_hdm_ff.lib'}", "--out", str(BAD / "compare.txt")]
    return expect_failure("top_level_bad", command, RECORD, expected)


if __name__ == "__main__":
    sys.exit(main())
