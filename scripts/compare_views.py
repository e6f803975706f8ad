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
CHECKS = ("setup", "hold")
ORDER = ["adc0_data", "adc1_data", "adc2_data", "adc3_data", "core_rst_n", "ter_word", "ter_valid", "fec_data",
         "fec_valid", "ring_rst_n", "ring_in_valid", "ring_in_flit", "ring_out_valid", "ring_out_flit", "scan_en",
         "scan_mode", "scan_in", "scan_out"]

failures = Failures()
check = failures.check


def read_table(path):
    """Rows of a tab-separated timing table, keyed by port and check."""
    if not check(path.is_file(), f"{path} is missing"):
        return None
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        rows = {}
        for number, row in enumerate(reader, 2):
            if None in row.values() or None in row:
                check(False, f"{path} line {number} not understood")
                continue
            rows[(row["port"], row["check"])] = row
    check(rows, f"{path} holds no rows")
    return rows


def number(text):
    return None if text == "none" else float(text)


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def clock_tree(path, pin_name):
    """Clock tree path tables of one clock pin of the Liberty view, as (transitions, values) for min and max."""
    library = liberty.read(path)
    cell = library.find("cell")[0]
    templates = {group.name(): group for group in library.find("lu_table_template")}
    found = {}
    for pin in cell.find("pin"):
        if pin.name() != pin_name:
            continue
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type")
            if kind not in ("max_clock_tree_path", "min_clock_tree_path"):
                continue
            for table in timing.groups:
                if table.kind != "cell_rise":
                    continue
                template = templates[table.name()]
                index = [float(value) for value in dict(template.complex)["index_1"][0].split(",")]
                values = [float(value) for value in dict(table.complex)["values"][0].split(",")]
                found[kind] = (index, values)
    return found


def interpolate(table, x):
    index, values = table
    if x <= index[0]:
        return values[0]
    for left, right, low, high in zip(index, index[1:], values, values[1:]):
        if x <= right:
            return low + (high - low) * (x - left) / (right - left)
    return values[-1]


