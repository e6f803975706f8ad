#!/usr/bin/env python3
"""Spare-cell reserve of foulard_hdm: report and check."""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict

from check_floorplan import Def
from layout_check import Failures, read_lef_sizes, read_settings

SPARE = re.compile(r"^spare_(c\d+)_")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "L", "H"}
TIE_LOW = "TIELOx1_ASAP7_75t_L"
TIE_LOADS = 12
BINS = (4, 6)
CLUSTER_RADIUS = 10.0
# The east strip is 7 um wide beside the merger's registers, so its clusters stretch along it
STRIP_RADIUS = 40.0
STRIP_WIDTH = 10.0
SHARE = (0.01, 0.02)
EAST_UNITS = {"result merger": ["u_merge"], "ring node": ["u_ring", "u_regs", "u_bridge"]}
UNITS = [
    (r"u_lane(\d)\.", "lane {0} capture"),
    (r"u_align\.", "lane align"),
    (r"u_ddc\.", "downconverter"),
    (r"u_seq\.", "block sequencer"),
    (r"u_wbus_(north|south)\.", "write-bus stage {0}"),
    (r"g_tile\\?\[(\d)\\?\]\.u_tile\.u_rob", "reorder buffer {0}"),
    (r"g_tile\\?\[(\d)\\?\]\.", "engine tile {0}"),
    (r"u_est\.", "offset estimator"),
    (r"u_merge\.", "result merger"),
    (r"u_regs\.", "ring registers"),
    (r"u_ring\.", "ring node"),
    (r"u_bridge\.", "ring bridge"),
]


def read_kit(path):
    """Take the kit of one cluster from the specification's table."""
    with open(path) as handle:
        text = handle.read()
    start = text.find(".. list-table:: Kit of one cluster")
    if start < 0:
        raise SystemExit(f"spares: no table 'Kit of one cluster' in {path}")
    lines = text[start:].split("\n")[1:]
    table = []
    for line in lines:
        if line and not line.startswith(" "):
            break
        table.append(line)
    kit = {}
    for cell, count in re.findall(r"^   \* - ``(\w+)``\n     - (\d+)$", "\n".join(table), re.M):
        kit[cell] = int(count)
    if not kit:
        raise SystemExit(f"spares: the kit table in {path} has no rows")
    return kit


def unit_of(name):
    for pattern, label in UNITS:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups())
    return None


class Reserve:
    def __init__(self, design):
        self.design = design
        self.clusters = defaultdict(list)
        for name, (master, place) in design.components.items():
            match = SPARE.match(name)
            if match:
                self.clusters[match.group(1)].append(name)
        self.pins_of = defaultdict(dict)
        self.loads = defaultdict(list)
        self.driver = {}
        for net, connections in design.nets.items():
            for instance, pin in connections:
                self.pins_of[instance][pin] = net
                if instance == "PIN":
                    if design.directions.get(pin) == "INPUT":
                        self.driver[net] = (instance, pin)
                    else:
                        self.loads[net].append((instance, pin))
                elif pin in OUTPUT_PINS:
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def centre(self, names):
        points = [self.design.components[name][1] for name in names if self.design.components[name][1]]
        return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))

    def clock_root(self, instance):
        """Follow a clock pin's net up through buffers, inverters and clock gates to a port."""
        net = self.pins_of[instance].get("CLK")
        for _ in range(64):
            source = self.driver.get(net)
            if source is None:
                return None
            node, pin = source
            if node == "PIN":
                return pin
            net = self.pins_of[node].get("CLK" if pin == "GCLK" else "A")
        return None


