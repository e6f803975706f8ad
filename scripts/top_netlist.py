#!/usr/bin/env python3
"""Top level netlist around the block's LEF abstract."""

import argparse
import re
import sys

import port_groups
from check_lef import Lef

REGISTER = "DFFHQNx2_ASAP7_75t_L"
SUPPLY_USES = ("POWER", "GROUND")
BIT = re.compile(r"^(\w+)\[(\d+)\]$")


def buses(pins):
    """Group bit pins into buses, as name -> (high, low), with None for a scalar."""
    ranges = {}
    for pin in pins:
        match = BIT.match(pin)
        if match:
            base, bit = match.group(1), int(match.group(2))
            high, low = ranges.get(base) or (bit, bit)
            ranges[base] = (max(high, bit), min(low, bit))
        else:
            ranges[pin] = None
    return ranges


def order(pin):
    """Sort key that puts bus bits in their numeric order."""
    match = BIT.match(pin)
    return (match.group(1), int(match.group(2))) if match else (pin, -1)


def declaration(direction, name, span):
    return f"  {direction} {'' if span is None else f'[{span[0]}:{span[1]}] '}{name};"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--groups", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read the block's pins and the groups
    print(f"top_netlist: reading {arguments.lef} and {arguments.groups}")
    lef = Lef(arguments.lef)
    if lef.errors or lef.macros != ["foulard_hdm"]:
        for error in lef.errors:
            print(f"top_netlist: LEF {error}")
        print(f"top_netlist: FAIL, the LEF holds {lef.macros} and {len(lef.errors)} faults")
        return 1
    directions = {pin: lef.directions[pin].lower() for pin in lef.pins if lef.uses.get(pin) not in SUPPLY_USES}
    groups = port_groups.read(arguments.groups)
    owner, problems = port_groups.assign(groups, directions)
    for problem in problems:
        print(f"top_netlist: {problem}")
    if problems:
        print("top_netlist: FAIL, the groups do not cover the block's pins")
        return 1
    group_clocks = {group.name: group.clock for group in groups}
    for pin, direction in directions.items():
        if direction not in ("input", "output"):
            print(f"top_netlist: FAIL, pin {pin} has the direction {direction}")
            return 1
    if any(directions[group.clock] != "input" for group in groups):
        print("top_netlist: FAIL, a clock pin is not an input")
        return 1

    # Ports of the top, named as the block's
    ranges = buses(directions)
    names = sorted(ranges)
    lines = ["// Top level around foulard_hdm, written by scripts/top_netlist.py from the block's LEF", "",
             f"module foulard_top ({', '.join(names)});"]
    for name in names:
        bit = f"{name}[{ranges[name][1]}]" if ranges[name] else name
        lines.append(declaration(directions[bit], name, ranges[name]))
    lines.append("")
    for name in names:
        if name not in group_clocks.values():
            lines.append(declaration("wire", f"{name}_block", ranges[name]))
    lines.append("")

    # One register on every data pin, on its group's clock
    registers = 0
    for pin in sorted(owner, key=order):
        match = BIT.match(pin)
        suffix = f"_{match.group(2)}" if match else ""
        block_net = f"{match.group(1)}_block[{match.group(2)}]" if match else f"{pin}_block"
        clock = group_clocks[owner[pin]]
        if directions[pin] == "input":
            data, output = pin, block_net
        else:
            data, output = block_net, pin
        base = match.group(1) if match else pin
        lines.append(f"  {REGISTER} {base}_reg{suffix} (.CLK({clock}), .D({data}), .QN({output}));")
        registers += 1
    lines.append("")

    # The block, with its clocks straight from the top's ports
    connections = [f".{name}({name if name in group_clocks.values() else f'{name}_block'})" for name in names]
    lines.append(f"  foulard_hdm u_block ({', '.join(connections)});")
    lines.append("")
    lines.append("endmodule")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"top_netlist: wrote {arguments.out} with {registers} registers on {len(groups)} groups and "
          f"{len(set(group_clocks.values()))} clocks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
