"""Shared parts of the layout checks."""

import os
import subprocess


class Failures(list):
    """Messages of the conditions that failed in one check."""

    def check(self, condition, message):
        if not condition:
            self.append(message)
        return condition

    def verdict(self, name, shown=50):
        """Print the failures and the verdict line, and return the exit code."""
        if not self:
            print(f"{name}: PASS")
            return 0
        for message in self[:shown]:
            print(f"{name}: FAIL {message}")
        if len(self) > shown:
            print(f"{name}: ... and {len(self) - shown} more")
        print(f"{name}: {len(self)} failures")
        return 1


def read_settings(path, names):
    """Source the flow's settings in tclsh and take the named values."""
    script = f"source {path}\n" + "".join(f"puts [list {name} ${name}]\n" for name in names)
    environment = dict(os.environ)
    environment.setdefault("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=environment, check=True)
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(" ")
        values[name] = value.strip("{}")
    return values


def read_lef_sizes(paths):
    """Width and height of every macro in the LEF files."""
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes
