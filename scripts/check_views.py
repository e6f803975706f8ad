#!/usr/bin/env python3
"""Pin agreement of the hand-off views of foulard_hdm."""

import argparse
import re
import sys

import liberty
from check_lef import Lef
from layout_check import Failures

DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
SUPPLY_USES = ("POWER", "GROUND")

failures = Failures()
check = failures.check


def bus_bits(names):
    """Split names into scalars and buses, a bus being every name of the form base[index]."""
    scalars = {}
    buses = {}
    for name, direction in names.items():
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), {})[int(match.group(2))] = direction
        else:
            scalars[name] = direction
    return scalars, buses


def ports_from_bits(view, names):
    """Ports {name: (direction, range)} of bit-blasted pins; a bus must cover its range once, in one direction."""
    scalars, buses = bus_bits(names)
    ports = {name: (direction, None) for name, direction in scalars.items()}
    for base, bits in buses.items():
        low, high = min(bits), max(bits)
        check(sorted(bits) == list(range(low, high + 1)), f"{view}: bus {base} has gaps in {low} to {high}")
        directions = set(bits.values())
        check(len(directions) == 1, f"{view}: bus {base} mixes the directions {sorted(directions)}")
        check(base not in scalars, f"{view}: {base} is both a pin and a bus")
        ports[base] = (directions.pop(), (high, low))
    return ports


def read_lef(path, cell):
    print(f"check_views: reading {path}")
    lef = Lef(path)
    for error in lef.errors:
        check(False, f"LEF {error}")
    if not check(lef.macros == [cell], f"LEF: the file holds the macros {lef.macros}, not exactly {cell}"):
        return None
    supplies = sorted(name for name in lef.pins if lef.uses.get(name) in SUPPLY_USES)
    check(any(lef.uses[name] == "POWER" for name in supplies) and any(lef.uses[name] == "GROUND" for name in supplies),
          f"LEF: the supply pins {supplies} lack a power or a ground pin")
    names = {}
    for name in lef.pins:
        if name in supplies:
            continue
        direction = DIRECTIONS.get(lef.directions.get(name))
        if check(direction, f"LEF: pin {name} has the direction {lef.directions.get(name)}"):
            names[name] = direction
    print(f"check_views: LEF {len(names)} signal pins, supplies {supplies}")
    return ports_from_bits("LEF", names)


def read_liberty(path, cell_name):
    """Ports of the one cell of a Liberty view, its buses with the range of their bus type."""
    print(f"check_views: reading {path}")
    try:
        library = liberty.read(path)
    except (liberty.LibertyError, OSError) as error:
        check(False, f"Liberty {path}: {error}")
        return None
    view = f"Liberty {library.name()}"
    cells = library.find("cell")
    if not check([cell.name() for cell in cells] == [cell_name],
                 f"{view}: the cells {[cell.name() for cell in cells]}, not exactly {cell_name}"):
        return None
    cell = cells[0]
    types = {group.name(): group.attributes for group in library.find("type") + cell.find("type")}
    ports = {}
    bits = 0
    for pin in cell.find("pin"):
        direction = pin.attributes.get("direction")
        check(direction in DIRECTIONS.values(), f"{view}: pin {pin.name()} has the direction {direction}")
        check(not re.fullmatch(r".+\[\d+\]", pin.name()), f"{view}: pin {pin.name()} stands outside its bus")
        ports[pin.name()] = (direction, None)
        bits += 1
    for bus in cell.find("bus"):
        name = bus.name()
        direction = bus.attributes.get("direction")
        check(direction in DIRECTIONS.values(), f"{view}: bus {name} has the direction {direction}")
        kind = types.get(bus.attributes.get("bus_type"))
        if not check(kind and {"bit_from", "bit_to", "bit_width"} <= set(kind),
                     f"{view}: bus {name} has no complete bus type ({bus.attributes.get('bus_type')})"):
            continue
        first, last, width = int(kind["bit_from"]), int(kind["bit_to"]), int(kind["bit_width"])
        check(abs(first - last) + 1 == width,
              f"{view}: bus type of {name} runs {first} to {last} but is {width} bits wide")
        members = {}
        for pin in bus.find("pin"):
            match = re.fullmatch(re.escape(name) + r"\[(\d+)\]", pin.name())
            if not check(match, f"{view}: bus {name} holds the pin {pin.name()}"):
                continue
            members[int(match.group(1))] = pin.attributes.get("direction", direction)
        expected = set(range(min(first, last), max(first, last) + 1))
        check(set(members) == expected,
              f"{view}: bus {name} holds bits {describe(set(members))}, its type {first} to {last}")
        check(set(members.values()) <= {direction}, f"{view}: bus {name} has members of another direction")
        check(name not in ports, f"{view}: {name} is both a pin and a bus")
        ports[name] = (direction, (first, last))
        bits += len(members)
    print(f"check_views: {view}, {len(ports)} ports, {bits} bits")
    return ports