def budget_check(work, corner, tolerance, lines):
    """Port slacks on the flat netlist with the resolved constraints against those with the project's own."""
    for mode in ("func", "shift"):
        resolved_table = read_table(work / f"{mode}_{corner}_flat" / "ports.tsv")
        project = read_table(work / f"{mode}_{corner}_project" / "ports.tsv")
        check((work / f"{mode}_{corner}_box" / "ports.tsv").is_file(),
              f"the {mode} constraints at {CORNERS[corner]} were not read with the Liberty view")
        if resolved_table is None or project is None:
            continue
        check(set(resolved_table) == set(project), f"the {mode} {corner} tables list different ports")
        worst = 0.0
        timed = 0
        for key, row in resolved_table.items():
            resolved, own = number(row["slack_ps"]), number(project.get(key, {}).get("slack_ps", "none"))
            if not check((resolved is None) == (own is None),
                         f"{key[0]} {key[1]} in {mode} at {CORNERS[corner]} is timed under one SDC only"):
                continue
            if resolved is not None:
                timed += 1
                worst = max(worst, abs(resolved - own))
                check(abs(resolved - own) <= tolerance,
                      f"{key[0]} {key[1]} in {mode} at {CORNERS[corner]}: slack {resolved:.2f} ps with the resolved "
                      f"SDC, {own:.2f} ps with the project's")
        print(f"compare_views: {mode} at {CORNERS[corner]}, {timed} port checks, resolved against the project's SDC "
              f"within {worst:.2f} ps")
        lines.insert(3, f"{mode} at {CORNERS[corner]}: the resolved and the project's SDC give {timed} port slacks "
                        f"within {worst:.2f} ps on the netlist")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="folder with MODE_CORNER_FORM timing tables")
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="largest optimistic difference of an arc, in ps")
    parser.add_argument("--pessimism", type=float, required=True, help="largest pessimistic difference of an arc, in ps")
    parser.add_argument("--budget-tolerance", type=float, required=True,
                        help="largest difference of a port slack between the resolved and the project's SDC, in ps")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    work = Path(arguments.work)

    lines = ["Liberty views against the flat netlist with its SPEF, func mode",
             "difference = view slack - netlist slack, in ps; a positive difference is optimistic",
             f"limits: {arguments.tolerance} ps optimistic, {arguments.pessimism} ps pessimistic", ""]
    header = f"{'ports':<16} {'check':<6} {'corner':<6} {'timed':>6} {'netlist_worst':>14} {'view_worst':>11} " \
             f"{'diff_min':>9} {'diff_max':>9}"
    lines.append(header)
    untimed = {}
    for corner in CORNERS:
        budget_check(work, corner, arguments.budget_tolerance, lines)
        flat = read_table(work / f"func_{corner}_flat" / "ports.tsv")
        box = read_table(work / f"func_{corner}_box" / "ports.tsv")
        project = read_table(work / f"func_{corner}_project" / "ports.tsv")
        if flat is None or box is None or project is None:
            continue
        check(set(flat) == set(box) == set(project), f"the {corner} tables list different ports")

        # View against netlist, port by port, summed up by group
        groups = {}
        for (port, kind), row in flat.items():
            view, netlist = number(box[(port, kind)]["slack_ps"]), number(row["slack_ps"])
            groups.setdefault((group_of(port), kind), []).append((port, netlist, view))
        for name in ORDER + sorted({group for group, kind in groups} - set(ORDER)):
            for kind in CHECKS:
                rows = groups.get((name, kind))
                if not check(rows, f"no {kind} rows for {name} at {CORNERS[corner]}"):
                    continue
                timed = [(port, netlist, view) for port, netlist, view in rows if netlist is not None and view is not None]
                for port, netlist, view in rows:
                    check((netlist is None) == (view is None),
                          f"{port} {kind} at {CORNERS[corner]} is timed in the "
                          f"{'netlist' if view is None else 'view'} only")
                if not timed:
                    untimed.setdefault(name, set()).add(f"{kind} {CORNERS[corner]}")
                    continue
                differences = [view - netlist for port, netlist, view in timed]
                for port, netlist, view in timed:
                    check(-arguments.pessimism <= view - netlist <= arguments.tolerance,
                          f"{port} {kind} at {CORNERS[corner]}: view slack {view:.2f} ps, netlist {netlist:.2f} ps")
                lines.append(f"{name:<16} {kind:<6} {CORNERS[corner]:<6} {len(timed):>6} "
                             f"{min(netlist for port, netlist, view in timed):>14.2f} "
                             f"{min(view for port, netlist, view in timed):>11.2f} "
                             f"{min(differences):>9.2f} {max(differences):>9.2f}")

        # Clock tree paths of the view against the tree on the netlist
        clocks = {}
        for form in ("flat", "box"):
            path = work / f"func_{corner}_{form}" / "clocks.tsv"
            if check(path.is_file(), f"{path} is missing"):
                with open(path) as handle:
                    clocks[form] = {row["clock"]: row for row in csv.DictReader(handle, delimiter="\t")}
        if len(clocks) == 2:
            view_path = Path(arguments.handoff) / f"foulard_hdm_{corner}.lib"
            lines.append("")
            lines.append(f"{'clock':<16} {'corner':<6} {'netlist_earliest':>16} {'view_min':>9} "
                         f"{'netlist_latest':>14} {'view_max':>9}")
            for clock, row in sorted(clocks["flat"].items()):
                tables = clock_tree(view_path, clock)
                if not check(set(tables) == {"max_clock_tree_path", "min_clock_tree_path"},
                             f"{clock} has no clock tree path arcs in {view_path}"):
                    continue
                slew = float(clocks["box"][clock]["port_slew_ps"])
                low = interpolate(tables["min_clock_tree_path"], slew)
                high = interpolate(tables["max_clock_tree_path"], slew)
                earliest, latest = float(row["earliest_ps"]), float(row["latest_ps"])
                lines.append(f"{clock:<16} {CORNERS[corner]:<6} {earliest:>16.2f} {low:>9.2f} {latest:>14.2f} "
                             f"{high:>9.2f}")
                check(abs(low - earliest) <= arguments.pessimism and abs(high - latest) <= arguments.pessimism,
                      f"{clock} at {CORNERS[corner]}: tree {earliest:.2f} to {latest:.2f} ps on the netlist, "
                      f"{low:.2f} to {high:.2f} ps in the view")
            lines.append("")

    lines.append("")
    lines.append("untimed in both: " + ", ".join(f"{name} ({', '.join(sorted(kinds))})"
                                                 for name, kinds in sorted(untimed.items())))
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return failures.verdict("compare_views")


if __name__ == "__main__":
    sys.exit(main())
