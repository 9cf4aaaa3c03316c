#!/usr/bin/env python3
"""Idle standard-cell power against full load, from two signoff power reports."""

import argparse
import json
import re
import sys

LIMIT_PCT = 15.0


class CannotRun(Exception):
    pass


def standard_cell_power(run, path):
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

    # The run, mode and corner stand only in the text of the total item.
    total = [item["text"] for item in power.get("items", []) if item.get("name") == "total"]
    found = re.fullmatch(r"\S+ mW on the run (.+), mode (\S+), corner (\S+)", total[0]) if total else None
    if not found:
        raise CannotRun(f"{path}: no total item that names the run, mode and corner")
    if found[1] != run:
        raise CannotRun(f"{path} is the run {found[1]}, not {run}")

    figures = report.get("figures", {})
    names = ("power_mw", "macro_power_mw", "pad_power_mw", "clock_power_mw", "sequential_power_mw",
             "combinational_power_mw")
    missing = [name for name in names if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise CannotRun(f"{path} lacks the figures {', '.join(missing)}")

    # Macros count with their fixed power per access, and a block has no pads.
    cells = figures["power_mw"] - figures["macro_power_mw"] - figures["pad_power_mw"]
    groups = figures["clock_power_mw"] + figures["sequential_power_mw"] + figures["combinational_power_mw"]
    if abs(cells - groups) > 1e-3 * figures["power_mw"]:
        raise CannotRun(f"{path}: clock, sequential and combinational power ({groups:.4g} mW) do not add up to "
                        f"the total less macros and pads ({cells:.4g} mW)")
    print(f"{run}: total {figures['power_mw']:.4g} mW, macros {figures['macro_power_mw']:.4g} mW, "
          f"pads {figures['pad_power_mw']:.4g} mW, standard cells {cells:.4g} mW "
          f"(mode {found[2]}, corner {found[3]})")
    return cells, (found[2], found[3])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--full", nargs=2, required=True, metavar=("RUN", "REPORT"))
    parser.add_argument("--idle", nargs=2, required=True, metavar=("RUN", "REPORT"))
    args = parser.parse_args()
    try:
        full, full_where = standard_cell_power(*args.full)
        idle, idle_where = standard_cell_power(*args.idle)
        if full_where != idle_where:
            raise CannotRun(f"the runs differ in mode or corner: {full_where} against {idle_where}")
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
