import glob
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MACRO_MODELS = sorted(glob.glob(os.path.join(ROOT, "tb", "models", "*.sv")))


class Check:
    """Ends a check with one verdict line. A tool that fails, or runs out of time, fails the check."""

    def __init__(self, name):
        self.name = name

    def fail(self, message):
        print(f"{self.name} FAIL: {message}")
        sys.exit(1)

    def run(self, command, log, timeout, cwd=None):
        with open(log, "w") as handle:
            try:
                result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
            except subprocess.TimeoutExpired:
                self.fail(f"{command[0]} ran past {timeout} s (log {log})")
        if result.returncode:
            self.fail(f"{command[0]} exited with {result.returncode} (log {log})")
