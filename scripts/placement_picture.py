#!/usr/bin/env python3
"""Placement picture of foulard_hdm."""

import argparse
import re
import sys
import time
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

from layout_check import read_lef_sizes, read_settings

SETTINGS = ["core_width", "band_share", "bank_macro", "buffer_macro", "cell_lefs", "macro_lefs", "filler_cells",
            "tap_cell"]

# Units by instance name, first match wins
# The reorder buffers' read registers sit in the tiles' name space, so they come before the tiles.
UNITS = [
    ("lane", "Lane capture", 0x1f77b4, r"u_lane\d\."),
    ("align", "Lane align", 0x9ecae9, r"u_align\."),
    ("ddc", "Downconverter", 0x17becf, r"u_ddc\."),
    ("seq", "Block sequencer", 0x2ca02c, r"u_seq\."),
    ("wbus", "Write-bus stages", 0x98df8a, r"u_wbus_(south|north)\."),
    ("rob", "Reorder buffer reads", 0xe377c2, r"g_tile\[\d+\]\.u_tile\.rob_"),
    ("tile0", "Engine tile 0", 0xff7f0e, r"g_tile\[0\]\."),
    ("tile1", "Engine tile 1", 0xd62728, r"g_tile\[1\]\."),
    ("tile2", "Engine tile 2", 0x9467bd, r"g_tile\[2\]\."),
    ("tile3", "Engine tile 3", 0x8c564b, r"g_tile\[3\]\."),
    ("est", "Offset estimator", 0xbcbd22, r"u_est\."),
    ("merge", "Result merger", 0xf2b701, r"u_merge\."),
    ("ring", "Ring node and registers", 0x393b79, r"u_(ring|bridge|regs)\."),
    ("reset", "Core reset", 0x7b4173, r"u_core_reset\."),
    ("spare", "Spare cells", 0xff00ff, r"spare_c\d+_"),
    ("clock", "Clock tree", 0x000000, r"(clkbuf_|clock_|fclk\d_)"),
    ("repair", "Repair and port buffers", 0xa8a8a8, r"(hold|scan_hold|rebuffer|input|output|load_slew|scan_en_port)\d+$"),
    ("untraced", "Gates traced to no unit", 0x5a5a5a, None),
]
UNNAMED = re.compile(r"(_\d+_|remap\d+)$")
SPARE = re.compile(r"^spare_(c[0-9]+)_")
FUNCTIONAL = {key for key, _, _, _ in UNITS} - {"spare", "clock", "repair", "untraced"}

# Nets of more than this many cells (clocks, resets, enables) are left out of the tracing, because they join
# units that share only a control signal.
TRACE_NET_LIMIT = 16

ORIENT_SWAP = {"E", "W", "FE", "FW"}
IMAGE_HEIGHT = 1400
TEXT_SIZE = 3.6
ROW_PITCH = 6.5


def log(message):
    print(f"placement_picture: {message}", flush=True)


def fail(message):
    sys.exit(f"placement_picture: error: {message}")


def read_def(path):
    """Die, components and the cells that each net joins."""
    units = None
    die = None
    components = {}
    nets = []
    declared = {}
    section = None
    in_connections = False
    connection = re.compile(r"\(\s*(\S+)\s+\S+\s*\)")
    placement = re.compile(r"^- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+) ;$")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if section is None:
                words = text.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    values = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    die = [value / units for value in values[:4]]
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                    declared[section] = int(words[1])
                continue
            if text == f"END {section}":
                section = None
                continue
            if section == "COMPONENTS":
                match = placement.match(text)
                if not match:
                    fail(f"{path}:{number}: unplaced or unparsed component: {text}")
                name, master, x, y, orient = match.groups()
                components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
                continue
            if text.startswith("- "):
                nets.append([])
                in_connections = True
                text = text[2:].split(None, 1)[1] if " " in text[2:] else ""
            if in_connections:
                head = re.split(r"[+;]", text, maxsplit=1)
                if connection.sub("", head[0]).strip():
                    fail(f"{path}:{number}: unparsed net connection: {text}")
                for member in connection.findall(head[0]):
                    if member != "PIN":
                        nets[-1].append(member.replace("\\", ""))
                if len(head) > 1:
                    in_connections = False
    if section is not None:
        fail(f"{path} ends inside its {section} section")
    if die is None:
        fail(f"{path} has no DIEAREA")
    for section, count in (("COMPONENTS", len(components)), ("NETS", len(nets))):
        if section not in declared:
            fail(f"{path} has no {section} section")
        if declared[section] != count:
            fail(f"{path} declares {declared[section]} {section.lower()} and holds {count}")
    return die, components, nets


