#!/usr/bin/env python3
"""Floorplan and scan check of foulard_hdm."""

import argparse
import re
import sys
from collections import defaultdict

from layout_check import Failures, read_lef_sizes, read_settings

SIDES = {
    "west": [r"adc\d_data\[\d+\]", r"fclk\d", r"ter_word\[\d+\]", "ter_valid"],
    "east": [r"fec_data\[\d+\]", "fec_valid", "core_clk", "core_rst_n"],
    "north": [r"ring_\w+(\[\d+\])?"],
    "south": ["scan_mode", "scan_en", r"scan_in\[\d+\]", r"scan_out\[\d+\]"],
}
COLUMN_ORIENT = {"A": "FN", "B": "N", "C": "N"}
TILES = 4
BUFFER_ORIENT = "FN"
LANE_CLOCKS = ["fclk0", "fclk1", "fclk2", "fclk3"]
CORE_CHAINS = 27
SETTINGS = ["core_width", "core_height", "core_margin", "band_share", "macro_halo", "side_layers", "signal_layers", "clock_layers",
            "bank_macro", "buffer_macro", "cell_lefs", "macro_lefs", "filler_cells", "tap_cell"]
SLVT_SUFFIX = "_ASAP7_75t_SL"
SPARE_PREFIX = "spare_"
SLVT_LIMIT = 0.25
# Utilization of the frozen netlist in the fixed outline
FROZEN_UTILIZATION = 0.62

failures = Failures()
check = failures.check


def statements(lines):
    """Join DEF lines into statements that end with a semicolon."""
    buffer = []
    for line in lines:
        buffer.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []


class Def:
    def __init__(self, path):
        self.units = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.directions = {}
        self.blockages = []
        self.special_shapes = []
        self.net_shapes = []
        self.vias = {}
        self.nets = {}
        section = None
        body = []
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.units = int(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                        self.die = [value / self.units for value in numbers[:4]]
                    elif words[0] == "ROW":
                        self.rows.append(words)
                    elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "VIAS"):
                        section = words[0]
                        body = []
                elif words[0] == "END" and len(words) > 1 and words[1] == section:
                    getattr(self, "_read_" + section.lower())(statements(body))
                    section = None
                else:
                    body.append(line)

    def _read_components(self, items):
        for item in items:
            words = item.split()
            if not words or words[0] != "-":
                continue
            name, master = words[1], words[2]
            place = None
            if "PLACED" in words or "FIXED" in words or "FIRM" in words:
                at = next(index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "FIRM"))
                place = (int(words[at + 2]) / self.units, int(words[at + 3]) / self.units, words[at + 5])
            self.components[name] = (master, place)

    def _read_pins(self, items):
        for item in items:
            words = item.split()
            if not words or words[0] != "-":
                continue
            name = words[1]
            layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
            place = None
            for keyword in ("PLACED", "FIXED"):
                if keyword in words:
                    at = words.index(keyword)
                    place = (int(words[at + 2]) / self.units, int(words[at + 3]) / self.units)
            use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
            self.pins[name] = (layer, place, use)
            if "DIRECTION" in words:
                self.directions[name] = words[words.index("DIRECTION") + 1]

    def _read_blockages(self, items):
        for item in items:
            words = item.split()
            layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            if "RECT" in words and len(numbers) >= 4:
                box = [value / self.units for value in numbers[-4:]]
                self.blockages.append((layer, box))

    def _read_vias(self, items):
        for item in items:
            words = item.split()
            if words and words[0] == "-":
                layers = re.findall(r"LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", item)
                self.vias[words[1]] = set(layers[0]) if layers else set()

    def _read_specialnets(self, items):
        for item in items:
            for layer, width, points, via in self._wires(item):
                self.special_shapes.append((layer, width, points, via))

    def _read_nets(self, items):
        for item in items:
            words = item.split()
            if not words or words[0] != "-":
                continue
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0])
            self.nets[words[1]] = connections
            for layer, width, points, via in self._wires(item):
                self.net_shapes.append((layer, width, points, via))

    def _wires(self, item):
        """Yield (layer, width, points, via) for each routed segment of a net statement."""
        for part in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)|\bNEW\b", item)[1:]:
            words = part.split()
            if not words:
                continue
            layer = words[0]
            width = float(words[1]) / self.units if len(words) > 1 and re.fullmatch(r"\d+", words[1]) else 0.0
            points = []
            last = [None, None]
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part):
                last = [last[0] if x == "*" else int(x) / self.units, last[1] if y == "*" else int(y) / self.units]
                points.append(tuple(last))
            tail = part.split(")")[-1].split()
            via = tail[0] if tail and not tail[0].startswith(("+", ";")) and tail[0] not in ("MASK",) else None
            yield layer, width, points, via

    def core(self):
        boxes = []
        for words in self.rows:
            site = words[2]
            x, y = int(words[3]) / self.units, int(words[4]) / self.units
            count_x = int(words[words.index("DO") + 1])
            step_x = int(words[words.index("STEP") + 1]) / self.units
            boxes.append((x, y, x + count_x * step_x, y))
        row_height = 0.27
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes) + row_height)


