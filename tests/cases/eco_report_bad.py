#!/usr/bin/env python3
"""ECO report on spoiled copies of its inputs."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

from spoiled_check import expect_failure


def add_m8_wire(text, net):
    """Add a wire on M8, a layer that the change leaves as it was, to one net of the patched DEF."""
    start = re.search(rf"\n    - {re.escape(net)} ", text)
    if not start:
        raise SystemExit(f"eco_report_bad: net {net} not found")
    end = text.index(";", start.end())
    point = re.search(r"\( (\d+) (\d+) \)", text[start.end():end])
    if not point:
        raise SystemExit(f"eco_report_bad: net {net} has no routed point")
    x, y = int(point.group(1)), int(point.group(2))
    wire = f"\n      NEW M8 ( {x} {y} ) ( {x + 2160} {y} ) "
    print(f"eco_report_bad: a 2.16 um wire on M8 added to {net} at {x} {y}")
    return text[:end] + wire + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--def", dest="patched", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--timing", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    common = ["scripts/eco_report.py", "--base", arguments.base, "--edits", arguments.edits]

    # Spoil the patched DEF with a wire on M8 on the first new net of the edit list
    edits = [line.split("\t") for line in Path(arguments.edits).read_text().splitlines()
             if line and not line.startswith("#")]
    nets = [fields[3] for fields in edits if fields[0] == "connect"]
    if not nets:
        raise SystemExit("eco_report_bad: the edit list connects no net")
    spoiled = work / "eco_report_bad.def"
    spoiled.write_text(add_m8_wire(Path(arguments.patched).read_text(), nets[0]))

    # Report on it, which must show M8 as changed
    print("eco_report_bad: reporting on the DEF with the M8 wire")
    out = work / "eco_report_bad.rst"
    result = subprocess.run([sys.executable, *common, "--def", str(spoiled), "--timing", *arguments.timing,
                             "--out", str(out)], capture_output=True, text=True)
    (work / "eco_report_bad.txt").write_text(result.stdout + result.stderr)
    print(result.stdout, end="")
    report = out.read_text() if out.exists() else ""
    row = re.search(r"   \* - M8\n     - (\d+)\n     - (\d+)\n     - (\w+)", report)
    status = 0
    if result.returncode or not row or row.group(1) != "1" or row.group(3) != "changed" or \
            not re.search(r"The masks that change are [^.]*\bM8\b", report):
        print(f"eco_report_bad: FAIL, exit {result.returncode}, the report does not show the M8 wire: "
              f"{row.group(0).split() if row else 'no M8 row'}")
        status = 1
    else:
        print("eco_report_bad: PASS, the report shows one shape added on M8 and M8 as changed")

    # Report with a timing table that has a line it cannot read, which must fail
    timing = work / "eco_report_bad.paths.tsv"
    timing.write_text(Path(arguments.timing[0]).read_text() + "path\tfunc\tslow\tsetup\tnet\n")
    arguments_bad = [*common, "--def", arguments.patched, "--timing", str(timing), *arguments.timing[1:],
                     "--out", str(work / "eco_report_bad_timing.rst")]
    print("eco_report_bad: reporting with a timing line cut short")
    return expect_failure("eco_report_bad", arguments_bad, work / "eco_report_bad_timing.txt",
                          ["cannot be read"]) or status


if __name__ == "__main__":
    sys.exit(main())
