#!/usr/bin/env python3
"""Counts the cells of a synthesis report by threshold voltage and holds SLVT to its share."""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("report", help="cell usage report of synthesis")
parser.add_argument("--max-slvt", type=float, default=35.0, help="largest SLVT share in percent")
args = parser.parse_args()

counts = {"L": 0, "R": 0, "SL": 0}
areas = {"L": 0.0, "R": 0.0, "SL": 0.0}
macros = 0
macro_area = 0.0
for line in open(args.report):
    fields = line.split()
    if len(fields) != 3 or not fields[0].isdigit() or fields[2] == "cells":
        continue
    try:
        count, area, cell = int(fields[0]), float(fields[1]), fields[2]
    except ValueError:
        continue
    match = re.search(r"_ASAP7_75t_(L|R|SL)$", cell)
    if match:
        counts[match.group(1)] += count
        areas[match.group(1)] += area
    else:
        macros += count
        macro_area += area

total = sum(counts.values())
if total == 0:
    sys.exit(f"{args.report}: no standard cells")
shares = {vt: 100.0 * n / total for vt, n in counts.items()}
print(f"cells {total} area_um2 {sum(areas.values()):.1f} macros {macros} macro_area_um2 {macro_area:.1f} "
      f"lvt_pct {shares['L']:.1f} rvt_pct {shares['R']:.1f} slvt_pct {shares['SL']:.1f}")
if shares["SL"] > args.max_slvt:
    sys.exit(f"SLVT holds {shares['SL']:.1f}% of the cells, over the limit of {args.max_slvt:.0f}%")
