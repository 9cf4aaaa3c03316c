#!/usr/bin/env python3
"""Runs steps to their end, in order or side by side (--parallel), and prints one closing count.

A step written as '--after N' followed by the step waits, in parallel mode,
until step N (counted from 1) has passed; it fails unrun if step N failed.
"""
import subprocess
import sys
import threading
import time

arguments = sys.argv[1:]
parallel = bool(arguments) and arguments[0] == "--parallel"
if parallel:
    arguments = arguments[1:]

steps = []
waits = []
while arguments:
    wait = None
    if arguments[0] == "--after":
        if not parallel or len(arguments) < 3:
            print("ci_steps: --after needs --parallel, a step number and a step")
            sys.exit(2)
        wait = int(arguments[1]) - 1
        arguments = arguments[2:]
        if not 0 <= wait < len(steps):
            print(f"ci_steps: --after {wait + 1} names no earlier step")
            sys.exit(2)
    steps.append(arguments[0])
    waits.append(wait)
    arguments = arguments[1:]

results = [None] * len(steps)
done = [threading.Event() for _ in steps]
lock = threading.Lock()


def say(line):
    with lock:
        print(line, flush=True)


def run(index):
    step = steps[index]
    wait = waits[index]
    if wait is not None:
        done[wait].wait()
        if not results[wait]:
            say(f"== FAIL {step} (not run: step {wait + 1} failed)")
            results[index] = False
            done[index].set()
            return
    say(f"== {step}")
    started = time.time()
    code = subprocess.Popen(["bash", "-o", "pipefail", "-c", step]).wait()
    minutes = (time.time() - started) / 60
    results[index] = code == 0
    if code == 0:
        say(f"== PASS {step} ({minutes:.1f} min)")
    else:
        say(f"== FAIL {step} (exit {code}, {minutes:.1f} min)")
    done[index].set()


if parallel:
    threads = [threading.Thread(target=run, args=(index,)) for index in range(len(steps))]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()
else:
    for index in range(len(steps)):
        run(index)
passed = results.count(True)
failed = results.count(False)
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
