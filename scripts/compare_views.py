#!/usr/bin/env python3
"""Liberty views of foulard_hdm against its flat netlist."""

import argparse
import csv
import re
import sys
from pathlib import Path

import liberty
from layout_check import Failures

CORNERS = {"ss": "SS", "ff": "FF"}
MODES = ("func", "shift")
VIEWS = {"func": "foulard_hdm_{corner}.lib", "shift": "foulard_hdm_shift_{corner}.lib"}
CHECKS = ("setup", "hold")
FIELDS = ["port", "direction", "check", "clock", "slack_ps", "arrival_ps", "endpoint"]
ORDER = ["adc0_data", "adc1_data", "adc2_data", "adc3_data", "core_rst_n", "ter_word", "ter_valid", "fec_data",
         "fec_valid", "ring_rst_n", "ring_in_valid", "ring_in_flit", "ring_out_valid", "ring_out_flit", "scan_en",
         "scan_mode", "scan_in", "scan_out"]
CLOCKED_GROUPS = ("scan_in", "scan_out", "scan_en")
ARC_SLEW = 20.0
ARC_LOAD = 10.0

failures = Failures()
check = failures.check


def number(text):
    return None if text == "none" else float(text)


def read_table(path):
    """Rows of a tab-separated timing table, keyed by port, check and clock."""
    if not check(path.is_file(), f"{path} is missing"):
        return None
    rows = {}
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if not check(reader.fieldnames == FIELDS, f"{path} has the columns {reader.fieldnames}, not {FIELDS}"):
            return None
        for line, row in enumerate(reader, 2):
            try:
                if None in row.values() or None in row or row["check"] not in CHECKS \
                        or row["direction"] not in ("input", "output"):
                    raise ValueError
                slack, arrival = number(row["slack_ps"]), number(row["arrival_ps"])
                if (slack is None) != (arrival is None) or (slack is None) != (row["clock"] == "none"):
                    raise ValueError
            except ValueError:
                check(False, f"{path} line {line} not understood")
                continue
            key = (row["port"], row["check"], row["clock"])
            check(key not in rows, f"{path} line {line} repeats {' '.join(key)}")
            rows[key] = row
    check(rows, f"{path} holds no rows")
    return rows


def read_clocks(path):
    if not check(path.is_file(), f"{path} is missing"):
        return None
    with open(path) as handle:
        return {row["clock"]: row for row in csv.DictReader(handle, delimiter="\t")}


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def bit_of(port):
    match = re.search(r"\[(\d+)\]$", port)
    return int(match.group(1)) if match else None


def describe_bits(bits):
    """Bit numbers as ranges, such as 5-31 or 0."""
    bits = sorted(bits)
    spans = []
    for bit in bits:
        if spans and bit == spans[-1][1] + 1:
            spans[-1][1] = bit
        else:
            spans.append([bit, bit])
    return ", ".join(str(low) if low == high else f"{low}-{high}" for low, high in spans)


libraries = {}


def cell_of(path):
    """The one cell of a Liberty view, with the view's templates, read once."""
    if path not in libraries:
        library = liberty.read(path)
        templates = {group.name(): group for group in library.find("lu_table_template")}
        libraries[path] = (library.find("cell")[0], templates)
    return libraries[path]


def cell_pins(cell):
    pins = {pin.name(): pin for pin in cell.find("pin")}
    for bus in cell.find("bus"):
        pins.update({pin.name(): pin for pin in bus.find("pin")})
    return pins


def lookup(table, templates, point):
    """Value of a table at a point {variable: value}, interpolated linearly and held at the ends."""
    template = templates[table.name()]
    variables = [template.attributes[f"variable_{axis}"] for axis in (1, 2)
                 if f"variable_{axis}" in template.attributes]
    own, common = dict(table.complex), dict(template.complex)
    indices = [[float(value) for value in own.get(f"index_{axis}", common.get(f"index_{axis}"))[0].split(",")]
               for axis in range(1, len(variables) + 1)]
    rows = [[float(value) for value in row.split(",")] for row in own["values"]]

    def position(index, x):
        if x <= index[0] or len(index) == 1:
            return 0, 0, 0.0
        for place in range(len(index) - 1):
            if x <= index[place + 1]:
                return place, place + 1, (x - index[place]) / (index[place + 1] - index[place])
        return len(index) - 1, len(index) - 1, 0.0

    first = position(indices[0], point[variables[0]])
    if len(variables) == 1:
        values = rows[0]
        return values[first[0]] + (values[first[1]] - values[first[0]]) * first[2]
    second = position(indices[1], point[variables[1]])

    def along(row):
        return row[second[0]] + (row[second[1]] - row[second[0]]) * second[2]

    low, high = along(rows[first[0]]), along(rows[first[1]])
    return low + (high - low) * first[2]


