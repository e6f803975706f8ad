#!/usr/bin/env python3
"""Floorplan check on a spoiled copy of the placed design."""

import re
import sys
from pathlib import Path

from spoiled_check import expect_failure

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from layout_check import read_settings

BUILD = Path("build/foulard_hdm")
GOOD = BUILD / "3_place.def"
BAD = BUILD / "check_floorplan_bad.def"
RECORD = BUILD / "check_floorplan_bad.txt"
EXPECTED = [
    "in column A is N, not FN",
    "pin fec_valid is not on the east edge",
    "lies in the band",
    "unit u_merge centres at 20.7",
    "of the functional instances, above 25%",
    "not the core with a 2.16 um margin",
]
# Stop at 27%, where the share over all instances stays below 25%, so that only the functional count fails
SLVT_TARGET = 0.27


def spoil(text):
    """Turn a column A macro, move an east pin to the west edge, make the die taller than the fixed outline, draw
    M7 over column A, inside its band, move the result merger's registers into the front-end strip, and make too
    many cells SLVT."""
    text, turned = re.subn(r"(- g_tile\\\[0\\\]\.u_tile\.u_bank0_lo\.u_macro fakeram7_64x256 .*?\) )FN ;", r"\1N ;", text,
                           count=1)
    text, moved = re.subn(r"(- fec_valid \+ NET fec_valid.*?(?:PLACED|FIXED) \( )\d+ (\d+ \))", r"\g<1>0 \2", text, count=1,
                          flags=re.S)
    die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text, re.M)
    height = int(die.group(2))
    text = text[:die.start()] + f"DIEAREA ( 0 0 ) ( {die.group(1)} {height + 2700} )" + text[die.end():]
    macro = re.search(r"- g_tile\\\[0\\\]\.u_tile\.u_bank0_lo\.u_macro fakeram7_64x256 .*?\( (\d+) \d+ \)", text)
    stripe = f"\n      NEW M7 544 + SHAPE STRIPE ( {int(macro.group(1)) + 16625} 10000 ) ( * {height - 10000} )"
    start = text.index("\nSPECIALNETS")
    routed = re.compile(r"\n\s*\+ ROUTED [^\n]*").search(text, start)
    drawn = 1 if routed else 0
    if routed:
        text = text[:routed.end()] + stripe + text[routed.end():]
    text, merger = re.subn(r"^(    - u_merge\.\S+ \S+ .*?PLACED \( )\d+ ", r"\g<1>20000 ", text, flags=re.M)
    text, swapped = swap_to_slvt(text)
    if (turned, moved, drawn) != (1, 1, 1) or not merger or not swapped:
        raise SystemExit(f"check_floorplan_bad: could not spoil the copy ({turned}, {moved}, {drawn}, {merger}, "
                         f"{swapped})")
    return text


def swap_to_slvt(text):
    """Swap LVT cells to their SLVT twins, in the order of the DEF, until SLVT holds 27% of the functional cells."""
    names = ["cell_lefs", "filler_cells", "tap_cell", "bank_macro", "buffer_macro"]
    settings = read_settings("flow/settings.tcl", names)
    slvt_lef = next(path for path in settings["cell_lefs"].split() if "_SL_" in Path(path).name)
    twins = set(re.findall(r"^MACRO (\S+_ASAP7_75t_SL)\s*$", Path(slvt_lef).read_text(), re.M))
    skipped = set(settings["filler_cells"].split()) | {settings["tap_cell"], settings["bank_macro"],
                                                      settings["buffer_macro"]}
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    component = re.compile(r"^(    - \S+ )(\S+)( .*)$", re.M)
    masters = [match.group(2) for match in component.finditer(text, start, end)]
    functional = [master for master in masters if master not in skipped]
    slvt = sum(master.endswith("_ASAP7_75t_SL") for master in functional)
    needed = int(SLVT_TARGET * len(functional)) - slvt
    swapped = 0

    def swap(match):
        nonlocal swapped
        master = match.group(2)
        twin = master[:-len("_L")] + "_SL"
        if swapped >= needed or master in skipped or not master.endswith("_ASAP7_75t_L") or twin not in twins:
            return match.group(0)
        swapped += 1
        return match.group(1) + twin + match.group(3)

    section = component.sub(swap, text[start:end])
    print(f"check_floorplan_bad: {slvt} of {len(functional)} functional cells are SLVT, {swapped} more swapped to "
          f"their SLVT twins")
    return text[:start] + section + text[end:], swapped >= needed


def main():
    print(f"check_floorplan_bad: spoiling a copy of {GOOD}")
    BAD.write_text(spoil(GOOD.read_text()))

    print("check_floorplan_bad: running the floorplan check on it")
    arguments = ["scripts/check_floorplan.py", "--def", str(BAD), "--settings", "flow/settings.tcl", "--chains",
                 str(BUILD / "scan_chains.tsv")]
    return expect_failure("check_floorplan_bad", arguments, RECORD, EXPECTED)


if __name__ == "__main__":
    sys.exit(main())