def describe(indices):
    if not indices:
        return "none"
    return f"{min(indices)} to {max(indices)} ({len(indices)})"


def read_netlist(path, module):
    """Ports of a module of a Verilog netlist, from its header and declarations."""
    print(f"check_views: reading {path}")
    declaration = re.compile(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*(?:\s*,\s*[A-Za-z_]\w*)*)\s*;")
    ports = {}
    header = None
    text = ""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.split("//")[0].strip()
            if header is None:
                text += " " + stripped
                match = re.search(rf"\bmodule\s+{re.escape(module)}\s*\(([^)]*)\)\s*;", text)
                if match:
                    header = [name.strip() for name in match.group(1).split(",") if name.strip()]
                elif re.search(r"\bmodule\s+\w+\s*\([^)]*\)\s*;", text):
                    text = ""
                continue
            if not stripped:
                continue
            match = declaration.fullmatch(stripped)
            if not match:
                if re.match(r"(input|output|inout)\b", stripped) or len(ports) < len(header):
                    check(False, f"netlist line {number} not understood: {stripped[:100]}")
                break
            direction, high, low, names = match.groups()
            for name in re.split(r"\s*,\s*", names):
                check(name not in ports, f"netlist: port {name} is declared twice")
                ports[name] = (direction, (int(high), int(low)) if high is not None else None)
    if not check(header is not None, f"netlist: no module {module} in {path}"):
        return None
    check(sorted(header) == sorted(ports),
          f"netlist: the header of {module} lists {len(header)} ports and {len(ports)} are declared")
    print(f"check_views: netlist module {module}, {len(ports)} ports")
    return ports


def compare(left_name, left, right_name, right, ordered):
    """Names, directions and ranges of two views; ordered views must agree on the bit order too."""
    for name in sorted(set(left) - set(right)):
        check(False, f"{name} is in the {left_name} but not in the {right_name}")
    for name in sorted(set(right) - set(left)):
        check(False, f"{name} is in the {right_name} but not in the {left_name}")
    for name in sorted(set(left) & set(right)):
        (left_direction, left_range), (right_direction, right_range) = left[name], right[name]
        check(left_direction == right_direction,
              f"{name} is {left_direction} in the {left_name} and {right_direction} in the {right_name}")
        if not ordered and left_range and right_range:
            left_range, right_range = sorted(left_range), sorted(right_range)
        check(left_range == right_range, f"{name} spans {left_range} in the {left_name} and {right_range} in the "
              f"{right_name}")
    print(f"check_views: {left_name} against {right_name}, {len(set(left) & set(right))} ports in both")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cell", default="foulard_hdm")
    arguments = parser.parse_args()

    lef = read_lef(arguments.lef, arguments.cell)
    libraries = [(path, read_liberty(path, arguments.cell)) for path in arguments.lib]
    netlist = read_netlist(arguments.netlist, arguments.cell)

    # Every view against the netlist, and the LEF against each Liberty view
    if netlist is not None:
        if lef is not None:
            compare("LEF", lef, "netlist", netlist, ordered=False)
        for path, ports in libraries:
            if ports is not None:
                compare(f"Liberty {path}", ports, "netlist", netlist, ordered=True)
    for path, ports in libraries:
        if ports is not None and lef is not None:
            compare("LEF", lef, f"Liberty {path}", ports, ordered=False)
    check(netlist is not None and lef is not None and all(ports is not None for path, ports in libraries),
          "a view could not be read, so its comparisons were not made")
    return failures.verdict("check_views")


if __name__ == "__main__":
    sys.exit(main())
