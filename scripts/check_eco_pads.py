#!/usr/bin/env python3
"""Shift-mode hold pads of foulard_hdm against the functional logic."""

import argparse
import sys
from collections import Counter

from check_floorplan import Def
from layout_check import Failures

SCAN_PINS = {"SI", "SE"}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="routed DEF ahead of the ECO")
    parser.add_argument("--after", required=True, help="DEF after the ECO")
    parser.add_argument("--report", help="file for the table of pads")
    arguments = parser.parse_args()
    failures = Failures()
    check = failures.check

    print(f"check_eco_pads: reading {arguments.before} and {arguments.after}")
    before = Def(arguments.before)
    after = Def(arguments.after)
    added = {name: master for name, (master, place) in after.components.items() if name not in before.components}
    removed = [name for name in before.components if name not in after.components]
    check(not removed, f"the ECO removed {len(removed)} cells, such as {removed[:1]}")
    print(f"check_eco_pads: {len(added)} cells added by the ECO "
          f"({', '.join(f'{count} {master}' for master, count in Counter(added.values()).most_common())})")

    # Trace each added cell's output to the first pins that are not added cells
    drives = {}
    readers = {}
    for net, connections in after.nets.items():
        for instance, pin in connections:
            if instance in added:
                if pin in OUTPUT_PINS:
                    drives[instance] = net
            if pin in OUTPUT_PINS or (instance == "PIN" and after.directions.get(pin) == "INPUT"):
                continue
            readers.setdefault(net, []).append((instance, pin))

    def reached(instance, depth=0):
        check(depth < 64, f"{instance}: a loop of added cells")
        ends = []
        for reader, pin in readers.get(drives.get(instance), []):
            if reader == instance:
                continue
            if reader in added:
                ends += reached(reader, depth + 1)
            else:
                ends.append((reader, pin))
        return ends

    # Sort each pad by what it reaches
    kinds = Counter()
    rows = []
    for instance in sorted(added):
        ends = reached(instance)
        check(instance in drives and ends, f"{instance} drives nothing")
        scan = all(pin in SCAN_PINS or (reader == "PIN" and pin.startswith("scan_out")) for reader, pin in ends)
        if scan:
            kind = "scan"
        else:
            kind = "functional"
            check(False, f"{instance} ({added[instance]}) reaches functional pins such as {ends[:2]}")
        kinds[kind] += 1
        rows.append((instance, added[instance], kind, len(ends), ends[0][0] + "/" + ends[0][1] if ends else "-"))

    print(f"check_eco_pads: {kinds['scan']} pads on scan branches, {kinds['functional']} reaching functional logic")
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(f"# Written by scripts/check_eco_pads.py from {arguments.before} and {arguments.after}\n")
            handle.write("pad\tcell\tkind\tloads\tfirst load\n")
            for row in rows:
                handle.write("\t".join(str(field) for field in row) + "\n")
    return failures.verdict("check_eco_pads")


if __name__ == "__main__":
    sys.exit(main())
