"""Simulation runs with a kept log."""

import shutil
import subprocess
import threading
import time
from pathlib import Path


def run_simulation(command, log_path, timeout, shown, say):
    """Run a simulation, write its whole log, print the lines that shown() picks as they come, and stop it after
    timeout seconds. Return its exit code, its lines and the seconds it took."""
    say(f"running {' '.join(command[:2])} ..., log in {log_path}")
    start = time.monotonic()
    lines = []
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        timer = threading.Timer(timeout, process.kill)
        timer.start()
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if shown(line):
                print(line, end="", flush=True)
        code = process.wait()
        timer.cancel()
    seconds = time.monotonic() - start
    if seconds >= timeout:
        say(f"stopped after {timeout} s")
    return code, lines, seconds


def patched_sources(patch, sources, out, name, say):
    """Copy the RTL into out, apply the patch to the copy, and list the sources with the copy in place of rtl/."""
    copy = out / "rtl"
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree("rtl", copy)
    result = subprocess.run(["patch", "-p1", "-d", str(out), "-i", str(Path(patch).resolve())],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"{name}: {patch} does not apply:\n{result.stdout}{result.stderr}")
    say(f"applied {patch} to a copy of the RTL in {copy}")
    return [str(out / source) if source.startswith("rtl/") else source for source in sources]
