"""Port groups of the top level that reads the block's views."""

import re
from dataclasses import dataclass

MODES = ("func", "shift")
BIT = re.compile(r"^(\w+)\[(\d+)\]$")
SPAN = re.compile(r"^(\w+)(?:\[(\d+)(?::(\d+))?\])?$")


@dataclass
class Group:
    name: str
    clock: str
    ports: list
    arcs: dict

    def holds(self, pin):
        """Whether a block pin, a scalar or one bus bit, belongs to this group."""
        match = BIT.match(pin)
        base, bit = (match.group(1), int(match.group(2))) if match else (pin, None)
        for port_base, low, high in self.ports:
            if port_base != base:
                continue
            if low is None or (bit is not None and low <= bit <= high):
                return True
        return False


def read(path):
    """Read the group table, or raise ValueError naming the line that is not understood."""
    groups = []
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if header is None:
                header = fields
                if header != ["group", "clock", "ports", *MODES]:
                    raise ValueError(f"{path} line {number}: header {header} not understood")
                continue
            if len(fields) != len(header):
                raise ValueError(f"{path} line {number}: {len(fields)} fields, not {len(header)}")
            name, clock, ports, *modes = fields
            spans = []
            for port in ports.split():
                match = SPAN.match(port)
                if not match:
                    raise ValueError(f"{path} line {number}: port {port!r} not understood")
                base, low, high = match.groups()
                low = None if low is None else int(low)
                high = low if high is None else int(high)
                spans.append((base, low, high))
            if any(value not in ("arcs", "none") for value in modes):
                raise ValueError(f"{path} line {number}: modes {modes} are neither arcs nor none")
            groups.append(Group(name, clock, spans, dict(zip(MODES, (value == "arcs" for value in modes)))))
    if header is None or not groups:
        raise ValueError(f"{path}: no groups")
    return groups


def assign(groups, pins):
    """Map every block pin that is not a clock to its one group, and return the map with the problems found."""
    clocks = {group.clock for group in groups}
    owner = {}
    problems = []
    for pin in pins:
        if pin in clocks:
            continue
        holders = [group.name for group in groups if group.holds(pin)]
        if len(holders) != 1:
            problems.append(f"pin {pin} is in {len(holders)} groups {holders}, not 1")
            continue
        owner[pin] = holders[0]
    for group in groups:
        if group.name not in owner.values():
            problems.append(f"group {group.name} holds no pin of the block")
    for clock in sorted(clocks - set(pins)):
        problems.append(f"clock {clock} is no pin of the block")
    return owner, problems
