"""Simulation runs with a kept log."""

import subprocess
import threading
import time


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