def overlaps(left, right, band):
    return left < band[1] and right > band[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains", required=True)
    arguments = parser.parse_args()

    print(f"check_floorplan: reading {arguments.def_path}")
    settings = read_settings(arguments.settings, SETTINGS)
    design = Def(arguments.def_path)
    sizes = read_lef_sizes(settings["cell_lefs"].split() + settings["macro_lefs"].split())
    bank_macro, buffer_macro = settings["bank_macro"], settings["buffer_macro"]

    # Outline and utilization
    core = design.core()
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    margin = float(settings["core_margin"])
    fixed = (float(settings["core_width"]), float(settings["core_height"]))
    die_width, die_height = design.die[2] - design.die[0], design.die[3] - design.die[1]
    print(f"check_floorplan: core {core_width:.3f} x {core_height:.3f} um, die {die_width:.3f} x {die_height:.3f} um "
          f"({die_width * die_height:.1f} um2)")
    check(abs(core_width - fixed[0]) < 0.001 and abs(core_height - fixed[1]) < 0.001,
          f"core {core_width:.3f} x {core_height:.3f} um, not the fixed {fixed[0]:.3f} x {fixed[1]:.3f} um")
    check(abs(die_width - fixed[0] - 2 * margin) < 0.001 and abs(die_height - fixed[1] - 2 * margin) < 0.001,
          f"die {die_width:.3f} x {die_height:.3f} um, not the core with a {margin} um margin")
    fillers = set(settings["filler_cells"].split())
    used = 0.0
    reserve = 0.0
    cells = 0
    spares = 0
    filled = 0
    for name, (master, place) in design.components.items():
        check(place is not None, f"{name} is not placed")
        width, height = sizes.get(master, (0.0, 0.0))
        check(master in sizes, f"{name}: no LEF size for {master}")
        if master in fillers:
            filled += 1
            continue
        used += width * height
        cells += 1
        if name.startswith(SPARE_PREFIX):
            reserve += width * height
            spares += 1
    utilization = used / (core_width * core_height)
    target = FROZEN_UTILIZATION
    print(f"check_floorplan: {cells} instances and {filled} fillers, utilization {100 * utilization:.1f}% of the fixed "
          f"outline without the fillers ({100 * target:.0f}% at RTL freeze)")
    print(f"check_floorplan: {spares} spare cells of {reserve:.1f} um2 in that, utilization "
          f"{100 * (used - reserve) / (core_width * core_height):.1f}% without them")
    check(target - 0.005 <= utilization <= target + 0.08,
          f"utilization {100 * utilization:.1f}% outside {100 * target - 0.5:.1f} to {100 * target + 8:.0f}%")

    # SLVT share
    # The limit is held on functional cells alone, because fillers, taps and macros only dilute the share.
    skipped = fillers | {settings["tap_cell"], settings["bank_macro"], settings["buffer_macro"]}
    masters = [master for master, place in design.components.values()]
    functional = [master for master in masters if master not in skipped]
    slvt = sum(master.endswith(SLVT_SUFFIX) for master in functional)
    slvt_all = sum(master.endswith(SLVT_SUFFIX) for master in masters)
    share = slvt / len(functional) if functional else 1.0
    print(f"check_floorplan: SLVT {slvt} of {len(functional)} functional instances, {100 * share:.1f}% "
          f"(limit {100 * SLVT_LIMIT:.0f}%), and {slvt_all} of {len(masters)} instances, "
          f"{100 * slvt_all / len(masters):.1f}%, with fillers, taps and macros")
    check(functional and share <= SLVT_LIMIT,
          f"SLVT on {100 * share:.1f}% of the functional instances, above {100 * SLVT_LIMIT:.0f}%")

    # Macro columns, orientation and tiles
    banks = {name: place for name, (master, place) in design.components.items() if master == bank_macro}
    buffers = {name: place for name, (master, place) in design.components.items() if master == buffer_macro}
    check(len(banks) == 4 * TILES and len(buffers) == TILES,
          f"{len(banks)} bank and {len(buffers)} buffer macros, not {4 * TILES} and {TILES}")
    bank_width, bank_height = sizes[bank_macro]
    columns = sorted({round(place[0], 2) for place in banks.values()})
    check(len(columns) == 3, f"bank macros stand in {len(columns)} columns, not 3")
    spans = defaultdict(list)
    if len(columns) == 3:
        column_of = dict(zip(columns, "ABC"))
        for name, (x, y, orient) in banks.items():
            column = column_of[round(x, 2)]
            check(orient == COLUMN_ORIENT[column], f"{name} in column {column} is {orient}, not {COLUMN_ORIENT[column]}")
            match = re.search(r"g_tile\\?\[(\d+)\\?\]\.u_tile\.u_bank(\d)_(lo|hi)", name)
            if check(match is not None, f"{name} is no tile bank"):
                tile, half = int(match.group(1)), match.group(3)
                expected = "C" if tile == TILES - 1 else "A" if half == "lo" else "B"
                check(column == expected, f"{name} stands in column {column}, not {expected}")
                spans[tile].append((y, y + bank_height))
        middles = {tile: (min(low for low, high in span) + max(high for low, high in span)) / 2
                   for tile, span in spans.items()}
        west_tiles = sorted(tile for tile in middles if tile < TILES - 1)
        check([middles[tile] for tile in west_tiles] == sorted(middles[tile] for tile in west_tiles),
              "tiles in channel W are not in order from the south")
        channels = {"W": (columns[0] + bank_width, columns[1]), "E": (columns[1] + bank_width, columns[2])}
        for name, (x, y, orient) in buffers.items():
            check(orient == BUFFER_ORIENT, f"{name} is {orient}, not {BUFFER_ORIENT}")
            match = re.search(r"g_tile\\?\[(\d+)\\?\]", name)
            tile = int(match.group(1)) if match else -1
            width, height = sizes[buffer_macro]
            if tile not in spans:
                check(False, f"{name} belongs to no tile")
            elif tile < TILES - 1:
                low, high = channels["W"]
                check(low < x and x + width < high, f"{name} is outside channel W")
                check(min(l for l, h in spans[tile]) <= y and y + height <= max(h for l, h in spans[tile]),
                      f"{name} is outside its tile's height")
            else:
                bottom = min(l for l, h in spans[tile])
                check(columns[1] + bank_width <= x and x + width <= columns[2] + bank_width and
                      bottom - 10 <= y + height <= bottom, f"{name} is not below column C")

    # M7 bands
    band_width = core_width * float(settings["band_share"])
    if len(columns) == 3:
        centres = [column + bank_width / 2 for column in columns]
        bands = [(centre - band_width / 2, centre + band_width / 2) for centre in centres]
        print("check_floorplan: M7 bands " + ", ".join(f"{left:.2f}-{right:.2f}" for left, right in bands))
        for band, column in zip(bands, columns):
            check(column <= band[0] and band[1] <= column + bank_width, f"the band {band[0]:.2f}-{band[1]:.2f} "
                  f"overhangs its macro column")
        blocked = [box for layer, box in design.blockages if layer == "M7"]
        for band in bands:
            check(any(box[0] <= band[0] + 0.01 and box[2] >= band[1] - 0.01 and box[1] <= core[1] and box[3] >= core[3]
                      for box in blocked), f"no M7 routing blockage covers the band {band[0]:.2f}-{band[1]:.2f}")
        m7_shapes = 0
        for layer, width, points, via in design.special_shapes + design.net_shapes:
            via_layers = design.vias.get(via, set()) if via else set()
            if via and not via_layers:
                via_layers = {"M7"} if re.search(r"M7|V6|V7", via) else set()
            on_m7 = layer == "M7" or "M7" in via_layers
            if not on_m7 or not points:
                continue
            m7_shapes += 1
            xs = [point[0] for point in points]
            half = width / 2 if layer == "M7" else 0.3
            for band in bands:
                check(not overlaps(min(xs) - half, max(xs) + half, band),
                      f"an M7 shape at x {min(xs):.2f}-{max(xs):.2f} lies in the band {band[0]:.2f}-{band[1]:.2f}")
        for name, (layer, place, use) in design.pins.items():
            if layer == "M7" and place:
                for band in bands:
                    check(not overlaps(place[0] - 0.2, place[0] + 0.2, band), f"pin {name} on M7 lies in a band")
        print(f"check_floorplan: {m7_shapes} M7 shapes, none may cross a band")

    # Unit regions
    if len(columns) == 3 and len(middles) == TILES:
        check_units(design, sizes, core, columns, bank_width, middles)

    # Macro halos
    halo = float(settings["macro_halo"])
    macro_boxes = []
    for name, (master, place) in design.components.items():
        if master in (bank_macro, buffer_macro):
            width, height = sizes[master]
            macro_boxes.append((place[0] - halo, place[1] - halo, place[0] + width + halo, place[1] + height + halo))
    for name, (master, place) in design.components.items():
        if master in (bank_macro, buffer_macro) or not place or master.startswith("TAPCELL"):
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        for box in macro_boxes:
            if place[0] < box[2] - 0.01 and place[0] + width > box[0] + 0.01 and \
                    place[1] < box[3] - 0.01 and place[1] + height > box[1] + 0.01:
                check(False, f"{name} lies in a macro halo")
                break

    # Pin sides and layers
    side_layers = dict(zip(settings["side_layers"].split()[0::2], settings["side_layers"].split()[1::2]))
    die = design.die
    signal_pins = {name: value for name, value in design.pins.items() if value[2] == "SIGNAL"}
    for name, (layer, place, use) in signal_pins.items():
        side = next((side for side, patterns in SIDES.items() if any(re.fullmatch(p, name) for p in patterns)), None)
        if not check(side is not None, f"pin {name} has no side"):
            continue
        if not check(place is not None, f"pin {name} is not placed"):
            continue
        x, y = place
        actual = {"west": abs(x - die[0]), "east": abs(x - die[2]), "south": abs(y - die[1]), "north": abs(y - die[3])}
        check(min(actual, key=actual.get) == side and actual[side] < 0.5, f"pin {name} is not on the {side} edge")
        check(layer == side_layers[side], f"pin {name} is on {layer}, not {side_layers[side]}")
    if len(columns) == 3:
        east_strip = columns[2] + bank_width
        for name, (layer, place, use) in signal_pins.items():
            if name.startswith("ring_") and place:
                check(place[0] >= east_strip, f"pin {name} is not above the east strip")
    quarter = (die[3] - die[1]) / 4
    for lane in range(4):
        ys = [place[1] for name, (layer, place, use) in signal_pins.items()
              if name.startswith(f"adc{lane}_data") and place]
        check(ys and min(ys) >= lane * quarter and max(ys) <= (lane + 1) * quarter,
              f"lane {lane}'s data pins leave their quarter of the west edge")
        clock = signal_pins.get(f"fclk{lane}", (None, None, None))[1]
        if ys and clock:
            check(abs(clock[1] - (min(ys) + max(ys)) / 2) < 2.0, f"fclk{lane} is not at the middle of its lane")
    ter = [place[1] for name, (layer, place, use) in signal_pins.items() if name.startswith("ter_") and place]
    middle = (die[1] + die[3]) / 2
    check(ter and max(abs(y - middle) for y in ter) < 10.0, "the timing-error pins are not at the middle of the west edge")
    for net in ("VDD", "VSS"):
        layer = design.pins.get(net, (None,))[0]
        check(layer == "M9", f"supply pin {net} is on {layer}, not M9")

    # Routing layers
    top_signal = settings["signal_layers"].split("-")[-1]
    top_clock = settings["clock_layers"].split("-")[-1]
    check(top_signal == "M7" and top_clock == "M7", f"signal and clock layers end at {top_signal} and {top_clock}, not M7")
    high = [shape for shape in design.net_shapes if shape[0] in ("M8", "M9")]
    check(not high, f"{len(high)} signal wires above M7")
    high = [name for name, (layer, place, use) in signal_pins.items() if layer in ("M8", "M9")]
    check(not high, f"{len(high)} signal pins above M7")

    # Scan chains
    check_chains(design, arguments.chains)

    return failures.verdict("check_floorplan")


def check_units(design, sizes, core, columns, bank_width, middles):
    """Hold the main units to their places in the plan, by the centre of their cells."""
    cells = defaultdict(list)
    for name, (master, place) in design.components.items():
        if place is None or master not in sizes or sizes[master][0] * sizes[master][1] > 100:
            continue
        match = re.match(r"(g_tile\\?\[\d\\?\]|u_\w+)\.", name)
        if match:
            width, height = sizes[master]
            cells[match.group(1).replace("\\", "")].append((place[0] + width / 2, place[1] + height / 2))

    def centre(unit):
        points = cells.get(unit, [])
        if not check(points, f"unit {unit} has no placed cells"):
            return None
        return (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))

    west, south, east, north = core
    height = north - south
    front = (west, columns[0])
    channel_w = (columns[0] + bank_width, columns[1])
    channel_e = (columns[1] + bank_width, columns[2])
    east_part = (columns[2], east)
    tile_span = height / 3

    def inside(unit, xs, ys, what):
        point = centre(unit)
        if point is None:
            return
        check(xs[0] <= point[0] <= xs[1] and ys[0] <= point[1] <= ys[1],
              f"unit {unit} centres at {point[0]:.1f}, {point[1]:.1f}, outside {what}")

    for lane in range(4):
        quarter = (south + lane * height / 4, south + (lane + 1) * height / 4)
        points = cells.get(f"u_lane{lane}", [])
        check(points and all(front[0] <= x <= front[1] and quarter[0] <= y <= quarter[1] for x, y in points),
              f"lane {lane}'s registers leave its quarter of the front-end strip")
    for unit in ("u_align", "u_ddc", "u_seq"):
        inside(unit, front, (south, north), "the front-end strip")
    for unit, tiles in (("u_wbus_south", (0, 1)), ("u_wbus_north", (2, 3))):
        level = sum(middles[tile] for tile in tiles) / len(tiles)
        inside(unit, front, (level - tile_span / 4, level + tile_span / 4), "the front-end strip where its bus splits")
    meet = (middles[0] + middles[1]) / 2
    inside("u_est", channel_w, (meet - tile_span / 4, meet + tile_span / 4), "channel W where engines 0 and 1 meet")
    for tile in range(TILES):
        channel = channel_e if tile == TILES - 1 else channel_w
        inside(f"g_tile[{tile}]", channel, (middles[tile] - tile_span / 2, middles[tile] + tile_span / 2),
               f"its channel beside its banks")
    middle = (south + north) / 2
    inside("u_merge", (channel_e[0], east), (middle - tile_span / 2, middle + tile_span / 2),
           "the east side beside the fec_ pins")
    for unit in ("u_ring", "u_regs"):
        inside(unit, (channel_e[0], east), (north - tile_span, north), "the north end of the east side")