def arcs_of(path, port, timing_type, early, point):
    """Values of one pin's arcs of a timing type at a point, each as (related clock, value over rise and fall)."""
    cell, templates = cell_of(path)
    pin = cell_pins(cell).get(port)
    found = []
    for timing in pin.find("timing") if pin else []:
        if timing.attributes.get("timing_type") != timing_type or ("sdf_cond" in timing.attributes) != early:
            continue
        values = [lookup(table, templates, point) for table in timing.groups
                  if table.kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")]
        if values:
            found.append((timing.attributes.get("related_pin"), min(values) if early else max(values)))
    return found


def clock_tree(path, pin_name):
    """Clock tree path tables of one clock pin of the Liberty view, for min and max."""
    cell, templates = cell_of(path)
    found = {}
    pin = cell_pins(cell).get(pin_name)
    for timing in pin.find("timing") if pin else []:
        kind = timing.attributes.get("timing_type")
        if kind not in ("max_clock_tree_path", "min_clock_tree_path"):
            continue
        for table in timing.groups:
            if table.kind == "cell_rise":
                found[kind] = table
    return found, templates


def budget_check(work, mode, corner, tolerance, lines):
    """Port slacks on the flat netlist with the resolved constraints against those with the project's own."""
    resolved_table = read_table(work / f"{mode}_{corner}_flat" / "ports.tsv")
    project = read_table(work / f"{mode}_{corner}_project" / "ports.tsv")
    if resolved_table is None or project is None:
        return
    for key in sorted(set(resolved_table) ^ set(project)):
        check(False, f"{' '.join(key)} in {mode} at {CORNERS[corner]} is listed under one SDC only")
    worst = 0.0
    timed = 0
    for key, row in resolved_table.items():
        if key not in project:
            continue
        resolved, own = number(row["slack_ps"]), number(project[key]["slack_ps"])
        if resolved is not None:
            timed += 1
            worst = max(worst, abs(resolved - own))
            check(abs(resolved - own) <= tolerance,
                  f"{key[0]} {key[1]} in {mode} at {CORNERS[corner]}: slack {resolved:.2f} ps with the resolved "
                  f"SDC, {own:.2f} ps with the project's")
    print(f"compare_views: {mode} at {CORNERS[corner]}, {timed} port checks, resolved against the project's SDC "
          f"within {worst:.2f} ps")
    lines.append(f"{mode} at {CORNERS[corner]}: the resolved and the project's SDC give {timed} port slacks within "
                 f"{worst:.2f} ps on the netlist")


def chain_map(chains_path, flat, corner):
    """Clock of each chain's scan_in and scan_out bits in the shift tables, which must agree."""
    chains = set()
    with open(chains_path) as handle:
        for line, row in enumerate(csv.DictReader(handle, delimiter="\t"), 2):
            if not check(row.get("chain", "").isdigit(), f"{chains_path} line {line} not understood"):
                continue
            chains.add(int(row["chain"]))
    check(chains and chains == set(range(len(chains))), f"{chains_path}: the chains are not numbered 0 to N-1")
    clocks = {}
    for (port, kind, clock), row in flat.items():
        if group_of(port) in ("scan_in", "scan_out") and clock != "none":
            clocks.setdefault(bit_of(port), {}).setdefault(group_of(port), set()).add(clock)
    by_clock = {}
    for chain in sorted(chains):
        ends = clocks.get(chain, {})
        found = ends.get("scan_in", set()) | ends.get("scan_out", set())
        if not check(len(found) == 1 and set(ends) == {"scan_in", "scan_out"},
                     f"chain {chain} at {CORNERS[corner]}: scan_in and scan_out timed against {sorted(found)}, "
                     f"not one clock"):
            continue
        by_clock.setdefault(found.pop(), []).append(chain)
    extra = set(clocks) - chains
    check(not extra, f"scan bits {sorted(extra)} have no chain in {chains_path}")
    return by_clock


def compare_mode(work, handoff, mode, corner, arguments, lines, untimed):
    """Port slacks of one view against the netlist, by port group and clock, then its clock tree arcs."""
    flat = read_table(work / f"{mode}_{corner}_flat" / "ports.tsv")
    box = read_table(work / f"{mode}_{corner}_box" / "ports.tsv")
    clocks = {form: read_clocks(work / f"{mode}_{corner}_{form}" / "clocks.tsv") for form in ("flat", "box")}
    if flat is None or box is None:
        return None
    for key in sorted(set(flat) - set(box)):
        check(False, f"{' '.join(key)} in {mode} at {CORNERS[corner]} is in the netlist table only")
    for key in sorted(set(box) - set(flat)):
        check(False, f"{' '.join(key)} in {mode} at {CORNERS[corner]} is in the view table only")

    # Group the ports, with the scan ports of the shift mode by clock
    groups = {}
    for port, kind, clock in sorted(set(flat) | set(box)):
        name = group_of(port)
        if mode == "shift" and name in CLOCKED_GROUPS:
            name = f"{name} {clock}"
        netlist = flat.get((port, kind, clock), {}).get("slack_ps", "none")
        view = box.get((port, kind, clock), {}).get("slack_ps", "none")
        groups.setdefault((name, kind), []).append((port, clock, number(netlist), number(view)))
    expected = list(ORDER)
    if mode == "shift" and clocks["flat"] is not None:
        expected = [name for name in ORDER if name not in CLOCKED_GROUPS]
        expected += [f"{name} {clock}" for name in CLOCKED_GROUPS for clock in sorted(clocks["flat"])]
    for name in expected + sorted({name for name, kind in groups} - set(expected)):
        for kind in CHECKS:
            rows = groups.get((name, kind))
            if not check(rows, f"no {kind} rows for {name} in {mode} at {CORNERS[corner]}"):
                lines.append(f"{name:<20} {kind:<6} {CORNERS[corner]:<6} {'missing':>6}")
                continue
            timed = [(port, clock, netlist, view) for port, clock, netlist, view in rows
                     if netlist is not None and view is not None]
            for port, clock, netlist, view in rows:
                check((netlist is None) == (view is None),
                      f"{port} {kind} against {clock} in {mode} at {CORNERS[corner]} is timed in the "
                      f"{'netlist' if view is None else 'view'} only")
            if not timed:
                untimed.setdefault((mode, name), set()).add(f"{kind} {CORNERS[corner]}")
                lines.append(f"{name:<20} {kind:<6} {CORNERS[corner]:<6} {0:>6}   untimed in both")
                continue
            differences = [view - netlist for port, clock, netlist, view in timed]
            for port, clock, netlist, view in timed:
                check(-arguments.pessimism <= view - netlist <= arguments.tolerance,
                      f"{port} {kind} against {clock} in {mode} at {CORNERS[corner]}: view slack {view:.2f} ps, "
                      f"netlist {netlist:.2f} ps")
            lines.append(f"{name:<20} {kind:<6} {CORNERS[corner]:<6} {len(timed):>6} "
                         f"{min(netlist for port, clock, netlist, view in timed):>14.2f} "
                         f"{min(view for port, clock, netlist, view in timed):>11.2f} "
                         f"{min(differences):>9.2f} {max(differences):>9.2f}")

    # Clock tree paths of the view against the tree on the netlist
    if clocks["flat"] is None or clocks["box"] is None:
        return flat
    view_path = handoff / VIEWS[mode].format(corner=corner)
    lines.append("")
    lines.append(f"{'clock pin':<20} {'corner':<6} {'netlist_earliest':>16} {'view_min':>9} "
                 f"{'netlist_latest':>14} {'view_max':>9}")
    for clock, row in sorted(clocks["flat"].items()):
        tables, templates = clock_tree(view_path, clock)
        if not check(set(tables) == {"max_clock_tree_path", "min_clock_tree_path"} and clock in clocks["box"],
                     f"{clock} has no clock tree path arcs in {view_path}"):
            lines.append(f"{clock:<20} {CORNERS[corner]:<6} {'missing':>16}")
            continue
        slew = float(clocks["box"][clock]["port_slew_ps"])
        low = lookup(tables["min_clock_tree_path"], templates, {"input_net_transition": slew})
        high = lookup(tables["max_clock_tree_path"], templates, {"input_net_transition": slew})
        earliest, latest = float(row["earliest_ps"]), float(row["latest_ps"])
        lines.append(f"{clock:<20} {CORNERS[corner]:<6} {earliest:>16.2f} {low:>9.2f} {latest:>14.2f} {high:>9.2f}")
        check(abs(low - earliest) <= arguments.pessimism and abs(high - latest) <= arguments.pessimism,
              f"{clock} in {mode} at {CORNERS[corner]}: tree {earliest:.2f} to {latest:.2f} ps on the netlist, "
              f"{low:.2f} to {high:.2f} ps in the view")
    return flat


def scan_arcs(handoff, corner, by_clock, lines):
    """Setup and hold of the scan inputs and clock-to-output of the scan outputs in the shift view, by chain
    clock."""
    view_path = handoff / VIEWS["shift"].format(corner=corner)
    point = {"related_pin_transition": ARC_SLEW, "constrained_pin_transition": ARC_SLEW,
             "input_net_transition": ARC_SLEW, "total_output_net_capacitance": ARC_LOAD}
    for clock, chains in sorted(by_clock.items()):
        figures = []
        for port, timing_type, early in (("scan_in", "setup_rising", False), ("scan_in", "hold_rising", False),
                                         ("scan_out", "rising_edge", False), ("scan_out", "rising_edge", True)):
            values = []
            for chain in chains:
                arcs = arcs_of(view_path, f"{port}[{chain}]", timing_type, early, point)
                if check(len(arcs) == 1 and arcs[0][0] == clock,
                         f"{port}[{chain}] in {view_path.name} has the {'early ' if early else ''}{timing_type} arcs "
                         f"{[related for related, value in arcs]}, not one against {clock}"):
                    values.append(arcs[0][1])
            figures.append(f"{min(values):>8.2f} {max(values):>8.2f}" if values else f"{'missing':>17}")
        lines.append(f"{clock:<9} {describe_bits(chains):<8} {CORNERS[corner]:<6} {' '.join(figures)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="folder with MODE_CORNER_FORM timing tables")
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--chains", required=True, help="scan chain table of the layout")
    parser.add_argument("--tolerance", type=float, required=True, help="largest optimistic difference of an arc, in ps")
    parser.add_argument("--pessimism", type=float, required=True, help="largest pessimistic difference of an arc, in ps")
    parser.add_argument("--budget-tolerance", type=float, required=True,
                        help="largest difference of a port slack between the resolved and the project's SDC, in ps")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    work = Path(arguments.work)
    handoff = Path(arguments.handoff)

    lines = ["Liberty views against the flat netlist with its SPEF, func and shift modes",
             "difference = view slack - netlist slack, in ps; a positive difference is optimistic",
             f"limits: {arguments.tolerance} ps optimistic, {arguments.pessimism} ps pessimistic", ""]
    for mode in MODES:
        for corner in CORNERS:
            budget_check(work, mode, corner, arguments.budget_tolerance, lines)

    untimed = {}
    chains = {}
    for mode in MODES:
        lines.append("")
        lines.append(f"{mode} mode, views {', '.join(VIEWS[mode].format(corner=corner) for corner in CORNERS)}")
        lines.append(f"{'ports':<20} {'check':<6} {'corner':<6} {'timed':>6} {'netlist_worst':>14} "
                     f"{'view_worst':>11} {'diff_min':>9} {'diff_max':>9}")
        for corner in CORNERS:
            print(f"compare_views: {mode} view at {CORNERS[corner]} against the netlist")
            flat = compare_mode(work, handoff, mode, corner, arguments, lines, untimed)
            if mode == "shift" and flat is not None:
                chains[corner] = chain_map(arguments.chains, flat, corner)
            lines.append("")

    # Chain clocks, and the scan arcs that the shift views give
    lines.append("")
    lines.append(f"shift views, scan arcs at {ARC_SLEW:g} ps on the clock and data pins and {ARC_LOAD:g} fF, "
                 f"min and max over each clock's chains, in ps")
    lines.append(f"{'clock':<9} {'chains':<8} {'corner':<6} {'setup':>17} {'hold':>17} {'clock_to_out_max':>17} "
                 f"{'clock_to_out_min':>17}")
    for corner in CORNERS:
        if corner not in chains:
            check(False, f"no chain clocks at {CORNERS[corner]}")
            continue
        print(f"compare_views: scan arcs of the shift view at {CORNERS[corner]}")
        try:
            scan_arcs(handoff, corner, chains[corner], lines)
        except (liberty.LibertyError, OSError, KeyError, IndexError, ValueError) as error:
            check(False, f"the shift view at {CORNERS[corner]} could not be read: {error}")
    check(chains.get("ss") == chains.get("ff"), "the chain clocks differ between SS and FF")

    lines.append("")
    lines.append("untimed in both: " + ", ".join(f"{name} in {mode} ({', '.join(sorted(kinds))})"
                                                 for (mode, name), kinds in sorted(untimed.items())))
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return failures.verdict("compare_views")


if __name__ == "__main__":
    sys.exit(main())
