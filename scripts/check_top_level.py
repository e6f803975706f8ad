#!/usr/bin/env python3
"""Port timing of the top level against the block's Liberty views."""

import argparse
import hashlib
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

import liberty
import port_groups
from check_lef import Lef
from layout_check import Failures

BLOCK = "u_block"
SESSIONS = {
    "func_ss": ("func", "foulard_hdm_ss.lib"),
    "func_ff": ("func", "foulard_hdm_ff.lib"),
    "shift_ss": ("shift", "foulard_hdm_shift_ss.lib"),
    "shift_ff": ("shift", "foulard_hdm_shift_ff.lib"),
}
REPORTS = ("inputs_max", "inputs_min", "outputs_max", "outputs_min")
CHECK_TYPES = {"setup_rising": "setup", "setup_falling": "setup", "hold_rising": "hold", "hold_falling": "hold"}
DELAY_TYPES = {"rising_edge": "delay", "falling_edge": "delay"}
CLOCK_PIN_TYPES = {"min_pulse_width", "min_clock_tree_path", "max_clock_tree_path"}
TRANSITIONS = {"^": "rise", "v": "fall"}

NUMBER = r"-?\d+(?:\.\d+)?"
POINT = re.compile(rf"^\s*((?:{NUMBER}\s+){{3,4}})([\^v])\s+(\S+)\s+\((\S+)\)$")
VALUE = re.compile(rf"^\s*((?:{NUMBER}\s+){{1,2}})(clock \S+ \((?:rise|fall) edge\)|clock source latency|"
                   r"clock network delay \((?:propagated|ideal)\)|clock uncertainty|clock reconvergence pessimism|"
                   r"library (?:setup|hold) time|data arrival time|data required time|slack \((?:MET|VIOLATED)\))$")
HEADER = re.compile(r"^\s*Cap\s+Slew\s+Delay\s+Time\s+Description$")
WORST = re.compile(rf"^worst slack (max|min) ({NUMBER})$")
ENDPOINT = re.compile(r"^Endpoint: \S+(?: \([^()]*\))?$")
CLOCKED = re.compile(r"^\s+\((?:rising|falling) edge-triggered flip-flop clocked by \S+\)$")

failures = Failures()
check = failures.check


@dataclass
class TimedPath:
    source: str
    line: int
    kind: str = ""
    arrival_points: list = field(default_factory=list)
    required_points: list = field(default_factory=list)
    values: dict = field(default_factory=dict)


def read_report(path):
    """Read a path report of the timer, and fail on every line that is not understood."""
    paths = []
    current = None
    section = None
    unparsed = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            text = line.strip()
            if not text or set(text) == {"-"} or HEADER.match(line):
                continue
            if text.startswith("Startpoint: "):
                current = TimedPath(str(path), number)
                paths.append(current)
                section = "arrival"
                continue
            point = POINT.match(line)
            value = VALUE.match(line)
            if current is None:
                pass
            elif ENDPOINT.match(line) or CLOCKED.match(line) or text.startswith("Path Group: "):
                continue
            elif text in ("Path Type: max", "Path Type: min"):
                current.kind = text.split(": ")[1]
                continue
            elif point:
                numbers = [float(word) for word in point.group(1).split()]
                cap = numbers[0] if len(numbers) == 4 else None
                slew, delay, time = numbers[-3:]
                entry = (point.group(3), point.group(4), TRANSITIONS[point.group(2)], cap, slew, delay, time)
                (current.arrival_points if section == "arrival" else current.required_points).append(entry)
                continue
            elif value:
                name = value.group(2)
                if name == "data arrival time":
                    section = "required"
                elif name == "data required time":
                    section = "slack"
                current.values["slack" if name.startswith("slack") else name] = float(value.group(1).split()[0])
                continue
            unparsed += 1
            check(False, f"{path} line {number} not understood: {text[:100]}")
    return paths, unparsed


