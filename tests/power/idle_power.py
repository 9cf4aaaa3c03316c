#!/usr/bin/env python3
"""Idle standard-cell power against full load, from two signoff power reports."""

import argparse
import json
import os
import re
import sys
import tomllib

LIMIT_PCT = 15.0

# Slack between the window that the power check reports and the figures that the bench prints
WINDOW_SLACK_NS = 1.0


class CannotRun(Exception):
    pass


def read_report(path):
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        raise CannotRun(f"{path}: {error}")
    power = report.get("checks", {}).get("power")
    if power is None:
        raise CannotRun(f"{path} has no power check")
    if power.get("status") != "pass":
        raise CannotRun(f"{path}: the power check did not pass ({power.get('status')})")
    return report, power


def activity_window(path, power):
    """The part of the run that the power check counted, or None for the whole run."""
    windows = []
    for note in power.get("notes", []):
        if not note.startswith("activity is counted from"):
            continue
        found = re.fullmatch(r"activity is counted from (\S+) to (\S+) ns of the run's (\S+)", note)
        try:
            windows.append(tuple(float(value) for value in found.groups()))
        except (AttributeError, ValueError):
            raise CannotRun(f"{path}: cannot read the note '{note}'")
    if len(windows) > 1:
        raise CannotRun(f"{path} states {len(windows)} activity windows")
    return windows[0] if windows else None


def bench_figures(path, names):
    """FIGURE lines of the bench run that the power check simulated."""
    log = os.path.join(os.path.dirname(path), "activity", "run.log")
    try:
        with open(log) as file:
            lines = file.read().splitlines()
    except OSError as error:
        raise CannotRun(f"{log}: {error}")
    figures = {}
    for line in lines:
        words = line.split()
        if len(words) < 2 or words[0] != "FIGURE" or words[1] not in names:
            continue
        if len(words) != 3:
            raise CannotRun(f"{log}: cannot read '{line}'")
        try:
            figures[words[1]] = float(words[2])
        except ValueError:
            raise CannotRun(f"{log}: cannot read '{line}'")
    missing = [name for name in names if name not in figures]
    if missing:
        raise CannotRun(f"{log} prints no {', '.join(missing)}")
    return figures


def standard_cell_power(run, path, window_names=None):
    report, power = read_report(path)

    # The run, mode and corner stand only in the text of the total item.
    total = [item["text"] for item in power.get("items", []) if item.get("name") == "total"]
    found = re.fullmatch(r"\S+ mW on the run (.+), mode (\S+), corner (\S+)", total[0]) if total else None
    if not found:
        raise CannotRun(f"{path}: no total item that names the run, mode and corner")
    if found[1] != run:
        raise CannotRun(f"{path} is the run {found[1]}, not {run}")

    figures = report.get("figures", {})
    names = ("power_mw", "macro_power_mw", "pad_power_mw", "clock_power_mw", "sequential_power_mw",
             "combinational_power_mw", "workload_ns")
    missing = [name for name in names if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise CannotRun(f"{path} lacks the figures {', '.join(missing)}")

    # The full-load run counts as a whole. The idle run counts only between the two
    # figures that its bench prints, and it ends in the quiet part.
    window = activity_window(path, power)
    if window_names is None:
        if window and (window[0] > WINDOW_SLACK_NS or window[1] < window[2] - WINDOW_SLACK_NS):
            raise CannotRun(f"{path}: power is counted from {window[0]:g} to {window[1]:g} ns, "
                            f"not over the whole run of {window[2]:g} ns")
        where = "the whole run"
    else:
        marks = bench_figures(path, window_names)
        start, end = (marks[name] for name in window_names)
        if not 0 <= start < end:
            raise CannotRun(f"{path}: the window {start:g} to {end:g} ns of the bench is empty")
        if window is None:
            raise CannotRun(f"{path}: power is counted over the whole run, not from {start:g} to {end:g} ns")
        if (abs(window[0] - start) > WINDOW_SLACK_NS or abs(window[1] - end) > WINDOW_SLACK_NS or
                abs(figures["workload_ns"] - (end - start)) > WINDOW_SLACK_NS):
            raise CannotRun(f"{path}: power is counted from {window[0]:g} to {window[1]:g} ns "
                            f"({figures['workload_ns']:g} ns), but the bench marks {start:g} to {end:g} ns")
        where = f"{start:g} to {end:g} ns of {window[2]:g} ns"

    # Macros count with their fixed power per access, and a block has no pads.
    cells = figures["power_mw"] - figures["macro_power_mw"] - figures["pad_power_mw"]
    groups = figures["clock_power_mw"] + figures["sequential_power_mw"] + figures["combinational_power_mw"]
    if abs(cells - groups) > 1e-3 * figures["power_mw"]:
        raise CannotRun(f"{path}: clock, sequential and combinational power ({groups:.4g} mW) do not add up to "
                        f"the total less macros and pads ({cells:.4g} mW)")
    print(f"{run}: total {figures['power_mw']:.4g} mW, macros {figures['macro_power_mw']:.4g} mW, "
          f"pads {figures['pad_power_mw']:.4g} mW, standard cells {cells:.4g} mW "
          f"(mode {found[2]}, corner {found[3]}, {where})")
    return cells, (found[2], found[3])


def power_corner(path):
    """The corner of the power targets, from the limits file"""
    try:
        with open(path, "rb") as file:
            corner = tomllib.load(file).get("power", {}).get("corner")
    except (OSError, ValueError) as error:
        raise CannotRun(f"{path}: {error}")
    if not isinstance(corner, str) or not corner:
        raise CannotRun(f"{path} sets no [power] corner")
    return corner


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--full", nargs=2, required=True, metavar=("RUN", "REPORT"))
    parser.add_argument("--idle", nargs=2, required=True, metavar=("RUN", "REPORT"))
    parser.add_argument("--window", nargs=2, default=("idle_from_ns", "idle_to_ns"), metavar=("FROM", "TO"),
                        help="FIGURE names that mark the quiet part of the idle run")
    parser.add_argument("--limits", required=True, help="limits file whose [power] corner the runs must be at")
    args = parser.parse_args()
    try:
        corner = power_corner(args.limits)
        full, full_where = standard_cell_power(*args.full)
        idle, idle_where = standard_cell_power(*args.idle, window_names=tuple(args.window))
        if full_where != idle_where:
            raise CannotRun(f"the runs differ in mode or corner: {full_where} against {idle_where}")
        if full_where[1] != corner:
            raise CannotRun(f"the runs are at the corner {full_where[1]}, and {args.limits} sets {corner}")
        if full <= 0:
            raise CannotRun(f"the full-load standard-cell power is {full:.4g} mW")
    except CannotRun as error:
        print(f"ERROR idle-power: {error}")
        return 2

    ratio = 100 * idle / full
    verdict = "PASS" if ratio <= LIMIT_PCT else "FAIL"
    print(f"idle standard-cell power: {idle:.4g} mW of {full:.4g} mW, {ratio:.2f}% (limit {LIMIT_PCT:g}%)")
    print(f"{verdict} idle-power")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