def check_chains(design, chains_path):
    """Walk each chain in the netlist from scan_in through SI and QN to scan_out."""
    readers = defaultdict(list)
    driver_of = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                if design.directions.get(pin) == "INPUT":
                    driver_of[net] = ("PIN", pin)
                else:
                    readers[net].append(("PIN", pin))
            elif pin in ("QN", "Q", "Y", "GCLK", "L", "H"):
                driver_of[net] = (instance, pin)
            else:
                readers[net].append((instance, pin))
    net_of = {}
    for net, connections in design.nets.items():
        for connection in connections:
            net_of[connection] = net
    flops = {name for name, (master, place) in design.components.items() if master.startswith("SDFH")}
    # Spare flip-flops stay off the chains until a change uses one
    plain = [name for name, (master, place) in design.components.items()
             if re.match(r"DFF|DFFL|ASYNC", master) and not name.startswith(SPARE_PREFIX)]
    check(not plain, f"{len(plain)} flip-flops without scan, such as {plain[:1]}")

    def clock_of(instance):
        net = net_of.get((instance, "CLK"))
        for _ in range(64):
            driver = driver_of.get(net)
            if driver is None:
                return next((pin for node, pin in design.nets.get(net, []) if node == "PIN"), None)
            node, pin = driver
            if node == "PIN":
                return pin
            master = design.components[node][0]
            net = net_of.get((node, "CLK")) if master.startswith("ICG") else net_of.get((node, "A"))
        return None

    planned = defaultdict(list)
    with open(chains_path) as handle:
        next(handle)
        for line in handle:
            chain, position, name = line.rstrip("\n").split("\t")
            planned[int(chain)].append(name)

    def downstream(net):
        """Readers of a net, looking through buffers and inverters that repair put in."""
        found = []
        nets = [net]
        while nets:
            current = nets.pop()
            for node, pin in readers.get(current, []):
                if node != "PIN" and pin == "A" and re.match(r"(BUF|INV|CKINV|HB)", design.components[node][0]):
                    nets.append(net_of.get((node, "Y")))
                else:
                    found.append((node, pin))
        return found

    seen = set()
    lengths = []
    for chain in range(32):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        walked = []
        ends = []
        while net is not None:
            readers_here = downstream(net)
            next_flops = [node for node, pin in readers_here if pin == "SI"]
            ends = [pin for node, pin in readers_here if node == "PIN"]
            if not next_flops:
                break
            if not check(len(next_flops) == 1, f"chain {chain} forks at net {net}"):
                break
            flop = next_flops[0]
            if not check(flop not in seen, f"chain {chain} meets {flop} twice"):
                break
            seen.add(flop)
            walked.append(flop)
            net = net_of.get((flop, "QN"))
        check(f"scan_out[{chain}]" in ends, f"chain {chain} does not end on scan_out[{chain}]")
        check(walked == planned.get(chain), f"chain {chain} differs from the stitched order")
        if not walked:
            check(False, f"chain {chain} is empty")
            continue
        lengths.append(len(walked))
        expected = LANE_CLOCKS[chain] if chain < 4 else "ring_clk" if chain == 4 else "core_clk"
        clocks = {clock_of(flop) for flop in walked}
        check(clocks == {expected}, f"chain {chain} runs on {sorted(map(str, clocks))}, not {expected}")
        check(".stage1_q" not in walked[-1], f"chain {chain} ends on the synchronizer stage {walked[-1]}")
    check(seen == flops, f"{len(flops - seen)} scan flops are on no chain")
    core = lengths[5:]
    if core:
        check(max(core) - min(core) <= 2, f"core chains range from {min(core)} to {max(core)} flops")
        print(f"check_floorplan: 32 chains, lanes {lengths[:4]}, ring {lengths[4]}, core {min(core)} to {max(core)}")
    for flop in flops:
        net = net_of.get((flop, "SE"))
        inversions = 0
        for _ in range(64):
            driver = driver_of.get(net)
            if driver is None or driver[0] == "PIN":
                break
            inversions += "INV" in design.components[driver[0]][0]
            net = net_of.get((driver[0], "A"))
        pins = [pin for node, pin in design.nets.get(net, []) if node == "PIN"]
        if not check("scan_en" in pins and inversions % 2 == 0, f"{flop}/SE is not on the scan_en tree, true polarity"):
            break


if __name__ == "__main__":
    sys.exit(main())
