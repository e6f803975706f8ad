#!/usr/bin/env python3
"""Scan shift simulation of the placed foulard_hdm."""

import argparse
import csv
import re
from pathlib import Path

from simulation import run_simulation

CHAINS = 32
UNIT = re.compile(r"^(primitive|module)\s+(\w+).*?^end\1\b", re.M | re.S)


def say(text):
    print(f"scan_shift: {text}", flush=True)


def models(args):
    """Write the kit's cell models once for each flavour, taking the first definition of every name."""
    primitives = {}
    cells = {}
    for path in sorted(Path(args.kit).glob("*.v")):
        for match in UNIT.finditer(path.read_text()):
            kind, name = match.group(1), match.group(2)
            if kind == "primitive":
                primitives.setdefault(name, match.group(0))
            else:
                cells.setdefault(name, match.group(0))
    lines = [f"// Written by scripts/scan_shift.py from {args.kit}, with the cells renamed for each flavour",
             "`timescale 1ns/1ps", ""]
    lines += [text + "\n" for text in primitives.values()]
    for flavour in args.flavours:
        lines += [text.replace(f"_ASAP7_75t_{args.source}", f"_ASAP7_75t_{flavour}") + "\n" for text in cells.values()]
    Path(args.out).write_text("\n".join(lines))
    say(f"wrote {len(primitives)} primitives and {len(cells)} cells in {len(args.flavours)} flavours to {args.out}")


def table(args):
    """Write the length of every chain, one hexadecimal line a chain."""
    lengths = [0] * CHAINS
    with open(args.chains) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            chain = int(row["chain"])
            if not 0 <= chain < CHAINS:
                raise SystemExit(f"scan_shift: chain {chain} in {args.chains} is out of range")
            lengths[chain] = max(lengths[chain], int(row["position"]) + 1)
    empty = [chain for chain, length in enumerate(lengths) if length == 0]
    if empty:
        raise SystemExit(f"scan_shift: chains {empty} are missing from {args.chains}")
    header = f"// Written by scripts/scan_shift.py from {args.chains}, the length of chains 0 to {CHAINS - 1}\n"
    Path(args.out).write_text(header + "".join(f"{length:x}\n" for length in lengths))
    say(f"{CHAINS} chains, {sum(lengths)} flops, {min(lengths)} to {max(lengths)} a chain, table in {args.out}")


def run(args):
    """Run the simulation, keep its log, and judge it from the testbench's own lines."""
    code, lines, seconds = run_simulation(args.command, Path(args.log), args.timeout,
                                          lambda line: line.startswith("scan_shift:") or "SCAN SHIFT" in line, say)

    chains = [line for line in lines if re.match(r"scan_shift: chain +\d+ on ", line)]
    passed = code == 0 and "SCAN SHIFT PASS" in lines and len(chains) == CHAINS and not any(
        line.endswith("FAIL") for line in chains)
    say(f"simulation ended with exit {code} after {seconds:.0f} s, {len(chains)} chains reported")

    if args.expect is None:
        if not passed:
            raise SystemExit("scan_shift: FAIL")
        say("PASS")
        return
    failed_chains = [line for line in chains if line.endswith("FAIL")]
    if passed or not any(args.expect in line for line in failed_chains):
        raise SystemExit(f"scan_shift: the broken netlist was not caught on '{args.expect}'")
    say(f"the broken netlist fails as expected: {failed_chains[0]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="step", required=True)

    step = commands.add_parser("models")
    step.add_argument("--kit", required=True)
    step.add_argument("--source", default="R")
    step.add_argument("--flavours", nargs="+", default=["L", "SL"])
    step.add_argument("--out", required=True)
    step.set_defaults(action=models)

    step = commands.add_parser("table")
    step.add_argument("--chains", required=True)
    step.add_argument("--out", required=True)
    step.set_defaults(action=table)

    step = commands.add_parser("run")
    step.add_argument("--log", required=True)
    step.add_argument("--expect", help="text of a failing chain's line that the run must show")
    step.add_argument("--timeout", type=int, default=600, help="seconds before the simulation is stopped")
    step.add_argument("command", nargs=argparse.REMAINDER)
    step.set_defaults(action=run)

    args = parser.parse_args()
    if getattr(args, "command", None) and args.command[0] == "--":
        args.command = args.command[1:]
    args.action(args)


if __name__ == "__main__":
    main()
