#!/usr/bin/env python3
"""Source patches of sign-off mutants."""

import argparse
import csv
import difflib
import sys
from pathlib import Path

# Each mutant as the sign-off check draws it, with the same change written into the RTL. A change that the check
# places in one instance of a shared module gets a parameter that only that instance sets.
MUTANTS = [
    {
        "name": "mutant_default_5",
        "seed": None,
        "number": 5,
        "change": "rtl/engine_tile.sv:135: g_tile[2].u_tile.u_engine.u_control.read_part[0] stuck at 1 in "
                  "'read_issue & (read_bank == 1'(b)) & read_part[0]', in the logic of g_tile[2].u_tile.bank_high",
        "note": "bank 1 of engine tile 2 reads its high macro on every read of the bank",
        "edits": [
            ("rtl/engine_tile.sv",
             "module engine_tile (\n",
             "module engine_tile #(\n  parameter bit MUTATED = 1'b0\n) (\n"),
            ("rtl/engine_tile.sv",
             "      bank_high[b] <= (bank_select[b] | (read_issue & (read_bank == 1'(b)) & read_part[0])) & ~rst;\n",
             "      bank_high[b] <= (bank_select[b] | (read_issue & (read_bank == 1'(b))\n"
             "                      & (read_part[0] | (MUTATED && b == 1)))) & ~rst;\n"),
            ("rtl/foulard_hdm.sv",
             "    engine_tile u_tile (\n",
             "    engine_tile #(\n      .MUTATED (k == 2)\n    ) u_tile (\n"),
        ],
    },
    {
        "name": "mutant_seed7_24",
        "seed": 7,
        "number": 24,
        "change": "rtl/foulard_hdm.sv:157: u_lane0.release_write stuck at 1",
        "note": "every lane leaves its handshake's HOLD state without waiting for the other lanes",
        "edits": [
            ("rtl/foulard_hdm.sv",
             "  assign release_write = &lane_acknowledged;\n",
             "  assign release_write = (&lane_acknowledged) | 1'b1;\n"),
        ],
    },
    {
        "name": "mutant_seed7_99",
        "seed": 7,
        "number": 99,
        "change": "rtl/lane_fifo.sv:81: u_lane2.u_acknowledge_sync.stage2_q inverted as the condition of "
                  "'state_next = REQUEST;', in the logic of u_lane2.state_next",
        "note": "lane 2 leaves DRAIN on its acknowledge high instead of low",
        "edits": [
            ("rtl/lane_fifo.sv",
             "module lane_fifo (\n",
             "module lane_fifo #(\n  parameter bit MUTATED = 1'b0\n) (\n"),
            ("rtl/lane_fifo.sv",
             "          if (!acknowledge) begin\n            state_next = REQUEST;\n",
             "          if (!acknowledge ^ MUTATED) begin\n            state_next = REQUEST;\n"),
            ("rtl/foulard_hdm.sv",
             "  lane_fifo u_lane2 (\n",
             "  lane_fifo #(\n    .MUTATED (1'b1)\n  ) u_lane2 (\n"),
        ],
    },
    {
        "name": "mutant_default_97",
        "seed": None,
        "number": 97,
        "change": "rtl/ring_node.sv:34: 'ring_in_flit[33:30] == RING_NODE' stuck at 0, in the logic of u_ring.request",
        "note": "the ring node passes its own requests on, which the testbench catches, kept as a bad input of the proofs",
        "edits": [
            ("rtl/ring_node.sv",
             "  assign request = ring_in_valid && !ring_in_flit[35] && (ring_in_flit[33:30] == RING_NODE);\n",
             "  assign request = ring_in_valid && !ring_in_flit[35] && ((ring_in_flit[33:30] == RING_NODE) & 1'b0);\n"),
        ],
    },
]


def say(text):
    print(f"mutant_patches: {text}", flush=True)


def listed_change(mutants_csv, number):
    with open(mutants_csv, newline="") as handle:
        for row in csv.DictReader(handle):
            if int(row["number"]) == number:
                return row["change"], row["verdict"]
    return None, None


def patch_text(mutant):
    originals = {}
    changed = {}
    for path, old, new in mutant["edits"]:
        if path not in changed:
            originals[path] = Path(path).read_text()
            changed[path] = originals[path]
        if changed[path].count(old) != 1:
            raise SystemExit(f"mutant_patches: {mutant['name']}: the text to change is not found once in {path}")
        changed[path] = changed[path].replace(old, new)
    draw = "the default draw" if mutant["seed"] is None else f"the draw of seed {mutant['seed']}"
    lines = [f"Written by scripts/mutant_patches.py: sign-off mutant {mutant['number']} of {draw}, "
             f"{mutant['note']}.\n", f"Sign-off's description: {mutant['change']}\n", "\n"]
    for path in sorted(changed):
        lines += difflib.unified_diff(originals[path].splitlines(keepends=True), changed[path].splitlines(keepends=True),
                                      f"a/{path}", f"b/{path}")
    return "".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="tests/cases", help="folder for the patches")
    parser.add_argument("--default-csv", help="mutants.csv of a sign-off run at the default draw, to compare with")
    parser.add_argument("--seed7-csv", help="mutants.csv of a sign-off run with --seed 7, to compare with")
    args = parser.parse_args()

    # Hold each mutant to the place and change that a sign-off run lists for it
    tables = {None: args.default_csv, 7: args.seed7_csv}
    for mutant in MUTANTS:
        table = tables[mutant["seed"]]
        if table is None:
            continue
        change, verdict = listed_change(table, mutant["number"])
        if change != mutant["change"]:
            raise SystemExit(f"mutant_patches: {table} lists mutant {mutant['number']} as '{change}', "
                             f"not '{mutant['change']}'")
        say(f"{mutant['name']}: {table} lists the same change, verdict {verdict}")

    for mutant in MUTANTS:
        target = Path(args.out) / f"{mutant['name']}.patch"
        target.write_text(patch_text(mutant))
        say(f"wrote {target}")


if __name__ == "__main__":
    sys.exit(main())