def read_worst(name, work, kind):
    """The worst slack of all paths of the top, from a session's own report, or None where it cannot be read."""
    check_name = "setup" if kind == "max" else "hold"
    path = work / name / f"worst_{kind}.rpt"
    if not check(path.is_file(), f"{name}: the report {path} of the worst {check_name} slack is missing"):
        return None
    figures = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            match = WORST.match(text)
            if check(match and match.group(1) == kind, f"{path} line {number} not understood: {text[:100]}"):
                figures.append(float(match.group(2)))
    if not check(len(figures) == 1, f"{name}: {path} holds {len(figures)} worst {check_name} slacks, not 1"):
        return None
    slack = figures[0]
    check(slack >= 0, f"{name}: the worst {check_name} slack of the top is {slack:.3f} ps, below zero ({path})")
    return slack


@dataclass
class Arc:
    pin: str
    related: str
    edge: str
    kind: str
    tables: dict


def axis(table, template, name):
    """The index of a table, its own or its template's."""
    own = dict(table.complex).get(name)
    if own:
        return [float(value) for value in own[0].split(",")]
    found = dict(template.complex).get(name)
    return [float(value) for value in found[0].split(",")] if found else None


def read_view(path):
    """Every timing arc of the block's data pins, with its tables, and the minimum period of each clock pin."""
    library = liberty.read(path)
    cells = library.find("cell")
    if len(cells) != 1 or cells[0].name() != "foulard_hdm":
        raise liberty.LibertyError(f"the view holds the cells {[cell.name() for cell in cells]}, not foulard_hdm")
    templates = {group.name(): group for group in library.find("lu_table_template")}
    cell = cells[0]
    pins = list(cell.find("pin"))
    for bus in cell.find("bus"):
        pins.extend(bus.find("pin"))
    arcs = []
    clock_pins = {}
    for pin in pins:
        if pin.attributes.get("clock") == "true":
            clock_pins[pin.name()] = None
        for timing in pin.find("timing"):
            timing_type = timing.attributes.get("timing_type", "combinational")
            if timing_type in CLOCK_PIN_TYPES:
                continue
            if timing_type == "minimum_period":
                periods = [float(dict(table.complex)["values"][0]) for table in timing.groups]
                if not periods or pin.name() not in clock_pins:
                    raise liberty.LibertyError(f"line {timing.line}: minimum period of {pin.name()} not understood")
                clock_pins[pin.name()] = max(periods)
                continue
            kind = CHECK_TYPES.get(timing_type) or DELAY_TYPES.get(timing_type)
            if kind is None:
                raise liberty.LibertyError(f"line {timing.line}: arc {timing_type} on {pin.name()} is not compared")
            tables = {}
            for table in timing.groups:
                if table.kind not in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                    continue
                template = templates.get(table.name())
                if template is None:
                    raise liberty.LibertyError(f"line {table.line}: template {table.name()} is not defined")
                variables = [template.attributes.get(f"variable_{index}") for index in (1, 2)]
                indices = [axis(table, template, f"index_{index}") for index in (1, 2)]
                values = [[float(value) for value in row.split(",")] for row in dict(table.complex)["values"]]
                if indices[1] is None:
                    values = [[value] for value in values[0]]
                    indices[1] = [0.0]
                    variables[1] = None
                if len(values) != len(indices[0]) or any(len(row) != len(indices[1]) for row in values):
                    raise liberty.LibertyError(f"line {table.line}: table of {pin.name()} does not fit its index")
                transition = "rise" if table.kind in ("rise_constraint", "cell_rise") else "fall"
                tables[transition] = (variables, indices, values)
            edge = "rise" if timing_type.endswith(("rising", "rising_edge")) else "fall"
            arcs.append(Arc(pin.name(), timing.attributes.get("related_pin", ""), edge, kind, tables))
    return arcs, clock_pins


def lookup(table, inputs):
    """Bilinear lookup with the timer's linear extrapolation beyond the index."""
    variables, indices, values = table
    x = inputs[variables[0]]
    y = inputs[variables[1]] if variables[1] else 0.0

    def bracket(index, point):
        if len(index) == 1:
            return 0, 0, 0.0
        low = 0
        while low < len(index) - 2 and point > index[low + 1]:
            low += 1
        return low, low + 1, (point - index[low]) / (index[low + 1] - index[low])

    row, row_next, row_share = bracket(indices[0], x)
    column, column_next, column_share = bracket(indices[1], y)
    top = values[row][column] + (values[row][column_next] - values[row][column]) * column_share
    bottom = values[row_next][column] + (values[row_next][column_next] - values[row_next][column]) * column_share
    return top + (bottom - top) * row_share


