#!/usr/bin/env python3
"""Four-state reset simulation of foulard_hdm."""

import argparse
import sys
from pathlib import Path

from simulation import patched_sources, run_simulation

SHOWN_FAILURES = 10


def say(text):
    print(f"reset_xcheck: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--patch", help="apply this patch to a copy of the RTL first")
    parser.add_argument("--expect", help="text of a failure that the run must show")
    parser.add_argument("--timeout", type=int, default=600, help="seconds before the simulation is stopped")
    parser.add_argument("--sources", nargs="+", required=True)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    file_list = out / "files.f"
    sources = args.sources
    if args.patch is not None:
        sources = patched_sources(args.patch, args.sources, out, "reset_xcheck", say)
    file_list.write_text("// Written by scripts/reset_xcheck.py\n" + "".join(f"{source}\n" for source in sources))

    # Run the simulation, showing the testbench's progress and the first failures
    failures = 0

    def shown(line):
        nonlocal failures
        if " FAIL " in line:
            failures += 1
            if failures > SHOWN_FAILURES:
                return False
        return line.startswith("reset_xcheck:") or "RESET XCHECK" in line

    code, lines, seconds = run_simulation(command + ["-f", str(file_list)], out / "sim.log", args.timeout, shown, say)
    say(f"simulation ended with exit {code} after {seconds:.0f} s, {failures} failures")

    passed = code == 0 and "RESET XCHECK PASS" in lines and failures == 0
    if args.expect is None:
        if not passed:
            raise SystemExit("reset_xcheck: FAIL")
        say("PASS")
        return

    # A deliberately bad design must fail, and for the stated reason
    first = next((line for line in lines if args.expect in line and " FAIL " in line), None)
    if passed or first is None:
        raise SystemExit(f"reset_xcheck: the bad design was not caught on '{args.expect}'")
    say(f"the bad design fails as expected: {first}")


if __name__ == "__main__":
    sys.exit(main())
