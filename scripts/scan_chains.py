#!/usr/bin/env python3
"""Scan chain order of foulard_hdm, by location."""

import csv
import sys

LANE_CLOCKS = ["fclk0", "fclk1", "fclk2", "fclk3"]
RING_CLOCK = "ring_clk"
CORE_CLOCK = "core_clk"
CORE_CHAINS = 27
FIRST_STAGE = ".stage1_q"
SECOND_STAGE = ".stage2_q"


def read_flops(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    return [(row["name"], int(row["x"]), int(row["y"]), row["clock"]) for row in rows]


def units_of(flops):
    """Group each synchronizer's first stage with its second, so that the pair stays together in a chain."""
    by_name = {name: (name, x, y) for name, x, y in flops}
    units = []
    taken = set()
    for name, x, y in flops:
        if FIRST_STAGE in name:
            partner = name.replace(FIRST_STAGE, SECOND_STAGE)
            if partner not in by_name:
                raise SystemExit(f"scan_chains: {name} has no second stage {partner}")
            units.append(([name, partner], x, y))
            taken.update((name, partner))
    for name, x, y in flops:
        if name not in taken:
            units.append(([name], x, y))
    return units


def weight(units):
    return sum(len(names) for names, _, _ in units)


def snake(units, northward):
    """Order units in rows of about the flop spacing, alternating direction, from the south or from the north."""
    if not units:
        return []
    xs = [x for _, x, _ in units]
    ys = [y for _, _, y in units]
    area = max(1, (max(xs) - min(xs) + 1) * (max(ys) - min(ys) + 1))
    row_height = max(1, int((area / len(units)) ** 0.5 * 2))
    rows = {}
    for unit in units:
        rows.setdefault((unit[2] - min(ys)) // row_height, []).append(unit)
    ordered = []
    for index, row in enumerate(sorted(rows, reverse=not northward)):
        row_units = sorted(rows[row], key=lambda unit: (unit[1], unit[0][0]))
        ordered.extend(row_units if index % 2 == 0 else reversed(row_units))
    return ordered


def loop(units):
    """Run up the west half of a group and back down the east half, so that both ends lie at its south."""
    units = sorted(units, key=lambda unit: (unit[1], unit[2], unit[0][0]))
    half = len(units) // 2
    ordered = snake(units[:half], True) + snake(units[half:], False)
    return [name for names, _, _ in ordered for name in names]


def strips(units, parts):
    """Cut the units into parts of nearly equal flop count, each a strip from the south edge to the north."""
    units = sorted(units, key=lambda unit: (unit[1], unit[2], unit[0][0]))
    total = weight(units)
    groups = []
    start = 0
    count = 0
    for part in range(1, parts + 1):
        target = total * part / parts
        end = start
        while end < len(units) and count + len(units[end][0]) <= target + 0.5:
            count += len(units[end][0])
            end += 1
        groups.append(units[start:end])
        start = end
    groups[-1].extend(units[start:])
    return groups


def main():
    flops_path, chains_path = sys.argv[1:3]
    flops = read_flops(flops_path)
    print(f"scan_chains: {len(flops)} flops")

    domains = {}
    for name, x, y, clock in flops:
        domains.setdefault(clock, []).append((name, x, y))
    unknown = set(domains) - set(LANE_CLOCKS + [RING_CLOCK, CORE_CLOCK])
    if unknown:
        raise SystemExit(f"scan_chains: flops on unknown clocks {sorted(unknown)}")

    chains = []
    for clock in LANE_CLOCKS + [RING_CLOCK]:
        chains.append(loop(units_of(domains.get(clock, []))))
    for part in strips(units_of(domains.get(CORE_CLOCK, [])), CORE_CHAINS):
        chains.append(loop(part))

    for index, chain in enumerate(chains):
        if not chain:
            raise SystemExit(f"scan_chains: chain {index} is empty")
        if FIRST_STAGE in chain[-1]:
            raise SystemExit(f"scan_chains: chain {index} ends on the synchronizer stage {chain[-1]}")

    with open(chains_path, "w") as handle:
        handle.write("chain\tposition\tname\n")
        for index, chain in enumerate(chains):
            for position, name in enumerate(chain):
                handle.write(f"{index}\t{position}\t{name}\n")

    core = [len(chain) for chain in chains[5:]]
    print(f"scan_chains: lane chains {[len(chain) for chain in chains[:4]]}, ring chain {len(chains[4])}")
    print(f"scan_chains: {len(core)} core chains of {min(core)} to {max(core)} flops")


if __name__ == "__main__":
    main()