def block_points(points):
    """The points of a path on the block's pins."""
    return [point for point in points if point[0].startswith(BLOCK + "/") and point[1] == "foulard_hdm"]


def compare_session(name, mode, view_path, work, groups, owner, tolerance, results, clocks):
    """Compare one session's reports with its view, and add a row a group to the results."""
    print(f"check_top_level: {name}: reading {view_path}")
    try:
        arcs, clock_pins = read_view(view_path)
    except (OSError, liberty.LibertyError) as error:
        check(False, f"{name}: the view {view_path} could not be read: {error}")
        return
    print(f"check_top_level: {name}: {len(arcs)} arcs on the data pins, {len(clock_pins)} clock pins")

    # Hold the top's clock periods to the view's minimum periods
    record = work / name / "session.txt"
    periods = session_clocks(record) if check(record.is_file(), f"{name}: the session record {record} is missing") \
        else {}
    for pin, minimum in sorted(clock_pins.items()):
        period = periods.get(pin)
        if not check(minimum is not None, f"{name}: clock pin {pin} has no minimum period in the view") or \
                not check(period is not None, f"{name}: the top has no clock {pin}"):
            continue
        check(period >= minimum, f"{name}: {pin} runs at {period:.1f} ps at the top, below the view's minimum "
                                 f"period of {minimum:.1f} ps")
        clocks.append((name, pin, period, minimum))

    # Index the view's arcs by pin, related clock pin and edge, kind and transition
    expected = {}
    for arc in arcs:
        if not check(arc.related in clock_pins, f"{name}: arc {arc.kind} of {arc.pin} is related to {arc.related}, "
                                               f"no clock pin"):
            continue
        for transition, table in arc.tables.items():
            expected.setdefault((arc.pin, arc.related, arc.edge, arc.kind, transition), []).append(table)

    # Read the reports and match every path to its arc
    seen = {}
    for report in REPORTS:
        path = work / name / f"{report}.rpt"
        if not check(path.is_file(), f"{name}: the report {path} is missing"):
            continue
        paths, unparsed = read_report(path)
        print(f"check_top_level: {name}: {path.name} holds {len(paths)} paths, lines not understood: {unparsed}")
        check(paths, f"{name}: {path} holds no path")
        for item in paths:
            if item.kind not in ("max", "min"):
                check(False, f"{item.source} line {item.line}: path without a type")
                continue
            if report.startswith("inputs"):
                data = (block_points(item.arrival_points) or [None])[-1]
                clock = (block_points(item.required_points) or [None])[-1]
                margin = item.values.get(f"library {'setup' if item.kind == 'max' else 'hold'} time")
                if not check(data and clock and margin is not None,
                             f"{item.source} line {item.line}: no block pin, clock pin or library time"):
                    continue
                kind = "setup" if item.kind == "max" else "hold"
                reported = -margin if kind == "setup" else margin
                inputs = {"related_pin_transition": clock[4], "constrained_pin_transition": data[4]}
            else:
                clock, data = (block_points(item.arrival_points) + [None, None])[:2]
                if not check(data and clock and data[3] is not None,
                             f"{item.source} line {item.line}: no block output with its load after a clock pin"):
                    continue
                kind = "delay"
                reported = data[5]
                inputs = {"input_net_transition": clock[4], "total_output_net_capacitance": data[3]}
            pin = data[0].split("/", 1)[1]
            related = clock[0].split("/", 1)[1]
            key = (pin, related, clock[2], kind, data[2])
            tables = expected.get(key)
            if not check(tables, f"{name}: the top reports a {kind} arc of {pin} ({data[2]}) against the {clock[2]} "
                                 f"of {related}, which the view lacks ({item.source} line {item.line})"):
                continue
            looked_up = [lookup(table, inputs) for table in tables]
            seen.setdefault((key, item.kind), []).append((reported, looked_up, item.values.get("slack")))

    # Judge each group
    for group in groups:
        pins = {pin for pin, holder in owner.items() if holder == group.name}
        keys = [key for key in expected if key[0] in pins]
        reported = [(key, kind) for key, kind in seen if key[0] in pins]
        row = {"session": name, "group": group.name, "arcs": 0, "worst": 0.0, "setup": [], "hold": [],
               "late": [], "early": [], "max": [], "min": []}
        if not group.arcs[mode]:
            check(not keys, f"{name}: group {group.name} should have no arc in {mode}, and the view has {len(keys)}")
            check(not reported, f"{name}: group {group.name} should have no arc in {mode}, and the top reports "
                                f"{len(reported)}")
            row["status"] = "no arc, as expected" if not keys and not reported else "FAIL"
            results.append(row)
            continue
        if not check(keys, f"{name}: group {group.name} has no arc in the view"):
            row["status"] = "FAIL"
            results.append(row)
            continue
        check(reported, f"{name}: group {group.name} has no path in the top's report")
        missing = 0
        for key in keys:
            pin, related, edge, arc_kind, transition = key
            kinds = ("max", "min") if arc_kind == "delay" else ("max" if arc_kind == "setup" else "min",)
            for kind in kinds:
                entries = seen.get((key, kind))
                if not entries:
                    missing += 1
                    continue
                row["arcs"] += 1
                worst = max if kind == "max" else min
                top = worst(entry[0] for entry in entries)
                view = worst(value for entry in entries for value in entry[1])
                difference = top - view
                unmatched = [entry[0] for entry in entries
                             if min(abs(entry[0] - value) for value in entry[1]) > tolerance]
                arc_name = f"{pin} {arc_kind} {transition} ({kind}) against {related}"
                check(not unmatched, f"{name}: {arc_name}: the top reports {unmatched} that match no arc of the view")
                check(abs(difference) <= tolerance, f"{name}: {arc_name}: the top reports {top:.3f} ps, the view gives "
                                                    f"{view:.3f} ps, {difference:+.3f} ps apart")
                if abs(difference) > abs(row["worst"]):
                    row["worst"] = difference
                label = arc_kind if arc_kind != "delay" else ("late" if kind == "max" else "early")
                row[label].append(top)
                row[kind].extend(entry[2] for entry in entries if entry[2] is not None)
        check(not missing, f"{name}: group {group.name}: {missing} arcs of the view are missing from the top's report")
        row["status"] = "pass" if not missing and abs(row["worst"]) <= tolerance else "FAIL"
        results.append(row)


