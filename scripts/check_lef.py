#!/usr/bin/env python3
"""LEF abstract check of foulard_hdm."""

import argparse
import re
import sys

from layout_check import Failures, read_lef_sizes, read_settings

SETTINGS = ["band_share", "bank_macro", "macro_lefs"]
COLUMNS = 3
TOLERANCE = 0.0015

failures = Failures()
check = failures.check


class Lef:
    """The one macro of an abstract: size, pins with their shapes by layer, and obstructions by layer."""

    def __init__(self, path):
        self.macros = []
        self.size = None
        self.pins = {}
        self.directions = {}
        self.uses = {}
        self.obstructions = None
        self.errors = []
        context = []
        layer = None
        pin = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.replace(";", " ; ").split()
                if not words or words[0].startswith("#"):
                    continue
                if not self._statement(words, context):
                    self.errors.append(f"line {number} not understood: {line.strip()}")
                    continue
                keyword = words[0]
                if keyword == "MACRO":
                    self.macros.append(words[1])
                    context.append("MACRO")
                elif keyword == "SIZE":
                    self.size = (float(words[1]), float(words[3]))
                elif keyword == "PIN":
                    pin = words[1]
                    self.pins[pin] = []
                    context.append("PIN")
                elif keyword == "DIRECTION":
                    self.directions[pin] = words[1]
                elif keyword == "USE":
                    self.uses[pin] = words[1]
                elif keyword == "PORT":
                    context.append("PORT")
                elif keyword == "OBS":
                    self.obstructions = self.obstructions or []
                    context.append("OBS")
                elif keyword == "UNITS":
                    context.append("UNITS")
                elif keyword == "LAYER":
                    layer = words[1]
                elif keyword == "RECT":
                    rect = tuple(float(word) for word in words[1:5])
                    if layer is None:
                        self.errors.append(f"line {number}: RECT without a LAYER")
                    elif context[-1] == "PORT":
                        self.pins[pin].append((layer, rect))
                    else:
                        self.obstructions.append((layer, rect))
                elif keyword == "END":
                    if context and context[-1] in ("PORT", "OBS", "UNITS"):
                        context.pop()
                        layer = None
                    elif context and context[-1] == "PIN" and words[1:2] == [pin]:
                        context.pop()
                    elif context and context[-1] == "MACRO" and words[1:2] == self.macros[-1:]:
                        context.pop()
                    elif not (words[1:2] == ["LIBRARY"] and not context):
                        self.errors.append(f"line {number}: END out of place: {line.strip()}")
        if context:
            self.errors.append(f"the file ends inside {context[-1]}")

    @staticmethod
    def _statement(words, context):
        """Accept only the statements that an abstract of this block holds, each in its place."""
        where = context[-1] if context else None
        keyword = words[0]
        numeric = r"-?\d+(\.\d+)?"
        if keyword == "END":
            return len(words) in (1, 2)
        if where is None:
            return keyword == "UNITS" and len(words) == 1 or \
                keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "MACRO") and len(words) >= 2
        if where == "UNITS":
            return keyword == "DATABASE" and len(words) == 4
        if where == "MACRO":
            if keyword == "SIZE":
                return len(words) == 5 and words[2] == "BY" and all(re.fullmatch(numeric, word)
                                                                    for word in (words[1], words[3]))
            if keyword == "OBS":
                return len(words) == 1
            return keyword in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE", "PIN") and len(words) >= 2
        if where == "PIN":
            return keyword in ("DIRECTION", "USE", "SHAPE") and len(words) == 3 or keyword == "PORT" and len(words) == 1
        if where in ("PORT", "OBS"):
            if keyword == "LAYER":
                return len(words) == 3 and words[2] == ";"
            if keyword == "RECT":
                return len(words) == 6 and words[5] == ";" and all(re.fullmatch(numeric, word) for word in words[1:5])
        return False


