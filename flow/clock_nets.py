#!/usr/bin/env python3
"""Clock nets of flow/clock_nets.tcl summarised by class and by routed length."""
import csv
import statistics
import sys

CLASSES = ("trunk", "trunk_ndr", "branch", "leaf", "chain", "gate_output")
NUMBERS = ("fanout", "sinks", "routed_um", "estimated_cap_ff", "estimated_res_ohm",
           "extracted_cap_ff", "extracted_res_ohm", "estimated_delay_ps", "extracted_delay_ps")
BINS = (("<20 um", 0.0, 20.0), ("20-60 um", 20.0, 60.0), ("60-120 um", 60.0, 120.0), (">120 um", 120.0, float("inf")))


def fail(message):
    print(f"clock_nets: {message}", file=sys.stderr)
    sys.exit(1)


def load(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None:
            fail(f"{path} is empty")
        missing = [name for name in ("net", "class") + NUMBERS if name not in header]
        if missing:
            fail(f"{path} has no column {', '.join(missing)}")
        rows = []
        for line, fields in enumerate(reader, start=2):
            if len(fields) != len(header):
                fail(f"{path} line {line}: {len(fields)} fields, the header has {len(header)}")
            row = dict(zip(header, fields))
            if row["class"] not in CLASSES:
                fail(f"{path} line {line}: unknown class '{row['class']}'")
            for name in NUMBERS:
                try:
                    row[name] = float(row[name])
                except ValueError:
                    fail(f"{path} line {line}: {name} '{row[name]}' is not a number")
                if name != "estimated_delay_ps" and name != "extracted_delay_ps" and row[name] < 0:
                    fail(f"{path} line {line}: {name} is negative")
            rows.append(row)
    if not rows:
        fail(f"{path} has no clock net")
    return rows


def percentile(values, fraction):
    ordered = sorted(values)
    position = fraction * (len(ordered) - 1)
    low = int(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def ratio_columns(rows, extracted, estimated):
    ratios = [row[extracted] / row[estimated] for row in rows if row[estimated] > 0]
    total = sum(row[estimated] for row in rows)
    if not ratios or total == 0:
        return ["-"] * 4
    return [f"{sum(row[extracted] for row in rows) / total:.2f}", f"{statistics.median(ratios):.2f}",
            f"{percentile(ratios, 0.1):.2f}", f"{percentile(ratios, 0.9):.2f}"]


def delay_columns(rows):
    differences = [row["extracted_delay_ps"] - row["estimated_delay_ps"] for row in rows]
    return [f"{sum(differences):.1f}", f"{statistics.median(differences):.1f}",
            f"{percentile(differences, 0.1):.1f}", f"{percentile(differences, 0.9):.1f}"]


def table(title, groups):
    print(title)
    print(f"{'':14s} {'':>5s} | {'C, extracted/estimated':^27s} | {'R, extracted/estimated':^27s}"
          f" | {'delay, extracted-estimated ps':^30s}")
    print(f"{'':14s} {'nets':>5s} | {'sums':>6s} {'median':>6s} {'p10':>6s} {'p90':>6s}"
          f" | {'sums':>6s} {'median':>6s} {'p10':>6s} {'p90':>6s} | {'sum':>7s} {'median':>7s} {'p10':>7s} {'p90':>6s}")
    for name, rows in groups:
        if not rows:
            continue
        capacitance = ratio_columns(rows, "extracted_cap_ff", "estimated_cap_ff")
        resistance = ratio_columns(rows, "extracted_res_ohm", "estimated_res_ohm")
        delay = delay_columns(rows)
        print(f"{name:14s} {len(rows):5d} | {' '.join(f'{value:>6s}' for value in capacitance)}"
              f" | {' '.join(f'{value:>6s}' for value in resistance)}"
              f" | {delay[0]:>7s} {delay[1]:>7s} {delay[2]:>7s} {delay[3]:>6s}")
    print()


def main():
    if len(sys.argv) != 2:
        fail("usage: clock_nets.py CLOCK_NETS.tsv")
    rows = load(sys.argv[1])
    table("By class", [(name, [row for row in rows if row["class"] == name]) for name in CLASSES])
    table("By routed length", [(label, [row for row in rows if low <= row["routed_um"] < high])
                               for label, low, high in BINS])
    unrated = sum(1 for row in rows if row["estimated_cap_ff"] == 0 or row["estimated_res_ohm"] == 0)
    if unrated:
        print(f"{unrated} nets with a zero estimate are left out of the ratio medians and percentiles")


if __name__ == "__main__":
    main()