def name_unit(name):
    for key, _, _, pattern in UNITS:
        if pattern and re.match(pattern, name):
            return key
    return None


def trace_units(unit, nets, macro_units):
    """Give each unnamed gate the unit that most of its traced neighbours belong to, one net step at a time."""
    neighbours = defaultdict(list)
    for members in nets:
        if len(members) > TRACE_NET_LIMIT:
            continue
        for member in members:
            if unit.get(member, "") is None:
                neighbours[member].extend(other for other in members if other != member)
    pending = [name for name, key in unit.items() if key is None]
    step = 0
    while pending:
        found = {}
        for name in pending:
            keys = (unit.get(other) or macro_units.get(other) for other in neighbours[name])
            votes = Counter(key for key in keys if key in FUNCTIONAL)
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        unit.update(found)
        pending = [name for name in pending if name not in found]
        step += 1
        log(f"tracing step {step}: {len(found)} gates given a unit, {len(pending)} left")
    for name in pending:
        unit[name] = "untraced"
    return len(pending)


class Drawing:
    """Layout of boxes and polygon text, one layer per drawn kind."""

    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("placement")
        self.styles = []
        self.generator = db.TextGenerator.default_generator()

    def layer(self, fill, frame, dither, width=1, line_style=0):
        index = len(self.styles)
        self.styles.append((self.layout.layer(index, 0), fill, frame, dither, width, line_style))
        return self.layout.layer(index, 0)

    def box(self, layer, left, bottom, right, top):
        self.top.shapes(layer).insert(db.DBox(left, bottom, right, top))

    def text(self, layer, string, x, y, size=TEXT_SIZE, align="left", rotate=False):
        """Write a line whose left, centre or right end of the baseline lies at x, y."""
        region = self.generator.text(string, self.layout.dbu, size)
        if rotate:
            region.transform(db.Trans(db.Trans.R90))
        bounds = region.bbox()
        anchor_x = {"left": bounds.left, "centre": bounds.center().x, "right": bounds.right}[align]
        anchor_y = bounds.center().y if rotate else bounds.bottom
        shift = db.Vector(round(x / self.layout.dbu) - anchor_x, round(y / self.layout.dbu) - anchor_y)
        self.top.shapes(layer).insert(region.moved(shift))

    def save(self, path, window):
        view = lay.LayoutView()
        view.set_config("drawing-workers", "1")
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for layer, fill, frame, dither, width, line_style in reversed(self.styles):
            properties = lay.LayerPropertiesNode()
            info = self.layout.get_info(layer)
            properties.source = f"{info.layer}/{info.datatype}"
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = dither
            properties.width = width
            properties.line_style = line_style
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        height = IMAGE_HEIGHT
        width = round(height * window.width() / window.height())
        view.save_image_with_options(path, width, height, 0, 1, 0, window, False)
        return width, height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    started = time.time()

    # Read the settings, the cell sizes and the layout
    settings = read_settings(args.settings, SETTINGS)
    sizes = read_lef_sizes(settings["cell_lefs"].split() + settings["macro_lefs"].split())
    physical = set(settings["filler_cells"].split()) | {settings["tap_cell"]}
    die, components, nets = read_def(args.def_path)
    log(f"read {len(components)} components and {len(nets)} nets from {args.def_path} "
        f"({time.time() - started:.0f} s)")

    # Sort the components into macros, left-out cells and units
    macros = {}
    unit = {}
    boxes = {}
    left_out = 0
    for name, (master, x, y, orient) in components.items():
        if master not in sizes:
            fail(f"no LEF size for {master} of {name}")
        width, height = sizes[master]
        if orient in ORIENT_SWAP:
            width, height = height, width
        if master in (settings["bank_macro"], settings["buffer_macro"]):
            macros[name] = (master, (x, y, x + width, y + height))
            continue
        if master in physical:
            left_out += 1
            continue
        boxes[name] = (x, y, x + width, y + height)
        unit[name] = name_unit(name)
        if unit[name] is None and not UNNAMED.match(name):
            fail(f"{name} ({master}) matches no unit and is not an unnamed gate")
    unnamed = sum(1 for key in unit.values() if key is None)
    log(f"{len(boxes)} cells, {len(macros)} macros, {left_out} fillers and taps left out, "
        f"{unnamed} unnamed gates to trace")

    # Trace the unnamed gates to their units, the macros voting for their tiles
    macro_units = {name: name_unit(name) for name in macros}
    untraced = trace_units(unit, nets, macro_units)
    counts = Counter(unit.values())
    for key, label, _, _ in UNITS:
        log(f"  {label:<26} {counts.get(key, 0):>6} cells")

    # Name the macros by engine and bank
    macro_labels = {}
    for name, (master, box) in macros.items():
        match = re.fullmatch(r"g_tile\[(\d+)\]\.u_tile\.u_(?:bank(\d)_(lo|hi)|rob)\.u_macro", name)
        if not match:
            fail(f"macro {name} is not a tile's bank or reorder buffer")
        engine, bank, half = match.groups()
        macro_labels[name] = [f"ENGINE {engine}", f"BANK {bank} {half.upper()}"] if bank else [f"ENGINE {engine} ROB"]

    # Centre a band on each bank column
    bank_width = sizes[settings["bank_macro"]][0]
    columns = sorted({round(box[0], 3) for master, box in macros.values() if master == settings["bank_macro"]})
    if len(columns) != 3:
        fail(f"the bank macros stand in {len(columns)} columns, not 3")
    band_width = float(settings["core_width"]) * float(settings["band_share"])
    bands = [(column + bank_width / 2 - band_width / 2, column + bank_width / 2 + band_width / 2) for column in columns]
    log("M7 bands " + ", ".join(f"{left:.2f}-{right:.2f}" for left, right in bands))

    # Group the spare cells into clusters
    clusters = defaultdict(list)
    for name, box in boxes.items():
        match = SPARE.match(name)
        if match:
            clusters[match.group(1)].append(box)
    if not clusters:
        log("no spare-cell clusters: no instance matches ^spare_(c[0-9]+)_")
    for cluster in sorted(clusters):
        members = clusters[cluster]
        bounds = [min(box[0] for box in members), min(box[1] for box in members),
                  max(box[2] for box in members), max(box[3] for box in members)]
        clusters[cluster] = bounds
        log(f"spare cluster {cluster}: {len(members)} cells in {bounds[0]:.1f} {bounds[1]:.1f} {bounds[2]:.1f} "
            f"{bounds[3]:.1f}")

    # Set up the layers, topmost first
    drawing = Drawing()
    text_layer = drawing.layer(0x000000, 0x000000, 0, width=0)
    cluster_text_layer = drawing.layer(0xc000c0, 0xc000c0, 0, width=0)
    spare_layer = drawing.layer(0xff00ff, 0xff00ff, 1, width=3)
    band_layer = drawing.layer(0x1a4f9c, 0x1a4f9c, 5, width=1, line_style=2)
    macro_layer = drawing.layer(0xf0f0f0, 0x000000, 0, width=2)
    die_layer = drawing.layer(0xffffff, 0x000000, 1, width=2)
    unit_layers = {key: drawing.layer(colour, colour, 0, width=0) for key, _, colour, _ in UNITS}

    # Draw the cells, macros, bands and spare clusters
    left, bottom, right, top = die
    drawing.box(die_layer, left, bottom, right, top)
    for name, box in boxes.items():
        drawing.box(unit_layers[unit[name]], *box)
    for name, (master, box) in macros.items():
        drawing.box(macro_layer, *box)
        lines = macro_labels[name]
        centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        if master == settings["bank_macro"]:
            for index, line in enumerate(lines):
                drawing.text(text_layer, line, centre_x, centre_y + (0.5 - index) * ROW_PITCH - TEXT_SIZE / 2,
                             align="centre")
        else:
            drawing.text(text_layer, lines[0], centre_x, centre_y, size=3.0, align="centre", rotate=True)
    for index, (band_left, band_right) in enumerate(bands):
        drawing.box(band_layer, band_left, bottom, band_right, top)
        drawing.text(text_layer, f"M7 BAND {'ABC'[index]}", (band_left + band_right) / 2, top + 2.0, align="centre")
    for cluster, bounds in sorted(clusters.items()):
        drawing.box(spare_layer, bounds[0] - 0.5, bounds[1] - 0.5, bounds[2] + 0.5, bounds[3] + 0.5)
        drawing.text(cluster_text_layer, cluster.upper(), bounds[0] - 0.5, bounds[3] + 1.0)

    # Name the edges by their pins
    middle_x, middle_y = (left + right) / 2, (bottom + top) / 2
    drawing.text(text_layer, "ADC LANES", left - 2.0, middle_y, align="centre", rotate=True)
    drawing.text(text_layer, "FEC BUS", right + 5.0, middle_y, align="centre", rotate=True)
    drawing.text(text_layer, "RING", right - 1.0, top + 2.0, align="right")
    drawing.text(text_layer, "SCAN", middle_x, bottom - 2.0 - TEXT_SIZE, align="centre")

    # Write the legend beside the die
    legend_x = right + 12.0
    y = top - TEXT_SIZE
    drawing.text(text_layer, "FOULARD_HDM PLACEMENT", legend_x, y, size=4.6)
    y -= ROW_PITCH
    drawing.text(text_layer, f"{len(boxes)} CELLS, FILLERS AND TAPS LEFT OUT", legend_x, y, size=3.0)
    y -= 1.5 * ROW_PITCH
    rows = [(unit_layers[key], label.upper()) for key, label, _, _ in UNITS if key != "untraced" or untraced]
    rows += [None, (macro_layer, "SRAM MACRO, ENGINE AND BANK"), (band_layer, "M7 BAND FOR CHIP BUSES"),
             (spare_layer, f"SPARE-CELL CLUSTER ({len(clusters) or 'NONE'})")]
    for row in rows:
        if row is None:
            y -= 0.5 * ROW_PITCH
            continue
        layer, label = row
        drawing.box(layer, legend_x, y - 0.4, legend_x + 4.0, y + 3.6)
        drawing.text(text_layer, label, legend_x + 6.0, y)
        y -= ROW_PITCH
    y -= 0.5 * ROW_PITCH
    for line in ("UNNAMED GATES TAKE THE UNIT", "OF THE CELLS THEY CONNECT TO"):
        drawing.text(text_layer, line, legend_x, y, size=3.0)
        y -= 0.7 * ROW_PITCH

    # Save the image
    window = drawing.top.dbbox().enlarged(4.0, 4.0)
    width, height = drawing.save(args.out, window)
    log(f"wrote {args.out}, {width} x {height} px ({time.time() - started:.0f} s)")


if __name__ == "__main__":
    main()
