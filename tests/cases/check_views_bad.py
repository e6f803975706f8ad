#!/usr/bin/env python3
"""View agreement check on spoiled copies of the hand-off views."""

import re
import sys
from pathlib import Path

from spoiled_check import expect_failure

BUILD = Path("build/foulard_hdm")
HANDOFF = BUILD / "handoff"
BAD = BUILD / "views" / "check_views_bad"
RECORD = BAD / "check_views_bad.txt"


def replace(text, pattern, replacement, what):
    """Apply one substitution, and stop if the pattern is not there exactly once."""
    text, count = re.subn(pattern, replacement, text, flags=re.S)
    if count != 1:
        raise SystemExit(f"check_views_bad: {what}: {count} matches, not 1")
    print(f"check_views_bad: {what}")
    return text


def main():
    BAD.mkdir(parents=True, exist_ok=True)
    print(f"check_views_bad: spoiling copies of the views in {HANDOFF}")

    # Turn an output round in the LEF and drop one bit of a bus
    lef = (HANDOFF / "foulard_hdm.lef").read_text()
    lef = replace(lef, r"(\n  PIN ter_valid\n    DIRECTION )OUTPUT", r"\1INPUT", "LEF: ter_valid made an input")
    lef = replace(lef, r"\n  PIN adc2_data\[17\]\n.*?\n  END adc2_data\[17\]\n", "\n", "LEF: adc2_data[17] dropped")
    (BAD / "foulard_hdm.lef").write_text(lef)

    # Shorten a bus type and rename a pin in the slow view
    slow = (HANDOFF / "foulard_hdm_ss.lib").read_text()
    slow = replace(slow, r'(type \("ring_in_flit"\) \{[^}]*?bit_from : )35;', r"\g<1>34;",
                   "SS Liberty: ring_in_flit typed 34 to 0")
    slow = replace(slow, r'pin\("scan_mode"\)', 'pin("scan_mod")', "SS Liberty: scan_mode renamed")
    (BAD / "foulard_hdm_ss.lib").write_text(slow)

    # Cut the fast view off inside a group, so that it cannot be read
    fast = (HANDOFF / "foulard_hdm_ff.lib").read_text()
    cut = fast.index('pin("fec_valid")')
    (BAD / "foulard_hdm_ff.lib").write_text(fast[:cut] + 'pin("fec_valid") {\n  direction : output\n')
    print("check_views_bad: FF Liberty: cut off inside fec_valid")

    # Turn an input round in the slow shift view and renumber a bit of a bus in the fast one
    shift_slow = (HANDOFF / "foulard_hdm_shift_ss.lib").read_text()
    shift_slow = replace(shift_slow, r'(pin\("scan_en"\) \{\s*direction : )input;', r"\g<1>output;",
                         "SS shift Liberty: scan_en made an output")
    (BAD / "foulard_hdm_shift_ss.lib").write_text(shift_slow)
    shift_fast = (HANDOFF / "foulard_hdm_shift_ff.lib").read_text()
    shift_fast = replace(shift_fast, r'pin\("scan_out\[31\]"\)', 'pin("scan_out[32]")',
                         "FF shift Liberty: scan_out[31] renumbered 32")
    (BAD / "foulard_hdm_shift_ff.lib").write_text(shift_fast)

    # Widen a bus in the netlist
    netlist = (HANDOFF / "foulard_hdm.v").read_text()
    netlist = replace(netlist, r"output \[15:0\] ter_word;", "output [16:0] ter_word;", "netlist: ter_word widened")
    (BAD / "foulard_hdm.v").write_text(netlist)

    print("check_views_bad: running the view check on them")
    expected = [
        "ter_valid is input in the LEF and output in the netlist",
        "LEF: bus adc2_data has gaps in 0 to 95",
        "bus type of ring_in_flit runs 34 to 0 but is 36 bits wide",
        "ring_in_flit spans (34, 0) in the Liberty",
        "scan_mod is in the Liberty",
        "foulard_hdm_ff.lib: the file ends inside a statement",
        "and (16, 0) in the netlist",
        "a view could not be read",
        f"scan_en is output in the Liberty {BAD / 'foulard_hdm_shift_ss.lib'} and input in the netlist",
        "Liberty foulard_hdm_shift_ff: bus scan_out holds bits 0 to 32 (32), its type 31 to 0",
    ]
    views = ["foulard_hdm_ss.lib", "foulard_hdm_ff.lib", "foulard_hdm_shift_ss.lib", "foulard_hdm_shift_ff.lib"]
    arguments = ["scripts/check_views.py", "--lef", str(BAD / "foulard_hdm.lef"),
                 *[word for view in views for word in ("--lib", str(BAD / view))],
                 "--netlist", str(BAD / "foulard_hdm.v")]
    return expect_failure("check_views_bad", arguments, RECORD, expected)


if __name__ == "__main__":
    sys.exit(main())
