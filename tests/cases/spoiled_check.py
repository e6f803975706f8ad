"""Checks run on spoiled copies."""

import subprocess
import sys


def expect_failure(name, arguments, record, expected):
    """Run a check script on a spoiled copy and keep its output, and pass only when the check fails with every
    expected message."""
    result = subprocess.run([sys.executable, *arguments], capture_output=True, text=True)
    record.write_text(result.stdout + result.stderr)
    print(result.stdout, end="")

    missing = [message for message in expected if message not in result.stdout]
    if result.returncode == 0 or missing:
        print(f"{name}: FAIL, exit {result.returncode}, missed {missing}")
        return 1
    print(f"{name}: PASS, the check failed as it must (exit {result.returncode})")
    return 0