def report(reserve, out_path, source):
    design = reserve.design
    named = [(name, place) for name, (master, place) in design.components.items()
             if place and not SPARE.match(name) and unit_of(name)]
    lines = [f"# Written by scripts/spares.py from {source}",
             f"{'cluster':8s} {'x_um':>7s} {'y_um':>7s} {'box_um':>23s} {'cells':>5s} {'area_um2':>8s}  nearest unit"]
    sizes = design_sizes(design)
    total = 0
    for cluster in sorted(reserve.clusters):
        members = reserve.clusters[cluster]
        x, y = reserve.centre(members)
        places = [design.components[name][1] for name in members]
        box = (min(p[0] for p in places), min(p[1] for p in places), max(p[0] for p in places),
               max(p[1] for p in places))
        nearest = min(named, key=lambda item: math.hypot(item[1][0] - x, item[1][1] - y))
        area = sum(sizes.get(design.components[name][0], 0.0) for name in members)
        lines.append(f"{cluster:8s} {x:7.1f} {y:7.1f} {box[0]:5.1f} {box[1]:5.1f} {box[2]:5.1f} {box[3]:5.1f} "
                     f"{len(members):5d} {area:8.2f}  {unit_of(nearest[0])} "
                     f"({math.hypot(nearest[1][0] - x, nearest[1][1] - y):.1f} um)")
        total += len(members)
    contents = Counter(design.components[name][0] for members in reserve.clusters.values() for name in members)
    lines.append("")
    lines.append("contents of every cluster: " + ", ".join(
        f"{count // max(1, len(reserve.clusters))} {master}" for master, count in sorted(contents.items())))
    lines.append(f"{total} spare cells in {len(reserve.clusters)} clusters")
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[1:]))


def design_sizes(design):
    return getattr(design, "sizes", {})