class Def:
    """Die, core rows, macro columns and pins of a DEF, read up to the end of its pins."""

    def __init__(self, path, bank_macro):
        self.units = None
        self.design = None
        self.die = None
        self.rows = []
        self.banks = []
        self.pins = {}
        self.pin_count = None
        section = None
        statement = []
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "DESIGN":
                        self.design = words[1]
                    elif words[0] == "UNITS":
                        self.units = int(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                        self.die = tuple(value / self.units for value in numbers[:4])
                    elif words[0] == "ROW":
                        self.rows.append(words)
                    elif words[0] in ("COMPONENTS", "PINS"):
                        section = words[0]
                        if section == "PINS":
                            self.pin_count = int(words[1])
                    elif words[0] in ("SPECIALNETS", "NETS"):
                        break
                elif words[0] == "END" and words[1:2] == [section]:
                    section = None
                elif section == "COMPONENTS":
                    if len(words) >= 3 and words[0] == "-" and words[2] == bank_macro:
                        at = next(index for index, word in enumerate(words) if word in ("PLACED", "FIXED"))
                        self.banks.append(int(words[at + 2]) / self.units)
                else:
                    statement.append(line.strip())
                    if line.rstrip().endswith(";"):
                        self._read_pin(" ".join(statement))
                        statement = []

    def _read_pin(self, text):
        name = re.match(r"-\s+(\S+)", text)
        placement = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", text)
        use = re.search(r"\+\s+USE\s+(\S+)", text)
        if not (name and placement and layers) or len(layers) != len(re.findall(r"\+\s+LAYER\b", text)):
            failures.append(f"DEF pin statement not understood: {text[:120]}")
            return
        x, y, orient = int(placement.group(1)), int(placement.group(2)), placement.group(3)
        check(orient == "N", f"DEF pin {name.group(1)} is placed {orient}, which this check does not turn")
        shapes = [(layer, tuple(value / self.units for value in (x + int(x1), y + int(y1), x + int(x2), y + int(y2))))
                  for layer, x1, y1, x2, y2 in layers]
        self.pins[name.group(1)] = (shapes, direction.group(1) if direction else None, use.group(1) if use else "SIGNAL")

    def core(self):
        boxes = []
        for words in self.rows:
            x, y = int(words[3]) / self.units, int(words[4]) / self.units
            count = int(words[words.index("DO") + 1])
            step = int(words[words.index("STEP") + 1]) / self.units
            boxes.append((x, y, x + count * step))
        return min(box[0] for box in boxes), max(box[2] for box in boxes)


def side(rect, die):
    gaps = {"west": rect[0] - die[0], "east": die[2] - rect[2], "south": rect[1] - die[1], "north": die[3] - rect[3]}
    return min(gaps, key=gaps.get)


def same(left, right):
    return all(abs(a - b) <= TOLERANCE for a, b in zip(left, right))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings, SETTINGS)
    bank_macro = settings["bank_macro"]
    print(f"check_lef: reading {arguments.lef}")
    lef = Lef(arguments.lef)
    for error in lef.errors:
        check(False, f"LEF {error}")
    print(f"check_lef: reading {arguments.def_path}")
    design = Def(arguments.def_path, bank_macro)
    if not check(design.die and design.rows and design.pins, "the DEF has no die, rows or pins"):
        return report()
    check(len(design.pins) == design.pin_count, f"read {len(design.pins)} DEF pins of {design.pin_count}")

    # Macro and size
    check(lef.macros == [design.design], f"the LEF holds the macros {lef.macros}, not exactly {design.design}")
    die = design.die
    die_size = (die[2] - die[0], die[3] - die[1])
    check(lef.size is not None and same(lef.size, die_size),
          f"the LEF size {lef.size} differs from the DIEAREA {die_size[0]:.3f} x {die_size[1]:.3f}")
    print(f"check_lef: macro {lef.macros}, size {lef.size}, die {die_size[0]:.3f} x {die_size[1]:.3f}")

    # Pins, their layers, sides, shapes and directions
    origin = (die[0], die[1], die[0], die[1])
    supplies = 0
    for name, (shapes, direction, use) in sorted(design.pins.items()):
        supplies += use in ("POWER", "GROUND")
        if not check(name in lef.pins, f"pin {name} of the DEF is missing from the LEF"):
            continue
        drawn = [(layer, tuple(value - offset for value, offset in zip(rect, origin))) for layer, rect in shapes]
        abstract = lef.pins[name]
        def_layers = sorted({layer for layer, rect in drawn})
        lef_layers = sorted({layer for layer, rect in abstract})
        if not check(def_layers == lef_layers, f"pin {name} is on {lef_layers} in the LEF, on {def_layers} in the DEF"):
            continue
        local = (0.0, 0.0, die_size[0], die_size[1])
        check({side(rect, local) for layer, rect in drawn} == {side(rect, local) for layer, rect in abstract},
              f"pin {name} lies on another side in the LEF")
        check(len(drawn) == len(abstract) and all(any(layer == other and same(rect, shape) for other, shape in abstract)
                                                  for layer, rect in drawn),
              f"pin {name} has other shapes in the LEF than in the DEF")
        check(lef.directions.get(name) == direction, f"pin {name} is {lef.directions.get(name)} in the LEF, "
              f"{direction} in the DEF")
    extra = sorted(set(lef.pins) - set(design.pins))
    check(not extra, f"{len(extra)} LEF pins are not in the DEF, such as {extra[:3]}")
    print(f"check_lef: {len(design.pins)} DEF pins ({supplies} supplies) against {len(lef.pins)} LEF pins")

    # M7 bands, centred on the macro columns
    core_left, core_right = design.core()
    band_width = (core_right - core_left) * float(settings["band_share"])
    sizes = read_lef_sizes(settings["macro_lefs"].split())
    if not check(bank_macro in sizes, f"no LEF size for {bank_macro}"):
        return report()
    bank_width = sizes[bank_macro][0]
    columns = sorted({round(x, 3) for x in design.banks})
    if not check(len(columns) == COLUMNS, f"the DEF has {len(columns)} columns of {bank_macro}, not {COLUMNS}"):
        return report()
    bands = [(x + bank_width / 2 - band_width / 2 - die[0], x + bank_width / 2 + band_width / 2 - die[0])
             for x in columns]
    print("check_lef: M7 bands " + ", ".join(f"{left:.3f}-{right:.3f}" for left, right in bands))

    # Obstructions
    if not check(lef.obstructions, "the LEF has no OBS section, or an empty one"):
        return report()
    m7 = [rect for layer, rect in lef.obstructions if layer == "M7"]
    check(m7, "the LEF has no M7 obstruction, though the block routes on M7")
    print(f"check_lef: {len(lef.obstructions)} obstructions, {len(m7)} on M7")
    for kind, rects in (("obstruction", m7),
                        ("pin shape", [rect for shapes in lef.pins.values() for layer, rect in shapes if layer == "M7"])):
        for rect in rects:
            for left, right in bands:
                check(not (rect[0] < right - TOLERANCE and rect[2] > left + TOLERANCE),
                      f"an M7 {kind} at x {rect[0]:.3f}-{rect[2]:.3f} lies in the band {left:.3f}-{right:.3f}")

    # Closed M7 outside the bands
    # The block routes its own wires on M7 between the bands, so every stretch there must be closed from south to
    # north, or the chip's router could short them.
    spans = sorted((rect[0], rect[2]) for rect in m7 if rect[1] <= TOLERANCE and rect[3] >= die_size[1] - TOLERANCE)
    open_stretches = []
    for left, right in [(bands[index][1], bands[index + 1][0]) for index in range(COLUMNS - 1)] + \
            [(0.0, bands[0][0]), (bands[-1][1], die_size[0])]:
        covered = left
        for start, end in spans:
            if start <= covered + TOLERANCE and end > covered:
                covered = end
        if covered < right - TOLERANCE:
            open_stretches.append(f"{covered:.3f}-{right:.3f}")
    check(not open_stretches, f"M7 outside the bands is open at x {', '.join(open_stretches)}")
    return report()


def report():
    return failures.verdict("check_lef")


if __name__ == "__main__":
    sys.exit(main())
