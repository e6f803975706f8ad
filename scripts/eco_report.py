#!/usr/bin/env python3
"""ECO report of foulard_hdm."""

import argparse
import json
import re
import sys
from collections import Counter, defaultdict

from layout_check import read_settings
from spares import OUTPUT_PINS, SPARE, TIE_LOW

VERBS = {"net": 2, "disconnect": 3, "connect": 4, "use": 4}
TIMING_HEADER = ["kind", "mode", "scene", "check", "net", "startpoint", "endpoint", "slack_ps"]
MODES = ("func", "shift")
SCENES = ("slow", "fast")
CHECKS = ("setup", "hold")


def fail(message):
    print(f"eco_report: FAIL {message}")
    sys.exit(1)


def plain(name):
    """Write a DEF name as odb spells it, without escapes."""
    return re.sub(r"\\(.)", r"\1", name)


def statements(handle, end):
    """Yield the statements of a DEF section up to its END line."""
    buffer = []
    for line in handle:
        if line.startswith(end):
            return
        buffer.append(line)
        if line.rstrip().endswith(";"):
            yield "".join(buffer)
            buffer = []
    fail(f"no '{end}' line")


class Layout:
    """Components, vias and the text of every net of a DEF."""

    def __init__(self, path):
        self.path = path
        self.units = None
        self.components = {}
        self.vias = {}
        self.nets = {}
        self.special = {}
        try:
            handle = open(path)
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    self.units = int(words[3])
                elif words[0] == "COMPONENTS":
                    for item in statements(handle, "END COMPONENTS"):
                        parts = item.split()
                        self.components[plain(parts[1])] = (parts[2], " ".join(parts[3:]))
                elif words[0] == "VIAS":
                    for item in statements(handle, "END VIAS"):
                        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", item)
                        shapes = re.findall(r"\+ (?:RECT|POLYGON) (\S+)", item)
                        self.vias[item.split()[1]] = [layers.group(2)] if layers else shapes
                elif words[0] in ("NETS", "SPECIALNETS"):
                    table = self.nets if words[0] == "NETS" else self.special
                    for item in statements(handle, f"END {words[0]}"):
                        table[plain(item.split()[1])] = item
        if self.units is None or not self.components or not self.nets:
            fail(f"{path} has no units, components or nets")
        print(f"eco_report: {path}: {len(self.components)} components, {len(self.nets)} nets")

    def pins(self, name):
        """Instance and pin pairs of a net."""
        text = self.nets.get(name, "").split("+")[0]
        return sorted((plain(instance), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text))


class Technology:
    """Routing and cut layers of the technology LEF, bottom up, and the cut layer of each of its vias."""

    def __init__(self, path):
        self.layers = []
        self.kinds = {}
        self.via_layers = {}
        via = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "LAYER" and via is None:
                    layer = words[1]
                elif len(words) >= 2 and words[0] == "TYPE" and words[1] in ("ROUTING", "CUT") and layer not in self.kinds:
                    self.layers.append(layer)
                    self.kinds[layer] = words[1]
                elif len(words) >= 2 and words[0] == "VIA":
                    via = words[1]
                    self.via_layers[via] = []
                elif via and len(words) >= 2 and words[0] == "LAYER":
                    self.via_layers[via].append(words[1])
                elif via and words[:2] == ["END", via]:
                    via = None
        if not self.layers or not self.via_layers:
            fail(f"no layers or vias in {path}")

    def cut(self, via, layout):
        layers = self.via_layers.get(via) or layout.vias.get(via)
        cuts = [layer for layer in layers or [] if self.kinds.get(layer) == "CUT"]
        if len(cuts) != 1:
            fail(f"via {via} of {layout.path} has no single cut layer")
        return cuts[0]

    def ends(self, via, layout):
        layers = self.via_layers.get(via) or layout.vias.get(via) or []
        metals = [layer for layer in layers if self.kinds.get(layer) == "ROUTING"]
        if not metals:
            cut = self.cut(via, layout)
            index = self.layers.index(cut)
            metals = [self.layers[index - 1], self.layers[index + 1]]
        return metals


