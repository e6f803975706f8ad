#!/usr/bin/env python3
"""Testbench run on a deliberately broken copy of the RTL."""

import argparse
import subprocess
import sys
from pathlib import Path

from simulation import patched_sources, run_simulation


def say(text):
    print(f"bench_bad: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--patch", required=True, help="patch to apply to a copy of the RTL")
    parser.add_argument("--expect", required=True, help="text of the failure that the run must show")
    parser.add_argument("--binary", required=True, help="the bench executable that the build writes")
    parser.add_argument("--run", required=True, help="plusargs of the run")
    parser.add_argument("--timeout", type=int, default=120, help="seconds before the run is stopped")
    parser.add_argument("--sources", nargs="+", required=True)
    parser.add_argument("command", nargs=argparse.REMAINDER, help="the build command, after --")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    file_list = out / "files.f"
    file_list.write_text("// Written by scripts/bench_bad.py\n"
                         + "".join(f"{source}\n" for source in patched_sources(args.patch, args.sources, out, "bench_bad", say)))

    # Build the bench on the broken copy
    say(f"building, log in {out / 'build.log'}")
    with open(out / "build.log", "w") as log:
        code = subprocess.run(command + ["-f", str(file_list)], stdout=log, stderr=subprocess.STDOUT).returncode
    if code != 0 or not Path(args.binary).exists():
        raise SystemExit(f"bench_bad: the build failed with exit {code}, see {out / 'build.log'}")

    # Run it and show the bench's phases and errors
    def shown(line):
        return "phase:" in line or "ERROR" in line or "Error" in line or line.startswith("BENCH")

    code, lines, seconds = run_simulation([args.binary] + args.run.split(), out / "run.log", args.timeout, shown, say)
    say(f"run ended with exit {code} after {seconds:.0f} s")

    # The broken design must fail, and for the stated reason
    passed = code == 0 and lines[-1:] == ["BENCH PASS"]
    first = next((line for line in lines if args.expect in line), None)
    if passed or first is None:
        raise SystemExit(f"bench_bad: the broken design was not caught on '{args.expect}'")
    say(f"the broken design fails as expected: {first}")


if __name__ == "__main__":
    sys.exit(main())