def read_used(path):
    """Spares that an ECO's edit list puts to use, from its use lines."""
    used = set()
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise SystemExit(f"spares: cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if not line.strip() or line.startswith("#") or fields[0] != "use":
            continue
        if len(fields) != 4 or not SPARE.match(fields[1]):
            raise SystemExit(f"spares: {path} line {number} names no spare: {line}")
        used.add(fields[1])
    print(f"spares: {len(used)} spares in use from {path}")
    return used


def check(reserve, kit, failures, used=None):
    design = reserve.design
    test = failures.check
    clusters = reserve.clusters
    test(clusters, "no spare cells")
    inputs_per_kit = 0
    instances = [name for name, (master, place) in design.components.items()
                 if not master.startswith(("FILLER", "TAPCELL"))]
    spares = sum(len(members) for members in clusters.values())
    share = spares / len(instances) if instances else 0.0
    print(f"spares: {spares} spare cells in {len(clusters)} clusters, {100 * share:.2f}% of {len(instances)} instances")
    test(SHARE[0] <= share <= SHARE[1], f"the reserve is {100 * share:.2f}% of the instances, outside "
         f"{100 * SHARE[0]:.0f} to {100 * SHARE[1]:.0f}%")

    # Contents, ties, open outputs and clock of each cluster
    for cluster, members in sorted(clusters.items()):
        masters = Counter(design.components[name][0] for name in members)
        gates = {master: count for master, count in masters.items() if master != TIE_LOW}
        wanted = {master: count for master, count in kit.items() if master != TIE_LOW}
        test(gates == wanted, f"{cluster} holds {dict(gates)}, not the kit {wanted}")
        ties = {name for name in members if design.components[name][0] == TIE_LOW}
        tie_nets = {reserve.pins_of[name].get("L") for name in ties}
        inputs = 0
        for name in members:
            master = design.components[name][0]
            place = design.components[name][1]
            test(place is not None, f"{name} is not placed")
            pins = reserve.pins_of[name]
            if used is not None and name in used:
                check_used(reserve, name, tie_nets, test)
                inputs += sum(1 for pin in pins if pin not in OUTPUT_PINS and pin != "CLK")
                continue
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    others = [load for load in reserve.loads.get(net, []) if load[0] != name]
                    if used is None:
                        test(master == TIE_LOW or not others, f"{name}/{pin} drives {others[:2]}")
                    else:
                        test(master == TIE_LOW or not others,
                             f"{name} is neither tied nor listed as used: {pin} drives {others[:2]}")
                elif pin == "CLK":
                    root = reserve.clock_root(name)
                    test(root == "core_clk", f"{name}/CLK is clocked from {root}, not core_clk")
                else:
                    inputs += 1
                    if used is None:
                        test(net in tie_nets, f"{name}/{pin} is not tied low in {cluster}")
                    else:
                        test(net in tie_nets, f"{name} is neither tied nor listed as used: {pin} is on {net}")
        for tie in ties:
            loads = reserve.loads.get(reserve.pins_of[tie].get("L"), [])
            # A tie whose inputs all went to used spares keeps no load
            freed = used is not None and any(name in used for name in members)
            test((0 if freed else 1) <= len(loads) <= TIE_LOADS, f"{tie} ties {len(loads)} inputs")
            test(all(SPARE.match(load[0]) and load[0] in members for load in loads),
                 f"{tie} ties inputs outside {cluster}")
        test(len(ties) == kit.get(TIE_LOW, 0), f"{cluster} has {len(ties)} tie cells, not {kit.get(TIE_LOW, 0)}")
        inputs_per_kit = max(inputs_per_kit, inputs)

        # Compact cluster
        x, y = reserve.centre(members)
        radius = STRIP_RADIUS if x > design.core()[2] - STRIP_WIDTH else CLUSTER_RADIUS
        far = [name for name in members if design.components[name][1] and
               math.hypot(design.components[name][1][0] - x, design.components[name][1][1] - y) > radius]
        test(not far, f"{cluster}: {len(far)} cells lie over {radius} um from its centre, such as {far[:1]}")

    # Spread: a cluster in every bin, and one beside each east-strip unit
    core = design.core()
    width = (core[2] - core[0]) / BINS[0]
    height = (core[3] - core[1]) / BINS[1]
    centres = {cluster: reserve.centre(members) for cluster, members in clusters.items()}
    for column in range(BINS[0]):
        for row in range(BINS[1]):
            inside = [cluster for cluster, (x, y) in centres.items()
                      if int((x - core[0]) / width) == column and int((y - core[1]) / height) == row]
            test(inside, f"no cluster in bin {column} {row}")
    for label, prefixes in EAST_UNITS.items():
        names = [name for name in design.components if any(name.startswith(prefix + ".") for prefix in prefixes)]
        if not test(names, f"no cells of the {label}"):
            continue
        x, y = reserve.centre(names)
        distance = min(math.hypot(cx - x, cy - y) for cx, cy in centres.values()) if centres else math.inf
        test(distance <= STRIP_RADIUS, f"the nearest cluster lies {distance:.1f} um from the {label}")


def check_used(reserve, name, tie_nets, test):
    """A used spare has every input on a net, its output on a load, and a flip-flop its clock."""
    pins = reserve.pins_of[name]
    inputs = [pin for pin in pins if pin not in OUTPUT_PINS and pin != "CLK"]
    test(inputs, f"{name} is listed as used but has no input on a net")
    test(any(pins[pin] not in tie_nets for pin in inputs), f"{name} is listed as used but every input is tied low")
    outputs = [pin for pin in pins if pin in OUTPUT_PINS]
    loads = [load for pin in outputs for load in reserve.loads.get(pins[pin], []) if load[0] != name]
    test(loads, f"{name} is listed as used but drives nothing")
    if "CLK" in pins:
        root = reserve.clock_root(name)
        test(root == "core_clk", f"{name}/CLK is clocked from {root}, not core_clk")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["report", "check"])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spec", default="doc/specification.rst")
    parser.add_argument("--settings", help="flow settings, whose cell LEFs give the areas in the report")
    parser.add_argument("--out")
    parser.add_argument("--edits", help="edit list of a metal-only ECO, whose use lines name the spares in use")
    arguments = parser.parse_args()

    print(f"spares: reading {arguments.def_path}")
    design = Def(arguments.def_path)
    if arguments.settings:
        lefs = read_settings(arguments.settings, ["cell_lefs"])["cell_lefs"].split()
        design.sizes = {master: width * height for master, (width, height) in read_lef_sizes(lefs).items()}
    reserve = Reserve(design)
    if arguments.action == "report":
        if not reserve.clusters:
            print("spares: FAIL no spare cells in the layout")
            return 1
        report(reserve, arguments.out, arguments.def_path)
        return 0
    kit = read_kit(arguments.spec)
    print(f"spares: kit of {sum(kit.values())} cells from {arguments.spec}")
    used = read_used(arguments.edits) if arguments.edits else None
    if used:
        unknown = sorted(name for name in used if name not in design.components)
        if unknown:
            print(f"spares: FAIL the edit list uses {', '.join(unknown[:3])}, not in the layout")
            return 1
    failures = Failures()
    check(reserve, kit, failures, used)
    return failures.verdict("spares")


if __name__ == "__main__":
    sys.exit(main())