def session_clocks(path):
    """Clock periods that the timer read for the top, from its session record."""
    periods = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if words[:1] == ["clock"] and len(words) == 3:
                periods[words[1]] = float(words[2])
            else:
                check(len(words) == 2 and words[0] in ("mode", "corner", "view", "sdc"),
                      f"{path} line {number} not understood: {line.strip()}")
    return periods


def manifest_sums(path):
    """sha256 of every file that the manifest lists."""
    sums = {}
    current = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^   \* - ``(\S+)``$", line)
            if match:
                current = match.group(1)
                continue
            match = re.match(r"^     - ``([0-9a-f]{64})``$", line)
            if match and current:
                sums[current] = match.group(1)
    return sums


def figure(value):
    return "unread" if value is None else f"{value:.3f}"


def span(values):
    if not values:
        return "-"
    low, high = min(values), max(values)
    return f"{low:.1f}" if abs(high - low) < 0.05 else f"{low:.1f} to {high:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--groups", required=True)
    parser.add_argument("--handoff", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--tolerance", type=float, required=True, help="ps between the top's figure and the view's")
    parser.add_argument("--session", action="append", choices=sorted(SESSIONS), help="default: all four")
    parser.add_argument("--view", action="append", default=[], metavar="SESSION=PATH",
                        help="read this view for a session in place of the hand-off folder's")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()
    sessions = arguments.session or list(SESSIONS)
    replaced = dict(item.split("=", 1) for item in arguments.view)

    # Groups of the block's pins, from its LEF
    groups = port_groups.read(arguments.groups)
    lef_path = arguments.handoff / "foulard_hdm.lef"
    owner = {}
    if check(lef_path.is_file(), f"the LEF {lef_path} is missing"):
        lef = Lef(lef_path)
        check(not lef.errors, f"the LEF {lef_path} could not be read: {lef.errors[:3]}")
        pins = [pin for pin in lef.pins if lef.uses.get(pin) not in ("POWER", "GROUND")]
        owner, problems = port_groups.assign(groups, pins)
        for problem in problems:
            check(False, problem)
    print(f"check_top_level: {len(groups)} groups over {len(owner)} data pins of the block")

    # Sums of the hand-off files
    manifest_path = arguments.handoff / "manifest.rst"
    sums = manifest_sums(manifest_path) if check(manifest_path.is_file(), f"{manifest_path} is missing") else {}

    results = []
    clocks = []
    read_files = []
    worst_slacks = []
    for name in sessions:
        mode, view_name = SESSIONS[name]
        view_path = Path(replaced.get(name, arguments.handoff / view_name))
        if not check(view_path.is_file(), f"{name}: the view {view_path} is missing"):
            results.append({"session": name, "group": "all", "status": "FAIL, view missing"})
            continue
        digest = hashlib.sha256(view_path.read_bytes()).hexdigest()
        listed = sums.get(view_name)
        if name not in replaced:
            check(listed is None or listed == digest, f"{name}: {view_name} differs from its sum in the manifest")
        read_files.append((name, view_path, digest[:16], "not in the manifest" if listed is None else
                           ("matches the manifest" if listed == digest else "differs from the manifest")))
        compare_session(name, mode, view_path, arguments.work, groups, owner, arguments.tolerance, results, clocks)

        # Fail on a negative worst slack of the top
        setup, hold = (read_worst(name, arguments.work, kind) for kind in ("max", "min"))
        worst_slacks.append((name, setup, hold))
        print(f"check_top_level: {name}: worst setup slack {figure(setup)} ps, worst hold slack {figure(hold)} ps")

    # Table of the groups
    lines = [f"Top level port timing against the views, tolerance {arguments.tolerance} ps", ""]
    for name, path, digest, listed in read_files:
        lines.append(f"{name}: {path} (sha256 {digest}..., {listed})")
    lines.append("")
    lines.append("Clock periods of the top against the minimum periods of the views, in ps")
    lines.append("\t".join(["session", "clock", "period", "minimum"]))
    for name, pin, period, minimum in clocks:
        lines.append(f"{name}\t{pin}\t{period:.1f}\t{minimum:.1f}")
    lines.append("")
    lines.append("Worst slack of all paths of the top, in ps")
    lines.append("\t".join(["session", "setup_slack", "hold_slack", "status"]))
    for name, setup, hold in worst_slacks:
        status = "pass" if setup is not None and hold is not None and min(setup, hold) >= 0 else "FAIL"
        lines.append(f"{name}\t{figure(setup)}\t{figure(hold)}\t{status}")
    lines.append("")
    lines.append("All figures in ps. setup and hold are the view's constraints at the block's pins, late and early its "
                 "clock-to-output delays, as the top reads them. The slacks are the top's worst on these paths. "
                 "difference is the largest of top minus view.")
    columns = ["session", "group", "arcs", "setup", "hold", "late", "early", "setup_slack", "hold_slack", "difference",
               "status"]
    lines.append("\t".join(columns))
    for row in results:
        if "arcs" not in row:
            lines.append("\t".join([row["session"], row["group"], *["-"] * 8, row["status"]]))
            continue
        lines.append("\t".join([row["session"], row["group"], str(row["arcs"]), span(row["setup"]), span(row["hold"]),
                                span(row["late"]), span(row["early"]),
                                *(f"{min(row[kind]):.1f}" if row[kind] else "-" for kind in ("max", "min")),
                                f"{row['worst']:+.3f}", row["status"]]))
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return failures.verdict("check_top_level")


if __name__ == "__main__":
    sys.exit(main())