def shapes(text, layout, technology):
    """Shapes of one net's routing, as (layer, kind, coordinates) keys, with the length of each wire segment."""
    found = []
    body = re.sub(r"\+ (?:SOURCE|USE|WEIGHT|PROPERTY|NONDEFAULTRULE) \S+", " ", text.rstrip().rstrip(";"))
    start = re.search(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b", body)
    if not start:
        return found
    parts = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", body[start.start():])[1:]
    for part in parts:
        tokens = part.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        if layer not in technology.kinds:
            fail(f"{layout.path}: unknown layer {layer} in '{part.strip()[:60]}'")
        width = tokens[1] if len(tokens) > 1 and tokens[1].isdigit() else ""
        index = 1
        last = None
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if len(values) < 2:
                    fail(f"{layout.path}: bad point in '{part.strip()[:60]}'")
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                point = (x, y)
                if last is not None and point != last:
                    start, end = sorted([last, point])
                    length = (abs(end[0] - start[0]) + abs(end[1] - start[1])) / layout.units
                    found.append(((layer, "wire", start + end + (width,) + tuple(values[2:3])), length))
                last = point
                index = close + 1
            elif token == "RECT":
                values = [int(value) for value in tokens[index + 2:index + 6]]
                if last is None or len(values) != 4:
                    fail(f"{layout.path}: bad patch in '{part.strip()[:60]}'")
                box = (last[0] + values[0], last[1] + values[1], last[0] + values[2], last[1] + values[3])
                found.append(((layer, "patch", box), 0.0))
                index += 7
            elif token == "VIRTUAL":
                last = (int(tokens[index + 2]), int(tokens[index + 3]))
                index += 5
            elif token in ("MASK", "STYLE", "SHAPE", "TAPERRULE"):
                index += 2
            elif token in ("+", "TAPER") or re.fullmatch(r"\d+", token):
                index += 1
            elif token == "DO":
                found[-1] = ((found[-1][0][0], found[-1][0][1], found[-1][0][2] + tuple(tokens[index:index + 7])), 0.0)
                index += 7
            else:
                if last is None:
                    fail(f"{layout.path}: via {token} without a point")
                found.append(((technology.cut(token, layout), "via", (token,) + last), 0.0))
                metals = technology.ends(token, layout)
                layer = metals[1] if layer == metals[0] else metals[0]
                index += 1
    return found


def read_edits(path):
    """Lines of the edit list, each checked against its verb."""
    edits = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if VERBS.get(fields[0]) != len(fields):
            fail(f"{path} line {number} is not an edit: {line}")
        edits.append(fields)
    print(f"eco_report: {len(edits)} edits from {path}")
    return edits


def read_timing(paths):
    rows = []
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        if not lines or lines[0].split("\t") != TIMING_HEADER:
            fail(f"{path} does not start with the header {' '.join(TIMING_HEADER)}")
        for number, line in enumerate(lines[1:], 2):
            fields = line.split("\t")
            if len(fields) != len(TIMING_HEADER) or fields[0] not in ("path", "clock"):
                fail(f"{path} line {number} cannot be read: {line}")
            try:
                fields[7] = float(fields[7])
            except ValueError:
                fail(f"{path} line {number} has no slack: {line}")
            rows.append(dict(zip(TIMING_HEADER, fields)))
        print(f"eco_report: {len(lines) - 1} timing rows from {path}")
    for mode in MODES:
        for scene in SCENES:
            for check in CHECKS:
                if not any(row["kind"] == "path" and (row["mode"], row["scene"], row["check"]) == (mode, scene, check)
                           for row in rows):
                    fail(f"the timing files hold no {check} path in {mode} at {scene}")
    return rows


def table(title, header, rows):
    """An RST list table."""
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def section(title, mark="-"):
    return [title, mark * len(title), ""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF of the base layout")
    parser.add_argument("--def", dest="patched", required=True, help="DEF of the patched layout")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--timing", nargs="+", required=True, help="path tables of the ECO timing, one a mode")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--signoff", help="report.json of a sign-off run on the patched layout")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read the inputs
    edits = read_edits(arguments.edits)
    timing = read_timing(arguments.timing)
    technology = Technology(read_settings(arguments.settings, ["tech_lef"])["tech_lef"])
    base = Layout(arguments.base)
    patched = Layout(arguments.patched)
    frozen = None
    if arguments.signoff:
        try:
            report = json.load(open(arguments.signoff))
        except (OSError, ValueError) as error:
            fail(f"cannot read {arguments.signoff}: {error}")
        frozen = report.get("checks", {}).get("frozen")
        if frozen is None:
            fail(f"{arguments.signoff} has no frozen check")

    # Compare the cells
    moved = sorted(name for name in set(base.components) | set(patched.components)
                   if base.components.get(name) != patched.components.get(name))
    if moved:
        fail(f"{len(moved)} components differ from the base, such as {moved[0]}")
    print(f"eco_report: {len(patched.components)} components, each as in the base")

    # Sort the nets whose text differs into changed nets, whose pins differ, and rerouted ones
    names = sorted(name for name in set(base.nets) | set(patched.nets) if base.nets.get(name) != patched.nets.get(name))
    changed = [name for name in names if base.pins(name) != patched.pins(name)]
    rerouted = [name for name in names if name not in changed]
    special = sorted(name for name in set(base.special) | set(patched.special)
                     if base.special.get(name) != patched.special.get(name))
    print(f"eco_report: {len(changed)} nets with changed pins, {len(rerouted)} rerouted, {len(special)} supply nets "
          f"changed")
    edited = {fields[1] for fields in edits if fields[0] == "net"} | {fields[3] for fields in edits
                                                                   if fields[0] == "connect"}
    missing = sorted(edited - set(changed))
    if missing:
        fail(f"nets of the edit list keep their pins in the patched layout: {', '.join(missing[:5])}")

    # Count the shapes added and removed on each layer
    added = Counter()
    removed = Counter()
    by_net = defaultdict(set)
    lengths = {}
    for name in names + special:
        source = base.special if name in special else base.nets
        target = patched.special if name in special else patched.nets
        before = Counter(key for key, length in shapes(source.get(name, ""), base, technology))
        after_shapes = shapes(target.get(name, ""), patched, technology)
        after = Counter(key for key, length in after_shapes)
        for key, count in (after - before).items():
            added[key[0]] += count
            by_net[name].add(key[0])
        for key, count in (before - after).items():
            removed[key[0]] += count
            by_net[name].add(key[0])
        lengths[name] = defaultdict(float)
        for key, length in after_shapes:
            lengths[name][key[0]] += length
    masks = [layer for layer in technology.layers if added[layer] or removed[layer]]
    print(f"eco_report: masks that change: {', '.join(masks) or 'none'}")

    # Note the use of each spare and the spares left free
    components = patched.components
    pins_of = defaultdict(dict)
    for name in patched.nets:
        for instance, pin in patched.pins(name):
            pins_of[instance][pin] = name
    used = []
    for fields in edits:
        if fields[0] != "use":
            continue
        instance, cluster, role = plain(fields[1]), fields[2], fields[3]
        if instance not in components:
            fail(f"the used spare {instance} is not in {arguments.patched}")
        nets = ", ".join(f"{pin} {net}" for pin, net in sorted(pins_of[instance].items()))
        used.append([cluster, f"``{instance}``", components[instance][0].replace("_ASAP7_75t_L", ""), role,
                     nets or "none"])
    free = defaultdict(Counter)
    for instance, (master, place) in sorted(components.items()):
        match = SPARE.match(instance)
        if not match or master == TIE_LOW:
            continue
        cluster = match.group(1)
        inputs = [net for pin, net in pins_of[instance].items() if pin not in OUTPUT_PINS and pin != "CLK"]
        tied = all(net.startswith(f"spare_{cluster}_tie_") for net in inputs)
        outputs = [net for pin, net in pins_of[instance].items() if pin in OUTPUT_PINS]
        if tied and not outputs:
            free[cluster][master] += 1
    print(f"eco_report: {len(used)} spares used, {sum(sum(c.values()) for c in free.values())} left free")

    # Write the report
    lines = section("ECO report of foulard_hdm", "=")
    lines += [f"The patched layout ``{arguments.patched}`` is compared with the base layout ``{arguments.base}``. "
              f"Every one of its {len(components)} components has the master, place and orientation that it has "
              "in the base.", ""]

    lines += section("Spare cells used")
    lines += table("Spare cells put to use", ["Cluster", "Instance", "Cell", "Use", "Pins"], used) if used else \
        ["No spare cell is used.", ""]

    lines += section("Changed nets")
    rows = []
    for name in changed:
        layers = ", ".join(layer for layer in technology.layers if lengths[name].get(layer))
        rows.append([f"``{name}``", str(len(patched.pins(name))), f"{sum(lengths[name].values()):.1f}",
                     layers or "none"])
    lines += table("Nets whose pins changed, with their routed length", ["Net", "Pins", "Length (um)",
                                                                          "Routing layers"], rows)
    if rerouted:
        lines += ["The router also moved the wires of nets whose pins are unchanged, to make room:", ""]
        lines += table("Nets rerouted beside the change", ["Net", "Layers with changed shapes"],
                       [[f"``{name}``", ", ".join(layer for layer in technology.layers if layer in by_net[name])]
                        for name in rerouted])

    lines += section("Masks that change")
    rows = [[layer, str(added[layer]), str(removed[layer]), "changed" if added[layer] or removed[layer] else
             "unchanged"] for layer in technology.layers]
    lines += table("Shapes added and removed on each layer, signal and supply nets", ["Layer", "Added", "Removed",
                                                                                      "Mask"], rows)
    lines += [f"The masks that change are {', '.join(masks)}." if masks else "No mask changes.", ""]
    if special:
        lines += [f"The supply nets {', '.join(special)} differ from the base.", ""]

    lines += section("Frozen figures")
    if frozen is None:
        lines += ["No sign-off report was given, so the figures of the frozen check are left out.", ""]
    else:
        lines += [f"The frozen check of ``{arguments.signoff}`` reads {frozen.get('status')}.", ""]
        rows = [[item.get("name", ""), item.get("status", ""), item.get("text", "")] for item in frozen.get("items", [])]
        rows += [[name, "", str(value)] for name, value in sorted(frozen.get("figures", {}).items())]
        if rows:
            lines += table("Items and figures of the frozen check", ["Item", "Status", "Value"], rows)

    lines += section("Timing of the new paths")
    lines += ["Each row gives the worst slack of the paths through one changed net, on extracted parasitics.", ""]
    rows = []
    worst = {}
    for row in timing:
        if row["kind"] != "path":
            continue
        key = (row["net"], row["mode"], row["scene"], row["check"])
        if key not in worst or row["slack_ps"] < worst[key][0]:
            worst[key] = (row["slack_ps"], row["endpoint"])
    for (net, mode, scene, check), (slack, endpoint) in sorted(worst.items()):
        rows.append([f"``{net}``", mode, scene, check, f"{slack:.1f}", f"``{endpoint}``"])
    lines += table("Worst slack through each changed net", ["Net", "Mode", "Corner", "Check", "Slack (ps)",
                                                            "Endpoint"], rows)
    rows = [[f"``{row['endpoint']}``", row["mode"], row["scene"], f"{row['slack_ps']:.1f}"]
            for row in timing if row["kind"] == "clock"]
    if rows:
        lines += table("Clock arrival at the spare flip-flops in use", ["Clock pin", "Mode", "Corner",
                                                                          "Arrival (ps)"], rows)
    negative = [key for key, (slack, endpoint) in worst.items() if slack < 0]
    lines += [f"{len(negative)} of these slacks are negative." if negative else "Every slack is positive.", ""]

    lines += section("Spares left")
    kinds = sorted({master for counts in free.values() for master in counts})
    rows = []
    for cluster in sorted({SPARE.match(name).group(1) for name in components if SPARE.match(name)}):
        flops = sum(count for master, count in free[cluster].items() if master.startswith("DFF"))
        rows.append([cluster, str(sum(free[cluster].values())), str(flops)])
    lines += table("Free spare gates and flip-flops of each cluster", ["Cluster", "Free cells", "Free flip-flops"],
                   rows)
    if kinds:
        lines += [f"A free cell has every input on its cluster's tie net and no load on its output.", ""]

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"eco_report: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
