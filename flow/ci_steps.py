#!/usr/bin/env python3
"""Runs the CI steps in order, each to its end, and prints one closing count."""
import subprocess
import sys
import time

steps = sys.argv[1:]
passed = 0
failed = 0
for step in steps:
    start = time.time()
    print(f"== {step}", flush=True)
    result = subprocess.run(["bash", "-o", "pipefail", "-c", step])
    minutes = (time.time() - start) / 60
    if result.returncode == 0:
        passed += 1
        print(f"== PASS {step} ({minutes:.1f} min)", flush=True)
    else:
        failed += 1
        print(f"== FAIL {step} (exit {result.returncode}, {minutes:.1f} min)", flush=True)
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
