#!/usr/bin/env python3
"""Sum a hierarchical Yosys cell report by unit, and hold it against a baseline."""

import argparse
import re
import sys
from pathlib import Path

COLUMNS = ["LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "MULT18X18D"]

# Units measured against the baseline: name, instance paths summed, paths left out
UNITS = [
    ("span pipeline 0", ["pilcomayo_top.pipe[0]"], []),
    ("span pipeline 1", ["pilcomayo_top.pipe[1]"], []),
    ("span pipeline 2", ["pilcomayo_top.pipe[2]"], []),
    ("span pipeline 3", ["pilcomayo_top.pipe[3]"], []),
    ("post-processing", ["pilcomayo_top.finish"], ["pilcomayo_top.finish.cache", "pilcomayo_top.finish.panel"]),
]

# Figures held against the limit
MEASURES = ["LUT4 total", "TRELLIS_FF", "DP16KD", "MULT18X18D"]


def parse_report(path):
    text = Path(path).read_text()
    parts = re.split(r"^=== (.*?) ===$", text, flags=re.M)
    if len(parts) < 3:
        raise SystemExit("unit_sizes: no module sections in %s" % path)
    modules = {}
    for header, body in zip(parts[1::2], parts[2::2]):
        if header == "design hierarchy":
            continue
        instance = header.split("$", 1)[1] if "$" in header else header
        counts = {column: 0 for column in COLUMNS}
        for match in re.finditer(r"^\s+(\d+)\s+(\S+)\s*$", body, re.M):
            if match.group(2) in counts:
                counts[match.group(2)] = int(match.group(1))
        modules[instance] = counts
    if "pilcomayo_top" not in modules:
        raise SystemExit("unit_sizes: the report has no pilcomayo_top section")
    return modules


def inside(instance, path):
    return instance == path or instance.startswith(path + ".")


def unit_totals(modules):
    totals = {}
    for name, paths, excluded in UNITS:
        found = [instance for instance in modules
                 if any(inside(instance, path) for path in paths)
                 and not any(inside(instance, path) for path in excluded)]
        if not found:
            raise SystemExit("unit_sizes: no module of unit '%s' in the report" % name)
        sums = {column: sum(modules[instance][column] for instance in found) for column in COLUMNS}
        # Count a carry cell and a distributed RAM cell as two LUT4 each
        sums["LUT4 total"] = sums["LUT4"] + 2 * sums["CCU2C"] + 2 * sums["TRELLIS_DPR16X4"]
        totals[name] = sums
    return totals


def write_table(totals, path, source):
    header = ["unit"] + ["LUT4 total"] + COLUMNS
    lines = ["# Unit sizes from a hierarchical synthesis (flow/synth_units.tcl); written by scripts/unit_sizes.py",
             "# source: %s" % source, "\t".join(header)]
    for name, sums in totals.items():
        lines.append("\t".join([name] + [str(sums[column]) for column in header[1:]]))
    Path(path).write_text("\n".join(lines) + "\n")


def read_table(path):
    rows = [line.split("\t") for line in Path(path).read_text().splitlines()
            if line and not line.startswith("#")]
    if not rows:
        raise SystemExit("unit_sizes: empty table %s" % path)
    header, body = rows[0], rows[1:]
    table = {}
    for row in body:
        if len(row) != len(header):
            raise SystemExit("unit_sizes: unparsed line in %s: %s" % (path, "\t".join(row)))
        table[row[0]] = {column: int(value) for column, value in zip(header[1:], row[1:])}
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="Yosys stat output of a synthesis that kept the hierarchy, or a table")
    parser.add_argument("--table", help="write the unit table here")
    parser.add_argument("--baseline", help="table to hold the units against")
    parser.add_argument("--limit", type=float, default=1.10, help="largest allowed ratio to the baseline")
    args = parser.parse_args()

    if args.report.endswith(".tsv"):
        totals = read_table(args.report)
    else:
        totals = unit_totals(parse_report(args.report))
    if args.table:
        write_table(totals, args.table, Path(args.report).name)

    for name, sums in totals.items():
        print("unit_sizes: %-16s %s" % (name, ", ".join("%s %d" % (m, sums[m]) for m in MEASURES)))
    if not args.baseline:
        return 0

    baseline = read_table(args.baseline)
    passed = failed = 0
    for name, sums in totals.items():
        if name not in baseline:
            print("unit_sizes: FAIL %s has no baseline row" % name)
            failed += 1
            continue
        for measure in MEASURES:
            before, after = baseline[name][measure], sums[measure]
            limit = before * args.limit
            verdict = "pass" if after <= limit else "FAIL"
            growth = "%+.1f %%" % (100.0 * (after - before) / before) if before else "from 0"
            print("unit_sizes: %s %s %s: %d against %d (%s, limit %.1f)" % (verdict, name, measure, after, before,
                                                                           growth, limit))
            if after <= limit:
                passed += 1
            else:
                failed += 1
    print("unit_sizes: %d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
