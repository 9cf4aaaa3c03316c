#!/usr/bin/env python3
"""Clock arrivals of two databases compared group by group.

Usage: clock_compare.py BEFORE.tsv AFTER.tsv [CLOCK]

Both files are the clock_sinks_CORNER.tsv that 'make clock-report' writes
beside its report. For every tree group the script prints the mean, the
spread and the range of AFTER minus BEFORE over the sinks found in both,
so that an estimate (placement) can be held against extracted parasitics.
"""
import csv
import statistics
import sys

COLUMNS = ("clock", "kind", "group", "pin", "arrival_ps")


def load(path, clock):
    sinks = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        missing = [name for name in COLUMNS if name not in (reader.fieldnames or [])]
        if missing:
            sys.exit(f"clock_compare: {path} has no column {', '.join(missing)}")
        for line, row in enumerate(reader, start=2):
            if row["clock"] != clock:
                continue
            try:
                arrival = float(row["arrival_ps"])
            except ValueError:
                sys.exit(f"clock_compare: {path} line {line}: arrival '{row['arrival_ps']}' is not a number")
            sinks[row["pin"]] = (row["kind"], row["group"], arrival)
    if not sinks:
        sys.exit(f"clock_compare: {path} has no sink of clock {clock}")
    return sinks


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__.strip().splitlines()[2])
    clock = sys.argv[3] if len(sys.argv) == 4 else "clk"
    before = load(sys.argv[1], clock)
    after = load(sys.argv[2], clock)
    groups = {}
    for pin, (kind, group, arrival) in after.items():
        if pin in before:
            name = group if kind == "registers" else f"{kind} {group}"
            groups.setdefault(name, []).append(arrival - before[pin][2])
    only = len(after) + len(before) - 2 * sum(len(deltas) for deltas in groups.values())
    print(f"clock {clock}: {sum(len(d) for d in groups.values())} sinks in both, {only} in one only")
    print(f"{'group':32s} {'sinks':>6s} {'mean':>8s} {'sd':>6s} {'min':>8s} {'max':>8s}")
    for name in sorted(groups):
        deltas = groups[name]
        print(f"{name:32s} {len(deltas):6d} {statistics.mean(deltas):8.1f} {statistics.pstdev(deltas):6.1f}"
              f" {min(deltas):8.1f} {max(deltas):8.1f}")
    means = [statistics.mean(d) for name, d in groups.items() if not name.startswith("macros")]
    print(f"register group means move from {min(means):.1f} to {max(means):.1f} ps, a range of {max(means) - min(means):.1f} ps")


if __name__ == "__main__":
    main()
