#!/usr/bin/env python3
"""ECO netlist diff on spoiled netlists."""

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from spoiled_check import expect_failure

FLAG = r"\u_regs.ofs_range$_DFFE_PP_"


def flag_statement(text):
    """The instance statement of the new flag register in the new netlist."""
    match = re.search(re.escape(FLAG) + r"\s*\((.*?)\);", text, re.S)
    if not match:
        raise SystemExit(f"eco_netlist_bad: {FLAG} not found in the new netlist")
    return match


def base_with_flag(base, new):
    """Put the flag register into the base netlist, as a change half made in the netlist alone."""
    cell = re.search(r"\n\s*(\w+)\s+" + re.escape(FLAG), new).group(1)
    added = f" {cell} {FLAG} (.CLK(core_clk),\n    .D(_001352_),\n    .QN(eco_half_flag));\n"
    wire = re.search(r"\n\s*wire ", base)
    base = base[:wire.start() + 1] + " wire eco_half_flag;\n" + base[wire.start() + 1:]
    end = base.rindex("endmodule")
    print(f"eco_netlist_bad: {FLAG} added to the base netlist")
    return base[:end] + added + base[end:]


def unknown_cell(new):
    """Give one gate a cell that no library holds."""
    match = re.search(r"\n(\s*)NAND2x1_ASAP7_75t_L(\s)", new)
    print("eco_netlist_bad: one NAND2x1 of the new netlist made NAND2x7")
    return new[:match.start()] + f"\n{match.group(1)}NAND2x7_ASAP7_75t_L{match.group(2)}" + new[match.end():]


def flag_on_ring_clock(new):
    """Clock the new flag register from the ring clock."""
    statement = flag_statement(new)
    body = statement.group(1).replace(".CLK(core_clk)", ".CLK(ring_clk)")
    if body == statement.group(1):
        raise SystemExit(f"eco_netlist_bad: {FLAG} is not clocked from core_clk in the new netlist")
    print(f"eco_netlist_bad: {FLAG} clocked from ring_clk")
    return new[:statement.start(1)] + body + new[statement.end(1):]


def flag_from_macro(new):
    """Feed the new flag register from a read data bit of a bank."""
    statement = flag_statement(new)
    output = re.search(r"\.rd_out\(\{\s*(\w+)", new)
    body = re.sub(r"\.D\(\s*\w+\s*\)", f".D({output.group(1)})", statement.group(1))
    print(f"eco_netlist_bad: {FLAG} fed from the bank output {output.group(1)}")
    return new[:statement.start(1)] + body + new[statement.end(1):]


def broken_function(platform, out):
    """Write a copy of the LVT gate Liberty whose NAND2x1 has a function with an operator it lacks."""
    source = Path(platform) / "lib" / "NLDM" / "asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz"
    text = gzip.open(source, "rt").read()
    cell = text.index("cell (NAND2x1_ASAP7_75t_L)")
    good = 'function : "(!A) + (!B)";'
    function = text.index(good, cell)
    path = out / "broken_function.lib"
    path.write_text(text[:function] + good.replace("+", "%") + text[function + len(good):])
    print(f"eco_netlist_bad: {path} gives NAND2x1 the function (!A) % (!B)")
    return path


def wrong_tap(edits):
    """Move the first spare input on a base net to the base net of another input."""
    lines = edits.splitlines()
    taps = [index for index, line in enumerate(lines) if line.startswith("connect\t")
            and line.split("\t")[2] != "D" and not line.split("\t")[3].startswith("eco_")]
    first = lines[taps[0]].split("\t")
    other = next(lines[index].split("\t")[3] for index in taps if lines[index].split("\t")[3] != first[3])
    print(f"eco_netlist_bad: {first[1]}/{first[2]} moved from {first[3]} to {other}")
    lines[taps[0]] = "\t".join(first[:3] + [other])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", default="build/foulard_hdm/final/foulard_hdm.v")
    parser.add_argument("--def", dest="def_path", default="build/foulard_hdm/final/foulard_hdm.def")
    parser.add_argument("--new", default="build/foulard_hdm/eco/synth/foulard_hdm.v")
    parser.add_argument("--edits", default="build/foulard_hdm/eco/edits.tsv")
    parser.add_argument("--out", default="build/foulard_hdm/eco/bad")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    print(f"eco_netlist_bad: reading {arguments.base} and {arguments.new}")
    base = Path(arguments.base).read_text()
    new = Path(arguments.new).read_text()

    # Spoil one input in each case
    cases = [
        ("base_half_flag", base_with_flag(base, new), None, ["the base netlist and the DEF disagree",
                                                             "ofs_range"]),
        ("function", None, None, ["broken_function.lib line",
                                  "function '(!A) % (!B)': operator '%' not understood"]),
        ("unknown_cell", None, unknown_cell(new), ["unknown cell NAND2x7_ASAP7_75t_L"]),
        ("ring_clock", None, flag_on_ring_clock(new), ["is clocked from ring_clk, not core_clk"]),
        ("macro", None, flag_from_macro(new), ["reaches the macro"]),
    ]
    failed = 0
    for name, spoiled_base, spoiled_new, expected in cases:
        base_path = arguments.base
        new_path = arguments.new
        if spoiled_base is not None:
            base_path = out / f"{name}_base.v"
            base_path.write_text(spoiled_base)
        if spoiled_new is not None:
            new_path = out / f"{name}_new.v"
            new_path.write_text(spoiled_new)
        print(f"eco_netlist_bad: case {name}, the diff must fail")
        command = ["scripts/eco_netlist.py", "diff", "--base", str(base_path), "--new", str(new_path),
                   "--def", arguments.def_path, "--out", str(out / name)]
        if name == "function":
            command += ["--liberty", str(broken_function(arguments.platform, out))]
        failed += expect_failure(f"eco_netlist_bad {name}", command, out / f"{name}.txt", expected)

    # Spoil the edit list, which the patched netlist must show
    edits = out / "wrong_tap.tsv"
    edits.write_text(wrong_tap(Path(arguments.edits).read_text()))
    print("eco_netlist_bad: case wrong_tap, applying the edit list must fail")
    command = ["scripts/eco_netlist.py", "apply", "--base", arguments.base, "--edits", str(edits),
               "--out", str(out / "wrong_tap.v"), "--new", arguments.new]
    failed += expect_failure("eco_netlist_bad wrong_tap", command, out / "wrong_tap.txt",
                             ["differs from the new netlist"])
    total = len(cases) + 1
    print(f"eco_netlist_bad: {'PASS' if not failed else 'FAIL'}, {total - failed} of {total} cases failed as they "
          f"must")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
