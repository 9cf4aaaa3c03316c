#!/usr/bin/env python3
"""Runs steps to their end, in order or side by side (--parallel), and prints one closing count."""
import subprocess
import sys
import time

steps = sys.argv[1:]
parallel = bool(steps) and steps[0] == "--parallel"
if parallel:
    steps = steps[1:]


def start(step):
    print(f"== {step}", flush=True)
    return subprocess.Popen(["bash", "-o", "pipefail", "-c", step]), time.time()


def finish(step, process, started):
    code = process.wait()
    minutes = (time.time() - started) / 60
    if code == 0:
        print(f"== PASS {step} ({minutes:.1f} min)", flush=True)
        return True
    print(f"== FAIL {step} (exit {code}, {minutes:.1f} min)", flush=True)
    return False


results = []
if parallel:
    running = [(step, *start(step)) for step in steps]
    results = [finish(*item) for item in running]
else:
    for step in steps:
        results.append(finish(step, *start(step)))
passed = results.count(True)
failed = results.count(False)
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
